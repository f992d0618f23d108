Design review
=============

The plan was reviewed before design work from the requirements and the
plan alone, by reviewers who had no part in it. Concrete cases were worked
through it step by step, and only faults that a failing case could show
were reported. A second reading of the
plan added DR-11 to DR-16, and the plan for release 1.1 (spare cells in
the base layers and the transmit inhibit as a metal change) added DR-17 to
DR-20. The plan for release 1.3, which adds a 1.6 GHz grade of core_clk
on the same block, added DR-23 to DR-26, and the plan for release 2.0, a compact derivative of the block in a
2:1 outline beside the strip, added DR-27 to DR-29. Every finding below held for the plan and was fixed in it. The last column names the bench run (``+test=NAME`` of the
top-level testbench), unit test or flow run that covers it, and
``runs/`` records the flow runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With free-running slots, bursts starting at 24k+1 and 24k+24 enter the filter in the same slot, so the start-to-DAC latency varies by up to 23 cycles, and restarting the slot counter alone misplaces the Farrow phase.
     - high
     - Release only after the whole chain has drained, and restart the slot counter, the Farrow phase and the half-band phases with the burst.
     - bench ``offsets``
   * - DR-2
     - The coefficient macro (84.0 um) is taller than the core derived from the first area estimate (83.6 um).
     - high
     - The core is at least 312 rows (84.24 um) tall, macros flush with the south edge and spanning the height; below 11,330 um2 of cells the utilization stays under 62% and is listed as a miss.
     - first synthesis and floorplan run in ``runs/``, floorplan check in CI
   * - DR-3
     - One 32-bit write into a macro without write mask overwrites three neighbouring coefficients, and rewriting the set in use mixes two sets within a burst.
     - high
     - 128-bit holding word, writes only into a spare slot, and a commit that swaps a set-to-slot map when no burst uses the set.
     - bench ``coefset``, unit test ``mask_filter``
   * - DR-4
     - A core reset alone clears the descriptor FIFO and banks while the modem keeps its place, so later bursts pair with the wrong descriptors.
     - high
     - After a core reset ``sym_tready`` and ``desc_ready`` stay low, with a status bit, until the modem reset has been asserted.
     - bench ``resets``
   * - DR-5
     - Gated registers never see the synchronous reset, so ``dac_burst`` can stay unknown after reset.
     - high
     - Each domain's reset opens every clock gate in it, and the minimum reset length covers the gate latency.
     - four-state reset simulation (``make check_reset4``), bench ``resets``
   * - DR-6
     - Ports accept transfers while a reset is still reaching the logic behind them.
     - high
     - A reset closes its own domain's ports at once and the other domains' ports synchronously, and the resetting logic waits for them (see DR-13).
     - bench ``resets``, unit test ``reset_ctrl``
   * - DR-7
     - A drain of 48 slots flushes only the mask filter, so about 12 samples mix two bursts at minimum spacing.
     - medium
     - A drain of ``D = 52`` slots covers the mask filter, the Farrow and both half-bands (derived in the plan, "Drain").
     - bench ``workload`` (back-to-back bursts of different zones at minimum spacing)
   * - DR-8
     - Zone entries written in three parts can be used half-written, and a capture can span two bursts.
     - medium
     - Whole-entry staging and commit at a burst boundary; captures armed with a zone, started on its next burst, discarded if the burst ends early.
     - bench ``zones`` and ``lms``
   * - DR-9
     - With bank handover per bank, a long-short-long sequence at 12 lanes finds the third bank 255 cycles late.
     - medium
     - Each 128-word macro is handed back as soon as its last word is read.
     - bench ``longshort`` at 8 lanes, unit test ``burst_buf`` at 12 lanes
   * - DR-10
     - 85,000 instances leave too little room for about 10,000 hold, scan and clock cells.
     - low
     - Write masks tied high, HB delay cells freed for hold at macro pins, about 95,000 placed instances budgeted.
     - instance counts by kind in ``runs/2026-12-25_route.rst``
   * - DR-11
     - Coefficient writes after a commit overwrite the set that waits to be swapped in, so that set goes out mixed with the next one.
     - high
     - While a commit is pending, coefficient data, word writes and commits end with PSLVERR.
     - bench ``coefset``
   * - DR-12
     - APB and the LMS engine share one zone staging entry, so an LMS copy can take APB's half-written words.
     - high
     - Separate staging entries for APB and the LMS engine, one arbiter for the copy, APB staging writes refused while its copy is pending.
     - bench ``zones``, unit test ``corrector``
   * - DR-13
     - A reset that asserts asynchronously into a running domain can reach ``apb_pready`` and ``apb_pslverr`` in different cycles and report a lost write as good.
     - high
     - Other domains see a reset through ordinary synchronizers and close first; the resetting domain enters reset after their acknowledge.
     - bench ``resets``, unit test ``reset_ctrl``
   * - DR-14
     - A modem reset during a burst lets new symbols overwrite the burst being sent, and the returned macros break the ownership toggles.
     - high
     - The core side stops reading and plays the rest of the burst with zero symbols, ownership restarts on both sides, and the modem side waits for the core's acknowledge.
     - bench ``resets``, unit test ``burst_buf``
   * - DR-15
     - After a core reset the map is back to its reset state while the macros keep their contents, so sets are read from the wrong slots.
     - high
     - A valid bit per set, cleared by core reset and set by its commit; descriptors naming an invalid set are rejected.
     - bench ``coefset``
   * - DR-16
     - With an odd loopback delay, every programmable delay pairs odd references with even loopback samples.
     - medium
     - The low bit of the capture delay selects the reference phase: references are taken on the cycles between ``lb_valid`` for odd delays.
     - bench ``lms``, unit test ``lms``
   * - DR-17
     - The base and the change share the flow's scripts, so an edit made for the change (a stage script, a common procedure) rebuilds a different base under it, and the metal change is then made and signed off on a database that no one signed off.
     - high
     - The base's RTL and scripts stay as they are, the change lives in ``eco/`` (patches applied to a copy, and the change's own script), and the base's final DEF checksum is recorded with its commit. The change's build refuses any other base.
     - ``make eco_base_check`` in every release 1.1 build, ``make eco_base_check_demo`` (a base with one cell moved by a site is refused), ``runs/2026-12-26_base_signoff.rst``
   * - DR-18
     - A spare flop outside the project's scan rules breaks the own checks: as a plain flop it is a flop outside the synchronizers, off the chains it is an unscanned register, and on a gated clock or with its SE tied it can never be used without a clock or chain change.
     - high
     - Spare flops are scan flops made before stitching, clocked from the ungated tree of their domain, stitched into the chains with lengths kept balanced, SE on ``scan_en``, only D tied. The floorplan check and the stitch fail on each of the four faults.
     - ``make check_floorplan``, ``make check_scan_rules_demo``, own check ``check_scan`` on the base and on the changed block
   * - DR-19
     - Rerouting on the routed base lets the router move neighbours and clock trunks, and the base has only 2 ps of hold above the change's 10 ps margin, so a disturbed clock or data wire can break hold where nothing was changed.
     - high
     - Every net but the changed ones is held as special wiring while the changed nets are routed alone, and the result is accepted only when the rerouted nets are exactly the changed ones. The base keeps at least 12 ps of hold at every corner and mode.
     - wiring check in ``make eco_layout`` and ``check_eco_wiring`` among the own checks, sign-off ``frozen``, ``runs/2026-12-26_release_1_1.rst``
   * - DR-20
     - The inhibit write crosses from apb_clk into the core through a two-flop synchronizer, the register bus and the scheduler, so the release edge at which it takes effect is uncertain by a core cycle, and back-to-back APB writes cannot make an inhibit shorter than five apb_clk cycles (70 core cycles, not the 56 first estimated).
     - medium
     - The interface specification gives the window (the release at core_clk edge ``k`` after the setup edge sees the new value for ``k >= 5`` and the old one for ``k <= 3``) and the shortest pair (69 to 71 cycles). The testbench places start times at ``k = 3`` and ``k = 5`` only.
     - bench ``late_invalid`` and ``registers`` (patched copy), unit test ``burst_buf`` test ``inhibit`` (patched copy)
   * - DR-21
     - A clock gate on an SRAM clock pin breaks the clock tree step, which takes the SRAM pins off their nets and looks for leaf buffers below them, and hanging the pin on the gate's input net instead would bypass the gate and put the power back at 145 mW without any landing check seeing it. An ICGx1 driving the pin's 25 fF gives about 290 ps of transition at SS against the 60 ps clock slew.
     - high
     - Each gate drives a BUFx12f beside its pin. Gate and buffer are in place before the trees, so that the tree builder balances the gate as a gated branch, and the tree step then moves each gate by arrival and pads an early one. The floorplan and routed-block checks fail on an SRAM clock pin that is not driven through its own wrapper's gate.
     - own checks ``check_floorplan`` and ``check_routed`` (item ``sram_gates``), ``make check_sram_gates_demo`` (a bypassed pin fails), own check ``check_clocks``, sign-off ``clocks``, ``electrical`` and ``slack`` in the release 1.2 run
   * - DR-22
     - Sign-off's slack check passes at zero, the locked limits hold only the throughput, die and power goals, and the own clock check allowed 25 ps of skew, so a respun block at +5 ps of setup, 3 ps of hold and 24.5 ps of skew would pass, and those are the figures that 44 new gates move.
     - medium
     - ``signoff/txf.toml`` states goals on ``setup_slack_ns`` (at least 0.0207) and ``hold_slack_ns`` (at least 0.012), and the own clock check's skew limit is 22 ps.
     - sign-off ``goals`` in the release 1.2 run, own check ``check_clocks``
   * - DR-23
     - Moving the release compare one cycle earlier, to pay for a stage added in the data path, also moves the release's reading of ``TX_CTRL`` one edge earlier, so a release at edge ``k = 5`` after a write's setup edge can read the old value. The bench still passes, because in simulation there are no delays and the toggle always crosses at edge 1. Only the burst buffer's unit test, which writes ``TX_CTRL`` at the last edge that the release reads, fails.
     - high
     - The release keeps the edges at which it reads the network time, the inhibit, the drain and the stream status. A stage added to the data path is absorbed after the release.
     - unit test ``burst_buf`` test ``inhibit`` unchanged (a set and a clear each at the last edge that the release reads and one edge later), bench ``late_invalid`` in sign-off's bench check of ``signoff/txf.toml`` and of ``signoff/txf_1600.toml``
   * - DR-24
     - The reset bounds are one period of the fastest clock, so they shrink with the grade. At placement the worst ``core_rst_n`` path crossed the strip twice, from the east pin to the synchronizer in the west region and back to ``rst_core_q``, about 580 um of wire, and met its bound by 78 ps at 714.3 ps (``runs/2026-12-25_setup_repair.rst``). At 625 ps the bound is 89.3 ps shorter and the setup uncertainty 2.75 ps smaller, so the same path would miss by about 8.5 ps.
     - medium
     - Each reset synchronizer, with the first register of its domain that it drives, is held beside its own reset pin while the placer runs, and the reset controller's mdm_clk and apb_clk registers beside their own domain's pin (``flow/global_place.tcl``). On release 1.2's block ``core_rst_n`` met the 625 ps bound by 388.3 ps, and by 575.4 ps with the synchronizers at their pins.
     - worst path from each reset port in the 625 ps measurement of release 1.2's block (``runs/2026-12-26_grade_1600_measure.rst``), in the closure runs (``runs/2026-12-26_grade_1600_closure.rst``) and in the 1.6 GHz sign-off (``runs/2026-12-26_release_1_3.rst``)
   * - DR-25
     - Figures of the interface specification that count core_clk cycles across a crossing, or give a time in ns, hold at one grade only. The shortest transmit inhibit, five apb_clk cycles, is 70 core_clk cycles (69 to 71) at 1.4 GHz but 80 (79 to 81) at 1.6 GHz, and the releases that are inhibited in every case run ten edges further.
     - low
     - The specification gives each such figure for both grades, and states which figures count core_clk cycles alone and hold at both.
     - bench ``late_invalid`` at 625 ps (sign-off's bench check of ``signoff/txf_1600.toml``)
   * - DR-26
     - Sign-off runs the bench at the period of the first clock in the design file, so a 1.6 GHz configuration that named ``design.json`` would simulate at 714.3 ps and pass the bench and the gate-level runs at the slower grade.
     - low
     - ``signoff/txf_1600.toml`` names its own design file, ``design_1600.json``, with core_clk at 0.625 ns. ``scripts/grade_design.py`` writes it from ``design.json``, and CI fails unless the file equals ``design.json`` with that period (``make check_grade_designs``).
     - sign-off ``bench`` and ``gatesim`` of ``signoff/txf_1600.toml`` at 625 ps
   * - DR-27
     - At the strip's shares of the width, the compact east 30% (about 78 um) keeps about 6,600 um2 of rows beside the capture SRAMs for the resampler, corrector and LMS engine, which hold about 6,100 um2 of cells: about 93% density against the placer's target of about 77%.
     - high
     - Each region is sized from its units' synthesized area and SRAMs (``flow/outline_compact.tcl``): the west region is the register files' 51 um, the lanes start at their east side and take 115 um, and the resampler and east units take the remaining 94 um. The capture SRAMs stand in a row in the south-east corner, which leaves the east units 88 um of full rows above them. The flow reports each region's density after global and detailed placement.
     - region densities of the trial placement and the congestion map at global route (``runs/2026-12-26_compact_closure.rst``)
   * - DR-28
     - Release 1.3's grid pattern on straps 135 um long, in place of 91.5, was estimated at about 15.3 mV of the block's own drop at 1.6 GHz, over the 15 mV (2.14%) design share, and ``signoff/txf_power.toml`` holds the strip's feed points, about 135 a net outside the compact die and its northern points 44 um inside it.
     - high
     - The compact's feed points are written from its own final DEF (``make OUTLINE=compact power_sources``) into ``signoff/txf_compact_power.toml``, which only the compact configurations include, and the own check ``check_power_sources`` fails when an outline's feed file differs from what its DEF gives. The grid is judged on the first compact placement with the flow's drop estimate, against the strip's placement read the same way, before the straps are chosen.
     - the flow's drop estimate on the first compact placement and sign-off ``ir`` of ``signoff/txf_compact.toml`` and ``signoff/txf_compact_1600.toml`` (``runs/2026-12-26_compact_closure.rst``, ``runs/2026-12-26_release_2_0.rst``)
   * - DR-29
     - The floorplan and grid scripts hard-code the strip's numbers, both outlines would share the stamp and hand-off folders, and the base check's demo records the DEF that it has just built, so a change for the compact could rebuild or move the strip's layout unseen.
     - medium
     - Every number in which the outlines differ lives in one file per outline (``flow/outline_strip.tcl``, ``flow/outline_compact.tcl``). ``OUTLINE`` selects the file and with it the flow, stamp, hand-off, check and sign-off folders; the strip's keep their names. CI checks the strip's final DEF against the checksum of the signed-off base in ``eco/base.txt``, and the base check's demo refuses a copy with one cell moved against that record as well as against its own.
     - CI steps ``strip_checksum`` and ``eco_base_demo``; the strip's final DEF rebuilt byte for byte after the change (``runs/2026-12-26_compact_closure.rst``)
