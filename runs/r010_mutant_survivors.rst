.. ============================================================================
.. r010_mutant_survivors.rst : five mutant survivors shown equivalent
.. ============================================================================

=================================================================
Run r010: five mutant survivors that no permitted input reaches
=================================================================

1. Cause
========

The mutant run on the RTL and bench of commit 92d1170 passed both bars but
left six survivors. Survivor 13 is covered by run r008. The other five are
listed below as the run reported them::

    survivor 15 (all): rtl/dcr_ring_regs.sv:154: u_ring.u_regs.take inverted
    as the condition of 'if (take) begin', in the logic of
    u_ring.u_regs.access_data
    survivor 21 (all): rtl/dcr_sync.sv:16:
    u_ring.u_regs.u_request_sync.stage is never reset
    survivor 30 (all): rtl/dcr_coef_store.sv:277: u_coef_store.ring_word[0]
    inverted in 'ring_word <= LAST_WORD', in the logic of
    u_coef_store.ring_mapped (Yosys's $le, pin A, bit 0 of 4)
    survivor 107 (control): rtl/dcr_history.sv:255: 'state[b] ==
    BUF_FITTING' stuck at 1, in the logic of u_history.fit_abort
    survivor 110 (control): rtl/dcr_irls.sv:527: the case match for
    'total_sat <= saturate_32(total);' stuck at 1, in the logic of
    u_irls.total_sat

The mutated netlist was read to fix what each mutant does. Mutant 15 loads
access_data from request_data in every cycle except those with take high.
Mutant 21 ties the reset of the two request synchronizer flops inactive, so
they go on sampling request_toggle while the handshake is in reset. Mutant
30 compares ring_word with bit 0 inverted against 13. Mutant 107 raises
fit_abort at every clear of CORR_EN. Mutant 110 loads total_sat in every
cycle of the estimator's clock.

For each, the stimulus that would expose it was traced through the RTL.
Every trace ended with no output able to change, so no test was added.
Mutants 30, 107 and 110 are equivalent for every input sequence. Mutants 15
and 21 are equivalent for every input sequence that keeps the clock periods
of the block specification (section 11.1), and mutant 15 also needs the
minimum reset assertion of section 11.3.

2. Arguments
============

2.1 Survivor 30
---------------

The set of words 0 to 13 is closed under inverting bit 0, because 13 is
odd. The comparison therefore gives the same result for all sixteen values
of ring_word, as the table below shows, and ring_mapped is unchanged.

==============  =======================  ===============  ==============
ring_word       Inverted                 ring_word <= 13  Inverted <= 13
==============  =======================  ===============  ==============
0 to 13         0 to 13, pairs swapped   true             true
14              15                       false            false
15              14                       false            false
==============  =======================  ===============  ==============

2.2 Survivor 107
----------------

fit_abort drives only the estimator, where it becomes
``kill = busy && fit_abort && !cs_commit && state != ST_FINISH``. The
mutant differs only in the cycle after a clear of CORR_EN that found no
buffer in BUF_FITTING. No fit can start in the clear's cycle, because
CORR_EN is already low, so no buffer is in BUF_FITTING in the next cycle
either.

A fit start sets its buffer to BUF_FITTING together with fit_start, a cycle
before busy rises. The buffer leaves BUF_FITTING through release_fit, which
needs busy low, or through a ramp start that takes it or a clear of
CORR_EN. Closing and filling act only on a buffer that a later ramp start
has claimed, and that ramp start has already aborted any fit on it. A ramp
start and a clear both raise the original fit_abort in the cycle of the state
change, and the estimator is then killed unless it is already in ST_FINISH.
A commit cannot block the kill, because the loader holds the port in the
cycle after a ramp start and a grant needs CORR_EN. So in any cycle in
which the estimator is busy outside ST_FINISH with no buffer in
BUF_FITTING, the original fit_abort is already high, and the mutant's
extra pulse changes nothing. While the estimator is idle its clock is gated off.

2.3 Survivor 110
----------------

total_sat is read in ST_ROUND_2, to round P', and in ST_WRITE_R, to form R'.
From ST_ROUND_1 to ST_WRITE_R of one word j the sequencer passes
ST_ROUND_2, ST_ROUND_3, ST_CS_REQ, ST_STEP and ST_WRITE_R, and none of
these loads or adds to the total. A lane update of the total needs an issue
four cycles earlier, and the last issue of the conversion is followed by
ST_DRAIN and two store reads before ST_ADD_R. The pass unit issues only
while a pass runs. The total is therefore constant from the end of
ST_ADD_R to ST_WRITE_R, and total_sat, loaded once or in every cycle, holds
``saturate_32(total)`` at both reads. After a kill, the next fit reloads
total_sat in ST_ROUND_1 before it reads it.

2.4 Survivor 21
---------------

The handshake reset of dcr_ring_regs comes only from rst_smp_n and
rst_ring_n. The pin that asserts it clears request_toggle on the clk_ring side
at the same moment, because both sides assert their synchronized resets
asynchronously. Let t be the time when the later of the two pins rises. The
clk_smp side leaves reset at the second clk_smp edge after t, which is
within 24 ns. The clk_ring side leaves reset at the second clk_ring edge
after t, which is more than 50 ns later, and request_toggle can change only
at a launch after that. At every clk_smp edge up to and including the
release, the mutated flops therefore sample 0 and hold 00 at the release,
as the reset would have left them. From then on both follow the same input.

The argument needs only a clk_ring period above two clk_smp periods. It
holds for any reset length and any ring traffic. In scan mode the resets are
held inactive, so the mutant has nothing to change.

2.5 Survivor 15
---------------

access_data is read by the register decode and the table in the run cycle,
and by u_coef_ram when a pending ring write gets the port. In the run
cycle, the mutant holds request_data as sampled at the take edge, while the
original samples it a cycle later. The two differ only if request_data
changes after the take edge while the access is still under way. A
rst_ring_n that falls before the take edge clears request_delay, and the
request is not taken.

request_data is written only by a frame that starts while the frame logic
is idle, and a frame that starts while a request is open is discarded. The
frame logic leaves WAIT only at the acknowledgment, which follows the store
write, or at rst_ring_n. With rst_ring_n asserted after the take edge and
held at least 250 ns, the frame logic stays in reset until the second
clk_ring edge after the release. The fourth request byte, data[31:24], can
then reach request_data at the seventh clk_ring edge after the release at
the earliest, which is more than 550 ns (45 clk_smp cycles) after the take.

The store writes the taken word within 34 cycles of the take. The access is
pending from the second cycle after the take. A COEF write meets CORR_EN
clear, or it is refused at once, so the estimator cannot use the port. The
loader holds the port for 31 cycles from a ramp start, and ramp starts are at
least 64 cycles apart. The chirp writer can be busy only after a commit,
and the last commit came at least one ring transaction earlier. The store
has written the word at least 11 cycles before request_data can change, and
access_data is not read again before the next take.

Only a rst_ring_n shorter than its specified minimum leaves room for a new
word before the write. Such a pulse is outside the reset rules of the block
specification (section 11.3), so the bench does not apply it.

3. Checks by simulation
=======================

Three simulations, not kept in the bench, were run to test the arguments.
In the first, the mutated netlist that sign-off builds ran beside an
unmutated copy of itself through all ten bench runs, with every output
compared at every falling edge of each clock. The mutant was switched on in
one copy only. As a check of the comparison, mutant 0 differed from the
unmutated copy at the first chirp port write of its long_chirp run.

The results for the five survivors are given in the table below.

=========  ==========  ==================  ===================
Mutant     Runs        Output mismatches   Bench result
=========  ==========  ==================  ===================
15         10          0                   10 BENCH PASS
21         10          0                   10 BENCH PASS
30         10          0                   10 BENCH PASS
107        10          0                   10 BENCH PASS
110        10          0                   10 BENCH PASS
=========  ==========  ==================  ===================

In the second, the RTL ran the ten bench runs with a monitor that counted
the cycles in which each argument's premise was tested and the cycles in
which it failed. The counts are summed over the runs in the table below.

=========  ===================================================  ===========  ========
Survivor   Premise                                              Tested       Failed
=========  ===================================================  ===========  ========
107        Busy outside ST_FINISH after an idle CORR_EN clear   6 clears     0
110        total_sat equals saturate_32(total) when read        830 reads    0
21         request_toggle low while the handshake is reset      22,439       0
15         access_data equals request_data at a ring write      537 writes   0
=========  ===================================================  ===========  ========

The interruptions run clears CORR_EN with no fit running and runs a fit
whose totals saturate, so mutants 107 and 110 were activated by the bench
as it stands.

In the third, a COEF word 13 write was sent with a ramp start at one of 27
offsets from its first byte, so that the loader held the port when it was
taken. rst_ring_n was pulsed for 250 ns two cycles after the ramp start,
and a COEF write with other data was sent at the third clk_ring edge after
the release. With mutant 15 on, 13 writes were dropped and 14 were
performed, and word 13 never took the later write's data. The comparison
with the unmutated copy showed no mismatch. At the first offsets with the
write performed, the RTL took it in the cycle of the reset and wrote it 30
cycles later, when the loader let go of the port.

4. Result
=========

No test was added and the bench was left as it was. The mutant run on the
unchanged sources reported::

    PASS  mutants      2 of 2 items passed, 795 s
    all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

It left the same six survivors. The table below compares it with the run
before this record.

==================================  =================  =================
Figure                              Before             After
==================================  =================  =================
Caught, all modules                 26 of 30           26 of 30
Caught, control logic               18 of 20           18 of 20
Survivors                           6                  6
Survivors without an argument       5                  0
==================================  =================  =================

The bench passed all ten runs. Its runs took 74 s in all in the run before
this record, and 61 s and 56 s in two runs on the same sources since, so
the spread comes from the load on the machine. No run was
shortened. Most of short_chirps is the write-out sweep, whose 44 swept
chirp pairs each put a ramp start in a different cycle around the end of
the write-out, so any cut removes a case.

5. Not checked
==============

No formal proof of sections 2.2 to 2.5 was run. Sign-off's proof starts from
zeros over the whole design and did not settle them within its minute.

The rst_ring_n row of the interface's table of requests that meet
(section 5) said that a write not yet performed is dropped. A COEF write
taken before the reset but still waiting for the loader is performed by
the RTL, as the third simulation showed. The row now states that a write
taken by clk_smp is performed, once the loader frees the port for COEF.
The bench accepts either outcome and has no check of this case.
