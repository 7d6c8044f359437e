.. ============================================================================
.. r025_eco_guides.rst : ECO stage on r023's route with mended guides
.. ============================================================================

===========================================================
Run r025: ECO stage on the layout of the NCO change, guides
===========================================================

1. Run
======

Run r024 took the routed database of run r023 (the NCO change) through
the ECO stage and met the spread limit, the four-state reset check, the
output budgets and the antenna rule, but its ECO route laid some changed
nets far longer than before, and setup in func at ss (-0.616 ns) and slew
and capacitance failed at sign-off. This run takes the same database
(5_2_route.odb of r023, flow at commit 459fba6) through the ECO stage
again, in the clone that had built it, with the stage scripts of commits
0db6097 and 83e45d2. The ECO stage's own decisions (clock stages, scan
chain end, sizing, the port register buffer, one hold delay cell) are
those of r024; only the guides of the changed nets and the handling of
the route's last violations differ. The threads were those of the
Makefile (14 for the ECO stage and its routes, 8 for the rest).

2. Cause: the session's global route sent changed nets far round
=================================================================

The guides of the 572 nets that the ECO stage changed were compared in
the stage's input database (the first route's guides) and in its patch
(after the session's incremental global route). Run r024 had read the
cause as stale guides on the nets that the global route left alone. It is
the reverse: the nets that grew are among the 78 that the global route
rerouted, and it sent them far round (half-perimeters in um)::

    net                          pins   pins' box   first route's guides   patch's guides
    u_ring/u_regs/_1173_         2      135         145                    745
    u_irls/_1374_                2      130         145                    518
    u_irls/issue_wide_1[17]      3      225         228                    483
    u_irls/_2181_                7      171         179                    400
    u_irls/u_divider/_1491_      2      157         159                    359

Its congestion report in the session shows overflow (15 in all, met1 to
met4) on 78 nets whose demand is 0.3% of the resource, against none in
the first route: the session counts the loaded guides of every other net
as used tracks, so near full routing cells the only free path runs far
round. On the patch, 29 changed nets had guide boxes whose half-perimeter
exceeded their pins' by more than 78 um; 16 of them were rerouted in the
session, the others kept first-route guides that go round an SRAM or a
crowded region. The detailed route then followed those guides,
and u_ring/u_regs/_1173_ went from 0.033 to 0.288 pF.

3. Guides of the changed nets
=============================

A changed net whose guides reach more than two routing cells beyond its
pins' box (eco_guide_reach) is now given guides of its own on li1 to met4
in place of the session's global route.

Box guides, stopped. The first form put one guide over the pins' box,
one routing cell wider on each side (59 nets). Its ECO route went from
16,319 violations after the first iteration to 98 after the eleventh, but
the router's 12th iteration, the first over guide tiles, was at its
middle after 24 minutes: guide tiles over boxes of hundreds of um make
large workers. The route was stopped there.

Trunk guides. Each such net is now guided along a single-trunk Steiner
tree of its pins' routing cells: a trunk through the median row (or
column) across the pins' span, three routing cells wide, and a branch one
routing cell wide from each pin to the trunk. Its ECO route ran through
the guide-tile iterations in seconds to minutes each and reached one
violation at its 35th iteration, which stayed to the 64th and last
(83 minutes): a met2 short between net4360 and u_history/u_hist_ram2,
a wire across the whole height of the SRAM. The SRAMs block met1 to met4,
every routing layer, and net4360's trunk crossed one, where its first
route had gone round. That session was then lost: the stage scripts
were changed in its clone while it ran, and it stopped with a Tcl error
after its detailed route, before the database was saved.

The stage now keeps the global route of a net whose trunk would cross a
macro (net4360 on this route, 1 net; 58 nets take trunk guides). ECO
detailed routes stop at 40 iterations, and up to two cleanup rounds then
remove the wires of the nets named in the router's violation report and
route them again. The antenna stage, too, routes again the nets that the
route before it left in violations, with the guides of the ECO stage's
input database.

4. ECO route
============

The ECO stage made the same changes as in run r024 (seven early leaves
with one clkbuf_4 stage each, chain 0 ending on u_sincos_table/lo_cos[5],
18 cells sized up, port_register_buf25997 removed, one hold delay cell)
and took 572 nets off their wires. Its incremental global route rerouted
78 of them; 58 changed nets then took trunk guides and one (net4360) kept
its guides round an SRAM.

The ECO route ran 83 minutes on 14 threads:

==============  ==========  =================  ===============
Detailed route  Iterations  Router violations  Antenna nets
                            (first, last)      after it
==============  ==========  =================  ===============
ECO route       12          16,655 to 0        193
Round 1         14          20,999 to 0        12 (426 diodes)
Round 2         7           4,031 to 0         3 (31 diodes)
==============  ==========  =================  ===============

No cleanup round was needed. The route took 1,715 nets again, and both
extracted SPEFs passed the check that every net joins all its pins. Its
stage report reads setup -0.437 ns in func at ss (TNS -1.3 ns), hold
+0.097 ns at ff, and a spread of 0.529 ns at ss (3.348 to 3.876 ns).

