.. ============================================================================
.. interface.rst : Bolsena-DCR ports, registers and transfers
.. ============================================================================

======================================
Bolsena-DCR interface
======================================

1. Ports
========

Every port is sampled or driven on the rising edge of its clock. In func the
ADC and FFT link ports are timed from the mean clock arrival at the block's
clk_smp registers and the ring ports from the mean arrival at its clk_ring
registers. The chirp port is timed from the clk_smp pin, because the
generator's clock does not pass through this block's tree. Every port delay
has a minimum of 0 ns. In shift every port but the clocks and resets is timed
at 20 ns, half the clk_scan period, from the clk_scan mean arrival (the chirp
port from the clk_scan pin).

The ports are listed below by edge. The reset column gives the value that an
output takes while its domain's reset is asserted, or marks an input that is
ignored then.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 9 24 10 30

   * - Port
     - Dir
     - Width
     - Clock
     - Timing in func
     - Reset
     - Function
   * - adc_data
     - in
     - 60
     - clk_smp
     - Input, 5.4 ns after the mean arrival
     - Ignored
     - Channel k at bits 12k+11:12k, two's complement, k = 4 is the
       reference
   * - adc_valid
     - in
     - 1
     - clk_smp
     - Input, 5.4 ns after the mean arrival
     - Ignored
     - The five samples of a cycle with adc_valid low are taken as zero
   * - rst_smp_n
     - in
     - 1
     - async
     - Asserted asynchronously, released through two clk_smp flops
     -
     - clk_smp domain reset, active low
   * - clk_smp
     - in
     - 1
     -
     - 12.0 ns period
     -
     - Sample clock, 83.33 MHz
   * - chirp_wdata
     - out
     - 32
     - clk_smp
     - Output, 7.8 ns before the next clk_smp pin edge
     - 0
     - Coefficient word to the chirp generator
   * - chirp_addr
     - out
     - 6
     - clk_smp
     - Output, 7.8 ns before the next clk_smp pin edge
     - 0
     - {profile, word}
   * - chirp_strobe
     - out
     - 1
     - clk_smp
     - Output, 7.8 ns before the next clk_smp pin edge
     - 0
     - One word per cycle while high
   * - chirp_ramp_start
     - in
     - 1
     - clk_smp
     - Input, 7.8 ns after the clk_smp pin edge
     - Ignored
     - One-cycle pulse at each ramp start
   * - chirp_profile
     - in
     - 3
     - clk_smp
     - Input, 7.8 ns after the clk_smp pin edge
     - Ignored
     - Profile of the ramp, valid with the pulse
   * - fft_data
     - out
     - 64
     - clk_smp
     - Output, 4.8 ns before the next mean arrival
     - 0
     - Link beat
   * - fft_valid
     - out
     - 1
     - clk_smp
     - Output, 4.8 ns before the next mean arrival
     - 0
     - Beat valid
   * - fft_credit
     - in
     - 1
     - clk_smp
     - Input, 4.8 ns after the mean arrival
     - Ignored
     - One-cycle pulse, one beat of credit
   * - ring_in_data
     - in
     - 8
     - clk_ring
     - Input, 25 ns after the mean arrival
     - Ignored
     - Request byte
   * - ring_in_frame
     - in
     - 1
     - clk_ring
     - Input, 25 ns after the mean arrival
     - Ignored
     - High for every byte of a request
   * - ring_out_data
     - out
     - 8
     - clk_ring
     - Output, 25 ns before the next mean arrival
     - 0
     - Response byte
   * - ring_out_frame
     - out
     - 1
     - clk_ring
     - Output, 25 ns before the next mean arrival
     - 0
     - High for every byte of a response
   * - clk_ring
     - in
     - 1
     -
     - 50.0 ns period
     -
     - Ring clock, 20 MHz, asynchronous to clk_smp
   * - rst_ring_n
     - in
     - 1
     - async
     - Asserted asynchronously, released through two clk_ring flops
     -
     - clk_ring domain reset, active low
   * - scan_in
     - in
     - 8
     - clk_scan
     - Not used in func
     -
     - Chain inputs, chain 7 for the clk_ring flops
   * - scan_out
     - out
     - 8
     - clk_scan
     - Not used in func
     - 0 in the RTL
     - Chain outputs
   * - scan_en
     - in
     - 1
     - clk_scan
     - Held at 0 in func
     -
     - Shift enable, also the test enable of every clock gate
   * - scan_mode
     - in
     - 1
     - static
     - Held at 0 in func
     -
     - Selects clk_scan at both clock muxes and holds the synchronized
       resets inactive
   * - clk_scan
     - in
     - 1
     -
     - 40.0 ns period
     -
     - Scan shift clock, 25 MHz

