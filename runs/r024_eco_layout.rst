.. ============================================================================
.. r024_eco_layout.rst : ECO stage on the routed layout of the NCO change
.. ============================================================================

===================================================
Run r024: ECO stage on the layout of the NCO change
===================================================

1. Run
======

The layout of run r023 (the NCO change, routed without the antenna stage)
missed five figures that run r020 had met or come closer to: setup in func
at ss (-0.545 ns), the output budget of chirp_wdata[18] (-0.062 ns), the
spread among unscheduled registers (0.715 ns), the four-state reset check
(scan_out[0] unknown) and antennas (189 nets). This run took r023's routed
database (5_2_route.odb, flow at commit 459fba6) through the ECO stage and
its ECO route, in the clone that had built it, with the stage scripts of
commits a866ced to dd6cbe6. The stages ahead of the route were not run
again. The threads were those of the Makefile (14 for the ECO stage and
its routes, 8 for the rest).

2. Causes on r023's route
=========================

The arrivals of the registers outside the skew groups were dumped from
r023's final database (extracted parasitics, ss). The spread came from a
few lightly loaded leaves: 28 registers lay below 3.25 ns, all on six
leaves of two to nine registers (u_fir/held_tag_rx, u_fir/line and two
u_nco difference registers), against 14,132 registers from 3.140 to 3.856
ns.
Only 18 registers lay above 3.85 ns.

The worst setup path ran from u_irls/u_lane/total_add through 27 cells to
u_irls/u_lane/total[77]. Its slowest steps were small cells driving
several loads at a slow edge (a mux2i_1 at 0.684 ns of slew and 0.722 ns
of delay, an o41ai_2 at 0.677 ns and 0.869 ns). The output path of
chirp_wdata[18] ran through three buffers in series: the port register
buffer of the repair stage (buf_8, 0.289 ns), a buf_16 that drives the long
wire to the port (0.130 pF) and the port's own buf_8.

Scan chain 0 ended on u_sincos_table/read_capture[14] behind a lockup, so
the nearest flops before it were chirp_launch registers.

3. ECO stage
============

The ECO stage (eco.tcl) reads the parasitics extracted from the routed
database and now takes these steps before its repairs:

- Each clock leaf whose earliest register lies further than the spread
  limit, less 0.05 ns, ahead of the latest register gets clkbuf_4 stages
  at its input. The stage delay was measured in the tree as 0.254 ns at ss,
  and seven leaves (3.140 to 3.298 ns) took one stage each.
- A chain whose end flop cannot end a chain by the scan stage's rule swaps
  places with the nearest earlier flop that can, outside the skew groups
  and without a lockup after it. Chain 0 now ends on
  u_sincos_table/lo_cos[5], the flop that the scan stage picks on r023's
  placement. A first version that stopped at lockups found no flop and
  stopped the stage, as it should.
- An output path that still fails after sizing loses the port register
  buffer beside its register. repair_timing with buffer removal allowed
  did not take it.

Setup repair by sizing and pin swaps, with a margin of 0.05 ns, resized 18
cells of the accumulator path. Before the ECO route the session read:

    u_irls/u_lane/total[77]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_2)   14.84   14.80    0.03 (MET)

with chirp_wdata[18] no longer among the worst eight endpoints. One hold
delay cell was added. Legalization moved new and resized cells by up to
28.9 um, and 572 nets lost their wires.

4. ECO route: wide-rule clock nets in pieces
============================================

The first ECO route took 71.5 minutes on 14 threads and ended with 0
router violations. One antenna round followed in the session: 196 nets,
423 diodes, 15 nets left. Its stage report then read setup at -0.649 ns,
the chirp_launch group 0.504 ns ahead of its plan and the nominal
insertion at 3.460 ns. The STA load of clk_smp_chirp_launch_trunk0 was
0.105 pF against 0.381 pF in r023, while its SPEF total was 0.310 pF. The
final stage on that database gave the same figures.

Walking each extracted net's resistors from one pin showed 22 nets in
pieces, all clock nets of the wide rule, against none in r023's SPEFs::

    clk_smp_level0_3_clk: the driver reaches 6 of its 10 loads
    clk_smp_chirp_launch_trunk0_clk: the driver reaches none of its 15 loads

The wires of 47 of the 48 wide-rule nets had changed in the route, the 22
among them. The seven wide nets at worker edges, whose wires the route
had removed and drawn again from their guides, came back whole. A first
mend that put each rerouted net on the default rule (commit 4dc3ee7) was
therefore aimed at the wrong nets and was stopped at the start of its
route. Each detailed route of an ECO session now removes the wires of
every wide-rule net first, and the router draws them from their guides
with their rule, as in the route stage (commit dd6cbe6). The session runs
two antenna rounds.

scripts/check_spef.py now fails any extracted net whose resistors do not
join all its pins. The final stage and every ECO route run it. It failed
on the final SPEF of the first ECO route (22 nets) and passed on r023's
final SPEFs (88,730 nets).

5. Second ECO route
===================

The second ECO route started from the same patch with the stage scripts
of commit dd6cbe6 and ran 85 minutes on 14 threads. The router drew the 48
wide-rule nets afresh before each of its three detailed routes, and the
antenna rounds went as below.

==============  ==========  =================  ===============
Detailed route  Iterations  Router violations  Antenna nets
                            (first, last)      after it
==============  ==========  =================  ===============
ECO route       15          16,132 to 0        192
Round 1         12          21,233 to 0        13 (420 diodes)
Round 2         12          2,946 to 0         0 (30 diodes)
==============  ==========  =================  ===============

It routed 1,715 nets again, and both extracted SPEFs passed the new
check (88,749 nets, none in pieces). The antenna stage then found no
violation and kept the database (80 s), and the final stage took it
(FINAL_FROM = 5_4_antenna, 6.2 minutes).

