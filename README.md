# Vacaville-TXF

Vacaville-TXF is the return-link transmit filter of a VSAT terminal
transmitter. It holds bursts of 12-bit I/Q symbols from the modem until
their network start time, shapes them with a 192-tap complex polyphase
interpolator by 4 (eight lanes), resamples them to the DAC's rate with a
cubic Farrow stage and two half-bands, and corrects the upconverter's I/Q
imbalance and carrier leak, which an LMS engine learns from a loopback.
Software can stop every burst with a transmit inhibit. It is one flat
block, `txf`, on ASAP7 with the metal stack cut to M1 to M7, with 16 SRAM
macros, laid out in two outlines from one netlist, the 5:1 strip of the
current chip and a compact 2:1 outline for a single-chip terminal, and
each signed off at two speed grades: 1.4 GS/s, the specification's, and
1.6 GS/s.

![Routed block of release 1.3: M7 supply straps over the whole block and 15 pairs of M6 straps across it, the burst buffer SRAMs at the west end, the four coefficient SRAMs among the lanes and the LMS capture SRAMs at the east end, and the 64 spare clusters ringed in green](doc/txf_layout.png)

![Routed compact block of release 2.0: the same SRAMs in a 2:1 outline, the burst buffer in the south-west corner, the coefficient SRAMs flush south at each lane group, the capture SRAMs in a row in the south-east corner, and the 64 spare clusters on an 8 x 8 grid](doc/txf_compact_layout.png)

The pictures show the strip (release 1.3, unchanged in 2.0) and the
compact outline as routed, with signal wiring left out. `make image` and
`make OUTLINE=compact image` draw them with KLayout from each outline's
final DEF.

## Releases

| release | commit | change | masks that changed | run record |
|---|---|---|---|---|
| 1.0 | a3c7b4f | first release | all | `runs/2026-12-26_release.rst` |
| 1.1 base | 9c3a6b9 | 896 spare cells in 64 clusters in the base layers, no change of function | all (base layers) | `runs/2026-12-26_base_signoff.rst` |
| 1.1 | 8fc7f3d | `TX_CTRL.inhibit` at 0x114, made in metal on the base's spare cells | M1 to M6 and V1 to V5 (11 masks); base layers, V6 and M7 unchanged | `runs/2026-12-26_release_1_1.rst` |
| 1.2 | cf1b4c1 | power recovery: a clock gate on every SRAM clock pin and on each zone entry of the corrector; the inhibit folded into the RTL | all | `runs/2026-12-26_release_1_2.rst` |
| 1.3 | 210421e | a 1.6 GHz speed grade beside the 1.4 GHz one, on one layout closed at 625 ps; RTL unchanged | all | `runs/2026-12-26_release_1_3.rst` |
| 2.0 | 9113c05 | a compact 2:1 outline beside the strip, from the same netlist, at both grades; the strip's layout is release 1.3's | compact: all (a new layout); strip: none | `runs/2026-12-26_release_2_0.rst` |

Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits, each from an
empty `build/`. For release 1.0, `git checkout a3c7b4f`, then
`make signoff SIGNOFF_ARGS=--release`; its flow reproduced its final DEF
byte for byte. For release 1.1, `git checkout 8fc7f3d`, then
`make signoff SIGNOFF_ARGS=--release`, which at that commit builds the
base, applies the patches and the metal change, and signs off the changed
block with `signoff/txf_eco.toml` and its own checks (`make signoff_base`
there signs off the base alone). For release 1.2, `git checkout cf1b4c1`,
then `make signoff SIGNOFF_ARGS=--release`, which signs off the 1.4 GHz
block with `signoff/txf.toml` and its 15 own checks; its final DEF is
`36b9c099...` (`runs/2026-12-26_release_1_2.rst`).

Release 1.3's strip needs no checkout of its own: `make signoff` on main
builds release 1.3's final DEF byte for byte (`eco/base.txt`) and signs it
off under the current locked limits, as the release 2.0 run did.

The sign-off command holds the testbench and the limits to the
specification's locked copies, which now include the 1.6 GHz grade's
limits and the compact outline's two files. At every older commit
`signoff lock` therefore fails, and a sign-off run there fails its `lock`
item. At 210421e it prints

    fail files: 2 of 7 locked files are missing or changed: signoff/txf_compact.limits.toml, signoff/txf_compact_1600.limits.toml
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

and exits with status 1 (seen in a clone of 210421e). At cf1b4c1 it also
names `signoff/txf_1600.limits.toml`, and at a3c7b4f and 8fc7f3d
`signoff/txf.limits.toml` and `tb/txf_tb.sv`, which changed with release
1.2. Their recorded verdicts were given before the lock.

