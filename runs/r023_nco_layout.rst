.. ============================================================================
.. r023_nco_layout.rst : layout of the NCO change
.. ============================================================================

==================================
Run r023: layout of the NCO change
==================================

1. Run
======

``make signoff`` was started on a clean clone of commit d67cd53, with the
NCO change of commit a7ccc4a applied to rtl/dcr_nco.sv, and an empty build
folder. Commit a7ccc4a holds the same RTL and flow, and the clone was
brought to it and to the later commits below without touching the files
that the stages read, so that no stage ran twice for a date. The threads
were those of the Makefile (8 for the stages, 14 for the detailed route).

The stage times were as follows, from the run's own timing file.

==================  ==========  ==========================================
Stage               Time        Note
==================  ==========  ==========================================
Synthesis           4.6 min     80,063 cells without buffers and ties
Floorplan to grid   0.4 min
Global placement    11.7 min
Skew paths          1.3 min
Scan                3.0 min     8 chains, 14,379 flops, 6 lockups
Placement           11.6 min
Clock tree          8.5 min
Global route        87.1 min    see below
Repair on global    12.1 min    third attempt, section 4
routes
Detailed route      83.5 min    26 iterations, 0 violations
Final               4.8 min     from the first route
==================  ==========  ==========================================

The global-route stage printed the time of each step. Pin access and the
first route took 17.8 minutes, slew and capacitance repair 9.1, setup and
hold repair 24.6, the five antenna iterations 22.7 and the final route
with the wide clock rule 10.8.

2. Clock stage and global route
===============================

The clock stage and the global-route stage gave the figures below.

=============================  ============  ============
Figure                         Clock tree    Global route
=============================  ============  ============
Setup WNS in func at ss, ns    -0.360        -2.511
Setup TNS in func at ss, ns    -1.1          -60.2
Hold WNS in func at ff, ns     +0.097        +0.021
Nominal insertion at ss, ns    3.717         3.819
Spread at ss, ns               0.915         0.771
history_read off plan, ss, ns  +0.031        -0.167
ramp_capture off plan, ss, ns  +0.077        +0.092
Port registers from mean, ss   0.293         0.196
Hold buffers, share of area    0.16%         0.80%
=============================  ============  ============

The final route had no overflow, with met1 to met4 at 37% of their
capacity in all.

3. One route for the global-route stage
=======================================

Commit 35b1889 gave the global-route stage a single route from scratch
with the wide clock rule, and left every repair to the repair stage. It
ran beside this run on a copy of its clock-stage database. The route took
12 minutes without overflow, but the clk_smp root net took a long detour:
its guides run from the band's centre line up to y = 1,545 um and back,
and it carried 1.13 pF on global routes against 0.53 pF placed. The
nominal insertion at ss went from 3.717 to 4.688 ns. The repair stage then
stopped in the incremental route after setup and hold repair::

    [ERROR GRT-0116] Global routing finished with congestion.

A probe on the same database, a route of the default rule followed by a
route with the wide rule in one session, also left the root net at 0.95
and 1.03 pF. The stage as it was, whose final route follows its repairs
and antenna diodes, gave 3.819 ns (section 2), so commit a4d8c9a put it
back. The cause of the detour on the unrepaired block was not found.

4. Repair stage
===============

Setup repair on the global routes stopped in its first iteration::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (249, 73) usage=65535 limit=3000

The incremental router was active during the repair, as in run r021,
whose repair stage passed. With the wide rule taken off the clock nets
for the repairs (commit 7f79869) the stage stopped at another edge
((158, 99), usage 65535). Probes from the same database compared three
ways of running setup repair after slew and capacitance repair:

==============================  ====================================
Setup repair                    Result
==============================  ====================================
Without pin swaps and cloning   GRT-0229, vertical usage 65535
Sizing alone                    -1.950 to -1.477 ns, -1.498 ns after
                                the incremental route
Router idle, one incremental    -1.950 to -0.496 ns, -0.552 ns after
route after it                  the incremental route, no net
                                without guides
==============================  ====================================

The stage now repairs setup and hold with the router idle, as the
global-route stage does, routes their changes in one incremental route,
and stops if any net is left without guides (commit 459fba6).

The repair stage gave the figures below (stage report, global-route
parasitics), with the worst path through the IRLS lane's accumulator::

    u_irls/u_lane/total[77]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_2)   14.928   15.597   -0.669 (VIOLATED)
    chirp_wdata[18] (output)                3.840    4.212   -0.373 (VIOLATED)

Its launch flop (u_irls/u_lane/total_add) is clocked 0.22 ns after the
capturing one, and the path runs through 27 cells, eight of them buffers
of the repairs. The stage left 4 antenna violations on the global routes
after 986 in its first antenna iteration.

5. Detailed route and final stage
=================================

The detailed route ran on 14 threads in 83.5 minutes, against 2 h 9 min
in run r020 and more than 2 h 24 min in run r021. Its iterations went as
below.