Outputs that carry no transfer are driven low: chirp_wdata and chirp_addr
while chirp_strobe is low, fft_data while fft_valid is low, and ring_out_data
while ring_out_frame is low. In the netlist scan_out carries the last flop of
each chain, which may toggle in func and is strobed only in shift. The
constraints time scan_in[6:0] and scan_out[6:0] at 6.0 ns on clk_smp and
scan_in[7] and scan_out[7] at 25 ns on clk_ring in func, although they carry
nothing there.

1.1 Reset and first use
-----------------------

Each reset is asserted asynchronously and must be held for at least 250 ns
(specification, section 11.3). The first edge at which each input is used
again after its reset is released is given below.

==========================================  ================================================
Ports                                       First use after the release
==========================================  ================================================
adc_data, adc_valid, chirp_ramp_start,      Third rising clk_smp edge at which rst_smp_n is
chirp_profile, fft_credit                   high. The ADC word taken there is stream
                                            sample 0 (specification, section 2.1).
ring_in_data, ring_in_frame                 Third rising clk_ring edge at which rst_ring_n
                                            is high (section 2.4)
==========================================  ================================================

The clk_smp outputs go low as soon as rst_smp_n is asserted and the ring
outputs as soon as rst_ring_n is asserted. They stay low until the port has
a transfer to make.

2. Register ring
================

2.1 Frames
----------

A request is a frame of bytes on ring_in_data with ring_in_frame high for
each byte, most significant byte first. Frames are separated by at least one
cycle with ring_in_frame low. The two request formats are given below.

=========  ===========  ============================================================
Request    Bytes        Layout
=========  ===========  ============================================================
Read       3            {0, tag[6:0]}, address[15:8], address[7:0]
Write      7            {1, tag[6:0]}, address[15:8], address[7:0], data[31:24] .. data[7:0]
=========  ===========  ============================================================

Each request is answered by one response frame of six bytes on
ring_out_data, with ring_out_frame high for each byte. Its layout is given
below.

=========  ===================================================================
Byte       Contents
=========  ===================================================================
0          First byte of the request, echoed
1          Status (below)
2 to 5     Read data, most significant byte first. Zero for a write and for
           every status other than 0x00.
=========  ===================================================================

The status byte takes the values below.

==========  =========================================================================
Status      Meaning
==========  =========================================================================
0x00        Done. A write answered 0x00 was performed exactly once.
0x01        Address not mapped, or a write to a read-only register. Nothing changed.
0x02        Refused because the resource is in use by the datapath. Nothing changed.
0x03        clk_smp logic was in reset when the request arrived or before its
            response began (section 2.4). A write may or may not have been
            performed.
==========  =========================================================================

Only one request is handled at a time, and the master waits for each
response before it sends the next request. The first byte of the next
request may be sampled at the second clk_ring edge after the edge that
drives the last response byte, or later. A frame whose first byte is sampled
earlier, while a request is still open, is discarded whole with no
response, and the open request is answered normally. A frame whose length
does not match its first byte, including a frame of more than seven bytes,
is discarded with no response.

2.2 Registers
-------------

