Vacaville-TXF interface specification
=====================================

This is what the block does as seen at its ports and registers. The
reference model (``model/``) and the testbench are written from it, and
every number that verification needs is given here once. Figures are for
``LANES = 8`` unless a formula is given. The two speed grades, with
core_clk at 1.4 GHz and at 1.6 GHz, have the same ports and registers.

Notation
--------

``sat_n(v)`` clamps ``v`` to ``[-2^(n-1), 2^(n-1)-1]``. ``v >>> s`` is an
arithmetic shift right, which rounds toward minus infinity. All samples
are two's complement. A cycle is a core_clk cycle unless another clock is
named. ``S = 192 / LANES`` is the slot length in cycles (24), ``T = 48 /
LANES`` the taps per lane (6) and ``G = LANES / 4`` the lanes per
coefficient macro (2).

Clocks
------

The three clocks are asynchronous to each other. mdm_clk runs at 350 MHz
and apb_clk at 100 MHz. core_clk, the DAC sample clock, runs at one of two
speed grades, which share the RTL, the netlist, the layout and the
hand-off views and differ only in the period they are timed and simulated
at.

.. list-table::
   :header-rows: 1

   * - grade
     - core_clk period (ps)
     - setup uncertainty (ps)
     - sign-off configuration
     - power goal (mW)
   * - 1.4 GHz
     - 714.3
     - 21.5
     - ``signoff/txf.toml``
     - 80
   * - 1.6 GHz
     - 625
     - 18.75
     - ``signoff/txf_1600.toml``
     - 86

Every rate of the data path is a count of core_clk cycles, so it follows
the grade.

.. list-table::
   :header-rows: 1

   * - samples
     - cycles each
     - 1.4 GHz
     - 1.6 GHz
   * - symbols into the mask filter
     - ``S`` (24)
     - 58.3 Msym/s
     - 66.7 Msym/s
   * - gain stage output ``a``
     - 6
     - 233.3 MS/s
     - 266.7 MS/s
   * - Farrow output ``f``
     - 4
     - 350 MS/s
     - 400 MS/s
   * - HB1 output ``g``
     - 2
     - 700 MS/s
     - 800 MS/s
   * - HB2 output ``d`` and DAC samples
     - 1
     - 1.4 GS/s
     - 1.6 GS/s

Ports, registers and every figure that counts core_clk cycles alone, such
as the release-to-DAC latency, the slots and drain and the LMS update
delay, are the same at both grades. A figure that counts core_clk cycles
across a clock crossing, or gives a time in ns, is given for each grade
where it appears.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``sym_tdata[63:0]``, ``sym_tvalid``, ``sym_tlast``
     - in
     - mdm_clk
     - AXI4-Stream symbol beats, two symbols a beat
   * - ``sym_tready``
     - out
     - mdm_clk
     - beat accepted when ``sym_tvalid`` and ``sym_tready`` are high at an edge
   * - ``desc_data[63:0]``, ``desc_valid``
     - in
     - mdm_clk
     - burst descriptor
   * - ``desc_ready``
     - out
     - mdm_clk
     - descriptor accepted when ``desc_valid`` and ``desc_ready`` are high
   * - ``net_time[31:0]``
     - in
     - core_clk
     - network time, expected to count up by one each cycle
   * - ``dac_i[13:0]``, ``dac_q[13:0]``
     - out
     - core_clk
     - one complex sample each cycle, zero outside bursts
   * - ``dac_burst``
     - out
     - core_clk
     - high exactly for the samples of a burst
   * - ``lb_i[13:0]``, ``lb_q[13:0]``, ``lb_valid``
     - in
     - core_clk
     - loopback samples, ``lb_valid`` high every second cycle
   * - ``apb_*``
     - in/out
     - apb_clk
     - APB4 slave (``apb_pprot`` is ignored)
   * - ``core_rst_n``, ``mdm_rst_n``, ``apb_rst_n``
     - in
     - none
     - active-low resets of the three domains, asynchronous
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in/out
     - any
     - scan; both low in functional mode

Symbol beat
~~~~~~~~~~~

A beat carries symbol ``2b`` in its low half and symbol ``2b+1`` in its
high half. Unused bits are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[11:0]``
     - I of the first symbol
   * - ``[27:16]``
     - Q of the first symbol
   * - ``[43:32]``
     - I of the second symbol
   * - ``[59:48]``
     - Q of the second symbol

