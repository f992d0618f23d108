Release 1.2's block at a 1.6 GHz core clock, 2026-12-26
=======================================================

The 1.6 GHz grade runs core_clk at 625 ps with 18.75 ps of setup
uncertainty, against 714.3 ps and 21.5 ps at 1.4 GHz, and keeps +5 ps of
setup at SS as its goal. Release 1.2's worst path uses
714.3 - 21.5 - 27.3 = 665.5 ps at SS. At 1.6 GHz it must fit
625 - 18.75 - 5 = 601.25 ps, so it must become 64.25 ps faster, and every
register-to-register endpoint under +91.55 ps at 1.4 GHz starts out under
the +5 ps goal. Here release 1.2's routed block is timed unchanged at the
new period, to see how far it is from the grade and why.

The block is release 1.2's from the clean clone of commit cf1b4c1
(``flow/final.def``, sha256 ``36b9c099b3f9f432311dfbb633adbda7ad905d16be5f6d8d60becd6af86506d4``,
checked before the runs, with the final extraction ``flow/8_eco.spef``).
The build folder's ``flow``, ``platform`` and ``synth`` were links to that
clone's, read only. Setup rests on the SRAMs' typical-only views and is
an estimate, as at sign-off.

Timing at 625 ps
----------------

``flow/grade_paths.tcl`` times the func mode at SS in one OpenROAD session
and writes one line for each core_clk register or SRAM setup endpoint under
a window. ``scripts/grade_causes.py`` counts them. At 714.3 ps the same
script reads +27.32 ps, release 1.2's sign-off figure, with no endpoint
under zero. At 625 ps it reads:

=====================================  ==========  ==========
figure at SS, func mode                at 0 ps     at +5 ps
=====================================  ==========  ==========
worst slack against the target (ps)    -59.23      -64.23
total against the target (ps)          -23,743.7   -29,631.0
endpoints under the target             1,091       1,271
=====================================  ==========  ==========

Every register-to-register path moves by exactly -86.55 ps (89.3 ps of
period less 2.75 ps of uncertainty), and a path from a port by less,
because the port budgets are shares of the period. At 714.3 ps the
window of +91.55 ps holds 1,335 endpoints: the same 1,271 and 64 more
whose worst path starts at a port (``net_time`` 32, ``lb_q`` 14,
``lb_i`` 10, ``scan_in`` 8), which stay above +5 ps at 625 ps. Four of
the 1,271 (``u_lms.lb_i_q[*]``) have their worst path from ``lb_i`` at
1.4 GHz and from the synchronized core reset at 1.6 GHz. One keeps a port
start, ``scan_in[13]`` into the scheduler's ``time_q[29]`` scan input
(+37.20 ps, then -4.65 ps). No SRAM output starts and no
SRAM input or clock gate ends a path in the window. The other path groups
keep their margin: the crossing and reset bounds, which also shrink to
625 ps, read +254.2 ps at worst, and the mdm_clk and apb_clk groups over
1,100 ps.

.. table:: Endpoints under each target by unit

   =============  =========  =========  =========  =========  =========  =========
   unit           under 0    worst      total      under +5   worst      total
                             (ps)       (ps)                  vs +5      vs +5
   =============  =========  =========  =========  =========  =========  =========
   u_mask_filter  650        -58.1      -14,678.2  747        -63.1      -18,159.4
   u_resampler    148        -59.2      -4,193.6   154        -64.2      -4,952.1
   u_lms          225        -53.5      -3,910.4   288        -58.5      -5,175.5
   u_corrector    63         -39.7      -885.2     77         -44.7      -1,242.8
   u_burst_buf    5          -32.2      -76.2      5          -37.2      -101.2
   all            1,091      -59.2      -23,743.7  1,271      -64.2      -29,631.0
   =============  =========  =========  =========  =========  =========  =========

The register bus, the APB bridge and slave and the reset control have no
endpoint under +5 ps.

Causes
------

