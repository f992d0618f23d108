Release 1.3 sign-off, 2026-12-26
================================

``make signoff SIGNOFF_ARGS=--release`` ran once on a fresh clone of
commit 210421e with an empty ``build/``. In one target
it rebuilt the platform and the block from the committed RTL and flow
(synthesis at 625 ps, layout to GDS, final timing, hand-off views with the
SDC of both grades), ran the whole sign-off of ``signoff/txf.toml`` (the
1.4 GHz grade) and of ``signoff/txf_1600.toml`` (the 1.6 GHz grade) with
the release bars, and then the own checks. It took 77 minutes: about 20 for the
layout and views, 27 and 20 for the two sign-off runs and 10 for the own
checks.
The final DEF equals the project build's byte for byte (``85c859ab...``),
and its checksum is recorded in ``eco/base.txt`` as the base for a next
metal change.

::

    signoff 1.6d: txf (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 149 s
    PASS  coverage     4 of 4 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  electrical   13 of 13 items passed, 339 s
    PASS  slack        42 of 42 items passed, 351 s
            setup/func/SS 0.068615 ns, scan_in[11] to u_burst_buf.u_sched.time_q[6]$_DFF_P_/SI
            hold/func/FF 0.012964 ns, sym_tdata[32] to u_burst_buf.u_write.beat_data[0][32]$_DFFE_PP_/D
    PASS  lvs          7 of 7 items passed, 482 s
    PASS  rtl          6 of 6 items passed, 599 s
    PASS  power        5 of 5 items passed, 1243 s
    PASS  clocks       22 of 22 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 1478 s
    PASS  ir           2 of 2 items passed, 1568 s
            drop/VDD 0.82329 % (at most 3), 5.76 mV
            drop/VSS 0.81471 % (at most 3), 5.7 mV
    PASS  mutants      2 of 2 items passed, 1597 s
    PASS  gatesim      24 of 24 items passed, 1613 s
    PASS  goals        5 of 5 items passed, 0 s
            power_mw 77.4 (at most 80), setup_slack_ns 0.068615 (at least 0.0207),
            hold_slack_ns 0.012964 (at least 0.012), die_area_um2 40307 (at most 40308),
            symbol_cycles_x_lanes 192 (at most 192)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff 1.6d: txf_1600 (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 110 s
    PASS  coverage     4 of 4 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  electrical   13 of 13 items passed, 272 s
    PASS  slack        42 of 42 items passed, 280 s
            setup/func/SS 0.02407 ns, u_resampler.u_farrow.s3_h[0]$_DFF_P_/QN to u_resampler.u_farrow.s4_high[24]$_DFF_P_/D
            hold/func/FF 0.012964 ns, sym_tdata[32] to u_burst_buf.u_write.beat_data[0][32]$_DFFE_PP_/D
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  rtl          6 of 6 items passed, 570 s
    PASS  power        5 of 5 items passed, 904 s
            period/core_clk: the workload test=workload runs core_clk at 0.626 ns, and the mode func signs it off at 0.625 ns
    PASS  clocks       22 of 22 items passed, 1001 s
    PASS  drc          3 of 3 items passed, 1080 s
    PASS  mutants      2 of 2 items passed, 1162 s
    PASS  ir           2 of 2 items passed, 1186 s
            drop/VDD 0.89171 % (at most 3), 6.24 mV
            drop/VSS 0.879 % (at most 3), 6.15 mV
    PASS  gatesim      24 of 24 items passed, 1210 s
    PASS  goals        5 of 5 items passed, 0 s
            power_mw 80.918 (at most 86), setup_slack_ns 0.02407 (at least 0.005),
            hold_slack_ns 0.012964 (at least 0.012), die_area_um2 40307 (at most 40308),
            symbol_cycles_x_lanes 192 (at most 192)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txf_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

    check_reset4 PASS, check_scan PASS, check_equiv PASS, check_targets PASS, check_layers PASS,
    check_floorplan PASS, check_scan_rules_demo PASS, check_sram_gates_demo PASS, check_routed PASS,
    check_clocks_1400 PASS, check_clocks_1600 PASS, check_handoff_1400 PASS, check_handoff_1600 PASS,
    check_handoff_demo PASS, check_eco_wiring_demo PASS, check_eco_map_demo PASS, eco_base_check_demo PASS
    own checks: 17 passed, 0 failed

    SIGNOFF PASS txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txf_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 17 passed, 0 failed

The record check compared each run's figures with its own rows of
``runs/signoff.csv``, written by the ``--record`` runs of both
configurations on the same layout (``runs/2026-12-26_grade_1600_closure.rst``,
run C). The FAIL lines in the own checks' log are the demos' damaged
copies, which must fail.

Both grades against release 1.2
-------------------------------

=====================================  =====================  =====================  =====================
figure                                 release 1.2, 1.4 GHz   release 1.3, 1.4 GHz   release 1.3, 1.6 GHz
=====================================  =====================  =====================  =====================
core_clk period / setup uncertainty    714.3 / 21.5 ps        714.3 / 21.5 ps        625 / 18.75 ps
power on the workload (mW)             77.3 (goal 80)         77.4 (goal 80)         80.9 (goal 86)
setup at SS (ps)                       +27.3 (goal +20.7)     +68.6 (goal +20.7)     +24.1 (goal +5)
hold at SS / TT / FF (ps)              +26.1 / +18.7 / +13.0  +29.6 / +19.4 / +13.0  +29.6 / +19.4 / +13.0
static drop, worst rail                0.63%, 4.42 mV         0.82%, 5.76 mV         0.89%, 6.24 mV
core_clk skew SS / FF, all sinks (ps)  15.4 / 14.8            14.1 / 15.5            14.1 / 15.5
core_clk insertion at SS (ps)          301.8                  311.0                  311.0
SLVT share of cells                    7.5%                   17.4%                  17.4%
synthesized cells                      78,888                 81,797                 81,797
die (um2)                              40,307                 40,307                 40,307
pins                                   357, equal to 1.1's    357, equal to 1.1's    357, equal to 1.1's
coverage, lines / branches             100% / 99.3%           100% / 99.3%           100% / 99.3%
mutants, all / control                 29 of 30, 18 of 20     29 of 30, 18 of 20     29 of 30, 18 of 20
symbol rate at 8 lanes                 58.3 Msym/s            58.3 Msym/s            66.7 Msym/s
=====================================  =====================  =====================  =====================

Release 1.2's block timed at 625 ps, unchanged, had -59.2 ps of setup at
SS and 1,271 register endpoints under the +5 ps goal
(``runs/2026-12-26_grade_1600_measure.rst``). Setup, hold and the
SRAM-dependent figures (power, drop, SRAM paths) rest on the SRAMs'
typical-only views and are estimates. Every bar of release 1.2 holds at
1.4 GHz: power under 80 mW, setup of at least 20.7 ps and hold of at
least 12 ps as goals, core_clk skew of at most 22 ps in the own clock
check, insertion about 300 ps, drop under 3%, SLVT under 32%, the die
inside the frozen outline, the pins and the throughput goal. The
1.6 GHz grade meets its own goals of +5 ps of setup, 12 ps of hold and
86 mW. The drop grows with the power at each grade, and its hot spot is a
core_clk tree buffer at the west end.

Worst paths
-----------

At 1.6 GHz the worst setup path at SS runs inside the Farrow stage, from
``u_resampler.u_farrow.s3_h[0]`` to ``s4_high[24]`` (+24.1 ps). At
1.4 GHz it is a scan input's functional budget into the scheduler's time
register (``scan_in[11]`` to ``u_burst_buf.u_sched.time_q[6]``, +68.6 ps),
since the port budgets are shares of the period and register paths gain
the whole 89.3 ps. Hold is worst at FF on a modem input
(``sym_tdata[32]`` to ``u_burst_buf.u_write.beat_data[0][32]``,
+13.0 ps) at both grades. The reset ports meet their 625 ps bound by
575 ps (``runs/2026-12-26_grade_1600_closure.rst``).

Hand-off views
--------------

``make handoff`` in the same target built the GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF, the setup script and four SDC files, one for
each grade and mode. The read-back passed 32 of 32 items at each grade
(``check_handoff_1400`` and ``check_handoff_1600``): the 357 pins equal
``flow/pins_release_1_1.tsv``, each grade's SDC gives core_clk its period
and every port its share, the views' core_clk ``minimum_period`` at SS is
608.8 ps, within both periods, and the views read within -10.9 to +1.5 ps
of flat timing at SS, -7.8 to +0.8 at TT and -6.1 to +0.3 at FF (release
1.2: -13.6 to +0.3 at SS).

Not checked here
----------------

The proofs of ``tests/formal/run.sh`` and the power estimate's demos ran
outside this target. The second mutant draw (``--seed 2``) was not run
again, because the RTL is release 1.2's (28 of 30 and 17 of 20 there).
