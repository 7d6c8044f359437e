.. ============================================================================
.. r016_eco_route.rst : ECO route past DRT-1231, RTL change
.. ============================================================================

==========================================
Run r016: ECO route past DRT-1231
==========================================

1. Run
======

The run takes the ECO patch of run r015 (5_3_eco_patch.odb, from the routed
database of run r013) through the ECO stage's detailed route as changed in
commits 91fae47 to c871046, on 12 threads. Beside it, partial sign-off runs
(lock, design, bench, mutants and coverage) judged the bench and RTL
changes of section 5. No sign-off ran on a layout.

2. Pins without an access point
===============================

Every pin that stopped an ECO route with DRT-1231 was the RESET_B pin of a
sdfrtp_1 flop that no edit touched. The router raises the error while it
sets up a worker: for a net that already has wires, it finds the net's pins
from the wire ends inside the worker's box, and then takes only those
access points of each pin that lie inside the box. A pin found by a wire
end but with every access point outside the box has none left.

The kept wires of the three reset nets named in run r015 all ran along the
pin's met1 to its east end, 10.12 um into the cell, and that end lay
exactly on a line of the routing-cell grid (6.9 um pitch), where workers'
boxes end. The flops and the lines are given below.

============================  ===========  ===========  ===========
Flop                          Cell x, um   Pin end, um  Grid line
============================  ===========  ===========  ===========
u_cic2/block_index[1]         1,100.780    1,110.900    161
u_coef_store/nco_words[23]    1,004.180    1,014.300    147
u_nco/shadow5[10]             521.180      531.300      77
============================  ===========  ===========  ===========

The access points of these pins lie at 6.59, 6.67 and 10.03 um into the
cell, all west of the line, so the worker east of it had none. A route
from scratch reads no wires from the database, and its first iteration
finds pins from the guides instead.

The stage now destroys, before the route, the wires of every net with a
wire point inside the box of one of its own pins on a line of the
routing-cell grid (boundary_pin_nets), and the router draws them again
from their global-route guides. No pin moves in the ECO route's session,
so the incremental global router reroutes none of them and keeps their
guides, and clock nets keep their wide rule.

The first route of the stage took the lines 0, 2 and 5 modulo 7 only, the
edges of the first three iterations (478 nets). It passed them and stopped
in its fifth iteration on a fourth pin of the same kind::

    [ERROR DRT-1231] Pin u_coef_store/cs_rdata\[3\]$_DFF_PN0_/RESET_B does not have access point

Its wire ended at x = 910.800 um, line 132 (6 modulo 7), since the worker
offsets change from one iteration to the next. Every line now counts (967
nets in the patch). The second route was stopped by hand at its start,
because clearing the wide rule of each rerouted net, taken over from
eco.tcl, had put four clock nets on the default rule (clk_smp_root_clk,
two level-0 nets and clk_scan_ring_trunk0_clk). The third route kept the
rules and ran to its end in 70 minutes, with no DRT-1231:

=========  ==========  ========
Iteration  Violations  Minutes
=========  ==========  ========
0          59,801      11.9
1          16,878      7.7
2          14,263      7.7
3          3,910       10.8
4          1,229       4.6
5 to 18    668 to 0    27.4
=========  ==========  ========

3. Open nets and antennas
=========================

The check after the route found 30 rerouted nets without wires, all of
them nets that the ECO stage's repairs had split (load_slew and wire
buffers, 2 to 14 pins, up to 0.8 mm apart). They had no guides in the
patch: the incremental global route of eco.tcl routed 489 of its 5,410
marked nets and left these without a route. The detailed router does not
route a net without guides. The check also found 70 nets over the
antenna ratios, against 3 after the route stage's three repair rounds,
since the rerouted nets come back without the diodes' help.

The stage now gives such nets guides over the routing cells of their pin
box, on li1 and met1 to met4 (add_box_guides), and makes one antenna
repair round after the route (eco_antenna_rounds). With ECO_ROUTE_FROM it
starts from the database of a route that stopped on open nets
(5_3_eco_open.odb) instead of the patch. The first such start stopped on
two more RESET_B pins, since the wires that the ECO route had drawn itself
now came in as kept wires. The edge search now runs on every start
(1,004 nets on that database).

