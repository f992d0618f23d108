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

.. end figures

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
   * - ``txf_func.sdc``, ``txf_shift.sdc``
     - constraints of each mode, every value written out
   * - ``setup_platform.tcl``
     - the script that cuts the kit to M1 to M7 (``tclsh setup_platform.tcl SOURCE TARGET``)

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
the outputs read up to 32 ps better than flat timing at SS. Each view also
gives its clocks' insertion as ``min_clock_tree_path`` and
``max_clock_tree_path``. Time the block with propagated clocks once the
chip's tree is built, because a timer that meets an ideal clock at the
pin takes the view's tree delay off it.

``make check_handoff`` reads the views back as the chip will. It holds the
ports of the LEF, the Liberty views and the netlist to the RTL, the pins
to the floorplan and to the routed DEF, the supply pins to the M7 straps,
and the SDC files to the port budgets. It then builds a wrapper that
instantiates ``txf`` from its LEF and Liberty and times every port at
each corner, and compares each slack with flat timing of the routed
netlist and SPEF under the same constraints: the block's drivers and
loads on the data ports, ideal clock pins as the chip's tree would drive
them, and the SDC's 5% derate standing for the chip's own. A view may
read up to 5 ps better than flat timing (the error of a table lookup) and
up to 15 ps worse. ``make check_handoff_demo`` runs it on a copy with one pin moved
to M3 and one setup arc removed, and passes only if the read-back fails
on exactly those two faults. Both run in ``make own_checks``, whose
checks are described in the checks document.

Outline and pins
----------------

.. figures: outline
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

.. end figures

The modem links and ``mdm_clk`` are on the north edge on M5, and APB,
``net_time``, scan and ``apb_clk`` on the west edge on M4. The DAC
output, the loopback input and ``core_clk`` are on the east edge on M4.
The south edge has no signal pins. The table is read from the LEF by the
read-back, which also checks that every pin equals its shape in the
routed DEF. Each pin is 24 nm wide along the edge and reaches 84 nm
into the block.

.. figures: pins
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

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

.. end figures

The specification allows a static drop of 3% of 0.7 V, 21 mV, on each
rail from the chip's supply to the cells. Sign-off read the block's own
share, from the strap ends to the cells, as 11.5 mV on VDD and 11.7 mV on
VSS (1.64% and 1.67%) at the workload's power, fed at both ends of every
strap (the power grid run record and the second whole sign-off run, on
the layout of commit 683916c). These are estimates, because the SRAMs'
power is their stated figure. The drops add, so the chip's grid may lose
at most 9.5 mV on VDD and 9.3 mV on VSS (1.36% and 1.33%) up to the strap
ends.

At the workload the block draws 145.6 mW, of which the SRAMs take 106 mW
(second whole sign-off run, estimate), about 210 mA on each rail.

Clocks
------

The three clocks are asynchronous to each other. ``core_clk`` comes from
the DAC at 1.4 GHz and enters on the east edge, ``mdm_clk`` (350 MHz) from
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

.. end figures

Port budgets
------------

Each budget is the share of the clock period that the chip may use
outside the block, counted from the mean clock arrival. The minimum
delay is 0 at every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``sym_*``, ``desc_*`` in and out
     - mdm_clk
     - 40%, 1,142.9 ps
   * - ``net_time``
     - core_clk
     - 45%, 321.5 ps
   * - ``lb_*``
     - core_clk
     - 50%, 357.2 ps
   * - ``dac_*``
     - core_clk
     - 45%, 321.5 ps
   * - ``apb_*`` in and out
     - apb_clk
     - 50%, 5,000 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - apb_clk
     - 50%, 5,000 ps
   * - ``scan_in[14]``, ``scan_out[14]``
     - mdm_clk
     - 50%, 1,428.6 ps
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - core_clk
     - 50%, 357.2 ps

In shift mode every port keeps its share of the 5 ns shift period. The
read-back times every port at each corner with these budgets against
the Liberty views, and every path meets them. The last column is the
spread of the views' slack less the slack of flat timing over all ports.

.. figures: ports
.. Written by scripts/integration_figures.py (make integration_figures); edit the script, not this table.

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

.. end figures

SRAMs and estimates
-------------------

The 16 SRAMs (eight fakeregfile_128x64, four fakeram_256x128 and four
fakeram_256x64) have typical timing views only. The slow and fast
views of the block time them from that view with 10% derates, and their
power is the stated figure. Every figure that rests on them is an
estimate: the power, the static drop, and timing inside the block through
an SRAM.

Not checked
-----------

* The views of the shift mode: the Liberty views are of the functional
  mode only, and the shift SDC was read but not timed at a top.
* The reset ports at a top. The views model them as setup arcs, but the
  read-back gives them no budget. The views also leave out the bound from
  the resets to ``sym_tready``, ``desc_ready`` and the APB outputs (a
  ``set_max_delay -to``), so a timer reads those outputs tighter than the
  block's SDC.
* Why the views' hold arcs at the modem inputs read up to 14 ps worse than
  flat timing at SS (11 at TT, 10 at FF). The extra hold only costs the
  chip margin, and the 15 ps allowed for it was set from these figures.
* The abstract has no antenna values, and the GDS was checked only for
  layers above M7, not for DRC or LVS at a top.
* The alignment of the chip's M7 with the straps, and the drop across the
  chip's grid.

.. end of notes