Addresses are of 32-bit words. The registers are in the clk_smp domain and
are cleared by rst_smp_n, which leaves the contents of the SRAMs as they are.
They are listed below, one row for each field.

.. list-table::
   :header-rows: 1
   :widths: 13 16 6 6 11 48

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Contents and effect
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x44435201
     - Block identifier
   * - 0x001
     - CTRL.NCO_RUN
     - 0
     - RW
     - 0
     - While set, the NCO runs and restarts at each chirp sample 0, and TABLE
       is closed to the ring. While clear, the phase and the LO are zero
       (specification, section 3).
   * - 0x001
     - CTRL.CORR_EN
     - 1
     - RW
     - 0
     - While set, accepted ramp starts are recorded, closed buffers are
       fitted and COEF writes are refused. A clear aborts a running fit and
       drops the buffers that wait (specification, section 10.5).
   * - 0x001
     - CTRL.FIT_PASSES
     - 5:4
     - RW
     - 3
     - Passes of each fit less one (FIT_PASSES - 1), read when a fit starts
   * - 0x002
     - IF_WORD
     - 31:0
     - RW
     - 0
     - IF phase step in 2^-32 cycle per sample, used from the cycle after the
       write
   * - 0x003
     - REF_SLOPE
     - 23:0
     - RW
     - 0
     - Ideal reference slope, signed, in 2^-24 cycle per block, read once for
       each block
   * - 0x004
     - FIT_THRESH
     - 17:0
     - RW
     - 0x00400
     - Reweighting threshold c in 2^-16 cycle, read when a fit starts
   * - 0x005
     - STATUS.BUSY
     - 0
     - RO
     - 0
     - High while a fit runs, from the cycle after its start. It falls in
       the cycle in which FIT_COUNT, FIT_ABORTS or FIT_SKIPS counts the fit.
   * - 0x005
     - STATUS.LAST_BUFFER
     - 1
     - RO
     - 0
     - Buffer of the last recorded chirp (0 = A), updated at that chirp's
       ramp start
   * - 0x005
     - STATUS.VALID
     - 15:8
     - RO
     - 0
     - Profile-valid flags, bit 8 + p for profile p, set by every commit of
       the profile
   * - 0x006
     - FIT_COUNT
     - 31:0
     - RO
     - 0
     - Fits committed, modulo 2^32
   * - 0x007
     - FIT_ABORTS
     - 31:0
     - RO
     - 0
     - Fits aborted, modulo 2^32
   * - 0x008
     - FIT_SKIPS
     - 31:0
     - RO
     - 0
     - Fits skipped (N < 64 or D(j) <= 0), modulo 2^32
   * - 0x009
     - FIT_DEVIATION
     - 17:0
     - RO
     - 0
     - Largest abs d of the last committed fit
   * - 0x00A
     - FIT_RESIDUAL
     - 17:0
     - RO
     - 0
     - Largest abs r of the last committed fit (specification, section 10.1)
   * - 0x00B
     - FIT_PASSES_RUN
     - 2:0
     - RO
     - 0
     - Passes of the last committed fit
   * - 0x00C
     - LINK_DROPS
     - 31:0
     - RO
     - 0
     - Frames dropped, saturating at 2^32 - 1
   * - 0x00D
     - CHIRP_COUNT
     - 31:0
     - RO
     - 0
     - Accepted ramp starts, modulo 2^32
   * - 0x00E
     - RAMP_IGNORED
     - 31:0
     - RO
     - 0
     - Ignored ramp starts, modulo 2^32
   * - 0x010
     - HIST_COUNT_A
     - 10:0
     - RO
     - 0
     - Entries written to buffer A by its current chirp, 0 to 1,024
   * - 0x011
     - HIST_SUM_A
     - 31:0
     - RO
     - 0
     - Sum of those entries, modulo 2^32
   * - 0x012
     - HIST_COUNT_B
     - 10:0
     - RO
     - 0
     - As HIST_COUNT_A, for buffer B
   * - 0x013
     - HIST_SUM_B
     - 31:0
     - RO
     - 0
     - As HIST_SUM_A, for buffer B
   * - 0x020 + p
     - PROFILE_CFG[p]
     - 1:0
     - RW
     - 0
     - HIST_SHIFT s of profile p (p = 0 to 7), read at each ramp start of
       that profile
   * - 0x030 + m
     - FIR_COEF[m]
     - 15:0
     - RW
     - 0, centre tap 0x7FFF
     - Tap h(m), signed, 15 fraction bits, m = 0 to (FIR_TAPS - 1) / 2. The
       FIR reads a tap in each multiplier slot that uses it.
   * - 0x200 + i
     - TABLE[i]
     - 31:0
     - RW
     - None
     - Sine table word i (i = 0 to 511). Refused (0x02) while NCO_RUN is set.
   * - 0x400 + 16p + w
     - COEF[p][w]
     - 31:0
     - RW
     - None
     - Word w (0 to 13) of profile p (specification, section 9.1). A read gives
       the active bank. A write goes to the inactive bank and is refused (0x02)
       while CORR_EN is set. A write of word 13 commits the set.
   * - 0x500 + 16b + w
     - SNAP[b][w]
     - 31:0
     - RO
     - None
     - Word w (0 to 13) of the snapshot of buffer b (0 = A), written by the
       loader after an accepted ramp start (specification, section 9.2)

