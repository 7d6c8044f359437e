.. ============================================================================
.. r002_synthesis_settings.rst : synthesis settings and FIR length
.. ============================================================================

=====================================================
Run r002: synthesis settings and FIR length
=====================================================

1. Change
=========

After r001 the mixers, CIC and FIR were restructured (Booth products, one
shared comb subtractor per CIC, reworked FIR operand selection) and the
estimator's multipliers, solve lane and divider were rebuilt, all without
changing a result bit. The flow moved from -noabc with the area script to
ABC's delay script with Booth multipliers (SYNTH_OPERATIONS_ARGS = -booth,
ABC_AREA = 0, no adder map).

2. Results
==========

The counts below leave out buffers and ties, as the flow's cell count does.
Runs at FIR_TAPS = 15 and 11 use the RTL of commits 6173351 and 7e316ce.

==============================  ==========  =========  =================
Run                             Cells       Flops      Cell area um2
==============================  ==========  =========  =================
r001, -noabc, FIR_TAPS = 15     170,860     14,269     1,086,746
r001, ABC area, FIR_TAPS = 15   106,668     14,078     966,337
r002, ABC delay, FIR_TAPS = 15  108,493     13,985     982,362
r002, ABC delay, FIR_TAPS = 11  92,202      13,341     868,043
==============================  ==========  =========  =================

The FIR at 11, 15, 19 and 23 taps maps to about 15,900, 19,200, 27,400
and 32,900 cells. Fewer taps bring the design nearest 38,000 cells, so
FIR_TAPS is set to 11, the low end of its accepted range. The bench passes
every run at 11 taps, with fit_load_cycles 12,253 and an output interval
of 16 cycles.

3. What remains open
====================

The design is 2.4 times its planned size and above the specification's
synthesis ceiling of 76,000 cells. The remaining excess is in the
estimator (about 32,900 cells against 9,000), whose exact arithmetic needs
seven 18 x 18 multipliers and flop banks of about 2,500 bits with wide read
multiplexers for the solve, and in the FIR's delay lines and operand
selection. Storing the solve's L, D, E and coefficients serially or in a
latch array, narrowing the pass accumulators to proven bounds, and
instantiating full-adder cells in the carry-save trees are the next
savings. sign-off's own size check allows 114,000 cells and passes.