Each line of the endpoint file splits the slack exactly into parts:
clock-to-output, cell and wire delay of the data path, setup, skew and
OCV on the uncommon clock. The clock parts take each clock pin's late and
early arrival and their mean as its delay without OCV. The common part
ends at the last clock driver that launch and capture share, where the
pessimism removal credits its late less its early arrival (the credit and
that driver's spread agree within 0.01 ps on every line). The skew is the
difference of the two mean uncommon delays, positive when capture is
earlier, and the OCV is what is left of the late-early spread of both
clock pins after the credit.

The cause of a failing endpoint is the part that exceeds its reference
the most. The references are:

================================  =============================================
part                              reference
================================  =============================================
clock-to-output                   72.9 ps, the median over the register starts
SRAM clock-to-output              the same 72.9 ps
skew                              0 ps
OCV on the uncommon clock         5 ps, about what a pair split at the leaf
                                  buffers of one gated subtree pays
wire                              10% of the data budget
depth (cell delay)                the other 90%
================================  =============================================

The data budget is the period less the uncertainty, the target, the
endpoint's own setup, the clock-to-output reference and the OCV
reference. The references and the setup then add up to the time
available, so the parts' excesses add up to the endpoint's shortfall, and
a part "closes" an endpoint when its excess alone is at least the
shortfall. A register start's clock-to-output above the reference counts
as depth, and so do buffers and inverters on the data path.

.. table:: Endpoints under +5 ps by cause

   ====================  =========  ==========  ==========  ============================
   cause                 endpoints  worst (ps)  total (ps)  closed by its excess alone
   ====================  =========  ==========  ==========  ============================
   depth                 1,254      -64.2       -29,586.1   1,262
   wire                  0          0.0         0.0         0
   SRAM clock-to-output  0          0.0         0.0         0
   skew                  0          0.0         0.0         26
   OCV                   16         -6.0        -35.2       190
   port budget           1          -9.7        -9.7
   all                   1,271      -64.2       -29,631.0
   ====================  =========  ==========  ==========  ============================

Against 0 ps the split is 1,089 depth, 1 OCV and the port. The split
depends on the references. Depth leads under every pair tried, but with
no wire allowance at all about a fifth of the endpoints go to wire,
because a few ps of wire then outweigh a depth that the whole budget
allows:

.. table:: Endpoints under +5 ps by cause with other references (depth / wire / OCV; SRAM and skew take at most one)

   ==========  ===============  ===============  ===============
   wire share  OCV 0 ps         OCV 5 ps         OCV 10 ps
   ==========  ===============  ===============  ===============
   0%          621 / 173 / 476  792 / 249 / 229  900 / 242 / 127
   5%          1049 / 0 / 221   1125 / 0 / 145   1209 / 4 / 56
   10%         1241 / 0 / 29    1254 / 0 / 16    1260 / 0 / 10
   20%         1270 / 0 / 0     1270 / 0 / 0     1270 / 0 / 0
   ==========  ===============  ===============  ===============

Over the 1,271 endpoints the data paths have 20 levels (4 to 30), 514 ps of cell delay
and 4.4 ps of wire (at most 44.2 ps) in the median. The four endpoints
with the most wire are a distance problem counted as depth: the core's
synchronized reset ``u_reset_ctrl.rst_core_q`` (x 250.1 um) reaches the
loopback registers ``u_lms.lb_i_q[*]`` (x 432.3 um) through 12 buffers
with 44 ps of wire and 26 ps of OCV, at +3.0 to +4.7 ps.

Worst path of each unit
-----------------------

From ``report_checks -format full_clock_expanded`` at 625 ps, with the
clock tree's buffers left out. Every one starts and ends at a scan
flip-flop.

=============  ===================================  ===================================  ==========  ======  ================  =========  ========
unit           endpoint                             startpoint                           slack (ps)  levels  cells SLVT / LVT  wire (ps)  OCV (ps)
=============  ===================================  ===================================  ==========  ======  ================  =========  ========
u_resampler    ``u_hb2.gen_b[3].acc[18]``           ``u_hb2.pair[2][2]``                 -59.23      18      11 / 7            3.7        11.2
u_mask_filter  ``g_lane[1].u_lane.u_cmul.p_q[22]``  ``g_lane[1].u_lane.u_cmul.s2_q[0]``  -58.14      23      23 / 0            4.9        12.1
u_lms          ``u_adapt.bh_cin_q``                 ``u_adapt.a_vec_q[42]``              -53.54      16      2 / 14            2.6        11.6
u_corrector    ``u_row_i.result[9]``                ``u_row_i.s2_carry[0]``              -39.70      20      17 / 3            2.3        5.9
u_burst_buf    ``u_sched.high_q[15]``               ``u_sched.slot_desc[1][16]``         -32.18      18      11 / 7            2.4        6.1
=============  ===================================  ===================================  ==========  ======  ================  =========  ========

The resampler's worst is the second half-band's accumulator, a chain of
full adders after the product pair::

      62.12  385.08 v u_resampler.u_hb2.pair[2][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      28.92  414.00 ^ _091444_/Y (INVx2_ASAP7_75t_SL)
      59.76  473.76 v _125826_/SN (FAx1_ASAP7_75t_SL)
      46.03  519.79 ^ _135041_/CON (FAx1_ASAP7_75t_L)
      37.14  556.93 v _137885_/CON (FAx1_ASAP7_75t_L)
      46.15  603.08 ^ _143921_/CON (FAx1_ASAP7_75t_L)
      37.62  640.70 v _144354_/CON (FAx1_ASAP7_75t_L)
      44.06  684.76 ^ _144355_/CON (FAx1_ASAP7_75t_L)
      ...    (ten more: OAI, AO, AOI, MAJ, XNOR and a full adder)
       9.78  952.35 ^ remap9204/Y (NOR2x1_ASAP7_75t_SL)
             952.39   data arrival time
      -18.75  880.81   clock uncertainty
       36.88  917.69   clock reconvergence pessimism
      -24.52  893.16   library setup time
              -59.23   slack (VIOLATED)

The mask filter's is the lane multiplier's product register. It is SLVT
throughout, and its start takes 103.4 ps from clock to output, an SDFHx1
driving 6.7 fF, ahead of 22 cells of the product's carry logic. The LMS adaptation's
runs through seven LVT ``OA332x1``/``OA331x1`` cells of 36 to 45 ps each::

      77.30  400.85 ^ u_lms.u_adapt.a_vec_q[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      53.78  454.63 v _101909_/SN (FAx1_ASAP7_75t_L)
      ...
      36.06  625.80 ^ _134609_/Y (OA332x1_ASAP7_75t_L)
      37.07  662.87 ^ _134610_/Y (OA332x1_ASAP7_75t_L)
      37.53  700.40 ^ _134611_/Y (OA332x1_ASAP7_75t_L)
      45.40  745.80 ^ _134612_/Y (OA332x1_ASAP7_75t_L)
      45.33  791.13 ^ _134613_/Y (OA331x1_ASAP7_75t_L)
      41.81  832.94 ^ _134614_/Y (OA332x1_ASAP7_75t_L)
      37.86  870.80 ^ _134615_/Y (OA332x1_ASAP7_75t_L)
      ...
              948.69   data arrival time
              -53.54   slack (VIOLATED)

Reset ports
-----------

Each reset port is bounded by one period of the fastest clock from the
port, 625 ps at 1.6 GHz. Its worst path ends at its synchronizer's test
bypass (``u_bypass/A2``, an AO22).

=============  ==========  ============  ===========  =======  ===========  =========  =========
port           pin x (um)  synchronizer  arrival      buffers  net half     slack at   slack at
                           x (um)        (ps)                  perimeter    625 ps     714.3 ps
                                                               (um)
=============  ==========  ============  ===========  =======  ===========  =========  =========
core_rst_n     440.33      194.5         236.74       7        249.3        +388.26    +477.56
mdm_rst_n      32.84       30.3          43.50        1        6.4          +581.50    +670.80
apb_rst_n      0.04        2.3           49.43        1        4.6          +575.57    +664.87
=============  ==========  ============  ===========  =======  ===========  =========  =========

``core_rst_n`` enters on the east edge and runs west through seven
buffers (x 437.7, 361.4, 299.4, 285.1, 270.0, 239.2, 224.3 um) to the
bypass at x 208.7 um, beside the synchronizer's flip-flops at 194.5 um.
It takes 38% of the bound. The net half perimeter is summed over the
path's nets and stands in for the routed length, which the script does
not read.

OCV on the uncommon clock
-------------------------

The core_clk tree is about 300 ps deep at SS. On the 20 worst endpoints
launch and capture share about 240 ps of it, and the uncommon part is
about 60 ps on each side:

.. table:: The 20 worst endpoints at 625 ps (clock delays are the mean of late and early)

   ====  =============  ======  ======  ========  =========  ======  =====  ============
   rank  unit           slack   common  launch    capture    credit  OCV    share of the
                        (ps)    (ps)    uncommon  uncommon   (ps)    (ps)   shortfall to
                                        (ps)      (ps)                      +5 ps
   ====  =============  ======  ======  ========  =========  ======  =====  ============
   1     u_resampler    -59.2   240.7   58.2      57.8       36.9    11.2   17%
   2     u_mask_filter  -58.1   242.9   64.3      61.3       37.1    12.1   19%
   3     u_resampler    -57.9   240.7   59.2      58.0       36.9    11.3   18%
   4     u_resampler    -57.2   240.7   58.3      57.5       36.9    11.1   18%
   5     u_resampler    -56.4   240.7   58.9      59.7       36.9    11.5   19%
   6     u_resampler    -56.2   240.7   58.3      57.7       36.9    11.2   18%
   7     u_mask_filter  -56.1   111.8   191.8     188.4      15.0    33.2   54%
   8     u_mask_filter  -54.8   242.9   64.3      60.6       37.1    12.0   20%
   9     u_resampler    -53.8   268.7   30.2      29.9       41.6    6.5    11%
   10    u_lms          -53.5   238.6   60.9      61.8       36.2    11.6   20%
   11    u_mask_filter  -53.3   242.9   64.3      60.5       37.1    12.0   21%
   12    u_mask_filter  -52.4   245.6   57.1      56.5       37.3    10.9   19%
   13    u_lms          -51.8   238.6   62.2      62.1       36.2    12.3   22%
   14    u_resampler    -51.7   240.7   58.1      59.2       36.9    11.3   20%
   15    u_mask_filter  -51.3   238.6   60.6      61.2       36.0    12.0   21%
   16    u_resampler    -51.2   240.7   58.2      58.1       36.9    11.2   20%
   17    u_resampler    -51.1   240.7   58.3      57.6       36.9    11.2   20%
   18    u_mask_filter  -51.1   245.6   55.7      59.2       37.3    10.9   20%
   19    u_resampler    -51.1   240.7   58.3      57.8       36.9    11.2   20%
   20    u_resampler    -50.9   240.7   58.1      58.3       36.9    11.2   20%
   all                                                               12.3   21%
   ====  =============  ======  ======  ========  =========  ======  =====  ============

OCV on the uncommon part costs 12.3 ps on these paths in the mean, 21% of
their shortfall to +5 ps, and 11.0 ps in the median over all 1,271. Most
of them share the tree down to the root buffer below their group's clock
gate, and rank 9 one stage further down. Rank 7 crosses from one mask filter gate group to
another, shares only 112 ps and pays 33 ps. The skew between launch and
capture is under 5 ps on all of them.

Power at 625 ps
---------------

Sign-off's power check ran on the same layout for both grades. The
1.6 GHz configuration's bench runs its workload at 625 ps:

================================  ===========  ==========  ======
figure (mW)                       at 714.3 ps  at 625 ps   ratio
================================  ===========  ==========  ======
total                             77.33        80.85       1.046
clock tree and gates              6.58         7.27        1.105
registers                         17.12        18.79       1.097
combinational logic               11.47        12.33       1.075
SRAMs, with the stated 36.0       42.16        42.47       1.007
leakage, within the above         2.27         2.27        1.000
internal                          26.91        29.38       1.092
switching                         12.16        13.20       1.086
workload time (us)                73.71        68.54       0.930
workload energy (nJ)              5,700.3      5,541.6     0.972
================================  ===========  ==========  ======

The 714.3 ps run confirms the release's 77.33 mW. The projection of
82.9 mW (36 mW of stated SRAM power and 2.3 mW of leakage fixed, the
39 mW of switching scaled by 1.6/1.4) is 2.0 mW high: the 39.06 mW
outside the stated SRAM power and the leakage rises to 42.58 mW, by
1.090 instead of 1.143. The workload ran 7.0% shorter at 625 ps, where the
period is 12.5% shorter, and took 2.8% less energy, so the bench does the
same work in a time that only partly follows core_clk. Which of its
phases set that time was not split out. The grade's goal of 86 mW holds
with 5.1 mW to spare. Both power figures rest on the SRAMs' stated power
and are estimates.

What the figures say about the levers
-------------------------------------

Depth is the cause of 1,254 of the 1,271 endpoints, and the worst paths
need 64 ps, about 12% of their 514 to 564 ps of cell delay. Wire is not a
lever (4.4 ps in the median). Of the others:

- Synthesis at 625 ps has this cell delay to work on. Release 1.2's
  netlist was synthesized for 714.3 ps, and how much of the 12% a
  625 ps synthesis finds was not tried here.
- SLVT could take part of it where the paths are LVT. The LMS path is
  14 of 16 LVT cells, the resampler's and the burst buffer's 7 of 18.
  The mask filter's worst path is SLVT already, 58 ps short. Release
  1.2's record gives the block 7.5% SLVT against a limit of 32%.
- The reset synchronizers' placement is not needed for the 625 ps
  bound, which ``core_rst_n`` meets with 388 ps. The distance shows
  only on the synchronized core reset's run of about 250 um to the
  loopback registers, four endpoints within 2 ps of the +5 ps goal.
- The clock tree's OCV costs 11 to 12 ps on the worst paths. Sharing
  more of the tree would return part of that, but no tree change returns
  64 ps. Skew is the cause of none. Capture is earlier than launch by
  enough to account for the whole shortfall on 26 endpoints, all of
  them within 3 ps of the goal.
- RTL pipelining of the half-band accumulators, the lane multipliers and
  the LMS adaptation would remove depth where it is largest, at the cost
  of added latency, whose effect at the interface was not looked at. It
  was not tried.

Commands
--------

::

    sha256sum build/flow/final.def
    make grade_causes          # grade_paths first: paths_625.tsv and paths_714.3.tsv in build/grade/
    python3 scripts/grade_causes.py build/grade/paths_625.tsv --wire-share W --ocv-reference R
    make grade_causes_demo
    signoff run signoff/txf_1600.toml --only power --out build/so_power_1600
    signoff run signoff/txf.toml --only power --out build/so_power_1400

Here ``build/flow``, ``build/platform`` and ``build/synth`` were links to
the release clone's folders.

The two timing sessions ran side by side on two threads each, about
4 minutes with the DEF read. Each power check took about 11 minutes
(648.7 s and 639.4 s). ``make grade_causes_demo`` passes when the
classifier stops on ``tests/cases/grade/damaged_paths.tsv``, whose second
endpoint has lost its wire delay::

    grade_causes: tests/cases/grade/damaged_paths.tsv:6: 20 fields, not 21

Not checked
-----------

Only setup in the func mode at SS was timed. Hold at 625 ps, the shift
mode, TT and FF, slew and capacitance and the other sign-off checks were
not run on this layout at the new period. The reset paths' lengths are
net half perimeters, not routed lengths. The attribution's references
(10% wire, 5 ps OCV) are choices of this record, and the counts by cause
move with them.