Fields not listed read as zero and ignore writes. Every other address
answers 0x01 and changes nothing: 0x00F, 0x014 to 0x01F, 0x028 to 0x02F,
the FIR_COEF addresses above the centre tap up to 0x03F, 0x040 to 0x1FF,
words 14 and 15 of every COEF and SNAP slot, 0x480 to 0x4FF, 0x520 to 0x5FF
and 0x600 to 0xFFFF. A write to a read-only register also answers 0x01.

The ring handles one request at a time, so a ring write and a ring read never
meet on a register, and a read that follows a write returns the written value.
The RW registers are written only by the ring and the RO registers only by the
datapath, so no register has two writers. A read gives the register's value in
the clk_smp cycle in which it is performed, before any update at the end of
that cycle, and reads of different registers are separate requests, so they
are not taken at one instant. A reader that sees FIT_COUNT incremented reads
the status and the COEF words of that fit or of a later one, because both
change one cycle before the count.

Writes to IF_WORD, REF_SLOPE and FIR_COEF take effect while samples flow. An
IF_WORD write changes the phase step from the next sample. A FIR_COEF write
can give one block whose ten streams mix old and new taps, and a chirp
recorded across a REF_SLOPE write has entries on both slopes. FIT_PASSES,
FIT_THRESH and PROFILE_CFG are read only at the events named in the table,
so a write to them affects the next fit or ramp start and never one under
way. A write of CTRL, FIT_THRESH or PROFILE_CFG that is performed in the
cycle of such an event is not seen by it, because the register changes at
the end of that cycle.

2.3 Memory access rules
-----------------------

TABLE reads and writes are refused (0x02) while NCO_RUN is set, and COEF
writes while CORR_EN is set. COEF and SNAP reads are never refused. An
unmapped COEF or SNAP word and a SNAP write answer 0x01 whatever CORR_EN is.

A COEF write goes to the inactive bank of the profile, and a write of word 13
commits the set (specification, section 9.1). Words of the inactive bank that
are not written before word 13 keep their last contents, which can be the set
before the active one or words of an aborted fit, so a profile is changed by
writing all 14 words, word 13 last. A COEF read of a profile that has not been
committed since rst_smp_n returns whatever bank 0 of that profile holds.

A ring access to u_coef_ram waits for a free cycle of the store's port, and
the loader, the estimator and the chirp writer leave one within 64 cycles. A
COEF or SNAP read returns the word as it stands in the cycle in which the
read gets the port.

2.4 Ring port and resets
------------------------

