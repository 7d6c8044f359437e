.. ============================================================================
.. r004_first_placement.rst : first placement of the full design
.. ============================================================================

==============================================
Run r004: first placement of the full design
==============================================

1. Run
======

The CI flow ran on a clean checkout of commit ae50a1f (FIR_TAPS = 11):
synthesis 211 s, floorplan to power grid 21 s, timing-driven global
placement 2,612 s, scan stitching 116 s, legalization 48 s, all on 8
threads. The flow's checks passed in both modes (no unconstrained endpoint,
no constraint matching nothing, six legal macros, every supply connected),
the floorplan check passed, and ``signoff run --early`` passed lock, sdc,
constrained, exceptions and the tap rule (SIGNOFF PARTIAL, 68,564 timed
endpoints). The placed figures come from scripts/report_placed.tcl with
placement parasitics.

==========================  ==============
Figure                      Value
==========================  ==============
Core                        2,840 x 2,029 um (1.40:1)
Placed cells, no taps       102,953
Buffers                     12,454
Cell area                   1,004,050 um2
Utilization                 48.6%
Setup WNS at ss             -4.122 ns
Setup TNS at ss             -1,136.9 ns
Hold WNS at ff              +0.081 ns
==========================  ==============

2. Worst paths
==============

The worst setup paths at ss fall into three groups. These lines are from the
report::

    -4.122  u_nco/diff0[13]$_DFF_PN0_/Q           u_nco/diff0[90]$_DFF_PN0_/D
    -4.107  u_nco/diff2[24]$_DFF_PN0_/Q           u_nco/diff1[90]$_DFF_PN0_/D
    -3.706  u_irls/coef_index_a[0]$_DFFE_PN0P_/Q  u_irls/u_divider/remainder[28]$_DFFE_PP_/D
    -3.674  u_cic0/out_valid$_DFF_PN0_/Q          u_fir/g_mult[2].folded[15]$_DFFE_PN0P_/D
    -3.602  u_irls/coef_index_a[0]$_DFFE_PN0P_/Q  u_irls/total[72]$_DFFE_PN0P_/D

3. Diagnosis and next fixes
===========================

The NCO's 91-bit forward-difference accumulators miss by up to 4.1 ns. The
prefix adder is 15 levels deep, but its carries span the whole 91-bit
register placed across the band, and each level drives long wires. The
loop cannot be pipelined, so the accumulators move to carry-save form
(sum and carry words, a 4:2 compression per step with no carry chain in
the loop), and only the phase word's top 32 bits are resolved, outside the
loop and ahead of the phase register.

In the estimator, the operand select from coef_index_a feeds the divider's
trial subtraction and the 78-bit total in the same cycle. A register after
the select takes the multiplexer out of both paths, within the solve's
cycle budget.

In the FIR, one out_valid flop of the first CIC drives the pre-add enables
of every multiplier. Each multiplier gets its own registered copy of the
enable.

The placement is over the specification's 0.6 ns bound for placed slack,
so detailed routing was not started.