A burst of ``N`` symbols is ``ceil(N/2)`` beats, with ``sym_tlast`` on the
last. For odd ``N`` the second symbol of the last beat is ignored.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - valid range
   * - ``[31:0]``
     - start time
     - any
   * - ``[42:32]``
     - length ``N`` in symbols
     - 1 to 1,024
   * - ``[47:43]``
     - coefficient set
     - 0 to 19, and loaded since the last core reset
   * - ``[52:48]``
     - carrier zone
     - 0 to 19
   * - ``[63:53]``
     - gain, unsigned, 1,024 is unity
     - any

The k-th descriptor pairs with the k-th stream burst. A descriptor with a
field out of range, a set that is not valid, or a length that differs
from its stream burst (``ceil(N/2)`` beats up to ``sym_tlast``, or more
than 512 beats without ``sym_tlast``) is rejected with its symbols: it is
not transmitted, ``INVALID_COUNT`` counts it and ``SCHED_EVENTS.invalid``
is set.

Burst timing
------------

Release
~~~~~~~

The head burst is released at its start edge, the edge at which
``net_time`` sampled at the port equals its start time, provided that its
stream burst has fully arrived, the previous burst's drain has ended and the transmit inhibit
(``TX_CTRL.inhibit``) is 0 for that edge. If any of these is missing at
that edge, or the start time is already past (``start - net_time``, as a
signed 32-bit number, is negative) when the descriptor reaches the head,
the burst is late. A late burst is dropped with its symbols,
``LATE_COUNT`` counts it and ``SCHED_EVENTS.late`` is set.

A descriptor is judged in this order. It is late on arrival if its start
time is already past at the edge at which it reaches the head, its
arrival edge (a start time equal to that edge's ``net_time`` is released,
not late). It is rejected as soon as its fields are out of range or its
set is not valid, and once its stream burst is complete with another
length. Otherwise it is released, or found late, at its start time. An
overlong stream burst ends at its ``sym_tlast``, and the next stream
burst starts with the following beat.

A rejected or late head is dropped at the edge at which it is judged, or
at the edge from which its stream burst counts as arrived (*Arrival*) if
that is later. This is its drop edge. A head found late at its start
edge is judged there. A head that is late on arrival or rejected is
judged at the edge after its arrival edge, or at the arrival edge itself
when its start time equals that edge's ``net_time``. Like a release, the
drop of edge ``F`` is decided in the cycle after edge ``F + 1``, and it
hands the burst's bank and macros back to the modem side.

The next descriptor, if it has been taken by then, reaches the head at
the edge after the later of the old head's drop edge and the edge after
its arrival edge. With the old head's stream burst there, the descriptor
after a head that waited and was found late at its start edge can
therefore be released from the edge after that start edge on, and the
descriptor after a head that was late on arrival, or rejected for a
field or its set, from the second edge after that head's arrival edge.

While the head waits, six descriptors, the head among them, are taken,
and ``desc_ready`` then stays low until the head leaves. Depending on the
phase of the clocks, ``desc_ready`` can also be low for a single mdm_clk
cycle after the fourth.

Arrival
~~~~~~~

Descriptors and stream bursts cross from mdm_clk to core_clk. Number the
core_clk edges after the mdm_clk edge that accepts a descriptor, or the
last beat (``sym_tlast``) of a stream burst, from 1. A descriptor reaches
the head of an empty queue at edge ``j + 3``, which is its arrival edge,
and a stream burst counts as arrived for the releases from edge ``j' +
2`` on.

.. list-table::
   :header-rows: 1

   * - stage
     - descriptor
     - stream burst
   * - modem side, FIFO write pointer or the bank's done toggle
     - the accepting edge (mdm_clk)
     - the next mdm_clk edge
   * - synchronizer, first flop
     - core_clk edge ``j``, 1 or 2
     - ``j'``, the first or second core_clk edge after that mdm_clk edge
   * - synchronizer, second flop
     - ``j + 1``
     - ``j' + 1``
   * - FIFO fill, or the bank's burst information
     - ``j + 2``
     - ``j' + 2``
   * - prefetch slot, or burst complete in the scheduler
     - ``j + 3``
     - ``j' + 3``