rst_ring_n holds the frame logic in reset until the second clk_ring edge at
which rst_ring_n is high. ring_out_frame and ring_out_data are low, and a
response being sent is cut short. Bytes sampled before the third edge are
ignored. The master must begin no frame while rst_ring_n is low or before
that edge, because the bytes of a frame that runs across it are decoded from
the third edge on as a frame of their own. Such a tail is performed and
answered if it has the length of a read or a write that its first byte
gives, and is discarded otherwise.

A request that is open when rst_ring_n is asserted gets no response. It is
dropped if clk_smp has not yet taken it and performed once if it has. With
the clk_ring edge that samples its last byte counted as edge 0, it is dropped
if rst_ring_n falls before edge 3 and performed if it falls after edge 4. In
between either can happen. A performed COEF write that waits for the loader
is written once the loader lets go of the store. The master can tell which
only by reading the address back.

While rst_smp_n is asserted, the ring side goes on taking frames and answers
each request 0x03 without performing it. After the release, a request is
answered 0x03 and not performed if its last byte is sampled at one of the
first two clk_ring edges at which rst_smp_n is high, and is performed if its
last byte is sampled at the third edge or later. A master that begins each
request at the third edge at which both resets are high, or later, meets
both rules.

A request in flight when rst_smp_n is asserted is answered 0x03, except when
its response was already under way, when it is answered 0x00 and was
performed before the reset. With the clk_ring edge that drives the first
byte of its response counted as edge 0, the request is answered 0x03 if
rst_smp_n is asserted before edge -4, and normally, having been performed
before the reset, if it is asserted after edge -3. In between either can
happen. The reset clears whatever such a write did to a
register. A TABLE write answered 0x03 leaves the word old or new. A COEF
word 13 write answered 0x03 may have committed its set and sent part or all
of it south before the reset, and no set is sent after the release. No
request is performed again after either reset.

3. Chirp generator port
=======================

The port is pin-timed against clk_smp, 7.8 ns each way.

A ramp start is a one-cycle pulse of chirp_ramp_start with the profile on
chirp_profile. Chirp sample 0 is the ADC word at the pins 48 cycles after
the pulse. A ramp start is accepted if it comes 64 or more cycles after the
previous accepted one, and the first after rst_smp_n is always accepted.
Closer ones are ignored and counted in RAMP_IGNORED. A pulse held high for
several cycles counts as a ramp start in every cycle that it is high. Every
accepted ramp start loads the NCO from the store and is counted in
CHIRP_COUNT, and it is recorded only if CORR_EN is set in the cycle in which
it is accepted.

Each commit of a profile set, from the ring or from a fit, is sent as eight
writes, words 0 to 7 of the new set in order. Each write is a cycle with
chirp_strobe high, chirp_addr = {profile, word} and the word on chirp_wdata,
as below.

==============  ==============================================================
chirp_addr      chirp_wdata
==============  ==============================================================
{p, 0} to       Predistortion words P0 to P5 of profile p. The generator
{p, 5}          applies bits 31:16 of each.
{p, 6}          Sequence number, incremented by each fit
{p, 7}          Set word, as written by the ring and passed through by fits.
                It is always the last write of a set.
==============  ==============================================================

The words follow each other on consecutive cycles unless the loader holds
the store, when the writes pause for up to 31 cycles. Ramp starts are 64
cycles apart, so at most one load meets a set. Commits come at least one
ring transaction or one fit apart, which is longer than a set takes, so a
commit never meets a set that is still being sent. Should one do so, the
store queues it and sends it after the current set, and the word that the
writer reads in the commit cycle is then sent twice (dcr_coef_store, chirp
writer). The generator applies a set at its next ramp start after word 7.

