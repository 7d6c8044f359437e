.. ============================================================================
.. r001_first_synthesis.rst : first full synthesis, size against plan
.. ============================================================================

====================================================
Run r001: first synthesis of the full RTL
====================================================

1. Runs
=======

The full RTL at commit a512914 (every unit bit-exact on the workload bench
run) was synthesized twice with ORFS at FIR_TAPS = 15, flat top with module
hierarchy kept. The first run used the settings that the sky130hd notes give
for fast adders (SYNTH_ARGS = -noabc, empty ADDER_MAP_FILE, ABC_AREA = 1),
the second plain ABC mapping.

=================  ===========  ==========  =========  ===============
Setting            Cells        Buffers     Flops      Cell area um2
=================  ===========  ==========  =========  ===============
-noabc             173,682      2,822       14,269     1,086,746
ABC                109,630      2,962       14,078     966,337
=================  ===========  ==========  =========  ===============

The planned size is 38,000 cells and about 500,000 um2. The specification's
ceiling on synthesis is 76,000 cells. Both runs are over it.

2. Cause
========

The split by unit of the ABC run is given below. The units are listed in
data-flow order.

=====================  ==========  ==========
Unit                   Cells       Plan
=====================  ==========  ==========
dcr_mixer (x5)         13,620      8,000
dcr_cic (x5)           13,975      5,000
dcr_nco                5,054       3,500
dcr_fir                19,807      6,000
dcr_cordic             3,416       1,500
dcr_history            1,295       800
dcr_irls, all          about 51,000  9,000
dcr_coef_store         1,237       1,000
dcr_ring               about 3,700   2,000
=====================  ==========  ==========

The estimator is the main excess. The specification fixes its arithmetic bit
for bit: nine power products and five right-hand-side products of 18 x 18
bits per entry at two cycles an entry, which takes seven multipliers, and a
solve that holds L, D, E and the coefficients in about 2,500 flops with wide
read multiplexers. The FIR's excess is in the operand multiplexers that feed
its five shared multipliers from 140 delay-line words.

3. Decision
===========

The -noabc setting is dropped. The NCO's accumulators carry hand-written
prefix adders, so they do not depend on it, and the other units have slack
at 12.0 ns to spare for ABC's adders. The estimator's storage and
multipliers and the FIR's operand selection are restructured without
changing any result bit. FIR_TAPS is set to the low end of its range when
the design stays above 38,000 cells, since fewer taps then bring it nearest.
