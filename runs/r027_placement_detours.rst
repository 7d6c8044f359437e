.. ============================================================================
.. r027_placement_detours.rst : detours of global routing, new placement
.. ============================================================================

==============================================================
Run r027: global-route detours, placement and tie-cell guards
==============================================================

1. Run
======

Run r026 left two stops in ``make signoff`` from a clean checkout: the
global-route stage (GRT-0232 at commit 1a1a5cd; 3 h 58 min and setup
-4.907 ns in func at ss with congestion allowed) and the repair stage's
check_placement after its antenna repair (DPL-0033, a diode against a
conb_1 tie's padding). This run looks for the cause of the first in the
routes themselves, on run r026's databases, and tests the changes that
followed:

* commit e8774c7, guards beside the tie cells while antenna repair places
  its diodes (section 4);
* commit 6bacb48, routability-driven global placement with the reset and
  scan-enable buffer trees grouped on the placed loads (section 3).

Probes ran the stage scripts alone on copies of run r026's databases, at
the thread count given with each. Figures marked "r026 placement" come
from run r026's clock-stage database (4_1_cts.odb of a clean clone of
1a1a5cd, which the commits before 6bacb48 leave as it was).

Run r026's own run of the global-route stage at commit ba339d1 (the
timing repair's changes routed from scratch) was started again on that
database at the start of this run and stopped in hold repair, setup
repair having ended at -3.263 ns as before, once the placement change
made its result moot; whether that route clears the overflow on run
r026's placement is not seen. On the new placement the same stage script
ended without overflow (section 3).

2. Detours on run r026's global routes
======================================

On the global-route database of run r026 (the stage with congestion
allowed, its final route from scratch), the worst setup path in func at
ss (-4.907 ns) starts at u_irls/u_pass/deviation_0[0]. That flop's
sedfxtp_4 output drives 1.016 pF at 6.4 ns of slew. The net has 9 pins
over a half perimeter of 608 um; its guides measure 5,009 um. From the
estimator's area (x = 1,008, y = 866 um) they climb the channel between
the sine-table SRAM and the first history SRAM on met2, run 700 um along
the strip above that SRAM on met1 (y = 1,960 um), and come down the next
channel. 169 nets had guides longer than twice their half perimeter plus
100 um.

The first global route, run alone on the clock-stage database (probe,
3 threads), shows where that starts::

    overflow after 5 iterations     1,021 (870 horizontal), at x = 1,242
                                    to 1,380 um, y = 414 to 1,242 um
    overflow after 10 iterations    349
    iterations to no overflow       37
    route time                      749 s
    wirelength                      8,170,441 um
    guide length / half perimeter   6,020,201 / 4,566,314 um
    nets over half perimeter + 500  431
    setup WNS / TNS at ss           -8.140 / -1,771.67 ns, all modes
                                    (-0.364 ns on placement estimates)

The band lies across the estimator, whose cells fill the core at 50 to
62% there as elsewhere; the demand, not a lack of tracks, overflows it.
The overflow iterations raise the cost of the band's routing cells until
routes far round it are cheaper, and setup repair then buffers the long
nets without shortening them. In run r026's own stage (8 threads),
setup repair started from -5.008 ns, after slew and capacitance repair.

