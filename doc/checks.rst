Checks beside sign-off
======================

Sign-off runs the testbench, equivalence with the layout, crossings and
timing, but it does not simulate the scan chains, look for unknown values
after reset, measure the SLVT share and utilization or hold the clock
trees to the design plan, nor read the hand-off views back. ``make own_checks`` covers these with eighteen
checks of our own on the strip and fifteen on the compact outline (``OUTLINE=compact``, which leaves out the
three metal-change demos that belong to the strip's signed-off base), and each one fails when its input is missing or its
run does not end with a verdict. The clock check and the read-back time
the ports against core_clk's period, so each runs once for the 1.4 GHz
grade (714.3 ps) and once for the 1.6 GHz grade (625 ps), as
``check_clocks_1400`` and ``check_clocks_1600``, ``check_handoff_1400`` and
``check_handoff_1600``. ``make check_clocks`` and ``make check_handoff``
run both grades.

``make signoff`` is the full run for a commit. It refuses a working tree
that differs from the commit, builds the layout and the hand-off views
once, runs the whole sign-off of ``signoff/txf.toml`` (1.4 GHz) into
``build/signoff/txf`` and of ``signoff/txf_1600.toml`` (1.6 GHz) into
``build/signoff/txf_1600``, and then the own checks. Its last three lines
are the two sign-off verdicts and the own checks' summary (the logs are
``build/signoff/txf.log``, ``build/signoff/txf_1600.log`` and
``build/signoff/txf_own_checks.log``). It fails unless both runs end in
SIGNOFF PASS and the own checks pass. ``SIGNOFF_ARGS`` passes options to
both runs, for example ``--release`` or ``--record``, which writes each
configuration's rows of ``runs/signoff.csv``. The tree is compared with
the commit once, before the first run, since a run with ``--record``
changes that file. A whole run of one configuration takes about 40
minutes and 36 GB.

``make OUTLINE=compact signoff`` does the same for the compact outline:
its layout in ``build/flow_compact``, its views in
``build/handoff_compact``, the whole sign-off of
``signoff/txf_compact.toml`` and ``signoff/txf_compact_1600.toml`` into
``build/signoff/txf_compact`` and ``build/signoff/txf_compact_1600``, and
its own checks in ``build/checks_compact``. The checks that differ by
outline take their rules from the outline's file (``OUTLINE_FILE``):
``check_floorplan`` and ``check_targets`` its aspect, least height,
starting utilization (the strip 61% to 63%, the compact 70% to 72%),
SRAM rows and west region and halos, ``check_handoff_*`` its pin table
(``flow/pins_compact.tsv``), and ``check_power_sources`` its feed file. A
check started without an outline file fails on its inputs.

