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

![Routed block of release 1.1: M7 supply straps over the whole block and 15 pairs of M6 straps across it, the burst buffer SRAMs at the west end, the four coefficient SRAMs among the lanes and the LMS capture SRAMs at the east end, 64 spare clusters ringed in green, and the four clusters that the transmit inhibit used ringed in orange, with insets of their 21 used cells](doc/txf_layout.png)

The picture shows release 1.1's changed block as routed, with signal
wiring left out. `make image` draws it with KLayout from
`build/eco/flow/final.def` and the change's edit report.

## Releases

| release | commit | change | masks that changed | run record |
|---|---|---|---|---|
| 1.0 | a3c7b4f | first release | all | `runs/2026-12-26_release.rst` |
| 1.1 base | 9c3a6b9 | 896 spare cells in 64 clusters in the base layers, no change of function | all (base layers) | `runs/2026-12-26_base_signoff.rst` |
| 1.1 | 8fc7f3d | `TX_CTRL.inhibit` at 0x114, made in metal on the base's spare cells | M1 to M6 and V1 to V5 (11 masks); base layers, V6 and M7 unchanged | `runs/2026-12-26_release_1_1.rst` |

Release 1.0 is rebuilt from its own commit: `git checkout a3c7b4f`, an
empty `build/`, then `make signoff SIGNOFF_ARGS=--release` (at that commit
`make signoff` signs off release 1.0). Its flow reproduced its final DEF
byte for byte.

## Status: release 1.1

Release 1.1 is the base with spare cells, signed off on its own, and
the transmit inhibit made on it in metal and via layers alone, signed off
as the changed block. `make signoff SIGNOFF_ARGS=--release` on a clean
clone of commit 8fc7f3d with an empty `build/` built the base,
applied the patch and the change, and signed off the changed block with
`signoff/txf_eco.toml`: SIGNOFF PASS in release mode (30 checks) and the own checks on the changed block 15 of 15, in 45.6 minutes (`runs/2026-12-26_release_1_1.rst`).
`frozen` found 0 cells added, removed, resized or moved and 40 nets
rerouted, with the base layers, the clock tree, the pins, the outline and
the M7 and V6 shapes unchanged. The base's own `make signoff_base` of
commit 9c3a6b9 gave SIGNOFF PASS (29 checks) with its own checks 12 of 12
(`runs/2026-12-26_base_signoff.rst`). The figures below come from the
release run. The commits after 8fc7f3d change run records, documents
and the GDS stream's exit status on a failed check of its own, which
leaves the streamed layout as it was. RTL is frozen at
commit c0f433e and the patch adds the register, and the outline is fixed
in `flow/floorplan.tcl`: a core of
436.050 x 87.210 um in a die of 440.370 x 91.530 um (40,307 um2).

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.4 GHz, setup at SS with 5% OCV | +33.9 ps (1.0: +35.8) | `runs/2026-12-26_release_1_1.rst` |
| hold at SS and FF, 10 ps kept for the chip (design plan) | +30.2 ps at SS, +19.3 at TT, +13.0 at FF, in both modes | `runs/2026-12-26_release_1_1.rst` |
| the change's own paths: setup, and 10 ps of hold | at least +88.1 ps setup at SS and 46.2 ps hold at FF | `runs/2026-12-26_eco_inhibit.rst` |
| mdm_clk 350 MHz, apb_clk 100 MHz, scan shift 200 MHz | met (shift setup +1.95 ns) | `runs/2026-12-26_release_1_1.rst` |
| port budgets from the mean clock arrival | met; port registers within 6.0 ps of their clock's mean | `runs/2026-12-26_release_1_1.rst` |
| static IR drop at most 3% per rail | 1.72% worst rail, 12.0 mV (estimate: SRAM power as stated) | `runs/2026-12-26_release_1_1.rst` |
| SLVT at most 32% of cells | 5.1% | `runs/2026-12-26_release_1_1.rst` (own checks) |
| utilization starts at 62% | 62.0% at the start, 64.3% routed | `runs/2026-12-26_base_signoff.rst` |
| die inside the frozen outline (goal at most 40,308 um2) | 40,307 um2 | `runs/2026-12-26_release_1_1.rst` |
| about 85,000 instances, 16 SRAMs | 78,847 synthesized cells at 8 lanes (79,257 with the patch); 88,475 placed, and 896 spare cells with 64 ties apart from them | `runs/2026-12-26_base_signoff.rst`, `runs/2026-12-26_release_1_1.rst` |
| one symbol every 192/lanes cycles | 24 cycles at 8 lanes (goal 192 met) | `runs/2026-12-26_release_1_1.rst` |
| clock tree: about 300 ps insertion, skew over all sinks at most 22 ps (spare flops included) | core_clk 293.4 ps mean at SS; 19.1 ps at SS, 12.5 at FF | `runs/2026-12-26_release_1_1.rst` (own clock check) |
| DRC, LVS, routing | clean (ASAP7 stock rule classes not judged) | `runs/2026-12-26_release_1_1.rst` |
| coverage 90% of lines and branches | 100% lines, 99.5% branches (patched copy) | `runs/2026-12-26_release_1_1.rst` |
| mutants 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (patched copy; 28 of 30 and 17 of 20 with `--seed 2`) | `runs/2026-12-26_release_1_1.rst`, `doc/testplan.rst` |
| hand-off views read back at a top level | all items; views within -13.5 to +0.4 ps of flat timing | `runs/2026-12-26_release_1_1.rst` (own checks) |