As in *Transmit inhibit*, each synchronizer samples a value at its first
edge when the value settles before it and at the second edge otherwise,
because the crossing is constrained to one core_clk period. The release
of edge ``k`` is decided in the cycle after edge ``k + 1``, from a start
time compare against a descriptor loaded at edge ``k`` at the latest and
from a burst completed at edge ``k + 1`` at the latest. This gives ``k >=
j + 3`` and ``k >= j' + 2``. One mdm_clk cycle (2.857 ns) holds 4.0
core_clk cycles at 1.4 GHz and 4.57 at 1.6 GHz, which sets the latest
``j'``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 GHz
     - 1.6 GHz
   * - core_clk edges in the mdm_clk cycle after the last beat
     - 4
     - 4 or 5
   * - arrival edge of a descriptor, at the latest
     - edge 5
     - edge 5
   * - ``j'`` of a last beat, at the latest
     - edge 6
     - edge 7
   * - first release edge of a stream burst, at the latest
     - edge 8
     - edge 9
   * - accept the descriptor at least
     - 5 cycles (3.6 ns) before the start edge
     - 5 cycles (3.1 ns) before the start edge
   * - accept the last beat at least
     - 8 cycles (5.7 ns) before the start edge
     - 9 cycles (5.6 ns) before the start edge

These hold when no earlier descriptor or stream burst is still waiting.
A burst whose descriptor arrives after its start edge is late on
arrival, and one whose stream burst has not arrived at its start edge is
late.

Stream burst ``k`` is written into bank ``k mod 2``, from its first
macro up. A beat goes into a macro that burst ``k - 2`` used only once
burst ``k - 2`` has handed that macro back, and the last beat only once
burst ``k - 2`` has also handed back the bank. Until then the port holds
up to two beats, and ``sym_tready`` is low while both entries are full.
A dropped burst hands back its bank and every macro that it used at its
drop edge (*Release*). A released burst hands back its bank at its
release edge ``R`` and each macro at edge ``R + 2Sw + 1``, where ``w``
is the last word that it used in that macro (word ``w`` holds symbols
``2w`` and ``2w + 1``, and a macro holds 128 words). Let ``F`` be the
latest hand-back edge that the last beat of burst ``k``, or the beat
ahead of it in the port, waits for. Burst ``k`` then counts as arrived
for the releases from edge ``F + 22`` at 1.4 GHz and ``F + 25`` at 1.6
GHz at the latest, or from the edge that the table above gives for its
last beat if that is later.

The hand-back of edge ``F`` toggles its register at edge ``F + 2``, and
the first flop of the modem side's synchronizer samples it less than one
mdm_clk cycle and one core_clk cycle later. The waiting beat is written
two mdm_clk edges after that sample, and the last beat, if it waited
behind it, at the edge after. The done toggle of that edge crosses back
as in the table, so ``j' < F + 2 + 3 + 4 * 2857.1 / P`` for a core_clk
period of ``P`` ps. At 1.4 GHz this gives ``j' <= F + 20`` and at 1.6
GHz ``j' <= F + 23``, and the first release two edges later.

For example, take the bursts ``C``, ``A`` and ``B`` in that order, with
``B`` in the bank of ``C`` and both beats of ``B`` waiting in the port.
``C`` is found late at its start edge ``k``, which is its drop edge,
``A`` is rejected at ``k + 2`` and ``B`` reaches the head at ``k + 3``.
``B`` is released for every start from ``k + 22`` on at 1.4 GHz and
from ``k + 25`` on at 1.6 GHz, and it can be late for an earlier start,
depending on the phase of the clocks.

Transmit inhibit
~~~~~~~~~~~~~~~~

A VSAT terminal must stop transmitting when the hub tells it to, or when
it loses the forward link. Software does this with ``TX_CTRL.inhibit``.
While it is 1 no burst is released. A head burst
whose release edge comes while inhibit is 1 is late, and it is dropped
with its symbols, counted in ``LATE_COUNT`` and flagged in
``SCHED_EVENTS.late`` like any other late burst. A burst released earlier
runs to the end of its drain and is exact. Descriptors and stream bursts
are still accepted, and every head is judged in the usual order. Once
inhibit is cleared, the next head whose start time is still ahead is
released as before.

A write to ``TX_CTRL`` takes effect a fixed number of core_clk edges
after its APB transfer, give or take one. Number the core_clk edges after
the transfer's setup edge (the apb_clk edge that samples ``apb_psel``
high and ``apb_penable`` low) from 1, and let ``k`` be a head's release
edge as defined above. The release decided at edge ``k`` sees the new
value for ``k >= 5`` and the old value for ``k <= 3``. At ``k = 4`` it
can see either, depending on the phase of the two clocks.

The window follows from the registers that the write passes through.

