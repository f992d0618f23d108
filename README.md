# Vacaville-TXF

Vacaville-TXF is the return-link transmit filter of a VSAT terminal
transmitter. It holds bursts of 12-bit I/Q symbols from the modem until
their network start time, shapes them with a 192-tap complex polyphase
interpolator by 4 (eight lanes), resamples them to 1.4 GS/s with a cubic
Farrow stage and two half-bands, and corrects the upconverter's I/Q
imbalance and carrier leak, which an LMS engine learns from a loopback.
It is one flat block, `txf`, on ASAP7 with the metal stack cut to M1 to M7,
with 16 SRAM macros.

![Routed block of release 1.1. Red and blue M7 VDD and VSS straps run north to south over the whole block as a fine stripe, and 15 pairs of M6 straps cross it east to west. The eight burst buffer SRAMs stand in two rows at the west end, the four coefficient SRAMs as tall columns among the lanes, and the four LMS capture SRAMs at the east end. The 64 spare clusters are ringed in green on a grid of 16 columns and 4 rows. The four clusters near the west end that the change used are ringed in orange and numbered, and four insets below magnify them with their 21 used cells in orange among the unused spares in green.](doc/txf_layout.png)

The picture shows release 1.1's changed block as routed. `make image`
draws it with KLayout from `build/eco/flow/final.def` and the change's
edit report, which names the spare cells used. Signal wiring is left out.

## Status: release 1.0

Release 1.0 is signed off. `make signoff SIGNOFF_ARGS=--release` ran on a
clean checkout of commit a3c7b4f with an empty `build/`: the whole
sign-off run in release mode gave SIGNOFF PASS (29 checks) and the
project's own checks passed 10 of 10 (`runs/2026-12-26_release.rst`). All
figures below come from that run and the layout of that commit. The
commits after it change only unit tests, proofs, documents and the
landing checks, none of which the layout or the sign-off run reads. RTL is
frozen at commit c0f433e, and the outline is fixed in
`flow/floorplan.tcl`: a core of 436.050 x 87.210 um in a die of
440.370 x 91.530 um (40,307 um2). After the freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.4 GHz, setup at SS with 5% OCV | +35.8 ps | `runs/2026-12-26_release.rst` |
| hold at SS and FF, 10 ps kept for the chip (design plan) | +28.3 ps at SS, +18.6 at TT, +12.0 at FF, in both modes | `runs/2026-12-26_release.rst` |
| mdm_clk 350 MHz, apb_clk 100 MHz, scan shift 200 MHz | met (shift setup +1.95 ns) | `runs/2026-12-26_release.rst` |
| port budgets from the mean clock arrival | met; port registers within 9.1 ps of their clock's mean | `runs/2026-12-26_release.rst` |
| static IR drop at most 3% per rail | 1.64% VDD, 1.70% VSS (11.5 and 11.9 mV, estimate: SRAM power as stated) | `runs/2026-12-26_release.rst` |
| SLVT at most 32% of cells | 6.9% | `runs/2026-12-26_release.rst` (own checks) |
| utilization starts at 62% | 61.7% at the start, 64.4% routed | `runs/2026-12-26_release.rst` |
| die inside the frozen outline (goal at most 40,308 um2) | 40,307 um2 | `runs/2026-12-26_release.rst` |
| about 85,000 instances, 16 SRAMs | 78,847 synthesized cells at 8 lanes (94,104 at 12); 87,706 placed | `runs/2026-12-25_lanes_count.rst`, `runs/2026-12-26_release.rst` |
| one symbol every 192/lanes cycles | 24 cycles at 8 lanes (goal 192 met) | `runs/2026-12-26_release.rst` |
| clock tree: about 300 ps insertion, at most 25 ps skew | core_clk 298.5 ps mean at SS; 18.3 ps over all sinks with the SRAM clock pins at SS, 20.9 at FF | `runs/2026-12-26_release.rst` (own clock check) |
| DRC, LVS, routing | clean (ASAP7 stock rule classes not judged) | `runs/2026-12-26_release.rst` |
| coverage 90% of lines and branches | 100% lines, 99.5% branches | `runs/2026-12-26_release.rst` |
| mutants 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `runs/2026-12-26_release.rst` |
| hand-off views read back at a top level | 27 of 27 items; views within -12.9 to +0.5 ps of flat timing | `runs/2026-12-26_release.rst` (own checks) |

