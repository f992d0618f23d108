Integration notes
=================

``txf`` is a hardened block on ASAP7 with the metal stack cut to M1 to
M7. It sits between the modem to the north and the forward receive chain
to the south, and it uses every layer up to M7 over its whole outline, so
the chip routes around it, never over it. These notes give what the chip
team needs to place, feed, clock and time it. The behaviour at the ports
is in the interface specification, and the structure and budgets are
derived in the design plan.

.. figures: run
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

The figures in the tables below come from the layout and read-back (``make check_handoff``) of commit 33de1cb, 2026-12-27, at 1400 MHz and 1600 MHz.

.. end figures

Commit 33de1cb is release 2.2's, whose release run laid out both
outlines from an empty ``build/`` into release 2.1's layouts byte for
byte, so these tables are release 2.2's. The compact outline has a
section of its own.

Speed grades
------------

The block is signed off at two speed grades: core_clk at 1.4 GHz
(714.3 ps), the specification's, and at 1.6 GHz (625 ps) for a DAC that
samples at 1.6 GS/s. mdm_clk and apb_clk are the same at both. One
layout, closed at 625 ps, and one set of views serve both, and only the
SDC files differ between the grades ("Views"). The pins, their layers and
shapes, the ports and registers, the set of Liberty arcs and the outline
are those of release 1.1. Release 2.1 mends the RTL in two places that
the ports show (the LMS capture at a back-to-back burst and the
descriptor checks, interface specification, "Capture" and "Release"), so
every mask of both outlines is made again. Release 2.2 changes only the
Liberty views ("Views") and no mask.

.. list-table:: Both grades on the strip's layout (release 2.2's release run)
   :header-rows: 1

   * - figure
     - 1.4 GHz
     - 1.6 GHz
   * - setup at SS, 5% OCV
     - +72.1 ps
     - +25.7 ps
   * - hold at SS / TT / FF, both modes
     - +29.3 / +19.5 / +12.8 ps
     - +29.3 / +19.5 / +12.8 ps
   * - power on the workload (estimate)
     - 77.7 mW
     - 81.2 mW
   * - block's own static drop, worst rail (estimate)
     - 5.3 mV, 0.76%
     - 5.8 mV, 0.82%

Compact outline (release 2.0)
-----------------------------

Release 2.0 adds a second outline of the same block for a single-chip
terminal: a 2:1 slot whose area is 10% smaller than the strip's. The
strip stays as release 1.3 left it, and this section serves only a chip
that takes the compact outline. Both are built from the same RTL and
synthesized netlist and signed off at both speed grades, so the ports,
registers, cycle behaviour, the set of Liberty arcs and the SDC's
constraints are the same; the layout, and with it every view, is the
compact's own. ``make OUTLINE=compact handoff`` writes the views into
``build/handoff_compact/`` with the strip's file names, and
``make OUTLINE=compact check_handoff`` reads them back against the
compact's pin table (``flow/pins_compact.tsv``).

.. figure:: txf_compact_layout.png
   :width: 100%

   The compact block as routed, signal wiring left out: the burst buffer
   in the south-west corner, the coefficient SRAMs flush south at each
   lane group, the capture SRAMs in a row in the south-east corner and
   the 64 spare clusters on an 8 x 8 grid (``make OUTLINE=compact
   image``).

.. figures: compact_run
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

The figures in the tables below come from the layout and read-back (``make check_handoff``) of commit 33de1cb, 2026-12-27, at 1400 MHz and 1600 MHz.

.. end figures

**Outline and pins.** The edges keep their roles: the modem links and
``mdm_clk`` on the north edge on M5, APB, ``net_time``, scan and
``apb_clk`` on the west edge on M4, the DAC output, the loopback input and
``core_clk`` on the east edge on M4, and no signal pin on the south edge.
Each edge holds its pins in the strip's order. The north pins stand at the
strip's places along the edge, over the burst buffer and the first lanes,
and the west and east pins at the strip's places scaled by the ratio of
the die heights (134.190 / 91.530) onto the M4 pitch. Each pin is 24 nm
wide along the edge and reaches 84 nm into the block, as in the strip.
This plan was not laid out against the second chip's own floorplan,
which the project does not have, so the chip team should check the
west and east pins against their neighbours before the outline is
frozen there.

.. figures: compact_outline
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

The outline is 264.600 x 134.190 um.

.. end figures

