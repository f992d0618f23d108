Clock trees with gated SRAM clocks, 2026-12-26
==============================================

Release 1.2 puts a clock gate in every SRAM wrapper, one for each of the
24 SRAM clock pins, and one on each of the corrector's 20 zone entries.
The first layouts of the respun RTL (commit 3658203) were built with
``make THREADS=8 cts`` in the project's build folder and judged on the
tree stage's own clock report (``reports/6_cts_clocks.txt``, wires
estimated as M5), then routed with ``make THREADS=8 gds final_timing``
and judged by ``make check_clocks`` on the extracted wires.

SRAM gates on the trees
-----------------------

Release 1.1's tree step took every SRAM clock pin off its net before the
tree was built and hung each one afterwards through a BUFx12f on the
input net of its nearest leaf. With a gate in the wrapper the pin's net is
the gate's output, so the step first took the gate's clock pin off in
its place and hung the gate the same way. Gate and buffer take about two
leaf stages, so the SRAMs came late, and searching the nets around them
for an earlier one moved the rest of the tree.

.. list-table::
   :header-rows: 1

   * - tree step
     - SRAM pins from the registers' mean at SS (ps)
     - core_clk skew SS / FF (ps)
   * - 1: gates off, hung on the nearest leaf's input, moved among leaves within 40 um
     - +12 to +40
     - 31.0 / 23.8
   * - 2: as 1, any tree buffer's input within 80 um, pad buffer on an early gate
     - -7 to +36
     - 41.2 / 42.7
   * - 3: as 2, accepting a move only where it helps and leaves the others, 30 um on core_clk
     - -7 to +44
     - 25.2 / 33.2
   * - 4: gates and their buffers in place before the trees, moved and padded as in 3
     - -6 to +6
     - 20.4 / 26.0

In run 2 four mdm_clk gates took long stubs on the clock port's net, and
the whole mdm_clk tree moved 50 ps later. In run 3 the coefficient SRAMs
found no earlier net within 30 um and stayed 28 to 44 ps late. In run 4
the tree builder sees each gate with its buffer and SRAM pin as a gated
branch, as it does the lane groups' gates, and hangs it early by their
delay (``CTS-0927 core_clk reaches a clock gate or divider 145.4 ps
before its last register``). Only three SRAMs needed a pad buffer. Run 4
is ``flow/cts.tcl`` as committed (92f3c2d).

Routed skew
-----------

Routed, run 4's block read 24.6 ps of core_clk skew at SS and 23.1 ps at
FF over all sinks, SRAM pins included, against the limit of 22::

    FAIL skew core_clk slow: 24.6 ps over 15328 sinks with 16 SRAM pins (at most 22),
         earliest u_mask_filter.u_gain.s1_q[51]$_DFF_P_/CLK, latest u_lms.u_capture.lb_word[10]$_DFFE_PP_/CLK

Grouping the registers by the gate above them showed where it came from.
The LMS capture gate's 184 registers sat 11.0 ps after the mean at SS
and 4.6 ps at FF, zone 10's 96 at +8.9 and +4.2, and the coefficient
SRAM of group 1 at +9.8 and +6.6. Each is an LVT ICGx1, which slows more
at SS than the SLVT buffers around it. At the early end were light leaves
of the ungated tree (one to three registers, up to 11.9 ps early), the
case that release 1.1 had mended for the spare flops' leaves alone.

The routed ECO (``flow/eco.tcl``) now sizes every clock gate, then every
leaf, whose sinks sit more than 4 ps from their clock's mean at SS or FF,
choosing the size and threshold that bring them nearest at the worse of
the two corners, on the extracted wires and before the timing repair.
It changed 7 gates (the capture gate became an ICGx2 in SLVT and came to
0.6 ps) and 63 leaves and SRAM buffers.

.. list-table::
   :header-rows: 1

   * - routed block
     - core_clk skew SS / FF (ps)
     - insertion SS (ps)
     - setup SS (ps)
     - hold SS / TT / FF (ps)
   * - before the sizing
     - 24.6 / 23.1
     - 293.8
     - +21.7
     - +31.1 / +20.0 / +13.0
   * - after (commit 19b651e's flow)
     - 16.9 / 20.6
     - 293.9
     - +21.7
     - +28.9 / +19.4 / +12.9

Setup and hold are the final timing step's, as sign-off reads them, in
both modes. The SRAM pins sit within 5.7 ps of the mean at both corners.
Setup rests on the SRAMs' typical-only views and is an estimate. The
hold ECO put 533 delay cells ahead of endpoints under 13 ps in its
sign-off view, and the block holds 4,723 hold buffers in all (2,779 in
release 1.0).