The final stage's report compares with run r023's final database as
below (extracted parasitics, both).

=============================  ==============  ==============
Figure                         r023            r024
=============================  ==============  ==============
Setup WNS in func at ss, ns    -0.545          -0.612
Setup TNS in func at ss, ns    -1.3            -3.1
Hold WNS in func at ff, ns     +0.043          +0.097
Nominal insertion at ss, ns    3.610           3.623
Spread at ss, ns               0.715           0.530
Spread at ff, ns               0.242           0.189
chirp_launch off plan, ss, ns  +0.003          -0.012
history_read off plan, ss, ns  -0.137          -0.133
ramp_capture off plan, ss, ns  +0.083          +0.068
Port registers from mean, ss   0.160           0.160
Hold buffers, share of area    0.81% (868)     0.81% (869)
Cell area, um2                 1,075,869       1,077,353
=============================  ==============  ==============

The spread now lies within its limit, from 3.343 to 3.873 ns at ss. Setup
is worse than the session's estimate before the route (+0.03 ns), because
the ECO route laid some of the nets that it routed again far longer than
before. Comparing each net's extracted capacitance at ss with r023's, 21
nets grew by more than 20 fF and 10 by more than 50 fF::

    u_ring/u_regs/_1173_                      0.033 -> 0.288 pF
    u_irls/_1374_                             0.032 -> 0.153 pF
    u_irls/issue_wide_1[17]                   0.058 -> 0.156 pF
    u_irls/state[15]_fanout0_2_0_net          0.204 -> 0.282 pF

The first of these is the output of an a22oi cell that the ECO sized up
(a22oi_1 to a22oi_2). Its slew at ss is now 5.2 ns, and the path from
u_ring/u_regs/access_address[1] to u_ring/u_regs/response_data[8] misses
by 0.583 ns. The worst path, to u_irls/u_lane/total[77] at -0.612 ns, now
starts at u_irls/state[15] and runs through the fan-out net listed above.
The ECO stage removed the wires of 572 nets, but its incremental global
route rerouted 78 of them (GRT-0009, "rerouting 78 nets"), and 7 more got
box guides in the ECO route. A probe on the final database removed the wires of the 21 grown nets and
opened an incremental global route, which rerouted none of them
("rerouting 0 nets"); it was stopped before its detailed route. This run
read the cause as stale guides on the nets that the global route left
alone. Run r025 compared the guides of the patch with those of the first
route and found the reverse: the grown nets are among the 78 that the
session's global route rerouted, and it sent them far round
(u_ring/u_regs/_1173_ from a box of 138 by 7 um to one of 290 by 455 um;
runs/r025_eco_guides.rst).

6. Sign-off
===========

``make signoff`` ran in the same clone at commit dd6cbe6 (57 minutes, DRC
the longest check), beside a CI run on a clean clone. The recorded
sign-off gave::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row bolsena_dcr:antenna: remove the row
    FAIL  electrical   7 of 19 items passed
            fail slew/func/ss_100C_1v60: 20 pins over; worst u_ring/u_regs/_2359_/D 5.265 ns (at most 1.5), u_ring/u_regs/_2358_/Y 5.244 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 6 pins over; worst u_ring/u_regs/_2358_/Y 290.6 fF (at most 105.3), u_irls/_4661_/Y 154.7 fF (at most 82.41)
    FAIL  slack        41 of 43 items passed
            fail pending/output_setup/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
            fail setup/func/ss_100C_1v60: -0.61606 ns (at least 0), u_irls/state[15]$_DFF_PN0_/Q to u_irls/u_lane/total[77]$_DFFE_PN0P_/D; 13 of 32077 endpoints miss, by 3.193 ns in all
    SIGNOFF FAIL bolsena_dcr (not signed off): 27 passed; failed: antenna, slack, electrical

Antennas and the output budgets now pass, so their pending rows were
stale and are removed. A partial sign-off of antenna, electrical and slack
with the new rows (commit 2f61b5e's signoff/pending) then read antenna
PASS, electrical OPEN and slack OPEN. Slew and capacitance fail at every corner in both
modes on the long nets of section 5, where run r023 passed. Every other
check passed: DRC, LVS, crossings, clocks, hold (worst +0.047 ns), IR drop
(0.38%, 6.79 mV on VPWR) and power (155.68 mW).

The project's own scripts gave: scan shift PASS (8 chains, 14,379 flops),
four-state reset check PASS (420 cycles), floorplan check PASS, views read
back PASS (208 arcs a corner within 19.8 ps), and the routed clock report
FAIL on nominal insertion alone (3.623 ns against 3.5 ns), with the spread
at 0.530 ns and every group within 150 ps of its plan. The clock report
after the tree fails as in run r023, since the tree is r023's.

7. Result
=========

The figures of the issue that this run answers are given below against
runs r020 and r023.

==================================  ==============  ==============  ==============
Figure                              r020 (antennas  r023            r024
                                    from r022)
==================================  ==============  ==============  ==============
Setup in func at ss (sign-off), ns  -0.064, 1       -0.545, 5       -0.616, 13
                                    endpoint        endpoints       endpoints
Output budgets in func at ss        met             -0.062          met
Spread at ss, ns                    0.621           0.715           0.530
Four-state reset check              pass            fail            pass
Antenna nets                        6               189             0
Slew and capacitance (sign-off)     pass            pass            fail
==================================  ==============  ==============  ==============

The run meets the spread limit, the four-state check, the output budgets
and the antenna rule, but setup is worse than in either earlier run, and
slew and capacitance fail where both passed. Both come from the nets that
the ECO route laid long, and neither is mended here. The guides of the
changed nets were mended in run r025.