.. figures: compact_pins
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - centres (um)
   * - north
     - ``desc_data[63:0]``
     - M5
     - 10.764 to 59.724
   * - north
     - ``sym_tdata[63:0]``
     - M5
     - 19.308 to 28.908
   * - north
     - ``sym_tlast``
     - M5
     - 29.004
   * - north
     - ``mdm_clk``
     - M5
     - 29.388
   * - north
     - ``desc_valid``
     - M5
     - 30.444
   * - north
     - ``sym_tvalid``
     - M5
     - 30.636
   * - north
     - ``sym_tready``
     - M5
     - 30.924
   * - north
     - ``desc_ready``
     - M5
     - 31.404
   * - north
     - ``mdm_rst_n``
     - M5
     - 32.844
   * - west
     - ``scan_in[15:0]``
     - M4
     - 2.988 to 5.100
   * - west
     - ``apb_pprot[2:0]``
     - M4
     - 5.196 to 5.484
   * - west
     - ``apb_prdata[31:0]``
     - M4
     - 24.204 to 128.652
   * - west
     - ``scan_out[15:0]``
     - M4
     - 52.524 to 119.340
   * - west
     - ``scan_en``
     - M4
     - 100.908
   * - west
     - ``apb_clk``
     - M4
     - 114.252
   * - west
     - ``net_time[31:0]``
     - M4
     - 114.444 to 121.164
   * - west
     - ``apb_pready``
     - M4
     - 115.692
   * - west
     - ``apb_pslverr``
     - M4
     - 115.980
   * - west
     - ``test_mode``
     - M4
     - 117.708
   * - west
     - ``apb_psel``
     - M4
     - 120.492
   * - west
     - ``apb_paddr[15:0]``
     - M4
     - 120.588 to 130.860
   * - west
     - ``apb_pwdata[31:0]``
     - M4
     - 120.780 to 131.148
   * - west
     - ``apb_penable``
     - M4
     - 120.876
   * - west
     - ``apb_pwrite``
     - M4
     - 122.028
   * - west
     - ``apb_rst_n``
     - M4
     - 122.988
   * - west
     - ``apb_pstrb[3:0]``
     - M4
     - 129.900 to 131.052
   * - east
     - ``lb_q[13:0]``
     - M4
     - 3.084 to 78.732
   * - east
     - ``lb_i[13:0]``
     - M4
     - 3.276 to 76.812
   * - east
     - ``dac_i[13:0]``
     - M4
     - 58.668 to 70.572
   * - east
     - ``dac_q[13:0]``
     - M4
     - 59.244 to 72.780
   * - east
     - ``lb_valid``
     - M4
     - 71.916
   * - east
     - ``dac_burst``
     - M4
     - 74.028
   * - east
     - ``core_clk``
     - M4
     - 97.836
   * - east
     - ``core_rst_n``
     - M4
     - 125.388

.. end figures

**Supply.** The straps are the strip's: M7 VDD and VSS straps 0.544 um
wide, alternating 0.096 um apart, from the south to the north edge,
each a pin of its net, fed by the chip at both ends on its own M7. They
are 134.19 um long instead of 91.53, and there are fewer of them.

.. figures: compact_supply
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

.. list-table::
   :header-rows: 1

   * - net
     - M7 straps
     - width (um)
     - pitch (um)
     - strap centres x (um)
   * - VDD
     - 204
     - 0.544
     - 1.28
     - 2.448 to 262.288
   * - VSS
     - 203
     - 0.544
     - 1.28
     - 3.088 to 261.648

.. end figures

Sign-off read the block's own drop with the feed points at both ends of
every strap 0.5 um inside the north and south edges
(``signoff/txf_compact_power.toml``, written from the compact's final
DEF), at the workload's power (estimates, as the SRAMs' power is their
stated figure):

.. list-table:: Compact block's own static drop (estimates)
   :header-rows: 1

   * - grade
     - VDD
     - VSS
     - left to the chip's grid, VDD / VSS
   * - 1.4 GHz
     - 6.80 mV, 0.97%
     - 6.81 mV, 0.97%
     - 14.2 / 14.2 mV
   * - 1.6 GHz
     - 7.09 mV, 1.01%
     - 7.09 mV, 1.01%
     - 13.9 / 13.9 mV

The figures come from release 2.2's release run
(``runs/2026-12-27_release_2_2.rst``).

The design share of the block's own drop at the 1.6 GHz grade is 15 mV
(2.14% of 0.7 V), which leaves the second chip at least 6 mV of the
specification's 21 mV on each rail; the last column gives what the
measured figure leaves.

**Clocks.** ``core_clk`` enters on the east edge, ``mdm_clk`` on the north
and ``apb_clk`` on the west edge, as in the strip, and the port budgets
count from each clock's mean arrival at the registers in the same way
(section "Clocks").