==========  ==========  ==========
Iteration   Violations  r020
==========  ==========  ==========
0           92,154      106,238
1           63,672      64,966
2           60,851      63,551
3           15,459      17,691
4           4,252       4,912
5           1,590       2,096
10          186         134
11          42          -
25          0           -
==========  ==========  ==========

It left 189 nets over the antenna ratios. The antenna stage, which took
run r020's route from 169 nets to 6 (run r022), was not run here: with it,
the sign-off would not have ended inside the working session. The final
stage took its database from the first route (FINAL_FROM = 5_2_route).
The antenna stage was started afterwards beside the sign-off, on 6
threads: it placed 416 diodes on 219 nets, and its ECO route stood at 35
violations after several iterations when it was stopped for the end of
the working session. None of its output is used.

The final stage's report (extracted parasitics) compares with the repaired
global routes as below.

=============================  ==============  ==============
Figure                         Repaired        Final database
                               global routes
=============================  ==============  ==============
Setup WNS in func at ss, ns    -0.669          -0.545
Setup TNS in func at ss, ns    -3.2            -1.3
Hold WNS in func at ff, ns     +0.097          +0.043
Nominal insertion at ss, ns    3.761           3.610
Spread at ss, ns               0.808           0.715
Nominal insertion at ff, ns    1.325           1.276
chirp_launch off plan, ss, ns  +0.019          +0.003
history_read off plan, ss, ns  -0.167          -0.137
ramp_capture off plan, ss, ns  +0.150          +0.083
Port registers from mean, ss   0.219           0.160
Hold buffers, share of area    0.81%           0.81%
Utilization                    50.4%           50.4%
=============================  ==============  ==============

6. Sign-off
===========

The sign-off ran with --record on the final database (commit 459fba6 in
the clone, 51 minutes, 47 of them in DRC) and gave::

    FAIL  slack        40 of 42 items passed, 743 s
            fail output_setup/func/ss_100C_1v60: -0.06191 ns (at least 0), u_chirp_port/chirp_wdata[18]$_DFF_PN0_/Q to chirp_wdata[18]; 1 of 121 endpoints miss, by 0.06191 ns in all
            fail setup/func/ss_100C_1v60: -0.54541 ns (at least 0), u_irls/u_lane/total_add$_DFF_PN0_/Q to u_irls/u_lane/total[77]$_DFFE_PN0P_/D; 5 of 32077 endpoints miss, by 1.281 ns in all [open: ...]
    OPEN  antenna      0 of 1 items passed, 304 s
    SIGNOFF FAIL bolsena_dcr (not signed off): 28 passed; failed: slack; open: antenna; not applicable: frozen, levels, faults, record

Every other check passed, crossings among them, which failed in run r020
on the scan lockup after a reset synchronizer's first stage. The setup
miss moved from the ring read path (r020) to the estimator lane's
accumulator, and the output budget of chirp_wdata[18] had no pending row,
so the verdict is FAIL rather than OPEN. Both setup misses and the 189
antenna nets stand in signoff/pending.

==========================  ==============  ==============
Figure                      r020            r023
==========================  ==============  ==============
Setup in func at ss, ns     -0.064          -0.545
Hold, worst mode, ns        +0.029          +0.047
Antenna nets                169             189
IR drop                     0.38%           0.38%
Power, mW                   156.12          155.6
Synthesized cells           86,386          86,133
==========================  ==============  ==============

The project's own scripts gave the results below.

===========================  ==============================================
Script                       Result
===========================  ==============================================
Clock report, routed         FAIL: nominal 3.610 ns, spread 0.715 ns; every
                             group within 150 ps of plan at both corners
Scan shift                   PASS, 8 chains, 14,379 flops
Four-state reset check       FAIL, 405 unknown samples on scan_out[0]
Floorplan check              PASS
Hand-off views read back     PASS, 208 arcs a corner within 19.7 ps
===========================  ==============================================

The four-state check, which passed on run r020's netlist, failed because
chain 0 ends on u_sincos_table/read_capture[14]. That flop takes the sine
table SRAM's read data in every cycle after reset, so scan_out[0] is
unknown from cycle 15 to the end of the simulation. The scan stage now
keeps a flop whose D input comes from an SRAM output, through buffers at
most, from the end of a chain (commit e112b4d). Run again on this run's
global placement, it ends chain 0 on u_sincos_table/lo_cos[5] with the same
chain lengths and lockups. No netlist with that order has been checked.

7. Open
=======

* Setup in func at ss: the estimator lane's accumulator (-0.545 ns, five
  endpoints) and the chirp_wdata[18] output (-0.062 ns).
* Antennas: the antenna stage was not run on this route.
* Nominal insertion 3.610 ns and spread 0.715 ns at ss.
* The four-state reset check, until a layout with the new scan stage.