4. Route from the patch with the changes
========================================

The fourth route started from the patch again, with the edge search (967
nets) and box guides for the 30 nets without them, then one antenna
repair round.

Its first detailed route ran to its end with no router violation and 69
nets over the antenna ratios. The repair round placed 177 diodes and
routed again to no violation, and left 8 antenna nets. No rerouted net was
open, so the box guides served the 30 nets, and the stage saved
5_3_eco.odb (6,380 nets routed again). Its report on the extracted
parasitics, against the final database of run r013 without an ECO, is
given below.

===================================  ==============  ==============
Figure (flow timing, extracted)      r013 final      r016 ECO
===================================  ==============  ==============
Setup WNS in func at ss, ns          -0.338          -0.617
Setup TNS in func at ss, ns          -7.5            -15.0
Hold WNS in func at ff, ns           +0.057          -0.087
clk_smp nominal at ss, ns            3.859           3.600
clk_smp spread at ss, ns             0.714           0.977
chirp_launch off plan at ss, ns      -0.234          -0.672
history_read off plan at ss, ns      +0.154          -1.031
ramp_capture off plan at ss, ns      +0.108          +0.366
Port registers from mean at ss, ns   0.112           0.276
Antenna nets                         3               8
===================================  ==============  ==============

The ECO database is worse than the one it repairs. The clock groups moved
far from plan (history_read by 1.0 ns, against 0.091 ns expected from the
one stage that the ECO took out), and the spread grew by 0.26 ns, so the
clock nets that the stage routed again (seven on the default rule in
eco.tcl, four more among the edge nets) are the first suspects. No final
stage or sign-off ran on it. Its worst paths and clock stages are still
to be read.

5. Bench and RTL
================

The bench now compares the frames of each case's tail (finding 36) and
reaches both handshake parities in the reset trials (finding 35). A review
of the coefficient store found that the ring's commits had the same
one-cycle gap as the fits' (finding 37), and the bench sweeps a ramp start
around a ring commit too. The coefficient store now commits a set in the
cycle after its word 13 write, with an idle chirp writer reading word 0 in
that cycle, and a ramp start accepted in the commit cycle refuses the
commit (runs/rtl_freeze.rst). The figures of the partial sign-off runs on
the bench and RTL are given below.

===============================  ==========  ==========  ======================
Bench and RTL                    Commit      Bench runs  test=short_chirps
===============================  ==========  ==========  ======================
Before                           20411e2     9 of 10     2 errors (fit window)
Tails and parities               d79eebd     9 of 10     2 errors (fit window)
Fit commit moved                 a2fc6a9     10 of 10    pass
Ring sweep added                 3905666     9 of 10     2 errors (ring window)
Ring commit moved                5f40af2     10 of 10    pass
===============================  ==========  ==========  ======================

On 5f40af2 the mutant run caught 86.7% of all mutants and 95% of the
control mutants, and its five survivors are those argued equivalent in
runs r008 and r010. Coverage gave 99.52% of lines and 99.24% of branches.
The ten runs took 57.3 s together beside the route, against 40 s. The
layouts of runs r009 to r016 are built from the RTL before the change.

6. Open
=======

* The routed ECO database passed the stage's checks but is worse in
  setup, hold, spread and the groups' offsets than the database it
  repairs, so the sign-off figures stand as in run r014. FINAL_FROM still
  names it, and a final stage from it is not to be signed off before its
  clock nets are read.
* The incremental global route of eco.tcl leaves some nets that the
  repairs split without guides (30 in this patch). The box guides stand in
  for it.
* A start from a routed ECO database (ECO_ROUTE_FROM) stopped with
  DRT-0206 on 13 clock nets, with pins and diodes not reached; its cause is
  open.
* The RTL change needs the layout again from synthesis, together with the
  clk_scan pin that shift hold calls for.