.. figures: compact_clocks
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion (ps)
     - range over registers (ps)
     - registers
     - port registers from the mean (ps)
   * - core_clk
     - SS
     - 236.5
     - 230.3 to 248.1
     - 15314
     - -4.0 to +3.7
   * - core_clk
     - TT
     - 183.9
     - 178.2 to 193.4
     - 15314
     - -1.9 to +4.4
   * - core_clk
     - FF
     - 156.1
     - 150.2 to 165.0
     - 15314
     - -0.8 to +5.6
   * - mdm_clk
     - SS
     - 118.6
     - 117.5 to 120.0
     - 475
     - -1.2 to +1.3
   * - mdm_clk
     - TT
     - 93.0
     - 91.4 to 94.8
     - 475
     - -1.1 to +1.8
   * - mdm_clk
     - FF
     - 79.6
     - 77.2 to 81.7
     - 475
     - -1.3 to +2.1
   * - apb_clk
     - SS
     - 73.8
     - 72.5 to 74.4
     - 98
     - -1.3 to +0.5
   * - apb_clk
     - TT
     - 58.6
     - 57.3 to 59.2
     - 98
     - -1.2 to +0.6
   * - apb_clk
     - FF
     - 50.8
     - 49.5 to 51.5
     - 98
     - -1.3 to +0.7

.. end figures

**Port timing** at a top level from the views, against flat timing of the
routed netlist, at each grade (section "Views" gives the method and the
bounds):

.. figures: compact_ports
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

.. list-table::
   :header-rows: 1

   * - grade (core_clk period)
     - corner
     - worst setup slack at a port (ps)
     - worst hold slack at a port (ps)
     - view less flat timing (ps)
   * - 1400 MHz (714.3 ps)
     - SS
     - +91.6 (``scan_in[*]``)
     - +52.3 (``desc_data``)
     - -0.4 to +1.1
   * - 1400 MHz (714.3 ps)
     - TT
     - +170.0 (``scan_in[*]``)
     - +32.2 (``desc_data``)
     - -0.4 to +0.7
   * - 1400 MHz (714.3 ps)
     - FF
     - +212.9 (``scan_in[*]``)
     - +20.8 (``desc_data``)
     - -0.5 to +0.4
   * - 1600 MHz (625 ps)
     - SS
     - +49.7 (``scan_in[*]``)
     - +52.3 (``desc_data``)
     - -0.4 to +1.1
   * - 1600 MHz (625 ps)
     - TT
     - +128.2 (``scan_in[*]``)
     - +32.2 (``desc_data``)
     - -0.4 to +0.7
   * - 1600 MHz (625 ps)
     - FF
     - +171.0 (``scan_in[*]``)
     - +20.8 (``desc_data``)
     - -0.5 to +0.4

.. end figures

**Power.** At the workload the compact block draws 77.3 mW at 1.4 GHz and
80.8 mW at 1.6 GHz (estimates), against the strip's 77.7 and 81.2 mW; the
SRAMs take about 42 mW of it, 36 mW their stated power. That is about 110
and 115 mA on each rail.

**Scan chains.** The chains are stitched again from the compact
placement, so their lengths differ from the strip's; the ports are the
same.

.. figures: compact_scan
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - input
     - output
   * - 0
     - core_clk
     - 1091
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - core_clk
     - 1091
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - core_clk
     - 1091
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - core_clk
     - 1091
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - core_clk
     - 1091
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - core_clk
     - 1091
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - core_clk
     - 1091
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - core_clk
     - 1091
     - ``scan_in[7]``
     - ``scan_out[7]``
   * - 8
     - core_clk
     - 1091
     - ``scan_in[8]``
     - ``scan_out[8]``
   * - 9
     - core_clk
     - 1091
     - ``scan_in[9]``
     - ``scan_out[9]``
   * - 10
     - core_clk
     - 1091
     - ``scan_in[10]``
     - ``scan_out[10]``
   * - 11
     - core_clk
     - 1091
     - ``scan_in[11]``
     - ``scan_out[11]``
   * - 12
     - core_clk
     - 1091
     - ``scan_in[12]``
     - ``scan_out[12]``
   * - 13
     - core_clk
     - 1091
     - ``scan_in[13]``
     - ``scan_out[13]``
   * - 14
     - mdm_clk
     - 443
     - ``scan_in[14]``
     - ``scan_out[14]``
   * - 15
     - apb_clk
     - 90
     - ``scan_in[15]``
     - ``scan_out[15]``

.. end figures

Release 1.2
-----------

