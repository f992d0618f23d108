Clock tree, 2026-12-26
======================

This run looked at core_clk's distribution along the strip. The aims were
at most 300 ps of insertion delay at the slow corner, at most 25 ps of skew
over all sinks with the SRAM clock pins, fewer hold buffers, and setup at
the slow corner no worse than before. We kept the tree builder's own tree,
built it of SLVT buffers and changed how the SRAM clock pins are hung on
it. On the routed block core_clk now arrives at 304.6 ps instead of 391.8
ps at SS, with 17.8 ps of skew over all sinks instead of 29.9, 2,374 hold
buffers instead of 2,655 and setup at +27.1 ps instead of +13.6. The
insertion delay is still 4.6 ps over the aim by the flow's extraction,
while sign-off's clocks, slack and electrical checks passed and read it
as 298.6 ps. Five forms of a spine along the strip were tried as well,
and none came near the builder's tree.

Every layout below was built from the placed block of commit 5cd3396 on
four threads. ``make layout THREADS=4`` built the starting, the
intermediate and the final layouts. The attempts ran the stage scripts by
hand on copies of the placed block, with ``FLOW_DIR`` pointed at folders
of their own under ``build/``, and the final ``make layout`` wrote the
same ``8_eco.def`` as its attempt.

SRAM clock pins
---------------

The routed block read, at the slow corner (``8_eco_clocks.txt``)::

    clock     corner   sinks    min_ps   mean_ps    max_ps  skew_ps sram_from_mean port_from_mean
    core_clk  slow     15250     382.8     391.8     409.0     26.2     +20.9 (16)     +14.1 (71)
                      worst SRAM u_burst_buf.g_mem[0].u_ram.u_macro/rclk, ...

Both the late SRAM pins and the latest registers came from one net. The
four southern burst buffer SRAMs were hung on their nearest leaf's input
net, ``clknet_9_2__f_core_clk``, whose BUFx8 already drove seven leaf
buffers. With four SRAM buffers more it had 61 ps of slew, so its seven
leaves (135 registers, 404 to 409 ps) were the latest registers of the
block and its four SRAMs the latest sinks. No other leaf came later than
401 ps. Bounding the builder's skew at 20 or 15 ps instead of 30 built
the same tree, since the builder read its own skew as 9 ps.

``flow/cts.tcl`` now hangs the SRAM clock pins in three steps, each timed
at the slow corner on the placement's wires with the clock wires as M5,
the value the trees are built with. These offsets came within 6 ps of the
routed ones (+21.8 against +20.9 ps at ``g_mem[0]`` before the change).

* Every SRAM pin gets its BUFx12f beside the pin, fed from the input net
  of its nearest leaf, as before. A leaf must drive registers: on a trial
  tree (attempt 13 below) a buffer that fed clock gates alone counted as
  a leaf and put two LMS SRAMs 81 ps early.
* The driver of each net that took SRAM buffers is resized, from its own
  size up, to the one that brings the registers below it nearest their
  clock's mean. ``clkbuf_9_2__f_core_clk`` became a BUFx12f (0.5 ps from
  the mean), the others BUFx16f.
* The SRAMs furthest from the mean come first, and each SRAM buffer moves
  to the input net of the leaf within 40 um that brings it nearest the
  mean. A move stands only where that SRAM comes nearer and no SRAM of the
  block goes further off.

On the LVT tree that gave (commit 60292d5)::

    core_clk  slow     15250     383.8     392.4     401.9     18.1     +10.6 (16)      +4.3 (71)
    core_clk  fast     15250     229.0     237.5     246.6     17.6      +9.8 (16)      +5.1 (71)

SLVT buffers
------------

The insertion delay is a count of stages. On the LVT tree a register saw
eleven or twelve of them, and each cost 30 to 40 ps at the slow corner,
most of it the buffer's own delay rather than the wire::

    1   13.2   20.3   32.5   54.3 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
    1   14.4   23.3   33.9   88.2 ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
    1   13.8   22.7   35.1  123.3 ^ clkbuf_2_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
    2   25.8   35.7   39.7  163.0 ^ clkbuf_3_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)

