.. ============================================================================
.. spec.rst : Bolsena-DCR block specification
.. ============================================================================

=======================================
Bolsena-DCR block specification
=======================================

1. Design
=========

Bolsena-DCR is the receive back end of an 80 GHz FMCW level-gauge radar. It
takes five 12-bit ADC streams at 83.33 MS/s, mixes each to complex baseband
with one shared NCO, decimates by 16 and sends the four receive channels east
to the range FFT over a credit link. The fifth stream comes from the reference
delay line. Its beat phase is measured by a CORDIC, compared with an ideal
ramp and stored as a 1,024-entry error history. An iteratively reweighted
least-squares fit of that history gives a correction, which is split between
predistortion coefficients written south to the chirp generator and residual
coefficients that the NCO adds to its phase on later chirps.

The block is one flat level, ``bolsena_dcr``, in sky130hd with six SRAM
macros. It runs on clk_smp (83.33 MHz, 12.0 ns), with a register ring on
clk_ring (20 MHz) and scan shift on clk_scan (25 MHz).

All arithmetic below is exact integer arithmetic on two's complement values.
``>>>`` is an arithmetic shift right (rounding toward minus infinity),
``sat_n(x)`` clamps x to the n-bit signed range, and ``wrap_n(x)`` keeps the
low n bits as a signed value. The reference model implements every formula of
this document bit for bit, and the RTL is held to the model.

2. Units and data flow
======================

The units are listed below in data-flow order.

============================  ==================  ==============================================
Unit                          Module              Function
============================  ==================  ==============================================
ADC capture                   dcr_adc_capture     Port registers for 5 x 12 bits and valid
NCO                           dcr_nco             IF phase, residual polynomial, table address
Sine table                    dcr_sincos_table    Quarter-wave table, quadrant restore, ring load
Mixers                        dcr_mixer (x5)      Real sample times complex LO
CIC                           dcr_cic (x5)        Three integrators, decimation by 16, three combs
FIR                           dcr_fir             Folded symmetric compensation FIR, 10 streams
FFT link                      dcr_fft_link        Credit link, three beats per frame
CORDIC                        dcr_cordic          Reference phase, unwrap, deviation from ramp
History                       dcr_history         Double-buffered error history in four SRAMs
Estimator                     dcr_irls            Weighted moments, LDL^T solve, reweighting
Coefficient store             dcr_coef_store      Profile sets, snapshots, NCO loader, chirp writer
Chirp port                    dcr_chirp_port      South port registers, ramp-start distribution
Register ring                 dcr_ring            clk_ring frames, configuration, bridge
============================  ==================  ==============================================

Shared wrappers are ``dcr_sram_512x32``, ``dcr_sram_256x32``,
``dcr_clock_gate``, ``dcr_clock_mux``, ``dcr_sync`` and ``dcr_reset_sync``.

The parameter ``FIR_TAPS`` of ``bolsena_dcr`` sets the FIR length. It is odd,
from 11 to 23, and is fixed by trial synthesis (section 13).

2.1 Stream samples and frames
-----------------------------

Every clk_smp cycle carries one sample of each channel. Stream sample 0 is
the ADC word at the pins at the third rising edge of clk_smp at which
rst_smp_n is high, and stream sample c is the word c cycles later. Samples
before stream sample 0 are zero to every unit.

The decimation frame is free running and is never restarted by a ramp start.
Block b holds stream samples 16b to 16b + 15, so a block ends at every stream
sample whose index is 15 modulo 16. The CIC, FIR, FFT link and CORDIC each
produce one result per block.

2.2 Chirps
----------

A ramp start is a one-cycle pulse on ``chirp_ramp_start``, with the profile
number on ``chirp_profile`` in the same cycle. If the pulse is sampled with
stream sample c_r, chirp sample 0 is stream sample c_0 = c_r + 48. The 48
cycles are the ramp-start latency. In them the NCO reads the profile's
coefficients from the store and the store takes a snapshot of them
(section 9). A ramp start less than 64 cycles after the previous accepted one
is ignored and counted (``RAMP_IGNORED``).

