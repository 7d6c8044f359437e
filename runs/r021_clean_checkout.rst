.. ============================================================================
.. r021_clean_checkout.rst : make signoff from a clean checkout
.. ============================================================================

=============================================
Run r021: make signoff from a clean checkout
=============================================

1. Run
======

``make signoff`` was started on a clean clone of commit c6a308c with an
empty build folder, to make the recorded run of release 1.0. The commit
holds the scan stage's chain start that feeds logic, the buffers beside
the registers of failing output paths and a route stage without an antenna
round (run r020, sections 5 to 7). The threads were those of the Makefile
(8 for the stages, 14 for the detailed route).

2. Stage times
==============

The stage times were as follows, from the run's own timing file.

==================  ==========  ====================================
Stage               Time        Note
==================  ==========  ====================================
Synthesis           7.0 min
Floorplan to grid   0.5 min
Global placement    20.4 min
Skew paths          1.4 min
Scan                6.4 min     8 chains, 14,379 flops, 6 lockups
Placement           15.3 min
Clock tree          12.9 min
Global route        109.1 min   pin access 7.7 min, routes 6.2 and 11.0
Repair on global    10.7 min
routes
Detailed route      over 145    stopped in iteration 12
==================  ==========  ====================================

The global-route stage took two thirds of the time before the detailed
route. Pin access and its two routes from scratch took 25 minutes, so
about 84 minutes went to the repairs and the five antenna iterations
(6,887 diodes for 1,774 violations in the first). The split of those is
not in its log, so the stage now prints the time at the end of each step.

3. Figures by stage
===================

The clock stage and the global-route stage gave the same figures as the
rebuild of run r020, section 7 (same scripts, same threads), and the scan
stage the same chains. The repair on global routes, with its buffers at
the registers of failing output paths (five chirp outputs from -0.169 to
-0.315 ns), gave the figures below.

=============================  ============  ============  ============
Figure                         Clock tree    Global        Repaired
                                             route         global routes
=============================  ============  ============  ============
Setup WNS in func at ss, ns    -0.221        -3.231        -0.249
Setup TNS in func at ss, ns    -0.8          -224.3        -1.5
Hold WNS in func at ff, ns     +0.098        +0.104        +0.117
Nominal insertion at ss, ns    3.764         3.916         3.773
Spread at ss, ns               0.887         0.569         0.562
history_read off plan, ss, ns  -0.081        -0.217        -0.223
ramp_capture off plan, ss, ns  +0.169        +0.168        +0.312
Port registers from mean, ss   0.300         0.188         0.207
Hold buffers, share of area    0.19%         0.87%         0.84%
=============================  ============  ============  ============

The global route ended without overflow, with met1 to met4 at 40%, 38%,
40% and 25% of their capacity.

4. Detailed route
=================

The detailed route ran on 14 threads. Its iterations were slower than in
run r020 on the same scripts (107,519 violations after the first, 20
minutes, against 106,238 and 17 minutes), as listed below.

==========  ==========  ==========  ==========
Iteration   Violations  r020        Time, min
==========  ==========  ==========  ==========
0           107,519     106,238     20.0
1           67,273      64,966      22.7
2           64,277      63,551      19.5
3           18,577      17,691      22.9
4           5,584       4,912       10.6
5           2,425       2,096       5.3
6           1,328       1,339       3.8
7           809         -           3.5
8           655         504         5.5
9           525         -           8.5
10          296         134         6.7
11          255         -           6.8
==========  ==========  ==========  ==========

The route had 255 violations after iteration 11, 2 h 24 min after the
stage started, where run r020 had 45 after iteration 12. The working
session ended before the route did, and the run stopped there. Its final database, sign-off, hand-off views and own scripts were
not reached, so no figure of this run is signed off and release 1.0 has
not been made. The run's build folder holds every stage up to the repair
on global routes.

5. Open
=======

* The whole flow with sign-off takes about seven and a half hours with the
  antenna stage, so one run from a clean checkout does not fit in one
  working session. The global-route stage (109 minutes) and the tail of
  the detailed route (run r020: 40 of 53 iterations on fewer than 50
  violations) are the first places to cut.
* Release 1.0 needs a recorded run from a clean checkout.