The NCO loads, at each accepted ramp start, the set that was committed
before the cycle in which the block accepts it. When the chirp writer is
idle at the commit, word 0 of such a set is driven no later than the fourth
cycle after the cycle in which chirp_ramp_start is high. Word 0 of a set
committed later follows more than 30 cycles after the pulse, once the loader
has let go of the store. A ramp start that comes from four cycles before
word 0 of a set up to the cycle of its word 7 therefore runs the NCO on the
new set while the generator keeps the old one, and the fit of that chirp
measures the error of a mixed pair of sets. With the port free, word 7
follows word 0 by seven cycles, so that window is 12 cycles long. A fit
commits more than 3,000 cycles before the next ramp start in normal
operation.

rst_smp_n stops a set that is being sent, so that its word 7 is never
driven and the next set starts again at word 0. The generator must discard
the words of a set that a word 0 interrupts.

4. FFT credit link
==================

The frame format, credit rule and drop rule are given in the specification,
section 7. Every block gives one frame, sent whole or dropped whole. With
prompt credits each receive channel's outputs are exactly 16 cycles apart.

The link holds no credits after rst_smp_n. The receiver returns its initial
credits from the third clk_smp edge at which rst_smp_n is high, and a credit
pulse before that edge is lost. The count saturates at 63, so credits
returned above that number are lost as well.

5. Requests that meet
=====================

The outcome of each case where two requests can meet on one address or
resource is given below. Sections 9 and 10 of the specification give the
rules behind them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ramp start during a fit that holds the chirp's buffer
     - Fit aborted, store unchanged, FIT_ABORTS + 1
   * - Ramp start during a fit's write-out on that buffer
     - Same abort. The inactive bank is left uncommitted, and the loader
       reads the whole old set.
   * - Ramp start in the cycle in which a fit would start on its buffer
     - The buffer is taken back without a count, and the fit is not started
   * - Ramp start in the cycle in which the previous chirp on its buffer
       closes (only after a chirp shorter than the 98 to 113 cycles that
       its first block takes to reach the history, specification, section
       8.3)
     - The buffer is not dropped. Its fit starts in the next cycle and reads
       the buffer while the new chirp records into it, without an abort
       (specification, section 10.5).
   * - History write and fit read in one history macro
     - The write is performed and the read returns an undefined word. This
       happens only in the case above.
   * - Ramp start during a fit on the other buffer
     - Fit goes on. The loader has priority on the store, so a commit not
       made before the ramp start is accepted follows the load, and that
       chirp runs the old set.
   * - CORR_EN cleared during a fit
     - Fit aborted, FIT_ABORTS + 1, unless the clear is performed in the
       cycle of the fit's commit or later, when the commit stands and is
       counted in FIT_COUNT
   * - CORR_EN cleared while a chirp is being recorded
     - The chirp goes on being recorded. Its buffer waits for a fit only if
       CORR_EN is set again by the time it closes.
   * - CTRL, FIT_THRESH or PROFILE_CFG write performed in the cycle of a
       ramp start or fit start that reads it
     - The ramp start or fit sees the value from before the write
   * - Ring write and ring read to one register
     - Cannot meet, because one request is handled at a time. A read after a
       write returns the written value.
   * - Buffer closes while the estimator is busy
     - Waits for the estimator. Dropped without a count if a ramp start takes
       its buffer first.
   * - Two buffers closed at once
     - The one that closed first is fitted first
   * - History buffer full before the chirp ends
     - Writing stops at entry 1,023, HIST_COUNT reads 1,024 and the buffer
       closes at once
   * - Loader, estimator, chirp writer and ring on u_coef_ram
     - Served in that order of priority, one per cycle. The loader holds the
       port for 31 cycles from an accepted ramp start.
   * - COEF word 13 written by the ring while the loader holds the store,
       or in the cycle before an accepted ramp start
     - Committed after the load. The NCO gets the old set at that ramp start
       and the new one at the next.
   * - COEF or SNAP read while the loader holds the store
     - Served after the load. A SNAP read of the buffer being loaded returns
       the new snapshot.
   * - COEF read during a fit's write-out
     - Returns the active bank, the old set until the commit and the new set
       after it
   * - Ring write to COEF with CORR_EN set
     - Refused, status 0x02
   * - Ring access to TABLE with NCO_RUN set
     - Refused, status 0x02
   * - Ring access to TABLE and LO read of u_table_ram
     - Cannot meet. The LO stops reading within three cycles of an NCO_RUN
       clear, long before the next ring request. In a shared cycle the ring
       would take the port.
   * - Fit commit and ring commit in one cycle
     - Cannot meet. Ring COEF writes are refused while CORR_EN is set, and a
       fit's commit is refused while it is clear.
   * - Commit while the chirp writer is busy
     - Cannot occur at the spacing of commits (section 3). The store would
       send it after the current set, with the word read in the commit cycle
       sent twice.
   * - Register read in the cycle of a fit's commit
     - Returns the value of that cycle. FIT_DEVIATION, FIT_RESIDUAL and
       FIT_PASSES_RUN change one cycle before FIT_COUNT and STATUS.BUSY.
   * - Two ring requests overlapping
     - The later frame is discarded with no response, and the first is
       answered normally
   * - Next request at the closest spacing
     - Accepted if its first byte is sampled at the second clk_ring edge
       after the last response byte, discarded if sampled at the first
   * - Ring request while clk_smp is in reset
     - Answered 0x03, nothing performed
   * - Ring request while rst_ring_n is low
     - Ignored. A frame that runs past the third edge after the release is
       decoded from that edge on (section 2.4).
   * - rst_smp_n during a ring access
     - Answered 0x03, the write performed or not, or 0x00 if the response
       was already under way (section 2.4)
   * - rst_ring_n during a ring access
     - No response. A request that clk_smp has not taken is dropped, and one
       it has taken is performed, a COEF write once the loader frees the
       store.
   * - rst_smp_n while a set is sent to the generator
     - The set is cut short without its word 7
   * - Ramp start within 64 cycles of the previous accepted one
     - Ignored, RAMP_IGNORED + 1
   * - Ramp start, ADC word or credit while rst_smp_n is low
     - Ignored and not counted
   * - Frame ready with fewer than three credits
     - Frame dropped whole, LINK_DROPS + 1, flagged in the next header
   * - Credit pulse in the cycle of a send
     - Counted
   * - Credit pulse in the cycle in which a frame is decided or the cycle
       before (the two cycles before its header beat)
     - Not counted toward that frame, counted for the next
   * - More than 63 credits held
     - The count stays at 63

