Top-level test plan
===================

The top-level testbench ``txf_tb`` drives the block from its ports alone,
as the modem, the DAC, the network-time source and the host would. It
runs core_clk at 1.4 GHz (or at the period given by ``+period_ns``),
mdm_clk at 350 MHz and apb_clk at 100 MHz with phases drawn from
``+seed``, drives ``net_time`` as a counter on core_clk and holds
``scan_en`` and ``test_mode`` low. ``+test=NAME`` selects a run. Every run
ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` and
stops with ``$fatal``, and a watchdog stops a run that hangs at 1 ms of
simulated time.

The bench is written from the interface specification. It does not look
inside the block and overrides no parameter.

How it works
------------

Stimulus and expected samples come from the case files described in
*Test cases*. A case holds the bursts in descriptor order with their
beats, the actions that go with them (a set rewrite, a zone commit, an
armed capture) and every expected DAC sample. The bench picks the time
``T0`` of a case, loads the sets and zones the case starts from, sends
the descriptors and beats ahead of their start times and performs the
actions at their moments. Start times may wrap: the ``offsets`` run
crosses ``net_time`` = 0.

The bench has its own model of the signal chain and of the LMS
adaptation, written from the specification. Before a case plays, every
transmitted burst of it goes through that model and must give the file's
samples, and the ``registers`` run checks the model against the
stand-alone vectors of the reference model. Directed tests that make
bursts of their own (a burst cut by a modem reset, a set with one
changed coefficient, a zone entry written by the bench) are checked
against this model.

The main parts:

.. list-table::
   :header-rows: 1

   * - part
     - what it does
   * - APB master
     - One transfer at a time, callers served in turn. ``apb_pprot`` is random and write data of reads is random. An access that meets ``apb_rst_n`` is abandoned, as a master in the same reset would.
   * - modem drivers
     - Descriptors and beats from queues, each item optionally held back past a start time. Valid stays high until the handshake. Unused beat bits are random.
   * - DAC checker
     - Samples ``dac_i``, ``dac_q`` and ``dac_burst`` at every core_clk edge. Outside bursts all three must be zero. At each rise of ``dac_burst`` it takes the next expected burst, checks the release-to-DAC latency and then every sample, and ``dac_burst`` must fall exactly after ``(N + D) * S`` samples unless the next burst follows at once.
   * - loopback model
     - Drives ``lb_valid`` high on every second edge and ``lb_i``, ``lb_q`` with a fixed 2x2 matrix and offset applied to the DAC output a set number of cycles earlier, as the case's LMS section gives.
   * - handshake checks
     - No beat or descriptor is taken while ``mdm_rst_n`` is low, from the third mdm_clk edge of a core reset, or after a core reset until ``mdm_rst_n`` has been asserted. No APB transfer ends while ``apb_rst_n`` is low, and every transfer that ends from the third apb_clk edge of a core reset ends with PSLVERR.
   * - register checks
     - Read values, PSLVERR, the counters and the event bits after every case.

The release-to-DAC latency ``L`` is the constant ``RELEASE_TO_DAC`` at
the top of the bench. It counts core_clk edges from the edge that samples
``net_time`` equal to the start time to the edge that first samples
``dac_burst`` high. The value comes from the plan, and the checker prints
the latency it sees on the first burst of every run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - run
     - what it plays and checks
     - design review
     - core_clk cycles
   * - ``workload``
     - Four bursts of 512 symbols back to back at the earliest release, with sets and zones changing between them. Prints ``FIGURE symbol_cycles`` (each burst's ``dac_burst`` window less the drain ``D * S``, over its symbols, averaged) and ``FIGURE lanes`` (ID bits 7 to 0).
     - DR-7
     - 103,000
   * - ``offsets``
     - The impulse and short bursts, then 25 bursts released 0 to 23 cycles after the earliest release, with ``net_time`` wrapping. The first sample must come exactly ``L`` edges after the release.
     - DR-1
     - 81,000
   * - ``resets +seed=1``, ``resets +seed=2``
     - A rejected burst and the first exact bursts after the power-up reset. A core reset at every core_clk edge of an APB read, and an APB reset at every edge of a write or read, with an access in the first cycle after each. A core reset in mid-traffic with the modem still offering. A modem reset during a playing burst. A modem reset at every edge of a last beat's handover and a core reset at every edge of a descriptor's transfer, each followed by an exact burst. All three resets together at their minimum lengths. Each seed takes every second edge, so the two runs cover every edge between them.
     - DR-4, DR-5, DR-6, DR-13, DR-14, DR-15
     - 172,000 each
   * - ``coefset``
     - A set rewritten and committed while a burst uses it, with writes to ``COEF_DATA``, ``COEF_WRITE`` and ``COEF_COMMIT`` refused while the commit waits. A set loaded with one coefficient changed through the holding word, committed while another set plays. A core reset: no set valid, a burst naming one rejected, and the set brought back by a commit alone from the spare slot.
     - DR-3, DR-11, DR-15
     - 90,000
   * - ``zones``
     - A zone committed while its burst plays, with refused staging writes. An APB copy and an LMS copy waiting for the same zone during a burst: the APB copy goes first and the LMS result stays. An LMS copy to zone 7 applying between APB staging writes of zone 3.
     - DR-8, DR-12
     - 112,000
   * - ``late_invalid``
     - Bursts late by the drain, by a held-back last beat and by a held-back descriptor, and bursts rejected for set, zone, length and stream length, each with its symbols. Counters, event bits and ``SCHED_STATUS``. A descriptor of 1,024 symbols whose stream burst runs to 600 beats before ``sym_tlast`` is rejected, and the burst after it is exact. Eight short descriptors offered well ahead of their start times: six are taken before ``desc_ready`` falls, and all eight play in order.
     - DR-15
     - 76,000
   * - ``lms``
     - A capture armed while ``LMS_CTRL`` and ``CAP_DELAY`` still hold their reset values: zone 0, no pass, so the entry comes back unchanged, and the pairs read back are those of a zero delay. Capture and adaptation with an even and an odd ``CAP_DELAY`` equal to the loopback delay, each in the loopback phase the ``zones`` run does not take. Pairs read back through ``CAP_ADDR`` and ``CAP_DATA``, the adapted entry and the bursts after it. An adaptation started at its own fixed point: zero symbols, so the DAC gives the zone's offsets, and a constant loopback that the entry maps onto them with every error zero, so the entry must come back unchanged. A capture on a burst too short for 1,024 pairs, after which the pairs it cannot have reached must read back as the fixed point's capture left them. Last, the ``lms_limits`` case: zone 0, the shortest burst that gives 1,024 references, a delay of 257 so that loopback pairs are still taken after the burst has ended, and shift 1, at which errors, steps, weights and offsets all saturate.
     - DR-8, DR-16
     - 134,000
   * - ``longshort``
     - Bursts of 1,024, 16 and 1,024 symbols back to back: none is dropped.
     - DR-9
     - 87,000
   * - ``saturation``
     - Full-scale symbols at gain 2,047 through a stress set, reaching every saturation point. Then bursts at gains 1, 333, 777, 1,234, 1,535 and 2,046, whose Booth digits take every row of the gain stage with both signs, and a set with coefficients only on lanes 0 and 7 of phase 1. Its burst drives lane 7 below the range at its fifth product and back with its sixth, while lane 0 balances the phase sum, so that the lane's limit value shows at the DAC.
     - none
     - 94,000
   * - ``registers``
     - ID, the state after reset, refused writes to read-only registers, reads of write-only registers, unmapped addresses, partial strobes, field ranges, unused bits, write-one-to-clear events, LMS registers while armed, and the link lock after a core reset.
     - DR-4
     - 22,000
   * - ``counters``
     - 65,538 rejected bursts of one beat each (zone 20, start times far ahead), sent as fast as the links take them, about eight core cycles each. ``INVALID_COUNT`` is read at 1,000, at 65,535 and after three more, where it must hold at 65,535 with ``SCHED_EVENTS.invalid`` set again. An exact burst follows.
     - DR-15
     - 547,000

All runs together take 35 to 42 s of Verilator time on the RTL, 12 s of
it the ``counters`` run, in the three bench checks run on branch mut at
commit a5b0edb while other jobs shared the machine. The same check took
25 s at commit 5cd3396, before that run was added. Above 40 s the
sign-off command notes that gate simulation and the mutant check slow
down. The design review table lists DR-2 and DR-10 against flow runs,
not the bench.

Directed cases
--------------

.. list-table::
   :header-rows: 1

   * - case
     - run
   * - Coefficient writes tear words and sets in use: a set rewritten while in use, and one coefficient changed with its neighbours kept
     - ``coefset``
   * - Coefficient writes while a commit is pending end with PSLVERR and leave the waiting set intact
     - ``coefset``
   * - After a core reset no set is valid, so a descriptor naming one is rejected
     - ``coefset``, ``resets``
   * - APB and LMS zone staging are separate
     - ``zones``
   * - Resets reach other domains synchronously: no handshake from the third edge of a reset behind a port, and no OKAY for a core access during a core reset
     - ``resets``
   * - A modem reset during a playing burst: the rest goes out as zero symbols, the queued bursts are dropped uncounted, and later bursts are exact
     - ``resets``
   * - LMS capture alignment with an odd loopback delay
     - ``lms``, ``zones``
   * - A core reset alone in mid-traffic: links closed until the modem reset, no burst paired with another's descriptor
     - ``resets``
   * - An overlong stream burst ends at its ``sym_tlast``, and the next stream burst starts with the following beat
     - ``late_invalid``
   * - Six descriptors wait ahead of their start times before ``desc_ready`` falls
     - ``late_invalid``
   * - An armed capture with ``LMS_CTRL`` at zero copies the entry back unchanged
     - ``lms``
   * - A capture in zone 0, with loopback pairs taken after its burst has ended, and a saturating adaptation
     - ``lms``
   * - Every row of the gain stage, and the limit value of the last lane
     - ``saturation``
   * - ``INVALID_COUNT`` saturates at 65,535 and does not wrap
     - ``counters``
   * - An adaptation at its fixed point returns the entry unchanged
     - ``lms``
   * - A failed capture leaves the pairs it did not reach as they were
     - ``lms``

Readings of the specification
-----------------------------

Where the specification leaves room, the bench takes these readings:

* A port "closes within three edges" of a reset behind it, so no
  handshake may complete at the third edge or later.
* A set commit applies in the cycle in which the last burst of the set
  ends its drain, and a burst of the set released in that cycle uses the
  new contents, as the case files expect.
* A burst cut by a modem reset must equal the model's output with its
  symbols replaced by zeros from some slot on, found near the first
  differing sample.
* A capture is discarded when its burst ends before its last reference.
  The burst ends after its sample ``(N + D) * S - 1``, where ``dac_burst``
  falls or where a back-to-back burst of any zone begins. Loopback
  samples that are still taken after the burst has ended do not make it
  fail.
* ``CAP_DATA`` returns the macros' contents, so a failed capture leaves
  every pair it did not reach as the last complete capture wrote it. A
  capture takes at most one reference every second sample of its burst,
  and the bench checks pairs from half the burst's samples plus four on.

Unit tests
----------

The unit tests in ``tests/unit/`` check single blocks and run in CI
beside the bench. Two of them hold cases that the bench's runs do not
reach: a descriptor rejected long before its stream burst arrives, and a
capture whose burst is followed back to back by the next one.

The LMS engine's test plays cycle timelines that ``lms_ref.py`` writes,
with one DAC sample a cycle. Its back-to-back cases are these:

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - case
     - bursts and capture
     - expected
   * - ``back_to_back``
     - 1,400 samples of zone 9, then 2,000 of zone 4
     - failed
   * - ``back_to_back_zone``
     - 1,992 samples of zone 13 (``N`` = 31 at 8 lanes), then 3,648 of zone 6, ``Δ`` = 2, shift 10, one pass. Reference 996 falls on the next burst's first sample.
     - failed
   * - ``back_to_back_same``
     - 1,993 samples of zone 13, then 3,648 of zone 13. The next burst begins between two references.
     - failed
   * - ``back_to_back_fits``
     - 2,047 samples of zone 9, then 600 of zone 9, references from ``m = 0``. The last reference is the burst's last sample, and the last loopback samples are taken during the next burst.
     - done
   * - ``back_to_back_start``
     - 30 samples of zone 4, then 2,200 of zone 11 captured. ``C0`` is the second burst's first sample, at which ``dac_burst`` does not rise.
     - done

A failed case must end with ``LMS_EVENTS`` at 2 and ``LMS_STATUS`` at
zero, with no adaptation sample and no entry copied, and the engine must
never be seen adapting or with a copy pending.

The burst buffer's test runs at 8 and 12 lanes with ``coef_valid``
driven by the testbench. In the tests below a rejected descriptor must
be counted in ``INVALID_COUNT`` within 100 core_clk cycles of its
handshake on the modem side, or of its stream's last beat when only the
length is wrong. In ``run.sh`` with seed 1, at both lane counts, the
first register read already shows the count, 9 cycles after the
handshake and 11 after the short stream's last beat.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - test
     - what it checks
   * - ``invalid_held``
     - Zone 25, ``N`` = 40, start 4,000 cycles ahead and its 20 beats held back until 1,000 cycles after the start. Counted with ``SCHED_EVENTS.invalid`` set when it reaches the head, and ``LATE_COUNT`` still zero after the start edge and after the stream has arrived.
   * - ``invalid_early``
     - Set 9, not valid, 30,000 cycles ahead with its stream held back for 6,000. Counted at the head and once only. The next descriptor has a stream one beat short. It waits at the head uncounted until its stream ends and is counted then.
   * - ``invalid_set``
     - Set 7, not valid when the descriptor reaches the head 62,000 cycles before its start. The set becomes valid 20,000 cycles later and the stream arrives about 40,000 cycles after the head. The descriptor stays rejected and is never released, and a later burst of set 7 plays.
   * - ``invalid_reset``
     - A rejected head whose last beat is held back, then a modem reset. The head was counted on arrival, so ``INVALID_COUNT`` stays at 1, and the burst sent after the reset plays.

Coverage and mutants
--------------------

The sign-off command measures coverage over all runs and draws mutants
of the RTL. With the runs above, all 1,874 lines of the RTL are reached
and 574 of its 577 branches (``--only design,bench,coverage``, run on
branch mut at commit a5b0edb). The three left are the ``test_mode``
selections of the reset controller. One clamp in the LMS
offset step is excluded with its reason in the sign-off settings,
because no shift that ``LMS_CTRL`` accepts reaches it. In release 1.2
(``--only coverage,mutants`` on the RTL and bench of commit 206ed68) all
1,882 lines and 577 of 581 branches are reached. The branch added to
the three is the last ``else`` of a zone entry in the corrector. The
entry's clock gate opens only for a reset or a copy into it, so its
register takes an edge without either only while ``scan_en`` is high.

The command draws each mutant from its expression's text, but it sets a
survivor aside or replaces it only when its own analysis finishes, and
that depends on the machine's load. Two runs of one draw can therefore
list different survivors and number the later ones differently. The
figures below give caught of drawn, with the run that made them.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - draw
     - run
     - all modules
     - control logic
   * - default
     - as recorded before the ``counters`` run was added, run not named
     - 29 of 30
     - 19 of 20
   * - default
     - ``--only bench,mutants``, run on branch mut at commit a5b0edb
     - 29 of 30
     - 19 of 20
   * - ``--seed 2``
     - ``--only mutants``, run on branch mut at commit 5cd3396
     - 26 of 30
     - 16 of 20
   * - ``--seed 2``
     - ``--only bench,mutants``, run on branch mut at commit a5b0edb
     - 28 of 30
     - 17 of 20
   * - default
     - release 1.2, ``--only coverage,mutants``, on the RTL and bench of commit 206ed68
     - 27 of 30
     - 16 of 20
   * - ``--seed 2``
     - release 1.2, ``--only mutants --seed 2``, run on branch mut at commit 206ed68
     - 25 of 30
     - 15 of 20
   * - default
     - release 1.2, whole run with ``--record`` on the layout of commit 89c8d58 (RTL of dc1a47e)
     - 29 of 30
     - 18 of 20
   * - ``--seed 2``
     - release 1.2, ``--only mutants --seed 2`` at commit 89c8d58
     - 28 of 30
     - 17 of 20

Each survivor has a test that catches it, a proof that it changes
nothing the ports can show, or a reason why neither was done. A proof is
either the exhaustive unit check named or an SBY proof of
``tests/formal/run.sh`` (below). Where the table says "not proven", the
reason is our reading of the RTL and nothing more.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mutant
     - change
     - outcome
   * - default 27
     - read clock of burst buffer macro 1 inverted
     - Not proven, and no port-level test can catch it. In the macro model (``fakeregfile_128x64``) the read register takes ``raddr_in`` at the rising edge of ``rclk``. Inverted, the macro reads at the falling edge in the middle of the cycle after the read engine sets ``mem_ren`` and ``mem_raddr``, half a cycle early, with the same address. It reads the same word, because the macro goes back to the modem side only at the edge at which the design's read is taken. ``read_word`` then holds the new word one cycle early, in the cycle before the slot edge, and the slot generator takes it only at that edge and again at the next slot edge, before the next read of any macro. In a zero-delay simulation the change is therefore one cycle of ``read_word`` that nothing samples. A copy of ``txf_burst_buf.sv`` with that clock inverted passes all eleven runs of the burst buffer's unit test at 8 lanes, which checks every symbol the slot generator takes, with 577 reads of that macro in the ``basic`` run and 640 in ``longshort``. What remains is a half-cycle path from the macro's falling-edge read to ``read_word``, which is a matter of timing. Static timing at sign-off does not stand in for it, because the mutant exists only in the RTL and the timing check sees the design's clock.
   * - default 94
     - group 0 of the coefficient store takes its slot base from the set map at every strobe
     - Proven unreachable (``reload``): the macro ports of every group, the store's register side and the base and read pointer of groups 1 to 3 agree with the design's in every cycle, and group 0's base and read pointer agree while the group reads a burst. An earlier harness that compared the macro ports alone failed in induction. This one also holds the copies' untouched state equal, as the ``base`` harness does.
   * - seed 2, 19
     - bit 2 of the gain stage's first carry-save operand inverted
     - Proven unreachable by ``tb_gain_sum_bit2`` in the mask filter's unit test. Over every gain and every value of the low 16 bits of ``y``, which fix that bit and the low half of the sum, the inversion never moves bits 34 to 16. Bit 3 inverted in its place fails at gain 6.
   * - seed 2, 20
     - the resampler's count of zero a-samples restarts at 1 after a live sample
     - Caught by the resampler's unit test, which now holds the gate enable to its closing rule on every edge (shut from the 128th cycle after the fourth zero a-sample without flags, open again with the next live one). With this mutant the gate shuts six cycles early and all eight runs fail, while every output sample stays exact (``RTL_DIR`` set to a copy of ``rtl/`` with the mutant: 0 of 8 passed; ``rtl/``: 8 of 8). The bench does not catch it, so the sign-off mutant check, which runs the bench alone, still counts it as a survivor. Every history register holds zero by then, and the Farrow stage's cadence, which stops at a different point, is set again by the next burst's first sample, so the ports show no difference (reasoned, not proven).
   * - seed 2, 27
     - enable of LMS reference macro 1 held high
     - Caught by ``lms``. The macro is also written while macro 0 is, so after a failed capture its pairs beyond the capture's reach hold the capture's first half instead of the last complete capture.
   * - seed 2, 29
     - bit 13 set in the weight product's zero partial product at Booth digit 0 (Q row)
     - Caught by ``lms``. At the fixed point the Q estimate ends 1,024 below a step of 2^22, so the extra 2^13 turns the Q error to -1 until the offset has moved a few steps, and the entry comes back with its Q offset one lower.
   * - seed 2, 90
     - group 1 of the coefficient store takes its slot base at every strobe
     - Proven unreachable (``base``): every macro port of every group agrees with the design's in every cycle.
   * - seed 2, 94
     - lane 4's handoff register loads in every cycle, not only at a shift
     - Proven unreachable (``handoff``): lane 4 and its mutant, run on group 2's clock with any symbols from the west, hold the same handoff value at every shift of lane 5, the only cycle in which lane 5 takes it. Lane 5 shifts exactly one group clock edge after a shift of lane 4, also after reset and around a stopped group clock, where the earlier reasoning relied on zero taps. The group's clock stops 64 cycles after its last burst strobe, with lanes 4 and 5 at positions 13 and 12 of their slot, and opens again with lane 4's strobe.
   * - seed 2, 103 (102 in another run)
     - ``INVALID_COUNT`` wraps instead of stopping at 65,535
     - Caught by ``counters``.
   * - seed 2, 104 (103 in another run)
     - ``mf_zone`` loaded in every cycle but a first one
     - Proven unreachable (``zone``): ``mf_zone`` agrees with the design's at every valid first sample, the only cycle in which the resampler takes it.
   * - seed 2, 111 (another run)
     - bit 6 of group 0's gate count inverted
     - Proven unreachable (``count``): every group's clock enable agrees with the design's in every cycle. The count runs 64, 127, 62, 125 and so on down to 2, 65 and 0, which is 64 steps like the design's, so the clock stops at the same edge. An odd count n of the design is n + 64 in the mutant and an even one is the same, and the count reaches nothing but the gate's enable. The mask filter's unit test, which now holds each group's enable to exactly 2S + 16 cycles after the group's last burst strobe, passes with this mutant as the proof says it must, and fails with a count that starts at 2S + 15.

Release 1.2 puts a clock gate in front of every SRAM clock pin and of
each zone entry of the corrector. The bench is locked from this release
on, so the sign-off mutant check, which runs the bench alone, still
counts a survivor that a unit test catches. The second draw catches 25
of 30 over all modules, one below the command's bar, so that run ends
with SIGNOFF FAIL. The sign-off itself takes the default draw, which
meets both bars. Five survivors of the second draw are release 1.0's,
under the same numbers, and their tests and proofs pass again on the
release 1.2 RTL. Release 1.0's default 27, the inverted read clock of
burst buffer macro 1, is drawn again at the gate's output and is now
caught by ``longshort``. Every survivor of both draws is caught by a
unit test or proven unreachable.

Commit dc1a47e moved each zone entry's registers into its own generate
block (sign-off's RTL reading had kept the array as a memory), and the
draws on that RTL, which the release signs off, differ from those on
206ed68 in their numbers only. The default draw's survivors are 18 (the
same mutant), 90 (every APB commit also written into zone 4, listed
below as default 91) and 94 (listed below as default 95). Default 8 was
set aside by the command's own rule there. The second draw keeps
survivors 19, 20, 90, 94 and 104 under the same numbers, and the command
set aside 27, 98 and 101. Both draws meet the bars on that RTL (29 of 30
and 18 of 20, 28 of 30 and 17 of 20).

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mutant
     - change
     - outcome
   * - default 8
     - ``ce_in`` of LMS reference macro 0 held high
     - Proven unreachable (``ce``): the wrapper and its copy hold the same words and give the same read data with the clock and the enables moving in any order, because the gate passes a rising edge only when its latch has taken ``ce`` high. The proof holds the gate's test input low. Its control, with the test input free, fails, because ``scan_en`` opens the gate with ``ce`` low and the copy then writes. Scan is not exercised (*Not covered*).
   * - default 10
     - bit 3 of the Farrow stage's ``out_q`` inverted in every cycle without an output
     - Proven unreachable (``farrow``): ``out_q`` agrees in every output cycle and the first half-band takes ``in_q`` only with ``in_valid``, so the half-band's outputs agree in every cycle and the stages after it see the same inputs.
   * - default 18
     - write clock gate of burst buffer macro 6 enabled by ``wen`` low
     - Caught by the burst buffer's unit test (``RTL_DIR`` set to a copy of ``rtl/`` with the mutant: ``basic``, ``invalid`` and ``backpressure`` fail at 8 lanes, ``basic`` and ``invalid`` at 12; ``rtl/`` passes all 20 runs). The macro is never written, so symbols 512 to 767 of a long burst in bank 1 come out as zeros. ``basic`` now also fails unless every macro of both banks takes at least 128 writes and 128 reads, and each of the 16 write and read gate enables inverted in turn fails it.
   * - default 90
     - zone 18's APB copy condition inverted: an APB commit into the zone loads nothing and an LMS copy loads the APB staging words
     - Caught by the corrector's unit test (``RTL`` set to a copy of ``rtl/`` with the mutant: 884 errors; ``rtl/`` passes). The test now also commits from APB and copies from the LMS engine into every zone and reads every entry back. Over every zone, the APB and LMS copy conditions inverted, either zone match stuck high and the entry's gate enable inverted all fail it (100 of 100). Without the new case, the LMS condition inverted passed at zones 6, 7, 10 and 17.
   * - default 91
     - every APB commit also written into zone 4
     - Caught by the corrector's unit test (1,898 errors).
   * - default 95
     - group 0 of the coefficient store takes its slot base at every strobe, while its read pointer still follows the first-slot flag
     - Proven unreachable (``rebase``) with the ``reload`` harness. The ``reload`` proof's copy raises the flag itself, which moves the read pointer too.
   * - default 100
     - the coefficient store decodes its commit register without the page
     - Proven unreachable (``commit``): the register bus hands the store only requests to 0x200 to 0x2FF, so the address it holds is zero after reset and in that page from the first request on.
   * - seed 2, 9
     - bit 8 of the address that the coefficient store holds stuck at 0
     - Proven unreachable (``page``), as default 100: the bit is zero in every address of the page.
   * - seed 2, 17
     - the APB slave clears bit 0 of its state while it holds DONE
     - Proven unreachable (``apb``): DONE is ``2'b10`` and the code ``2'b11`` is never reached, so the state and every output agree in every cycle.
   * - seed 2, 19
     - as release 1.0's seed 2, 19
     - Proven unreachable by ``tb_gain_sum_bit2``, which passes on the release 1.2 RTL and fails with bit 3.
   * - seed 2, 20
     - as release 1.0's seed 2, 20
     - Caught by the resampler's unit test. A copy in which bit 0 of the count is held at 1 in every cycle out of reset, the wider reading of the mutant, also fails all eight runs, because the count never reaches 4 and the gate never shuts.
   * - seed 2, 27
     - ``ce_in`` of LMS reference macro 1 held high
     - Proven unreachable (``ce``), as default 8, since both reference macros use the same wrapper. Release 1.0's seed 2, 27 held the wrapper's enable high and was caught.
   * - seed 2, 90
     - as release 1.0's seed 2, 90
     - Proven unreachable (``base``).
   * - seed 2, 94
     - as release 1.0's seed 2, 94
     - Proven unreachable (``handoff``).
   * - seed 2, 98
     - ``f_valid`` of the LMS adaptation leaves reset high
     - Proven unreachable (``adapt``): at the first edge after a reset the copy adds the reset steps, which are zero, to the reset weights and offsets, unless a start loads them, and ``finished`` stays low because ``running`` is low. From the second edge every register agrees.
   * - seed 2, 101
     - group 1's macro enable in the coefficient store leaves reset high
     - Proven unreachable (``ramce``): the store's register side, group 1's fetch state, ``word_new`` and the coefficients of lanes 2 and 3 agree with the copy's in every cycle, and so do macro 1's words. After a reset the copy reads word 0 of macro 1 and its ``rvalid`` is high for the cycle after the first edge out of reset, but group 1's clock is shut then, because its gate count leaves reset at zero, so ``word_new`` does not take the word. The read register then differs until a read that both copies make, and ``word_new`` takes it only after such a read. The mask filter's unit test also passes with this mutant (nine Verilator runs and one Icarus run).
   * - seed 2, 104
     - as release 1.0's seed 2, 104
     - Proven unreachable (``zone``).

Proofs
~~~~~~

``tests/formal/run.sh`` writes each mutant as a renamed copy of the RTL
file with one line changed (``tests/formal/mutate.py``) into
``build/formal/`` and runs SBY with smtbmc and z3 on a harness in which
the design's module and the copy see the same inputs. Names given to the
script run those proofs alone. In the ``zone``, ``base``, ``reload``
and ``handoff`` harnesses the slot generator gives the strobes, and the
scheduler's part is assumed: a release comes only when the previous
drain allows it and the release pipeline is idle, with a length from 1
to 1,024 that is held until the slot generator takes it. These follow from the scheduler's
release condition, which includes ``drain_ok``, and from its promotion
of the next head, which waits for ``release_busy`` to fall. The
``count`` harness needs no assumption, because its property holds for
any strobes. Each harness also asserts that the copies' untouched state
agrees, which makes the induction hold. The ``reload`` harness adds
that, while group 0 reads a burst, its base equals the map entry of the
burst's set, except from a release to the next burst's first strobe,
when a commit may change that entry. The ``handoff`` harness adds that
lane 5 runs one group clock edge behind lane 4, that the gate count
stays at or below 64 and fixes lane 4's position in its slot, that
strobes which reload nothing come at the slot pitch from the last one
that did, and that lanes 4 and 5 stand at positions 13 and 12 while the
gate is shut.

The ``ce`` harness runs with SBY's ``multiclock`` option, in which the
clock is an input that the solver moves freely and the gate's latch is
kept, so the proof holds for any order of clock and enable changes. It
holds each of the macro's 256 words equal, and the copies start with the
same words. The ``farrow`` harness feeds each copy of the Farrow stage
into its own first half-band. The ``page`` and ``commit`` harnesses put
the register bus in front of the store and leave its group inputs free.
In ``adapt`` and ``ramce`` the copies start equal and their registers
are compared in every step, not only from the first cycle after reset,
so that the solver can substitute the equal registers. With the
``adapt`` registers compared from the first cycle, the induction had not
finished after five minutes.
``rebase`` reuses the ``reload`` harness, because a harness file is
named after its top module.

The ``handoff`` harness keeps lanes 4 and 5, whose registers sit behind
group 2's clock gate, and SBY stops at such a derived clock.
``tests/formal/gate_enable.py`` therefore gives every register behind a
gate the main clock and the gate's enable before SBY reads the netlist.
That is what the gate does at each rising edge, because its latch holds
the enable through the high phase. The script refuses a gate whose test
input is not tied low or whose clock reaches anything but a register's
clock or a memory's write clock, and was seen to refuse both, the second
also for a memory's read clock behind a gate. The ``ramce`` harness
keeps group 1's clock gate and macro 1 behind its own gate, so the
script also moves a memory's write port behind a gate to the main clock,
with the gate's enable ANDed into each write enable. SBY then turns the
macro's words into registers (``memory_map``), because the induction
with the words as an array took about 13 minutes and with registers
about 4. In the other single-clock harnesses none of the checked signals
depends on a register behind a gate, so those registers drop out and the
gates need no model.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - proof
     - property, by k-induction
     - control that must fail, and cover that must be reached
   * - ``zone``
     - ``mf_zone`` of the mask filter and its mutant agree whenever ``mf_valid`` and ``mf_first`` are high (depth 32, 4 s)
     - the same zones compared in every cycle; a first sample of zone 19 at the output
   * - ``base``
     - read pointer, macro enable, write enable and address of every group, and the base of groups 0, 2 and 3, agree in every cycle (depth 72, 18 minutes)
     - group 1 never taking its base; a later slot of a burst whose set lies in another slot than set 0's
   * - ``reload``
     - macro enable, write enable and address of every group, the store's register side and the base and read pointer of groups 1 to 3 agree in every cycle, and group 0's base and read pointer while it reads a burst (depth 40, 3 minutes)
     - group 0 never taking its base; a later slot of a burst whose set lies in another slot than set 0's
   * - ``count``
     - every lane group's clock enable agrees in every cycle, with the mutant's group 0 count equal to the design's for an even count and 64 above it for an odd one (depth 70, 8 s)
     - bit 0 of the count inverted instead, which stops the clock after 32 cycles; the mutant's count at 65, a cycle before the clock stops
   * - ``handoff``
     - the handoff registers of lane 4 and its mutant agree at every shift of lane 5, with any symbols from the west (depth 30, 23 s)
     - a handoff register that takes the west symbol at a shift; a shift of lane 5 while the group's clock runs
   * - ``rebase``
     - as ``reload``, with the store's copy taking group 0's base at every strobe (depth 40, 4 minutes)
     - as ``reload``, with the change in the store
   * - ``ramce``
     - the store's register side, group 1's fetch state, ``word_new`` and lane coefficients and macro 1's words agree in every cycle, ``ram_ce`` from the first edge after a reset and ``rvalid`` from the second, the read data whenever the design's ``rvalid`` is high, and group 1's gate count is zero in the two cycles after a reset (depth 2, gated, 4 minutes)
     - group 1's macro enabled in every cycle; the copy's ``rvalid`` high with other read data in the cycle after the first edge out of reset
   * - ``ce``
     - the capture macro wrapper and its copy hold the same 256 words and give the same read data, with the clock free and the gate's test input low (depth 3, multiclock, 8 minutes)
     - the test input free; a word read back unchanged after an edge with ``ce`` low and ``we`` high at its address with other data
   * - ``farrow``
     - the first half-bands fed by the Farrow stage and by its copy give the same outputs in every cycle, and ``out_q`` agrees whenever ``out_valid`` is high (depth 3, 33 s)
     - bit 3 of ``out_q`` inverted in the output cycles, with zero samples to keep the search short; a nonzero Q sample taken right after a cycle in which the copies' ``out_q`` differed
   * - ``apb``
     - the APB slave's state and outputs agree with its copy's in every cycle, and the state never reaches ``2'b11`` (depth 8, under 1 s)
     - bit 1 of the held state cleared instead; DONE held through a cycle in which no access phase ends
   * - ``page``, ``commit``
     - behind the register bus, the store's register side, set map and macro ports agree with its copy's in every cycle, and the address it holds is zero or in page 0x2 (depth 8, 5 s each)
     - bit 9 read as zero, and the commit decoded from three bits of the index; a commit taken by the store
   * - ``adapt``
     - every register of the LMS adaptation and its outputs agree with the copy's, ``f_valid`` from the second edge after a reset (depth 3, 9 s)
     - the copy's reset also sets one offset step to all ones; the copy's extra update at the first edge after a reset with no start

The covers of ``base`` and ``reload`` count only from the first cycle
after reset. Before that change the ``base`` cover was reached in the
first step, from a state that reset had not yet set, so it showed
nothing. ``mf_zone`` reaches the rest of the block only through the
Farrow stage's zone register, which loads it with a valid first sample,
and the macros hold and return the same words when their ports agree.
The figures are the proofs' own times in the run of the whole script on
branch mut at commit 8ba7e9f, on the release 1.2 RTL, which passed all
36 checks in 2,345 s (39 minutes, 18 of them the ``base`` proof) while
other jobs shared the machine. The ``ramce`` proof came after that run,
and its own run with ``handoff`` took 853 s, 4 minutes of it the proof.
The run of the first five proofs on branch mut2 at commit f967251, on
release 1.0, took 1,608 s. On release 2.1's RTL (release 2.2's run) the
whole script passed all 39 checks of its 13 proofs in 3,219 s, part of
it beside a CI run. The script is not part of ``make ci``.

Not covered
-----------

``LATE_COUNT`` saturating at 65,535 and ``BURST_COUNT`` wrapping would
take as many bursts as the ``counters`` run, and the burst buffer's unit
test covers them. A commit
that waits for a word write still in progress is not provoked, because
APB writes are far slower than the free macro cycles. Scan is not
exercised, so the ``test_mode`` selections of the reset controller are
never taken. The bounds of the interface specification's "Arrival" for a
stream burst that waits for its bank (``F + 22`` and ``F + 25``) have no
test of their own. They were derived from the RTL, and a simulation of
the burst buffer alone without wire delays, which is not kept, stayed
two edges inside them at both grades.

Release 1.1: transmit inhibit
-----------------------------

Release 1.1 added ``TX_CTRL.inhibit``. Its bench changes were a patch
that make applied, together with the RTL patch, to a copy of the sources,
and the release 1.0 bench stayed as it was. Release 1.2 folds them into
the bench in ``tb/``. They add no run, because the bench already has
twelve, and their checks go into three existing runs.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - added checks
     - core_clk cycles, 1.0 and 1.1
   * - ``registers``
     - ``TX_CTRL`` reads zero after the power-up reset. Written with all ones it reads 0x1, and with all ones but bit 0 it reads zero. Each of the partial strobes (``0111``, ``1110``, ``0000``, ``1000``, ``0101``) ends with PSLVERR and leaves the register as it was, tried once with it at 1 and once at 0. A write of 1 and a read during a core reset of 320 ns end with PSLVERR, and the register reads zero after the reset. 0x114 leaves the list of unmapped addresses and 0x118 takes its place.
     - 22,259 and 24,136
   * - ``resets +seed=1``, ``resets +seed=2``
     - Inhibit is set while the first burst of the mid-traffic core reset plays. After the reset ``TX_CTRL`` reads zero, and the four bursts sent after the modem reset are exact, so the core reset has cleared the inhibit in the scheduler too.
     - 171,902 and 171,958 (seed 1)
   * - ``late_invalid``
     - Seven bursts against placed ``TX_CTRL`` writes, described below.
     - 76,349 and 84,301

The interface specification (Burst timing, Transmit inhibit) numbers the
core_clk edges after a write's setup edge from 1. A release at edge
``k <= 3`` sees the old value and one at ``k >= 5`` the new one. To put
start times on exact edges, the bench measures both clock periods, which
are whole picoseconds in simulation, and chooses the apb_clk edge of a
write's setup phase before it sends the bursts. A monitor records edge 1
of every transfer, and the run fails when a placed write does not get
its planned edge 1. The bursts are two to five symbols long, go out
together and are checked in turn:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - burst
     - start time
     - expected
   * - 0
     - ``k = 3`` of a write of 1
     - released, and exact to the end of its drain
   * - 1
     - the earliest release after burst 0
     - late
   * - 2
     - ``k = 5`` of a write of 0
     - released and exact
   * - 3
     - ``k = 5`` of the first write of the shortest pair (1, then 0 at once)
     - late
   * - 4
     - halfway between bursts 3 and 5
     - late
   * - 5
     - ``k = 3`` of the pair's second write
     - late
   * - 6
     - ``k = 41`` of the pair's second write
     - released and exact

After each of the three writes the bench reads ``LATE_COUNT``,
``BURST_COUNT``, ``SCHED_EVENTS`` and ``TX_CTRL``. For a dropped burst,
``dac_burst`` must stay low and ``dac_i``, ``dac_q`` zero from ``L``
edges after its start time until the next exact burst begins, on top of
the DAC checker's own rule that nothing plays unexpected. The pair's
second setup edge must come five apb_clk cycles after the first, which
is the shortest pair the specification gives (inhibit for 69 to 71
cycles), so bursts 3 and 5 sit at its two ends.

Readings of the specification for the inhibit:

* Edge 1 is the first core_clk edge after the setup edge. The bench
  never plans a setup edge that falls on a core_clk edge.
* No start time is placed at ``k = 4``, where either value is allowed.
  In the RTL simulation the toggle always crosses at edge 1, so the
  scheduler sees the write from ``k = 4``. A scheduler that sees it one
  edge later, from ``k = 5``, still meets the specification and passes
  the bench: a local copy of the patched scheduler with one more
  register on the inhibit passed ``late_invalid`` with seeds 1 to 3,
  while one that sees it an edge early failed at burst 0 with all three.

Results for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

These runs were made on branch bench with the bench patch of commit
cf1e093, applied with the RTL, unit test and model patches of release
1.1 unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - outcome
   * - ``--only design,bench``, all patches
     - All 12 runs pass. They took 48 s together, which is over the 40 s that the sign-off command notes. The release 1.0 bench on the release 1.0 sources took 49 s in the same way a few minutes later on the shared machine, so the excess comes from the load, and the patch adds 0.6% to the simulated cycles.
   * - ``--only design,bench``, bench patch alone
     - ``registers``, ``late_invalid`` and both ``resets`` runs fail, the other eight pass. Besides the PSLVERR on every ``TX_CTRL`` access, ``late_invalid`` reports bursts 1 and 3 to 5 at the DAC, ``LATE_COUNT`` and ``SCHED_EVENTS.late`` short, and bursts 2 and 6 wrong.
   * - ``--only coverage,mutants``
     - 1,882 of 1,882 lines and 578 of 581 branches, the three left being the ``test_mode`` selections of the reset controller as in release 1.0. Mutants 29 of 30 and 19 of 20 control.
   * - ``--only coverage,mutants --seed 2``
     - The same coverage. Mutants 28 of 30 and 17 of 20 control.

Every survivor of both draws is one of release 1.0's, listed above with
its outcome, and under the same number: default 27 and 94, and seed 2,
19, 20, 90, 94 and 104. No mutant of either draw falls in the inhibit's
logic (the register, its read-back and the release condition), and the
seven in the scheduler's other logic (one in the default draw, six with
seed 2) are caught. Because of that, the
inhibit's logic was also changed by hand in local copies of the patched
scheduler and run with ``registers``, ``late_invalid`` and ``resets
+seed=1``. Each change failed at least one of them: inhibit left out of
the release condition, inhibit seen one edge early, no reset of the
inhibit, read-back of bit 0 stuck at zero, every write setting it, and
a write to any scheduler register loading it. The only change that
passed is inhibit seen one edge late, which the specification allows,
as the readings above explain.

Release 1.3: speed grades
-------------------------

Release 1.3 signs the same RTL and layout off at two core_clk periods,
714.3 ps with ``signoff/txf.toml`` and 625 ps with
``signoff/txf_1600.toml``. Sign-off runs the bench at the core_clk period
of each configuration's design file (``design.json`` and
``design_1600.json``), and the bench itself is not changed for the new
grade. The reference model is unchanged too, since it counts samples and
not time, and the case files hold at both periods because every expected
sample and latency counts core_clk cycles alone. The ``late_invalid`` run places
its ``TX_CTRL`` writes from the periods it measures, so at 625 ps the
pair's second setup edge falls 80 core_clk cycles after the first, and
bursts 3 and 5 sit at edges 5 and 83, the ends of the inhibit that the
interface specification gives for that grade.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - run
     - ``signoff/txf.toml``, 714.3 ps
     - ``signoff/txf_1600.toml``, 625 ps
   * - CI on every landing
     - lock, design, bench, coverage and mutants, and the early check on the placed block
     - lock, design and bench, and the early check on the placed block
   * - whole sign-off
     - every check, with bench, gatesim, coverage and mutants at 714.3 ps
     - every check, with bench, gatesim, coverage and mutants at 625 ps

CI also runs ``make check_grade_designs``, which fails unless
``design_1600.json`` equals ``design.json`` with core_clk at 0.625 ns.
Release 1.3's release run (``runs/2026-12-26_release_1_3.rst``) passed
sign-off's bench and gate-level checks at 625 ps with every bench run,
``longshort`` and ``resets`` among them.

The burst buffer's unit test ``inhibit``, at 8 and 12 lanes, keeps the
release on the edges that the specification gives, from the register
side and without a crossing. A clear written at the last edge that the
release reads lets the head go, and one written an edge later keeps it
inhibited. A set at the last edge makes the head late, and one an edge
later lets it play out under the inhibit. These four cases stay as they
are (DR-23). A release that reads ``TX_CTRL`` one edge late passes the
bench, because in simulation the toggle always crosses at edge 1 and the
release then still sees the write from ``k = 5``. With the toggle
crossing at edge 2, as it can in silicon, the release at ``k = 5`` would
read the old value, so the unit test is the check that stops such a
change. A local copy of the scheduler with one more register on the
inhibit fails the unit test's ``inhibit`` run at 8 lanes with seed 1, at
the burst whose clear comes at the last edge that the release reads,
while the scheduler in ``rtl/`` passes it (both built from the RTL of
commit a8d5de7). The reading in *Release 1.1* that the specification
allows an inhibit seen one edge late holds only for a toggle that
crosses at edge 1.

Release 2.0: a compact outline
------------------------------

Release 2.0 lays the same netlist out in a second outline, so the RTL,
the bench, the model, the cases, the unit tests and the proofs are
unchanged, and coverage and mutants, which run on the RTL, give the same
figures in every configuration. What differs is the layout under
sign-off's gate-level checks. Each of the four configurations runs the
bench on the RTL and the gate-level simulations (``gatesim``) on its own
outline's routed netlist at its grade's period: ``signoff/txf.toml`` and
``signoff/txf_1600.toml`` on the strip, ``signoff/txf_compact.toml`` and
``signoff/txf_compact_1600.toml`` on the compact block. The own checks
add the scan shift of the compact's chains, which were stitched again
from its placement (16 chains, 15,806 flops, core_clk chains of 1,090 or
1,091), the four-state reset on the netlist, and the equivalence of the
compact's placed netlist with the RTL. CI runs the function group once,
since it does not depend on the outline, and each outline's early check
on its placed block.