The buffer trees of the high-fanout nets (reset, scan enable, and some
wide data fan-outs) were grouped by location on a quick initial
placement, before the real one. On that route their 1,230 nets had a half
perimeter of 542,782 um (441 um a net, 12% of the design's) and guides
of 887,795 um.

Two settings of the router were tried on the same database and left
out:

=============================  ==========================================
Setting                        Result
=============================  ==========================================
-critical_nets_percentage 10   the same guides to the um, WNS -8.140 ns
-use_cugr                      35 s, 100,020 overflow left, guides
                               7,299,182 um, 1,226 nets over half
                               perimeter + 500 um
=============================  ==========================================

3. Placement (commit 6bacb48)
=============================

Global placement is now routability-driven, and the buffer trees are
built after it on the placed loads. The clone was rebuilt from global
placement to the clock tree with those changes (make, 4 threads; the
comments of the stage script were reworded afterwards, its commands are
the committed ones):

=================================  ============  ============
Figure                             r026          r027
=================================  ============  ============
Global placement, min              14.6          16.2
Routability inflation              -             +4.61%
Buffers of repair at placement     2,885         2,095
Half perimeter after placement     4,356,393 um  3,569,368 um
Setup WNS in func at ss, clock     -0.360 ns     -0.263 ns
Setup WNS all modes at ss, clock   -             -0.455 ns
Hold WNS at ff, clock stage        +0.097 ns     +0.095 ns
Nominal insertion at ss            3.717 ns      3.769 ns
Spread at ss, clock stage          0.915 ns      0.865 ns
=================================  ============  ============

The first global route on its clock-stage database (probe, 3 threads):

=================================  ================  ==============
Figure                             r026 placement    r027
=================================  ================  ==============
Iterations to no overflow          37                13
Overflow after 10 iterations       349               81 (vertical)
Route time                         749 s             162 s
Wirelength                         8,170,441 um      6,281,359 um
Usage of met1 to met4              36.9%             27.1%
Nets over half perimeter + 500     431               32
Longest excess of a net            3,910 um          1,030 um
Buffer-tree nets, half perimeter   542,782 um        227,398 um
Setup WNS / TNS at ss              -8.140 / -1,772   -1.218 / -156
=================================  ================  ==============

The global-route stage and the repair stage on global routes then ran
under make in the same clone, at the Makefile's 8 threads, from that
clock-stage database (stage report figures, global-route parasitics):

==================================  ===============  ============
Figure                              Global route     Repair stage
==================================  ===============  ============
Stage time                          23.8 min         see below
Overflow of the final route         0                -
Setup WNS / TNS in func at ss       -0.574 / -2.5    -0.483 / -0.6
Setup WNS in all modes at ss        -0.698           -0.664
Hold WNS at ff                      +0.087           +0.100
Hold buffers, share of area         0.17%            0.17%
Nominal insertion at ss             3.787            3.794
Spread at ss                        0.678            0.675
Antenna nets left                   342 (stage)      0
==================================  ===============  ============

Run r026's global-route stage, with congestion allowed, took 3 h 58 min
and ended at -4.907 ns; run r023's took 87 minutes and ended at -2.511
ns. Here the first route took 8 minutes, slew and capacitance repair 2,
setup and hold repair with the route from scratch after it 5 (setup
-1.238 to -0.637 ns over all modes, 146 buffers; hold 40 buffers to
+0.104 ns), antenna repair 2.5 and the final route 3. The worst setup
endpoint after setup repair, u_history/captured[3]/SCD, is a scan input,
which the flow's constraints time at the functional clock with scan_en
free.

The worst endpoints in clk_smp on the repair stage's global routes (probe,
1 thread)::

    u_history/captured[3]/SCD       -0.664  scan lockup scan_lockup_6_1 to
                                            the chain's next flop
    u_irls/u_lane/total[77]/D       -0.483  the estimator lane's accumulator
    u_irls/u_lane/total[76]/D       -0.132
    u_fir/g_mult[0].folded[15]/D    -0.009
    u_irls/u_pass/gram[61]/D        +0.001

4. Tie-cell guards (commit e8774c7)
===================================

The legalization inside repair_antennas leaves the padding of the cells
around a new diode aside. guard_ties puts a FIRM tapvpwrvgnd_1 on each
free site that a conb_1 tie's padding keeps, and release_ties removes
them after the repair. The first version keyed the rows by their y only;
where an SRAM splits a row, the span of the last row replaced the others,
and the repair stage stopped again on clk_smp_gate21_tie. With every span
of a row taken, the repair stage on run r026's global-route database
(probe, 3 threads) placed 547 guards beside 291 tie cells, passed
check_placement, left 0 antenna nets and ended at setup -0.705 ns (TNS
-2.5) in func at ss and hold +0.090 ns at ff. On the new placement (section
3) it placed 548 guards and passed as well.

The padding itself serves the logic cells: in the kit's GDS, conb_1 has
nitride poly cut over its whole width, while diode_2, tapvpwrvgnd_1 and
fill_1 have none, so a diode against a tie breaks no spacing rule. The
guards keep check_placement strict all the same.

5. Runs at the end of the session
=================================