.. list-table::
   :header-rows: 1

   * - stage
     - loaded at
   * - APB side of the bridge: request toggle and write data
     - the setup edge (apb_clk)
   * - synchronizer, first flop
     - core_clk edge ``j``, 1 or 2
   * - synchronizer, second flop
     - ``j + 1``
   * - core side of the bridge: bus request and data
     - ``j + 2``
   * - register bus, first stage
     - ``j + 3``
   * - ``TX_CTRL.inhibit`` in the scheduler
     - ``j + 4``
   * - ``net_time`` port register
     - ``k``
   * - start time compare
     - ``k + 1``
   * - release (or late) from the compare and ``TX_CTRL``
     - ``k + 2``

``j`` is the first core_clk edge that samples the toggle. The crossing
is constrained to one core_clk period, so this is edge 1 when the toggle
settles before it and edge 2 when edge 1 comes too soon after the setup
edge. Near the boundary the synchronizer can resolve either way. The
release of edge ``k`` is decided in the cycle after edge ``k + 1``, so it
sees the new value when ``j + 4 <= k + 1``, that is for ``k >= j + 3``.
With ``j`` of 1 or 2 this gives the window above.

The window is the same at both grades. ``j`` depends only on where the
first core_clk edges fall after the setup edge, the crossing's bound is
one period of the grade's own core_clk, and every later stage counts
core_clk edges, so nothing in it depends on the ratio of the two clocks.

The shortest inhibit that APB allows is a write of 1 followed at once by
a write of 0. A transfer to the scheduler page has three wait states at
both grades (*Access timing*), so it completes at the fourth apb_clk edge
after its setup edge, and the second setup edge is five apb_clk cycles
(50 ns) after the first. This is ``M`` core_clk cycles at the nominal
ratio of the clocks (10 ns / 0.7143 ns = 14 at 1.4 GHz and 10 ns / 0.625
ns = 16 at 1.6 GHz, so ``M`` is 70 and 80). With ``j1`` and ``j2`` the
two writes' ``j``, inhibit is 1 for ``M + j2 - j1`` cycles, exactly ``M``
when both writes cross alike. Counted from the first setup edge, the
window gives the first write to the releases from edge ``j1 + 3`` on and
the second to those from edge ``M + j2 + 3`` on, so the releases at edges
``j1 + 3`` to ``M + j2 + 2`` are inhibited.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 GHz
     - 1.6 GHz
   * - second setup edge after the first, ``M``
     - 70 cycles
     - 80 cycles
   * - inhibit, ``M + j2 - j1``
     - 69 to 71 cycles
     - 79 to 81 cycles
   * - releases inhibited in every case
     - edges 5 to 73
     - edges 5 to 83
   * - releases that can be inhibited
     - edges 4 and 74
     - edges 4 and 84
   * - nearest releases that are never inhibited
     - edges 3 and 75
     - edges 3 and 85

Slots and drain
~~~~~~~~~~~~~~~

From the release the burst occupies ``N + D`` slots of ``S`` cycles, with
``D = 52``. Its symbols enter the mask filter in slots 0 to ``N-1`` and
zeros in the ``D`` drain slots. The next burst can be released at the
earliest ``(N + D) * S`` cycles after this one. Slots outside bursts carry
zeros.

DAC latency
~~~~~~~~~~~

Sample ``m`` of a burst appears on ``dac_i``/``dac_q`` in cycle ``R + L +
m``, where ``R`` is the release edge and ``L`` is the release-to-DAC
latency. ``dac_burst`` is first sampled high at the ``L``-th edge after
the edge that samples ``net_time`` equal to the start time. ``dac_burst``
is high for ``0 <= m < (N + D) * S``. Outside bursts ``dac_i``, ``dac_q``
and ``dac_burst`` are zero.

``L = LANES + 3T + 47``, the same at both grades. From the release edge it
takes 5 cycles to the first slot strobe, ``LANES + T + 12`` through the
mask filter, ``2T + 23`` through the resampler and 6 through the
corrector to the DAC port register, and ``dac_burst`` is sampled at the
edge after that register is loaded.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - 4
     - 8
     - 12
   * - ``L`` (cycles)
     - 87
     - 73
     - 71

Signal chain
------------

The chain is defined on sample sequences indexed from the burst's
release. Every sequence is zero at negative indices. The output depends
only on the burst's symbols, set, zone entry and gain.

Symbols
~~~~~~~

``s[j]`` is symbol ``j`` (12-bit complex) for ``0 <= j < N`` and zero
otherwise.

Mask filter
~~~~~~~~~~~

``h[p][k]`` is the complex coefficient of phase ``p`` (0 to 3) and tap
``k`` (0 to 47), 16-bit I and 16-bit Q, 1.0 being 32,768. Tap ``k`` of
slot ``j`` holds ``x_k = s[j-k]``.

