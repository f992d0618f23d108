Base of release 1.1 sign-off, 2026-12-26
========================================

``make signoff_base`` ran once on a fresh clone of commit 9c3a6b9 with an
empty ``build/``, with an empty HOME. The base is release 1.0's RTL,
bench, model and constraints with 896 spare cells in 64 clusters added by
the flow (design plan, "Spare cells") and a hold margin of 13 ps. The run
rebuilt the platform, synthesis, the layout to GDS with the final timing,
and the hand-off views, then ran the whole sign-off of
``signoff/txf.toml`` and the own checks. It took 39.8 minutes.

The clone's final DEF equals the project build's byte for byte, SHA-256
``3b13d8f99d9d5f6417921d7d9f83e5b518a4e22446636deed712336aec4de1d6``.
``eco/base.txt`` records it with the commit, and release 1.1's build
refuses any other base.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  slack        42 of 42 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 409 s
    PASS  rtl          6 of 6 items passed, 744 s
    PASS  drc          3 of 3 items passed, 1041 s
    PASS  mutants      2 of 2 items passed, 1171 s
    PASS  gatesim      24 of 24 items passed, 1206 s
    PASS  ir           2 of 2 items passed, 1216 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=78847 die_area_um2=40307 core_area_um2=38028 cell_area_um2=13777
      power_mw=145.6 setup_slack_ns=0.033889 hold_slack_ns=0.012975 symbol_cycles_x_lanes=192
    SIGNOFF PASS txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    check_reset4 PASS, check_scan PASS, check_equiv PASS, check_targets PASS,
    check_layers PASS, check_floorplan PASS, check_scan_rules_demo PASS, check_routed PASS,
    check_clocks PASS, check_handoff PASS, check_handoff_demo PASS, check_eco_wiring_demo PASS
    own checks: 12 passed, 0 failed

Sign-off's ``equiv``, ``rtl`` and ``structure`` took the spare flops and
gates without any entry in the configuration. The own equivalence check
ties the idle spare flops off first (checks document, "Equivalence").

Figures
-------

=====================================  ======================  ======================
figure                                 release 1.0             base
=====================================  ======================  ======================
setup slack at SS, func / shift        +35.8 / +1,948 ps       +33.9 / +1,950 ps
hold slack at SS / TT / FF             +28.3 / +18.6 / +12.0   +30.2 / +19.3 / +13.0 ps
core_clk insertion, mean at SS         298.5 ps                293.4 ps (own check)
core_clk skew over all sinks, SS / FF  18.3 / 20.9 ps          19.1 / 12.5 ps (own check)
port skew                              9.1 ps                  6.0 ps
static drop, worst rail                1.70%                   1.72% (12.0 mV)
power at the workload                  145.4 mW                145.6 mW
function's cells placed                87,706                  88,475
spare cells and their ties             none                    896 and 64
utilization routed                     64.4%                   64.3%
SLVT share                             6.9%                    5.1% (own check)
coverage, lines / branches             100% / 99.5%            100% / 99.5%
mutants, all / control                 29 of 30 / 19 of 20     29 of 30 / 19 of 20
hand-off views against flat timing     -12.9 to +0.5 ps        -13.5 to +0.4 ps at SS
=====================================  ======================  ======================

Hold at every corner and mode is at least 13.0 ps, over the 12 ps that
the base keeps for the change (DR-19), and core_clk skew over all sinks,
the spare flops included, is within the 22 ps that the change needs.
Power, the drop and every path that touches an SRAM rest on the SRAMs'
typical-only views and stated power, and are estimates. Sign-off counts
89,435 placed cells, the spare cells and their ties among them.

The survivors of the mutant draw are release 1.0's two, 27 and 94, with
the reasons in the test plan.
