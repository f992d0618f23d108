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
