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
and a compact 2:1 outline for a single-chip terminal. Each passes the
sign-off command at 1.4 GHz, the specification's core clock, and at
1.6 GHz, and both are signed off at both grades (see Status).

![Both routed outlines to one scale: the strip above, the compact outline below, with their M6 and M7 supply straps, 16 SRAMs and 64 spare clusters](doc/txf_outlines.png)

The strip (above) and the compact outline as routed, to one scale, with
signal wiring left out (`make image_outlines`).

## Targets

The figures come from release 2.2's sign-off run on a fresh clone of
commit 33de1cb (`runs/2026-12-27_release_2_2.rst`), whose layouts are
release 2.1's byte for byte. Power, the static
drop and every SRAM path rest on the SRAMs' typical-only views and are
estimates.

| target | strip 1.4 GHz | strip 1.6 GHz | compact 1.4 GHz | compact 1.6 GHz |
|---|---|---|---|---|
| power on the workload, at most 80 / 86 mW | 77.7 mW | 81.2 mW | 77.3 mW | 80.8 mW |
| core_clk setup at SS with 5% OCV, at least +20.7 / +5 ps | +72.1 ps | +25.7 ps | +68.1 ps | +24.8 ps |
| hold at SS / TT / FF in both modes, at least 12 ps | 29.3 / 19.5 / 12.8 ps | the same | 28.5 / 19.2 / 13.0 ps | the same |
| static IR drop, at most 3% per rail | 0.76% | 0.82% | 0.97% | 1.01% |
| one symbol every 192/lanes cycles | 24 cycles, 58.3 Msym/s | 24 cycles, 66.7 Msym/s | 24 cycles, 58.3 Msym/s | 24 cycles, 66.7 Msym/s |
| mdm_clk 350 MHz, apb_clk 100 MHz, scan shift 200 MHz | met, shift setup +1.92 ns | met | met, shift setup +1.94 ns | met |

| target | strip | compact |
|---|---|---|
| die, at most 40,308 / 36,276 um2 | 440.370 x 91.530 um, 40,307 um2 | 264.600 x 134.190 um, 35,507 um2 |
| core aspect, 5:1 / 1.9 to 2.1 | 5.0:1 | 2.004:1 |
| utilization at the start, 62% / at least 70% | 62.3% | 70.2% |
| SLVT, at most 32% of cells | 17.0% (16,005 of 94,111) | 11.4% (10,609 of 93,021) |
| lane counts accepted, 3 to 12 | 4, 8 and 12 only; 3 and 6 not built (missed) | the same |
| about 85,000 instances, 16 SRAMs | 81,578 synthesized, 94,111 placed | 81,578 synthesized, 93,021 placed |
| core_clk skew over all sinks, at most 22 ps (SS / FF) | 17.2 / 16.3 ps | 17.7 / 14.7 ps |
| coverage of lines and branches, at least 90% | 100%, 99.3% | the same |
| mutants caught, at least 26 of 30 (all) and 14 of 20 (control) | 29 of 30, 18 of 20 | the same |
| DRC and LVS, no error class beyond a stock ASAP7 block's; routing | met; routed clean | met; routed clean |
| hand-off views read back at a top, each grade | 32 of 32 items, views -0.6 to +0.3 ps of flat timing | 32 of 32 items, views -0.5 to +1.1 ps of flat timing |

## Status

