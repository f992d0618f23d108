Metal ECO route
===============

A metal ECO on the routed block reconnects cells that are already placed,
so only the nets whose connections changed get new wires. Every other
net keeps its wires exactly, clock nets included, and no cell moves. The
router cannot be held to that on the routed database: it moves sound
wires of other nets to make way, whatever their wire type or
``dont_touch``. ``make eco_route`` therefore routes the changed nets in a
scratch copy in which every other net is special wiring, which the router
treats as fixed, and then splices the new routes into the patched layout.

Use
---

The ECO script writes the patched layout and a list of the nets it
changed, one name a line. In the patched layout the cells are those of
the base, and the listed nets carry their new connections and no wires
(wires left on a listed net are taken off).

::

    make eco_route ECO_INPUT=patched.odb ECO_NETS=changed_nets.txt ECO_ROUTE_DIR=build/eco_route
    make eco_gds ECO_ROUTE_DIR=build/eco_route

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
     - default
   * - ``ECO_INPUT``
     - the patched database (``.odb``) or DEF
     - none
   * - ``ECO_NETS``
     - the changed nets, one name a line (``#`` starts a comment)
     - none
   * - ``ECO_ROUTE_DIR``
     - folder of the run; files named ``eco_*`` and ``reports/eco_*`` in it are replaced
     - ``build/eco_route``
   * - ``ECO_BASE``
     - the routed DEF that the result is compared with
     - ``build/flow/final.def``
   * - ``ECO_SIGNAL_LAYERS``, ``ECO_CLOCK_LAYERS``
     - routing layers of the changed signal and clock nets
     - ``M2-M6``, ``M4-M6`` (as the block's route)

The router runs on eight threads. The run stops with an error when the
router leaves a rule or antenna violation on the changed nets, when the
read-back finds one anywhere in the block, or when the wiring check fails.

.. list-table:: Results in ``ECO_ROUTE_DIR``
   :header-rows: 1

   * - file
     - contents
   * - ``eco_route.odb``, ``eco_route.def``
     - the routed result, as read back
   * - ``eco_route.spef``
     - its parasitics, extracted by OpenROAD as for the final stage
   * - ``eco_route.gds``
     - the GDS (``make eco_gds``)
   * - ``reports/eco_scratch_checks.txt``
     - nets routed, rule and antenna violations of the changed nets, seconds
   * - ``reports/eco_route_checks.txt``
     - rule and antenna violations of the whole block after the read-back
   * - ``reports/eco_route_timing.txt``
     - setup and hold at both corners, slew and load violations
   * - ``reports/eco_wiring.txt``
     - the wiring check: changed nets and components, layers of the changed nets

Steps
-----

``scripts/eco_splice.py hold`` writes the scratch DEF. Each unlisted net
moves to the special nets with its connections, and each of its shapes
becomes a special rectangle or via at exactly its place. A regular wire
runs half its width past each end point (or its rule's extension, or the
extension given at the point), so that extension is written into the
rectangle, and patch rectangles are placed at their points. Vias stay
vias, so the router sees the cuts. A net with a non-default rule gets its
rule's widths.

``flow/eco_route.tcl`` reads the LEFs and the scratch DEF, global-routes
the listed nets alone and routes them in detail. The router's report and
its own count of violations must agree and be zero, and each listed net
is checked for antennas. ``scripts/eco_splice.py splice`` then puts the
new routes into the patched DEF, whose other nets are untouched text, and
adds any via definition that the routes use and the patched DEF lacks.

``flow/eco_readback.tcl`` reads the spliced DEF with the libraries and the
constraints, runs the router's rule check and the antenna check over the
whole block, extracts it, reports timing and writes the database and DEF.
``scripts/check_eco_wiring.py`` finally compares that DEF with the base.

Wiring check
------------

The check compares two DEFs net by net. A net has changed when its
connections, its options or its wire geometry differ. Geometry is compared
as the multiset of wire rectangles and placed vias, so the same shapes
written in another order or with the extension spelled out count as
equal. It also lists every component that was added, removed, moved or
resized (fill included), and any change in the pins, the special nets,
the via definitions or the rest of the file.

It passes only when the changed nets are exactly the listed ones, every
listed net with two or more pins has wires, and nothing else changed
(added via definitions are allowed). For each changed net it prints the
layers of its old and new wiring, and for each layer the shapes removed
and added. A via counts on its cut layer and both metal layers. Every
layer with a removed or added shape is a mask that has to be made again.

``make check_eco_wiring_demo`` runs the check on three small DEFs that
``tests/eco_wiring/demo.py`` writes: a reroute of the listed net with
another net rewritten in a different order (must pass), an unlisted net
nudged by one track and a filler moved by one site (must fail on exactly
those), and a listed net left as it was (must fail).

Metal changes
-------------

The route is one step of a metal change on the signed-off base. The other
steps are make targets too, and a change brings four things of its own:
patches, a description of the nets to find, a layout script and a sign-off
configuration. Release 1.1's transmit inhibit was built this way, and its
files in commit 8fc7f3d (``eco/``, ``signoff/txf_eco.toml``) serve as an
example. A next change goes as follows.

1. Record the base. When ``make signoff`` of the base has given SIGNOFF
   PASS, write that commit and the checksum of its final DEF
   (``sha256sum build/flow/final.def``) into ``eco/base.txt``, as two lines
   ``commit COMMIT`` and ``final_def_sha256 SHA256``. ``make eco_base_check``
   compares the built base with the record, and the change's build starts
   with the same comparison. The file holds release 1.2's block, signed
   off at commit cf1b4c1.
2. Write the patches. Files ``eco/NN-name.patch`` apply in name order
   (``patch -p1``, no fuzz) to a copy of the RTL, the models, the model,
   the tests, the testbench and ``design.json`` in ``build/eco/src``.
   ``make eco_src`` writes the copy and ``make eco_synth`` synthesizes it
   with the base's script and constraints. Both stop when ``eco/`` holds
   no patch, and when a patch does not apply.
3. Describe the nets to find (below) and check the description on the
   base: ``python3 scripts/eco_map.py build/flow/final.v DESCRIPTION
   --liberty ...``, as ``make eco_layout`` runs it.
4. Write the layout script (below) that makes the change on spare cells.
5. Build the change:

   ::

       make eco_layout ECO_SCRIPT=eco/NAME.tcl ECO_MAP_SPEC=eco/NAME_nets.json

   It checks the base, finds the nets, runs the script on the base's
   database, routes the changed nets alone on ``ECO_SIGNAL_LAYERS``
   (M2 to M4 unless given) with the wiring check against the base, writes
   the final database, DEF, netlist and GDS into ``build/eco/flow``, and
   times the block and the changed paths at every mode and corner
   (``reports/final_timing.txt``, ``reports/eco_paths.txt``).
6. Sign off. The change's configuration, say ``signoff/txf_NAME.toml``,
   includes the shared files as ``signoff/txf.toml`` does, names
   ``build/eco/design.json``, the patched copy's netlist
   ``build/eco/synth/txf.v`` and the changed block's ``final.def`` and
   ``final.gds``, and has a ``[frozen]`` table that starts from
   ``build/flow/final.def`` and keeps the base layers, the clock tree, the
   placement, the ports, the pins and the outline, with the layers that the
   change leaves alone and a written reason. Then

   ::

       make eco_signoff ECO_SCRIPT=eco/NAME.tcl ECO_MAP_SPEC=eco/NAME_nets.json \
           ECO_CONFIG=signoff/txf_NAME.toml SIGNOFF_ARGS=--release

   builds the base and its views, the patched copy's synthesis, the change
   and the changed block's views, runs the whole sign-off of the change's
   configuration and then the own checks on the changed block, with
   ``eco_base_check`` and ``check_eco_wiring`` added. It stops at once
   without ``ECO_SCRIPT``, without ``ECO_CONFIG``, or when the
   configuration has no ``[frozen]`` table.

``make image IMAGE_DIR=build/eco/flow IMAGE_REPORT=build/eco/flow/reports/edit.txt``
draws the changed block with the spare cells that the change used.

The parts that need no change are checked on every landing: the wiring
check and the search for nets by function on small inputs
(``check_eco_wiring_demo``, ``check_eco_map_demo``) and the base check on
the built base (``eco_base_check_demo``, which records the base it finds,
passes it and refuses a copy with one cell moved by a site).

Finding nets by function
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps the names of registers but names the logic between them
freely, so a change finds the nets it joins by what they compute.
``scripts/eco_map.py`` takes the routed netlist, the cells' Liberty views
and a description file in JSON:

.. list-table::
   :header-rows: 1

   * - key
     - contents
   * - ``signals``
     - a name for each input of the wanted functions, as ``{"register": RTL name}``, ``{"port": name}`` or ``{"pin": "instance/PIN"}``
   * - ``functions``
     - a list, each with ``name``, ``signals``, ``function`` (a Python expression over ``r['signal']`` with ``&``, ``|`` and ``~``), ``search_from`` (registers whose D input cone is searched) and ``depth`` (cells, 8 unless given)
   * - ``reset``, ``reset_check``
     - the function that is the reset, and registers that reset to 0
   * - ``d_nets``
     - registers whose D net the script needs

A register's value is read as its flop's inverted QN, because synthesis
keeps each register's polarity. The script proves that on the
``reset_check`` registers, whose D must be 0 wherever the reset is
asserted, and refuses a description that reads a register without them.
Every net in the searched cones that depends on the function's signals
alone is evaluated over all their values. A net that equals the function
is a copy of it, one that equals its complement an inverted copy, and a
buffer's copy of a match counts as its root. The run stops when no net
matches. With ``--def`` it also marks the copies wired on M4 and below,
since rewiring one of them leaves the upper masks alone.

The JSON report lists every match with its loads. The Tcl file that the
layout script reads sets ``eco_nets``: ``NAME`` and ``NAME_n`` for a
function's copies and inverted copies, ``NAME_low`` and ``NAME_n_low`` for
those wired low, ``signal:NAME`` for each signal's net and ``d:REGISTER``
for each D net.

The layout script
~~~~~~~~~~~~~~~~~

The script runs in the router's shell with the flow's environment, reads
the base's database and the nets found, and writes the changed database.

.. list-table::
   :header-rows: 1

   * - name
     - use
   * - ``ECO_BASE_DB``
     - the base's final database, to read
   * - ``ECO_NETS_TCL``
     - the nets found by function, to source (an empty ``eco_nets`` without ``ECO_MAP_SPEC``)
   * - ``ECO_DIR``/``1_edit.odb``
     - the changed database, with the changed nets' wires removed
   * - ``ECO_DIR``/``changed_nets.txt``
     - every net whose connections changed, one a line, for the route and the wiring check
   * - ``ECO_DIR``/``reports/edit.txt``
     - what was done, naming every spare used, with a line ``spares used N, nets changed M``
   * - ``ECO_DIR``/``registers.txt``
     - for each spare flop that now holds a register, the spare's name and the register's name in the patched copy's netlist, so that the own equivalence check can pair them

New nets are named ``eco_*``, which is how the changed paths are timed. A
spare's inputs sit on its cluster's tie net, which is ``dont_touch``, so
the script lifts that before it moves a pin off it.

Limits
------

* The held nets' shapes are fixed obstacles to the router at the
  default spacing. A held net's non-default spacing is not kept against
  the new wires, although the block has no such rule today.
* A pin of a changed net that the held wires close off cannot be reached.
  The route then fails, and the blocking net must be listed as well.
* Among fixed neighbours the router climbs: in the trial the new routes
  ran mostly on M4 and M5, where the same edit routed on the database
  stayed lower. Lower ``ECO_SIGNAL_LAYERS`` where fewer masks matter.
* Wiring with TAPER, STYLE, MASK or VIRTUAL is refused rather than
  converted. A listed net that the patched DEF holds only among its
  special nets, or not at all, is not routed, and the run names it.
* The read-back builds the database from DEF, so properties that DEF does
  not carry, such as ``dont_touch``, are not in ``eco_route.odb``.
