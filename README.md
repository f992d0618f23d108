# Vacaville-TXF

Vacaville-TXF is the return-link transmit filter of a VSAT terminal
transmitter. It holds bursts of 12-bit I/Q symbols from the modem until
their network start time, shapes them with a 192-tap complex polyphase
interpolator by 4 (eight lanes), resamples them to 1.4 GS/s with a cubic
Farrow stage and two half-bands, and corrects the upconverter's I/Q
imbalance and carrier leak, which an LMS engine learns from a loopback.
Software can stop every burst with a transmit inhibit. It is one flat
block, `txf`, on ASAP7 with the metal stack cut to M1 to M7, with 16 SRAM
macros.

![Routed block of release 1.2: M7 supply straps over the whole block and 15 pairs of M6 straps across it, the burst buffer SRAMs at the west end, the four coefficient SRAMs among the lanes and the LMS capture SRAMs at the east end, and the 64 spare clusters ringed in green](doc/txf_layout.png)

The picture shows release 1.2's block as routed, with signal wiring left
out. `make image` draws it with KLayout from `build/flow/final.def`.

## Releases

| release | commit | change | masks that changed | run record |
|---|---|---|---|---|
| 1.0 | a3c7b4f | first release | all | `runs/2026-12-26_release.rst` |
| 1.1 base | 9c3a6b9 | 896 spare cells in 64 clusters in the base layers, no change of function | all (base layers) | `runs/2026-12-26_base_signoff.rst` |
| 1.1 | 8fc7f3d | `TX_CTRL.inhibit` at 0x114, made in metal on the base's spare cells | M1 to M6 and V1 to V5 (11 masks); base layers, V6 and M7 unchanged | `runs/2026-12-26_release_1_1.rst` |
| 1.2 | cf1b4c1 | power recovery: a clock gate on every SRAM clock pin and on each zone entry of the corrector; the inhibit folded into the RTL | all | `runs/2026-12-26_release_1_2.rst` |

Releases 1.0 and 1.1 are rebuilt from their own commits, each from an
empty `build/`. For release 1.0, `git checkout a3c7b4f`, then
`make signoff SIGNOFF_ARGS=--release`; its flow reproduced its final DEF
byte for byte. For release 1.1, `git checkout 8fc7f3d`, then
`make signoff SIGNOFF_ARGS=--release`, which at that commit builds the
base, applies the patches and the metal change, and signs off the changed
block with `signoff/txf_eco.toml` and its own checks (`make signoff_base`
there signs off the base alone).

The sign-off command now holds the testbench and the limits to the
specification's locked copies, which are release 1.2's. At both older
commits `signoff lock` prints

    fail files: 2 of 4 locked files are missing or changed: signoff/txf.limits.toml, tb/txf_tb.sv
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

and exits with status 1, so a sign-off run there fails its `lock` item
(seen with `signoff run ... --only lock` at both). Their recorded
verdicts were given before the lock.

## Status: release 1.2

Release 1.2 is a respin of every layer that brings the workload's power
from 145.6 mW to 77.3 mW. Each of the 24 SRAM clock pins runs through a
clock gate in its wrapper, enabled by the SRAM's own enable, and each of
the corrector's 20 zone entries has a gate opened only by a copy into it
or by the reset. Release 1.1's transmit inhibit is now part of the RTL,
model, unit tests and bench, and the pins, ports, registers, outline and
spare cells are those of release 1.1. `make signoff
SIGNOFF_ARGS=--release` on a clean clone of commit cf1b4c1 with an empty
`build/` built the block from its sources and gave SIGNOFF PASS in release
mode (29 checks, the record among them) with the own checks 15 of 15
(`runs/2026-12-26_release_1_2.rst`). The figures below come from that run;
the commits after cf1b4c1 change documents and run records only. The RTL's
last change is commit dc1a47e, and the outline is fixed in
`flow/floorplan.tcl`: a core of 436.050 x 87.210 um in a die of 440.370 x
91.530 um (40,307 um2).

