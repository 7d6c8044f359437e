.. ============================================================================
.. r009_first_full_pass.rst : clock tree, global and detailed route
.. ============================================================================

=====================================================
Run r009: first pass through the clock tree and route
=====================================================

1. Run
======

The placement of the local CI run on commit 92d1170 (identical to run r006:
setup WNS -0.068 ns at ss, hold +0.084 ns at ff) was taken through the
clock stage, global route and detailed route with the scripts of commits
0bfacdc and 7caa629 and the clock-rule fix below. Placement, clock and
global route ran on 8 threads, detailed route on 12.

2. Clock tree
=============

The first clock stage left the scan lockup latches on the register tree.
A lockup after a chirp_launch register then saw its launching register
3.2 ns earlier at ss, and hold repair stopped with RSZ-0064 at -2.88 ns::

    u_coef_store/read_capture[15]/CLK   clk_smp_chirp_launch_leaf5   4.41
    scan_lockup_2_2038/GATE_N           clkbuf_leaf_95 (main tree)   8.33
    slack (VIOLATED)                                                 -2.78

The stage now moves each lockup onto the clock net of the register that
drives it, as the scan plan intends, and gives any endpoint that repair
leaves a delay cell where setup allows it. With that, hold repair closed
every endpoint (426 hold buffers) and the project's clock report after the
tree reads as follows (estimated parasitics)::

    Figure                            Measured           Limit         Result
    Nominal insertion, ss             5.227              at most 3.5   FAIL
    Nominal insertion, ff             2.098
    Spread, ss                        0.496              at most 0.6   pass
    Spread, ff                        0.218              at most 0.6   pass
    Port registers from mean, ss      0.213              at most 0.25  pass
    Port registers from mean, ff      0.108              at most 0.25  pass
    Hold buffers, share of cell area  0.68% (666 cells)  under 8%      pass

    Group         Corner  Planned  Measured  Difference  Result
    chirp_launch  ss      -1.400   -3.195    -1.795      FAIL
    chirp_launch  ff      -0.532   -1.296    -0.764      FAIL
    history_read  ss      -0.187   -0.176    +0.011      pass
    history_read  ff      -0.071   -0.119    -0.048      pass
    ramp_capture  ss      -1.045   -0.757    +0.288      FAIL
    ramp_capture  ff      -0.397   -0.407    -0.010      pass

The nominal miss is explained in run r007. chirp_launch is held to its
2.1 ns insertion limit (2.032 ns at ss), so it sits 3.2 ns ahead of a
nominal of 5.2 ns, not 1.4 ns as planned. ramp_capture's delay stages were
set against the nominal before repair and legalization (5.361 ns), which
then settled at 5.227 ns.

3. Global route
===============

The first global route stopped during antenna repair with GRT-0183 (heap
underflow) on clknet_1_1_0_clk_smp_main_trunk2_regs, one of the nets to
which the tree builder gives a non-default rule. The stage now routes every
net with the default rule, and the second attempt completed.

The first route of the stage had 1-track overflow in five tiles of the
logic band (estimator and FIR, clock and scan_en fan-out nets among them),
which the router's extra iterations removed. The final route from scratch
has no overflow::

    Layer   Resource   Demand   Usage   Overflow
    met1    586413     216747   37.0%   0
    met2    648481     223335   34.4%   0
    met3    691020     258288   37.4%   0
    met4    439869      86550   19.7%   0

(resources from the first route; the final route used 7,570,762 um of
wire). Antenna repair inserted 6,367 diodes in five iterations at a ratio
margin of 30, and check_antennas on the global routes still names 534 nets.

==============================  ==============  ==============
Figure                          After the tree  Global route
==============================  ==============  ==============
Setup WNS at ss                 -0.221 ns       -0.672 ns
Setup TNS at ss                 -0.4 ns         -4.0 ns
Hold WNS at ff                  +0.008 ns       +0.056 ns
Hold WNS at ss                  +0.426 ns       +0.244 ns
Hold buffers, share of area     0.41%           0.42%
Utilization                     48.7%           49.2%
Stage time                      589 s           2,242 s
==============================  ==============  ==============

The setup miss after the tree is on the chirp output ports (chirp_wdata[18]
-0.221 ns), whose registers are on the early tap at 2.0 to 2.2 ns against
the 2.1 ns limit.

4. Detailed route
=================

Detailed route ran on 12 threads and took 9,319 s with its antenna rounds.
The first route went from 82,388 violations after its first iteration to
none. Each antenna round then inserted diodes (1,194, 121 and 38) and
routed again to no violations. After the third and last round the router
reports no violations and check_antennas names three nets::

    router violations                  0
    antenna rounds                     3
    nets with antenna violations       3

    u_history/u_hist_ram3/net1899
    u_irls/u_pass/unit_q[92]
    u_coef_store/u_coef_ram/net427

5. Not yet run
==============

The final database, the GDS, extraction, the post-route clock report, scan
shift and four-state checks of the final netlist and the whole sign-off run
have not been made from this routed database. Setup after routing is
therefore known only from global route (-0.672 ns at ss).
