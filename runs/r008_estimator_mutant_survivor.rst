.. ============================================================================
.. r008_estimator_mutant_survivor.rst : estimator mutant that no input reaches
.. ============================================================================

=================================================================
Run r008: a surviving estimator mutant that no input can reach
=================================================================

1. Cause
========

The mutant run on the RTL and bench of commit 92d1170 left this survivor::

    survivor 13 (all): rtl/dcr_irls_mult.sv:65: bit 0 of a constant inverted
    in 'extended_b[2 * i +: 3] == 3'b011', in the logic of
    u_irls.u_pass.g_unit[1].u_mult.digit_two (Yosys's $eq, pin B, bit 0 of 2)

In the mutated netlist the comparison reads bits 17 to 15 of unit 1's
multiplier, so the mutant sits in Booth digit 8, the most significant one.
It decodes 3'b010 in place of 3'b011. Digit 8 then differs from the original
only when bits 17:15 are 010 or 011, which is when the multiplier lies in
2^16 to 2^17 - 1.

2. Reach of the pattern
=======================

Unit 1's multiplier is always a normalized time. In even cycles it is
``time_of(time_now, 3)`` and in odd cycles ``time_of(time_now, 4)``, and
time_now is V(0) at the pass start and steps by 128 with each slot. The
multiplier of entry e is therefore::

    V(e) = T0 - 2^16 + 128 e,      T0 = (rho - G) << (3 - s)

G is 102 at FIR_TAPS = 11 and larger for longer filters, and rho is at most
15, so T0 lies between -816 and -87. V(e) reaches 2^16 at the earliest at
e = 1,025, while a buffer holds at most 1,024 entries, whose largest V is
65,321. In terms of the fit, v(k) = 2 t(k) / L - 1 stays below 1 because
t(k) <= 16 x 2^s x 1,023 + 15 - G < L. Over a whole pass the multiplier
stays between -66,864 and 66,729, so it never wraps.

The pattern thus appears only in the tail of a pass over a full buffer, in
slots past the last entry, and afterwards while the estimator solves or
idles with time_now held. A monitor on unit 1 in a copy of the RTL found it
in every pass of a 1,024-entry buffer, 5 to 13 cycles each, for entries
1,027 to 1,033, and never for an entry that exists.

3. Masking of the tail
======================

Each unit product belongs to one entry. Unit 1 forms p4(e) and p5(e) from
p3(e), p4(e) and V(e), and units 2 to 4 continue the chain to p10(e) from
the same entry. Unit 6 multiplies p4 and p5 by d. These values of entries
1,025 and above are all that the mutant can change, and each reaches the
estimator only through a gate that closes for an entry past N.

The moment terms that carry them are listed below, for slot S. Each pairs a
value of one entry with that entry's own weight, and a weight is formed as
zero unless ``present[10]`` marked the entry as existing.

======  =====  ================================  ====================
Phase   Term   Value                             Weight register
======  =====  ================================  ====================
odd     4      power_4[5] = p4(S - 10)           weight_odd, w(S - 10)
odd     5      power_5[4] = p5(S - 10)           weight_odd, w(S - 10)
odd     6      power_6[2] = p6(S - 10)           weight_odd, w(S - 10)
odd     7      power_7[1] = p7(S - 10)           weight_odd, w(S - 10)
odd     8      unit 3, p8(S - 10)                weight_odd, w(S - 10)
even    9      unit 3, p9(S - 12)                weight_1_even, w(S - 12)
odd     10     unit 4, p10(S - 13)               weight_3_odd, w(S - 13)
odd     15     unit 6, p4(S - 11) d(S - 11)      weight_1_odd, w(S - 11)
even    16     unit 6, p5(S - 12) d(S - 12)      weight_1_even, w(S - 12)
======  =====  ================================  ====================

The other paths out of the pass are closed as follows:

* The residual lanes take second differences of p4 and p5 of entries S - 6
  to S - 8 in odd cycles. They enter the accumulator only with
  ``present[6]`` and ``present[8]`` set, so all three entries exist. An
  issue without them leaves the accumulator as it is, and a commit adds only
  the accumulator.
* first_power and first_step are captured in slot 7, from entries 0 and 1.
* max_deviation, max_residual and all_four are formed from d and the
  residual, with no power.
* After the last slot ``present`` is zero and weight, weight_1 and weight_2
  hold the weights of entries N + 2, N + 1 and N, which are zero. Every term
  is then zero, and the sums hold, whatever the units produce from the held
  time_now.
* After an abort the weights may stay set, and the sums change until the
  clock gate stops the estimator after ST_FINISH. The sequencer reads gram,
  right and the pass maxima only in ST_PASS_END and the solve, which follow
  pass_done of a pass that it started, and every pass start clears the sums,
  weights, maxima and ``present`` first.

4. Result
=========

No sequence of inputs changes an output of bolsena_dcr, so mutant 13 is
equivalent and no test can catch it. Sign-off's proof starts from zeros over
the whole design and would have to find the 1,024-entry bound in the
history's counters, which it did not settle within its minute. The bench was left as it
was.

As a check of section 3 beyond the mutant's own change, a copy of the RTL in
which unit 1 returns a random product whenever its multiplier lies in 2^16
to 2^17 - 1 was run through the bench. The runs below replaced products and
passed, and the other five runs, which have no full buffer, replaced none
and passed as well.

==================  ==================  ==========
Run                 Products replaced   Result
==================  ==================  ==========
test=workload       19,109              BENCH PASS
test=closed_loop    19,391              BENCH PASS
test=short_chirps   2,045               BENCH PASS
test=interruptions  18,336              BENCH PASS
test=long_chirp     3,841               BENCH PASS
==================  ==================  ==========

The argument in sections 2 and 3 was made by reading the RTL. No formal
proof of it has been run.
