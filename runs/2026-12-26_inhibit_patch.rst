Release 1.1 inhibit patch, 2026-12-26
=====================================

``make eco_src`` applied ``eco/10-inhibit-rtl.patch``,
``eco/15-inhibit-unit.patch`` and ``eco/20-inhibit-model.patch`` to the
copy, and ``make eco_synth`` synthesized it. For the bench we also applied
the inhibit bench patch (``30-inhibit-bench.patch`` of the bench branch)
in the build only, since it is not on this branch yet. Sign-off ran with
``--only``, so none of this is a sign-off verdict.

Release 1.0 bench on the patched RTL
------------------------------------

With inhibit at its reset value the release 1.0 bench passes 16 of its 17
runs. The registers run fails, because it still lists 0x114 as unmapped::

    FAIL  bench        16 of 17 items passed, 81 s
            fail run/test=registers,cases=cases: BENCH FAIL: 2 errors
    [7107.827 ns] ERROR read 0x0114 ended OKAY, expected PSLVERR
    [7157.827 ns] ERROR write 0x0114 = 0xffffffff strobes 1111 ended OKAY, expected PSLVERR

This is the specified change and not a fault. The bench patch moves that
address to 0x118.

With the inhibit bench
----------------------

::

    PASS  design       14 of 14 items passed, 21 s
    PASS  bench        17 of 17 items passed, 79 s
    PASS  coverage     4 of 4 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 418 s
            note: survivor 27 (all): ... clk inverted at pin rclk of u_burst_buf.g_mem[1].u_ram.u_macro
            note: survivor 94 (control): ... grp_pre_first[0] stuck at 1 ...

Lines are 100% covered and branches 99.48%. Mutants are 29 of 30 caught
(19 of 20 control), and the two survivors are the ones of release 1.0.
None of the drawn mutants lies in the inhibit logic. The only one in the
scheduler (13) changes its read decode.

Three mutants of our own were therefore run against both benches: inhibit
ignored, inhibit read a cycle early (the write data itself) and a cycle
late (a further register).

==========================  ==================  ==========================
mutant                      unit inhibit test   bench: late_invalid
==========================  ==================  ==========================
inhibit ignored             caught              caught (18 errors)
read a cycle early          caught              caught (24 errors)
read a cycle late           caught              not caught
==========================  ==================  ==========================

The bench places its writes at k = 3 and k = 5 after the setup edge, as
the specification's window allows. In a zero-delay simulation the
synchronizer always takes the toggle at the first core_clk edge, so a
cycle-late inhibit looks like the slow crossing, which the window permits.
Only the unit test, which drives the scheduler's register port at exact
edges, tells the two apart. This stays a weakness of the bench.

Window and shortest pair
------------------------

A simulation of the whole top with the patched scheduler made 40 back-to-back
pairs (write 1, write 0 to TX_CTRL) at phases spread over a core_clk period.
The setup edges were 70 core_clk edges apart (71 in two trials, where the
test clock of 714 ps drifts against 10 ns), and inhibit changed at edge 5
after each setup edge in every trial, which is the case ``j = 1``. The bench's
inhibit run logs its pair 70 edges apart (82,700 and 82,770).

Synthesis
---------

===================================  ===========  ==============
figure                               base         inhibit patch
===================================  ===========  ==============
synthesized cells (without SRAMs)    78,847       79,257
synthesized area with SRAMs (um2)   22,148       22,164
SLVT share                           3.8%         4.0%
estimated core_clk WNS (ps)          -147.0       -139.2
estimated core_clk TNS (ns)          -116.1       -49.4
===================================  ===========  ==============

Both columns are from this build. The base synthesis was run again on the
same commit and gave the release's 78,847 cells, so synthesis repeats
exactly. The patch itself adds one register
(``u_burst_buf.u_sched.inhibit``) and a few gates. The other 400 cells are
adder and multiplexer cells that synthesis arranged differently, and we
have not traced them to units. The metal change is made on the base
layout, so this netlist serves only as the reference for equivalence.

Unit tests and the model
------------------------

On the patched copy, the burst buffer unit test passed 20 of 20 runs with
the new inhibit test, the APB bridge test 4 of 4 and the top smoke test 3
of 3. The inhibit test failed on each of the three mutants above. The
model check passed 16 of 16, and its inhibit check failed on a model that
ignores inhibit.

Not run: the other unit tests (none of them contains the scheduler), the
four-state reset and scan checks, gate-level simulation, equivalence and
everything from layout on, since the metal change does not exist yet.