The product of tap ``k`` is::

    pI = (xI*hI - xQ*hQ) >>> 6
    pQ = (xI*hQ + xQ*hI) >>> 6

Lane ``l`` owns taps ``l*T`` to ``l*T + T - 1``. Its partial sum for phase
``p`` starts at zero and adds the products of its taps in increasing
``k``, each addition saturated with ``sat_24`` (I and Q separately). The
cascade adds the partial sums in lane order: ``c_0`` is lane 0's partial
and ``c_l = sat_24(c_(l-1) + partial_l)``. The phase sum is
``y = c_(LANES-1)``.

The gain stage gives::

    a[4j + p] = sat_16((y * gain) >>> 16)

with ``gain`` the descriptor's 11-bit unsigned gain.

Farrow stage
~~~~~~~~~~~~

Output ``f[m]`` takes ``n = floor(m * LANES / 12)`` and ``t = (m * LANES)
mod 12`` and interpolates ``a`` at ``n + t/12`` with a cubic Lagrange
polynomial through ``a[n-1]`` to ``a[n+2]``. With ``x_-1 .. x_2`` those
four samples (I and Q separately)::

    b3 = -x_-1 + 3*x_0 - 3*x_1 + x_2
    b2 = 3*x_-1 - 6*x_0 + 3*x_1
    b1 = -2*x_-1 - 3*x_0 + 6*x_1 - x_2
    b0 = 6*x_0
    h2 = 12*b2 + t*b3
    h1 = 144*b1 + t*h2
    h0 = 1728*b0 + t*h1
    f  = sat_16((h0 * 103564 + 2^29) >>> 30)

These are exact integers. 103,564 is ``2^30 / 10,368`` rounded, and at
``t = 0`` the output equals ``x_0``.

Half-bands
~~~~~~~~~~

Each half-band interpolates by 2. With input ``u`` and its ``U`` odd-branch
coefficients ``C_i`` (HB1: 10090, -2546, 837, -206, 17, so ``U = 5``;
HB2: 9562, -1447, 77, so ``U = 3``)::

    z[2n]   = u[n - U]
    z[2n+1] = sat_16((sum_i C_i * (u[n-U-i] + u[n-U+1+i])) >>> 14)

HB1 takes ``f`` and gives ``g``. HB2 takes ``g`` and gives ``d``.

Corrector
~~~~~~~~~

Zone ``z`` holds ``m00, m01, m10, m11`` (16-bit, 16,384 is 1.0) and
``dcI, dcQ`` (16-bit, in DAC steps)::

    oI = sat_14(((m00*dI + m01*dQ) >>> 16) + dcI)
    oQ = sat_14(((m10*dI + m11*dQ) >>> 16) + dcQ)

The DAC sample ``m`` of the burst is ``o`` computed from ``d[m]`` with the
burst's zone, for ``0 <= m < (N + D) * S``. After a core reset every zone
holds the identity (``m00 = m11 = 16384``, the rest 0).

Flags
~~~~~

Each stage carries a burst flag and the zone by index, not by delay:
``a[i]`` belongs to the burst for ``i < 4 (N + D)``, ``f[m]`` when ``a[n]``
does, ``g[2n]`` and ``g[2n+1]`` when ``f[n]`` does, and so on. The burst's
samples at the DAC are therefore exactly ``0 <= m < (N + D) * S``.

Coefficient store
-----------------

A set is 192 complex coefficients. The four macros each hold 12 words of
every set, in one of 21 slots (words ``12*slot`` to ``12*slot + 11``). A
20-entry map gives each set its slot, and the remaining slot is the spare.
After a core reset set ``s`` maps to slot ``s``, slot 20 is spare and no set
is valid.

Coefficient ``h[p][k]`` lies in lane ``l = floor(k / T)``, at op ``i = p*T +
(k mod T)``. Its macro is ``floor(l / G)``, and with ``g = l mod G`` and
``n = i*G + g`` its word is ``floor(n / 4)`` and its position ``c = n mod
4``: bits ``[32c+15 : 32c]`` hold I and ``[32c+31 : 32c+16]`` hold Q.

Loading a set: write ``COEF_DATA0`` to ``COEF_DATA3`` (positions 0 to 3),
then ``COEF_WRITE`` with the macro and word, which writes the 128-bit word
into the spare slot. After all 48 words (four macros, 12 words) write
``COEF_COMMIT`` with the set. The commit swaps the set's map entry with
the spare at the first cycle in which no burst with that set is playing
or draining. A burst released in that same cycle does not hold the commit
back, and it uses the new set. The set is valid from then on.