A metal change on the signed-off base is signed off with
``make eco_signoff`` and a configuration of its own ("Metal ECO route",
section "Metal changes"). There the own checks take the patched copy's
RTL and netlist, and two more checks join them: ``eco_base_check`` (the
base under the change is the signed-off one, by the SHA-256 of its final
DEF in ``eco/base.txt``) and ``check_eco_wiring`` (the rerouted nets are
exactly the changed ones, and no cell, fill, pin or special net moved).

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - time
     - seen to fail on
   * - ``check_reset4``
     - the three resets at their minimum lengths, in four-state simulation of the RTL and the synthesized netlist
     - 12 s
     - a resampler clock gate whose enable leaves out the reset
   * - ``check_scan``
     - 2,838 shifts through all 16 chains of the placed netlist at 5 ns
     - 4 s
     - two ``scan_in`` ports swapped
   * - ``check_equiv``
     - equivalence of the synthesized netlist and of the placed netlist (functional mode) with the RTL
     - 2 min
     - an AND2 made an OR2 in the synthesized netlist, a scan enable tied high in the placed one
   * - ``check_targets``
     - SLVT share and starting utilization of the placed block
     - 4 s
     - a DEF with three fifths of its cells moved to SLVT
   * - ``check_layers``
     - no shape above M7 in the hand-off LEF abstract and GDS
     - 4 s
     - an M8 shape in each
   * - ``check_floorplan``
     - outline, utilization, SRAM places and halos, each SRAM clock pin behind its own wrapper's gate, pins by edge, layers and scan chains of the placed block
     - 10 s
     - a pin moved to the south edge, a rotated SRAM, a broken chain, an M8 setting, a truncated DEF
   * - ``check_routed``
     - router and antenna violations, slack, slew and load counts, macros, SRAM clock pins behind their own gates, supply pins and unrouted nets of the final block
     - 17 s
     - reports with three DRC markers and a setup miss
   * - ``check_power_sources``
     - the outline's sign-off feed points (``signoff/txf_power.toml``, ``signoff/txf_compact_power.toml``) against both ends of every M7 strap of its final DEF, as ``make power_sources`` writes them
     - 1 s
     - the strip's feed file against the compact's final DEF
   * - ``check_clocks_1400``, ``check_clocks_1600``
     - insertion delay and skew of each clock over every sink with the SRAM clock pins, and the port-path registers' offset, at the slow and fast corners, with core_clk at the grade's period
     - 10 s
     - an SRAM clock pin taken off its tree, and the skew limit set to 5 ps
   * - ``check_handoff_1400``, ``check_handoff_1600``
     - the hand-off views against the RTL, the floorplan, the routed DEF, the outline's pin table (release 1.1's for the strip) and each other, the grade's SDC files against its period and budgets, and the Liberty views at a top against flat timing at SS, TT and FF under the grade's SDC
     - 3 min
     - ``check_handoff_demo``
   * - ``check_handoff_demo``
     - the read-back (1.4 GHz grade) on a copy of the views with ``net_time[0]`` moved to M3, ``core_clk`` moved 0.192 um along the east edge and the setup arc of ``lb_valid`` left out of the slow view, which must fail on exactly those
     - 1.5 min
     - (passes only when the read-back fails)
   * - ``check_scan_rules_demo``
     - the floorplan check and the stitch's scan rules on damaged copies of the placed block
     - 1 min
     - a plain flop outside the synchronizers, a scan flop off the chains, a chain flop on another clock, an SE pin on ``test_mode``
   * - ``check_sram_gates_demo``
     - the floorplan check on copies of the placed block with one SRAM clock pin moved
     - 30 s
     - an SRAM pin hung on its gate's input net (the bypass), and one hung on another wrapper's gate
   * - ``check_eco_wiring_demo``
     - the metal ECO's wiring check on three small DEFs ("Metal ECO route", section "Wiring check")
     - 1 s
     - an unlisted net nudged by one track and a filler moved by one site, and a listed net left as it was
   * - ``check_eco_map_demo``
     - the search for nets by function on a small netlist ("Metal ECO route", section "Finding nets by function")
     - 1 s
     - a function that no net computes, a flop that stores its register's complement, and a description that reads registers without a reset check
   * - ``eco_base_check_demo``
     - the base check against a record of the built base, which must pass, and a copy of its final DEF with one cell moved by a site, which must fail against that record and against ``eco/base.txt``
     - 1 s
     - (passes only when the moved copy is refused)

Times are for one build on four threads (``CHECK_THREADS``), after
synthesis, layout and the hand-off views. The tool behind each check is
named in ``tools/``.

Reset
-----

The testbench in ``tests/reset4/`` starts with every register unknown and
all three clocks running at their functional periods. It asserts the
three resets at their minimum lengths (``core_rst_n`` 80 ns,
``mdm_rst_n`` 30 ns, ``apb_rst_n`` 80 ns) in one of three orders: starting
together, ending together, or staggered so that each overlaps the next.
After 80 ns it samples ``sym_tready``, ``desc_ready``, ``apb_pready``,
``apb_pslverr``, ``dac_burst``, ``dac_i``, ``dac_q`` and ``scan_out`` at
every falling edge of their own clock for 1 us, and any unknown or
floating bit fails. It then pulses each reset alone from that known state
and samples again for 500 ns. While ``mdm_rst_n`` is low, ``sym_tready``
and ``desc_ready`` must be exactly 0. The run also fails if the DAC outputs
were already known before the first reset, since it would then prove
nothing.

