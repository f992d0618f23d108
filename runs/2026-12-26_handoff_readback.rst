Hand-off read-back, 2026-12-26
==============================

The hand-off views of the current layout (``make layout handoff`` on four
threads, the layout sources of commit 5cd3396) were read back at a top
level for the first time with ``make check_handoff``. The ports, pins,
supply pins and SDC files agreed with the RTL and the routed block on the
first run. The timing views did not agree with flat timing until the top
was constrained as the chip will be, and the modem inputs still read up to
14 ps worse in the views.

What the first runs showed
--------------------------

The abstract already gives VDD and VSS as M7 pins, one full-height shape
on each of the 341 VDD and 340 VSS straps plus the feed points at both
ends, exactly as in the final DEF. No fix was needed there. Every layer
from M1 to M7 is obstructed over the whole outline.

The first SDC written per mode named the slow library in each
``set_driving_cell`` and repeated every SRAM derate once for each corner
loaded. The stand-alone copy now drops both, and reads at TT on the
netlist alone without a message.

With the Liberty wrapper timed from ideal clocks, the timer took each
view's clock tree delay off its clock pin (``macro clock tree delay
-258.47`` on ``net_time[0]`` at TT), so every port was off by about the
insertion. Propagated clocks at the top, as after the chip's tree, remove
that term.

The views' clock-to-output arcs then read up to 32 ps better than flat
timing at SS, in setup and in hold alike, while the input arcs agreed
within 4 ps on the core_clk and apb_clk ports. The gap is the 5% derate
on the clock tree and output path: the views' setup and hold arcs hold the
block's derates, but their clock-to-output arcs are nominal. With the
SDC's global derate applied at the top, as the chip's own would be, the
outputs came within 3.5 ps.

The mdm_clk ports were still 27 ps apart at SS. The block's constraints
drive every input, clocks included, from a BUFx2, and the view gives
mdm_clk a lumped pin load of 5.8 fF, where flat timing sees the 3.6 fF of
wire to the root buffer behind its resistance. The top's clock therefore
reached the pin later than flat timing put it. The chip drives its
clock pins from its own tree and balances to the pin, so the read-back
now gives the clock pins no driving cell. What remains is in the views'
hold tables of the modem inputs, which read up to 14 ps worse than flat
timing at SS (``sym_tdata[14]``: hold requirement 34.6 ps in the view,
19.7 ps flat). Its cause inside the writer was not found.

.. list-table::
   :header-rows: 1

   * - top constraints
     - view less flat timing, SS (ps)
     - TT (ps)
     - FF (ps)
   * - ideal clocks
     - off by the insertion
     - not run
     - not run
   * - propagated, BUFx2 on the clocks, no derate
     - -24.7 to +32.5
     - -17.7 to +24.0
     - -13.5 to +18.9
   * - propagated, BUFx2 on the clocks, 5% derate
     - -26.8 to +14.4
     - not run
     - -14.6 to +7.4
   * - propagated, ideal clock pins, 5% derate (the check)
     - -14.3 to +3.3
     - -11.3 to +2.8
     - -9.6 to +2.8

The check allows a view to read 5 ps better and 15 ps worse than flat
timing. The better side is the error of a table lookup and hides nothing
that the 8 ps of hold uncertainty does not cover. The worse side only
costs the chip margin or hold buffers, and 15 ps was set above the 14.3 ps
seen here.

Result
------

::

    PASS timing slow: 266 inputs and 81 outputs, the view from -14.3 to +3.3 ps of flat timing (allowed -15 to +5)
    PASS budgets slow: every port path meets its budget from the mean arrival
    PASS insertion slow: core_clk 359.2 ps within the view's 340.6 to 386.5, mdm_clk 89.5 ps within the view's 83.3 to 105.1, apb_clk 76.7 ps within the view's 74.7 to 79.1
    handoff check: 27 passed, 0 failed

``make check_handoff_demo`` moved ``net_time[0]`` to M3 in a copy of the
LEF and took the setup arc of ``lb_valid`` out of the slow view. The
read-back failed on exactly the four items that those touch::

    FAIL pins: 1 off the floorplan: net_time[0] on west M3 (floorplan: west M4)
    FAIL pins routed: 1 differ: net_time[0] [('M3', (0.0, 81.312, 0.084, 81.336))] against [('M4', (0.0, 81.312, 0.084, 81.336))]
    FAIL arcs slow: 1 arcs missing: lb_valid ('setup_rising', 'core_clk')
    FAIL timing slow: 1 ports timed in one only, 0 outside -15 to +5 ps: lb_valid setup: no path in the view, 117.95 flat
    handoff check: 13 passed, 4 failed

The whole read-back takes about 3 minutes on four threads, most of it in
the three flat sessions.

Both gaps explained
-------------------

On the layout of commit ba448fe the read-back failed on four scan_out
holds at SS, two at TT and one at FF, all reading better in the view::

    FAIL timing slow: scan_out[11] hold +116.5 in the view, +107.1 flat; scan_out[4] hold +118.8 in the view, +112.0 flat

Read term by term, the two paths of ``scan_out[11]`` had the same clock
latency, derates, uncertainty and budget (no reference pin, so no CRPR
in either session), but the output buffer drove 8.35 fF through the view
and 5.00 fF flat. The flat session linked the block inside the wrapper and
read the SPEF with ``-path u_txf``. The SPEF's port nodes then find no pin,
and ``report_parasitic_annotation`` gave 352 partially unannotated
drivers, one on each port net, so flat timing lost the 3.35 fF of wire to
the pin. With the block linked as the top, none is left unannotated,
``scan_out[11]`` reads +116.3 flat against +116.5 in the view, and flat
timing now stops if a port net loses its wire.

What remained was the modem inputs (``sym_tdata[30]`` hold 12.9 ps worse
in the view at SS) and a few setup checks at other ports. At
``sym_tdata[14]`` the path reports differ only in the AO32 behind the input
buffer, 20.4 ps in the writer's session and 32.3 ps flat at the same slew
and load. The bit drives A2 and A3 of that gate, and the writer times
inputs that carry one signal as switching together. With that turned off
in a session of its own, the gate read 32.2 ps, and views written so into
``build/checks/views_try`` agreed with flat timing within 1 ps at every
port and corner. The shipped views keep the effect, because it is real
and only makes the chip's reading of hold and setup more pessimistic.

.. list-table::
   :header-rows: 1

   * - read-back
     - view less flat timing, SS (ps)
     - TT (ps)
     - FF (ps)
   * - before, flat in the wrapper
     - -14.1 to +9.3
     - up to +7.3 (fails)
     - up to +6.3 (fails)
   * - flat timing with the port wires
     - -12.9 to +0.5
     - -9.3 to +0.2
     - -7.2 to +0.1
   * - the same, views written with one input at a time
     - -0.5 to +1.0
     - -0.5 to +0.5
     - -0.5 to +0.3

The allowed band is now 5 ps better and 14 ps worse: the 12.9 ps of joint
switching at SS and 1 ps of lookup error. The read-back of the current
views passes all 27 items.

Not run or not checked
----------------------

The shift mode was read but not timed at a top, and the reset ports were
left out of the timing comparison. ``make own_checks`` was not run
whole on this build. The last read-backs ran ``scripts/check_handoff.py``
and the demonstration's steps by hand on the shared views, and the
figures in the integration notes were not written again.