Each ``COEF_WRITE`` writes the holding word as it stood at that write.
The word write is done within a few cycles, before the next APB access
can reach the store, so every later access finds it done (``COEF_STATUS``
bit 1 is 0) and a commit never waits for it. While a commit is pending,
writes to ``COEF_DATA*``, ``COEF_WRITE`` and ``COEF_COMMIT`` end with
PSLVERR and change nothing.

Corrector zones
---------------

APB writes a zone through its own staging entry (``ZONE_SEL``,
``ZONE_M0``, ``ZONE_M1``, ``ZONE_DC``) and ``ZONE_COMMIT`` copies it whole.
The LMS engine has a staging entry of its own. One arbiter applies the
pending copies. A copy to zone ``z`` applies in a cycle in which the
sample entering the corrector is not a later sample of a burst of zone
``z`` (it is outside bursts, of another zone, or the first sample of a
burst), so that a burst uses one entry throughout. If both copies can
apply in the same cycle, the APB copy goes first and the LMS copy follows
in the next eligible cycle. While the APB copy is pending, writes to
``ZONE_SEL``, ``ZONE_M0``, ``ZONE_M1``, ``ZONE_DC`` and ``ZONE_COMMIT`` end
with PSLVERR. An LMS copy waits while its own earlier copy is pending.

LMS engine
----------

Capture
~~~~~~~

``LMS_CMD.arm`` arms a capture for the zone in ``LMS_CTRL``. Let ``C0`` be
the first cycle after arming in which the DAC outputs sample ``m = 0`` of
a burst of that zone (back-to-back bursts count too, although
``dac_burst`` stays high between them), and ``Δ`` the value of ``CAP_DELAY``. Let ``c_k`` be the k-th
cycle at or after ``C0 + Δ`` in which ``lb_valid`` is sampled high. Pair
``k`` (0 to 1,023) is the loopback sample sampled at ``c_k`` and the DAC
output in cycle ``c_k - Δ``. Because ``lb_valid`` alternates, references
are taken on the ``lb_valid`` cycles for even ``Δ`` and between them for
odd ``Δ``. A loopback sample "sampled at ``c_k``" is the value on the
``lb_*`` ports at the core_clk edge that ends cycle ``c_k``. If the burst
ends, that is its sample ``(N + D) * S - 1`` has passed, before all 1,024
references are taken, the capture is discarded, ``LMS_EVENTS.failed`` is
set and nothing is copied. The capture relies on ``lb_valid`` alternating;
with another pattern the references are misaligned.

Adaptation
~~~~~~~~~~

The weights start from the zone's entry at the end of the capture:
``W = m << 8`` (24-bit, 1.0 is 2^22) for the four matrix terms and ``B =
dc << 10`` for the two offsets. ``B`` starts exact in 26 bits, and every
update saturates it to 24 bits like the matrix terms. The engine runs ``P`` passes
(``LMS_CTRL.passes``, 1 to 255) over the 1,024 pairs in order, one pair a
cycle, sample index ``k = 0 .. 1024P - 1``. With ``x`` the loopback and
``r`` the reference of pair ``k mod 1024``::

    yI = (W00*xI + W01*xQ + B_I*4096) >>> 22
    eI = sat_16(rI - yI)
    dW00 = (eI*xI + 2^(s-1)) >>> s
    dW01 = (eI*xQ + 2^(s-1)) >>> s
    dB_I = (eI*4096 + 2^(s-1)) >>> s

and likewise for Q with ``W10, W11, B_Q``; ``s`` is ``LMS_CTRL.shift`` (1 to
31). The update of sample ``k`` is added, with ``sat_24``, to the weights
used from sample ``k + 8`` on: samples 0 to 7 use the start weights, and
the weights for sample ``k >= 8`` are those for ``k - 1`` plus the update
of sample ``k - 8``. After the last sample all updates are applied, and
the result ``m = W >>> 8``, ``dc = sat_16(B >>> 10)`` is copied to the
zone through the LMS staging entry. ``LMS_EVENTS.done`` is set when the
copy has applied.

Registers
---------

