Spare cells in the base layers, 2026-12-26
==========================================

The base is release 1.0's design with 64 clusters of spare cells added by
the flow (896 spare cells and 64 tie cells) and the ECO's hold margin at
13 ps. RTL, testbench, model and constraints are those of 1.0. Four
layouts were built with ``make layout THREADS=8`` in the same folder,
each followed by ``make final_timing`` and ``make check_clocks``. The last
one, of commit eaf1752, is the base.

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS (ps)
     - hold FF (ps)
     - core_clk skew SS / FF (ps)
     - insertion SS (ps)
   * - 1: grid of 16 by 4 clusters, columns at half pitch
     - +33.9
     - 13.0
     - 22.4 / 12.5
     - 293.4
   * - 2: columns shifted 5.25 um clear of the coefficient SRAMs
     - +14.6
     - 12.7
     - 23.1 / 20.5
     - 294.9
   * - 3: as 2, spare flops moved off their leaves after the tree
     - +35.7
     - 12.6
     - 27.5 / 22.1
     - 296.0
   * - 4: as 1, leaves of spare flops sized in the timing ECO
     - +33.9
     - 13.0
     - 19.1 / 12.5
     - 293.4

Setup and hold are the final timing step's, as sign-off reads them. Setup
rests on the SRAMs' typical-only views and is an estimate.

Skew
----

In layout 1 the earliest core_clk sinks at SS were on one leaf::

    PASS skew core_clk slow: 22.4 ps over 15327 sinks ... earliest spare_c03_r0_flop1/CLK

``clkbuf_leaf_76_core_clk``, a BUFx12f, drove ``spare_c02_r0_flop1``,
``spare_c02_r1_flop1`` and ``spare_c03_r0_flop1``, a lane control bit and
a register bus bit across the first coefficient SRAM, from 64 to 102 um,
and they arrived at 282.5 to 285.7 ps against a mean of 293.4. The spare
flops are ungated, and around most clusters every other register is
behind a clock gate, so the builder gathers them into light leaves with
long wires. Those leaves were near the mean on the tree's own estimate
(within 1 ps when we sized them there on layout 2's tree) and came out
early once routed.

Layout 2 moved the columns off the coefficient SRAMs, which put every
region's farthest flop within 17.8 um of a cluster (22.6 um in the
resampler), but the new tree had such leaves too (23.1 ps), and setup
dropped to +14.6 ps on ordinary lane, corrector and LMS paths. Layout 3
moved the spare flops of mostly spare leaves onto nearby register leaves
after the tree. That left a register bus bit alone on its leaf, earlier
still, and the late leaves came later (27.5 ps). Moving the spare flops
onto register leaves before the tree was tried on placement estimates
only: in the lane groups the nearest ungated leaf lay up to 55 um from a
spare flop, and the spare flops came out up to 17 ps late.

The fix sizes the leaves on the routed block. Before its repair, the
timing ECO gives each leaf that drives a spare flop and at most eight
registers the size and threshold (BUFx2 to BUFx16f, SLVT or LVT) that
bring its registers nearest their clock's mean on the extracted wires.
In layout 4 it resized 12 leaves, ``clkbuf_leaf_76_core_clk`` to a
BUFx6f in LVT, and the skew over all sinks came to 19.1 ps at SS and
12.5 at FF. At SS both ends are registers of the LMS engine, and at FF
the latest sink is ``spare_c01_r0_flop1``::

    core_clk  slow    15327    16    285.8    293.4    304.9     19.1     293.4      +9.1     71      -6.0
    core_clk  fast    15327    16    187.2    193.4    199.6     12.5     193.4      +5.7     71      -5.4

Layout 4 placed as layout 1 did (the same spare report and the same tree
before the ECO), so the grid stays at half pitch,
where columns 2, 4, 6 and 8 fall on the coefficient SRAMs and their
clusters stand just west of them. The farthest cell after global
placement is 25.9 um from a cluster.

Checks
------

On layout 4 ``make check_clocks`` (14 of 14), ``make check_floorplan``
(50 of 50, starting utilization 62.0%), ``make check_targets`` (3 of 3,
SLVT 5.1%, routed utilization 64.3%), ``make check_routed`` (12 of 12)
and ``make check_scan_rules_demo`` passed. The demo's damaged copies each
failed the floorplan check's matching item and the stitch's rules on one
fault. ``make check_scan`` traced 15,805 scan flops on the 16 chains,
spare flops included (core_clk chains of 1,090 and 1,091 flops, mdm_clk
444, apb_clk 90), and shifted them 2,846 times without a miss.

Sign-off's equivalence, RTL comparison, structure and crossing checks ran
on layout 4 (``signoff run signoff/txf.toml --only
equiv,rtl,structure,crossings``) and passed as the configuration stands,
so no ``[[allow]]`` or ``[[inserted]]`` entry was added::

    PASS  structure    7 of 7 items passed, 43 s
            note: unread inputs that are listed: 3
    PASS  equiv        6 of 6 items passed, 72 s
            note: compared only with scan_en = 0
    PASS  crossings    14 of 14 items passed, 135 s
    PASS  rtl          6 of 6 items passed, 219 s
            note: compared only with scan_en = 0
    SIGNOFF PARTIAL txf (not signed off): 4 passed; not run: ...

Both comparisons read "15881 of 15881 registers' next states proved
equal" and "15821 of 15821 registers' clocks and edges", and the
structure check found 0 unlisted constant outputs and 0 undriven nets
with the spare gates' outputs open and their inputs tied. We did not find
out how the comparisons count the 64 spare flops among the registers.

Not run: the whole sign-off, the equivalence checks of our own, the
four-state reset simulation, the hand-off views and the IR estimate.