## Status: release 2.0

Release 2.0 adds a compact outline of the same block for a second chip:
a 2:1 core at 70% in a die 12% smaller than the strip's, laid out from
the same netlist and signed off at both speed grades with
`signoff/txf_compact.toml` (1.4 GHz) and `signoff/txf_compact_1600.toml`
(1.6 GHz), which include the compact's locked limits (die at most 36,276
um2) and its own feed points. The strip is release 1.3's layout, byte for
byte, signed off again with `signoff/txf.toml` and
`signoff/txf_1600.toml`. The RTL, its ports, registers and cycle counts,
the 16 SRAMs and their 44 clock gates, the 64 spare clusters and the
reset synchronizers at their pins are release 1.3's. On a fresh clone of commit 9113c05 with an
empty `build/`, `make signoff SIGNOFF_ARGS=--release` for the strip and
then the same with `OUTLINE=compact` gave SIGNOFF PASS in release mode
for all four configurations (29 checks each, the record among them), with
the strip's 18 own checks and the compact's 15 all passing, one whole
sign-off at a time (`runs/2026-12-26_release_2_0.rst`). The strip's final
DEF there equals release 1.3's byte for byte. The figures below come from
that run; the commits after 9113c05 change documents and run records
only.

| target (specification) | strip 1.4 GHz | strip 1.6 GHz | compact 1.4 GHz | compact 1.6 GHz |
|---|---|---|---|---|
| power on the workload (goal at most 80 / 86 mW) | 77.4 mW | 80.9 mW | 77.2 mW | 80.7 mW |
| core_clk setup at SS with 5% OCV (goal at least +20.7 / +5 ps) | +68.6 ps | +24.1 ps | +86.5 ps | +25.4 ps |
| hold at SS, TT and FF in both modes, at least 12 ps (goal) | +29.6, +19.4, +13.0 ps | the same | +27.2, +18.9, +12.9 ps | the same |
| static IR drop at most 3% per rail (compact design share 15 mV at 1.6 GHz) | 0.82%, 5.8 mV | 0.89%, 6.2 mV | 1.01%, 7.1 mV | 1.05%, 7.4 mV |
| mdm_clk 350 MHz, apb_clk 100 MHz, scan shift 200 MHz | met (shift setup +1.95 ns) | met | met (shift setup +1.93 ns) | met |
| one symbol every 192/lanes cycles | 24 cycles, 58.3 Msym/s | 24 cycles, 66.7 Msym/s | 24 cycles, 58.3 Msym/s | 24 cycles, 66.7 Msym/s |
| coverage 90% of lines and branches | 100%, 99.3% | the same | 100%, 99.3% | the same |
| mutants 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | the same | 29 of 30, 18 of 20 | the same |

Each outline's layout figures hold at both grades:

| target (specification) | strip | compact |
|---|---|---|
| core, width to height (compact 1.9 to 2.1) | 436.050 x 87.210 um, 5.0:1 | 260.280 x 129.870 um, 2.004:1 |
| die (goal at most 40,308 / 36,276 um2) | 440.370 x 91.530 um, 40,307 um2 | 264.600 x 134.190 um, 35,507 um2 |
| utilization at the start (62% / at least 70%) | 62.5%, 65.3% routed | 70.2% (check's count; 70.3% at the floorplan), 73.0% routed |
| SLVT at most 32% of cells (the flow holds 30% before the routed ECO) | 17.4% | 9.4% (8,776 of 92,923 cells) |
| about 85,000 instances, 16 SRAMs | 81,797 synthesized cells; 94,436 placed | the same netlist; 92,923 placed |
| clock tree: skew over all sinks with the SRAM pins at most 22 ps | core_clk 14.1 ps at SS, 15.5 at FF; insertion 311.0 ps | 13.6 ps at SS, 12.9 at FF; insertion 272.7 ps |
| pins: the edges' roles, no pin south | all 357 from release 1.1's table | all 357 from `flow/pins_compact.tsv`, each edge in the strip's order |
| DRC, LVS, routing | clean (ASAP7 stock rule classes not judged) | clean |
| hand-off views read back at a top level, at both grades | 32 of 32 items at each grade; views -10.9 to +1.5 ps of flat timing at SS | 32 of 32 items at each grade; views -12.1 to +0.2 ps of flat timing at SS |

Figures that rest on the SRAMs' typical-only views are estimates: power,
the static drop and every SRAM path. The symbol rate is measured per
burst from its `dac_burst` window less the drain of 52 slots, which is
the guard between bursts that the interface specification sets. The
compact's closure runs, from the trial placement's region densities to
each unit's worst path beside the strip's, are in
`runs/2026-12-26_compact_closure.rst`; release 1.3's grade measurement
and closure in `runs/2026-12-26_grade_1600_measure.rst` and
`runs/2026-12-26_grade_1600_closure.rst`.

## Closed and open

Closed: the interface specification with the transmit inhibit and both
speed grades, the design plan with its power recovery, the 1.6 GHz grade
and the compact outline, the integration notes for both outlines and the
review table up to DR-29 (`doc/`); the bit-exact reference model with its
coefficient design and test cases (`model/`, `tests/cases/`); the RTL
(`rtl/`); the top-level testbench (`tb/`, the specification's locked
copy), unit tests (`tests/unit/`) and proofs for surviving mutants
(`tests/formal/`); constraints for the `func` and `shift` modes, with
core_clk's period set by the speed grade (`constraints/`); the sign-off
configurations of both outlines and grades (`signoff/`); the flow from
synthesis through scan, spare cells, floorplan, power grid, clock trees
with gated SRAM clocks, routing and the timing ECO to GDS, for either
outline from one file of numbers each (`flow/`); the flow's power and
drop estimates and the power breakdown of a sign-off run; the flow for a
next metal change on the strip's signed-off base (patches applied to a
copy of the sources, nets found by their logic function, the change's own
layout script, the route of the changed nets alone, the wiring check and
the base's checksum); each outline's hand-off views with an SDC for each
grade and mode, and their read-back at both grades against the outline's
pin table; the sign-off runs and the own checks.

Lane counts: the RTL elaborates at 4, 8 and 12 lanes, and the lane count
sets the symbol rate (29.2, 58.3 or 87.5 Msym/s at 1.4 GHz) against the
fixed Farrow and DAC rates. With the present Farrow and half-band filters
the emission mask is met at all three, by 2.6, 3.4 and 5.5 dB measured;
at 12 lanes it is checked only up to 8 symbol rates, the DAC's Nyquist
frequency. The misses reported earlier (0.04 dB at 4 lanes, up to 3 dB at
12) came from the coefficient design script keeping the 8-lane symbol
rate when only its lane count was changed; it now derives every rate
from `--lanes`. The least margin is set by the cubic Farrow's first image
at 4 and 8 lanes and by the second half-band's image at 12. The block is
built and verified at 8 lanes only, and a 4- or 12-lane build needs its
own coefficient sets and test cases first (filter design note, section
"Lane counts").

A later change of function can be made in the metal and via layers alone
on the 64 spare clusters. Its steps are in the design plan, section
"Metal changes", and its commands, file formats and the script's inputs
and outputs in the metal ECO route note, section "Metal changes".
Release 1.1's transmit inhibit, folded into the RTL in release 1.2, is
the worked example (commit 8fc7f3d).

Open or thin:

* The compact outline starts at 70.2% by the target check's count (70.3%
  by the floorplan's, which counts flops at their scan twin's size), 0.2
  points over the bar.
* DR-28's estimate of 15.3 mV for the compact grid scaled the strip's
  whole drop with the square of the strap length; sign-off reads 7.4 mV,
  because the worst drop in both outlines lies over the burst buffer,
  which changes little. No strap was widened or added.
* The compact's pin plan keeps each edge's order and scales the west and
  east pins along their edges; it was not laid out against the second
  chip's own floorplan, which this project does not have.
* Mutants: the survivors of both draws on release 1.2's RTL and each
  one's outcome are in `doc/testplan.rst`; each is caught by a unit test
  or proven unreachable by an SBY proof. The bench is the specification's
  locked copy, so a survivor that only a unit test settles (default 18
  and 90, second-draw 20) still counts as a survivor in sign-off's mutant
  check, which runs the bench alone. The proofs assume `scan_en` low, and
  scan is exercised only by the scan shift simulation.
* The Liberty views are written once, at the 1.4 GHz grade's period.
  Their core_clk `minimum_period` carries that grade's setup uncertainty,
  so at 1.6 GHz it reads 2.75 ps high; the read-back holds it to each
  grade's period.
* The interface specification's always-inhibited release edges of the
  shortest inhibit end at 73 (1.4 GHz) and 83 (1.6 GHz), one edge later
  than an earlier text's 72, as its own release window gives.
* The flow's power estimate reads the logic about 24% high, because it
  takes a cell's inputs as independent; its totals were 2.1% (release 1.1)
  and 4.1% (release 1.2) above sign-off. The flow's drop estimate loads
  the grid with a uniform activity that reads about twice sign-off's
  drop since the clock gates, so it serves to compare outlines and grids
  read the same way.
