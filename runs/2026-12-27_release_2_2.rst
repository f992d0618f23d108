Release 2.2: Liberty views timed one input at a time, 2026-12-27
================================================================

Release 2.2 keeps release 2.1's RTL, netlist and both layouts, and
changes the hand-off Liberty views and their read-back. It mends the
one own check that kept the compact outline from being signed off.

The miss
--------

Release 2.1's read-back of the compact's views failed at both grades on
one port::

    FAIL timing slow: 0 ports timed in one only, 1 outside -14 to +5 ps: apb_pslverr setup +4267.6 in the view, +4282.7 flat

On that path one net drives both A2 and C1 of the OA222 ``_089282_`` and
another both B2 and C2. The router's view writer times the inputs of a
gate that carry one signal as switching together unless told otherwise,
where sign-off and the read-back's flat timing, both in OpenSTA, take
them one at a time. The read-back allowed a view to read up to 14 ps
worse than flat timing for that effect, a figure set from the modem
inputs of release 1.0's views (12.9 ps).

Views written one input at a time
---------------------------------

From release 2.1's routed databases (the final DEFs of this release),
the three Liberty views of each outline were written again by hand with
the writer's joint timing turned off, and the read-back was run on them
at both grades:

.. list-table::
   :header-rows: 1

   * - views
     - outline
     - view less flat timing, SS / TT / FF (ps)
   * - release 2.1, inputs switching together
     - strip
     - -10.8 to +0.2 / -7.6 to +0.2 / -5.9 to +0.2
   * - release 2.1, inputs switching together
     - compact
     - -15.1 to +0.4 / -9.4 to +0.3 / -7.1 to +0.2
   * - one input at a time
     - strip
     - -0.6 to +0.3 / -0.4 to +0.2 / -0.5 to +0.2
   * - one input at a time
     - compact
     - -0.4 to +1.1 / -0.4 to +0.7 / -0.5 to +0.4

The figures are the same at both grades. With one input at a time the
views give the block's own sign-off timing at a top, so they are now
written that way (``tools/views.tcl``, sourced by ``flow/handoff.tcl``),
and the read-back's allowance for a view that reads worse falls from 14
to 5 ps, the table lookup error that already bounds a view that reads
better. The integration notes ("Views") give what a timer that takes
such inputs together would read at the ports.

The tighter bound was seen to fail on release 2.1's strip views, read
back at 1.4 GHz::

    FAIL timing slow: 0 ports timed in one only, 9 outside -5 to +5 ps: sym_tdata[14] hold +61.9 in the view, +69.7 flat; ...; sym_tdata[39] hold +62.0 in the view, +72.8 flat; ...
    FAIL timing typical: 0 ports timed in one only, 8 outside -5 to +5 ps: ...
    FAIL timing fast: 0 ports timed in one only, 2 outside -5 to +5 ps: sym_tdata[39] hold +25.1 in the view, +31.0 flat; sym_tdata[9] hold +24.3 in the view, +29.4 flat
    handoff check: 29 passed, 3 failed

Release run
-----------

One fresh clone of commit 33de1cb with an empty ``build/``, one whole
sign-off at a time:

1. ``make THREADS=8 synth``, then ``make THREADS=8 layout handoff`` and
   ``make OUTLINE=compact THREADS=8 layout handoff`` side by side (11
   minutes);
2. ``make THREADS=8 signoff SIGNOFF_ARGS=--release`` (49 minutes);
3. ``make OUTLINE=compact THREADS=8 signoff SIGNOFF_ARGS=--release``
   (46 minutes).

Both final DEFs equal release 2.1's: strip ``bcdd19fb...``
(``eco/base.txt``), compact ``21b49ad7...``.

::

    SIGNOFF PASS txf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txf_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 18 passed, 0 failed
    SIGNOFF PASS txf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txf_compact_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 15 passed, 0 failed

All four reports are in release mode. Both outlines are therefore signed
off at both grades. The read-back gave the same lines at both grades,
for the strip and then the compact::

    PASS timing slow: 266 inputs and 81 outputs, the view from -0.6 to +0.3 ps of flat timing (allowed -5 to +5)
    handoff check: 32 passed, 0 failed
    PASS timing slow: 266 inputs and 81 outputs, the view from -0.4 to +1.1 ps of flat timing (allowed -5 to +5)
    handoff check: 32 passed, 0 failed

