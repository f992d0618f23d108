# Vacaville-TXF

Vacaville-TXF is the return-link transmit filter of a VSAT terminal. It
holds bursts of 12-bit I/Q symbols from the modem until their network
start time, shapes them with a 192-tap complex polyphase interpolator by
4 on eight lanes, resamples them to the DAC's rate with a cubic Farrow
stage and two half-bands, and corrects the upconverter's I/Q imbalance
and carrier leak, which an LMS engine learns from a loopback. Software
can stop every burst with a transmit inhibit. It is one flat block,
`txf`, with 16 SRAMs on ASAP7 with the metal stack cut to M1 to M7. One
netlist is laid out in two outlines, the 5:1 strip of the current chip
and a compact 2:1 outline for a single-chip terminal, and each is signed
off at 1.4 GHz, the specification's core clock, and at 1.6 GHz.

![Both routed outlines to one scale: the strip above, the compact outline below, with their M6 and M7 supply straps, 16 SRAMs and 64 spare clusters](doc/txf_outlines.png)

The strip (above) and the compact outline as routed, to one scale, with
signal wiring left out (`make image_outlines`).

## Targets

The figures come from release 2.0's sign-off run on a fresh clone of
commit 9113c05 (`runs/2026-12-26_release_2_0.rst`). Power, the static
drop and every SRAM path rest on the SRAMs' typical-only views and are
estimates.

| target | strip 1.4 GHz | strip 1.6 GHz | compact 1.4 GHz | compact 1.6 GHz |
|---|---|---|---|---|
| power on the workload, at most 80 / 86 mW | 77.4 mW | 80.9 mW | 77.2 mW | 80.7 mW |
| core_clk setup at SS with 5% OCV, at least +20.7 / +5 ps | +68.6 ps | +24.1 ps | +86.5 ps | +25.4 ps |
| hold at SS / TT / FF in both modes, at least 12 ps | 29.6 / 19.4 / 13.0 ps | the same | 27.2 / 18.9 / 12.9 ps | the same |
| static IR drop, at most 3% per rail | 0.82% | 0.89% | 1.01% | 1.05% |
| one symbol every 192/lanes cycles | 24 cycles, 58.3 Msym/s | 24 cycles, 66.7 Msym/s | 24 cycles, 58.3 Msym/s | 24 cycles, 66.7 Msym/s |
| mdm_clk 350 MHz, apb_clk 100 MHz, scan shift 200 MHz | met, shift setup +1.95 ns | met | met, shift setup +1.93 ns | met |

| target | strip | compact |
|---|---|---|
| die, at most 40,308 / 36,276 um2 | 440.370 x 91.530 um, 40,307 um2 | 264.600 x 134.190 um, 35,507 um2 |
| core aspect, 5:1 / 1.9 to 2.1 | 5.0:1 | 2.004:1 |
| utilization at the start, 62% / at least 70% | 62.5% | 70.2% |
| SLVT, at most 32% of cells | 17.4% | 9.4% (8,776 of 92,923) |
| lane counts accepted, 3 to 12 | 4, 8 and 12 only; 3 and 6 not built (missed) | the same |
| about 85,000 instances, 16 SRAMs | 81,797 synthesized, 94,436 placed | 81,797 synthesized, 92,923 placed |
| core_clk skew over all sinks, at most 22 ps (SS / FF) | 14.1 / 15.5 ps | 13.6 / 12.9 ps |
| coverage of lines and branches, at least 90% | 100%, 99.3% | the same |
| mutants caught, at least 26 of 30 (all) and 14 of 20 (control) | 29 of 30, 18 of 20 | the same |
| DRC and LVS, no error class beyond a stock ASAP7 block's; routing | met; routed clean | met; routed clean |
| hand-off views read back at a top, each grade | 32 of 32 items | 32 of 32 items |

## Status

Signed off. On that clone, `make signoff SIGNOFF_ARGS=--release` and
then the same with `OUTLINE=compact` gave SIGNOFF PASS in release mode
for all four configurations, and the own checks passed (18 on the strip,
15 on the compact). The strip's final DEF is release 1.3's byte for byte.
The commits after 9113c05 change documents, run records, the picture
script and the order of the landing checks, none of which the layout
reads. Closed are the specification, plan, integration notes and review
(`doc/`), the reference model and cases (`model/`, `tests/cases/`), the
RTL (`rtl/`), the testbench, unit tests and proofs (`tb/`, `tests/`), the
constraints by mode and grade (`constraints/`), the flow for either
outline (`flow/`), the sign-off configurations (`signoff/`) and the
hand-off views with their read-back. Open or thin, each in the document
that carries it:

* The lane count is met only in part: the RTL elaborates at 4, 8 and 12 lanes, and 3 and 6, which also divide the 192 taps, are not built, because each lane reads one coefficient macro and those counts need lanes that read from several (design plan, "Sizing").
* The compact starts at 70.2% by the target check's count, 0.2 points over the bar (design plan, "Release 2.0: a compact outline").
* The compact's core_clk insertion is 272.7 ps against the plan's expected 220 to 260 ps (design plan, "Release 2.0: a compact outline").
* The compact's pin plan was not laid out against the second chip's floorplan (integration notes, "Compact outline (release 2.0)").
* The compact has 1,205 endpoints within 61.3 ps of the 625 ps period against the strip's 849, not traced further (`runs/2026-12-26_compact_closure.rst`).
* Sign-off's mutant check counts default 18 and 90 as survivors, which unit tests and proofs settle (test plan, "Coverage and mutants").
* The Liberty views read core_clk's `minimum_period` 2.75 ps high at 1.6 GHz and the inputs' hold up to 12.1 ps worse than flat timing (integration notes, "Views").
* The flow's power estimate reads the logic about 24% high, and its drop estimate about twice sign-off's (checks note, "Estimates and reports").
* Power, the static drop and the SRAM paths are estimates (integration notes, "SRAMs and estimates").
* The proofs and the estimates' demos run outside CI (test plan, "Coverage and mutants"; checks note, "Estimates and reports").
* No locked limit was found to misstate the requirements, and `signoff/pending` is empty.

## Building and signing off

The project needs the EDA tools that `tools/README.rst` names on `PATH`,
among them `signoff`, the project's sign-off command. `OUTLINE` selects
`strip` (the default) or `compact`. Every number in which the outlines
differ is in `flow/outline_strip.tcl` and `flow/outline_compact.tcl`,
and each builds into folders of its own under `build/`, which is never
committed.

    make layout                  # synthesis to GDS and final timing (about 15 minutes)
    make handoff                 # GDS, LEF, Liberty per corner, netlist, SPEF, SDC per grade and mode
    make own_checks              # the project's own checks on the outline
    make signoff                 # layout, views, the whole sign-off at both grades and the own checks
    make OUTLINE=compact signoff # the same for the compact outline
    make ci                      # the landing checks

`make signoff` takes `SIGNOFF_ARGS=--release` or `--record`. The checks
note describes the own checks, the landing checks and the estimates, and
the design plan, section "Metal changes", the steps of a change in metal.

## CI

`.ci/run` installs what the checks use and runs `make ci`, 27 steps: the
model, unit tests and sign-off's function checks beside both outlines'
layouts to GDS, with the early sign-off and the floorplan check running
beside routing and the routed-block check, equivalence and the strip's
checksum after it. Clean clones of commits 3fbcbab and 03cf947 passed
27 of 27 in 19.2 and 20.5 minutes on this machine, with both final DEFs
equal to release 2.0's (checks note, "Landing checks"; `runs/2026-12-27_ci_time.rst`).

## Releases

| release | commit | change | run record |
|---|---|---|---|
| 1.0 | a3c7b4f | first release | `runs/2026-12-26_release.rst` |
| 1.1 | 8fc7f3d | transmit inhibit made in metal on spare cells | `runs/2026-12-26_release_1_1.rst` |
| 1.2 | cf1b4c1 | clock gates on every SRAM clock pin and zone entry; inhibit in the RTL | `runs/2026-12-26_release_1_2.rst` |
| 1.3 | 210421e | 1.6 GHz grade on one layout closed at 625 ps | `runs/2026-12-26_release_1_3.rst` |
| 2.0 | 9113c05 | compact 2:1 outline beside the strip | `runs/2026-12-26_release_2_0.rst` |

The integration notes, section "Releases", give the masks that each
release changed, how the older releases are rebuilt and what `signoff
lock` reads at their commits.