The same tree built of SLVT buffers reaches the middle of the strip with
one repeater fewer, and most of its stages cost 22 to 34 ps::

    1   15.1   20.1   26.7   48.8 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
    1   15.5   21.9   30.9   79.6 ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
    2   18.4   25.0   31.6  111.3 ^ clkbuf_2_0_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)

The routed tree came to 304.6 ps with 677 clock buffers instead of 787.
Hold repair needed 272 buffers fewer, and setup repair put less SLVT into
the logic, so the SLVT share of the cells fell from 8.1 to 6.9%
(``scripts/check_targets.tcl`` on the routed DEF). The clock network's
leakage rose from 0.02 to 0.11 mW at SS, and its whole power from 10.3 to
10.4 mW.

The clock report of the tree stage read the clock wires at the platform's
clock value, 2.7 times M5's resistance, which is what setup and hold
repair see there. On that value the LVT tree read 509.6 ps and 37.6 ps of
skew over all sinks, against 392.4 and 19.2 ps routed. The report now
reads the trees on M5, while repair keeps the platform's value, and came
within 3 ps of the routed skew on both trees. Global route gained a clock
report (``7_route_global_clocks.txt``), which prices the trunks on their
real layers.

Attempts
--------

All spines were built by a script sourced from ``flow/cts.tcl`` that finds
its objects by query. The lane groups start at the coefficient SRAMs
(``u_mask_filter.u_store.*``), the east region at the LMS capture SRAMs
(``u_lms.*``), and the burst buffer and resampler lie to either side.
Registers go to a region by location, and the seven clock gates are found
by cell. Drivers are BUFx16f on the row in the middle of the core, moved
off any SRAM, and the spine nets carry a non-default rule on M5 and M6. The
builder then built a tree below each tap and each clock gate
(``clock_tree_synthesis -clk_nets``). In the order they were made:

1. A balanced binary spine. It had a root at the clock pin, two repeaters
   to the middle of the taps, and three levels down to a tap at the middle
   of each of the seven regions (one of them a single branch). The clock
   gates hung one level above the taps, and the wires were at double width
   and spacing.
2. An express spine to the middle of the strip, with one tap for the whole
   block, so that the builder would balance the gates within one tree.
3. A chain spine, a root at the clock pin and five drivers about 80 um
   apart westward. Every gate and regional tap hung on one of the spine
   nets within 100 um of it, chosen by measured arrival, with up to four
   BUFx4f pads in front to bring it to the latest root.
4. Attempt 3 with four rounds of pads (BUFx4f and BUFx2), clock wires
   estimated on M6 across and M5 along, the clock's upper levels routed on
   M5 and M6, and spacing-only doubling on the spine, so that the estimate
   matched the routed spine.
5. An express trunk of three BUFx16f, kept by ``set_dont_touch``, with the
   builder building the rest of the tree from the clock port.

The others came from the builder alone, each on the LVT tree with the SRAM
pins hung by arrival (kept) unless stated:

6. Wires estimated on M6 across and M5 along, and the clock's upper
   levels routed on M5 and M6.
7. Setup and hold repair after the tree on the M5 value as well.
8. Attempt 6 with repair on its own wire value.
9. SLVT buffers (taken).
10. SLVT buffers with the wires of attempt 8.
11. SLVT buffers with at most 32 registers a leaf.
12. SLVT buffers with BUFx24 added and as the root.
13. SLVT buffers and SLVT clock gates, swapped in the layout.

Attempts 1, 2, 3 and 5 were stopped at the tree stage and 4 at global
route. The others ran through the ECO stage, routed clean (no router
violation, and every gcell edge over its adjusted capacity still had free
tracks) and met timing. The tree stage is read on the platform's clock
value except where marked. Hold buffers are those after repair (at global
route, after its repair), and ``-`` marks a stage without repair.
Insertion is the mean over the registers, and skew is over the registers
and over all sinks with the SRAM pins, at the slow corner.

================  =========  =============  ===============  =======  =======
tree              stage      insertion SS   skew regs /      hold     clock
                             / FF (ps)      all sinks (ps)   buffers  buffers