A simulator takes an unknown clock edge as an edge, so a register behind a
clock gate with an unknown enable still loads its reset value. Each run is
therefore repeated with a clock gate model that stays shut while its
latched enable is unknown (``tests/reset4/icg_shut_unknown.sv``). A
register then sees its reset only when the reset itself opens its gate,
which is what the design review asked for (DR-5). With the reset taken out
of the resampler's gate enable, this model gave unknown DAC outputs from
the first sample on, where the kit's model passed.

Scan
----

``scripts/scan_chains.py`` follows each chain in the placed netlist from
``scan_in[i]`` through buffers, inverters and scan flops to
``scan_out[i]`` and holds its length to the stitch report
(``reports/scan_chains.txt``). The scan flops have only a QN output, so
a chain inverts when it holds an odd number of flops. The testbench in
``tests/scan/`` then shifts with ``test_mode`` and ``scan_en`` high and all
three clocks at 5 ns. Each chain gets 0011 repeated, a zone with one
walking one (three shifts apart from chain to chain, so a swap of chains
shows), and a scrambled pattern, for twice the longest chain and 664
shifts more. A chain's length is the first shift at which its output is
known, because every flop starts unknown. Its polarity comes from that
first bit, and every later bit must then match. Length and polarity must
also equal the trace.

On the current layout the core_clk chains hold 1,086 or 1,087 flops, the
mdm_clk chain 442 and the apb_clk chain 89.

Equivalence
-----------

The synthesized netlist is compared with the RTL, and so is the placed
netlist with ``scan_en`` held at 0 and ``scan_out`` taken off both sides.
The SRAMs are compared at their pins. Registers are matched by behaviour,
not one to one, because synthesis drops register bits that nothing reads.
An unknown value in the RTL (a case that no item matches) may be any
value, and glitches and clock-domain crossings are not judged here. Only a
proof passes; a difference, a time-out after 30 minutes or no answer
fails.

Spare flops that nothing uses are taken out of the placed netlist before
the comparison by ``scripts/tie_idle_spares.py``. A spare flop counts as
idle when its D is tied low, its SE follows ``scan_en`` and its QN reaches
only scan inputs and ``scan_out``. It is replaced by a tie at the QN it
holds from its first clock (high). With ``scan_en`` at 0 no idle spare can
reach a functional register or an output, so the comparison loses nothing
by this. Left in, the idle spares power up in any state and have no
partner in the RTL, and equivalence ends without an answer. A spare flop
that a metal change uses has a live D and stays in the netlist, where it
is compared like every other register.

Targets
-------

