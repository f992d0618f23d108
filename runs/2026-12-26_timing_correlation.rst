Timing correlation and hold margin, 2026-12-26
==============================================

On the layout of commit 5cd3396 the flow's last report read setup at SS
as +13.6 ps and hold at FF as +9.0 ps, where sign-off read +20.7 and
+3.5 ps. The flow's figures must lie within a few ps of sign-off's before
it can be trusted to carry a hold margin, so the gap was taken apart on
that layout, term by term.

Causes
------

Reading the SPEF once for both corners was not the cause here. The layout
tool's session gave the same figures with ``read_spef -corner`` for each
corner, because the kit has one RC model.

The first cause is the extraction. From the same DEF and rules, the layout
tool's extractor gives a median net capacitance 26% above OpenROAD's,
which is what sign-off runs (OpenROAD's SPEF equals sign-off's
``parasitics/SS.spef`` net for net). On one lane accumulator path the
clock buffers saw 13.3 fF against 14.4 fF, and the path lost 7 ps.

The second cause is the port budgets' reference register. The constraints
count every port budget from the register whose clock arrival lies
nearest the mean. Sign-off times one corner a run and picks that register
at that corner, with OpenROAD's timer. The flow's sessions load both
corners and pick one register for both, and the layout tool's timer takes
the arrival midway between early and late. For ``sym_tdata[8]`` the flow
counted from ``done_tgl[0]`` at 78.2 ps and sign-off from
``beat_data[1][27]`` at 69.0 ps, which moved its hold by 9 ps. Other port
paths moved by about 6 ps the other way.

Fix
---

The routed stages now extract with OpenROAD from the stage's DEF
(``flow/extract.tcl``, with the cut resistances of the platform's RC
settings) and read that SPEF for every corner. A new step after the final
stage, ``make final_timing``, times the final block in OpenROAD, one mode
and corner a session, from the same SPEF (``flow/timing_view.tcl``). On
the layout of 5cd3396 its figures equal sign-off's:

=============  ============  ============  ============  ============
view           setup, flow   setup, s-o    hold, flow    hold, s-o
=============  ============  ============  ============  ============
func SS        +20.7         +20.7         +18.7         +18.7
func TT        +148.1        +148.1        +10.0         +10.0
func FF        +194.6        +194.6        +3.5          +3.5
shift SS       +1946.9       +1946.9       +18.7         +18.7
shift TT       +2065.1       +2065.1       +10.0         +10.0
shift FF       +2129.3       +2129.3       +3.5          +3.5
=============  ============  ============  ============  ============

The ECO then uses the same view. After its own repair it runs the six
sessions, and every endpoint under the 12 ps hold margin gets a delay
cell just ahead of it (a BUFx2 for a deficit up to 6 ps, else an
HB1xp67), unless its setup at the slow corner has no room for it. The
reason for the margin is in the design plan, section "Timing margins".

Result
------

On the flow with the new clock trees (``runs/2026-12-26_clock_tree.rst``)
the view found 323 endpoints under 12 ps, all took a cell, and the final
timing step reads:

::

    mode   corner    setup_wns_ps  setup_tns_ps setup_failing  hold_wns_ps  hold_tns_ps hold_failing
    func   slow              35.8           0.0             0         28.3          0.0            0
    func   typical          137.8           0.0             0         18.6          0.0            0
    func   fast             184.3           0.0             0         12.0          0.0            0
    shift  slow            1948.3           0.0             0         30.5          0.0            0
    shift  typical         2064.0           0.0             0         18.7          0.0            0
    shift  fast            2129.5           0.0             0         12.0          0.0            0

Hold buffers number 2,779 in all, against 2,655 before the new trees and
the margin. The step adds about 3 minutes to the ECO stage and 2 to the
layout (six sessions side by side, about 1 GB each).

Not checked
-----------

The six views use the kit's LVT and SLVT libraries, as the flow does.
Sign-off also loads the RVT ones, which the block does not use, and its
own copy of the sequential libraries, which differs in the clock gate's
conditions only. Neither moved a figure on the layout of 5cd3396.
