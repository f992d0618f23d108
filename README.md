# Vacaville-TXF

Vacaville-TXF is the return-link transmit filter of a VSAT terminal
transmitter. It holds bursts of 12-bit I/Q symbols from the modem until
their network start time, shapes them with a 192-tap complex polyphase
interpolator by 4 (eight lanes), resamples them to the DAC's rate with a
cubic Farrow stage and two half-bands, and corrects the upconverter's I/Q
imbalance and carrier leak, which an LMS engine learns from a loopback.
Software can stop every burst with a transmit inhibit. It is one flat
block, `txf`, on ASAP7 with the metal stack cut to M1 to M7, with 16 SRAM
macros, signed off at two speed grades: 1.4 GS/s, the specification's,
and 1.6 GS/s.

![Routed block of release 1.3: M7 supply straps over the whole block and 15 pairs of M6 straps across it, the burst buffer SRAMs at the west end, the four coefficient SRAMs among the lanes and the LMS capture SRAMs at the east end, and the 64 spare clusters ringed in green](doc/txf_layout.png)

The picture shows release 1.3's block as routed, with signal wiring left
out. `make image` draws it with KLayout from `build/flow/final.def`.

## Releases

| release | commit | change | masks that changed | run record |
|---|---|---|---|---|
| 1.0 | a3c7b4f | first release | all | `runs/2026-12-26_release.rst` |
| 1.1 base | 9c3a6b9 | 896 spare cells in 64 clusters in the base layers, no change of function | all (base layers) | `runs/2026-12-26_base_signoff.rst` |
| 1.1 | 8fc7f3d | `TX_CTRL.inhibit` at 0x114, made in metal on the base's spare cells | M1 to M6 and V1 to V5 (11 masks); base layers, V6 and M7 unchanged | `runs/2026-12-26_release_1_1.rst` |
| 1.2 | cf1b4c1 | power recovery: a clock gate on every SRAM clock pin and on each zone entry of the corrector; the inhibit folded into the RTL | all | `runs/2026-12-26_release_1_2.rst` |
| 1.3 | 210421e | a 1.6 GHz speed grade beside the 1.4 GHz one, on one layout closed at 625 ps; RTL unchanged | all | `runs/2026-12-26_release_1_3.rst` |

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

The sign-off command holds the testbench and the limits to the
specification's locked copies, which now include the 1.6 GHz grade's
limits. At all three older commits `signoff lock` therefore fails, and a
sign-off run there fails its `lock` item. At cf1b4c1 it prints

    fail files: 1 of 5 locked files are missing or changed: signoff/txf_1600.limits.toml
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

and exits with status 1 (seen in a clone of cf1b4c1, also with
`signoff run signoff/txf.toml --only lock`). At a3c7b4f and 8fc7f3d it
also names `signoff/txf.limits.toml` and `tb/txf_tb.sv`, which changed
with release 1.2. Their recorded verdicts were given before the lock.

## Status: release 1.3

Release 1.3 adds a second speed grade. The same RTL, netlist, layout and
hand-off views are signed off at the specification's 1.4 GHz with
`signoff/txf.toml` and at 1.6 GHz (core_clk 625 ps) with
`signoff/txf_1600.toml`, which includes the 1.6 GHz grade's locked
limits and names `design_1600.json`, so that its bench and gate-level
runs use 625 ps. The layout is closed against 625 ps. Synthesis aimed at
625 ps was enough: the RTL, its ports, registers and cycle counts, the
pins of release 1.1, the outline, the spare cells and the SRAM and zone
clock gates are those of release 1.2. The reset synchronizers are now
placed at their reset pins. `make signoff SIGNOFF_ARGS=--release` on a
clean clone of commit 210421e with an empty `build/` built the block and
gave SIGNOFF PASS in release mode for both configurations (29 checks
each, the record among them) with the own checks 17 of 17, in 77 minutes
(`runs/2026-12-26_release_1_3.rst`). The figures below
come from that run; the commits after 210421e change documents and run
records only. The outline is fixed in `flow/floorplan.tcl`: a core of
436.050 x 87.210 um in a die of 440.370 x 91.530 um (40,307 um2).

