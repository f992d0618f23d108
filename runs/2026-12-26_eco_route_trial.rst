Metal ECO route trial, 2026-12-26
=================================

The metal ECO route was tried on the release 1.0 layout with a test edit
that is not part of the design. In a copy of the final database, seven
pins were moved between nets with odb (disconnect, connect) and the wires
of the eight nets touched were destroyed:

.. list-table::
   :header-rows: 1

   * - edit
     - place
     - nets
   * - inputs of ``hold_view12171`` and ``hold_view12175`` swapped
     - x 26 um
     - ``_054692_``, ``_054758_``
   * - ``rebuffer3132/A`` moved to the scan-enable net
     - x 120 um
     - ``net3128`` (19 pins), ``net3130``
   * - inputs of ``rebuffer5779`` and ``rebuffer1467`` swapped
     - x 329 um
     - ``_076342_``, ``_076358_``
   * - loads of ``rd_out[0]`` and ``rd_out[1]`` of ``u_lms.u_ram_lb0`` swapped
     - x 355 um, at the SRAM's pin edge
     - ``_015944_``, ``_015945_``

``make eco_route`` took the patched database and the list of the eight
nets and ran on eight threads.

Result
------

=============================================  ==========================
item                                           figure
=============================================  ==========================
nets routed                                    8, 180 um (M4 52, M5 105, M6 17)
rule violations, changed nets (router)         0
antenna violations, changed nets               0
rule and antenna violations, whole block       0 and 0 after the read-back
wiring check against the base                  PASS: 8 nets changed, all listed; no component changed
setup and hold, flow's reading                 +35.6 ps at SS, +12.0 ps at FF, as the base
route step (DEF conversion, route, splice)     60 s, of which the router 10 s
read-back, checks, extraction, timing          68 s
wiring check                                   about 40 s
=============================================  ==========================

The check's table of the changed nets' shapes by layer:

=====  ===  ===  =======  =====
layer  old  new  removed  added
=====  ===  ===  =======  =====
M1      51   48       19     16
V1      51   48       19     16
M2     184  147      111     74
V2      68   51       47     30
M3     167  163      132    128
V3      35   49       29     43
M4      87  200       74    187
V4      18   71       15     68
M5      51  172       40    161
V5       9   23        6     20
M6      14   36       10     32
=====  ===  ===  =======  =====

Every layer from M1 to M6 changed, so the edit would need eleven new masks;
V6 and M7 kept theirs. The GDS was streamed from the result's folder with
``make eco_gds``. Its shape counts on V1 to V6 differ from the release
GDS by exactly the via changes above (V1 -3, V2 -17, V3 +14, V4 +53,
V5 +14, V6 0), so the vias came through.

The check was also run on a copy of the result in which one unlisted net
(``_000003_``) had one M3 segment shortened, one decap was moved by one
site and another was swapped for a smaller one. It failed with
``FAIL 2 component changes`` and ``FAIL 1 changed nets not in the list:
_000003_``, and listed both decaps by name. The block's rule check found
five violations on a copy with one wire of ``_000001_`` copied into
``_000002_``, so the read-back's check is live too.

Comparison
----------

The same edit was routed directly on the patched database as well, with
an incremental global route and a detailed route. In this trial the
router moved no other net there either: the wiring check passed on its
DEF, and the route took 2 s. Its routes stayed lower (161 shapes added on
M5 against 21). Holding the other nets is therefore a guarantee here, not
a measured gain, and the check is what shows for each ECO that no other
net moved. Routed with ``ECO_SIGNAL_LAYERS=M2-M4``, the held edit also
came out clean, with 182 um on M2 to M4 (M3 105 um, M4 71 um).

Not run
-------

Sign-off was not run on the result, and timing was read in the flow's own
session, not in the six sign-off views. LVS was not run. The block has no
non-default rule, so that part of the conversion was not exercised, and
the trial did not meet the router's missing pin access (DRT-1231).
