Release 1.1 sign-off, 2026-12-26
================================

``make signoff SIGNOFF_ARGS=--release`` ran once on a fresh clone of
commit 8fc7f3d with an empty ``build/`` and an empty HOME. In one target
it rebuilt the platform and the base from the committed RTL and flow
(synthesis, layout to GDS, final timing, hand-off views), checked the
base's final DEF against ``eco/base.txt``, made the patched copy from
``eco/*.patch`` and synthesized it, made the transmit inhibit on the
base's routed database with ``eco/tx_inhibit.tcl``, routed the 40 changed
nets alone, timed the changed block, built its hand-off views, and ran
the whole sign-off of ``signoff/txf_eco.toml`` with the release bars and
the own checks on the changed block. It took 45.6 minutes: about 15 for the base, the change and the views,
21 for sign-off and 9 for the own checks.

Both final DEFs equal the project build's byte for byte: the base's
(``3b13d8f9...``, as recorded in ``eco/base.txt``) and the changed
block's (``6488a350...``).

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        42 of 42 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  frozen       9 of 9 items passed, 364 s
    PASS  lvs          7 of 7 items passed, 504 s
    PASS  rtl          6 of 6 items passed, 903 s
    PASS  drc          3 of 3 items passed, 1119 s
    PASS  mutants      2 of 2 items passed, 1200 s
            note: survivor 27 (all): ... clk inverted at pin rclk of u_burst_buf.g_mem[1].u_ram.u_macro
            note: survivor 94 (control): ... grp_pre_first[0] stuck at 1 ...
    PASS  ir           2 of 2 items passed, 1277 s
    PASS  gatesim      24 of 24 items passed, 1279 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=79257 die_area_um2=40307 core_area_um2=38028 cell_area_um2=13777
      power_mw=145.6 setup_slack_ns=0.033889 hold_slack_ns=0.012985 symbol_cycles_x_lanes=192
    SIGNOFF PASS txf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    check_reset4 PASS, check_scan PASS, check_equiv PASS, check_targets PASS, check_layers PASS,
    check_floorplan PASS, check_scan_rules_demo PASS, check_routed PASS, check_clocks PASS,
    check_handoff PASS, check_handoff_demo PASS, check_eco_wiring_demo PASS,
    eco_base_check PASS, eco_base_check_demo PASS, check_eco_wiring PASS
    own checks: 15 passed, 0 failed

``frozen`` judged the change against the base's final DEF, built by the
same make from the committed files:

::

    ports 0 changes, clock_tree 0 changes, placement 0 changes, base_layers 0 changes,
    pins 0 changes, pin_order 0 changes, outline 0 changes, layer/M7 0 changes, layer/V6 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 40

``equiv`` proved the changed layout against the patched RTL's synthesis
(``build/eco/synth/txf.v``, 79,257 cells), and ``rtl`` against the patched
RTL. The bench, coverage, mutants and gate-level runs are the patched
copy's.

The change
----------

21 spare cells of four clusters next to the scheduler (``spare_c01_r2``,
``c01_r3``, ``c02_r2``, ``c02_r3``): the flop ``spare_c02_r3_flop1`` as
``TX_CTRL.inhibit``, six NAND2, eight NOR2, three inverters, one AOI22, one
AO22 and two AND2. 40 nets changed, routed on M2 to M4 with the other
nets held, with no rule or antenna violation; the wiring check found
exactly those 40 nets changed and no cell, fill, pin or special net
moved. Masks that change: M1 to M6 and V1 to V5 (11). M5, M6, V4 and V5
change only for 16 old shapes of one reset-tree copy
(``runs/2026-12-26_eco_inhibit.rst``). Unchanged: the base layers, V6 and
M7.

=========================================  =====================================
changed paths (sign-off reading)           worst
=========================================  =====================================
setup at SS                                +88.1 ps (read-back into ``rb_rdata[0]``)
hold at FF                                 +46.2 ps (next state of ``inhibit``)
hold margin asked of the change            10 ps
=========================================  =====================================

Figures
-------

=====================================  ======================  ======================
figure                                 release 1.0             release 1.1
=====================================  ======================  ======================
setup slack at SS, func / shift        +35.8 / +1,948 ps       +33.9 / +1,950 ps
hold slack at SS / TT / FF             +28.3 / +18.6 / +12.0   +30.2 / +19.3 / +13.0 ps
core_clk latency at SS                 299 ps                  293 ps
core_clk skew over all sinks, SS / FF  18.3 / 20.9 ps          19.1 / 12.5 ps (own check)
port skew                              9.1 ps                  6.0 ps
static drop, worst rail                1.70%                   1.72% (12.0 mV)
power at the workload                  145.4 mW                145.6 mW
function's cells placed                87,706                  88,475, and 896 spare cells with 64 ties
coverage, lines / branches             100% / 99.5%            100% / 99.5%
mutants, all / control                 29 of 30 / 19 of 20     29 of 30 / 19 of 20
=====================================  ======================  ======================

Every release 1.0 figure is held: setup above +20.7 ps, insertion near
300 ps, the drop under 3% per rail, and both goals
(``symbol_cycles_x_lanes`` 192, at most 192; ``die_area_um2`` 40,307, at
most 40,308). Power, the drop and every path that touches an SRAM rest on
the SRAMs' typical-only views and stated power, and are estimates.

Not run here: ``tests/formal/run.sh``, whose proofs on the base's RTL
cover the same survivors, and the mutants' second draw (``--seed 2``),
which ran on the patched copy before (``doc/testplan.rst``).