6. Results
==========

The block's results, their formats and the time from which each is valid are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Result
     - Format
     - Valid
   * - Link frame
     - Specification, section 7
     - Three consecutive beats with fft_valid high, header first. One frame
       for each block, 16 cycles after the previous one, unless it is
       dropped.
   * - Chirp port set
     - Section 3
     - Eight strobed writes after each commit, word 7 last
   * - Ring response
     - Section 2.1
     - Six bytes with ring_out_frame high after each request that is not
       discarded
   * - COEF words after a fit
     - Specification, section 10.4
     - From the cycle after the commit, one cycle before FIT_COUNT counts it
   * - FIT_DEVIATION, FIT_RESIDUAL, FIT_PASSES_RUN
     - Section 2.2
     - Set at each commit of a fit and unchanged by aborted and skipped fits
   * - FIT_COUNT, FIT_ABORTS, FIT_SKIPS
     - Section 2.2
     - Counted in the cycle in which STATUS.BUSY falls
   * - HIST_COUNT_x, HIST_SUM_x
     - Section 2.2
     - Restarted at the first block of each chirp recorded in the buffer,
       then following its writes. Final when the buffer closes.
   * - SNAP[b]
     - Specification, section 9.1
     - Complete 31 cycles after each accepted ramp start whose chirp will
       fill buffer b. With CORR_EN clear the loader writes the snapshot of
       the buffer that the next recorded chirp will fill.
   * - CHIRP_COUNT, RAMP_IGNORED, LINK_DROPS
     - Section 2.2
     - Counted within two cycles of the ramp start or the dropped frame
