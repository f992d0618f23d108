Closing the respun block, 2026-12-26
====================================

Four faults came up between the first respun layout and the release run.
Each was found by a whole sign-off run or by the own checks on the
project's build, and each fix went into the next layout. Every layout was
built with ``make THREADS=8 gds final_timing`` and read with
``make check_clocks``; the whole runs were ``signoff run
signoff/txf.toml`` with their own ``--out``.

RTL reading of the zone table
-----------------------------

The whole run ``build/signoff/full12`` on commit 7d1591a's layout ended
in SIGNOFF FAIL on ``rtl`` and ``record``::

    ERROR rtl          0 of 1 items passed, 204 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

Written from 20 generate blocks on 20 gated clocks, the corrector's
``zone_entry`` array stayed a memory in sign-off's reading of the RTL,
which has no model for one. Commit dc1a47e gives each entry's registers
to its own generate block and reads them through a wire array. ``rtl``
then passed (``build/signoff/rtl12``). ``record`` failed because the
figures had moved from release 1.1's (power 145.4 to 77.2 mW), and the
next whole run was made with ``--record``.

Setup margin
------------

The new RTL gave another synthesis and another tree, and setup at SS fell
to +14.0 ps on the half-band accumulators (``u_resampler.u_hb2.gen_b[3].acc[18]``),
under the 20.7 ps that the block keeps as a goal. The routed ECO had
repaired setup to 5 ps only. It now repairs to 25 ps (commit 89c8d58),
which resized 24 cells on 19 endpoints and gave +25.5 ps. The whole run
``build/signoff/rec12`` with ``--record`` on that layout gave SIGNOFF PASS
with 28 checks.

Pins
----

The own checks on that layout failed the hand-off read-back's new pins
table::

    FAIL pins table: 353 pins differ from tests/cases/handoff/pins_release_1_1.tsv: apb_clk M4
         0.000,44.448,0.084,44.472 against 0.000,77.952,0.084,77.976; ...

The floorplan placed the pins with ``place_pins``, which follows the
netlist, so the respun netlist moved almost every pin along its edge.
Release 1.2 must keep release 1.1's pins, so the floorplan now places each
signal pin from the pin plan written from release 1.1's abstract
(``flow/pins_release_1_1.tsv``, commit 3f28827), which the read-back
compares with too.

Hand-off views at the APB inputs
--------------------------------

With the pins back in place, the read-back's timing item failed at SS and
TT::

    FAIL timing slow: 0 ports timed in one only, 19 outside -14 to +5 ps: apb_paddr[10] hold +164.4 in the
         view, +159.1 flat; ...

Every APB input ran about 95 um from its pin to its own buffer, which
repair had left near the bridge's registers, so the pin drove 23 fF with
112 ps of slew at SS. There the view's tables read hold up to 7.3 ps
better than flat timing, against the read-back's 5 ps. The routed ECO now
moves each port's own buffer beside its pin when it lies more than 10 um
away (59 ports, commit 0ba0915), and the views read within -13.6 to
+0.3 ps of flat timing at SS (28 of 28 read-back items).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout (commit)
     - setup SS (ps)
     - hold SS / TT / FF (ps)
     - core_clk skew SS / FF (ps)
     - insertion SS (ps)
   * - 7d1591a: first respun layout
     - +21.7
     - +28.9 / +19.4 / +12.9
     - 16.9 / 20.6
     - 293.9
   * - dc1a47e: zone entries in generate blocks
     - +14.0
     - +28.3 / +18.7 / +13.0
     - 13.3 / 10.5
     - 330.0
   * - 89c8d58: setup repaired to 25 ps
     - +25.5
     - +28.3 / +18.7 / +13.0
     - 13.3 / 10.5
     - 330.0
   * - 3f28827: release 1.1's pins
     - +25.1
     - +26.1 / +18.7 / +13.0
     - 15.4 / 14.8
     - 301.8
   * - 0ba0915: port buffers beside their pins
     - +25.1
     - +26.1 / +18.7 / +13.0
     - 15.4 / 14.8
     - 301.8

Setup and hold are the final timing step's, as sign-off reads them, in
both modes; setup rests on the SRAMs' typical-only views and is an
estimate. The insertion delay moved with each synthesis because the tree
builder chose a different depth; with the pins fixed it came back to
about 300 ps.
