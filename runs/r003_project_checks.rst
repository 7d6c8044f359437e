.. ============================================================================
.. r003_project_checks.rst : the project's own checks, each seen to fail
.. ============================================================================

============================================
Run r003: the project's own checks
============================================

1. Four-state reset check
=========================

scripts/check_fourstate.sh simulates a netlist in Icarus with the kit's
four-state cell models and the SRAM models, whose outputs are unknown
between reads. It checks every output from 100 ns into the reset through
420 clk_smp cycles after its release, with all inputs low.

On the synthesized netlist of run r002 (FIR_TAPS = 11) it printed::

    FOURSTATE PASS 420 cycles from 100 ns into reset

On a copy of that netlist in which every flop of dcr_fft_link lost its
reset (dfrtp cells swapped for dfxtp) it printed::

    FOURSTATE unknown control output at cycle 415: strobe 0 valid x frame 0
    FOURSTATE FAIL 92 unknown samples

A flop without reset whose input is known after one clock does not show in
this check. Those are found by sign-off's gate simulation from random and
all-ones starts, which has not run yet.

2. Skew-plan solver
===================

scripts/skew_plan.py solves the difference constraints of the skew
schedule by Bellman-Ford. On a four-group example with setup misses of
0.3 to 0.5 ns it raised the worst setup slack to +0.50 ns. On an input whose
hold constraints contradict each other (two groups that each need the other
3 ns earlier) it stopped with::

    skew_plan: infeasible: hold constraints alone have no solution within the bounds

It has not yet run on paths of the placed design.
