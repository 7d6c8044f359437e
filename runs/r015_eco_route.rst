.. ============================================================================
.. r015_eco_route.rst : the ECO stage routes its patch
.. ============================================================================

=========================================
Run r015: the ECO stage routes its patch
=========================================

1. Run
======

The run takes the routed database of run r013 (5_2_route, commit b41a552)
through the ECO stage as changed in commits 4c49ce8 and 69502d1, on 12
threads. Probes on the same database, each on 4 threads, found where run
r014's incremental global route spent its time. The final stage and
sign-off did not run, since the ECO stage's detailed route did not end
within the session.

2. Incremental global route
===========================

Probes that load the routed database, open the incremental global route,
edit and close it gave these times:

==========================================================  =====  ========
Edit between start and end                                  Nets   End took
==========================================================  =====  ========
85 wires destroyed                                          0      1 s
312 cells resized (same site, other drive)                  0      1 s
160 buffers inserted after the start, then legalized        160    1 s
1,587 buffers inserted after the start, then legalized      2,944  25 s
1,587 buffers inserted before the start, nets reconnected   1,990  20 s
==========================================================  =====  ========

The router follows connection changes and moved pins only. A resized cell
whose pins stay in their routing cells, or a destroyed wire, marks nothing,
and the router knows no wires of the nets it does not route, so its usage
figures cover the patch alone. None of the probes came near run r014's
107 minutes. In the last probe, 878 of the new nets got no guides, 877 of
them with every pin within 6 um, in one routing cell. The routed database
has guides on every net of two pins or more, so the stage now checks every
rerouted net for wires after detailed routing and stops on an open.

The ECO stage of run r014 opened the incremental route before the group
stages and the repairs, so every trial edit of the resizer passed through
it. The changed stage opens it after the repairs, legalizes inside it,
and hands each changed net to it by connecting one pin again. Its first
run marked 5,410 nets, of which 489 had moved pins. The end of the
incremental route then ran in the maze router's overflow rounds for over
12 minutes, on 891 overflowed edges of a grid that held only the patch::

    #2  grt::FastRouteCore::mazeRouteMSMD(...)
    #3  grt::FastRouteCore::run()
    #5  grt::GlobalRouter::updateDirtyRoutes(bool)
    #6  grt::GlobalRouter::endIncremental(bool)

Since those figures leave out every other net, the stage now cuts the
rounds to five and accepts the congestion (-allow_congestion), and leaves
it to detailed routing, which sees the real wires. The end of the
incremental route then took under a minute::

    [INFO GRT-0009] rerouting 489 nets.
    Total          1515424         39099            2.58%             6 /  5 / 891
    [WARNING GRT-0115] Global routing finished with congestion.

3. Repairs
==========

The group stages and repairs ran as in run r014, on the same extracted
parasitics, and made the same edits. One clkbuf_4 stage left history_read
(+0.154 ns at ss off plan, 0.091 ns expected). repair_design found 498 slew
and 47 capacitance misses, resized 416 cells and inserted 90 buffers.
Setup repair by sizing and pin swaps resized 17 cells and swapped 10 pins,
which took the flow's setup TNS at ss from -5.6 to -2.9 ns and left three
endpoints of its view over. Its worst endpoint there is a scan data input
(u_cordic/out_dev[15] SCD, -1.261 ns), a shift path that the flow's
constraints time at the functional period because they leave scan_en
free. 521 cells were legalized.

4. Detailed route of the patch
==============================

The detailed router took the whole block, as a route from scratch does.
Pin access took 7 minutes, and the first iteration reached 70% in 9
minutes with 26,220 violations, against 38,594 at 60% for the route from
scratch of run r013. It then stopped on a pin that no edit touched::

    [ERROR DRT-1231] Pin u_coef_store/nco_words\[23\]$_DFFE_PN0P_/RESET_B
    does not have access point

