Closing the layout at 625 ps, 2026-12-26
========================================

The 1.6 GHz grade is closed on the layout, not by sign-off's slack check
alone, so the flow now times and repairs against core_clk at 625 ps with
18.75 ps of setup uncertainty (``CORE_CLK_PERIOD``, commit a8d5de7). Three
layouts were built, each with ``make THREADS=8 final_timing`` on the
project's build and read with the flow's own reports. The first lever in
the plan's order, synthesis aimed at 625 ps, was enough on its own: no
RTL, clock tree or ECO change was needed. The reset synchronizers were
then placed at their pins (DR-24), first in a form that broke the mdm_clk
and apb_clk trees and then in the form that was kept.

Figures at 625 ps are the flow's final timing (``build/flow/reports/final_timing.txt``,
OpenROAD one mode and corner a session, as sign-off reads it). Figures at
714.3 ps come from the same script with ``CORE_CLK_PERIOD=714.3``.

Synthesis at 625 ps
-------------------

With the period at 625 ps and the synthesis margin unchanged (late cell
derate 1.10), synthesis gave 81,797 cells (78,888 at 714.3 ps) with 6.5%
SLVT. Its own worst path is the Farrow history at -91.6 ps under the 1.10
derate, against -159.8 ps on the corrector row at 714.3 ps, so it worked
harder at the shorter period and came out faster.

Run A: synthesis at 625 ps, everything else as release 1.2
----------------------------------------------------------

Setup at SS through the stages::

    stage            setup_wns_ps  notes
    detail place          +7.3     ideal clocks, u_lms.u_adapt.a_vec_i[19]
    clock tree            +2.3     propagated, 5% OCV, after the tree's repair
    global route          -7.5     9 endpoints
    route                +13.0     after detailed route and extraction
    routed ECO           +20.3     setup repaired to 25 ps, hold to 13 ps
    final                +20.2     func, SS

The final block read hold +28.8 / +19.2 / +13.0 ps at SS / TT / FF in
both modes, core_clk skew 13.8 ps at SS and 21.2 ps at FF with 296.5 ps of
insertion, and +63.1 ps of setup at SS at 714.3 ps. The reset ports kept
their bound easily (``core_rst_n`` +215.0 ps against 625 ps), but its
synchronizer sat at x = 36 um, 404 um from the pin on the east edge, and
the port's wire to it took 410 ps.

Run B: core synchronizer held at its pin
----------------------------------------

``flow/global_place.tcl`` fixed each synchronizer and its domain's
``rst_*_q`` beside the reset pin while the placer ran. The placer then
pulled the other registers of the reset handshake after the core
synchronizer, including the mdm_clk and apb_clk stages that sample its
request (``u_sync_core_in_mdm.sync_q1`` and ``u_sync_core_in_apb.sync_q1``
at x = 378 um). Their local trees followed them across the strip::

    clock     corner  mean_ps  skew_ps     run A      run B
    apb_clk   slow                        105.2      230.3
    mdm_clk   slow                        144.2      193.5
    core_clk  slow    skew                 14.1       26.6

Setup at SS after the clock tree fell to -30.9 ps (71 endpoints), and the
run was stopped at routing.

Run C: every handshake register beside its own domain's pin
-----------------------------------------------------------

The reset controller's other mdm_clk and apb_clk registers are now held
beside their own pins as well (commit c926239), so only core_clk
registers of the handshake are free to move. The trees came back to their
places and the core synchronizer stands 5 um from ``core_rst_n``::

    stage            setup_wns_ps
    detail place         -37.7     ideal clocks, u_resampler.u_hb1 accumulators
    clock tree            +2.2
    global route         -12.0     29 endpoints
    route                 +9.0
    routed ECO           +23.6
    final                +24.1

============================================  ==============  ==============
figure                                        run A           run C (kept)
============================================  ==============  ==============
setup at SS, 625 ps                           +20.2 ps        +24.1 ps
setup at SS, 714.3 ps                         +63.1 ps        +68.6 ps
hold at SS / TT / FF, both modes              28.8/19.2/13.0  29.6/19.4/13.0
core_clk skew at SS / FF                      13.8 / 21.2 ps  14.1 / 15.5 ps
core_clk mean insertion at SS                 296.5 ps        311.0 ps
``core_rst_n`` to its synchronizer, 625 ps    +215.0 ps       +575.4 ps
``mdm_rst_n``, ``apb_rst_n``, 625 ps          +580.6, +577.3  +576.0, +575.8
hold buffers                                  4,069           4,488
SLVT at the route stage                                       17.5%
power estimate at 1.6 / 1.4 GHz               84.3 / 80.4 mW  84.4 / 80.5 mW
============================================  ==============  ==============

The route stage now stops when SLVT exceeds 30% of the standard cells, so
that the routed ECO keeps room under the specification's 32%. Run C has
17.5% there, against 7.5% in release 1.2's block.

Power
-----

The flow's estimate (``make power_estimate POWER_STAGE=final
POWER_GRADE=1400|1600``) read run A at 80.4 mW at 1.4 GHz and 84.3 mW at
1.6 GHz, and run C at 80.5 and 84.4 mW. It read release 1.2's block at
80.5 mW at 1.4 GHz, against sign-off's 77.3, so run C should sit near
77 mW there, under the goal of 80, and near 81 mW at 1.6 GHz, under 86.
Sign-off read 77.4 and 80.9 mW (below). These figures rest on the SRAMs'
stated power and typical-only views, and are estimates.

Sign-off record of run C
------------------------

Run C's layout was signed off once for each grade with ``--record``
(``signoff run signoff/txf_1600.toml --record`` and ``signoff run
signoff/txf.toml --record``, each whole and with its own ``--out``), which
wrote both configurations' rows of ``runs/signoff.csv`` (commit
210421e)::

    figures: ... synth_cells=81797 ... power_mw=80.918 period_ns=0.625 setup_slack_ns=0.02407 hold_slack_ns=0.012964 ...
    SIGNOFF PASS txf_1600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=81797 ... power_mw=77.4 period_ns=0.7143 setup_slack_ns=0.068615 hold_slack_ns=0.012964 ...
    SIGNOFF PASS txf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's power at 1.4 GHz, 77.4 mW, is 3.1 mW under the flow's
estimate, as it was for release 1.2. The release run then rebuilt the same
layout byte for byte (``runs/2026-12-26_release_1_3.rst``).

What was not done
-----------------

No clock tree change was tried, since the tree's OCV share did not limit
the closed layout, and no RTL was changed. The measurement of release
1.2's block at 625 ps, which the levers were to be chosen from, was made
beside these runs (``runs/2026-12-26_grade_1600_measure.rst``).