================  =========  =============  ===============  =======  =======
starting          tree       509.6 / 351.3  41.9 / 48.4      1,626    787
kept              tree (M5)  433.1 / 270.1  16.0 / 18.1      1,653    787
1 binary spine    tree       461.8 / 297.8  127.3 / 127.3    ``-``    693
2 express         tree       541.8 / 361.7  256.8 / 256.8    ``-``    687
3 chain           tree       443.4 / 284.2  195.5 / 237.9    ``-``    726
4 chain, rounds   tree       585.3 / 373.7  36.5 / 36.5      2,726    853
5 trunk           tree       516.3 / 345.6  43.3 / 43.3      ``-``    757
6 on M6           tree       487.6 / 345.2  54.7 / 57.5      2,329    809
7 repair on M5    tree (M5)  433.1 / 270.1  16.1 / 18.1      2,010    787
8 on M6, repair   tree (M6)  379.1 / 233.9  19.6 / 21.7      2,050    809
9 SLVT            tree (M5)  330.6 / 222.4  15.6 / 15.6      1,634    677
10 SLVT, M6       tree (M6)  320.5 / 205.4  21.5 / 21.5      1,645    555
11 SLVT, 32       tree (M5)  337.9 / 227.4  21.3 / 76.4      1,521    664
12 SLVT, BUFx24   tree (M5)  333.1 / 219.3  17.4 / 17.4      1,529    587
13 SLVT gates     tree (M5)  328.9 / 218.4  22.0 / 96.0      1,302    670
starting          global     417.3 / 254.8  24.8 / 27.8      2,492    787
kept              global     419.8 / 256.6  20.3 / 20.3      2,495    787
4 chain, rounds   global     512.6 / 306.0  97.6 / 101.0     ``-``    853
6 on M6           global     374.7 / 232.9  25.4 / 26.9      3,240    809
7 repair on M5    global     416.9 / 253.9  20.9 / 20.9      2,789    787
8 on M6, repair   global     376.2 / 234.1  24.4 / 25.9      3,165    809
9 SLVT            global     317.1 / 208.4  27.3 / 27.3      2,242    677
10 SLVT, M6       global     320.1 / 207.4  29.6 / 29.6      2,189    555
11 SLVT, 32       global     321.7 / 210.7  23.4 / 76.8      2,056    664
12 SLVT, BUFx24   global     323.4 / 210.4  26.6 / 26.6      2,529    587
13 SLVT gates     global     321.0 / 210.2  28.7 / 97.1      1,966    670
================  =========  =============  ===============  =======  =======

Slack in ps at global route, before and after its repair, setup and hold
at SS and FF:

=================  ==============  ==============  ==============  ==============
tree               global, setup   global, hold    repaired,       repaired,
                                                   setup           hold
=================  ==============  ==============  ==============  ==============
starting           -18.9 / +181.0  +3.0 / -4.0     +14.6 / +181.0  +20.6 / +7.4
kept               -13.3 / +171.1  -0.4 / -6.3     +28.6 / +180.7  +20.4 / +7.6
4                  -74.8 / +154.8  -28.9 / -12.3   not run         not run
6                  -40.8 / +153.2  +3.5 / -2.7     +11.1 / +169.8  +21.5 / +5.6
7                  -28.9 / +183.6  +11.8 / +1.5    +23.5 / +186.1  +20.8 / +7.0
8                  -13.7 / +193.7  +17.4 / +2.2    +18.9 / +185.5  +23.5 / +5.7
9                  -26.8 / +164.5  +12.2 / 0.0     +21.4 / +176.1  +21.8 / +8.2
10                 -15.0 / +174.9  +9.8 / 0.0      +28.9 / +185.1  +24.1 / +8.0
11                 -26.3 / +167.1  +9.0 / -7.0     +19.6 / +173.5  +20.9 / +6.9
12                 -27.5 / +146.0  +0.8 / -8.2     +6.3 / +188.8   +19.4 / +6.5
13                 +1.8 / +175.8   +7.2 / -7.3     +17.8 / +179.1  +24.8 / +7.9
=================  ==============  ==============  ==============  ==============