Within a chirp, block index j counts the blocks whose last sample is at or
after c_0. Block j = 0 is the first block that ends at or after chirp sample 0,
and it ends at chirp sample rho = 15 - (c_0 mod 16). Block j ends at chirp
sample 16j + rho. The value rho (0 to 15) is the frame phase of the chirp and
is stored with its history. Before the first ramp start after reset, j counts
from block 0 and the chirp number is 0, and the header carries rho 0 and
profile 0. The index j saturates at 65,535.

3. NCO
======

The NCO holds a 32-bit IF phase theta and six 91-bit forward-difference
registers D0 to D5, all modulo 2^32 and 2^91. The phase word of stream sample
c is::

    phi(c) = wrap_32( theta(c) + D0(c)[90:59] )

With NCO_RUN set (section 11), for every sample::

    theta(c+1) = theta(c) + IF_WORD
    Dk(c+1)    = Dk(c) + D(k+1)(c)      for k = 0..4
    D5(c+1)    = D5(c)

At chirp sample 0 (c = c_0) the registers restart from the profile's residual
words R0 to R5 (section 9)::

    theta(c_0) = 0
    D0(c_0)    = { R0[15:0], 75'b0 }
    Dk(c_0)    = wrap_91( sext(Rk) << (75 - 15k) )      for k = 1..5

so that the least significant bit of word Rk weighs 2^-(16+15k) of a cycle,
in units of cycles per sample^k in forward-difference form. While NCO_RUN is
clear, theta and every Dk are held at zero and the LO is zero. After reset
they are zero. The NCO restarts at chirp sample 0 only if NCO_RUN is set
then, whatever it was at the ramp start.

The widths cover chirps up to 131,072 samples. A forward-difference
evaluation is exact in integers. The only error is therefore the rounding of
the start values, and a rounding of half an LSB in Dk grows to at most 2^-12
of a cycle over 2^17 samples. The per-term truncation of the conversion in
section 10.3 adds up to 1e-3 cycle at the end of a 2^17-sample chirp (s = 3)
and much less for shorter chirps.

Each accumulator completes every step in one cycle, because pipelining it
would change the polynomial. To keep carry chains out of the loops, each
difference register Dk (k = 0 to 4) is held as a sum word and a carry word
whose sum modulo 2^91 is Dk. Every sample adds D(k+1) through a 4:2
compressor (D4 + D5 through a 3:2 compressor), so a loop is two full-adder
levels and the load multiplexer. The difference registers run one sample
ahead of theta. A resolve stage registers the carry out of bits 58:0 of D0's
two words and the sum of their upper 32 bits, and the phase register adds
both to theta. The table address is taken from the phase register, not from
an adder output.

4. Sine table and mixers
========================

The table holds 512 words. Word i carries the cosine in bits 31:16 and the
sine in bits 15:0 of the angle (i + 0.5) x 2 pi / 2048. The recommended
contents, which the reference model and testbench load, are::

    C(i) = round(32767 cos(2 pi (i + 0.5) / 2048))
    S(i) = round(32767 sin(2 pi (i + 0.5) / 2048))

The table is loaded over the ring while NCO_RUN is clear. The quadrant
q = phi[31:30] and index i = phi[29:21] give the LO (c, s) as below, with
negation modulo 2^16.

=========  ==========  ==========
q          c           s
=========  ==========  ==========
0          C(i)        S(i)
1          -S(i)       C(i)
2          -C(i)       -S(i)
3          S(i)        -C(i)
=========  ==========  ==========

Each mixer multiplies the 12-bit sample x of its channel (zero when adc_valid
was low) by the LO::

    I = sat_16( (x * c) >>> 11 )
    Q = sat_16( (-(x * s)) >>> 11 )

5. CIC decimators
=================

Each of the ten real streams (I and Q of channels 0 to 4) passes a CIC of
order 3, decimation 16 and differential delay 1, in 28-bit modular
arithmetic. With u(c) the mixer output::

    y(c)   = wrap_28( sum over a <= c of sum over b <= a of sum over e <= b of u(e) )
    z(b)   = y(16b + 15)
    k1(b)  = z(b) - z(b-1),  k2(b) = k1(b) - k1(b-1),  k3(b) = k2(b) - k2(b-1)   (modulo 2^28, zero before block 0)
    o(b)   = wrap_28(k3(b)) >>> 12

o(b) is a 16-bit value. The gain of 4,096 is removed exactly by the shift, so
o never overflows.

Each decimator keeps a per-chirp block counter j, restarted by a separate
copy of the ramp-start pulse, and the FIR and link use the counters of
channels 0 and 4.

6. Compensation FIR
===================

The FIR filters each of the ten streams at the block rate with the symmetric
taps h(0) to h(T-1), T = FIR_TAPS, h(i) = h(T-1-i). The taps h(0) to
h((T-1)/2) are the registers FIR_COEF[0] to FIR_COEF[(T-1)/2], 16-bit signed
with 15 fraction bits. With o(b) the CIC output::

    acc(b) = sum over i = 0..T-1 of h(i) * o(b - i)          (o before block 0 is zero)
    f(b)   = sat_16( (acc(b) + 2^14) >>> 15 )

The filter is folded. Each pair of equal taps takes one multiplication of the
sum of two samples. Multipliers are shared among the streams so that all ten
outputs of a block are ready within the 16-cycle frame, whatever T is. The
delay lines are clocked only in the cycle in which a new block enters.

The multipliers' slot counters run from reset on the free-running frame, in
which the CIC's first block reaches the FIR at the 27th rising clk_smp edge
after rst_smp_n is released, and every later block 16 cycles after the one
before. An assertion checks that each block arrives in slot 0. The delay
lines hold no reset. A count of the blocks entered since reset, saturating at
the line length, makes every older place read as zero, so o before block 0 is
zero as the definition above requires.

7. FFT link
===========

Each block gives one frame of three 64-bit beats, sent on three consecutive
cycles with fft_valid high. The beats are listed below.

=======  ====================================================================
Beat     Contents
=======  ====================================================================
0        Header (below)
1        {Q1, I1, Q0, I0}, channel 0 in bits 31:0
2        {Q3, I3, Q2, I2}
=======  ====================================================================

The header beat is laid out as follows.

===========  ===============================================================
Bits         Field
===========  ===============================================================
63:56        Sync pattern 0xA5
55:52        Frame phase rho of the current chirp
51:49        Profile of the current chirp
48           Set when frames were dropped since the previous frame sent
47:32        Dropped-frame count since reset, saturating at 65,535
31:16        Chirp number, incremented at block j = 0 of each chirp, modulo 2^16
15:0         Block index j within the chirp
===========  ===============================================================

The receiver returns one credit per free beat slot as a one-cycle pulse on
fft_credit. Every cycle in which fft_credit is high returns one credit. The
link counts credits from zero after reset and saturates at 63. When a frame is
ready, it is sent whole if at least three credits are held and dropped whole
otherwise. A dropped frame is counted (``LINK_DROPS``) and flagged in the next
header. Frames are never queued, so bursts start 16 cycles apart, and the
receiver finds each frame's first beat as the first valid cycle after an idle
one. A credit pulse is registered at the port and counts toward a frame's
decision from the second cycle after it, and no credit is lost, also in the
cycle of a send.

8. Reference phase and history
==============================

8.1 CORDIC
----------

The reference channel's FIR output (I, Q) of each block is converted to a
phase by a vectoring CORDIC with 20-bit x and y and a 20-bit angle z in units
of 2^-20 cycle::

    if I < 0:  x = -I, y = -Q, z = 2^19      else:  x = I, y = Q, z = 0
    for n = 0..15:
        if y < 0:  x, y, z = x - (y >>> n), y + (x >>> n), z - A(n)
        else:      x, y, z = x + (y >>> n), y - (x >>> n), z + A(n)
    theta16 = wrap_16( (z + 8) >>> 4 )

with z modulo 2^20 and A(n) = round(2^20 atan(2^-n) / (2 pi)). Both branches
of each step use the values from before the step.

8.2 Unwrap and deviation
------------------------

For each block j of a chirp::

    U(0)  = sext(theta16(0))
    U(j)  = wrap_32( U(j-1) + wrap_16(theta16(j) - theta16(j-1)) )
    R(j)  = (j * REF_SLOPE) >>> 8
    d(j)  = sat_18( U(j) - R(j) )

REF_SLOPE is a 24-bit signed register in units of 2^-24 cycle per block, and
d is in units of 2^-16 cycle. Because R(j) counts whole blocks, d carries a
constant of about REF_SLOPE (rho - G) / 4096 (G of section 10.1), which
changes with the chirp's frame phase.

8.3 History
-----------

Each chirp whose ramp start found CORR_EN set is recorded. Recorded chirps
alternate between buffer A (u_hist_ram0 for entries 0 to 511, u_hist_ram1 for
512 to 1,023) and buffer B (u_hist_ram2, u_hist_ram3), starting with A after
reset. With s the profile's HIST_SHIFT (0 to 3), entry k holds d(k x 2^s)
sign-extended to 32 bits, for k = 0 up to 1,023. Writing stops when the buffer
is full or the chirp ends, so a chirp of up to 16,384 x 2^s samples is covered
whole. With each buffer the count N of entries written, the frame phase rho,
the profile p and the shift s are kept. HIST_COUNT and HIST_SUM (the sum of
the written words modulo 2^32) are readable for each buffer. They follow the
writes of the buffer's current chirp and restart when that chirp's first
block arrives. Each entry is written, and counted in HIST_COUNT and HIST_SUM,
50 cycles after the last sample of its block, so a chirp's first block
reaches the history 98 to 113 cycles after its ramp start.

A buffer closes when its chirp's last block has been written or when it is
full. The fit of a closed buffer starts as soon as the estimator is free.

9. Coefficient store
====================

9.1 Layout
----------

u_coef_ram holds 18 slots of 14 words at word address 14 x slot + w.
Profile p has two banks, slots 2p and 2p + 1, and slots 16 and 17 are the
snapshots of history buffers A and B. Words 252 to 255 are not used. The
words of a slot are given below.

=========  ==================================================================
Word w     Contents
=========  ==================================================================
0 to 5     Predistortion words P0 to P5, sent to the chirp generator
6          Sequence number, incremented by each fit
7          Set word, sent last, passed through by the fit
8 to 13    NCO residual words R0 to R5
=========  ==================================================================

For each profile an active-bank bit and a valid flag are kept in registers,
cleared by rst_smp_n. Every write of a set goes to the inactive bank. A set
is committed in the cycle after the write of word 13. In that cycle the
active-bank bit flips and the valid flag is set, and an idle chirp writer
reads word 0, then sends words 0 to 7 of the new active bank south
(interface, section 3). A ramp start accepted in the commit cycle refuses the
commit, so that it loads the old set. A refused fit is aborted or writes word
13 again after the load, and a refused ring commit is made once the loader
lets go of the store. A reader therefore always sees a whole old set or a
whole new one.

9.2 NCO loader
--------------

At each accepted ramp start for profile p, the loader reads words 0 to 13 of
p's active bank, copies them into the snapshot slot of the history buffer
that the chirp will fill, and hands R0 to R5 to the NCO. If p's valid flag is
clear, it copies zeros and the NCO gets zeros. The loader holds the port
for 31 cycles from the cycle in which the ramp start is accepted, which ends
within the ramp-start latency. It has priority over every other user of the
port, so a commit that meets it follows it and the NCO always loads the set
that was active when the ramp start was accepted.

9.3 Port arbitration
--------------------

The single port of u_coef_ram is shared in this order of priority: the loader,
then the estimator's snapshot reads and write-out, then the chirp writer's
reads, then the ring. A user that loses waits, so the requests of each source
are served in order. The estimator is served at the earliest in the second
cycle of each request, which leaves the first to the others, so the ring waits
at most for one load and one or two sets of the chirp writer.

10. Correction loop
===================

10.1 Fit
--------

For a closed buffer with N entries (N at least 64, else the fit is skipped and
counted in FIT_SKIPS), shift s, frame phase rho and profile p, the time of
entry k in samples from chirp sample 0 is::

    t(k) = 16 x 2^s x k + rho - G,   G = 8 (FIR_TAPS - 1) + 22

where G is the group delay of the CIC and FIR, rounded. With L = 2^(14+s),
the normalized time v(k) = 2 t / L - 1 is held with 16 fraction bits in a
19-bit signed word::

    V(k) = (2 t(k) - L) << (2 - s)     for s = 0..2
    V(k) = (2 t(k) - L) >>> 1          for s = 3 (exact)

The powers are p0 = 2^16, p1 = V and pm = (p(m-1) * V) >>> 16 for m = 2 to 10.

Each pass q = 0, 1, ... reads all N entries d(k) and forms, with a weight
w(k) in {4, 2, 1, 0}::

    G(m) = sum over k of w(k) * pm(k)                         m = 0..10
    B(i) = sum over k of w(k) * ((pi(k) * d(k)) >>> 16)        i = 0..5

In pass 0 every weight is 4. In a later pass, each entry's residual against
the previous pass's coefficients a0 to a5 sets its weight, with FIT_THRESH
as c::

    y(k) = (sum over i of a(i) * pi(k)) >>> 30
    r(k) = d(k) - y(k)
    w(k) = 4 if |r| <= c,  2 if |r| <= 2c,  1 if |r| <= 4c,  else 0

The fit runs FIT_PASSES passes (1 to 4). If every weight of pass 1 is 4,
its solution would equal that of pass 0, so the fit ends there with the
coefficients of pass 0 and solves no more. FIT_DEVIATION records the largest
``|d(k)|`` of the buffer, and FIT_RESIDUAL the largest ``|r(k)|`` of the last
pass that formed residuals (zero when only pass 0 ran), saturating at
0x3FFFF. When the fit ends early after pass 1, FIT_PASSES_RUN reads 2 and
FIT_RESIDUAL holds the largest residual of pass 1. The three status values
change only at a commit. A buffer with fewer than 64 entries is counted in
FIT_SKIPS when the estimator takes it, before any pass.

A chirp that covers less than about three quarters of 16,384 x 2^s samples
leaves part of the range of v empty, and its normal equations are then near
singular. Its fit normally ends at a pivot D(j) <= 0 and is counted in
FIT_SKIPS, so such chirps keep their set unchanged. The truncations of the
powers and of the B terms bias the fitted curve by about 10 LSB of d on a
full buffer, which is well inside the loop's noise.

10.2 Solve
----------

The normal equations A a = B with A(i,j) = G(i+j) are solved by LDL^T with
F = 30 fraction bits. Quotients truncate toward zero::

    for j = 0..5:
        for i = j..5:
            E(i,j) = A(i,j) - sum over k < j of ((E(i,k) * L(j,k)) >>> F)
        D(j) = E(j,j)                      (D(j) <= 0 ends the fit as skipped)
        for i = j+1..5:
            L(i,j) = (E(i,j) << F) / D(j)
    for i = 0..5:   y(i) = B(i) - sum over k < i of ((L(i,k) * y(k)) >>> F)
    for i = 0..5:   z(i) = (y(i) << F) / D(i)
    for i = 5..0:   a(i) = z(i) - sum over k > i of ((L(k,i) * a(k)) >>> F)

The coefficients a(i) are in units of 2^-30 cycle, for the polynomial in v.
The widths are 48-bit signed for G, B, E, D, L and y and 56-bit signed for z
and a, and the reference model asserts that no value leaves them.

10.3 Conversion to NCO form
---------------------------

The correction is moved to the NCO's time origin and forward-difference form.
With C(i,m) the binomial coefficient and S(m,j) the Stirling numbers of the
second kind::

    b(m)    = sum over i = m..5 of C(i,m) (-1)^(i-m) a(i)
    corr(j) = sum over m = j..5 of ( b(m) * j! S(m,j) ) shifted by e(j,m)
    e(j,m)  = 16 + 15 j - (13 + s) m - 30

A positive e is a left shift and a negative one an arithmetic right shift,
applied to each term before the sum. corr(j) is 64-bit signed.

10.4 Write-out
--------------

The loop is closed on one total per coefficient, T = P + R + correction, in
the common units of the NCO words. The fit reads the snapshot of its buffer,
which holds the set c(n) that its chirp ran with, and writes to the inactive
bank of profile p::

    T(j)  = sat_32( P(j) + R(j) + corr(j) )
    P'(j) = sat_32( ((T(j) + 2^15) >>> 16) << 16 )
    R'(j) = T(j) - P'(j)
    word 6 = snapshot word 6 + 1 (modulo 2^32),  word 7 = snapshot word 7

Because the chirp generator applies 16 bits of each word, P' is T rounded to
what it can apply, and the NCO carries the rest. Writing the correction on top
of the snapshot makes c(n+2) = c(n) + correction(n), and the loop settles in
one step, except that its constant term follows the change of rho from chirp
n to chirp n + 2. Adding to the profile's current set, or writing the correction
alone, makes the loop cycle.

10.5 Aborts
-----------

A fit holds its buffer and snapshot from its start until its commit. An
accepted ramp start whose chirp will fill a buffer that a fit holds, or a
clear of CORR_EN, aborts that fit. Nothing of an aborted fit is committed, and
FIT_ABORTS counts it. A buffer that closes while the estimator is busy waits,
and is dropped if its buffer is reused first. A ramp start that reuses a
buffer whose previous chirp has not yet closed, which only a chirp shorter
than the datapath latency can cause, drops that chirp's fit too. Dropped
buffers are not counted, because no fit was started for them. Fits start only
while CORR_EN is set, and clearing it also drops the buffers that wait.

A clear of CORR_EN that is performed in the cycle of a fit's commit, or
later, leaves the commit in place, and the fit is counted in FIT_COUNT only.
A chirp that is being recorded when CORR_EN is cleared goes on being
recorded, and its buffer waits for a fit only if CORR_EN is set again by the
time it closes.

A ramp start in the very cycle in which the previous chirp on its buffer
closes does not drop that buffer. The buffer closes as waiting, the fit starts
on it in the next cycle when the estimator is free, and the new chirp then
records into the same buffer while the fit reads it, without an abort
(dcr_history). The fit therefore works on a mixture of old and new entries and
on the new chirp's snapshot. Only a chirp shorter than the time from its ramp
start to its first block at the history (98 to 113 cycles, section 8.3) can
put a close in
that cycle. A ramp start accepted in the cycle in which a fit would start on
its buffer takes the buffer back, and that fit is not started.

Because the recording buffer and the fitted buffer are different macros, a
history write and a fit read normally share a cycle without meeting. Should
they meet in one macro, as in the case above, the write is performed and the
read returns an undefined word.

10.6 Budget
-----------

One pass over 1,024 entries takes at most 2,048 cycles and one solve at most
1,100, so four passes and the write-out end within 12,800 cycles of the start.
A fit starts about 300 cycles after the next ramp start, so chirp n's set is
committed about 13,100 cycles after the ramp start of chirp n + 1, which is
inside the 16,384 cycles that the shortest full chirp leaves.

11. Clocks, modes and resets
============================

11.1 Clocks
-----------

The block's clocks are listed below.

=========  ========  ==========  =================================================
Clock      Port      Period      Domain
=========  ========  ==========  =================================================
clk_smp    clk_smp   12.0 ns     Everything but the ring frame logic
clk_ring   clk_ring  50.0 ns     Ring frame decoder and encoder, handshake side
clk_scan   clk_scan  40.0 ns     All flops in scan shift
=========  ========  ==========  =================================================

clk_smp and clk_ring are asynchronous. Each root has a dcr_clock_mux that
selects clk_scan when scan_mode is high. The estimator's clock is gated
between fits, and the FIR delay lines are clocked once per block. The CORDIC
and history writer are never gated while correction is enabled, because
every reference sample of every chirp must reach the history.

11.2 Modes
----------

In ``func``, scan_mode and scan_en are 0. In ``shift``, both are 1, only
clk_scan is defined, and the synchronized resets are held inactive.

11.3 Resets
-----------

Each domain has an active-low reset, asserted asynchronously and released
through a two-flop dcr_reset_sync. Each domain's reset pin is also
synchronized into the other domain, asserted asynchronously there, where it
clears that side's handshake registers. The handshake toggles pass four flops
(two to synchronize, two more), so that the other domain's reset always
arrives first. The held request and response words have no reset, so that
they cannot change while they are captured.

The effect of each reset is given below. The interface, section 2.4, gives
the clk_ring edges that bound each outcome for the ring port.

=============  ====================================================================
Reset          Effect
=============  ====================================================================
rst_smp_n      All clk_smp logic to its reset state, configuration included.
               The SRAM contents are kept, and the profile-valid flags are
               cleared. ADC samples, ramp starts and credits are ignored. A
               fit in progress ends without a commit and without a count, and
               a set being sent to the chirp generator is cut short. A ring
               access in flight, or arriving, is answered with status 0x03
               unless its response is already under way.
rst_ring_n     Ring frame logic idle, ring_out_frame low, and no response to
               the request in flight. A request that the clk_smp side has
               not yet taken is dropped, and one that it has taken is
               performed. The clk_smp side keeps its configuration and goes
               on running.
Both           The effects of both. No request from before the resets is
               performed after their release.
=============  ====================================================================

The minimum assertion of each reset is 250 ns (five clk_ring periods and 21
clk_smp periods). This covers the two-flop release in both domains and the
four-flop handshake, so that no toggle from before the reset is seen after it.

12. Floorplan and clocking
==========================

The outline is fixed at RTL freeze, so that integration receives one outline
whatever later synthesis gives. It was derived once from the frozen netlist,
whose 0.845 mm2 of synthesized cells plus 1.613 mm2 of SRAM, divided by 0.45,
give 5.461 mm2 of core. As a 1.4:1 rectangle on the 0.46 um site and 2.72 um row
grids this is a core of 2,765.52 x 1,974.72 um. The core corner stands at
(10.12, 10.88) um, the first site and row lines 10 um or more in from the die
edge, so the die is 2,785.76 x 1,996.48 um (5,561,714 um2, within the goal of
5,562,000 um2). The floorplan script takes these numbers as they stand.

The SRAMs stand in two rows, 20 um in from the north and south core edges
and 60 um apart, with their port 0 pins facing the logic band between the
rows and the end macros 20 um in from the west and east edges. The rows hold
the macros and pin spans below.

===========  ============================================================
Row          West to east
===========  ============================================================
North        u_table_ram, u_hist_ram0, u_hist_ram1, ring pins, scan pins
             other than clk_scan
South        chirp port pins, u_coef_ram, u_hist_ram2, u_hist_ram3
===========  ============================================================

Every read of an SRAM is captured on the rising edge after the falling edge
that gives the data, with no logic between. The reads of u_coef_ram are
captured on the macro's own early clock and passed on to nominal registers,
because the macro's output may change 1 ns after its next rising edge.

12.1 Clock structure
--------------------

The clk_smp pin stands on the west edge at the centre line of the logic band,
with a clock buffer and the clock mux beside it. The clk_scan pin stands
just south of it rather than on the north edge. From the north edge clk_scan
crossed the block to the clk_smp mux in about 5 ns at ss, so in shift the
early tap's registers were clocked 5 ns after the clk_scan pin, and the
chirp inputs, which are timed from that pin, missed hold at the ramp capture
flops by 0.39 ns at tt (runs r013 and r014). Beside clk_smp, clk_scan
reaches those registers as early as clk_smp does in func. The block builds
its trees itself, since the stock tree builder's trees reached 5.2 to 5.5 ns
at ss with leaves of 80 registers. Every clk_smp register path passes the
stages below.

==================  ========================================================
Stage               Structure
==================  ========================================================
Port buffer         clkbuf_8 beside the pin
Mux                 u_clk_mux_smp, clk_scan on its second input
Trunk               One clkbuf_16 beside the mux, driving east along the
                    band's centre line to the root
Root                clkbuf_16 at the centre of the first level
Levels              clkbuf_16, level 0 over about ten gate cells and level
                    1 over about four level-0 buffers, the level-1
                    buffers on the band's centre line, with the same depth
                    on every path
Gate level          One sdlclkp_4 for at most three leaves. Gated leaves
                    take a copy of the unit's own clock gate, sharing its
                    enables, and ungated leaves the same cell with its
                    enable tied high and its test enable tied low
Leaf                clkbuf_16 for at most 18 registers of one gate, one
                    group and one location
==================  ========================================================

In global route the roots, levels and trunks take a double-width,
double-spacing rule, which lowers their resistance where the default rule
let them onto met1 and met2 (run r012, section 7).

Leaves are found by median cuts of each gate's registers, gate cells by median
cuts of their leaves, and each level by median cuts of the level below, so
that the paths are balanced by construction. Each SRAM clock that the skew
schedule leaves at nominal hangs on the ungated leaf nearest its pin. Early
groups hang on a tap, which is a clkbuf_16 beside the mux driving its group's
clkbuf_16 leaves, with delay cells ahead of the tap. A late group has gate
cells of its own, and its delay goes between them and its leaves, never on a
net that drives registers. clk_ring has leaves and levels of the same cells,
without the gate level. In shift, clk_scan reaches both muxes from a port
buffer beside its pin, the clk_smp mux directly and the clk_ring mux over a
trunk across the band. Where that branch brings the clk_ring registers earlier
than the clk_smp registers' mean arrival at ss, delay cells ahead of the
clk_ring mux make up the difference, so that every port register is timed
against one mean.

12.2 Clock budget
-----------------

The budget below gives each stage's allowance at ss on the clk_smp path
from the pin to a nominal register, beside the mean delay measured in the
clock stage probe r17axis104 of run r017 (placement estimates, report of
scripts/clock_stages.tcl). Every level costs about 0.3 ns at ss before its
load, so the structure has as few levels as the leaf and gate-cell limits
allow, and the root stands beside the mux rather than at the end of a
trunk, which cost 0.6 ns more (run r012, probes). The root net's buffers
stand on the band's centre line, so that the root net runs straight, and
eight level-1 buffers keep each level-1 net near 710 um.

==========================  ==========  ==========  ==============================
Stage                       Budget, ns  Measured,   Drives
                                        ns
==========================  ==========  ==========  ==============================
Port buffer (clkbuf_8)      0.21        0.202       The mux, beside it
Mux (mux2_8)                0.30        0.292       The root and the early taps
Root (clkbuf_16)            0.75        0.741       Eight level-1 buffers on the
                                                    centre line, 2,284 um of net
Level 1 (clkbuf_16)         0.72        0.718       About four level-0 buffers,
                                                    711 um
Level 0 (clkbuf_16)         0.55        0.529       About ten gate cells, 461 um
Gate cell (sdlclkp_4)       0.53        0.530       Three leaves, 104 um
Leaf (clkbuf_16)            0.36        0.352       16 registers, 91 um
Wire to the register pins   0.01        0.001
Total                       3.43        3.500       Mean arrival of the registers
==========================  ==========  ==========  ==============================

The measured total is higher than the sum of the stage means, since the
slower branches add their own slew. The gate level and the leaf are held
by the clock slew limit at tt, and the port buffer by the buffer rule at
every switching port. The structure gave 3.515 ns after the clock stage's
repair and 3.649 ns on the repaired global routes (run r017, section 7),
where the root and level nets' wire adds about 0.13 ns, so the nominal
insertion of 3.5 ns is still missed by about 0.15 ns there. The chirp_launch
tap and its leaves reach the group at a mean of 1.85 ns at ss on those
routes, within 2.0 ns of nominal and under its 2.1 ns limit. In shift,
clk_scan reaches the clk_smp registers through its port buffer, one trunk
stage to the mux beside it and the tree (3.91 ns at ss after the clock stage
of run r017), and the clk_ring registers through a trunk across the band and
five delay cells (3.94 ns).

The skew schedule, its offsets and their reasons are in the skew plan.

13. Size
========

The first estimate of the block's size was 38,000 cells. Trial synthesis at
FIR_TAPS = 11, the smallest value from 11 to 23, gave 80,175 cells, since the
estimator needs its seven multipliers to meet the fit budget. The planned
size is therefore 80,000 cells, with a ceiling of 160,000 on synthesis.
FIR_TAPS is 11. The figures are recorded in the runs table.

14. Hand-off views
==================

The block is handed to chip integration as GDS, an abstract LEF, Liberty
timing models at ss and ff, the netlist with and without supply pins, SPEF at
both corners and the constraints of each mode. Each Liberty model is written
in a session with only its corner loaded, from the functional constraints
without their driving cells, so that the chip's port drivers are not counted
twice.

The views are read back against the final database. The LEF must match the
final DEF in size and in every pin's name, direction, use, layer and shapes.
Each Liberty model is compared with flat timing of the final database at its
corner, from the same constraints and that corner's SPEF, with port delays and
derates set aside as the model writer sets them aside. Every setup and
clock-to-output value must agree within 25 ps. Setup values come from the same
timing graph and agree to the file's rounding. A clock-to-output table lumps
the block's net to the pin onto its driver, and the model writer leaves that
net out. The flow therefore adds the capacitance of each output's net to its
table. On the placed block this left differences of up to 11 ps
(chirp_addr[0], 0.20 pF of wire). The models carry no derates, so the chip
must add a margin for OCV at the ports.
