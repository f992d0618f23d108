Landing checks within 30 minutes, 2026-12-27
============================================

The landing checks (``make ci``, 27 steps) took 33.0 minutes on a clean
clone of release commit 9113c05, their first 20 minutes beside the
release run's own checks. The specification aims at 30 minutes. The
order of the steps alone was changed: no step, check or thread count.

Before
------

A clean clone of commit e1bc7a4 with an empty HOME, alone on the
machine, passed 27 of 27 in 1,700 s (28.3 minutes). Seconds from the
start, from the step logs and the flow's ``times.txt``:

::

    synthesis                                   8 to 96
    layouts, strip and compact side by side    96 to 1035 and 1014   (8_eco 636 and 624 s)
    function group beside them                 10 to 901
    signoff_early, then signoff_early_1600   1035 to 1507             (about 230 s each)
    floorplan_targets, routed                1507 to 1543
    equivalence                              1543 to 1696             (placed netlist 132 s)

After the layout each outline ran its six checks one after the other,
for 11 minutes, while the machine stood mostly idle (load 3 to 9 of 15
cores). The early sign-off and the floorplan check read only
``5_detail_place.def``, and the routed check, equivalence, the checksum
and the base demo do not depend on each other.

Change
------

``ci_layout`` (``flow/ci.mk``) now builds detailed placement first and
starts the placed block's three checks in the background, beside the
clock tree and routing. Once the block is streamed, the routed block's
checks run side by side, each printing to a file of its own, shown in
order afterwards. A failed placement leaves the placed checks without a
verdict, so they count as failed. A run of ``make ci_routed`` with the
routed check and the checks' make replaced by ``false`` recorded all four
steps as FAIL.

After
-----

A clean clone of commit 3fbcbab with an empty HOME, alone on the
machine, passed 27 of 27 in 1,154 s (19.2 minutes):

::

    synthesis                                   8 to 74
    placement, both outlines                   74 to 120 and 130
    placed checks beside the tree and routing 120 to 684              (signoff_early_1600 310 s under load)
    layouts to GDS                            130 to 963 and 999      (8_eco 627 and 596 s)
    function group beside them                  8 to 846
    routed checks side by side                963 to 1152             (equivalence the last)

.. list-table::
   :header-rows: 1

   * - figure
     - before (e1bc7a4)
     - after (3fbcbab)
   * - whole run
     - 1,700 s
     - 1,154 s
   * - from the end of routing to the verdict
     - 661 s
     - 153 s
   * - clock tree stage, strip / compact
     - 103 / 99 s
     - 125 / 121 s
   * - detailed routing and ECO, strip / compact
     - 636 / 624 s
     - 596 / 627 s
   * - peak load, memory in use
     - 21, 24.3 GB
     - 25, 22.4 GB

A second clean clone, of commit 03cf947 (the README and documents on
top of 3fbcbab), passed 27 of 27 in 1,229 s (20.5 minutes) with the same
two final DEFs.

The early checks slowed the clock tree stage by about 20 s, and the
router's stage was unchanged within its spread. Both final DEFs equalled
release 2.0's (sha256 ``85c859ab...`` and ``b468a624...``). The run
beside other work is not repeated here; at 33.0 minutes before, it had
shared the machine with a release run for its first 20 minutes.