| target (specification) | measured | run |
|---|---|---|
| power on the workload at most 80 mW (goal) | 77.3 mW (release 1.1: 145.6), estimate: SRAM power as stated | `runs/2026-12-26_release_1_2.rst` |
| core_clk 1.4 GHz, setup at SS with 5% OCV, at least +20.7 ps (goal) | +27.3 ps (1.1: +33.9) | `runs/2026-12-26_release_1_2.rst` |
| hold at SS, TT and FF in both modes, at least 12 ps (goal) | +26.1 ps at SS, +18.7 at TT, +13.0 at FF | `runs/2026-12-26_release_1_2.rst` |
| mdm_clk 350 MHz, apb_clk 100 MHz, scan shift 200 MHz | met (shift setup +1.85 ns) | `runs/2026-12-26_release_1_2.rst` |
| port budgets from the mean clock arrival | met; port registers within 8.5 ps of their clock's mean | `runs/2026-12-26_release_1_2.rst` (own clock check) |
| static IR drop at most 3% per rail | 0.63% worst rail, 4.4 mV (estimate: SRAM power as stated; 1.1: 1.72%) | `runs/2026-12-26_release_1_2.rst` |
| SLVT at most 32% of cells | 7.5% | `runs/2026-12-26_release_1_2.rst` (own checks) |
| utilization starts at 62% | 62.0% at the start, 64.6% routed | `runs/2026-12-26_release_1_2.rst` (own checks) |
| die inside the frozen outline (goal at most 40,308 um2) | 40,307 um2 | `runs/2026-12-26_release_1_2.rst` |
| about 85,000 instances, 16 SRAMs | 78,888 synthesized cells at 8 lanes, with 44 more clock gates than release 1.1; 90,716 placed, and 896 spare cells with 64 ties apart from them | `runs/2026-12-26_release_1_2.rst` |
| one symbol every 192/lanes cycles | 24 cycles at 8 lanes (goal 192 met) | `runs/2026-12-26_release_1_2.rst` |
| clock tree: about 300 ps insertion, skew over all sinks at most 22 ps, SRAM pins included | core_clk 301.8 ps mean at SS; 15.4 ps at SS, 14.8 at FF; SRAM pins within 3.4 ps of the mean | `runs/2026-12-26_release_1_2.rst` (own clock check) |
| pins equal to release 1.1's | all 357 pins and their shapes, against `flow/pins_release_1_1.tsv`, from which the floorplan places them | `runs/2026-12-26_release_1_2.rst` (hand-off read-back) |
| DRC, LVS, routing | clean (ASAP7 stock rule classes not judged) | `runs/2026-12-26_release_1_2.rst` |
| coverage 90% of lines and branches | 100% lines, 99.3% branches | `runs/2026-12-26_release_1_2.rst` |
| mutants 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (28 of 30 and 17 of 20 with `--seed 2`) | `runs/2026-12-26_release_1_2.rst`, `doc/testplan.rst` |
| hand-off views read back at a top level | 28 of 28 items; views within -13.6 to +0.3 ps of flat timing at SS | `runs/2026-12-26_release_1_2.rst` (own checks) |

Figures that rest on the SRAMs' typical-only views are estimates: power,
the static drop and every SRAM path. The symbol rate is measured per
burst from its `dac_burst` window less the drain of 52 slots, which is
the guard between bursts that the interface specification sets. The
power before and after, by group, unit and SRAM kind, is in
`runs/2026-12-26_power_release_1_1.rst` and the release record; the
flow's own estimate (`make power_estimate POWER_STAGE=place|cts|final`)
read release 1.1's routed block within 2.1% of sign-off.

## Closed and open

Closed: the interface specification with the transmit inhibit, the
design plan with its power recovery, the integration notes and the review
table up to DR-22 (`doc/`); the bit-exact reference model with its
coefficient design and test cases (`model/`, `tests/cases/`); the RTL
(`rtl/`); the top-level testbench (`tb/`, the specification's locked
copy), unit tests (`tests/unit/`) and proofs for surviving mutants
(`tests/formal/`); constraints for the `func` and `shift` modes
(`constraints/`); the flow from synthesis through scan, spare cells,
floorplan, power grid, clock trees with gated SRAM clocks, routing and
the timing ECO to GDS (`flow/`); the flow's power estimate and the power
breakdown of a sign-off run; the flow for a next metal change on the
signed-off base (patches applied to a copy of the sources, nets found by
their logic function, the change's own layout script, the route of the
changed nets alone, the wiring check and the base's checksum); the
hand-off views and their read-back against release 1.1's pins; the
sign-off runs and the own checks.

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
  301.8 ps released (`runs/2026-12-26_respin_closure.rst`).
* The flow's power estimate reads the logic about 24% high, because it
  takes a cell's inputs as independent; its totals were 2.1% (release 1.1)
  and 4.1% (release 1.2) above sign-off.
* The hand-off Liberty views read the modem inputs' hold up to 13.5 ps
  worse than flat timing at SS (bound 14; 13.6 in release 1.2's views), because the view writer times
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
    make power_estimate POWER_STAGE=place|cts|final   # the flow's power estimate of a stage on the workload
    make power_breakdown POWER_SIGNOFF=build/signoff/txf   # a sign-off run's power by group, SRAM kind, gate and unit
    make ci              # the landing checks; .ci/run installs and runs it
    make image           # the picture above

A metal change adds `make eco_layout` and `make eco_signoff`, which take
the change's script, description and sign-off configuration from make
variables and stop at once without them.

`make ci` runs two groups side by side. The first runs the model's
self-check, the unit tests, `signoff run signoff/txf.toml --only
lock,design,bench,coverage,mutants` and the metal-change demos on small
inputs (the wiring check and the search for nets by function). The second
lays the block out to GDS, runs `signoff run --early` on the placed DEF,
the floorplan and scan target check (with each SRAM clock pin behind its
own gate), the routed-block check, the equivalence of the netlist with
the RTL and the base check's demo on the final DEF. It ends with a line
`ci: N passed, N failed` (17 steps). On clean clones with an empty HOME it passed 17 of 17 in 18.6 minutes at commit cf1b4c1 and in 21.8 minutes at commit 7d6e3c4 on this machine. Only `make signoff`
runs the rest: timing at every corner and mode as sign-off reads it, DRC
and LVS, power and the static drop, the gate-level simulations, `rtl`
and the record, the hand-off views and their read-back, and the reset,
scan and clock checks.

`build/` holds everything built and is never committed.