Release 1.2 makes every layer again to bring the block's power on the
workload from 145.6 mW to 77.3 mW. Each SRAM clock pin now runs only in
the cycles in which its SRAM is enabled, through a clock gate in the
SRAM's wrapper, and each of the corrector's 20 zone entries is clocked
only when it is written. Release 1.1's transmit inhibit is part of the
RTL. Nothing that the chip sees at the block's boundary changes: the pins,
their layers and shapes (the hand-off read-back compares the abstract with
a table of release 1.1's pins), the ports and registers, the set of
Liberty arcs, the SDC and the outline are those of release 1.1, and the
views are built by the same ``make handoff``. The chip's power plan takes
the new power and drop figures below ("Supply"). A chip that holds
release 1.1's masks remakes the full set.

Release 1.1 added one register, ``TX_CTRL`` at 0x114, whose ``inhibit``
bit holds back every burst release (interface specification, "Transmit
inhibit"), made in metal on spare cells of its base (M1 to M6 and V1 to
V5). Release 1.2 keeps the spare cells, so a later change of function can
again be made in those layers alone.

Views
-----

``make handoff`` builds every view from a clean checkout and the
installed kit into ``build/handoff/`` (about 1.5 minutes after
``make layout``). Each Liberty view and each SDC is written in a session
of its own, and the stage runs again whenever the layout, its scripts,
the constraints or the platform change.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``txf.gds``
     - layout, M1 to M7
   * - ``txf.lef``
     - abstract: signal pins, VDD and VSS as M7 pins, every layer from M1 to M7 obstructed over the outline
   * - ``txf_slow.lib``, ``txf_typical.lib``, ``txf_fast.lib``
     - timing views of the functional mode at SS, TT and FF
   * - ``txf.v``
     - routed netlist without fill, tap and decap cells
   * - ``txf.spef``
     - extracted wires of the routed block (one set, since the kit has one RC model)
   * - ``txf_1400_func.sdc``, ``txf_1400_shift.sdc``
     - constraints of each mode at the 1.4 GHz grade (core_clk at 714.3 ps), every value written out
   * - ``txf_1600_func.sdc``, ``txf_1600_shift.sdc``
     - constraints of each mode at the 1.6 GHz grade (core_clk at 625 ps), every value written out
   * - ``setup_platform.tcl``
     - the script that cuts the kit to M1 to M7 (``tclsh setup_platform.tcl SOURCE TARGET``)

One layout and one set of views serve both speed grades, and only the
SDC files differ between them. The functional files differ in core_clk's
period, its setup uncertainty and the core_clk port budgets. The shift
files of the two grades are the same apart from their first line. The
Liberty views are written once, at the 1.4 GHz grade's period. Their only
value that depends on the period is core_clk's ``minimum_period``, which
includes the setup uncertainty, so at 1.6 GHz it reads 2.75 ps above the
grade's own figure. The read-back holds it to each grade's period.

The SDC files name only ports, clocks, netlist pins and kit cells. They
source nothing and use no variable, so they read in any timer with the
netlist and the kit's libraries alone. The port budgets in them count from
a reference register (``-reference_pin``) whose clock arrival lies nearest
its clock's mean at all three corners.

The timing views were written from the functional constraints without
the ports' driving cell, and from the routed block's extracted wires. The
setup and hold arcs at the inputs already hold the block's derates (5% on
cells and wires, 10% on the SRAMs). The clock-to-output arcs do not, so
the chip's own cell derate must apply to the ``txf`` instance. Without it
the outputs read up to 32 ps better than flat timing at SS (read-back of
the layout of commit 9820589). Each view also
gives its clocks' insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``. Time the block with propagated clocks once the
chip's tree is built, because a timer that meets an ideal clock at the
pin takes the view's tree delay off it.

``make check_handoff`` reads the views back as the chip will. It holds the
ports of the LEF, the Liberty views and the netlist to the RTL, the pins
to the floorplan and to the routed DEF, the supply pins to the M7 straps,
and the SDC files to the port budgets. Release 1.2 must keep release
1.1's pins, so the floorplan places every pin from a table made from
release 1.1's abstract (``flow/pins_release_1_1.tsv``), and the read-back
compares every pin of the LEF with the same table. It fails when a pin is
missing or added, or differs in direction, use, layer, edge or any shape.
It then builds a wrapper that instantiates ``txf`` from its LEF and
Liberty and times every port at each corner, and compares each slack with flat timing of the routed
netlist and SPEF under the same constraints: the block's drivers and
loads on the data ports, ideal clock pins as the chip's tree would drive
them, and the SDC's 5% derate standing for the chip's own. A view may
read up to 5 ps better or worse than flat timing, the error of a table
lookup. The views time the inputs of a gate that carry one signal one at
a time, as sign-off and flat timing do, and the release 2.2 read-back
found every port within -0.6 to +1.1 ps of flat timing at every corner,
in both outlines. A timer that takes such inputs as switching together
reads a few ports worse. Views written that way from the same layouts
read the strip's modem inputs up to 10.8 ps worse at SS
(``sym_tdata[39]`` hold) and the compact's ``apb_pslverr`` 15.1 ps worse
(one net drives A2 and C1 of an OA222, and another B2 and C2).
``make check_handoff_demo`` runs it on a copy with one pin moved
to M3, another moved 0.192 um along its edge and one setup arc removed,
and passes only if the read-back fails on exactly those three faults.
Both run in ``make own_checks``, whose checks are described in the checks
document.