Both outlines are signed off at 33de1cb (release 2.2). On a fresh clone
of that commit, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS
in release mode at both grades and passed the strip's 18 own checks, and
`make OUTLINE=compact signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS
in release mode at both grades and passed the compact's 15 own checks.
Release 2.2 keeps release 2.1's layouts and writes the Liberty views so
that a gate's inputs that carry one signal are timed one at a time, as
sign-off times them. Release 2.1's compact views, timed the other way,
had failed the read-back on `apb_pslverr`. `signoff/pending` is empty.
The commits after 33de1cb change documents, run records, `signoff/pending`,
the endpoint reader of `make grade_causes` and the power breakdown's demo,
none of which `make signoff` runs.

Closed are the specification, plan, integration notes and review
(`doc/`), the reference model and cases (`model/`, `tests/cases/`), the
RTL (`rtl/`), the testbench, unit tests and proofs (`tb/`, `tests/`), the
constraints by mode and grade (`constraints/`), the flow for either
outline (`flow/`), the sign-off configurations (`signoff/`) and the
hand-off views of both outlines with their read-back. Open or thin, each
in the document that carries it:

* The lane count is met only in part: the RTL elaborates at 4, 8 and 12 lanes, and 3 and 6, which also divide the 192 taps, are not built, because each lane reads one coefficient macro and those counts need lanes that read from several (design plan, "Sizing").
* The compact starts at 70.2% by the target check's count, 0.2 points over the bar (design plan, "Release 2.0: a compact outline").
* The compact's core_clk insertion is 266.1 ps against the plan's expected 220 to 260 ps (design plan, "Release 2.0: a compact outline").
* The compact's pin plan was not laid out against the second chip's floorplan (integration notes, "Compact outline (release 2.0)").
* Release 2.0's compact layout had 1,205 core_clk endpoints under 61.3 ps of setup slack at 625 ps against the strip's 849. On release 2.1's layouts the compact has 541 and the strip 1,041, and neither change was traced (`runs/2026-12-27_release_2_2.rst`).
* The strip's first global route has 173 gcell edges over the router's adjusted capacity (release 2.0: 1), all horizontal, most by one track and each with free tracks left. 166 of them lie in the 5.4 um of rows between the north ends of coefficient macros 1 and 3 and the die's edge, where east-west wires pass the macros in the cell rows above them. It routes with no violation. Why those two macros, and why the count rose from release 2.0, was not traced (the router's congestion report on release 2.1's layout; `runs/2026-12-27_release_2_1.rst`).
* No top-level case captures across back-to-back bursts, so the LMS capture's end at the next burst is checked by the LMS unit test alone (test plan, "Unit tests").
* Sign-off's mutant check counts default 18 and 90 (and control 94) as survivors, which unit tests and proofs settle (test plan, "Coverage and mutants").
* The Liberty views read core_clk's `minimum_period` 2.75 ps high at 1.6 GHz, and a chip timer that takes a gate's inputs carrying one signal as switching together reads a few ports up to 15.1 ps worse than they do (integration notes, "Views").
* The flow's power estimate reads the logic about 24% high, and its drop estimate about twice sign-off's (checks note, "Estimates and reports").
* Power, the static drop and the SRAM paths are estimates (integration notes, "SRAMs and estimates").
* The proofs and the estimates' demos run outside CI; all passed on release 2.2's commits (test plan, "Coverage and mutants"; checks note, "Estimates and reports"; `runs/2026-12-27_release_2_2.rst`).
* No locked limit was found to misstate the requirements, and `signoff/pending` holds no row.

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
checksum after it. A clean clone of commit b14644b passed 27 of 27 in
18.8 minutes on this machine with an empty `HOME` (16.0 minutes for
2ad48c6 with the machine otherwise idle), with both final DEFs equal to
release 2.2's (checks note, "Landing checks"). The commits after it
change documents only.

## Releases

| release | commit | change | run record |
|---|---|---|---|
| 1.0 | a3c7b4f | first release | `runs/2026-12-26_release.rst` |
| 1.1 | 8fc7f3d | transmit inhibit made in metal on spare cells | `runs/2026-12-26_release_1_1.rst` |
| 1.2 | cf1b4c1 | clock gates on every SRAM clock pin and zone entry; inhibit in the RTL | `runs/2026-12-26_release_1_2.rst` |
| 1.3 | 210421e | 1.6 GHz grade on one layout closed at 625 ps | `runs/2026-12-26_release_1_3.rst` |
| 2.0 | 9113c05 | compact 2:1 outline beside the strip | `runs/2026-12-26_release_2_0.rst` |
| 2.1 | 6177ed0 | LMS capture ends at a back-to-back burst; bad descriptor fields rejected without waiting for the stream; both outlines laid out again | `runs/2026-12-27_release_2_1.rst` |
| 2.2 | 33de1cb | Liberty views time a gate's inputs that carry one signal one at a time; the compact signed off; layouts unchanged | `runs/2026-12-27_release_2_2.rst` |

The integration notes, section "Releases", give the masks that each
release changed, how the older releases are rebuilt and what `signoff
lock` reads at their commits.
