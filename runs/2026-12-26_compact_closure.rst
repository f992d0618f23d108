Compact outline: floorplan, grid and closure at 625 ps, 2026-12-26
==================================================================

The compact outline (design plan, "Release 2.0: a compact outline") was
laid out with ``make OUTLINE=compact THREADS=4 gds`` (the route and ECO
stages pin 8 threads) from the strip's netlist, ``build/synth/txf.v``,
after the outline scripts were split into one file per outline (commit
2825075). Figures at 625 ps are the flow's final timing
(``make OUTLINE=compact final_timing``, OpenROAD one mode and corner a
session, as sign-off reads it); the strip's beside them come from the
strip laid out again from the same scripts.

The strip after the split
-------------------------

``make THREADS=8 gds`` with ``OUTLINE`` unset rebuilt every stage of the
strip from the new scripts (their content changed, so every stamp did)
and wrote release 1.3's final DEF byte for byte, sha256
``85c859ab4bfba98712b24b74dc3b9606376e325778426eed8f5750d7722f230d``,
the checksum of ``eco/base.txt``. Applied to the strip's own outline,
``scripts/pin_plan.py`` gives the strip's 355 signal pins back unchanged.

Outline
-------

``flow/reports/floorplan.txt`` of the compact::

    cell_area_with_scan_um2 13089.5
    macro_area_um2 10674.0
    core_um 260.280 x 129.870 (481 rows, 4820 sites)
    die_um 264.600 x 134.190
    die_area_um2 35506.7
    aspect 2.004
    utilization_pct 70.30

Trial placement and region densities (DR-27)
--------------------------------------------

The regions were sized from the units' cells and SRAMs before the first
placement (``flow/outline_compact.tcl``). Global placement, the trial, put
each region's cells at (``reports/4_global_place_regions.txt``; cells whose
middle lies in the region over the rows left beside its SRAMs and halos,
taps and spares included)::

    region         x0_um     x1_um cells_um2   density     strip
    west            0.00     51.00      2495     63.1%     52.2%
    lanes          51.00    166.00      5522     65.2%     53.1%
    resampler     166.00    201.00      2149     61.8%     56.6%
    east          201.00    260.28      3609     63.5%     50.5%

No region came near the 75% that the review set, and the densities
differ by 3.4 points at most, so the outline was kept as drawn. Detailed
placement moved them by 0.1 point at most.

Congestion at global route
--------------------------

The route stage's first global route (``reports/7_route_congestion.rpt``)
found 13 gcell edges over the adjusted capacity (M2 to M6 at 0.25), by 14
tracks together, all with free tracks left, against 1 edge by 1 track in
the strip. They lie at x = 159 to 176 um, y = 49 to 62 um: the channel
between the fourth coefficient SRAM's pin edge (x = 157.2 um) and the
first capture SRAM (x = 179.6 um), where the last lane group, the
resampler's input and the clock trunk to the west meet. After the
repairs 10 edges remained, by 10 tracks, and detailed routing converged
without them; the routed ECO's reroute left none.

Drop estimate on the first placement (DR-28)
--------------------------------------------

``make OUTLINE=compact IR_STAGE=... ir_estimate`` runs the flow's drop
estimate (OpenROAD's solver with the kit's sheet resistances, every M7
strap fed at both ends, 1.6 GHz period) on a placement's DEF:

* At ``5_detail_place``, before the trees, it read 53.9 mV at a clock
  gate that drives 1,000 sinks through one unbuffered net, at 152 mW: the
  ideal clock nets' estimated wires carry most of that power, so this
  reading judges nothing.
