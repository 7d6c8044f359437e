.. ============================================================================
.. r020_fitted_rc_signoff.rst : layout with fitted wire RC, routed and signed off
.. ============================================================================

=================================================
Run r020: route and sign-off with fitted wire RC
=================================================

1. Run
======

The rebuild of run r019, section 7 (wire values fitted to extraction by
corner, from global placement to the repair on global routes, commit
61dfc2e) was taken through the detailed route, the final stage and a
recorded sign-off run in a build folder (scripts of commit bfe054e, the
sign-off on commit a97ce09, not a clean checkout). Its clock stage and
global-route figures are those of run r019, section 7.

2. Detailed route
=================

The detailed route ran on 14 threads and reached no violation after 53
iterations, in 2 h 9 min (1 h 51 min and 14 iterations in run r019). The
first 12 iterations took it from 106,238 to 74 violations, and the rest
were spent on a handful that moved between iterations.

==========  ==========  ==========  ==========
Iteration   Violations  Iteration   Violations
==========  ==========  ==========  ==========
0           106,238     6           1,339
1           64,966      8           504
2           63,551      10          134
3           17,691      12          45
4           4,912       19          6
5           2,096       52          0
==========  ==========  ==========  ==========

check_antennas then found 169 nets (185 pins) on the routed wires, against
205 in run r019. The stage's antenna round placed 361 diodes, and its
first iteration met 22,869 violations. The round was stopped in its second
iteration so that the final stage and sign-off could run on the first
route (FINAL_FROM = 5_2_route_drt).

3. Final database
=================

The final stage's report (extracted parasitics, max rules at ss and min
rules at ff) is compared below with the repaired global routes, which
were estimated with the fitted values.

=============================  ==============  ==============
Figure                         Repaired        Final database
                               global routes
=============================  ==============  ==============
Setup WNS in func at ss, ns    -0.330          -0.063
Setup TNS in func at ss, ns    -1.2            -0.1
Hold WNS in func at ff, ns     +0.102          +0.051
Nominal insertion at ss, ns    3.874           3.638
Spread at ss, ns               0.522           0.621
Nominal insertion at ff, ns    1.361           1.290
chirp_launch off plan, ss, ns  -0.095          -0.074
history_read off plan, ss, ns  -0.218          -0.210
ramp_capture off plan, ss, ns  +0.205          +0.259
Port registers from mean, ss   0.204           0.144
Hold buffers, share of area    0.53%           0.81%
Utilization                    50.4%           50.4%
=============================  ==============  ==============

The hold buffers of the final database are the clock report's count (866
cells), and those on the repaired global routes count top-level cells
only. With the fitted values the estimates lie on the pessimistic side of
the extraction: setup gained 0.27 ns from global routes to the final database,
where run r019 lost 0.69 ns with the platform's values. The clock
arrivals fell by 0.24 ns, and the spread grew by 0.10 ns.

4. Sign-off
===========

The whole sign-off ran with --record on the final database, with the
hand-off views and the project's own scripts beside it. Its verdict line
reads::

    SIGNOFF FAIL bolsena_dcr (not signed off): 26 passed; failed: crossings, electrical; open: antenna, slack; not applicable: frozen, levels, faults, record

The results by check are below.

=============  ===============================================================
Check          Result
=============  ===============================================================
slack          setup -0.064 ns in func at ss, 1 of 32,068 endpoints; +1.879
               ns at tt and +2.552 ns at ff; hold met in both modes at every
               corner (worst +0.029 ns in shift at ff, +0.110 ns in func at
               ff); -0.778 ns over 195 endpoints in run r019
electrical     no slew, capacitance or fanout miss at any corner (34 slew and
               5 capacitance misses at ss in run r019); fails only because
               the pending row held no miss, and the row is removed
antenna        169 nets (no antenna round, section 2)
crossings      fails: the reset synchronizer's first stage
               u_rst_sync_ring_to_smp/stage[0] feeds the lockup latch
               scan_lockup_4_1 as well as its second stage (section 5)
clocks         pass in both modes
others         DRC, LVS, IR drop (0.38%), power (156.12 mW), equivalence,
               bench, mutants, coverage, gate simulation, structure and the
               rest pass
=============  ===============================================================

The one setup miss runs from the ring register address through the read
mux to the read data, across the block through 13 long-wire buffers
(arrival in ns, clk_smp at ss)::

    3.756 ^ u_ring/u_regs/access_address[3]$_DFFE_PN0P_/CLK (sdfrtp_4)
    4.999 v u_ring/u_regs/access_address[3]$_DFFE_PN0P_/Q (92.6 fF)
    5.463 v wire2018/X (buf_16, fanout 31)
    7.752 ^ u_ring/u_regs/wire1167/X (buf_16)
   12.006 v u_ring/u_regs/wire1034/X (buf_6, last of the chain)
   -0.064   slack (VIOLATED)

5. Scan chain on a synchronizer
===============================