``scripts/check_targets.tcl`` reads the DEF of the latest layout. The
specification allows SLVT on at most 32% of the cells, physical-only
cells aside, and a cell of any other threshold fails the count. The
starting utilization (synthesized cells and SRAMs against the core) must
lie within one point of 62%. The figure with the cells that layout added
is reported beside it. On the current layout the share is 6.5% and the
utilization 61.7% (63.1% with layout's cells).

Clock trees
-----------

``scripts/check_clocks.tcl`` reads the final database with the wires
that the ECO stage extracted (``8_eco.spef``), since the final stage only
writes that database again. The arrival at a pin is taken midway between
its early and late arrival, as the flow's clock reports and the port
budgets take it. Every register clock pin and every SRAM clock pin
(``clk``, ``rclk``, ``wclk``) counts as a sink. For each clock at each
corner the check gives the insertion delay (mean, least and greatest) and
the skew over all sinks. The registers on paths from or to a port are
held to the mean over the registers alone, because the port budgets count
from that mean.

The functional constraints are read with core_clk at one speed grade's
period (``CORE_CLK_PERIOD``), which sets the core_clk port budgets and so
which registers lie on port paths, and the log names the period
(``build/checks/clocks_1400.log`` and ``clocks_1600.log``).

The check fails when the skew over all sinks exceeds 25 ps, the limit of
the design plan's clock structure, when a port-path register lies more
than 30 ps from the mean, when an SRAM clock pin carries no clock, when a
driver on a clock net has no extracted wire, or when an arrival can't be
read. ``CLOCK_SKEW_LIMIT`` and ``CLOCK_PORT_LIMIT`` (ps) change the
limits, and ``CLOCK_DB`` and ``CLOCK_SPEF`` point the check at another
database. The core_clk insertion is printed beside the design plan's aim
of about 300 ps as a figure, not a limit.

On the layout of commit ba448fe the check passes 14 of 14:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion mean (least to greatest)
     - skew over all sinks
     - SRAM pins from the register mean
     - worst port-path register
   * - core_clk
     - slow
     - 298.5 ps (290.2 to 308.4)
     - 18.3 ps
     - up to +5.5 ps (16 pins)
     - -2.4 ps (71 registers)
   * - core_clk
     - fast
     - 196.9 ps (188.4 to 209.3)
     - 20.9 ps
     - up to +10.0 ps
     - +5.2 ps
   * - mdm_clk
     - slow
     - 111.7 ps (107.6 to 124.6)
     - 17.0 ps
     - up to +13.1 ps (8 pins)
     - +5.6 ps (397 registers)
   * - mdm_clk
     - fast
     - 68.6 ps (65.3 to 80.0)
     - 14.6 ps
     - up to +11.4 ps
     - +4.6 ps
   * - apb_clk
     - slow
     - 94.3 ps (93.7 to 95.1)
     - 1.3 ps
     - none
     - +0.8 ps (88 registers)
   * - apb_clk
     - fast
     - 58.5 ps (57.9 to 59.0)
     - 1.1 ps
     - none
     - +0.6 ps

On an earlier layout, with the clock pin of ``u_lms.u_ram_lb0.u_macro``
taken off its net, the check failed on that pin, and with
``CLOCK_SKEW_LIMIT=5`` it failed on four of the six skews. OpenROAD's
extraction leaves the unread ``apb_pprot`` ports without wires, so the
check takes a port among the unannotated drivers as on a clock only when
it is a clock's source. The SRAM figures rest on their typical-only
Liberty, so they are estimates.

Hand-off views
--------------

``scripts/check_handoff.py`` reads the views in ``build/handoff`` as the
chip will. The ports of the LEF, of each Liberty view and of the netlist
must have the RTL's names, directions and widths. Every signal pin must
lie on the floorplan's edge and layer and equal its shape in the routed
DEF, and VDD and VSS must be M7 pins on exactly the DEF's M7 straps, each
from the south to the north edge. Every pin must also equal its row in
the table of release 1.1's pins (``flow/pins_release_1_1.tsv``,
``HANDOFF_PIN_TABLE``) in direction, use, layer, edge and shapes, with no
pin missing or added. This comparison still holds when the layout and
its DEF move a pin together, which the check against the routed DEF
cannot see. A table that is missing or has a row that does not parse
fails the read-back. Each run reads one speed grade's SDC files
(``txf_1400_func.sdc`` and ``txf_1400_shift.sdc``, or the ``1600`` pair).
The functional file must give core_clk the grade's period, and both must
use plain SDC commands only, give every port its budget from a reference
register at its share of that file's period, and read in a timer with
the netlist alone without a message. Each Liberty view's ``minimum_period`` of
each clock, which holds the block's own register paths, must fit the
grade's period. The views are written with the 1.4 GHz grade's setup
uncertainty, so at 1.6 GHz that figure reads 2.75 ps high. Each Liberty
view must have setup and hold at every budgeted input, a clock-to-output
arc at every budgeted output and the insertion of every clock.

