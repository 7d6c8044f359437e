.. ============================================================================
.. r022_antenna_stage.rst : diodes and ECO route on the routed database
.. ============================================================================

==================================================
Run r022: antenna repair on the routed database
==================================================

1. Run
======

The route stage of run r020 left 169 nets (185 pins) over the side-area
ratio, nearly all on met3, while the repair on the global routes of the same
layout had left none. The detailed router lays other wires than the global
routes, so the repair was moved to the routed wires. Each earlier antenna
round in the route stage freed every cell and routed the whole block again
(22,869 violations in its first iteration in run r020, over an hour a round).

This run took the first detailed route of run r020 (5_2_route_drt.odb,
commit bfe054e) through the steps of the new antenna stage in a probe folder
on 6 threads, beside the clean-checkout run r021. The stage scripts were
committed afterwards (antenna.tcl, and eco_route.tcl with the stage name
as a parameter).

2. Diodes
=========

Every placed cell (96,856) was locked, and repair_antennas with the
diode_2 cell and a 10% ratio margin ran one iteration on the routed wires::

    [INFO GRT-0012] Found 201 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 361 diodes.

It took 116 s and removed the wires of the 201 nets that it gave diodes.
Only the diodes were placed, so no routed cell moved.

3. ECO route
============

A detailed route in the same session stopped after 4.5 minutes of its first
iteration with DRT-1231 on two RESET_B pins that no diode touched
(u_mixer3/sum_q[1] and u_mixer2/out_i[13]). The patch was then routed by the
ECO route of the timing ECO stage (run r016), which also routes again the
1,115 nets whose wires meet a pin on a worker edge, 1,316 nets in all. It
reached no violation, with no DRT-1231, and one antenna round followed in the
same session. The iterations are given below.

=========  ================  =============================
Iteration  ECO route         Antenna round (141 diodes,
                             29 nets)
=========  ================  =============================
0          15,243            3,464
1          5,112             1,266
3          631               313
6          110               108
10         27                1
last       0 (14th)          0 (12th)
=========  ================  =============================

Pin access took 12 minutes in each route. The ECO route took 49 minutes
and the whole session 1 h 48 min on 6 threads.

4. Result
=========

The table compares the final database of run r020 with this run's routed
database, both with extracted parasitics (max rules at ss, min rules at ff).

=============================  ==============  ==============
Figure                         r020 final      r022
=============================  ==============  ==============
Nets over the antenna ratio    169             6
Router violations              0               0
Setup WNS in func at ss, ns    -0.063          -0.058
Setup TNS in func at ss, ns    -0.1            -0.1
Hold WNS in func at ff, ns     +0.051          +0.065
Utilization                    50.4%           50.4%
=============================  ==============  ==============

The six nets left are SRAM inputs on met4 that already carry the diode at
the macro pin, which repair_antennas does not add to (GRT-0243). Their
ratios are 8,254 to 10,029 against limits of 7,312 to 7,872 with that
diode, among them u_coef_store/u_coef_ram din0[2], din0[3], din0[11] and
din0[12], and u_history/u_hist_ram2 web0. A second diode at these pins, or
a met3 jumper near them, is the next step.

5. What failed or went unchecked
================================

- The stage report at the end of the session stopped at the clock figures,
  because the probe folder held no skew plan. The slack figures above come
  from its first part.
- The extracted parasitics did not read back on 245 diode pins a corner
  (STA-1648), because the probe kept the router's instance names. The stage
  now writes the names as the final stage does before the patch is saved.
- The run was not taken to the final stage or to sign-off, and its route
  started from run r020's layout, not from the flow of commit c6a308c.