The crossings check passed in run r019 and failed here::

    fail reset/rst_smp_n: rst_ring_n to u_rst_sync_ring_to_smp.stage[0]: stage 1 of 2 (u_rst_sync_ring_to_smp.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_4_1, u_rst_sync_ring_to_smp.stage[1]

The scan stage starts each chain on its first nominal flop, since the
chain's ends are port registers. Chain 4 holds 27 flops of the late
history_read group, which come first in offset order, and its first
nominal flop on this placement was the synchronizer's first stage. The
step from it to the later-clocked history_read flops went through a
lockup latch on its output. The start of a chain is now the first nominal
flop that feeds logic, as the end already was, and the stage stops with
an error if a lockup would follow a synchronizer's first stage. With the
old start rule the new check stops the stage on chain 4::

    Error: scan.tcl, 324 chain 4: lockup after the synchronizer stage u_rst_sync_ring_to_smp/stage\[0\]$_DFF_PN0_

With the new rule the scan stage of the same placement passes, with the
same lockup count and chain lengths (section 7).

6. Registers of failing output paths
====================================

On the repaired global routes the worst paths in func were five chirp
outputs (-0.19 to -0.33 ns). Their registers, on the chirp_launch tap at
2.05 ns, drove a long wire into the port's buffer chain, so that the
register's own output carried up to 98 fF at 0.72 ns of slew::

    2.054 ^ u_chirp_port/chirp_addr[2]$_DFF_PN0_/CLK (sdfrtp_2)
    3.263 ^ u_chirp_port/chirp_addr[2]$_DFF_PN0_/Q (98 fF, 0.717 ns slew)
    3.798 ^ wire2845/X (buf_12)
    4.170 ^ chirp_addr[2] (out)
   -0.330   slack (VIOLATED)

Setup repair left them. The repair stage on global routes now puts a
buffer beside each register of a failing output path, for every load but
its scan successor. insert_buffer placed the buffer at the die's corner,
whatever its -location, so the stage moves it to the register before
legalisation. The repair stage with this step, run on this layout's
global-route database, gave the figures below.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Setup WNS in func at ss, ns  -0.330      -0.230
Setup TNS in func at ss, ns  -1.2        -0.7
chirp_addr[2], ns            -0.330      -0.12
chirp_addr[5], ns            -0.233      -0.23
===========================  ==========  ==========

chirp_addr[5] gains nothing: its register is an sdfrtp_4 whose
clock-to-output is 0.98 ns at ss even at 12 fF, so the tap's 2.07 ns and
the flop leave 0.8 ns for about 1,000 um of wire and the output buffer.
On the final database of this run, which was routed without the step,
the chirp outputs met their budget with the extracted parasitics.

7. Rebuild with both changes
============================

The scan fix, the port-register buffers and a route stage without an
antenna round were taken from the scan stage onwards in a build folder of
their own on 8 threads, beside the sign-off of this run. The scan stage
took 6 minutes, placement 14.5 minutes, the clock stage 14 minutes, and
the global-route stage reported after about 100 minutes beside the
sign-off. The chains came out as before, and the
clock stage's figures equal those of run r019, section 7 (setup -0.221
ns, nominal 3.764 ns, spread 0.887 ns). The global-route stage, on 8
threads where run r019 used 4, ended without overflow at -3.231 ns in func
at ss before the repair stage (-3.075 ns on 4 threads), with hold buffers
at 0.87% of the cell area (0.53% counting top-level cells only). The repair stage on global routes was
still running when this record was written, so its figures are not given
here.

8. Hand-off views and own scripts
=================================

The hand-off views were built beside the command and read back (view
check pass, 208 arcs within 15.6 ps against 25 ps). Scan shift (8 chains,
14,379 flops), the four-state reset check and the floorplan check pass.
The clock report on the final database fails on nominal insertion (3.638
ns), spread (0.621 ns) and the history_read (-0.210 ns) and ramp_capture
(+0.259 ns at ss, +0.160 ns at ff) offsets. chirp_launch (-0.074 ns) and
the port registers (0.143 ns from the mean at ss, 0.038 ns at ff) pass.

The sub-make of the own scripts found the synthesized netlist older than
its inputs in this build folder (the folder was copied from another, and
make passes no -o to a sub-make) and rebuilt it and every stage to the
clock stage, for the clock report after the tree. The final database and
its views were not touched. The checks that read the netlist (size,
structure, equivalence) had finished before the rebuilt netlist was
written. A run from a clean checkout builds every file once, in order.

9. Open
=======

* Setup -0.064 ns at one endpoint, the ring read path across the block.
* Antennas: 169 nets on the routed wires. One round routes the whole block
  again, so the route stage takes none in a run from a clean checkout.
* Nominal insertion 3.638 ns, spread 0.621 ns, history_read and
  ramp_capture off plan by 0.21 and 0.26 ns.
* Crossings: fixed in the scan stage (section 5), not yet in a routed
  layout.
* The repair figures of the rebuild in section 7, and its detailed route
  and sign-off from a clean checkout.