At each corner a wrapper then instantiates ``txf`` once from its LEF and
Liberty and once from the routed netlist and SPEF, with the same clocks,
drivers, loads and budgets, the budgets counted from the clock's mean
arrival at the registers as the flat session measures it. Every port's
setup and hold slack from the view must lie within 5 ps of the flat
slack on either side, every port must meet its budget, and each clock's
mean insertion must lie between the view's shortest and longest clock
tree path. The integration notes give the figures of the current views.

What is not covered
-------------------

* The reset test drives no traffic, so an unknown register that reaches
  the outputs only during a burst is not seen here.
* The scan test shifts only. Capture, the reset bypass in test mode and
  the shift timing are left to sign-off's shift mode.
* Equivalence with free registers proves the outputs, not a one-to-one
  register map, and takes the RTL's unknown values as free.
* The idle spare flops are not compared. The script's structural rule
  (D tied low, SE on ``scan_en``, QN on scan inputs alone) stands in for
  the proof there.
* The clock check leaves out the typical corner and the SRAMs' internal
  clock paths. Its skew is the spread of arrivals over all sinks, not the
  skew between launching and capturing registers.
* The pin table holds the LEF abstract's pins only, so the GDS's pin
  shapes are not compared with release 1.1's. The table's writer and the
  read-back share one reader of the LEF, which was checked once against
  a separate extraction from release 1.1's LEF text (2,398 shapes).
* The read-back times the functional mode only and leaves the reset ports
  out.

Landing checks
--------------

``.ci/run`` installs what the checks use and runs ``make ci``, which
builds the platform and then runs the function group beside synthesis and
the two outlines' layouts. Each step records its verdict, and a step that
leaves none counts as failed. The run ends with ``ci: N passed, N
failed`` over 27 steps.

.. list-table::
   :header-rows: 1

   * - group
     - steps
   * - function
     - the reference model's self-check (``model``), the eight unit tests side by side (``unit_*``), ``grade_designs`` (``design_1600.json`` against ``design.json``), ``signoff run signoff/txf.toml --only lock,design,bench,coverage,mutants`` (``signoff_function``), ``signoff run signoff/txf_1600.toml --only lock,design,bench`` (``signoff_function_1600``), and the metal change's wiring check and search for nets by function on their small inputs (``eco_demos``)
   * - each outline, once detailed placement ends
     - ``signoff run --early`` of the outline's two configurations on its placed DEF (``signoff_early``, ``signoff_early_1600``), and the floorplan and scan target check with the outline's rules, each SRAM clock pin behind its own gate among them (``floorplan_targets``)
   * - each outline, to GDS
     - ``layout``
   * - each outline, once the block is routed
     - the routed-block check (``routed``) and the equivalence of the synthesized and placed netlists with the RTL (``equivalence``) side by side, and for the strip the final DEF against ``eco/base.txt`` (``strip_checksum``) and the base check's demo (``eco_base_demo``)

The compact's layout steps carry the suffix ``_compact``. The two outlines
are laid out side by side from the one netlist, the layout at six threads
and the router at eight. The placed block's checks read only
``5_detail_place.def``, so they run beside the clock tree and routing,
which leaves the routed block's checks, about two and a half minutes, on
the critical path after routing. Everything else, timing at every corner
and mode as sign-off reads it, DRC and LVS, power and the static drop,
the gate-level simulations, the hand-off views and the own checks, runs
only in ``make signoff``.

A clean clone with an empty HOME, alone on the machine, passed 27 of 27
in 19.2 minutes, of which detailed routing and the ECO took about 10,
against 28.3 minutes when every layout check ran after the layout
(``runs/2026-12-27_ci_time.rst``).

Estimates and reports
---------------------