On the routed block (``8_eco``), for the trees that got there:

=================  =============  ===============  =======  ==============  =============
tree               insertion SS   skew regs /      hold     setup SS / FF   hold SS / FF
                   / FF (ps)      all sinks (ps)   buffers  (ps)            (ps)
=================  =============  ===============  =======  ==============  =============
starting           391.8 / 237.0  26.2 / 29.9      2,655    +13.6 / +184.0  +25.9 / +9.0
kept               392.4 / 237.5  18.1 / 19.2      2,646    +31.0 / +187.9  +26.1 / +9.0
6                  362.3 / 224.7  21.5 / 23.5      3,427    +16.4 / +174.6  +26.0 / +7.6
7                  392.0 / 237.2  19.7 / 20.5      2,979    +24.8 / +180.0  +24.9 / +9.0
8                  362.8 / 225.2  21.1 / 23.8      3,450    +23.0 / +196.1  +25.5 / +7.8
9 (taken)          304.6 / 199.4  17.8 / 17.8      2,374    +27.1 / +184.7  +23.6 / +9.1
10                 304.2 / 196.1  25.9 / 25.9      2,395    +30.1 / +186.9  +25.4 / +8.8
11                 308.8 / 201.6  23.5 / 72.9      2,308    +20.4 / +177.6  +25.1 / +8.6
12                 307.1 / 198.1  21.0 / 21.2      2,732    +8.2 / +190.1   +24.3 / +8.6
13                 301.4 / 195.2  22.1 / 89.9      2,108    +19.6 / +189.0  +25.3 / +9.1
=================  =============  ===============  =======  ==============  =============

Attempts 11 and 13 left SRAM pins 70 to 90 ps off the mean, on leaves that
fed clock gates alone, which the present flow no longer takes. Attempt 13
was not run again with that change, and it gained 3 ps for a change of
cell on the seven clock gates. Attempt 10 gained nothing and broke the
skew aim, and attempt 12 cost 19 ps of setup.

Each spine lost to the builder's tree, for reasons found in its paths and
in a picture of its upper levels:

* Two thirds of the registers (10,233) sit behind the seven clock gates,
  and each gate's registers spread over 65 to 174 um (the resampler's from
  x = 263 to 437 um). Below a gate the builder built four or five levels,
  160 to 205 ps on placement estimates, so a gate must get the clock
  early. The gate of lane group 0 lies 380 um from the clock pin. On the
  chain spine its root arrived at 299 ps and its registers at 478 ps,
  which set the floor of attempts 3 and 4 above the LVT tree's 443 ps
  (both on the M5 value).
* ``-clk_nets`` builds every net given as a tree of its own and balances
  none against another. Below the binary spine the tap and gate trees
  ranged from 92 to 205 ps, hence 127 ps of skew. Gates left off the list
  got no tree at all, and listing them took the balance of the gated
  branches away (attempt 2, 257 ps).
* Pads can only even out the trees on placement estimates. The chain
  spine has up to 400 um more spine wire on one path than on another, so
  where its wires came out faster than estimated the balance went. In
  attempt 4, 36.5 ps of skew at the tree stage became 97.6 ps at global
  route.
* The builder buffers a trunk it reads as too long. The kept trunk of
  attempt 5 (segments of 108 um) got a root and two repeaters more, six
  stages to the middle against the builder's own four.
* The builder's tree already runs straight from the pin to the middle of
  the strip and branches from there, so a spine can only save stages
  where it drives further per stage, and the stage delay at SS is mostly
  the buffer's own.

Attempts 6 and 8 gained about 30 ps on the LVT tree but took about 800
more hold buffers. Attempt 7 shows that repairing on the M5 value costs
hold buffers as well, so repair keeps the platform's value.

Before and after
----------------

Routed block, extracted wires (``8_eco`` reports), core_clk:

==================================  ==============  ==============  ==============
figure                              before          SRAMs by        SLVT tree
                                                    arrival (LVT)   (taken)