Figures that rest on the SRAMs' typical-only views are estimates, power
(145.4 mW, 106 mW of it in the SRAMs) and the drop among them. The
symbol rate is measured per burst from its `dac_burst` window less the
drain of 52 slots, which is the guard between bursts that the interface
specification sets.

## Closed and open

Closed: the interface specification, the design plan, the integration
notes and the review table (`doc/`); the bit-exact reference model with
its coefficient design and test cases (`model/`, `tests/cases/`); the RTL
(`rtl/`); the top-level testbench (`tb/`), unit tests (`tests/unit/`) and
proofs for surviving mutants (`tests/formal/`); constraints for the `func`
and `shift` modes (`constraints/`); the flow from synthesis through scan,
floorplan, power grid, clock trees, routing and ECO to GDS, with the
final timing read as sign-off reads it (`flow/`); a metal ECO route that
routes only the changed nets and holds every other wire (`make eco_route`,
see "Metal ECO route" in `doc/`); the hand-off views and
their read-back (`make handoff`, `make check_handoff`); the sign-off run
and the own checks.

Open or thin:

* One mutant of the default draw, an inverted read clock of a burst
  buffer SRAM, survives with no test and no proof: in zero-delay
  simulation it reads the same word half a cycle early, which only timing
  could show. One mutant of the second draw (`--seed 2`) is caught only by
  the resampler's unit test, which the sign-off mutant check does not
  run. The other survivors of both draws are caught by the bench or
  proven to change nothing at the ports (`doc/testplan.rst`,
  `tests/formal/`).
* The hand-off Liberty views read the modem inputs' hold up to 12.9 ps
  worse than flat timing at SS, because the view writer times the two
  inputs of one gate that a bit drives as switching together. This only
  costs the chip margin (`doc/integration.rst`).
* The clock trees are the tree builder's, built from SLVT buffers. A
  designed spine along the strip was tried in several forms and did not
  beat it (`runs/2026-12-26_clock_tree.rst`).
* Power, the static drop and every SRAM path rest on the SRAMs'
  typical-only views and stated power.

## Building and testing

The project needs the machine's EDA tools on `PATH`, among them the
sign-off command `signoff`, which is the project's sign-off. `tools/`
names the synthesis, layout, simulation and equivalence tools and their
versions, and holds every command line that uses them.

    make layout          # synthesis to GDS and the final timing, into build/flow/ (about 9 minutes)
    make handoff         # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, setup script into build/handoff/
    make own_checks      # reset, scan, equivalence, targets, layers, floorplan, routing, clocks, hand-off read-back
    make signoff         # layout, hand-off, the whole sign-off run and the own checks (SIGNOFF_ARGS=--release)
    make ci              # the landing checks; .ci/run installs and runs it
    make eco_route ECO_INPUT=patched.odb ECO_NETS=nets.txt   # metal ECO: route only the listed nets, hold every other wire
    make image           # picture of release 1.1's routed block into doc/txf_layout.png

`make ci` runs the model's self-check, the unit tests, `signoff run
signoff/txf.toml --only lock,design,bench,coverage,mutants`, the flow to
GDS, `signoff run --early` on the placed DEF, the floorplan and scan
target check, the routed-block check and the equivalence of the netlists
with the RTL, and ends with a line `ci: N passed, N failed`. It takes
about 26 minutes on this machine.

`build/` holds everything built and is never committed.