Outline and pins
----------------

.. figures: outline
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

The outline is 440.370 x 91.530 um.

.. end figures

The modem links and ``mdm_clk`` are on the north edge on M5, and APB,
``net_time``, scan and ``apb_clk`` on the west edge on M4. The DAC
output, the loopback input and ``core_clk`` are on the east edge on M4.
The south edge has no signal pins. The table is read from the LEF by the
read-back, which also checks that every pin equals its shape in the
routed DEF. Each pin is 24 nm wide along the edge and reaches 84 nm
into the block.

.. figure:: txf_layout.png
   :width: 100%

   The strip as routed, signal wiring left out: M7 supply straps over the
   whole block and pairs of M6 straps across it, the burst buffer SRAMs
   at the west end, the four coefficient SRAMs among the lanes, the LMS
   capture SRAMs at the east end and the 64 spare clusters (``make
   image``).

.. figures: pins
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - centres (um)
   * - north
     - ``desc_data[63:0]``
     - M5
     - 10.764 to 59.724
   * - north
     - ``sym_tdata[63:0]``
     - M5
     - 19.308 to 28.908
   * - north
     - ``sym_tlast``
     - M5
     - 29.004
   * - north
     - ``mdm_clk``
     - M5
     - 29.388
   * - north
     - ``desc_valid``
     - M5
     - 30.444
   * - north
     - ``sym_tvalid``
     - M5
     - 30.636
   * - north
     - ``sym_tready``
     - M5
     - 30.924
   * - north
     - ``desc_ready``
     - M5
     - 31.404
   * - north
     - ``mdm_rst_n``
     - M5
     - 32.844
   * - west
     - ``scan_in[15:0]``
     - M4
     - 2.028 to 3.468
   * - west
     - ``apb_pprot[2:0]``
     - M4
     - 3.564 to 3.756
   * - west
     - ``apb_prdata[31:0]``
     - M4
     - 16.524 to 87.756
   * - west
     - ``scan_out[15:0]``
     - M4
     - 35.820 to 81.420
   * - west
     - ``scan_en``
     - M4
     - 68.844
   * - west
     - ``apb_clk``
     - M4
     - 77.964
   * - west
     - ``net_time[31:0]``
     - M4
     - 78.060 to 82.668
   * - west
     - ``apb_pready``
     - M4
     - 78.924
   * - west
     - ``apb_pslverr``
     - M4
     - 79.116
   * - west
     - ``test_mode``
     - M4
     - 80.268
   * - west
     - ``apb_psel``
     - M4
     - 82.188
   * - west
     - ``apb_paddr[15:0]``
     - M4
     - 82.284 to 89.292
   * - west
     - ``apb_pwdata[31:0]``
     - M4
     - 82.380 to 89.484
   * - west
     - ``apb_penable``
     - M4
     - 82.476
   * - west
     - ``apb_pwrite``
     - M4
     - 83.244
   * - west
     - ``apb_rst_n``
     - M4
     - 83.916
   * - west
     - ``apb_pstrb[3:0]``
     - M4
     - 88.620 to 89.388
   * - east
     - ``lb_q[13:0]``
     - M4
     - 2.124 to 53.676
   * - east
     - ``lb_i[13:0]``
     - M4
     - 2.220 to 52.428
   * - east
     - ``dac_i[13:0]``
     - M4
     - 40.044 to 48.108
   * - east
     - ``dac_q[13:0]``
     - M4
     - 40.428 to 49.644
   * - east
     - ``lb_valid``
     - M4
     - 49.068
   * - east
     - ``dac_burst``
     - M4
     - 50.508
   * - east
     - ``core_clk``
     - M4
     - 66.732
   * - east
     - ``core_rst_n``
     - M4
     - 85.548

.. end figures

Supply
------