==================================  ==============  ==============  ==============
insertion, mean, SS / FF (ps)       391.8 / 237.0   392.4 / 237.5   304.6 / 199.4
skew over registers, SS / FF (ps)   26.2 / 20.7     18.1 / 17.6     17.8 / 19.1
SRAM pins from the mean, SS (ps)    up to +20.9     up to +10.6     up to +4.0
skew over all sinks, SS / FF (ps)   29.9 / 23.1     19.2 / 18.3     17.8 / 19.1
setup slack, SS / FF (ps)           +13.6 / +184.0  +31.0 / +187.9  +27.1 / +184.7
hold slack, SS / FF (ps)            +25.9 / +9.0    +26.1 / +9.0    +23.6 / +9.1
hold buffers                        2,655           2,646           2,374
clock buffers (all clocks)          787             787             677
clock network power, SS (mW)        10.2            10.3            10.4
SLVT share of the cells             not read        8.1%            6.9%
router violations, overflow         0, none         0, none         0, none
cell area (um2)                     24,501          24,500          24,452
==================================  ==============  ==============  ==============

The clock power is ``report_power -corner slow`` on the ``8_eco`` database
with its SPEF and the functional constraints, at the tool's default
activity, for the clock network of all three clocks. mdm_clk went from
20.4 to 17.5 ps of skew over all sinks at SS. ``scripts/check_clocks.tcl``
on the final database passed 14 of 14, with core_clk at 17.8 ps (SS) and
19.1 ps (FF), and printed::

    NOTE insertion core_clk slow: mean 304.6 ps (295.7 to 313.5) against the design plan's aim of about 300 ps, +4.6 ps

Sign-off
--------

``signoff run signoff/txf.toml --only clocks,slack,electrical -j 4 --out
build/signoff/clock_try`` ran first on the LVT tree with the SRAM pins by
arrival (commit 60292d5) and passed all three checks::

    PASS  electrical   13 of 13 items passed, 454 s
    PASS  slack        42 of 42 items passed, 455 s
    PASS  clocks       22 of 22 items passed, 1243 s
    figures: period_ns=0.7143 setup_slack_ns=0.037942 hold_slack_ns=0.004485

It read core_clk's latency at SS as 383.9 ps, the skew as 17.0 ps and the
port skew as 5.5 ps. The same command then ran on the SLVT tree (commit
ab499b6, whose later commits change comments only) and passed again::

    PASS  electrical   13 of 13 items passed, 492 s
    PASS  slack        42 of 42 items passed, 494 s
    PASS  clocks       22 of 22 items passed, 1244 s
    figures: period_ns=0.7143 setup_slack_ns=0.03583 hold_slack_ns=0.006291

================================  ==============  ==============
sign-off figure                   SRAMs by        SLVT tree
                                  arrival (LVT)
================================  ==============  ==============
setup slack, SS (ps)              +37.9           +35.8
hold slack, SS / FF (ps)          +17.1 / +4.5    +21.5 / +6.3
core_clk latency, SS (ps)         383.9           298.6
core_clk latency, TT / FF (ps)    288.2 / 234.6   232.1 / 196.9
clock skew (ps)                   17.0            20.9
port skew (ps)                    5.5             9.1
clock pin slew (ps)               32.8            34.3
================================  ==============  ==============

Sign-off's latency at SS comes 6 ps under the flow's 304.6 ps, from its own
extraction.

Not run or not checked
----------------------

* The figures rest on the SRAMs' typical-only views and are estimates.
* Attempts 1, 2, 3 and 5 were not routed, and attempt 4 not past global
  route, since their skew at those stages was 1.5 to 10 times the aim.
  Their scripts are not kept in the repository.
* Cloning the clock gates for each region, which might make the gated
  trees shallower, was asked of the builder and it copied none. Copies
  made by hand were not tried.
* The insertion delay is 4.6 ps over the aim of 300 ps by the flow's
  extraction (304.6 ps), and 1.4 ps under it by sign-off's (298.6 ps).
* No whole sign-off run was made. Of the own checks only the clock check
  and the target check ran on this layout.
