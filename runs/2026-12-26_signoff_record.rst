Whole sign-off on the new clock trees and hold margin, 2026-12-26
================================================================

``signoff run signoff/txf.toml --record`` ran whole on the layout of
commit ba448fe (the SLVT clock trees with the SRAM clock pins hung by
arrival, OpenROAD's extraction in the routed stages and the ECO's 12 ps
hold margin as sign-off reads it), in 27.8 minutes. Every check passed,
and the figures that moved went into ``runs/signoff.csv``, so that the
release run's record check compares against this layout.

::

    PASS  slack        42 of 42 items passed, 360 s
    PASS  clocks       22 of 22 items passed, 1635 s
    PASS  mutants      2 of 2 items passed, 1641 s
    PASS  ir           2 of 2 items passed, 1652 s
            drop/VDD 1.6404 % (at most 3), 11.5 mV at u_burst_buf.g_mem[5].u_ram.u_macro
            drop/VSS 1.6959 % (at most 3), 11.9 mV at sram_clkbuf8686
    PASS  goals        2 of 2 items passed, 0 s
    figures: synth_cells=78847 die_area_um2=40307 core_area_um2=38028 cell_area_um2=13614
      power_mw=145.43 setup_slack_ns=0.035827 hold_slack_ns=0.011999 symbol_cycles_x_lanes=192
    SIGNOFF PASS txf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the clean make signoff
------------------------------

===============================  ======================  ======================
figure                           5cd3396 (clean run)     ba448fe (this run)
===============================  ======================  ======================
setup slack, SS (ps)             +20.7                   +35.8
hold slack, SS / TT / FF (ps)    +18.7 / +10.0 / +3.5    +28.3 / +18.6 / +12.0
core_clk latency, SS (ps)        384                     299
clock skew (ps)                  23.3                    20.9
port skew (ps)                   13.9                    9.1
clock power (mW)                 8.4                     8.1
power (mW)                       145.6                   145.4
static drop VDD / VSS (mV)       11.5 / 11.7             11.5 / 11.9
placed cells                     87,626                  87,706
cell area (um2)                  13,635                  13,614
===============================  ======================  ======================

The shift mode reads the same hold as the functional one at every
corner. The final timing step of the flow read the same setup and hold at
SS, TT and FF in the functional mode, to 0.1 ps. The figures that rest on
the SRAMs' typical-only views, power and the drop among them, are
estimates.

Not run
-------

This run was on the working build, not a clean checkout, and the own
checks ran separately (``make own_checks``).
