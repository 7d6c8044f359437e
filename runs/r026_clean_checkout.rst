.. ============================================================================
.. r026_clean_checkout.rst : make signoff from a clean checkout of 1a1a5cd
.. ============================================================================

=================================================
Run r026: make signoff from a clean checkout again
=================================================

1. Run
======

``make signoff`` was started on a clean clone of commit 1a1a5cd with an
empty build folder, at the Makefile's threads (8 for the stages, 14 for
the detailed routes). The databases of runs r024 and r025 start from run
r023's route, whose scan stage ran before commit e112b4d changed how a
chain may end, so the committed flow had not been run from the scan stage
on. The stages up to the clock tree took the times below (the run's own
timing file).

==================  ==========  ==========================================
Stage               Time        Note
==================  ==========  ==========================================
Synthesis           6.1 min     80,063 cells without buffers and ties
Floorplan to grid   0.4 min
Global placement    14.6 min
Skew paths          1.4 min
Scan                4.9 min     8 chains, 14,379 flops, 6 lockups; chain 0
                                ends on u_sincos_table/lo_cos[5]
Placement           11.6 min
Clock tree          10.6 min
==================  ==========  ==========================================

The clock stage's report equals run r023's in every figure that both
records give: setup -0.360 ns (TNS -1.1 ns) in func at ss, hold +0.097 ns
at ff, nominal insertion 3.717 ns and spread 0.915 ns at ss, history_read
+0.031 ns and ramp_capture +0.077 ns off plan, port registers 0.293 ns
from the mean.

2. Global-route stage at commit 1a1a5cd
=======================================

The stage script of commit 1a1a5cd was run alone on this run's clock-stage
database (same threads). Its first route ended without overflow (met1 to
met4 at 36.9% of their capacity) in about 16 minutes. Setup repair took
the worst slack in func at ss from -5.033 to -3.185 ns (377 buffers, 699
cells resized, worst endpoint u_irls/u_lane/total[70]), and hold repair and
the stage's own hold mending left +0.101 ns at ff. The incremental route
that takes the timing repair's changes then ran its rip-up passes for
about 50 minutes and stopped the stage::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: groute.tcl, 126 GRT-0232

Its congestion report kept four routing cells of one track's overflow
each, all in the row of routing cells at y = 428 to 435 um beside the
coefficient store's SRAM, on its read data (u_coef_store/ram_dout[23],
[25], [28], [31]), its write data (port_din[30]) and two nets of the
repairs' buffers, where the macro leaves those cells 0 to 2 tracks.

3. Incremental routes with congestion allowed (commit 62335c8)
==============================================================

Commit 62335c8 let the stage's two incremental routes allow congestion
and report it, the final route from scratch being the one that stops the
stage on overflow. In this run's own session (the clean clone brought to
62335c8 before the stage started) the first route again ended without
overflow (23 minutes with pin access), and the two incremental routes
ended in one pass of the router each::

    electrical repair    14 overflow (met2 1, met3 9, met4 4)
    timing repair        110 overflow (met1 26, met2 23, met3 49, met4 12)

Setup repair took the worst slack from -5.008 to -3.263 ns (418 buffers,
732 cells resized); hold repair placed 11 buffers, and the stage's hold
mending 15 delay cells, to +0.100 ns. The timing repair took 103 minutes,
most of it in hold repair, against 24.6 minutes for setup and hold repair
in run r023.

Antenna repair then found 1,653 violations, placed 391 jumpers and 3,407
diodes in its first iteration, and its own incremental route, which does
not take the stage's setting, spent its rip-up passes on the overflow
that the timing repair's route had left: 25 passes of the router in about
85 minutes. The four later antenna iterations took about 5 minutes (806, 226,
112 and 43 diodes, 8 violations left on the global routes), and the final
route with the wide clock rule (48 nets) ended without overflow. The
stage took 3 h 58 min, against 87 minutes in run r023, and its report
(global-route parasitics) gave::

    setup wns ss func ns               -4.907
    hold wns ff func ns                0.034
    clk_smp nominal ss ns              3.818  (3.306 to 4.405, 14132 registers)
    clk_smp spread ss ns               1.099
    port registers from mean ss ns     0.201  (126 registers, mean 3.809)

against -2.511 ns, +0.021 ns, 3.819 ns, 0.771 ns and 0.196 ns in run
r023. Allowing congestion in the timing repair's route passes its
overflow on to antenna repair, which spent over an hour on it.

The repair stage on the final global routes then ran for 8 minutes and
stopped after its own antenna repair (1,006 violations, 1,613 diodes in
five iterations with every placed cell locked, one violation left)::

    [WARNING DPL-0011] Padding check failed (1).
     clk_smp_gate21_tie
    [ERROR DPL-0033] detailed placement checks failed.
    Error: grepair.tcl, 128 DPL-0033

clk_smp_gate21_tie is a conb_1 tie cell, which the stages pad by one site
on each side (a conb_1 against some cells breaks npc.2), and the check
that stopped the stage is check_placement after the antenna repair.
On a copy of that stage's database saved ahead of the check (the same
stage script run again on this run's global-route database, a probe), the
diode ANTENNA_6197, which the stage's antenna repair placed, abuts the
tie's west edge (x = 976.58 to 977.50 um in its row), where the padding
wants one free site: the repair's legalization of its diodes leaves the
padding of the locked cells aside. In a second probe, legalizing the
diodes again with the padding and every other cell locked moved the
offending diode, and check_placement passed; but the incremental route of
the moved diodes' nets in the stage's session then stopped with GRT-0116
(congestion left by the antenna repair's own routes). No change to the
stage is committed, and the stage can stop on this check again.

4. Timing repair routed from scratch (commit ba339d1)
=====================================================

Commit ba339d1 routes the timing repair's changes from scratch, with the
stage's congestion iterations and a stop on any overflow, so that antenna
repair starts from routes without overflow. The incremental route after
slew and capacitance repair keeps congestion allowed, since the route
after the timing repair clears what it leaves. The stage was started
again at that commit on a copy of this run's clock-stage database (a
clean clone of ba339d1, the earlier stages' files copied with their
dates, so that make ran the global-route stage and those after it). When
the run stopped with the working session, the stage had passed its first route (no
overflow, 17 minutes) and its slew and capacitance repair (14 overflow in
the incremental route, as in section 3), and was in hold repair, setup
repair having given the same -3.263 ns as in section 3. The route from
scratch after the timing repair, the stages after it and the sign-off
were not reached.

5. Open
=======

* ``make signoff`` from a clean checkout has not run to its end on the
  committed flow, and no layout built by it has been signed off.
  runs/signoff.csv holds the recorded sign-off of run r025.
* Whether the route from scratch after the timing repair (commit
  ba339d1) ends without overflow on this layout has not been seen.
* The repair stage on the final global routes stopped on the conb_1
  padding after its antenna repair (section 3), and can again. Its
  incremental routes also stop the stage on overflow.
* Time: on this layout the global-route stage took 3 h 58 min with
  congestion allowed, and its timing repair 103 minutes (hold repair about
  45 of them for 11 buffers); with the detailed route, the ECO and
  antenna stages and the sign-off, ``make signoff`` from a clean checkout
  takes longer than a working session.
* Setup in func at ss after the global-route stage: -4.907 ns, against
  -2.511 ns in run r023.
