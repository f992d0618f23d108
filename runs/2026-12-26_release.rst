Release 1.0 sign-off, 2026-12-26
================================

``make signoff SIGNOFF_ARGS=--release`` ran once on a fresh clone of
commit a3c7b4f with an empty ``build/`` (the RTL of commit c0f433e, the
frozen outline, the SLVT clock trees and the ECO's 12 ps hold margin). It
rebuilt the platform, synthesis, the layout to GDS with the final timing
step, and the hand-off views, then ran the whole sign-off with the release
bars and the own checks. It took 45.7 minutes: 11 for synthesis, layout
and hand-off views, 27 for sign-off and 8 for the own checks. The layout
is the one of the run with ``--record`` before it, DEF for DEF, and so is
the final timing.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 304 s
    PASS  clocks       22 of 22 items passed, 1211 s
    PASS  drc          3 of 3 items passed, 1355 s
    PASS  mutants      2 of 2 items passed, 1460 s
            note: survivor 27 (all): ... clk inverted at pin rclk of u_burst_buf.g_mem[1].u_ram.u_macro
            note: survivor 94 (control): ... grp_pre_first[0] stuck at 1 ...
    PASS  ir           2 of 2 items passed, 1630 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=78847 die_area_um2=40307 core_area_um2=38028 cell_area_um2=13614
      power_mw=145.43 setup_slack_ns=0.035827 hold_slack_ns=0.011999 symbol_cycles_x_lanes=192
    SIGNOFF PASS txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    check_reset4 PASS, check_scan PASS, check_equiv PASS, check_targets PASS,
    check_layers PASS, check_floorplan PASS, check_routed PASS, check_clocks PASS,
    check_handoff PASS, check_handoff_demo PASS
    own checks: 10 passed, 0 failed

The goals are met: ``symbol_cycles_x_lanes`` is 192 (at most 192) and
``die_area_um2`` 40,307 (at most 40,308). The record check found every
figure equal to ``runs/signoff.csv``.

Figures
-------

=====================================  ======================================
figure                                 release run
=====================================  ======================================
setup slack, SS, func / shift          +35.8 ps / +1,948 ps
hold slack, SS / TT / FF, both modes   +28.3 / +18.6 / +12.0 ps
core_clk latency, SS                   299 ps (own clock check: 298.5 mean)
clock skew / port skew                 20.9 / 9.1 ps
core_clk skew over all sinks           18.3 ps at SS, 20.9 at FF (own check)
static drop VDD / VSS                  11.5 / 11.9 mV, 1.64 / 1.70%
power at the workload                  145.4 mW, 105.9 mW in the SRAMs
placed cells, utilization routed       87,706, 64.4%
SLVT share                             6.9% (own check)
coverage, lines / branches             100% / 99.5%
mutants, all / control                 29 of 30 / 19 of 20
hand-off views against flat timing     -12.9 to +0.5 ps at SS (own check)
=====================================  ======================================

Power, the drop and every path that touches an SRAM rest on the SRAMs'
typical-only views and stated power, and are estimates. The two
surviving mutants of this draw are discussed in the test plan: the
second is proven to change no port by ``tests/formal/run.sh``, the first
only reads an SRAM half a cycle early, which no zero-delay test shows.

Not run
-------

The kit has no antenna rules, so that check had nothing to judge, and the
deck's 15 rule classes that stock blocks break too were not judged.
``tests/formal/run.sh`` is not part of ``make signoff`` and ran on its
own (27 minutes).