| target (specification) | 1.4 GHz grade (`signoff/txf.toml`) | 1.6 GHz grade (`signoff/txf_1600.toml`) |
|---|---|---|
| power on the workload (goal) | 77.4 mW, at most 80 (1.2: 77.3) | 80.9 mW, at most 86 |
| core_clk setup at SS with 5% OCV (goal) | +68.6 ps, at least +20.7 (1.2: +27.3) | +24.1 ps, at least +5 |
| hold at SS, TT and FF in both modes, at least 12 ps (goal) | +29.6, +19.4, +13.0 ps | +29.6, +19.4, +13.0 ps |
| mdm_clk 350 MHz, apb_clk 100 MHz, scan shift 200 MHz | met (shift setup +1.95 ns) | met |
| static IR drop at most 3% per rail | 0.82% worst rail, 5.8 mV | 0.89%, 6.2 mV |
| one symbol every 192/lanes cycles | 24 cycles at 8 lanes, 58.3 Msym/s | 24 cycles, 66.7 Msym/s |
| coverage 90% of lines and branches | 100% lines, 99.3% branches | the same |
| mutants 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | the same |

Both grades share the layout's figures:

| target (specification) | measured |
|---|---|
| SLVT at most 32% of cells (the flow holds 30% before the routed ECO) | 17.4% (16,415 of 94,436 cells); 17.5% at the route stage |
| utilization starts at 62% | 62.5% at the start, 65.3% routed |
| port budgets from the mean clock arrival | met at both grades; port registers within 4.5 ps of their clock's mean |
| die inside the frozen outline (goal at most 40,308 um2) | 40,307 um2 |
| about 85,000 instances, 16 SRAMs | 81,797 synthesized cells at 8 lanes; 94,436 placed |
| clock tree: about 300 ps insertion, skew over all sinks at most 22 ps, SRAM pins included | core_clk 311.0 ps mean at SS; 14.1 ps at SS, 15.5 at FF |
| pins equal to release 1.1's | all 357, placed from `flow/pins_release_1_1.tsv` |
| DRC, LVS, routing | clean (ASAP7 stock rule classes not judged) |
| hand-off views read back at a top level | 32 of 32 items at each grade; views within -10.9 to +1.5 ps of flat timing at SS |

Figures that rest on the SRAMs' typical-only views are estimates: power,
the static drop and every SRAM path. The symbol rate is measured per
burst from its `dac_burst` window less the drain of 52 slots, which is
the guard between bursts that the interface specification sets. Release
1.2's block timed at 625 ps missed by 64.2 ps against the +5 ps goal on
1,271 register endpoints, almost all for depth of logic
(`runs/2026-12-26_grade_1600_measure.rst`); the closure runs are in
`runs/2026-12-26_grade_1600_closure.rst`.

## Closed and open