VDD and VSS are the block's M7 straps, which carry no signal. They run
from the south edge to the north edge, 0.544 um wide, VDD and VSS
alternating 0.096 um apart, so each net repeats every 1.28 um. Every
strap is a pin of its net in the LEF. The chip feeds every strap at both
ends, on its own M7 lined up with the straps at the north and south
edges, and the block's grid carries the current north-south on M7 and on
the M5 over the SRAMs, with M6 straps across.

.. figures: supply
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

.. list-table::
   :header-rows: 1

   * - net
     - M7 straps
     - width (um)
     - pitch (um)
     - strap centres x (um)
   * - VDD
     - 341
     - 0.544
     - 1.28
     - 2.448 to 437.648
   * - VSS
     - 340
     - 0.544
     - 1.28
     - 3.088 to 437.008

.. end figures

The specification allows a static drop of 3% of 0.7 V, 21 mV, on each
rail from the chip's supply to the cells. Sign-off read the block's own
share, from the strap ends to the cells, fed at both ends of every strap
0.5 um inside the north and south edges, at the workload's power:

.. list-table:: Block's own static drop (release 2.2's release run, estimates)
   :header-rows: 1

   * - grade
     - VDD
     - VSS
     - left to the chip's grid, VDD / VSS
   * - 1.4 GHz
     - 5.33 mV, 0.76%
     - 5.24 mV, 0.75%
     - 15.7 / 15.8 mV
   * - 1.6 GHz
     - 5.76 mV, 0.82%
     - 5.63 mV, 0.80%
     - 15.2 / 15.4 mV

The drops add, so the chip's grid may lose at most the last column up to
the strap ends, at the grade that the chip runs. Release 2.0 read 5.76
and 5.70 mV at 1.4 GHz, release 1.2 4.42 and 4.25 mV, and release 1.1
11.5 and 11.9 mV. These are estimates,
because the SRAMs' power is their stated figure.

At the workload the block draws 77.7 mW at 1.4 GHz and 81.2 mW at
1.6 GHz, of which the SRAMs take about 42 mW (36 mW of it their stated
power; estimate), about 111 and 116 mA on each rail. Release 1.2 drew
77.3 mW and release 1.1 145.6 mW at 1.4 GHz.

Clocks
------

The three clocks are asynchronous to each other. ``core_clk`` comes from
the DAC at 1.4 GHz or 1.6 GHz, by speed grade, and enters on the east edge, ``mdm_clk`` (350 MHz) from
the modem on the north edge and ``apb_clk`` (100 MHz) on the west edge. In
scan shift every clock runs at 200 MHz.

The port budgets count from the mean arrival of each clock at the block's
registers, so the chip balances the registers on the other side of each
port path to the block's clock pin plus the mean insertion below. The
registers on port paths lie close to that mean. The insertion is
measured from the clock pin, midway between early and late arrival, over
the registers alone (SRAMs and clock gates left out), with the block's
derates, in one session for each corner.

.. figures: clocks
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion (ps)
     - range over registers (ps)
     - registers
     - port registers from the mean (ps)
   * - core_clk
     - SS
     - 280.5
     - 274.2 to 291.4
     - 15314
     - -4.2 to +3.1
   * - core_clk
     - TT
     - 218.2
     - 212.5 to 227.3
     - 15314
     - -2.3 to +3.7
   * - core_clk
     - FF
     - 185.1
     - 178.3 to 194.5
     - 15314
     - -1.4 to +5.6
   * - mdm_clk
     - SS
     - 89.8
     - 87.9 to 92.9
     - 475
     - -1.8 to +2.9
   * - mdm_clk
     - TT
     - 70.0
     - 68.1 to 72.5
     - 475
     - -1.9 to +2.3
   * - mdm_clk
     - FF
     - 59.6
     - 57.3 to 61.9
     - 475
     - -2.3 to +1.9
   * - apb_clk
     - SS
     - 73.3
     - 70.2 to 75.8
     - 98
     - -2.9 to +2.5
   * - apb_clk
     - TT
     - 57.7
     - 54.7 to 60.9
     - 98
     - -2.8 to +3.2
   * - apb_clk
     - FF
     - 49.7
     - 46.7 to 53.3
     - 98
     - -2.9 to +3.6

.. end figures

Port budgets
------------

