Transmit inhibit as a metal change, 2026-12-26
==============================================

The change was built with ``make eco_layout`` on the base of commit
5c9e471 (final DEF SHA-256 3b13d8f9...), first on a trial copy and then in
the project's build, and judged with ``make eco_handoff eco_own_checks``
and one whole ``signoff run signoff/txf_eco.toml``. The figures below are
from the project's builds of commits 9c3a6b9 to 8fc7f3d, which give the
same change and the same final DEF.

Mapping
-------

``scripts/eco_map.py`` found every net it was asked for on the first
try, once two misreadings were mended. At first it took each flop's QN as
its register, and no net of the scheduler matched ``ok & drain_ok``. The
synthesis keeps each register's polarity, so the flop stores the register
and QN is its complement, and the reset of ``rb_ack`` and ``bb_req`` (D is
0 while the reset is asserted) now confirms that on every run. The reset
bypass cell drives the active-low reset, so the reset is
``test_mode ? ~rst_n_out : rst_core_q``. With both mended the script found
``ok & drain_ok`` as one NOR2 output with two loads (the release's AND4
and the late term), and the core reset as four copies of each polarity.

The first edit stopped with ODB-0372: the spares' tie nets are
dont_touch, and the database refuses to take a pin off one. The script now
lifts it from a tie net before it moves a pin.

Route and masks
---------------

The first ``make eco_layout`` in the project's build wrote its results to
``/flow``, because ``flow/eco_layout.mk`` named the change's folder before
the file that sets it was read. The top ``Makefile`` now reads the
platform, the flow and the patched copy's settings first.

The route of the 40 changed nets took 38 s with the neighbours held, with
no rule or antenna violation, and the wiring check passed: 40 nets
changed, all listed, no cell, fill, pin or special net moved. New wiring
stays on M2 to M4, yet M5, M6, V4 and V5 change too, because the reset
copy that the change loads had 16 shapes up there and its wiring is
routed again:

::

    layer      old     new  removed   added
    M3         264     920      210     866
    M4          29     518       21     510
    V4           2       0        2       0
    M5           9       0        9       0
    V5           2       0        2       0
    M6           3       0        3       0
    layers with new or removed shapes (masks to remake): M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
    eco wiring check: PASS

Every copy of the reset tree near the scheduler reaches M5 or M6. The
only copy on M4 and below is the tree's root, 166 um away, where a long
load would slow every reset path, so the script takes it only within
50 um.

Timing
------

The changed block's timing as sign-off reads it equals the base's: setup
+33.9 ps at SS, hold 30.2, 19.3 and 13.0 ps at SS, TT and FF in both
modes. The changed paths keep their margins without a delay cell:

=========================  ==============  ============
path through               setup at SS     hold at FF
=========================  ==============  ============
``eco_rdata_next``         88.1 ps         64.0 ps
``eco_release_open``       108.9 ps        70.5 ps
``eco_err_next``           168.7 ps        86.6 ps
``eco_inhibit_next``       215.1 ps        46.2 ps
=========================  ==============  ============

The least hold of any changed path is 46.2 ps at FF (into the inhibit
flop), the least setup 88.1 ps at SS (the read-back).

Equivalence
-----------

Sign-off's ``equiv`` and ``rtl`` passed on the changed block. The own
equivalence check first ended without an answer (exit 2, "no relation
between the registers was found"), with the idle spare flops already
tied off. Named after its register in the compared copy, the inhibit
flop was paired and the check proved the changed block equal to the
patched RTL in 117 s:

::

    placed equivalence: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
      with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

A copy with one input of one spare NOR2 moved to another new net failed
(NOT-EQUIVALENT, exit 1, seen on ``apb_pslverr``).

Own checks and sign-off
-----------------------

``make eco_own_checks`` passed 15 of 15, with the base checksum, its
failing demo and the wiring check against the base among them. The whole
sign-off of the changed block (``build/signoff/eco_try2``) passed 27
checks, ``frozen`` (7 of 7), ``equiv``, ``rtl`` and ``gatesim`` among them,
and failed three: ``drc`` and ``lvs`` found no GDS, because a rebuild of
the change ran during the sign-off run and emptied its folder, and
``record`` had no row for ``txf-eco`` yet. Both are repeated in the
sign-off runs that follow.