All registers are 32 bits at word addresses and sit in the core domain.
A read returns zero in unused bits, and a write-only register reads as
zero. After a core reset every register is zero unless stated otherwise;
with ``LMS_CTRL`` at zero an armed capture runs no pass and copies the
zone's entry back unchanged. ``CAP_DATA`` returns the macro's contents,
which are undefined before the first capture. An access ends with
PSLVERR, and a write then changes nothing, for an unmapped address, a
write to a read-only register, a write with ``apb_pstrb`` other than
``4'b1111``, a core domain in reset, and the cases named for each
register. An address that the table does not list is unmapped, and so is
an address whose bits ``[1:0]`` are not 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - [31:16] 0x5458, [15:8] 1, [7:0] LANES
   * - 0x100
     - SCHED_STATUS
     - RO
     - [0] burst active, high for the ``(N + D) * S`` cycles of the burst's slots, from the fifth edge after its release edge until its drain ends, [1] link locked after a core reset (*Resets*), [2] a head descriptor waits to be judged, neither released nor found late or rejected
   * - 0x104
     - SCHED_EVENTS
     - R/W1C
     - [0] late, [1] invalid
   * - 0x108
     - LATE_COUNT
     - RO
     - [15:0] late bursts, saturating
   * - 0x10C
     - INVALID_COUNT
     - RO
     - [15:0] rejected bursts, saturating
   * - 0x110
     - BURST_COUNT
     - RO
     - [15:0] released bursts, wrapping
   * - 0x114
     - TX_CTRL
     - RW
     - [0] inhibit, no burst is released while 1
   * - 0x200 to 0x20C
     - COEF_DATA0 to 3
     - RW
     - [15:0] I, [31:16] Q of position 0 to 3; PSLVERR on write while a commit is pending
   * - 0x210
     - COEF_WRITE
     - WO
     - [3:0] word (0 to 11), [5:4] macro; writes the holding word to the spare slot; PSLVERR while a commit is pending or for a word above 11
   * - 0x214
     - COEF_COMMIT
     - WO
     - [4:0] set; PSLVERR while a commit is pending or for a set above 19
   * - 0x218
     - COEF_STATUS
     - RO
     - [0] commit pending, [1] word write pending, [8:4] spare slot
   * - 0x21C
     - COEF_VALID
     - RO
     - [19:0] one bit a set
   * - 0x300
     - ZONE_SEL
     - RW
     - [4:0] zone for staging and readback; PSLVERR above 19 or while the APB copy is pending
   * - 0x304
     - ZONE_M0
     - RW
     - [15:0] m00, [31:16] m01 (staging)
   * - 0x308
     - ZONE_M1
     - RW
     - [15:0] m10, [31:16] m11 (staging)
   * - 0x30C
     - ZONE_DC
     - RW
     - [15:0] dcI, [31:16] dcQ (staging)
   * - 0x310
     - ZONE_COMMIT
     - WO
     - any value; copies the staging entry to zone ZONE_SEL
   * - 0x314
     - ZONE_STATUS
     - RO
     - [0] APB copy pending, [1] LMS copy pending
   * - 0x318, 0x31C, 0x320
     - ZONE_RD_M0, ZONE_RD_M1, ZONE_RD_DC
     - RO
     - the live entry of zone ZONE_SEL, laid out as the staging registers
   * - 0x400
     - LMS_CTRL
     - RW
     - [4:0] zone, [12:8] shift s, [23:16] passes P; PSLVERR on write while busy or for zone above 19, s of 0 or P of 0
   * - 0x404
     - CAP_DELAY
     - RW
     - [9:0] Δ in cycles; PSLVERR on write while busy
   * - 0x408
     - LMS_CMD
     - WO
     - [0] arm; PSLVERR while busy
   * - 0x40C
     - LMS_STATUS
     - RO
     - [0] armed, [1] capturing, [2] adapting, [3] copy pending; busy is any of these
   * - 0x410
     - LMS_EVENTS
     - R/W1C
     - [0] done, [1] failed
   * - 0x414
     - CAP_ADDR
     - RW
     - [9:0] pair, [16] 1 for loopback, 0 for reference
   * - 0x418
     - CAP_DATA
     - RO
     - [13:0] I, [29:16] Q of the selected sample; PSLVERR while busy

Access timing
~~~~~~~~~~~~~

An access to a core register crosses to core_clk, runs along the
register bus to its unit and back, and its response toggle crosses back
to apb_clk. With the core_clk edges numbered from the setup edge and
``j`` as in *Transmit inhibit*, the toggle leaves the core at edge ``j +
K``, at most ``K + 2`` cycles after the setup edge, and the crossing adds
at most one core_clk period. The apb_clk edge that first samples it is
followed by two synchronizer edges and the registered ``apb_pready``. The
transfer therefore has three wait states when the toggle is sampled at
the first apb_clk edge after the setup edge (10 ns later) and four when
it is sampled at the second.

