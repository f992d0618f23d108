Release 2.0 sign-off, 2026-12-26
================================

Release 2.0 signs off two outlines of the block from one netlist, each at
both speed grades: the strip of release 1.3 and the compact 2:1 outline.
Both ran on one fresh clone of commit 9113c05 with an empty ``build/``,
with these commands in turn:

1. ``make THREADS=8 synth``, the one netlist of both outlines (1 minute);
2. beside the next step, ``make OUTLINE=compact THREADS=8 layout handoff``,
   the compact's layout, final timing and views, which took the netlist
   and platform as built (15 minutes);
3. ``make THREADS=8 signoff SIGNOFF_ARGS=--release``: the strip's layout
   and views, the whole sign-off of ``signoff/txf.toml`` and of
   ``signoff/txf_1600.toml`` with the release bars, and the strip's 18 own
   checks (85.7 minutes from the start);
4. ``make OUTLINE=compact THREADS=8 signoff SIGNOFF_ARGS=--release``, which
   found the compact's layout and views current and ran the whole sign-off
   of ``signoff/txf_compact.toml`` and ``signoff/txf_compact_1600.toml``
   with the release bars and the compact's 15 own checks
   (85 minutes, the last 15 of them beside a CI run on a clone of the same commit).

One whole sign-off ran at a time. The strip's final DEF equals release
1.3's byte for byte (sha256 ``85c859ab...``, ``eco/base.txt``), and the
compact's equals the project build's (``b468a624...``), which was laid out
at 4 threads there, 6 in CI and 8 here.

Verdicts
--------

::

    SIGNOFF PASS txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txf_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 18 passed, 0 failed
    SIGNOFF PASS txf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txf_compact_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 15 passed, 0 failed

Every check of each configuration passed in release mode, the record
among them (18 of 18 for each; the compact's rows of ``runs/signoff.csv``
come from whole ``--record`` runs at commit b666f76 on the same layout,
committed in d009359). The own checks of the strip were ``check_reset4``,
``check_scan``, ``check_equiv``, ``check_targets``, ``check_layers``,
``check_floorplan``, ``check_scan_rules_demo``, ``check_sram_gates_demo``,
``check_routed``, ``check_power_sources``, ``check_clocks_1400``,
``check_clocks_1600``, ``check_handoff_1400``, ``check_handoff_1600``,
``check_handoff_demo``, ``check_eco_wiring_demo``, ``check_eco_map_demo``
and ``eco_base_check_demo``; the compact ran the same less the last three.

Figures
-------

From each configuration's ``report.json`` and the own checks of this run.
Power, the static drop and every SRAM path rest on the SRAMs'
typical-only views and stated power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - strip 1.4 GHz
     - strip 1.6 GHz
     - compact 1.4 GHz
     - compact 1.6 GHz
   * - power on the workload (goal at most 80 / 86 mW)
     - 77.40 mW
     - 80.92 mW
     - 77.20 mW
     - 80.70 mW
   * - setup at SS, func (goal at least +20.7 / +5 ps)
     - +68.6 ps
     - +24.1 ps
     - +86.5 ps
     - +25.4 ps
   * - hold at SS / TT / FF, func and shift (goal at least 12 ps)
     - +29.6 / +19.4 / +13.0 ps
     - the same
     - +27.2 / +18.9 / +12.9 ps
     - the same
   * - scan shift setup at SS, 200 MHz
     - +1.95 ns
     - +1.95 ns
     - +1.93 ns
     - +1.93 ns
   * - static drop VDD / VSS (at most 3%, 21 mV)
     - 5.76 / 5.70 mV, 0.82%
     - 6.24 / 6.15 mV, 0.89%
     - 6.92 / 7.08 mV, 1.01%
     - 7.22 / 7.37 mV, 1.05%
   * - symbol cycles at 8 lanes (at most 192 / lanes)
     - 24
     - 24
     - 24
     - 24
   * - coverage, lines / branches
     - 100% / 99.3%
     - 100% / 99.3%
     - 100% / 99.3%
     - 100% / 99.3%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - the same
     - 29 of 30 / 18 of 20
     - the same

Layout figures, the same at both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - strip
     - compact
   * - core
     - 436.050 x 87.210 um, 5.0:1
     - 260.280 x 129.870 um, 2.004:1
   * - die (goal at most 40,308 / 36,276 um2)
     - 40,307 um2
     - 35,507 um2
   * - utilization at the start, own check (strip 61% to 63%, compact 70% to 72%)
     - 62.5%
     - 70.24%
   * - placed cells, SLVT share (at most 32%)
     - 94,436, 17.4%
     - 92,923, 9.4%
   * - wire length
     - 577,436 um
     - 544,398 um
   * - core_clk skew over all sinks with the SRAM pins, SS / FF (own check, at most 22 ps)
     - 14.1 / 15.5 ps
     - 13.6 / 12.9 ps
   * - core_clk insertion, mean at SS
     - 311.0 ps
     - 272.7 ps
   * - hand-off read-back at each grade
     - 32 of 32 items
     - 32 of 32 items
   * - final DEF sha256
     - 85c859ab... (release 1.3's)
     - b468a624...

The whole run took 170 minutes (10,226 s): 86 to the strip's last own
check, 85 for the compact's sign-off and own checks.

The compact's drop at 1.6 GHz, 7.37 mV on VSS, is within the 15 mV design
share (DR-28) and leaves the second chip 13.6 mV of the specification's
21 mV on that rail. Both outlines' hand-off views were read back at a top
level at both grades (32 of 32 items each); the compact's views read
-12.1 to +0.2 ps of flat timing at SS, the strip's -10.9 to +1.5 ps.
``doc/integration.rst`` takes its figure tables from these read-backs
(``scripts/integration_figures.py``, with ``--prefix compact_`` for the
compact's section).