The layout of section 3 was taken on under make in the same clone, whose
files up to the clock stage were left as they were built. A clean clone
of 6bacb48 with an empty build folder, started with ``make signoff`` at
the Makefile's threads, wrote a 3_1_gplace.odb and a 4_1_cts.odb
byte-identical to the clone's (whose stages up to the clock tree ran on 4
threads), and was stopped there, since its later stages would repeat the
clone's. The clone was brought to each later commit without touching the
files that the stages read, except eco.tcl, which changed (commit
494a8cf).

Detailed route (14 threads, 52 min): 13 iterations from 66,590 to 0
violations, 4,603,037 um of wire, 806,032 vias, 119 nets over the antenna
ratios on the routed wires (the route stage leaves them to the later
stages). A first start at 7 threads was stopped after 20 minutes; its
violation counts at each step of the first iteration equalled those of
the 14-thread route.

.. image:: ../doc/layout_r027_route.png
   :width: 480

The routed database of the detailed route stage, north up, met5 and via4
hidden. Drawn by scripts/layout_picture.py from its DEF.

On the parasitics extracted from that route (ECO stage, before its
edits)::

    setup wns ss func ns       -0.127  (TNS -0.1)
    setup wns ss ns            -0.313  (all modes, the flow's constraints)
    hold wns ff ns             +0.116
    clk_smp nominal ss ns      3.453   (3.114 to 3.739)
    clk_smp spread ss ns       0.624
    port registers from mean   0.221 ns at ss
    history_read off plan      -0.228 ns at ss

The ECO stage then stopped with ``eco.tcl, 194 invalid command name
"NULL"``: history_read, a late group, needed a later arrival, and the
stage looked for the trunk tap that only early groups have. Commit
494a8cf lets a late group gain or lose a stage on each of the chains
that the clock stage put behind its gates. Run again, the stage added
clk_smp_history_read_eco0 (clkbuf_4) on 15 chains (+0.053 ns expected),
moved no chain end and removed no port register buffer; on its estimates
of the changed nets the worst clk_smp endpoints were
u_history/captured[3]/SCD (-0.13 ns, the scan lockup path) and
u_irls/u_lane/total[77] (+0.09 ns). Its route (14 threads) took the 128 changed nets
and the 1,128 nets with a pin on a worker edge again, and reached 0 violations in 7 iterations (9 minutes), with 119
antenna nets left for its antenna rounds.

Its two antenna rounds (diodes, then the whole route again) left 26
and then 8 nets over the ratios with 0 router violations; the ECO route
stage took 52 minutes. The antenna stage (commit 494a8cf's scripts) found
10 antenna violations on those wires, placed 91 diodes and routed 10 nets
again. Its route and two antenna rounds (35 minutes) ended with 0 router
violations and 3 nets over the ratios on the routed wires. The final
stage (4.4 min) then reported, on extracted parasitics::

    setup wns ss func ns       -0.276  (TNS -0.3)
    setup wns ss ns            -0.276  (all modes)
    hold wns ff ns             +0.116
    clk_smp nominal ss ns      3.460   (3.206 to 3.735)
    clk_smp spread ss ns       0.529
    port registers from mean   0.223 ns at ss
    history_read off plan      -0.035 ns at ss

The GDS was being written when the working session ended; the sign-off
of this layout was not reached. The databases are kept in the clone's
build folder.

6. Open
=======

* ``make signoff`` from a clean checkout has not yet run to its end: the
  layout of this run reached the final stage and the GDS. No sign-off of it
  exists, and runs/signoff.csv still holds run r025's record, which the
  committed flow does not rebuild.
* Setup in func at ss on the final database (flow timing): -0.276 ns,
  against -0.127 ns on the first route before the ECO stage; its worst
  paths were not read this run. The sign-off's figure is not known.
* Antennas: 3 nets over the ratios after the antenna stage's rounds (flow
  check); the sign-off's antenna check was not run.
* Spread 0.529 ns and nominal insertion 3.460 ns at ss on the final
  database (flow figures, limits 0.6 and 3.5 ns), not yet judged by the
  sign-off.
* The flow's constraints time scan inputs (SCD) at the functional clock
  with scan_en free, so u_history/captured[3]/SCD (-0.664 ns on global
  routes, -0.13 ns on the ECO's estimates) stays a flow-timing miss that
  the sign-off's modes do not time; the repairs spend effort on it.
* -critical_nets_percentage had no effect in this build of the router,
  for a reason not found.