These targets give figures ahead of sign-off or break a sign-off run's
figures down. None of them is a check of the design, and none runs in
CI or in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - target
     - what it gives
     - how far it is from sign-off
   * - ``make power_estimate POWER_STAGE=place|cts|final POWER_GRADE=1400|1600``
     - power of a stage on the workload, with the RTL workload's activity mapped onto the stage's netlist
     - 2.1% (release 1.1) and 4.1% (release 1.2) above sign-off's total. The clock tree and SRAMs agree within 0.03 mW, and the logic reads about 24% high, because its cycle model takes a cell's inputs as independent
   * - ``make ir_estimate IR_STAGE=final|6_cts|5_detail_place``
     - static drop of each rail from OpenROAD's solver, with sign-off's resistances and feed points and the cells at a uniform activity
     - within 4% of sign-off on release 1.0's grids (design plan, "Power grid"). Since the clock gates of release 1.2 it reads about twice sign-off's drop (the strip at 1.6 GHz 13.8 mV at ``6_cts`` against 6.24 mV), so it serves only to compare grids and outlines read the same way
   * - ``make power_breakdown POWER_SIGNOFF=DIR``
     - a sign-off run's power by group, SRAM kind, clock gate and unit
     - its groups must add up to sign-off's total within 0.1 mW, or it stops
   * - ``make grade_causes``
     - setup endpoints of the routed block at both grades' periods, counted by unit and cause
     - timed in OpenROAD from the final extraction
   * - ``make power_sources``
     - the outline's sign-off feed points, from both ends of every M7 strap of its final DEF
     - written into ``signoff/txf_power.toml`` or ``signoff/txf_compact_power.toml``, which ``check_power_sources`` holds to the DEF

Each reader has a demo that must stop it on a damaged input:
``make power_activity_demo`` (an activity table without the corrector's
bits), ``make power_breakdown_demo`` (a table cut short, a table without
its leakage column, and a total 0.5 mW off its groups) and ``make
grade_causes_demo`` (an endpoint line that lost its wire delay). The
power breakdown's demo also needs the undamaged inputs to pass, and it
reads the outline's 1.4 GHz sign-off run unless ``POWER_SIGNOFF`` names
another. Like the estimates, the demos run outside CI and ``make
signoff``.

Speed grade inputs
------------------

``design_1600.json`` must equal ``design.json`` with core_clk at 625 ps,
because sign-off runs the 1.6 GHz grade's bench and gate-level
simulations at the period in it. ``make check_grade_designs`` writes that
file again in memory and fails on any difference; CI runs it. It was seen
to fail on a copy with the period changed to 0.626 ns and on a design
file whose first clock is not core_clk.

The route stage stops when SLVT exceeds 30% of the standard cells, so
that the routed ECO keeps room under the specification's 32%. The same
code with its limit set to 10% stopped on release 1.3's routed database
(17.5%) with its error.

Outlines
--------

Each outline's file holds every number in which the outlines differ, and
the checks that judge them read it. Started on the strip's placed DEF with
the compact outline's file, the floorplan check failed on the aspect
(5.000:1 against 1.9 to 2.1), the starting utilization (62.56% against
70% to 72%) and the halos (881 cells within the compact's 1.08 um of a
short edge), and passed the other 48 items. ``scripts/outline_value.tcl``,
through which make reads an outline's pin table, exits 1 on a missing key,
and make stops when it gives no pin table.

CI checks the strip's final DEF against the SHA-256 of the signed-off
base in ``eco/base.txt`` (step ``strip_checksum``, ``make
eco_base_check``), so that a change made for the compact cannot move the
strip's layout unseen. The base check's demo refuses a copy of the final
DEF with one cell moved by a site, both against a record written for the
demo and against ``eco/base.txt``; on the strip's DEF it printed
``eco demo: PASS, the moved base was refused against eco/base.txt``. The
step's own command, ``make eco_base_check``, run once with ``FLOW_DIR``
naming a folder that held that moved copy as ``final.def``, refused it
(sha256 ``2e7281f8...`` against the recorded ``85c859ab...``) and exited
with status 2, and on the strip's own DEF it passed.

``scripts/pin_plan.py`` writes the compact's pin plan from the strip's
table. Given the strip's own outline it returns the strip's 355 signal
pins unchanged, and with ``--supply-from`` it stops when the abstract's
signal pins differ from the plan. ``make check_power_sources`` failed on
the strip's feed file against the compact's final DEF.
