.. ============================================================================
.. interface.rst : Bolsena-DCR ports, registers and transfers
.. ============================================================================

======================================
Bolsena-DCR interface
======================================

1. Ports
========

Every port is sampled or driven on the rising edge of its clock. The ports
are listed below by edge.

==================  =====  ======  ========  ==============================================
Port                Dir    Width   Clock     Function
==================  =====  ======  ========  ==============================================
clk_smp             in     1       -         Sample clock, 83.33 MHz
rst_smp_n           in     1       async     clk_smp domain reset, active low
adc_data            in     60      clk_smp   Channel k at bits 12k+11:12k, two's complement,
                                             k = 4 is the reference
adc_valid           in     1       clk_smp   Samples are used only while high, else zero
chirp_wdata         out    32      clk_smp   Coefficient word to the chirp generator
chirp_addr          out    6       clk_smp   {profile, word}
chirp_strobe        out    1       clk_smp   One word per cycle while high
chirp_ramp_start    in     1       clk_smp   One-cycle pulse at each ramp start
chirp_profile       in     3       clk_smp   Profile of the ramp, valid with the pulse
fft_data            out    64      clk_smp   Link beat
fft_valid           out    1       clk_smp   Beat valid
fft_credit          in     1       clk_smp   One-cycle pulse, one beat of credit
clk_ring            in     1       -         Ring clock, 20 MHz
rst_ring_n          in     1       async     clk_ring domain reset, active low
ring_in_data        in     8       clk_ring  Request byte
ring_in_frame       in     1       clk_ring  High for every byte of a request
ring_out_data       out    8       clk_ring  Response byte
ring_out_frame      out    1       clk_ring  High for every byte of a response
clk_scan            in     1       -         Scan shift clock, 25 MHz
scan_mode           in     1       static    Selects clk_scan and holds resets inactive
scan_en             in     1       clk_scan  Shift enable
scan_in             in     8       clk_scan  Chain inputs
scan_out            out    8       clk_scan  Chain outputs
==================  =====  ======  ========  ==============================================

Outputs that carry no transfer are driven low: chirp_wdata and chirp_addr
while chirp_strobe is low, fft_data while fft_valid is low, and ring_out_data
while ring_out_frame is low.

2. Register ring
================

2.1 Frames
----------

A request is a frame of bytes on ring_in_data with ring_in_frame high for
each byte, most significant byte first. Frames are separated by at least one
cycle with ring_in_frame low.

=========  ===========  ============================================================
Request    Bytes        Layout
=========  ===========  ============================================================
Read       3            {0, tag[6:0]}, address[15:8], address[7:0]
Write      7            {1, tag[6:0]}, address[15:8], address[7:0], data[31:24] .. data[7:0]
=========  ===========  ============================================================

Each request is answered by one response frame of six bytes on
ring_out_data, with ring_out_frame high for each byte: the first request byte
echoed, the status, then the read data most significant byte first (zero for
a write).

==========  =========================================================================
Status      Meaning
==========  =========================================================================
0x00        Done
0x01        Address not mapped, or a write to a read-only register. Nothing changed.
0x02        Refused because the resource is in use by the datapath. Nothing changed.
0x03        clk_smp logic was in reset when the request's last byte was taken,
            or entered it before the access was done.
            A write may be lost. A write answered 0x00 was done exactly once.
==========  =========================================================================

After either reset is released, the first byte of a request may be sampled
at the third rising clk_ring edge at which both rst_ring_n and rst_smp_n are
high, or later. Only one request is handled at a time. A frame that starts before the
response to the previous request has ended, or whose length does not match
its first byte, is discarded with no response. The master waits for each
response before the next request.

2.2 Registers
-------------

Addresses are of 32-bit words. Registers are in the clk_smp domain and are
cleared by rst_smp_n. Fields not listed read as zero and ignore writes.

========  ==============  ====  ============  ==================================================
Address   Name            Type  Reset         Fields
========  ==============  ====  ============  ==================================================
0x000     ID              RO    0x44435201    Block identifier
0x001     CTRL            RW    0x00000030    [0] NCO_RUN, [1] CORR_EN, [5:4] FIT_PASSES - 1
0x002     IF_WORD         RW    0             [31:0] IF phase step, 2^-32 cycle per sample
0x003     REF_SLOPE       RW    0             [23:0] ideal reference slope, signed, 2^-24 cycle per block
0x004     FIT_THRESH      RW    0x00000400    [17:0] reweighting threshold c, 2^-16 cycle
0x005     STATUS          RO    0             [0] fit busy, [1] buffer of the last recorded chirp (0 = A),
                                              [15:8] profile valid flags