* The hand-off Liberty views read the inputs' hold up to 12.1 ps
  worse than flat timing at SS (bound 14), because the view writer times
  the two inputs of one gate that a bit drives as switching together.
  This only costs the chip margin (`doc/integration.rst`).
* The clock trees are the tree builder's, built from SLVT buffers, with
  clock gates and leaves sized after routing. A designed spine along the
  strip was tried in several forms and did not beat it
  (`runs/2026-12-26_clock_tree.rst`). Its depth follows the sink count
  more than the distance: the compact's core_clk insertion is 272.7 ps at
  SS against the plan's expected 220 to 260 ps (strip 311.0 ps).
* Power, the static drop and every SRAM path rest on the SRAMs'
  typical-only views and stated power.
* `tests/formal/run.sh` and the power estimate's demos run outside CI.
* No locked limit was found to misstate the requirements;
  `signoff/pending` is empty.

## Building and testing

The project needs the machine's EDA tools on `PATH`, among them the
sign-off command `signoff`, which is the project's sign-off. `tools/`
names the synthesis, layout, simulation and equivalence tools and their
versions, and holds every command line that uses them.

`OUTLINE` selects the outline: `strip` (the default, release 1.3's
layout) or `compact`. Every number in which they differ is in
`flow/outline_strip.tcl` and `flow/outline_compact.tcl`, and each
outline's layout, stamps, views, checks and sign-off runs have folders of
their own (`build/flow`, `build/handoff`, `build/checks`,
`build/signoff/txf*` for the strip; `build/flow_compact`,
`build/handoff_compact`, `build/checks_compact`,
`build/signoff/txf_compact*` for the compact), so building one never
rebuilds the other. Both lay out the one netlist in `build/synth`.

    make layout          # synthesis to GDS and the final timing of the strip, into build/flow/ (about 15 minutes)
    make handoff         # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per grade and mode, setup script into build/handoff/
    make own_checks      # the eighteen own checks on the strip, the clock check and the read-back at both grades
    make signoff         # the strip: layout, views, the whole sign-off of signoff/txf.toml and signoff/txf_1600.toml and the own checks (SIGNOFF_ARGS=--release, --record)
    make OUTLINE=compact signoff   # the compact: the same with signoff/txf_compact.toml and signoff/txf_compact_1600.toml and its fifteen own checks
    make OUTLINE=compact layout    # (and handoff, own_checks, image, ...) any target for the compact outline
    make power_sources   # an outline's sign-off feed points from its final DEF (signoff/txf_power.toml, signoff/txf_compact_power.toml)
    make power_estimate POWER_STAGE=place|cts|final POWER_GRADE=1400|1600   # the flow's power estimate of a stage on the workload
    make ir_estimate IR_STAGE=final|6_cts|5_detail_place   # the flow's drop estimate of a routed block or a placement
    make grade_causes    # setup endpoints of the routed block at both grades' periods, counted by unit and cause
    make power_breakdown POWER_SIGNOFF=build/signoff/txf   # a sign-off run's power by group, SRAM kind, gate and unit
    make ci              # the landing checks; .ci/run installs and runs it
    make image           # the pictures above (OUTLINE=compact for the second)

A metal change adds `make eco_layout` and `make eco_signoff`, which take
the change's script, description and sign-off configuration from make
variables and stop at once without them; they work on the strip's
signed-off base.

`make ci` runs the function group beside the two outlines' layouts. The
function group runs the model's self-check, the unit tests, the check
that `design_1600.json` equals `design.json` with core_clk at 625 ps,
`signoff run signoff/txf.toml --only lock,design,bench,coverage,mutants`,
`signoff run signoff/txf_1600.toml --only lock,design,bench` and the
metal-change demos on small inputs (the wiring check and the search for
nets by function). After synthesis, the strip and the compact are each
laid out to GDS side by side, and each runs `signoff run --early` of its
two configurations on its placed DEF, the floorplan and scan target check
with its outline's rules (with each SRAM clock pin behind its own gate),
the routed-block check and the equivalence of the netlists with the RTL.
The strip also checks its final DEF against the signed-off base in
`eco/base.txt` and runs the base check's demo. It ends with a line
`ci: N passed, N failed` (27 steps). On a clean clone of release commit 9113c05 with an empty HOME it passed
27 of 27 in 33.0 minutes on this machine, its first 20 minutes beside the
compact's own checks of the release run; both outlines' final DEFs there
equalled the release's, laid out at 6 threads against 8. The commits after
9113c05 change documents and run records only. Only `make signoff`
runs the rest: timing at every corner and mode as sign-off reads it, DRC
and LVS, power and the static drop, the gate-level simulations, `rtl`
and the record, the hand-off views and their read-back, and the reset,
scan and clock checks.

`build/` holds everything built and is never committed.