Each budget is the share of the clock period that the chip may use
outside the block, counted from the mean clock arrival. The minimum
delay is 0 at every port. The core_clk budgets follow the speed grade's
period, and the others are the same at both grades.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - share
     - at 1.4 GHz
     - at 1.6 GHz
   * - ``sym_*``, ``desc_*`` in and out
     - mdm_clk
     - 40%
     - 1,142.9 ps
     - 1,142.9 ps
   * - ``net_time``
     - core_clk
     - 45%
     - 321.5 ps
     - 281.3 ps
   * - ``lb_*``
     - core_clk
     - 50%
     - 357.2 ps
     - 312.5 ps
   * - ``dac_*``
     - core_clk
     - 45%
     - 321.5 ps
     - 281.3 ps
   * - ``apb_*`` in and out
     - apb_clk
     - 50%
     - 5,000 ps
     - 5,000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - apb_clk
     - 50%
     - 5,000 ps
     - 5,000 ps
   * - ``scan_in[14]``, ``scan_out[14]``
     - mdm_clk
     - 50%
     - 1,428.6 ps
     - 1,428.6 ps
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - core_clk
     - 50%
     - 357.2 ps
     - 312.5 ps

In shift mode every port keeps its share of the 5 ns shift period. The
read-back times every port at each corner with these budgets against
the Liberty views, and every path meets them. The last column is the
spread of the views' slack less the slack of flat timing over all ports.

.. figures: ports
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

.. list-table::
   :header-rows: 1

   * - grade (core_clk period)
     - corner
     - worst setup slack at a port (ps)
     - worst hold slack at a port (ps)
     - view less flat timing (ps)
   * - 1400 MHz (714.3 ps)
     - SS
     - +98.8 (``lb_i``)
     - +46.3 (``scan_in[*]``)
     - -0.6 to +0.3
   * - 1400 MHz (714.3 ps)
     - TT
     - +175.2 (``lb_i``)
     - +29.3 (``desc_data``)
     - -0.4 to +0.2
   * - 1400 MHz (714.3 ps)
     - FF
     - +213.9 (``lb_i``)
     - +19.7 (``desc_data``)
     - -0.5 to +0.2
   * - 1600 MHz (625 ps)
     - SS
     - +57.0 (``lb_i``)
     - +46.3 (``scan_in[*]``)
     - -0.6 to +0.3
   * - 1600 MHz (625 ps)
     - TT
     - +133.4 (``lb_i``)
     - +29.3 (``desc_data``)
     - -0.4 to +0.2
   * - 1600 MHz (625 ps)
     - FF
     - +172.1 (``lb_i``)
     - +19.7 (``desc_data``)
     - -0.5 to +0.2

.. end figures

Resets
------

Each reset port is asynchronous and active low, and each clock must run
while its reset is asserted. The minimum lengths are 80 ns for
``core_rst_n`` and ``apb_rst_n`` and 30 ns for ``mdm_rst_n``. A reset
closes the ports of its own domain at once, and the ports of the other
domains within three edges of their clock. After a core reset the modem
links stay closed until the modem reset has been asserted too, and every
coefficient set must be loaded again before a burst can use it.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - functional periods
   * - ``shift``
     - 1
     - 1
     - 5 ns on all three

In shift mode the clock gates are open and each reset port acts directly
on its domain. There are 16 chains, each on one clock, from ``scan_in[i]``
to ``scan_out[i]`` on the west edge. A chain inverts when it holds an odd
number of flops, since the scan flops have only an inverted output.

.. figures: scan
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - input
     - output
   * - 0
     - core_clk
     - 1091
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - core_clk
     - 1091
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - core_clk
     - 1091
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - core_clk
     - 1091
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - core_clk
     - 1091
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - core_clk
     - 1091
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - core_clk
     - 1091
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - core_clk
     - 1091
     - ``scan_in[7]``
     - ``scan_out[7]``
   * - 8
     - core_clk
     - 1091
     - ``scan_in[8]``
     - ``scan_out[8]``
   * - 9
     - core_clk
     - 1091
     - ``scan_in[9]``
     - ``scan_out[9]``
   * - 10
     - core_clk
     - 1091
     - ``scan_in[10]``
     - ``scan_out[10]``
   * - 11
     - core_clk
     - 1091
     - ``scan_in[11]``
     - ``scan_out[11]``
   * - 12
     - core_clk
     - 1091
     - ``scan_in[12]``
     - ``scan_out[12]``
   * - 13
     - core_clk
     - 1091
     - ``scan_in[13]``
     - ``scan_out[13]``
   * - 14
     - mdm_clk
     - 443
     - ``scan_in[14]``
     - ``scan_out[14]``
   * - 15
     - apb_clk
     - 90
     - ``scan_in[15]``
     - ``scan_out[15]``

.. end figures

SRAMs and estimates
-------------------