Closed: the interface specification with the transmit inhibit and both
speed grades, the design plan with its power recovery and the 1.6 GHz
grade, the integration notes and the review table up to DR-26 (`doc/`); the bit-exact reference model with its
coefficient design and test cases (`model/`, `tests/cases/`); the RTL
(`rtl/`); the top-level testbench (`tb/`, the specification's locked
copy), unit tests (`tests/unit/`) and proofs for surviving mutants
(`tests/formal/`); constraints for the `func` and `shift` modes, with core_clk's period
set by the speed grade (`constraints/`); the sign-off configurations of
both grades (`signoff/`); the flow from synthesis through scan, spare cells,
floorplan, power grid, clock trees with gated SRAM clocks, routing and
the timing ECO to GDS (`flow/`); the flow's power estimate and the power
breakdown of a sign-off run; the flow for a next metal change on the
signed-off base (patches applied to a copy of the sources, nets found by
their logic function, the change's own layout script, the route of the
changed nets alone, the wiring check and the base's checksum); the
hand-off views with an SDC for each grade and mode, and their read-back
at both grades against release 1.1's pins; the sign-off runs and the own
checks.

A later change of function can be made in the metal and via layers alone
on the 64 spare clusters. Its steps are in the design plan, section
"Metal changes", and its commands, file formats and the script's inputs
and outputs in the metal ECO route note, section "Metal changes".
Release 1.1's transmit inhibit, folded into the RTL in release 1.2, is
the worked example (commit 8fc7f3d).

Open or thin:

* Mutants: the survivors of both draws on release 1.2's RTL and each
  one's outcome are in `doc/testplan.rst`; each is caught by a unit test
  or proven unreachable by an SBY proof. The bench is the specification's
  locked copy, so a survivor that only a unit test settles (default 18
  and 90, second-draw 20) still counts as a survivor in sign-off's mutant
  check, which runs the bench alone. The proofs assume `scan_en` low, and
  scan is exercised only by the scan shift simulation.
* The tree builder's depth moves with the synthesis: one intermediate
  layout of the respin had 330 ps of core_clk insertion at SS, against
  301.8 ps in release 1.2 and 311.0 ps in release 1.3.
* The Liberty views are written once, at the 1.4 GHz grade's period.
  Their core_clk `minimum_period` carries that grade's setup uncertainty,
  so at 1.6 GHz it reads 2.75 ps high; the read-back holds it to each
  grade's period.
* The 1.4 GHz grade keeps 2.6 mW under its power goal of 80 mW, and the
  1.6 GHz grade 5.1 mW under 86.
* The interface specification's always-inhibited release edges of the
  shortest inhibit now end at 73 (1.4 GHz) and 83 (1.6 GHz), one edge
  later than the earlier text's 72, as its own release window gives.
* The causes of the 625 ps measurement of release 1.2's block rest on
  reference shares (wire 10% of the budget, 5 ps of OCV) that the record
  states; depth of logic leads under every choice tried.
* The flow's power estimate reads the logic about 24% high, because it
  takes a cell's inputs as independent; its totals were 2.1% (release 1.1)
  and 4.1% (release 1.2) above sign-off.
* The hand-off Liberty views read the inputs' hold up to 10.9 ps worse
  than flat timing at SS (bound 14; 13.6 in release 1.2's views), because the view writer times
  the two inputs of one gate that a bit drives as switching together.
  This only costs the chip margin (`doc/integration.rst`).
* The clock trees are the tree builder's, built from SLVT buffers, with
  clock gates and leaves sized after routing. A designed spine along the
  strip was tried in several forms and did not beat it
  (`runs/2026-12-26_clock_tree.rst`).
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

    make layout          # synthesis to GDS and the final timing, into build/flow/ (about 15 minutes)
    make handoff         # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per grade and mode, setup script into build/handoff/
    make own_checks      # the seventeen own checks on the block, the clock check and the read-back at both grades
    make signoff         # layout, views, the whole sign-off of signoff/txf.toml and signoff/txf_1600.toml and the own checks (SIGNOFF_ARGS=--release, --record)
    make power_estimate POWER_STAGE=place|cts|final POWER_GRADE=1400|1600   # the flow's power estimate of a stage on the workload
    make grade_causes    # setup endpoints of the routed block at both grades' periods, counted by unit and cause
    make power_breakdown POWER_SIGNOFF=build/signoff/txf   # a sign-off run's power by group, SRAM kind, gate and unit
    make ci              # the landing checks; .ci/run installs and runs it
    make image           # the picture above

A metal change adds `make eco_layout` and `make eco_signoff`, which take
the change's script, description and sign-off configuration from make
variables and stop at once without them.

`make ci` runs two groups side by side. The first runs the model's
self-check, the unit tests, the check that `design_1600.json` equals
`design.json` with core_clk at 625 ps, `signoff run signoff/txf.toml
--only lock,design,bench,coverage,mutants`, `signoff run
signoff/txf_1600.toml --only lock,design,bench` and the metal-change
demos on small inputs (the wiring check and the search for nets by
function). The second lays the block out to GDS, runs `signoff run
--early` of both configurations on the placed DEF, the floorplan and scan
target check (with each SRAM clock pin behind its own gate), the
routed-block check, the equivalence of the netlist with the RTL and the
base check's demo on the final DEF. It ends with a line `ci: N passed, N
failed` (20 steps). On a clean clone of commit 683470b with an empty HOME
it passed 20 of 20 in 23.7 minutes on this machine; the commits after it
change documents and run records only. Only `make signoff`
runs the rest: timing at every corner and mode as sign-off reads it, DRC
and LVS, power and the static drop, the gate-level simulations, `rtl`
and the record, the hand-off views and their read-back, and the reset,
scan and clock checks.

`build/` holds everything built and is never committed.