The sign-off figures, from each configuration's ``report.json``, equal
release 2.1's. Power, the static drop and every SRAM path rest on the
SRAMs' typical-only views and stated power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - strip 1.4 GHz
     - strip 1.6 GHz
     - compact 1.4 GHz
     - compact 1.6 GHz
   * - power on the workload (goal at most 80 / 86 mW)
     - 77.68 mW
     - 81.23 mW
     - 77.33 mW
     - 80.84 mW
   * - setup at SS, func (goal at least +20.7 / +5 ps)
     - +72.1 ps
     - +25.7 ps
     - +68.1 ps
     - +24.8 ps
   * - hold at SS / TT / FF (goal at least 12 ps)
     - +29.3 / +19.5 / +12.8 ps
     - the same
     - +28.5 / +19.2 / +13.0 ps
     - the same
   * - static drop VDD / VSS (at most 3%, 21 mV)
     - 5.33 / 5.24 mV, 0.76%
     - 5.76 / 5.63 mV, 0.82%
     - 6.80 / 6.81 mV, 0.97%
     - 7.09 / 7.09 mV, 1.01%

Endpoints near the 1.6 GHz bar
------------------------------

Release 2.0's compact layout had more core_clk endpoints under 61.3 ps
of setup slack at 625 ps (SS, func) than the strip, 1,205 against 849
(``runs/2026-12-26_compact_closure.rst``). The same count on this run's
layouts, ``make GRADE_WINDOW_625=61.3 build/grade/paths_625.tsv`` and the
same with ``OUTLINE=compact`` on the release clone, then
``scripts/compare_units.py`` on the two files::

    core_clk 625 ps, slow corner: worst setup endpoint of each unit, endpoints under 61.3 ps
    unit                               build/grade/paths_625.tsv         build/grade_compact/paths_625.tsv
                          slack  levels  cell_ps  wire_ps  count    slack  levels  cell_ps  wire_ps  count
    u_burst_buf                        37.6       3    170.2     22.3     35                 26.2       2    152.6     39.1      2
    u_corrector                        26.1      10    438.8      6.4    119                 26.7      12    466.5     10.6     68
    u_lms                              25.7      13    475.2      5.0    287                 24.8      12    458.6     13.4    159
    u_mask_filter                      29.9      24    464.8      4.3    483                 27.5      24    450.9      3.5    198
    u_resampler                        28.6      19    480.6      6.7    117                 25.2      21    467.6      3.8    114

The strip has 1,041 endpoints in the window and the compact 541, about
half. Why the counts moved from release 2.0 was not traced. The
endpoint reader first stopped on the strip's file::

    compare units: build/grade/paths_625.tsv:1044: slack 61.30 ps is outside the window of 61.3 ps

The timer keeps endpoints up to the window itself and the file rounds
slack to 0.01 ps, so the reader now refuses only a slack more than
0.005 ps over the window. With that line raised to 61.32 ps it still
stops.

Landing checks
--------------

``.ci/run`` on a clean clone of 2ad48c6 (this record's first version on
top of 33de1cb) with an empty ``HOME`` passed 27 of 27 in 957 s, with
both final DEFs equal to the release's (``bcdd19fb...``,
``21b49ad7...``)::

    ci: 27 passed, 0 failed

A clean clone of b14644b, which adds the endpoint reader's and the power
breakdown demo's mends, passed 27 of 27 in 1,130 s with the proofs
running beside it, with the same final DEFs.

Outside CI
----------

On main's RTL, which is release 2.1's, ``tests/formal/run.sh`` passed
all 39 checks of its 13 proofs (mutant, control and cover each) in
3,219 s, part of it beside a CI run::

    PASS adapt: the mutant changes none of the checked signals
    PASS adapt: the control fails, as it must
    PASS adapt: the checked situation is reached

None of the proofs covers the two modules that release 2.1 mended. On
the release clone the estimates' demos were run. ``grade_causes_demo``
and ``power_activity_demo`` passed. ``power_breakdown_demo`` passed too,
but its defaults still named release 1.1's metal-change run, so two of
its three damaged copies stopped the breakdown on a missing netlist
rather than on their damage. It now reads the outline's 1.4 GHz run,
must first pass on that run's own inputs, and each copy stopped on its
own damage::

    power breakdown demo: the short copy stopped it: power_breakdown: 94127 cells of the netlist are not in the instance table (_089197_, _089198_, _089199_)
    power breakdown demo: the column copy stopped it: power_breakdown: build/power/breakdown_demo/column/instances.tsv lacks the columns leakage_w
    power breakdown demo: the total copy stopped it: power_breakdown: the groups add up to 77.68 mW, the report gives power_mw 78.18
    power breakdown demo: PASS

``runs/signoff.csv`` was not recorded again, because the layouts and
every recorded figure are release 2.1's.
