# Vacaville-TXF

Vacaville-TXF is the return-link transmit filter of a VSAT terminal
transmitter. It holds bursts of 12-bit I/Q symbols from the modem until
their network start time, shapes them with a 192-tap complex polyphase
interpolator by 4 (eight lanes), resamples them to 1.4 GS/s with a cubic
Farrow stage and two half-bands, and corrects the upconverter's I/Q
imbalance and carrier leak, which an LMS engine learns from a loopback.
It is one flat block, `txf`, on ASAP7 with the metal stack cut to M1 to M7,
with 16 SRAM macros.

![Placed block](doc/txf_placement.png)

## Status

The block signs off: the whole sign-off run gave SIGNOFF PASS (28 checks)
and the project's own checks passed 8 of 8, on the layout built from
commit 683916c. RTL is frozen at commit c0f433e, and the outline is fixed
in `flow/floorplan.tcl`: a core of 436.050 x 87.210 um in a die of
440.370 x 91.530 um (40,307 um2). After the freeze an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

| target (specification) | measured | run |
|---|---|---|
| core_clk 1.4 GHz, setup at SS with 5% OCV | +20.7 ps | `runs/2026-12-25_signoff_2.rst` |
| hold at SS and FF | +18.7 ps at SS, +3.5 ps at FF | `runs/2026-12-25_signoff_2.rst` |
| mdm_clk 350 MHz, apb_clk 100 MHz, scan shift 200 MHz | met (shift setup +1.95 ns) | `runs/2026-12-25_signoff_2.rst` |
| port budgets from the mean clock arrival | met; port registers within 13.9 ps of their clock's mean | `runs/2026-12-25_signoff_2.rst` |
| static IR drop at most 3% per rail | 1.64% VDD, 1.67% VSS (11.5 and 11.7 mV, estimate: SRAM power as stated) | `runs/2026-12-25_power_grid.rst` |
| SLVT at most 32% of cells | 4.7% | `runs/2026-12-25_signoff_2.rst` (own checks) |
| utilization starts at 62% | 61.7% at the start, 64.4% routed | `runs/2026-12-25_signoff_2.rst` |
| about 85,000 instances, 16 SRAMs | 78,847 synthesized cells at 8 lanes (94,104 at 12); 87,626 placed | `runs/2026-12-25_lanes_count.rst` |
| one symbol every 192/lanes cycles | 24 cycles at 8 lanes (goal 192 met) | `runs/2026-12-25_signoff_2.rst` |
| clock tree: about 300 ps insertion, 30 ps skew | 384 ps latency, 23.3 ps skew (sign-off); 29.9 ps over all sinks with SRAM pins at SS (own check) | `runs/2026-12-25_signoff_2.rst` |
| DRC, LVS, routing | clean (ASAP7 stock rule classes not judged) | `runs/2026-12-25_signoff_2.rst` |
| coverage 90% of lines and branches | 100% lines, 99.5% branches | `runs/2026-12-25_signoff_2.rst` |
| mutants 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `runs/2026-12-25_signoff_2.rst` |

Figures that rest on the SRAMs' typical-only views are estimates. The
symbol rate is measured per burst from its `dac_burst` window less the
drain of 52 slots, which is the guard between bursts that the interface
specification sets.

## Closed and open

Closed: the interface specification, the design plan, the integration
notes and the review table (`doc/`); the bit-exact reference model with
its coefficient design and test cases (`model/`, `tests/cases/`); the RTL
(`rtl/`); the top-level testbench (`tb/`), unit tests (`tests/unit/`) and
proofs for surviving mutants (`tests/formal/`); constraints for the `func`
and `shift` modes (`constraints/`); the flow
from synthesis through scan, floorplan, power grid, clock trees, routing
and ECO to GDS and the hand-off views (`flow/`, `make handoff`); the
sign-off run and the own checks.

Open or thin: hold at the fast corner has 3.5 ps and core_clk's skew over
all sinks 0.1 ps to spare; core_clk's insertion is 392 ps at SS, above the
plan's aim of about 300 ps; no M6/M7 clock trunk is built, since M7 is all
supply; the hand-off timing views read the modem inputs' hold up to 14 ps
worse than flat timing at SS (`make check_handoff`);
`make signoff` has run only in its parts; one mutant of the default draw
(an inverted read clock of a burst buffer macro, which only timing could
show) survives with no test and no proof, and one of the second draw is
caught only by the resampler's unit test, which the sign-off mutant check
does not run, as `doc/testplan.rst` explains.

## Building and testing

The project needs the machine's EDA tools on `PATH`, among them the
sign-off command `signoff`, which is the project's sign-off. `tools/`
names the synthesis, layout, simulation and equivalence tools and their
versions, and holds every command line that uses them.

    make layout          # synthesis to GDS, into build/flow/ (about 5 minutes)
    make handoff         # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode into build/handoff/
    make own_checks      # reset, scan, equivalence, targets, layers, floorplan, routing, clocks, hand-off read-back
    make signoff         # layout, hand-off, the whole sign-off run and the own checks
    make ci              # the landing checks; .ci/run installs and runs it

`make ci` runs the model's self-check, the unit tests, `signoff run
signoff/txf.toml --only lock,design,bench,coverage,mutants`, the flow to
GDS, `signoff run --early` on the placed DEF, the floorplan and scan
target check, the routed-block check and the equivalence of the netlists
with the RTL, and ends with a line `ci: N passed, N failed`. It takes
about 20 minutes on this machine.

`build/` holds everything built and is never committed.