Against the first route's SPEF (r023), 15 nets grew by more than 20 fF
and 2 by more than 50 fF (at most +55 fF, net1535), against 21 and 10 in
run r024; u_ring/u_regs/_1173_ is no longer among them. The worst path
is the one of run r024, from u_irls/state[15] through its fan-out buffer
(0.211 pF of wire, 0.204 pF in r023) and 22 cells of the accumulator to
u_irls/u_lane/total[77]: the data arrive at 15.291 ns against 14.854 ns
required, with the launching register clocked 0.218 ns after the
capturing one. The ECO session had estimated this endpoint at +0.03 ns
(arrival 14.80 ns) after sizing: the resizer takes the nets of the cells
that it sizes off their extracted parasitics and estimates them from
placement, and on the routed wires the path is 0.49 ns slower than that
estimate. Eight endpoints of the same accumulator (total[52] to
total[77]) miss in the stage report.

The antenna stage then found 3 nets (4 pins) over the rule, placed 7
diodes and routed 4 nets again, with one antenna round of its own: no
router or antenna violation was left. The final stage took its database
(FINAL_FROM = 5_4_antenna) and read setup -0.437 ns (TNS -1.3 ns) in func
at ss, hold +0.097 ns at ff, nominal insertion 3.618 ns and a spread of
0.528 ns at ss (3.342 to 3.870 ns), every skew group within 0.135 ns of
its plan at ss and 0.088 ns at ff, port registers within 0.157 ns of the
mean, 869 hold buffers (0.81% of the cell area) and 1,077,411 um2 of
cells. Both final SPEFs passed the check that every net joins all its
pins (88,749 nets).

5. Sign-off
===========

``make signoff`` ran in the same clone with the flow at commit 83e45d2
(54 minutes, DRC the longest check), beside a CI run on a clean clone. The
recorded sign-off gave::

    OPEN  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 8 pins over; worst u_history/_1171_/A0 1.707 ns (at most 1.5), ANTENNA_1200/DIODE 1.707 ns (at most 1.5) [open: ...]
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst wire6025/X 93.16 fF (at most 81.49), u_ring/u_regs/wire6023/X 85.74 fF (at most 81.49) [open: ...]
            (the same two in mode shift)
    OPEN  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.43744 ns (at least 0), u_irls/state[15]$_DFF_PN0_/Q to u_irls/u_lane/total[77]$_DFFE_PN0P_/D; 8 of 32077 endpoints miss, by 1.337 ns in all [open: ...]
    SIGNOFF OPEN bolsena_dcr (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, levels, faults, record

Setup in func at ss misses at 8 endpoints of the same accumulator, by
1.337 ns in all (-0.616 ns at 13 endpoints in r024). Slew and capacitance
miss on the nets of two wire buffers that the ECO stage's slew repair
placed on estimated wires, and whose new nets took trunk guides: wire6025
drives a net with two antenna diodes at 1.707 ns of slew (limit 1.5 ns)
and 93.16 fF (limit 81.49 fF), and u_ring/u_regs/wire6023 drives 85.74
fF at 1.571 ns; the eight slew items are the pins of these two nets. Both misses stand
under their pending rows, which now give these figures. Every other
check passed: DRC (0 violations), LVS, antennas, crossings, clocks, hold
(worst +0.037 ns, shift at ff), the output budgets, IR drop (0.38%, 6.79
mV) and power (155.67 mW).

The project's own scripts gave: scan shift PASS (8 chains, 14,379 flops),
four-state reset check PASS (420 cycles), floorplan check PASS, views read
back PASS (208 arcs a corner within 19.8 ps), and the routed clock report
FAIL on nominal insertion alone (3.618 ns against 3.5 ns), with the spread
at 0.528 ns and every group within 150 ps of its plan. The clock report
after the tree fails as in runs r023 and r024, since the tree is r023's.
CI (.ci/run on a clean clone of 83e45d2 with an empty HOME) passed in 44
minutes beside the antenna stage, the final stage and the sign-off.

6. Result
=========

The figures of the issue that this run answers are given below against
runs r020, r023 and r024.

==================================  ==============  ==========  ==========  ==========
Figure                              r020 (antennas  r023        r024        r025
                                    from r022)
==================================  ==============  ==========  ==========  ==========
Setup in func at ss (sign-off), ns  -0.064, 1       -0.545, 5   -0.616, 13  -0.437, 8
                                    endpoint        endpoints   endpoints   endpoints
Output budgets in func at ss        met             -0.062      met         met
Spread at ss, ns                    0.621           0.715       0.530       0.528
Four-state reset check              pass            fail        pass        pass
Antenna nets                        6               189         0           0
Slew and capacitance (sign-off)     pass            pass        fail (20,   fail (8,
                                                                6 pins)     2 pins)
==================================  ==============  ==========  ==========  ==========

The mended guides took the long nets of r024 away, and setup and slew
are better than in r024, but setup is still worse than in r020, and slew
and capacitance still fail. What is left comes from the ECO stage's
repairs, which it judges with the nets of the cells that it sizes or
buffers on placement estimates: the accumulator path it sized to +0.03
ns is -0.437 ns on its routed wires, and the two wire buffers that its
slew repair placed drive more than the limits allow. A second ECO round
on this database (``make eco2``), whose repairs start from these routed
wires, is the next step, with its estimates read against this run's 0.49 ns. A
probe of the second round's session on r024's final database, not routed,
sized 18 cells and estimated every endpoint at +0.026 ns or better, on the
same kind of estimates. The second round was not run here.