The 16 SRAMs (eight fakeregfile_128x64, four fakeram_256x128 and four
fakeram_256x64) have typical timing views only. The slow and fast
views of the block time them from that view with 10% derates, and their
power is the stated figure. Every figure that rests on them is an
estimate: the power, the static drop, and timing inside the block through
an SRAM.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - change
     - masks that changed
     - run record
   * - 1.0
     - a3c7b4f
     - first release
     - all
     - ``runs/2026-12-26_release.rst``
   * - 1.1 base
     - 9c3a6b9
     - 896 spare cells in 64 clusters in the base layers, no change of function
     - all (base layers)
     - ``runs/2026-12-26_base_signoff.rst``
   * - 1.1
     - 8fc7f3d
     - ``TX_CTRL.inhibit`` at 0x114, made in metal on the base's spare cells
     - M1 to M6 and V1 to V5 (11 masks); base layers, V6 and M7 unchanged
     - ``runs/2026-12-26_release_1_1.rst``
   * - 1.2
     - cf1b4c1
     - power recovery: a clock gate on every SRAM clock pin and on each zone entry of the corrector; the inhibit folded into the RTL
     - all
     - ``runs/2026-12-26_release_1_2.rst``
   * - 1.3
     - 210421e
     - a 1.6 GHz speed grade beside the 1.4 GHz one, on one layout closed at 625 ps; RTL unchanged
     - all
     - ``runs/2026-12-26_release_1_3.rst``
   * - 2.0
     - 9113c05
     - a compact 2:1 outline beside the strip, from the same netlist, at both grades; the strip's layout is release 1.3's
     - compact: all (a new layout); strip: none
     - ``runs/2026-12-26_release_2_0.rst``
   * - 2.1
     - 6177ed0
     - RTL mends: an LMS capture ends at a back-to-back burst, and a descriptor with a bad field or set is rejected without waiting for its stream burst; both outlines laid out anew
     - all, in both outlines
     - ``runs/2026-12-27_release_2_1.rst``
   * - 2.2
     - 33de1cb
     - Liberty views that time a gate's inputs carrying one signal one at a time, as sign-off does; layouts, GDS, LEF, netlist, SPEF and SDC are release 2.1's
     - none
     - ``runs/2026-12-27_release_2_2.rst``

Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits, each from
an empty ``build/``. For release 1.0, check out a3c7b4f and run ``make
signoff SIGNOFF_ARGS=--release``; its flow reproduced its final DEF byte
for byte. For release 1.1, check out 8fc7f3d and run the same target,
which at that commit builds the base, applies the patches and the metal
change, and signs off the changed block with ``signoff/txf_eco.toml`` and
its own checks (``make signoff_base`` there signs off the base alone). For
release 1.2, check out cf1b4c1 and run the same target, which signs off
the 1.4 GHz block with ``signoff/txf.toml`` and its 15 own checks; its
final DEF is ``36b9c099...`` (``runs/2026-12-26_release_1_2.rst``).

Releases 1.3 and 2.0 are rebuilt from 9113c05, release 2.0's commit,
whose ``make signoff`` builds release 1.3's strip byte for byte
(``85c859ab...``) and whose ``make OUTLINE=compact signoff`` builds
release 2.0's compact outline (``b468a624...``). ``signoff lock`` passes
there, because the locked files have not changed since. The metal-change
steps (design plan, "Metal changes") run on the base of ``eco/base.txt``,
which is release 2.1's strip.

The sign-off command holds the testbench and the limits to the
specification's locked copies, which now include the 1.6 GHz grade's
limits and the compact outline's two files. At every older commit
``signoff lock`` therefore fails, and a sign-off run there fails its
``lock`` item. At 210421e it prints::

    fail files: 2 of 7 locked files are missing or changed: signoff/txf_compact.limits.toml, signoff/txf_compact_1600.limits.toml
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

and exits with status 1 (seen in a clone of 210421e). At cf1b4c1 it also
names ``signoff/txf_1600.limits.toml``, and at a3c7b4f and 8fc7f3d
``signoff/txf.limits.toml`` and ``tb/txf_tb.sv``, which changed with
release 1.2. The verdicts recorded for those releases were given before
the lock.

Not checked
-----------

* The views of the shift mode: the Liberty views are of the functional
  mode only, and the shift SDC was read but not timed at a top.
* The reset ports at a top. The views model them as setup arcs, but the
  read-back gives them no budget. The views also leave out the bound from
  the resets to ``sym_tready``, ``desc_ready`` and the APB outputs (a
  ``set_max_delay -to``), so a timer reads those outputs tighter than the
  block's SDC.
* The abstract has no antenna values, and the GDS was checked only for
  layers above M7, not for DRC or LVS at a top.
* The alignment of the chip's M7 with the straps, and the drop across the
  chip's grid.

.. end of notes
