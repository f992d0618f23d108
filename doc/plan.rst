Vacaville-TXF design plan
=========================

Vacaville-TXF is the return-link transmit filter of our VSAT terminal
transmitter. It takes bursts of 12-bit I/Q symbols from the modem, holds
each burst until the network time reaches its start time, shapes it with
a 192-tap complex polyphase interpolator by 4, resamples it to 1.4 GS/s
and corrects the I/Q imbalance and carrier leak of the analog upconverter
before the DAC. An LMS engine learns that correction from a loopback of
the transmitted signal. The block is one flat level, ``txf``, on ASAP7
with the metal stack cut to M1 to M7.

The behaviour at the ports and registers is given in the interface
specification, and the coefficient sets and emission mask in the filter
design note. This plan covers the structure, clocks, floorplan, power and
the sizes and margins behind them.

Sizing
------

``LANES`` is the number of complex multiply-accumulate lanes of the mask
filter. The specification accepts 3 to 12 lanes, and of these the counts
that divide the 192 taps, and so give a whole slot length, are 3, 4, 6, 8
and 12. The RTL elaborates only at 4, 8 and 12, and the top level rejects
any other value at elaboration, so the required range is not met: 3 and 6
lanes are not built. The cause is the coefficient store. Each lane reads
one macro, ``G = LANES / 4`` lanes a macro, and a macro then holds 48
coefficients of every set. At 3 or 6 lanes the lanes cannot be shared
out evenly, and a macro that serves one or two whole lanes would have to
hold 64 coefficients of every set, 16 words of each of the 21 slots, or
336 words of its 256. Those counts need a store in which a lane reads
from more than one macro. The lane count also sets the
symbol rate against the fixed Farrow and DAC rates, so a lane count is
supported only where the present filters meet the emission mask.
"Vacaville-TXF filter design", section "Lane counts", shows that they
meet it at all three. The least margin is at 4 lanes (2.6 dB measured,
set by the Farrow's image), and at 12 lanes the check reaches only 8
symbol rates, the DAC's Nyquist frequency. We build 8 lanes. Only 8 lanes
has its coefficient sets and test cases, and a 4- or 12-lane build needs
its own sets first.

With ``S = 192 / LANES`` cycles a symbol, each lane performs ``4T = S``
complex products a slot, one a cycle, so the filter accepts one symbol
every 24 cycles (58.3 Msym/s) at 8 lanes.

Data path and rates
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - input
     - output
   * - burst buffer and scheduler
     - ``txf_burst_buf``
     - 2 symbols per mdm_clk beat
     - 1 symbol per 24 cycles
   * - mask filter with gain
     - ``txf_mask_filter``
     - 1 symbol per 24 cycles
     - 1 sample per 6 cycles (233.3 MS/s)
   * - cubic Farrow, ratio 12/LANES
     - ``txf_resampler``
     - 1 per 6 cycles
     - 1 per 4 cycles (350 MS/s)
   * - half-band 1 and 2
     - ``txf_resampler``
     - 1 per 4 cycles
     - 1 per cycle (1.4 GS/s)
   * - I/Q matrix and DC offset
     - ``txf_corrector``
     - 1 per cycle
     - 1 per cycle to the DAC
   * - LMS adaptation
     - ``txf_lms``
     - captured blocks
     - zone updates

Word widths are 12-bit symbols, 16-bit complex coefficients, 24-bit
saturating lane sums, 16-bit samples from the gain stage to the
corrector, and 14-bit DAC and loopback samples. The arithmetic of each
stage, with its shifts and saturation points, is in the interface
specification so that the model and the RTL agree bit for bit.

Drain
-----

The chain runs continuously, and slots outside bursts carry zeros. A new
burst must find every history in the chain at zero, so it is released at
the earliest ``D`` slots after the previous burst's last symbol entered.
We take ``D = 52``. For 8 lanes and a burst of ``N`` symbols the last
non-zero sample index is ``4N + 187`` after the mask filter (47 more
slots of taps), ``6N + 283`` after the Farrow, ``12N + 585`` after HB1
with its delay of 5 and ``24N + 1183`` at the DAC with HB2's delay of 3.
That must lie below ``(N + D) * 24``, which needs ``D >= 50``. The same
sum gives 49 at 4 lanes and 51 at 12, so 52 holds for every supported
size with a slot to spare. ``dac_burst`` covers the burst's ``N + D``
slots, so the DAC sees exact zeros between bursts.

Units
-----

**Burst buffer.** Eight fakeregfile_128x64 macros form two banks of four,
each one burst of up to 1,024 symbols. The modem writes a bank on
mdm_clk and the filter reads it on core_clk. Ownership crosses by a toggle
synchronizer for each macro, the read side starts only on a burst whose
macros have all been handed over, and each macro returns to the modem as
soon as its last word has been read. Descriptors cross in a four-entry
asynchronous FIFO with Gray pointers. The scheduler releases the head
burst when ``net_time`` equals its start time and restarts the slot
counter in that cycle.

**Mask filter.** Lane ``l`` owns six delay-line taps and computes their
products for all four phases, one complex multiply-accumulate per cycle
in three multiplier stages and one accumulate stage. The delay line is a
systolic shift register that moves one symbol per slot from lane to lane,
west to east, and the phase sums travel the same way through a pipelined
cascade of saturating adders. Lane schedules are staggered by one cycle
per lane so that each lane adds its partial sum as the cascade passes,
and no bus fans out to all lanes.

**Coefficient store.** Each of the four fakeram_256x128 macros serves its
own two lanes and sits beside them, so the 256-bit coefficient word
never crosses the strip. A set takes 12 words in each macro, and 21 slots
of 12 words leave one spare. Writes fill a 128-bit holding register and go
whole into the spare slot, and a commit swaps the set's map entry when no
burst uses the set, so a burst is shaped entirely by one set.

**Resampler.** A cubic Farrow stage with a phase accumulator modulo 12,
then two fixed half-band interpolators in polyphase form, so only the odd
branch multiplies. The Farrow's Horner steps use the exact integer phase
``t`` and a single reciprocal scaling at the end.

**Corrector.** A 2x2 matrix and a DC offset for each of 20 zones, in
flip-flops, selected by the zone carried with each sample. APB and the LMS
engine each stage a whole entry, and one arbiter copies it at a burst
boundary.

**LMS engine.** Captures 1,024 pairs of reference and loopback samples
into four fakeram_256x64 macros and runs delayed LMS over them with a
fixed loop of eight cycles, then copies the result into the zone.

**Register file.** An APB4 slave on apb_clk with a request and
acknowledge bridge to a core_clk register bus, which is pipelined along
the strip to the units that hold the registers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
     - write clock
     - read clock
   * - 8
     - fakeregfile_128x64
     - 8.36 x 33.6
     - burst buffer
     - mdm_clk
     - core_clk
   * - 4
     - fakeram_256x128
     - 16.72 x 84.0
     - coefficients
     - core_clk
     - core_clk
   * - 4
     - fakeram_256x64
     - 16.72 x 42.0
     - LMS capture
     - core_clk
     - core_clk

Every macro sits behind a ``txf_sram_*`` wrapper and has a behavioural
model of our own with the LEF's pins, because the kit's fakeregfile model
has other ports and its fakeram models OR their writes. The macros'
Liberty views are typical only, so timing derates them by 10% and every
figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period (ps)
     - setup uncertainty (ps)
     - source
   * - core_clk, 1.4 GHz grade
     - 1.4 GHz
     - 714.3
     - 21.5
     - east edge, from the DAC
   * - core_clk, 1.6 GHz grade
     - 1.6 GHz
     - 625
     - 18.75
     - east edge, from the DAC
   * - mdm_clk
     - 350 MHz
     - 2,857.2
     - 85.8
     - north edge
   * - apb_clk
     - 100 MHz
     - 10,000
     - 300
     - west edge

The block has two speed grades on one layout (section "Release 1.3: a
1.6 GHz speed grade"). The constraints take core_clk's period from
``CORE_CLK_PERIOD``, and its setup uncertainty is 3% of that, rounded up
to a quarter ps. Hold uncertainty is 8 ps on every clock. The three clocks are
asynchronous. The crossings are the descriptor FIFO, the bank handover and
the burst buffer macros (mdm to core), and the APB bridge (apb to core and
back).

Each domain's reset port goes to a reset synchronizer in its own domain
(two DFFASRHQNx1 cells behind ``txf_reset_sync``, asserting at once) and,
through ordinary two-flop synchronizers, to every domain that shares a
crossing with it. Those domains close their ports and their side of the
crossing on their own clock and acknowledge, and only then does the
resetting domain's logic enter reset. We do it this way because an
asynchronous assertion into a running domain can reach the flip-flops of
one handshake in different cycles, for example ``apb_pready`` and
``apb_pslverr`` of one transfer. The minimum reset lengths in the interface
specification cover this handshake and three edges of every clock.

The modes are ``func`` and ``shift``. In shift mode every clock runs at
200 MHz, ``scan_en`` and ``test_mode`` are high, clock gates are open and
reset synchronizers are bypassed. There are 16 chains: one on apb_clk, one
on mdm_clk and 14 on core_clk. No chain mixes clocks or ends on a
synchronizer's first stage.

Port budgets
------------

Port delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay
     - left inside (ps)
   * - ``sym_*``, ``desc_*`` in and out
     - mdm_clk
     - 40%, 1,143 ps
     - 1,714
   * - ``net_time``
     - core_clk
     - 45%, 321 ps (281.3 ps at 1.6 GHz)
     - 393 (343.7)
   * - ``lb_*``
     - core_clk
     - 50%, 357 ps (312.5 ps)
     - 357 (312.5)
   * - ``dac_*``
     - core_clk
     - 45%, 321 ps (281.3 ps)
     - 393 (343.7)
   * - ``apb_*`` in and out
     - apb_clk
     - 50%, 5,000 ps
     - 5,000

The core_clk ports leave under 400 ps (under 350 ps at 1.6 GHz) for a port
buffer, a wire across the edge and a register, less the setup uncertainty
of 21.5 ps (18.75 ps) and 5% OCV.
Every such port is registered next to its pin, and the registers on port
paths of each clock must arrive within 30 ps of that clock's mean.

Timing margins
--------------

Setup is met at SS with 5% OCV and the specification's uncertainty, and
the SRAMs' typical-only views get 10% on top. Hold carries more than the
8 ps uncertainty. When the chip times flat across its hierarchy, hold
inside a block reads several ps worse than it does for the block alone,
because the chip's clock arrives at the block's pins with its own slew
and the port paths see the chip's wires. We therefore keep at least
10 ps of hold at every corner and mode at sign-off.

The flow repairs hold to 5 ps in its own two-corner sessions, which pick
one reference register for each port budget at both corners. Sign-off
times one corner a run and picks the register at that corner, so port
paths can read about 6 ps apart between the two. The routed block is
therefore timed once more as sign-off times it (OpenROAD's extraction and
timer, one mode and corner a session), and every endpoint under 12 ps
there gets a delay cell in the ECO. The final timing step then reads the
block the same way, and its figures equal sign-off's to 0.1 ps.

Setup keeps at least 20.7 ps at SS, release 1.1's margin, which sign-off
holds as a goal since its slack check passes at zero. The routed ECO
repairs setup to 25 ps on its extracted wires, because the hold cells and
the reroute that follow it take a few ps back. With the ECO's earlier
margin of 5 ps, one respun layout came out at +14.0 ps on the half-band
accumulators while the one before it had +21.7 ps.

Floorplan
---------

The core is a 5:1 strip between the modem to the north and the forward
receive chain to the south. The upright coefficient macro is 84.0 um tall,
so the core is at least 312 rows (84.24 um) tall and 421.2 um wide, or
35,482 um2. The macros take 10,674 um2, so at the starting utilization of
62% the strip holds 11,325 um2 of cells. The first synthesis gives the
real cell area, and the floorplan script derives the outline from it.
If the cells need more, the strip grows in both directions at 5:1. If
they need less, the height is set by the macro and the starting
utilization stays below 62%, listed as a miss with its figure.

.. list-table::
   :header-rows: 1

   * - region
     - share of width
     - contents
   * - west
     - about 15%
     - APB slave and bridge, ``net_time`` registers, scheduler, descriptor FIFO, the eight burst buffer macros in two rows of four, modem pins on the north edge above them
   * - lanes
     - about 50%
     - eight lanes in four groups, each coefficient macro beside its own group with its pins toward it
   * - resampler
     - about 15%
     - Farrow stage and both half-bands
   * - east
     - about 20%
     - corrector, LMS engine, the four capture macros flush with the south edge, DAC and loopback pins on the east edge

The coefficient macros stand upright, flush with the south edge, and span
the whole height, so they need halos only to the east and west. The lane
bays join over them on M5 to M7. Each macro input needs about 50 ps of
hold at every corner, and the flow frees the kit's HB delay cells for
hold repair beside the macro pins.

Power grid
----------

Signals and supply share M1 to M7. The grid has M1 and M2 rails, M5 and
M6 straps, and M7 straps that are the block's supply pins. The chip feeds
every M7 strap at its north and south ends only, so all current crosses
the block north-south on M7 and M5, over up to 45 um. The drop budget is
3% of 0.7 V, 21 mV, at the workload's power at the typical corner. We
size the grid for 15 mV to keep a margin for the workload and the
SRAMs' estimated power.

The workload draws 145 mW, of which the SRAMs take 106 mW, their Liberty
power plus 4 mW per fakeram_256x128, 2 mW per fakeram_256x64 and 1.5 mW
per fakeregfile_128x64. The burst buffer's eight register files draw
6.3 mW each, 72 mA together, from a block 42 um wide and 69 um tall at
the west end, at about 16 times the current density of the logic. That
block sets the grid.

For a strip of width ``W`` fed at both ends 90.5 um apart and loaded
between y = 2 and 72 um, the worst drop is ``13.4 um * I * rho / W``,
where ``rho`` is the strip's north-south sheet resistance for one net.
With the block's 75 mA (register files and the cells between them) on
42 um, that is 24 mV per ohm a square. M6 spreads part of the current to
the straps beside the block: the first grid (4.5 ohm a square over the
register files) read 80 mV there against 108 mV for the strip alone, an
effective width of about 55 um. Leaving about 3 mV for the vias and
straps next to the loads, ``rho`` must come to 0.65 ohm a square or less.
M7 alone cannot give that, so the M5 over the SRAMs, where no signal
needs it, carries current in parallel:

.. list-table::
   :header-rows: 1

   * - straps
     - width, pitch of a VDD and VSS pair (um)
     - metal share
     - one net (ohm a square)
   * - M7, everywhere
     - 0.544, 1.28
     - 85%
     - 0.94
   * - M5 over the SRAMs
     - 0.408, 1.008
     - 81%
     - 1.14
   * - M5 elsewhere
     - 0.12, 2.7
     - 9%
     - 10.4
   * - M6, east-west
     - 0.544, 5.76
     - 19%
     - 4.0

0.544 um is the widest M7 and M6 in the kit's width table, and 0.408 um
the widest M5 that the deck allows (at most 0.48 um, and no even multiple
of 24 nm). Over the SRAMs M7 and M5 together give 0.52 ohm a square,
0.56 across the block with the channels, so the block's share is about
10 mV at 55 um. M7 is left to the supply and routes keep to M2 to M6.
Seven M5 pairs on a register file and fifteen on a RAM lie symmetric,
0.70 and 0.85 um inside the long edges, clear of the pins, in either
orientation, and tie every M4 supply bar to every M6 strap.

The M6 pairs every 90 tracks block 21 of them and leave 77% of M6 to the
east-west signals, which use 28% of M6 over the register files. At
8.64 um they would block 16%, but the drop estimate read 1.3 mV more at
the register files. The M5 pitch of 2.7 um puts straps of both nets in
every channel beside an SRAM: at 5.4 um the 6.5 um west channel had VSS
only at its far edge, 4.4 um of rail from the SRAM clock buffers, and
those read 2 to 3 mV more than the register files beside them.

``make ir_estimate`` runs OpenROAD's analyze_power_grid on the routed
block with sign-off's resistances and feed points, the cells at an
activity of 0.02 (41 mW) and the SRAMs at their Liberty and stated power,
and fails above 15 mV. It reads within 4% of sign-off:

.. list-table::
   :header-rows: 1

   * - static drop (mV)
     - first grid
     - this grid
   * - VDD, sign-off
     - 88.1
     - 11.5
   * - VSS, sign-off
     - 98.3
     - 11.7
   * - VDD, flow estimate
     - 85.9
     - 11.1
   * - VSS, flow estimate
     - 96.4
     - 11.2

In both grids the worst point is at the register file
``u_burst_buf.g_mem[5]`` or an SRAM clock buffer in the west channel.
The estimate's uniform activity and SRAM power do not follow the clock
gates of release 1.2, and since then it reads about twice sign-off's
drop, so it now serves to compare grids and outlines read the same way
(checks note, "Estimates and reports").

Clock structure
---------------

core_clk enters at the east edge and clocks 15,250 registers and 16 SRAM
clock pins spread over the whole 436 um of the strip. Two thirds of the
registers sit behind seven clock gates: one for each lane group, one for
the resampler and two in the LMS engine (adaptation and capture). Since
release 1.2, 20 more gates each hold one zone entry of the corrector, and
every SRAM clock pin has a gate of its own. The target is about 300 ps of
insertion delay and at most 22 ps of skew over all sinks, SRAM clock pins
included.

The tree is the tree builder's own, built from the clock port of SLVT
buffers (BUFx4f to BUFx16f), with its skew bounded at 30 ps and its wires
estimated as M5. It runs from a BUFx16f at the clock pin through two
BUFx12f repeaters, the second at about 276 um, and branches from there.
The builder balances the gated branches against the rest. Most registers see ten or
eleven stages, a clock gate counted as one. The upper levels are routed
on M4 to M6 without a non-default rule.

The buffers are SLVT because the insertion delay is a count of stages.
At the slow corner an LVT stage costs 30 to 40 ps, mostly the buffer's own
delay, and covering the strip took eleven or twelve of them, 392 ps in
all. SLVT
stages are faster, and the builder needs fewer of them, so the tree came
to 305 ps with 110 buffers fewer. The 677 clock buffers are under 1% of
the cells, against the limit of 32% in SLVT.

Every SRAM clock pin runs through a clock gate in its wrapper (see
"Release 1.2: power recovery"), and each gate drives a BUFx12f beside its
pin, since an ICGx1 can't drive the pin's 25 fF within the clock slew
limit. Gate and buffer are placed before the tree is built, so the
builder takes each gate with what it drives as a gated branch and hangs
it early by their delay, about 55 ps at the slow corner. The tree step
then moves each SRAM gate, where that helps, to the input net of a tree
buffer near it whose arrival brings its pin nearer the registers' mean at
the slow corner, and gives a gate that stays early a pad buffer ahead of
it. The reach is 30 um on core_clk, because a long stub on a net high in
the tree delays every register below it. Release 1.1 took the SRAM pins
off before the tree and hung each on the input net of a leaf through a
BUFx12f. Hung that way, a gate and its buffer came 25 to 45 ps late
(``runs/2026-12-26_sram_gates_clock.rst``).

After routing, the timing ECO sizes each clock gate, and then each leaf,
whose sinks sit more than 4 ps from their clock's mean at either corner
on the extracted wires, to the size and threshold that bring them nearest.
The LVT gates slow down more at the slow corner than the SLVT buffers, so
a large gated branch came out 11 ps late there before this step.

.. list-table:: core_clk on the final block (layout of commit 7d1591a, ``make check_clocks``)
   :header-rows: 1

   * - corner
     - insertion, mean (ps)
     - skew over all sinks (ps)
     - SRAM pins from the mean (ps)
   * - slow
     - 293.9
     - 16.9
     - up to -3.9
   * - fast
     - 191.2
     - 20.6
     - up to -4.3

A spine along the strip was tried in several forms, with pre-placed
BUFx16f drivers on M6, taps for each region (burst buffer, the four lane
groups with their coefficient SRAMs, resampler, corrector and LMS) and the
builder's trees below them, and none beat the builder's tree. The gated
registers set the limit. Below a gate the builder needs four or five
levels (160 to 205 ps on placement estimates), because each gate's
registers spread over 65 to 174 um, and the gate of the westmost lane
group lies 380 um from the clock pin, four or five spine stages of 35 to
50 ps at the slow corner. The builder also builds every tap below a spine
as a tree of its own and does not balance them against each other. Their
latencies ranged from 92 to 205 ps, and pad buffers that evened them out
on placement estimates left 98 ps of skew at global route, where the
spine's wires came out faster than estimated. Estimating the builder's
whole tree on M6 and M5 and keeping its upper levels on those layers saved
30 ps in LVT but cost about 800 more hold buffers, and nothing in SLVT.

mdm_clk and apb_clk have local trees of SLVT buffers in the west region,
and their SRAM clock pins (the register files' write clocks) are hung in
the same way.

Spare cells
-----------

The base carries spare cells for a later change in the metal and via
layers alone. We sized them from three changes that such an ECO may have
to make:

.. list-table::
   :header-rows: 1

   * - change
     - cells it needs
   * - transmit inhibit bit, read and written over the register bus
     - one core_clk flop, an eight-bit address decode (four NAND2 or NOR2, two of the other kind and one AND2, with inverters for the bits that must be 0), a load mux (AO22), a read-back term into a read-data bit (AO22), an AND2 on the scheduler's release and an AO22 or NOR2 and inverter on its late count, and a buffer for the bus bits
   * - one more status bit read over APB
     - a read-back AO22, and a decode like the one above where no existing decode serves
   * - a gate on a control path in a lane group
     - one AND2, NAND2 or NOR2, sometimes with an inverter

The first change takes one flop and about 13 gates near the scheduler,
and all three together fewer than two clusters' worth. A new register path
can come out short for hold, and a metal-only change has no other way to
delay it, so every cluster also holds an HB1 delay cell. The spare flop's
QN output drives the AND2 directly as the inverted inhibit.

.. list-table:: One cluster
   :header-rows: 1

   * - kind
     - cell
     - per cluster
   * - scan flop
     - SDFHx1
     - 1
   * - inverter
     - INVx1
     - 2
   * - buffer
     - BUFx4f
     - 1
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2 each
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - 1 each
   * - XOR2
     - XOR2x1
     - 1
   * - AO22 (read-back or 2:1 mux)
     - AO22x1
     - 1
   * - AND2
     - AND2x2
     - 1
   * - delay
     - HB1xp67
     - 1
   * - tie
     - TIELOx1
     - 1

The count follows from the spread, not from the changes, which need far
less. ``flow/spare_cells.tcl`` places 64 clusters, 896 spare cells
and 64 tie cells, about 1% of the block's instances. The clusters lie on a
grid of 16 columns and 4 rows at 27.25 um by 21.80 um, so no point of the
core lies more than 17.5 um from a grid point. A grid point on an SRAM or
its halo moves to the nearest free rows at least 2.5 um inside a row's
end. The pitch is half the coefficient SRAMs' pitch, so columns 2, 4, 6
and 8 fall on those SRAMs and their clusters stand just west of them, and
28 clusters move in all. In the layout of commit eaf1752, after global
placement, the farthest standard cell lay 25.9 um from its nearest
cluster. The farthest flop of each
region lay 24.4 um away in the burst buffer, 15.5 to 25.9 um in the lane
groups with their coefficient SRAMs (the first group, east of its SRAM,
is the farthest), 17.4 um in the resampler, 17.2 um in the corrector,
17.5 um in the LMS engine and 18.1 um in the register file.
``build/flow/reports/spare_cells.txt`` lists every cluster.

The spare cells are placed after global placement and before the scan
stitch, on legal sites clear of the taps, the SRAMs, their halos and each
other, and fixed, so that detailed placement moves the ordinary cells off
them. Each one is named ``spare_c<column>_r<row>_<kind><n>`` (for example
``spare_c05_r1_nand2``), and the tie net of a cluster
``spare_c<column>_r<row>_tie``. Every input is tied to the cluster's
TIELO and every output is left open. The gates, the ties and the tie nets
are dont_touch, so that repair leaves them alone, and an ECO must lift it
from a tie net before it moves a pin off it, because the database refuses
a connection to a dont_touch net. The flops stay free of it, because the
tree builder stops at a dont_touch register.

The spare flops follow the scan rules of every other flop. Each is an
SDFHx1 with SE on ``scan_en``, D tied low and CLK on the root net of its
clock port, ungated. The clock is the one that most flops nearer to that
cluster than to any other use after global placement. In the base that
gives 61 on core_clk, 2 on mdm_clk and 1 on apb_clk. The stitch puts them
on the chains of their clock like any other flop, so the core_clk chains
hold 1,090 or 1,091 flops, the mdm_clk chain 444 and the apb_clk chain 90.
The stitch stops the layout on a plain flop outside the synchronizers, a
scan flop off the chains, a chain flop not clocked from its chain's port,
an SE pin off ``scan_en`` or core_clk chains more than one flop apart. A
spare flop serves only a change in its own domain. A
synchronizer can't be built from spares, because its stages must stay
plain flops, so a status bit from another clock needs an existing
synchronizer.

Around most clusters every other register sits behind a clock gate, so
the tree builder gave spare flops leaves of their own with few registers
and long wires. Routed, those wires came out faster than the builder's
estimate. One BUFx12f that drove three spare flops, a lane control bit
and a register bus bit across the first coefficient SRAM arrived up to
11 ps ahead of the registers' mean, which set the skew over all sinks to
22.4 ps at the slow corner. The timing ECO therefore sizes each leaf that
drives a spare flop and at most eight registers, in size and threshold,
to bring its registers nearest their clock's mean on the extracted wires.
In the base that resized 12 leaves.

.. list-table:: The base against release 1.0 (layout of commit eaf1752 with ``make layout THREADS=8``, ``make final_timing``, ``make check_clocks``, ``make check_floorplan`` and ``make check_targets``)
   :header-rows: 1

   * - figure
     - release 1.0
     - base
   * - setup at SS, func and shift (ps)
     - +35.8, +1,948
     - +33.9, +1,950.2
   * - hold at SS, TT and FF, func (ps)
     - 28.3, 18.6, 12.0
     - 30.2, 19.3, 13.0
   * - hold at SS, TT and FF, shift (ps)
     - 30.5, 18.7, 12.0
     - 30.9, 19.3, 13.0
   * - core_clk insertion, mean at SS and FF (ps)
     - 298.5, 196.9
     - 293.4, 193.4
   * - core_clk skew over all sinks at SS and FF (ps)
     - 18.3, 20.9
     - 19.1, 12.5
   * - core_clk sinks
     - 15,266
     - 15,327
   * - utilization, starting and routed
     - 61.7%, 64.4%
     - 62.0%, 64.3%
   * - standard cells, routed
     - 87,706
     - 89,435

The setup figures rest on the SRAMs' typical-only views and are
estimates. The hold figures come from the flow's 13 ps margin, which sits
1 ps above the 12 ps that the block must keep, because a margin of 12 left
11.999 ps at the fast corner in release 1.0.

Release 1.1: the transmit inhibit in metal
------------------------------------------

Release 1.1 added ``TX_CTRL.inhibit`` (interface specification, "Transmit
inhibit") after the base masks were made, so the change was made in the
metal and via layers alone, on the base's spare cells. Release 1.2 makes
every layer again. Its RTL, model, unit tests and testbench carry the
inhibit, and the block is built and signed off from them like release
1.0. The change's own sources left the project with that fold and remain
in commit 8fc7f3d. We keep this account because a next metal change takes
the same path ("Metal changes" below).

The base was built from the committed RTL and flow exactly as for its own
sign-off. The change had two sources of its own under ``eco/``: patches
that make applied to a copy of the RTL, the model, the unit test and the
bench (``build/eco/src``), and the script that edited the base's routed
database. Keeping them apart meant that nothing written for the change
could rebuild a different base under it. To make sure, ``eco/base.txt``
holds the commit of the base's sign-off and the SHA-256 of its final DEF,
and the change's build stopped on any other base.

The patched RTL added one register and changed three next-state functions
in the scheduler. In the base's netlist the register bus fields are flops
that keep their RTL names, but the reset tree, the scheduler's
``ok & drain_ok`` term and the read-data and error flops' old D inputs are
nets that synthesis named freely. ``scripts/eco_map.py`` found those by
their logic function: it evaluates every net in a register's fan-in cone
over all values of the registers and ports it depends on, with the cells'
Liberty functions, and takes the one that equals the wanted function. It
also checks that each flop stores its register rather than its
complement, from the register's reset. The change then mapped onto spare
cells as follows.

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
   * - ``offset == 0x14`` from the address flops' QN outputs
     - four NAND2 and three NOR2
   * - write and read strobes of 0x114
     - three NOR2, two NAND2, two inverters
   * - ``inhibit`` next state, held through reset
     - AOI22 (load or hold) and AND2 with the reset's complement, into a spare SDFHx1 on core_clk
   * - read-back of bit 0
     - NOR2 and AO22 in front of ``rb_rdata[0]``
   * - no error at 0x114
     - inverter and NOR2 in front of ``rb_err``
   * - ``release_open = ok & drain_ok & ~inhibit``
     - AND2 between the ``ok & drain_ok`` net and its two loads

Each gate took the free spare of its kind nearest to the cells it joins.
The spare flop already sat on core_clk's ungated tree and on its scan
chain, so only its D input moved. The 20 gates and the flop came from four
clusters next to the scheduler (``spare_c01_r2``, ``c01_r3``, ``c02_r2`` and
``c02_r3``), and 40 nets changed: the 20 new ones, the inputs that gained a
load, the old D inputs, the flop's QN, the reset copy and the five tie
nets.

On a routed database the router moves neighbouring wires and clock trunks
to make room, whatever their wire type. The change's route
(``flow/eco_route.tcl``) therefore read the patched DEF in a scratch
session in which every other net is special wiring at its exact shapes,
routed the 40 nets alone on M2 to M4, and spliced their wiring back into
the patched DEF. ``scripts/check_eco_wiring.py`` then compared the result
with the base net by net and cell by cell, and passed only when the
changed nets were exactly the listed ones and no cell, fill, pin or
special net changed. Sign-off's ``frozen`` check held the ports, the clock
tree, the placement, the base layers, the pins, the outline and the M7
and V6 shapes to the base.

Every layer from M1 to M6 and from V1 to V5 changed, so the chip had to
remake eleven masks, while M7, V6 and the base layers stayed. M5, M6, V4
and V5 changed only because the reset copy nearest to the scheduler has
16 shapes up there. The route strips a changed net's old wires and routes
it again, and every copy of the reset tree near the scheduler reaches M5
or M6. The only copy wired on M4 and below is the tree's root, 166 um
away, and a long load on it would slow every reset path.

The change's own paths kept at least 88 ps of setup at SS and 46 ps of
hold at FF, against the 10 ps margin that the plan sets for them, without
a spare delay cell. The block's setup and hold stayed as the base had
them.

Release 1.2: power recovery
---------------------------

Release 1.1 drew 145.6 mW on the workload, and 105.9 mW of that was the
SRAMs. The kit's SRAM views charge about 1.345 pJ on every edge of an SRAM
clock pin, whatever the enables, and all 24 clock pins ran free: 3.77 mW
for each of the 16 core_clk pins and 0.94 mW for each of the eight mdm_clk
write pins, 67.8 mW in all. The other 38.1 mW are the stated 36 mW and
2.1 mW of leakage. Most of those edges do nothing. The burst buffer reads
one word every 48 cycles and writes one beat per two symbols, a
coefficient SRAM is read every second cycle only while a burst is in the
filter, and the capture SRAMs are idle unless a capture or an adaptation
runs. The goal for release 1.2 is 80 mW (the specification's limits,
``power_mw``).

Each SRAM clock pin therefore has its own clock gate (``txf_clock_gate``)
in the SRAM's wrapper, enabled by the SRAM's own enable for that port in
the same cycle: ``ce`` for the coefficient and capture SRAMs, ``ren`` and
``wen`` for the burst buffer's read and write ports. The gate latches its
enable while the clock is low, so the gated clock rises exactly on the
edges at which the SRAM is enabled. Our SRAM models do nothing at an edge
without their enable and hold their read data, so no output changes, and
the bench, equivalence and the gate-level runs see the same behaviour.
The test enable is ``scan_en``, as for the other gates. A gate's clock pin
sits about 55 ps ahead of its SRAM pin at the slow corner, so an enable
path has about 600 ps from a register of the same clock. Every core_clk
enable is a register output, and the burst buffer's write enable is a few
gates past its registers on mdm_clk's 2.86 ns period. On the final block
the worst enable path to an SRAM gate had 314.8 ps of setup at SS and the
worst zone gate enable 126.5 ps on the first respun layout (the flow's
final session, commit 7d1591a).

With the gates alone the block would come to about 82 mW, and the logic's
39.7 mW would be the larger share. The largest part of it that does
nothing most of the time is the corrector's zone table: 20 entries of 96
bits in flip-flops, written only on a commit and clocked in every cycle,
about 1,900 registers that drew 3.2 mW in release 1.1. Each entry now has a gate
of its own, opened by a copy into that entry or by the core reset, which
also opens it so the entries see their synchronous reset.

.. list-table:: Power on the workload (sign-off ``power``)
   :header-rows: 1

   * - figure (mW)
     - release 1.1
     - release 1.2
   * - total
     - 145.6
     - 77.3
   * - SRAMs, with the stated 36 mW
     - 105.9
     - 42.2
   * - clock tree and gates
     - 8.1
     - 6.6
   * - registers
     - 20.4
     - 17.1
   * - combinational logic
     - 11.2
     - 11.5
   * - leakage (within the above)
     - 2.2
     - 2.3

Both columns are the release runs' figures (``runs/`` has the records
and the breakdowns). They rest on the SRAMs' typical-only views and
stated power, so they are estimates. The respun block keeps release 1.1's pins, ports, registers,
outline and spare cells, and the bars it held: setup of at least 20.7 ps
at SS, hold of at least 12 ps at every corner in both modes, core_clk
skew of at most 22 ps over all sinks, SRAM pins included, and the static
drop under 3% per rail, which falls with the power.

Release 1.3: a 1.6 GHz speed grade
----------------------------------

The next DAC samples at 1.6 GS/s, so the block has a second speed grade
with core_clk at 625 ps. Both grades are the same RTL, netlist, layout
and hand-off views, signed off once each: the specification's 1.4 GHz
grade with ``signoff/txf.toml`` and the 1.6 GHz grade with
``signoff/txf_1600.toml``, which includes its own locked limits and names
``design_1600.json``, so that the bench and the gate-level runs use 625 ps.
Every rate of the data path counts core_clk cycles, so at 1.6 GHz the
filter takes a symbol every 24 cycles (66.7 Msym/s), the Farrow stage
runs at 400 MS/s and the DAC gets a sample a cycle. mdm_clk and apb_clk do
not change. The ports, registers, the release-to-DAC latency of 73 cycles,
the LMS loop of eight cycles, the pins of release 1.1, the outline, the
spare cells and the 44 clock gates of release 1.2 all stay. Figures that
count core_clk cycles across a crossing or give a time in ns differ
between the grades, and the interface specification gives both.

.. list-table::
   :header-rows: 1

   * - grade
     - core_clk
     - setup uncertainty
     - configuration
     - power goal on the workload
   * - 1.4 GHz
     - 714.3 ps
     - 21.5 ps
     - ``signoff/txf.toml``
     - 80 mW
   * - 1.6 GHz
     - 625 ps
     - 18.75 ps
     - ``signoff/txf_1600.toml``
     - 86 mW

The power goal of the faster grade is the 80 mW of the slower one with its
switching share scaled by 1.6/1.4. The macros' stated 36 mW and the
leakage do not scale.

**Budget.** Release 1.2's worst setup path at SS used 714.3 - 21.5 -
27.3 = 665.5 ps. At 1.6 GHz a path must fit 625 - 18.75 = 606.25 ps, and
the grade keeps at least +5 ps at SS as a goal, so the worst register path
had to become 64.25 ps faster, and every register endpoint under +91.55 ps
at 1.4 GHz missed that goal at first. Port budgets stay shares of the
period (port budgets table above), and the bounds on the crossings and on
the reset ports are one period of the fastest clock, so they tighten to
625 ps as well. Release 1.2's block timed at 625 ps is in
``runs/2026-12-26_grade_1600_measure.rst``.

**Closure.** The layout is closed against the faster grade: the flow sets
``CORE_CLK_PERIOD`` to 625 ps, and each grade's sign-off sets its own.
Synthesis aims at 625 ps with its usual margin, and that alone closed the
block with about 20 ps to spare after the routed ECO, which repairs setup
to 25 ps. LVT stays the base. The route stage stops when SLVT exceeds 30%
of the cells, which leaves the routed ECO room under the specification's
32%, and the layout holds 17.5% there. No RTL change was needed, so the
release decision, the LMS loop and the one-cycle accumulate are exactly
those of release 1.2. Each reset synchronizer is now held beside its reset
pin while the placer runs, with the first register of its domain, and the
reset controller's mdm_clk and apb_clk registers beside their own domain's
pin. Without that the core synchronizer sat at the west end, 400 um from
its pin, and the port's wire took 410 ps of its 625 ps bound. Holding the
core synchronizer alone pulled the other domains' handshake registers
east and stretched their clock trees across the strip. The runs are in
``runs/2026-12-26_grade_1600_closure.rst``.

Release 2.0: a compact outline
------------------------------

A second chip, a single-chip terminal, takes the same filter in a slot of
2:1, width to height, whose area is 10% smaller than the strip's. The
strip stays in production for the current chip, so the tree builds both
outlines from the same RTL, the same synthesized netlist and the same
locked bench, each at both speed grades. The edges keep their roles:
modem links north, APB, network time and scan west, DAC output and
loopback east, no pins south. The ports, registers, cycle behaviour, the
16 SRAMs and their 44 clock gates, the 64 spare clusters and the reset
synchronizers at their pins are release 1.3's; the scan chains are
stitched again from the compact placement.

.. list-table::
   :header-rows: 1

   * - outline
     - core
     - die
     - utilization at the start
     - configurations
   * - strip
     - 436.050 x 87.210 um, 5.0:1
     - 440.370 x 91.530 um, 40,307 um2
     - 62.5%
     - ``signoff/txf.toml``, ``signoff/txf_1600.toml``
   * - compact
     - 260.280 x 129.870 um, 2.004:1
     - 264.600 x 134.190 um, 35,507 um2 (goal at most 36,276)
     - 70.3%
     - ``signoff/txf_compact.toml``, ``signoff/txf_compact_1600.toml``

**Two outlines in one tree.** Every number in which the outlines differ
lives in one file per outline, ``flow/outline_strip.tcl`` and
``flow/outline_compact.tcl``: rows, sites and margin, the regions, the
SRAM places and halos, the pin table, the grid's strap widths and
pitches, the spare grid, the starting utilization and the floorplan
check's aspect and height. The make variable ``OUTLINE`` (``strip``, the
default, or ``compact``) selects the file, and with it the layout, stamp,
hand-off, check and sign-off folders (``build/flow_compact``,
``build/stamps_compact``, ``build/handoff_compact``,
``build/checks_compact``, ``build/signoff/txf_compact*``), so building
one outline never rebuilds or overwrites the other. The strip's folders
keep their names, and its final DEF stays release 1.3's byte for byte,
which CI checks against the checksum in ``eco/base.txt``. Synthesis is
shared: both outlines lay out ``build/synth/txf.v``.

**Floorplan.** The core holds the synthesized cells with scan (13,089.5
um2) and the SRAMs (10,674.0 um2) at 70.3%, 0.3 points over the bar, so
that no count of tie or spare cells can take the start under 70%. The
target check counts the placed block's cells that came from the
netlist, at their placed sizes, and reads 70.24%, 0.24 points over the
bar. The
regions are sized from their units' cells and SRAMs (DR-27), not from
the strip's shares of the width: the west region is the burst buffer's
two rows of four register files with their pin channels (51 um), under
the modem pins; the lanes start at the register files' east side and take
115 um in four groups of 28.75 um, each with its coefficient SRAM upright
and flush south at the group's west end, pins facing the group, so that
the delay line, the cascade and the register bus pass north of the SRAMs
in cell rows; the resampler and the east units take the remaining 94 um,
with the four capture SRAMs in a row in the south-east corner, which
leaves them 88 um of full rows above. The SRAMs keep the strip's 1.08 um
halo beside their pin edges and get four rows (1.08 um) beyond their
short edges, since the coefficient SRAMs no longer span the core. The
pin plan (``flow/pins_compact.tsv``) is written by
``scripts/pin_plan.py`` from the strip's table: the north pins keep
their places along the edge, and the west and east pins keep their order
and relative places, scaled by the ratio of the die heights onto the M4
pitch. Applied to the strip's own outline, the script gives the strip's
pins back unchanged. The 64 spare clusters stand on an 8 x 8 grid.

**Grid and feed points.** The compact grid keeps the strip's pattern:
M7 all supply, M6 pairs every 5.76 um and M5 pairs every 2.7 um. The
review's estimate of 15.3 mV scaled the strip's whole drop by the square
of the strap length, but in both outlines the worst drop lies over the
burst buffer's register files in the west region, which change little
between them (DR-28). On the first compact placement with its trees, the
flow's drop estimate read 18.3 mV against the strip's 13.8 mV read the
same way, where sign-off had read the strip at 6.24 mV, so the compact
came to about 8.3 mV, well inside the 15 mV design share, and no strap
was widened or added. Sign-off then read the first routed compact block
at 7.22 mV (VDD) and 7.37 mV (VSS) at 1.6 GHz. The feed points are
written from the compact's own final DEF into
``signoff/txf_compact_power.toml``, which only the compact
configurations include, and an own check holds each outline's feed file
to its DEF.

**Clocks.** core_clk enters on the east edge; the tree builder's tree,
the SRAM clock gates and the routed ECO's balancing are the strip's.
mdm_clk and apb_clk keep local trees in the west region. The compact's
core_clk insertion is 266.1 ps at SS on release 2.1's layout (272.7 ps
on release 2.0's), 44 ps under the strip's but over the 220 to 260 ps
that the plan expected from the shorter distances: the tree builder's
depth follows the 15,330 sinks more than the distance. Skew over all
sinks with the SRAM clock pins is 17.7 ps at SS and 14.7 ps at FF, within
the 22 ps bar.

**Closure.** The compact layout is closed at 625 ps with the strip's
flow and levers: the same netlist, SLVT only where the repair puts it (at
most 30% at the route stage) and the routed ECO with its margins. The
first layout closed: setup +25.4 ps at SS at 625 ps, hold +27.2 / +18.9 /
+12.9 ps at SS / TT / FF, 9.5% SLVT at the route stage against the
strip's 17.5%, and every unit's worst path as good as the strip's or
better; the shorter wires left the repair less to do. The runs are in
``runs/2026-12-26_compact_closure.rst``.

Metal changes
-------------

Release 1.2's base keeps the 64 spare clusters, so a later change of
function can again be made in the metal and via layers alone. It takes
release 1.1's path, with files of its own in place of the inhibit's:

#. Once the base's ``make signoff`` has passed, its commit and the
   SHA-256 of its final DEF are recorded in ``eco/base.txt``. Every step
   below refuses another base.
#. The change of function is written as patches in ``eco/`` against the
   RTL, the model, the unit tests and the testbench, which make applies
   to a copy of the sources, and as a script in ``eco/`` that edits the
   base's routed database on spare cells.
#. The nets that synthesis named freely are found by their logic function
   with ``scripts/eco_map.py``, from a description file of the change's
   signals and wanted functions.
#. The changed nets are routed alone with every other net held, and the
   wiring check holds the result to the base.
#. The changed block is signed off with a configuration of its own, whose
   ``[frozen]`` table holds it to the base, and with the own checks, the
   base's checksum and the wiring check among them.

The commands and file formats are in "Metal ECO route", section "Metal
changes".

Budgets
-------

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 8 lanes
     - flip-flops
   * - mask filter lanes
     - 36,000
     - 6,000
   * - coefficient store and fetch
     - 2,500
     - 600
   * - resampler
     - 12,000
     - 2,000
   * - corrector
     - 8,000
     - 2,200
   * - LMS engine
     - 8,000
     - 1,200
   * - burst buffer and scheduler
     - 4,000
     - 700
   * - register file and bus
     - 5,000
     - 1,200
   * - clock gates, synchronizers
     - 1,000
     - 200
   * - total before buffering
     - 76,500
     - 14,100

Placement adds hold cells at about 1,500 macro inputs, hold buffers on
scan shift paths and the clock tree, about 10,000 more instances, for
about 95,000 placed instances. The synthesized counts are recorded in
runs/.

The tightest paths at the slow corner are the lane accumulate with
saturation, the coefficient macro's clock-to-output (218 ps plus 10%)
into the lane registers, the LMS loop, and the port paths at each end of
the strip. LVT is the base, and SLVT goes only onto paths that need it,
at most 32% of cells.
