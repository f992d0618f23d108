Clean make signoff, 2026-12-26
==============================

``make signoff`` ran once as one target on a fresh clone of commit
5cd3396 (the RTL of commit c0f433e, the frozen outline and the limits
with the outline's goal), with an empty ``build/`` and without
``--record``. It rebuilt the platform, synthesis, the layout to GDS and
the hand-off views, then ran the whole sign-off and the own checks. It
took 38.6 minutes on this machine: 3.1 for synthesis and layout, about 1
for the hand-off views, 31 for sign-off and 3.5 for the own checks.

::

    PASS  slack        42 of 42 items passed, 438 s
    PASS  clocks       22 of 22 items passed, 1799 s
    PASS  ir           2 of 2 items passed, 1829 s
    PASS  mutants      2 of 2 items passed, 1863 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=78847 die_area_um2=40307 core_area_um2=38028 cell_area_um2=13635
      power_mw=145.6 setup_slack_ns=0.020706 hold_slack_ns=0.003518 symbol_cycles_x_lanes=192
    SIGNOFF PASS txf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: 8 passed, 0 failed

Both goals are met: ``symbol_cycles_x_lanes`` is 192 (at most 192) and
``die_area_um2`` is 40,307 (at most 40,308). The record check compared
every figure with ``runs/signoff.csv`` and found each within its 2%.

Against the earlier run
-----------------------

The rebuilt block is the one of the second whole run, figure for figure,
so the stages give the same result from the same inputs at the pinned
thread counts.

==========================  ======================  ==================
figure                      second run (12-25)      this run
==========================  ======================  ==================
setup slack, SS (ps)        +20.7                   +20.7
hold slack, SS / TT / FF    +18.7 / +10.0 / +3.5    +18.7 / +10.0 / +3.5
core_clk latency (ps)       384                     384
power (mW)                  145.6                   145.6
static drop (%)             1.67                    1.67
placed cells                87,626                  87,626
mutants, all / control      29 of 30 / 19 of 20     29 of 30 / 19 of 20
==========================  ======================  ==================

Not judged
----------

The clone stood outside the project's home folder, so sign-off's lock
check had no locked copy to compare with and gave N/A; the copy equals
the locked limits (``signoff lock`` passes in the project). Hold at the
fast corner is still 3.5 ps, under the 10 ps that the plan now keeps for
the chip's flat timing.