The stage caught the message (the error itself carries only its number),
handed the 46 nets of the cells within two rows of that flop to the
incremental global route (223 rerouted there in seconds) and called the
router again in the same session. That call routed the block from the
start, its first iteration ending with 121,370 violations, against 89,436
for the route from scratch of run r013, and its second with 81,452::

    Short                0     20  51776    108  11319     11  15902     15   1516

At that rate the route would not have ended within the session, and it
was stopped.

The stage was split so that each call of the router has a session of its
own. eco.tcl makes the edits and the incremental global route and saves
the patch (5_3_eco_patch.odb, with the list of rerouted nets).
eco_route.tcl loads it and routes. On DRT-1231 it records the named pins
and exits, and the make recipe starts it again, up to four times
(``make eco-route`` runs this part alone). The first version saved the
patch after the stopped router, with the named pin's neighbourhood handed
to the incremental global route. That database had lost 38 of its 166 MB:
the stopped router had taken the wires of the block in and not given them
back. Each attempt therefore now starts from the patch as eco.tcl saved
it, and first hands the neighbourhoods of every pin named so far (46 nets
for the one pin of this run) to the incremental global route.

The first attempt of the split stage stopped as before, 16 minutes in, at
70% of the first iteration, on the same pin. The second started from the
saved patch with that flop's neighbourhood (46 nets) rerouted, passed the
pin, and stood at 26,317 violations at 70% of its first iteration, against
26,220 in the first attempt, so it no longer routes the block twice. It
then stopped on two further pins::

    [ERROR DRT-1231] Pin u_nco/shadow5\[10\]$_DFFE_PN0P_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_cic2/block_index\[1\]$_DFFE_PN0P_/RESET_B does not have access point

Every pin named so far is the reset pin (RESET_B) of an unchanged
sdfrtp_1 scan flop. The two later ones sit on reset nets that no edit
touched and that kept their wires in the patch (net1036 with 23 loads,
rst_smp_sync_n_fanout0_2_96_net with 33), so the router had ripped them up
itself. The router computes access points for every instance in both the
route stage and the ECO stage (464 unique patterns, 4,640 pins). A trial
that called pin_access before the route, from the patch without the named
neighbourhoods, stopped on the first pin again at 70% of the first
iteration, so that call was not kept. The session ended there. The cause of the lost access points, and a way
to name such pins before the first route, are open.

5. Global route capacity
========================

A probe on the clock database asked whether higher capacity cuts on the
lower layers would shorten the detailed route, which took 2 hours
15 minutes from 89,436 violations after its first iteration in run r013,
most of them met1 shorts (36,181). With the stage's cuts (0.45, 0.35, 0.1
and 0.1 on met1 to met4) the global route had no overflow, at 38%, 35%,
38% and 21% use. With 0.6, 0.45, 0.2 and 0.15 it ended its 50 rounds after
94 minutes with 16,220 overflowed edges (3,108 on met1, 7,314 on met3).
The cuts stay as they are.

6. Bench time
=============

The sign-off bench figure is processor time. Three runs of the unchanged
bench beside the 12-thread route gave 43.6, 49.2 and 50.1 s, against 40 s.
About 95% of it is the design model, at about 20 us a clk_smp cycle. A
short_chirps sweep started from four ramp starts instead of seven saved
3.2% of the simulated cycles, less than that scatter, and was not taken.
The same reading of the bench found two weaknesses, now review findings
35 and 36.

7. Open
=======

* No routed ECO database exists yet, so the final database, its sign-off
  figures and the pending list stand as in run r014. Setup in func at ss,
  electrical, and the skew groups' offsets wait for it.
* The ECO stage's detailed route is a route of the whole block. With the
  route stage's 4 hours (three antenna rounds), a clean-checkout
  ``make signoff`` does not fit a working session.
* The ECO stage repairs no antennas, so any that its route leaves stand
  in the sign-off antenna check.