* At ``6_cts``, with the trees, it read 18.3 mV (VDD) and 18.2 mV (VSS)
  at 163 mW, worst over the burst buffer's register files in the west
  (x = 0 to 60 um, y = 30 to 75 um), and 6 to 10 mV over the rest. The
  strip's ``6_cts`` read the same way gave 13.8 mV, also over its burst
  buffer, at the same 163 mW; sign-off had read that block at 6.24 mV.
  The estimate's cell power is about twice sign-off's (its uniform
  activity of 0.02 predates the clock gating of release 1.2), so scaled by
  the strip's ratio the compact's own drop came to about 18.3 x 6.24 /
  13.8 = 8.3 mV.

Both are under the 15 mV design share, so the grid kept the strip's
pattern (M5 pairs 0.12 um every 2.7 um, M6 pairs every 5.76 um, M7 all
supply). The review's 15.3 mV had scaled the whole drop with the square
of the strap length, but in both outlines the worst drop lies over the
burst buffer's corner, which changes little between them. Sign-off's
``ir`` and ``power`` on the first routed compact block
(``signoff run signoff/txf_compact_1600.toml --only ir,power``, its feed
points from ``make OUTLINE=compact power_sources``): power 80.70 mW,
VDD 7.22 mV (1.03%), VSS 7.37 mV (1.05%), against the strip's 6.24 and
6.15 mV.

Closure
-------

Setup at SS through the stages (func, 625 ps)::

    stage            compact    strip     notes
    global place      +9.0      -35.5     ideal clocks, after repair (before: -110.3 and -139.6)
    detail place      -2.5      -37.7     ideal clocks
    clock tree        +8.8       +2.2     propagated, 5% OCV, after the tree's repair
    global route      -9.7      -12.0     3 endpoints (strip 29)
    route            +19.5       +9.0     after detailed route and extraction
    routed ECO       +25.4      +23.6     setup repaired to 25 ps, hold to 13 ps
    final            +25.4      +24.1     func, SS

The final compact block (``reports/final_timing.txt``)::

    mode   corner    setup_wns_ps  hold_wns_ps
    func   slow              25.4         27.2
    func   typical          122.6         18.9
    func   fast             161.7         12.9
    shift  slow            1930.4         28.8
    shift  typical         2053.8         19.7
    shift  fast            2120.1         12.9

SLVT at the route stage: 8,772 of 91,938 cells, 9.5%, against the strip's
17.5%: the shorter wires left the repair less to do. The core_clk tree
after the routed ECO: mean insertion 272.7 ps at SS (174.9 at FF), skew
13.6 ps at SS and 12.9 at FF over all 15,313 sinks, the SRAM clock pins
within 4.0 ps of the mean. The plan had expected 220 to 260 ps; the tree
builder's depth follows the 15,313 sinks more than the distance, and the
tree is the strip's minus about 38 ps.

Worst path of each unit
-----------------------

``make GRADE_WINDOW_625=61.3 build/grade/paths_625.tsv`` and the same
with ``OUTLINE=compact``, then ``python3 scripts/compare_units.py
build/grade/paths_625.tsv build/grade_compact/paths_625.tsv`` (core_clk
625 ps, SS, func; endpoints under 61.3 ps)::

    unit               strip: slack levels cell_ps wire_ps count   compact: slack levels cell_ps wire_ps count
    u_burst_buf               24.3      4   221.5    15.7     41            32.1     16   466.4     5.8      3
    u_corrector               25.7     11   476.7     3.2    112            28.5     12   447.2    14.1    134
    u_lms                     24.1     10   480.2     2.9    262            25.4     10   469.8     7.2    329
    u_mask_filter             24.8     26   470.0     8.1    318            26.0     18   468.6     2.2    606
    u_regbus                  49.5     18   380.8    56.0      2               -
    u_resampler               24.1     18   488.7     3.3    114            25.9     19   478.5     5.6    133

Every unit's worst path is as good as the strip's or better. The ECO
repairs setup to 25 ps, so both outlines' worst paths gather there; the
compact has more endpoints in the window (1,205 against 849), which was
not traced further. The register bus's worst path in the strip had 56 ps
of wire; in the compact, whose west region is 51 um wide, none of its
endpoints is under 61.3 ps.