0x006     FIT_COUNT       RO    0             Fits committed, modulo 2^32
0x007     FIT_ABORTS      RO    0             Fits aborted
0x008     FIT_SKIPS       RO    0             Fits skipped (N < 64 or D(j) <= 0)
0x009     FIT_DEVIATION   RO    0             [17:0] largest abs d of the last completed fit
0x00A     FIT_RESIDUAL    RO    0             [17:0] largest abs r of the last completed fit
0x00B     FIT_PASSES_RUN  RO    0             [2:0] passes of the last completed fit
0x00C     LINK_DROPS      RO    0             Frames dropped, saturating
0x00D     CHIRP_COUNT     RO    0             Accepted ramp starts, modulo 2^32
0x00E     RAMP_IGNORED    RO    0             Ramp starts ignored
0x010     HIST_COUNT_A    RO    0             [10:0] entries written in buffer A by its last chirp
0x011     HIST_SUM_A      RO    0             Sum of those entries modulo 2^32
0x012     HIST_COUNT_B    RO    0             As for A
0x013     HIST_SUM_B      RO    0             As for A
0x020+p   PROFILE_CFG[p]  RW    0             [1:0] HIST_SHIFT s of profile p (p = 0..7)
0x030+m   FIR_COEF[m]     RW    see below     [15:0] tap h(m), signed, 15 fraction bits,
                                              m = 0 .. (FIR_TAPS - 1) / 2
0x200+i   TABLE[i]        RW    none          Sine table word i (i = 0..511)
0x400+16p+w  COEF[p][w]   RW    none          Word w (0..13) of profile p
0x500+16b+w  SNAP[b][w]   RO    none          Word w of the snapshot of buffer b (0 = A)
========  ==============  ====  ============  ==================================================

The counters FIT_COUNT, FIT_ABORTS, FIT_SKIPS, CHIRP_COUNT and RAMP_IGNORED
wrap modulo 2^32, and LINK_DROPS saturates. FIR_COEF resets to zero, except
the centre tap, which resets to 0x7FFF.
Addresses of FIR_COEF above the centre tap are not mapped.

2.3 Memory access rules
-----------------------

TABLE reads and writes are refused (0x02) while NCO_RUN is set. COEF writes
are refused while CORR_EN is set. A COEF write goes to the inactive bank of
the profile, and a write of word 13 commits the set (spec section 9.1), so a
profile is changed by writing all 14 words, word 13 last. A COEF read gives
the active bank. SNAP is read-only. A ring access to u_coef_ram waits for a
free cycle of its port, which the loader, the estimator and the chirp writer
leave within 64 cycles.

3. Chirp generator port
=======================

The port is pin-timed against clk_smp, 7.8 ns each way.

A ramp start is a one-cycle pulse of chirp_ramp_start with the profile on
chirp_profile. Chirp sample 0 is the ADC word at the pins 48 cycles after the
pulse. Ramp starts must be at least 64 cycles apart. Closer ones are
ignored and counted.

Each commit of a profile set, from the ring or from a fit, is sent as eight
writes, words 0 to 7 of the new set in order, each a cycle with chirp_strobe
high, chirp_addr = {profile, word} and the word on chirp_wdata. Cycles without
a strobe may fall between the writes. Word 7 is always last, and the
generator applies the set at its next ramp start after word 7. A commit
while a previous one is still being sent waits until that one is done.
A set committed fewer than 16 cycles before a ramp start reaches the NCO at
that ramp start but the generator only at the next one, so the fit that
follows sees one chirp with mismatched words. A fit commits more than 3,000
cycles before the next ramp start in normal operation.

4. FFT credit link
==================

The frame format, credit rule and drop rule are given in spec section 7.
Every block gives one frame, sent whole or dropped whole. With prompt credits
each receive channel's outputs are exactly 16 cycles apart.

5. Requests that meet
=====================

The outcome of each case where two requests can meet on one address or
resource is given below.

========================================================  ================================================
Case                                                      Outcome
========================================================  ================================================
Ramp start during a fit that holds the chirp's buffer     Fit aborted, store unchanged, FIT_ABORTS + 1
Ramp start during a fit's write-out                       Same abort, the inactive bank is left uncommitted,
                                                          the loader reads the whole old set
CORR_EN cleared during a fit                              Fit aborted
Buffer closes while the estimator is busy                 Waits, dropped uncounted if its buffer is reused 
Loader, estimator, chirp writer and ring on u_coef_ram    Served in that order of priority
Ring write to COEF with CORR_EN set                       Refused, status 0x02
Ring access to TABLE with NCO_RUN set                     Refused, status 0x02
Commit while the chirp writer is busy                     Sent after the current set
Two ring requests overlapping                             The later frame is discarded, no response
Ring request while clk_smp is in reset                    Answered 0x03
rst_smp_n during a ring access                            Answered 0x03, the write may be lost
rst_ring_n during a ring access                           No response; a write that clk_smp has not
                                                          taken is dropped, one taken is performed,
                                                          a COEF write once the loader frees the port
Ramp start within 64 cycles of the previous               Ignored, RAMP_IGNORED + 1
Frame ready with fewer than three credits                 Frame dropped whole, LINK_DROPS + 1,
                                                          flagged in the next header
========================================================  ================================================
