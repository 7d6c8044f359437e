.. ============================================================================
.. r007_clock_tree_probes.rst : register tree depth and clock gates
.. ============================================================================

=====================================================
Run r007: register tree depth and clock gate location
=====================================================

1. Cause
========

The placement of run r006 was reproduced by the local CI run on commit
92d1170 (setup WNS -0.068 ns, TNS -0.883 ns at ss, hold +0.084 ns at ff).
On it, the trunk and the tree builder of commit 5ecaee8 gave a nominal
insertion delay of 5.90 ns at ss against the 3.5 ns limit. The clock path
of a median register shows where it goes::

    u_clk_mux_smp/u_mux        mux2_2      (  11,   50)   0.49
    clk_smp_main_trunk0        clkbuf_16   (  16,   52)   1.08
    clk_smp_main_trunk1        clkbuf_16   ( 707,  525)   1.72
    clk_smp_main_trunk2        clkbuf_16   (1398,  998)   2.24
    delaybuf_2 .. delaybuf_4   clkbuf_16   beside it      2.53 .. 2.95
    clkbuf_regs_0_clk_smp      clkbuf_16   (1328,  981)   3.15
    clkbuf_0 .. clkbuf_4_15    clkbuf_16   five levels    3.53 .. 5.15
    clkbuf_leaf_152            clkbuf_16   fanout 41      5.67

Two causes stand out. The builder put four delay buffers (0.9 ns) at the
root of the register tree to match the two gated trees, whose clock gates
sat where placement had left them, up to 540 um from the centroid of their
registers (u_fir/u_line_cg, 1,648 registers, and u_irls_cg, 5,317). And
with clusters of 40 registers within 120 um, the register tree had five
levels of about 0.4 ns each above its leaves.

2. Probes
=========

Each probe ran the trunk and the tree builder alone on the same placed
database (4 threads), without the skew groups' delay stages or repair.

==============================================  =========  =======  ======
Probe                                           Nominal    Spread   Levels
==============================================  =========  =======  ======
p0 as committed, clusters 40 within 120 um      5.90 ns    0.65 ns  5
p1 as p0, 400 um between buffers                7.21 ns    0.49 ns  7
p2 as p0, two clustering levels, balanced       5.90 ns    0.65 ns  5
p5 automatic clustering                         5.97 ns    0.66 ns  5
p3 gates at their centroids, automatic          5.48 ns    0.66 ns  4
p4 gates at their centroids, 80 within 200 um   5.36 ns    0.52 ns  3
==============================================  =========  =======  ======

Spread is the range of arrivals among the 14,132 registers that the plan
leaves alone. The clock stage now moves each clock gate to the centroid of
its registers before the builder runs, and the register clusters are 80
within 200 um (probe p4).

3. What remains
===============

The nominal insertion delay still misses the 3.5 ns limit by about
1.9 ns. The core is 2,766 x 1,975 um, sized by 80,175 synthesized cells
against the plan's 38,000, and the clock enters at its south-west
corner. The mux and the trunk to the band centre alone take 2.2 ns, and a
clkbuf_16 level costs 0.2 ns even unloaded at ss. The miss stands in
signoff/pending. With the nominal at 5.4 ns, the chirp_launch group can
no longer sit 1.4 ns ahead of nominal, as planned, and still meet its
2.1 ns insertion limit. The clock stage holds the limit, so that group's
offset misses the plan.
