Release 1.2 sign-off, 2026-12-26
================================

``make signoff SIGNOFF_ARGS=--release`` ran once on a fresh clone of
commit cf1b4c1 with an empty ``build/``. In one target
it rebuilt the platform and the block from the committed RTL and flow
(synthesis, layout to GDS with the gated SRAM clocks, final timing,
hand-off views), ran the whole sign-off of ``signoff/txf.toml`` with the
release bars and then the own checks. It took 50.8 minutes: about 17 for
the layout and views, 25 for sign-off and 9 for the own checks. The final
DEF equals the project build's byte for byte (``36b9c099...``), and its
checksum is recorded in ``eco/base.txt`` as the base for a next metal
change.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 131 s
    PASS  coverage     4 of 4 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  electrical   13 of 13 items passed, 305 s
    PASS  slack        42 of 42 items passed, 321 s
    PASS  lvs          7 of 7 items passed, 426 s
    PASS  rtl          6 of 6 items passed, 738 s
    PASS  clocks       22 of 22 items passed, 1168 s
    PASS  power        5 of 5 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 1250 s
    PASS  mutants      2 of 2 items passed, 1369 s
            note: survivor 18 (all): rtl/txf_clock_gate.sv:9: u_burst_buf.g_mem[6].u_ram.u_write_gate.en inverted ...
            note: survivor 90 (control): rtl/txf_corrector.sv:148: 'zone_sel == 5'(z)' stuck at 1 ...
    PASS  ir           2 of 2 items passed, 1392 s
            drop/VDD 0.63171 % (at most 3), 4.42 mV
            drop/VSS 0.60729 % (at most 3), 4.25 mV
    PASS  gatesim      24 of 24 items passed, 1493 s
    PASS  goals        5 of 5 items passed, 0 s
            power_mw 77.331 (at most 80), setup_slack_ns 0.027321 (at least 0.0207),
            hold_slack_ns 0.012984 (at least 0.012), die_area_um2 40307 (at most 40308),
            symbol_cycles_x_lanes 192 (at most 192)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    check_reset4 PASS, check_scan PASS, check_equiv PASS, check_targets PASS, check_layers PASS,
    check_floorplan PASS, check_scan_rules_demo PASS, check_sram_gates_demo PASS, check_routed PASS,
    check_clocks PASS, check_handoff PASS, check_handoff_demo PASS, check_eco_wiring_demo PASS,
    check_eco_map_demo PASS, eco_base_check_demo PASS
    own checks: 15 passed, 0 failed

The record check compared the run's figures with ``runs/signoff.csv``,
written by the ``--record`` run on commit 89c8d58's layout
(``runs/2026-12-26_respin_closure.rst``). The FAIL lines in the own
checks' log are the hand-off demo's damaged copy, which must fail.

Against release 1.1
-------------------

=================================  =====================  =====================
figure                             release 1.1            release 1.2
=================================  =====================  =====================
power on the workload (mW)         145.6                  77.3
setup at SS (ps)                   +33.9                  +27.3
hold at SS / TT / FF (ps)          +30.2 / +19.3 / +13.0  +26.1 / +18.7 / +13.0
core_clk skew SS / FF, all sinks   19.1 / 12.5            15.4 / 14.8
core_clk insertion at SS (ps)      293.4                  301.8
port registers from the mean (ps)  within 6.0             within 8.5
static drop, worst rail            1.72%                  0.63%
SLVT share of cells                5.1%                   7.5%
synthesized cells                  79,257 (patched)       78,888
placed cells                       88,475                 90,716
die (um2)                          40,307                 40,307
pins                               357                    357, equal to 1.1's
coverage, lines / branches         100% / 99.5%           100% / 99.3%
mutants, all / control             29 of 30, 19 of 20     29 of 30, 18 of 20
=================================  =====================  =====================

Setup, hold and the SRAM-dependent figures (power, drop, SRAM paths) rest
on the SRAMs' typical-only views and are estimates. Every bar that release
1.1 held still holds: setup of at least 20.7 ps and hold of at least
12 ps as goals, core_clk skew of at most 22 ps in the own clock check,
insertion about 300 ps, drop under 3%, SLVT under 32%, the die inside the
frozen outline and the throughput goal.

The SRAM gates
--------------

The 24 SRAM clock pins each run through their own wrapper's gate and a
BUFx12f beside the pin (``check_floorplan`` and ``check_routed``, item
``sram_gates``). On the final block the core_clk SRAM pins lie within
3.4 ps of the registers' mean at SS and FF, and the mdm_clk write pins
within 5.2 ps. The power breakdown of this run is in
``runs/2026-12-26_power_release_1_2.rst``.

The enable paths into the gates, read on the released layout in the
flow's final session with its extraction (both corners in one session,
which the final timing step matched to sign-off within 0.1 ps on register
paths):

========================================  =================  ================
gates                                     worst setup at SS  worst hold at FF
========================================  =================  ================
24 SRAM gates (``ce``, ``ren``, ``wen``)  +420.4 ps          +67.9 ps
20 zone entry gates                       +118.9 ps          +137.2 ps
========================================  =================  ================

The worst SRAM enable is the first coefficient SRAM's ``ce``, a register
output, and the worst zone enable the APB copy condition of zone 5, a few
gates past the corrector's registers.

Hand-off views
--------------

``make handoff`` in the same target built the GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF, SDC for both modes and the setup script, and the
read-back passed 28 of 28 items: the 357 pins equal
``flow/pins_release_1_1.tsv``, and the views read within -13.6 to +0.3 ps
of flat timing at SS, -9.8 to +0.2 at TT and -7.6 to +0.2 at FF.

Not checked here
----------------

The proofs of ``tests/formal/run.sh`` and the power estimate's demos ran
outside this target. The second mutant draw (``--seed 2``) ran on commit
89c8d58's RTL, which is this release's RTL (28 of 30 and 17 of 20).