Figures that rest on the SRAMs' typical-only views are estimates: power,
the static drop and every SRAM path. The symbol rate is measured per
burst from its `dac_burst` window less the drain of 52 slots, which is
the guard between bursts that the interface specification sets.

## Closed and open

Closed: the interface specification with the transmit inhibit, the
design plan, the integration notes and the review table (`doc/`); the
bit-exact reference model with its coefficient design and test cases
(`model/`, `tests/cases/`); the RTL (`rtl/`); the top-level testbench
(`tb/`), unit tests (`tests/unit/`) and proofs for surviving mutants
(`tests/formal/`); constraints for the `func` and `shift` modes
(`constraints/`); the flow from synthesis through scan, spare cells,
floorplan, power grid, clock trees, routing and the timing ECO to GDS
(`flow/`); release 1.1's change as patches to a copy of the sources and a
script on the base's routed database (`eco/`), with the route of the
changed nets alone and the wiring check against the base; the hand-off
views and their read-back; the sign-off runs and the own checks.

Open or thin:

* One mutant of the default draw, an inverted read clock of a burst
  buffer SRAM, survives with no test and no proof: in zero-delay
  simulation it reads the same word half a cycle early, which only timing
  could show. One mutant of the second draw (`--seed 2`) is caught only by
  the resampler's unit test, which the sign-off mutant check does not
  run. The other survivors of both draws, on the base and on the patched
  copy alike, are caught by the bench or proven to change nothing at the
  ports (`doc/testplan.rst`, `tests/formal/`). No drawn mutant falls in
  the inhibit logic; six hand-made faults there were each caught.
* The bench places every inhibit write at edge 3 or 5 of the
  specification's window, so an inhibit seen one edge late passes it; the
  burst buffer's unit test catches that.
* The change remakes eleven masks (M1 to M6, V1 to V5). M5, M6, V4 and V5
  change only because the reset copy it loads has 16 shapes up there and
  the route strips and reroutes a changed net whole; a route that kept a
  net's old wires would have left those four masks alone.
* The own equivalence check compares a copy of the layout netlist with
  the idle spare flops tied off and the used one named after its
  register; sign-off's `equiv` and `rtl` take the layout as it is.
* The hand-off Liberty views read the modem inputs' hold up to 13.5 ps
  worse than flat timing at SS (bound 14), because the view writer times
  the two inputs of one gate that a bit drives as switching together.
  This only costs the chip margin (`doc/integration.rst`).
* The clock trees are the tree builder's, built from SLVT buffers, with
  12 leaves resized after routing for the spare flops. A designed spine
  along the strip was tried in several forms and did not beat it
  (`runs/2026-12-26_clock_tree.rst`).
* Power, the static drop and every SRAM path rest on the SRAMs'
  typical-only views and stated power.
* `tests/formal/run.sh` takes about 27 minutes and runs outside CI.

## Building and testing

The project needs the machine's EDA tools on `PATH`, among them the
sign-off command `signoff`, which is the project's sign-off. `tools/`
names the synthesis, layout, simulation and equivalence tools and their
versions, and holds every command line that uses them.

    make layout          # the base: synthesis to GDS and the final timing, into build/flow/ (about 10 minutes)
    make eco_layout      # release 1.1: the patched copy, the metal change on the base and its timing, into build/eco/ (about 5 minutes)
    make handoff         # the base's views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, setup script
    make eco_handoff     # the same views of the changed block, into build/eco/handoff/
    make own_checks      # the own checks on the base; make eco_own_checks on the changed block
    make signoff         # release 1.1: base, change, views, the whole sign-off of the changed block and its own checks
    make signoff_base    # the base alone, with signoff/txf.toml
    make ci              # the landing checks; .ci/run installs and runs it
    make image           # the picture above

`make ci` runs two groups side by side. The first runs the model's
self-check and the unit tests of the base and of the patched copy, then
`signoff run signoff/txf.toml --only lock,design,bench,coverage,mutants`
and `signoff run signoff/txf_eco.toml --only design,bench,coverage,mutants`.
The second synthesizes the patched copy and lays the base out to GDS,
runs `signoff run --early` on the placed DEF and the floorplan and scan
target check, then builds the metal change on the base (with the base's
checksum and the wiring check against it) and checks the changed block's
routing and its equivalence with the patched RTL, while the base's own
routing check and equivalence run beside it. It ends with a line
`ci: N passed, N failed` (24 steps). On a clean clone of commit 8fc7f3d
with an empty HOME it passed 24 of 24 in 17 minutes on this machine. Only `make signoff` runs the rest: timing at every corner and
mode as sign-off reads it, DRC and LVS, power and the static drop, the
gate-level simulations, `frozen`, `rtl` and the record, the hand-off views
and their read-back, and the reset, scan and clock checks.

`build/` holds everything built and is never committed.