.. list-table::
   :header-rows: 1

   * - access
     - ``K``
     - toggle leaves, at most (1.4 GHz)
     - toggle leaves, at most (1.6 GHz)
     - wait states
   * - ``ID`` read, and every access that ends with PSLVERR for its address or strobes alone (page 0 other than an ``ID`` read, 0x500 and above, bits ``[1:0]`` not 0, ``apb_pstrb``)
     - 5
     - 5.0 ns
     - 4.4 ns
     - 3
   * - scheduler, 0x100 to 0x1FF
     - 6
     - 5.7 ns
     - 5.0 ns
     - 3
   * - coefficient store, 0x200 to 0x2FF
     - 9
     - 7.9 ns
     - 6.9 ns
     - 3
   * - corrector and LMS engine, 0x300 to 0x4FF
     - 11
     - 9.3 ns
     - 8.1 ns
     - 3 or 4 at 1.4 GHz, 3 at 1.6 GHz
   * - read of ``CAP_DATA`` while the engine is not busy
     - 13
     - 10.7 ns
     - 9.4 ns
     - 3 or 4

Four wait states need the toggle to reach the APB side after that first
edge, at most ``K + 3`` core_clk cycles after the setup edge. That is
possible at 1.4 GHz from ``K = 11`` on and at 1.6 GHz only at ``K = 13``.
No unit holds an access back for other work. While the core is in reset
an access ends in its first access cycle (*Resets*).

Apart from ``TX_CTRL``, whose window is given in *Transmit inhibit*, a
write takes effect at one core_clk edge between its setup edge and its
completion. After a write to ``COEF_COMMIT`` or ``ZONE_COMMIT`` the
commit or copy is pending from that edge on, and after a write to
``LMS_CMD`` the capture is armed. A release, a burst's first DAC sample
or an event that falls between the setup edge and the completion may
come before or after that edge, and either order is allowed. An event
set in the cycle of its write-one-to-clear stays set, in ``SCHED_EVENTS``
and in ``LMS_EVENTS``.

Resets
------

Each domain has its own reset port. A reset alone clears its own domain
and the crossing state on both sides of its crossings, and nothing else.

* ``core_rst_n`` clears the core: filter histories, the scheduler, the
  coefficient map and valid bits, zone entries, LMS state and counters.
  The coefficient macros keep their contents, but every set must be
  loaded again. The descriptor FIFO, the burst buffer's ownership and the
  APB bridge are cleared on both sides. APB accesses end at once with
  PSLVERR while the core is in reset. A core reset can lock the modem
  links. While the lock is set, ``sym_tready`` and ``desc_ready`` stay low
  and ``SCHED_STATUS.link_locked`` is 1. The lock is set when
  ``core_rst_n`` is asserted while ``mdm_rst_n`` is high, and cleared
  whenever ``mdm_rst_n`` is asserted, so a modem reset that is asserted
  together with a core reset, or overlaps it, leaves the links open. A
  core reset asserted within four mdm_clk edges after ``mdm_rst_n``
  rises may set the lock or not.
* ``mdm_rst_n`` clears the modem side. A burst that is playing continues
  with zero symbols for the rest of its ``N + D`` slots, queued bursts and
  descriptors are dropped without being counted, and ownership of every
  macro returns to the modem.
* ``apb_rst_n`` clears the APB slave and the bridge. A core register
  access in flight may or may not take effect.

A reset port closes the ports of its own domain at once (no transfer is
accepted at any edge at which the port is low). Ports of another domain
close within three edges of their own clock, and only after that does
the resetting domain's logic enter reset. An APB access whose response
is still waiting when the core's reset reaches the APB side ends with
PSLVERR, because the reset erases what it did. Each domain's logic leaves
reset within three edges of its own clock after its port rises, and the
ports open again within three more edges of their clock.

Minimum reset lengths, which cover the handshake between domains, three
edges of each clock and the clock-gate latency: ``core_rst_n`` 80 ns,
``mdm_rst_n`` 30 ns, ``apb_rst_n`` 80 ns. All three clocks must run while
a reset is asserted. The lengths are the same at both grades, because
the parts of the handshake that count core_clk edges take less time at
1.6 GHz and the rest count mdm_clk and apb_clk edges. In core_clk cycles
80 ns is 112 cycles at 1.4 GHz and 128 at 1.6 GHz, and 30 ns is 42 and
48.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are high, each reset port acts
directly on its domain, and clock gates are open. Chain 15 is on apb_clk,
chain 14 on mdm_clk and chains 0 to 13 on core_clk. In the RTL
``scan_out`` is tied low; the chains are stitched after placement.
