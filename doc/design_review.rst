.. ============================================================================
.. design_review.rst : review findings and their covering tests
.. ============================================================================

==========================
Bolsena-DCR design review
==========================

1. Method
=========

The plan was reviewed against the requirements before design work started,
and again when the specification was written. Each finding is a case that
fails on the plan as it stood, worked through step by step. The tables
below give each finding, its severity, the fix now in the specification,
and the testbench run or flow run that covers it. Testbench runs are named
by their plusargs in tb/bolsena_dcr_tb.sv, and flow runs by the number of
their record in runs/.

2. Findings on the plan
=======================

The first review covered operation, limits, mode changes and budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One profile, fixed chirp error e. Writing absolute values gives
       c = 0, 0, e, e, 0, 0, and adding to the stored set gives
       c(n+2) = c(n+1) + e - c(n), which cycles with a period of six chirps.
     - Serious
     - The loader copies the set into a snapshot tied to the history buffer,
       and the fit writes snapshot plus correction (specification 9.2, 10.4).
     - Testbench run ``test=closed_loop``, with eight chirps on one profile
       with a cubic error, then mixed profiles.
   * - 2
     - u_coef_ram holds random bits at power-up, and the first ramp start
       loads a random polynomial into the NCO.
     - Serious
     - Eight profile-valid flags cleared by rst_smp_n. An invalid profile
       loads zeros (specification 9.1, 9.2).
     - Testbench run ``test=profiles`` and the sign-off gate simulations from
       random and all-ones starts (run r011).
   * - 3
     - rst_ring_n alone after an odd number of writes clears the request
       toggle, so the next write is lost and reported done. rst_smp_n alone
       replays the held word.
     - Serious
     - Each reset is synchronized into the other domain and clears that
       side's handshake. Accesses in flight end with status 0x03
       (specification 11.3).
     - Testbench run ``test=resets``.
   * - 4
     - Chirps of 7,400 or 8,192 cycles put a ramp start into a running fit
       or its write-out, and the NCO can load a half-new set.
     - Serious
     - Abort on buffer reuse, per-buffer sample counts, loader priority,
       release only on the last word (specification 9.3, 10.5).
     - Testbench run ``test=short_chirps`` with the write-out sweep and the
       store's port assertions.
   * - 5
     - Restarting the decimation phase at each ramp start gives gaps of 23 or
       31 cycles for chirps of 16,391 or 16,399 cycles.
     - Serious
     - A free-running 16-cycle frame. Ramp start restarts only the NCO and
       the per-chirp counters, and the frame phase is kept with the history
       (specification 2.1, 2.2).
     - Testbench run ``test=interruptions``, which ends with the chirp-lengths
       case (output interval 16).
   * - 6
     - Gating the CORDIC between fits drops the end of each chirp's history.
     - Serious
     - The CORDIC and history writer are never gated while correction is
       enabled (specification 11.1).
     - Testbench run ``test=workload``, with 1,024 entries per chirp and the
       history sums against the model.
   * - 7
     - A chain step from a ramp_capture flop at 1.5 ns to a nominal flop at
       3.5 ns misses hold by 1.16 ns at ss in shift.
     - Serious
     - A lockup latch at every step from an earlier-clocked register to a
       later-clocked one, chains ordered latest group first.
     - The scan shift simulation of the final netlist, every bit of the
       eight chains compared, and shift-mode hold in sign-off's slack check
       (run r011, where the shift misses on the ring outputs and rst_ring_n
       stay open).
   * - 8
     - With the macros flush to the die edge, the port 1 tie-offs face the
       edge and cannot be routed.
     - Serious
     - Both rows and the end macros stand 20 um in from the core edges.
     - The floorplan check and sign-off's routing and LVS checks (run r011).
   * - 9
     - The chirp output budget left out uncertainty and OCV, so a register at
       2.3 ns fails the port by 20 ps.
     - Serious
     - chirp_launch insertion at most 2.1 ns at ss, early tap after the mux,
       clk_smp at the south end of the west edge, registers within 50 um of
       their pins. The pin has since moved to the band centre line
       (finding 19).
     - Slow-corner timing of the chirp port, with chirp_launch at 1.927 ns
       after the tree (run r012) and the chirp outputs at -0.229 ns after
       routing, open (run r011).
   * - 10
     - The register-to-register budget of 10.5 ns ignored clock-to-out,
       setup and derate.
     - Minor
     - 9.0 ns of logic, 9.8 ns for self-loops.
     - Placed slow-corner timing of the trial netlist (runs r004 and r006).
   * - 11
     - An FFT link register 0.4 ns late meets the 0.6 ns spread and fails the
       port-register window at sign-off.
     - Minor
     - ADC capture and FFT link registers within 0.25 ns of the mean at both
       corners.
     - The clock report after the tree (run r012) and after routing (run
       r011).

3. Findings of the second review
================================

The second review covered the plan and requirements again, reading only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A 32,768-cycle chirp gives 2,048 reference samples for 1,024 entries,
       so the fit covers half the chirp and its fifth-order term explodes
       beyond it.
     - Serious
     - A per-profile shift s stores one entry in 2^s blocks, the fit's time
       base is scaled by 2^s, and writing stops when the buffer is full
       (specification 8.3, 10.1).
     - Testbench run ``test=long_chirp``.
   * - 13
     - The same deviation was corrected in both the generator and the NCO,
       so the loop swings between +E and -E.
     - Serious
     - One total T = P + R + correction. P is T rounded to the generator's
       16 bits and R = T - P (specification 10.4).
     - Testbench run ``test=closed_loop`` with the generator model applying P.
   * - 14
     - With one slot per profile, a ring rewrite or a fit's write-out that
       meets a ramp start leaves the NCO a mixture of old and new words.
     - Serious
     - Two banks per profile, switched by the write of the last word. A ramp
       start aborts a write-out that holds its buffer (specification 9.1,
       10.5).
     - Testbench runs ``test=short_chirps`` and ``test=registers``.
   * - 15
     - u_coef_ram, clocked early, can change its output 1 ns after its next
       rising edge, before nominal capture registers take it. Liberty and RTL
       simulation both miss it.
     - Serious
     - Reads of u_coef_ram are captured on the macro's own early clock, then
       passed on (specification 12). The schedule solve adds a hold bound
       from each SRAM's next rising edge.
     - The post-route comparison with the skew plan and hold at ff in
       sign-off's slack check (run r011).
   * - 16
     - rst_smp_n alone can reach the ring side through the acknowledge path
       one cycle before the reset does, so a lost write is reported done.
     - Serious
     - Resets cross with asynchronous assertion, and the toggles take two
       more flops than the reset. The held words have no reset
       (specification 11.3).
     - Testbench run ``test=resets`` sweeping the reset over each handshake
       cycle.
   * - 17
     - After a credit stall the link cannot recover channel pairing or chirp
       alignment, because two full data beats carry no marker.
     - Serious
     - Frames of three beats with a header, sent whole or dropped whole and
       counted, never queued (specification 7).
     - Testbench run ``test=credit_stall``.

4. Changes after the plan
=========================

Work after the specification changed the plan's structure in the places
below. Each change was reviewed against the same cases as the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The plan closes each NCO accumulator on one fast 91-bit adder. After
       placement the five loops missed 12.0 ns at ss by up to 4.1 ns, and a
       prefix adder at unit level still missed by 2.1 ns.
     - Serious
     - Carry-save difference registers with a 4:2 compression per step and
       a resolve stage for the phase only, outside the loops. The
       difference registers run one sample ahead, so every LO still meets
       its sample (specification 3).
     - Every testbench run, bit-exact against the model, and run r005.

5. Findings on the corrected clock plan
=======================================

The clock plan was corrected after the first full layout (runs r007 to r011)
and reviewed again against the requirements and that layout's measured stage
delays. Four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - With the clock entering on the band centre line alone, the first
       layout's stage costs (mux 0.49 ns, a 1,383 um trunk at 0.58 ns per
       700 um stage, five levels of 0.4 ns, a 0.36 to 0.5 ns leaf) give
       3.85 to 4.19 ns at ss. With nominal at 4.16 ns, chirp_launch would
       need 2.16 ns or more, past its 2.1 ns limit.
     - Serious
     - The clk_smp pin and mux stand on the band centre line, and the chirp
       output pins are bunched at the west end of the south span. A stage
       budget was measured on the placement before the structure was
       chosen, and the tree has fewer, wider levels with the root beside
       the mux (specification 12.1, 12.2).
     - The clock stage probes of run r012 and the clock report after the
       tree (nominal at ss, and chirp_launch against nominal less 2.0 ns).
   * - 20
     - A cloned clock gate cannot drive a 150 ps leaf cluster, because an
       sdlclkp_4 meets 150 ps at tt only up to about 0.047 pF (about six
       registers).
     - Serious
     - The gate level is a tree level. Each gate cell drives at most three
       clkbuf_16 leaves, and ungated leaves pass the same cell with its
       enable tied high (specification 12.1).
     - Sign-off's clock-pin slew at tt (run r011, open), and the spread in
       the clock report (run r012).
   * - 21
     - A scheduled register on a mean-timed port path leaves sign-off's
       port window at any offset beyond 0.35 ns (u_history/captured[46] at
       0.537 ns from the mean in run r011).
     - Serious
     - The planner leaves registers on ADC and FFT port paths out of every
       group, and scan chains start and end on nominal flops (specification
       12).
     - The clock report's port registers after the tree and on global
       routes (run r012), and sign-off's port skew in both modes (run r011,
       before the fix).
   * - 22
     - A delay cell on a leaf net breaks the 150 ps clock slew, since a
       clkdlybuf4s50_2 gives 0.67 ns of slew at 0.13 pF at tt.
     - Serious
     - Late groups have leaves and gate cells of their own, and their delay
       goes between the gate cells and the leaves. Early groups take their
       delay ahead of the tap (specification 12.1).
     - Sign-off's clock-pin slew at tt (run r011, open), and each group
       against plan in the clock report (run r012).

6. Findings on the block's clock design
=======================================

The clock design of section 12 and its measured budget were reviewed once
more, from the requirements, the specification and the stage table of run
r012's probe alone. The findings and their dispositions are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Nominal insertion is 3.754 ns at ss on placement estimates against
       3.5 ns, and routed parasitics add to the root and level nets.
     - Serious
     - Not met. Fewer or wider levels measured slower (run r012, probes),
       and a gate cell at the leaf position cannot drive a 150 ps cluster
       (finding 20). The miss stands in the pending list with its figure.
     - The clock report after the tree (run r012) and after routing (run
       r011).
   * - 24
     - The chirp port and ramp capture registers sit 1.85 and 0.84 ns
       from the mean, outside sign-off's port window.
     - None
     - No change. Both groups are listed as clocked apart for pin timing,
       which the port window leaves out, and the ring ports count from
       the clk_ring mean.
     - Sign-off's clocks check in func (run r011).
   * - 25
     - The spread of 0.588 ns leaves 12 ps for routing, and the root
       beside the mux might make the west early.
     - Serious
     - The level-1 buffers were measured within 0.06 ns of each other from
       west to east on placement estimates. On the global routes the
       spread rose to 0.84 ns, since the root net's wire took 0.33 ns. The
       upper clock nets now take a double-width rule, which gave 0.53 ns
       (run r012, section 7).
     - The clock report after routing (run r011) and on global routes with
       and without the wide rule (run r012, section 7).
   * - 26
     - chirp_launch is held between nominal less 2.0 ns and 2.1 ns, and
       routing moves both.
     - Serious
     - The ECO stage sets the group's delay stages again on extracted
       parasitics, with its latest member held to 2.1 ns.
     - The ECO stage's group report on extracted parasitics (run r011,
       section 3) and the clock report after routing (run r011, section 4).
   * - 27
     - The gate-cell copies were named from a whole dictionary, with
       spaces, so the netlist would not have been legal. The tied-high
       gate cells might defeat the equivalence proof.
     - Serious
     - The copy names are fixed. Sign-off's equiv and structure checks pass
       on the clock stage's netlist with the copies and tied cells (run
       r012).
     - Sign-off's equiv and structure checks, run r012 and the whole run.
   * - 28
     - The delay cells on clk_scan's branch to the ring balance the trees
       only at ss, and a chain step between the domains would lose hold.
     - Minor
     - No change. No chain crosses between the domains (chain 7 holds the
       clk_ring flops alone), and the delay keeps the ring registers near
       the shift mean, which sign-off's port window judges in shift (6.04 ns
       apart without it in run r011).
     - Sign-off's clocks check in shift (run r011) and the clk_scan arrivals
       in the clock stage's report (run r012).
   * - 29
     - The budget gives no clock slew at tt and no falling-edge arrival at
       the SRAM clock pins.
     - Minor
     - Clock slew at tt is judged by sign-off at every register clock pin,
       and the SRAM reads are timed on the falling edge by sign-off's slack
       check at every corner.
     - Sign-off's clocks and slack checks (run r011).

7. Findings on the interface
============================

The specification and the interface were checked against the frozen RTL
wherever two requests can meet on one address or resource, and the
documents were corrected to the RTL where it meets the requirements. Where
the RTL departs from them, the documents state what the RTL does and the
row says so. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The specification said that rst_ring_n alone drops a request not yet
       performed on the clk_smp side. A COEF write that clk_smp has taken and
       that waits for the loader is performed after the reset, without a
       response.
     - Minor
     - The specification and the interface state that a request taken by
       clk_smp is performed and one not taken is dropped, with the clk_ring
       edges that bound the take (specification 11.3, interface 2.4).
     - Testbench run ``test=resets``, whose sweeps pulse rst_ring_n in every
       clk_smp cycle in which the clk_smp side holds a write (odd seeds) or
       a COEF word 13 write (even seeds), and in every clk_ring cycle of the
       rest of it, and check that each is performed at most once, and run
       r010, section 3, for the write that waits for the loader.
   * - 31
     - FIT_DEVIATION, FIT_RESIDUAL and FIT_PASSES_RUN were given as those of
       the last completed fit. A skipped or aborted fit completes and leaves
       them unchanged.
     - Minor
     - They are given as those of the last committed fit, with the cycle in
       which they change (interface 2.2, 6).
     - Testbench run ``test=interruptions``, which checks the fit status after
       an abort in the solve, a skip and a clear of CORR_EN.
   * - 32
     - A frame whose first byte is sampled two clk_ring edges before the
       first edge with rst_ring_n high is decoded from its fifth byte on. A
       seven-byte write then reads as a three-byte read of the address in
       its data bytes, and is answered. Only a master that sends during
       reset meets it, and the access has no side effect.
     - Minor
     - None in the frozen RTL. The interface states the decode rule at the
       reset release (interface 2.4), and the master must not send while
       rst_ring_n is low.
     - Testbench run ``test=resets`` sends a write to IF_WORD whose first byte
       is sampled two clk_ring edges before the first edge with rst_ring_n
       high. Its last three bytes, sampled from the third edge on, must be
       answered as a read of ID (echo 0x35, status 0x00, the ID value), no
       other response may follow, and IF_WORD must be unchanged.
   * - 33
     - The testbench accepts either outcome at four boundaries that the
       interface now states to the cycle: CORR_EN cleared in the commit
       cycle, the take window after rst_ring_n (edges 3 and 4), the
       last-byte rule after rst_smp_n, and the 12-cycle window in which a
       ramp start runs the NCO on a new set while the generator keeps the
       old one.
     - Minor
     - None in the RTL. The interface gives each boundary (interface 2.4,
       3 and 5).
     - Testbench run ``test=interruptions`` finds the clk_smp cycle of a CTRL
       write from the first ramp start that it records, and the commit cycle
       of an idle fit from the last ramp start that aborts the fit. It then
       clears CORR_EN in the commit cycle, where the commit must stand and be
       counted in FIT_COUNT, and one cycle earlier, where the fit must abort.
       Testbench run ``test=resets`` requires each unanswered request of its
       rst_ring_n sweeps to be dropped when the reset falls before edge 3
       after the last byte and performed when it falls after edge 4. It also
       sends writes whose last byte is sampled at edges 0 to 11 of the
       rst_smp_n release, which must be answered 0x03 and not performed up to
       edge 2 and performed from edge 3 on. Testbench run ``test=short_chirps``
       requires the sweep's ramp starts to abort the fit up to five cycles
       before word 0 of the set with the port free and to find the set
       committed from four cycles before it, word 0 of a set committed before
       a ramp start to follow within four cycles of the ramp start, word 7 to
       follow word 0 by seven cycles with the port free, and word 7 to come
       no earlier than a ramp start in the window. The RTL failed the last
       run until the fix of finding 34, since a ramp start five cycles
       before word 0 found the set committed and word 0 then followed 36
       cycles after the ramp start. The idle fits of ``test=interruptions``
       showed the same boundary.
   * - 34
     - A ramp start five cycles before word 0 of a new set (with the port
       free) finds the fit committed and runs the NCO on the new set, while
       word 0 reaches the chirp generator 36 cycles after the ramp start,
       held back by the loader. The interface puts the window's start at
       four cycles before word 0 and word 0 within four cycles of the
       pulse.
     - Minor
     - Fixed in the RTL. The store commits a fit in the cycle after its
       word 13 write, and only if no ramp start is accepted and CORR_EN is
       still set in that cycle. An idle chirp writer reads word 0 in the
       commit cycle, so a ramp start from four cycles before word 0 finds the
       set committed and word 0 follows within four cycles. A refused commit
       leaves the store unchanged, and the fit is aborted or writes word 13
       again after the load.
     - Testbench runs ``test=short_chirps`` and ``test=interruptions`` pass on
       commit a2fc6a9. The sweep aborts the fit up to five cycles before
       word 0 and finds the set committed from four cycles before it. The idle
       fits abort up to five cycles before word 0, and a clear of CORR_EN in
       the commit cycle leaves the commit standing while one a cycle earlier
       aborts the fit. The run failed with two errors at this boundary before
       the fix (run r014).
   * - 35
     - The reset trials of ``test=resets`` interrupt ring requests at both
       handshake toggle parities, but either reset clears both toggles
       (the handshake reset is rst_n and the other domain's reset), and the
       filler read that sets the parity ran in all 460 trials of seed 1. So
       every interrupted request meets the same parity, and the second
       pass only varies the alignment of clk_ring to clk_smp.
     - Minor (testbench)
     - Fixed in the testbench. The filler read of each trial follows the
       requests answered 0x00 to 0x02 since the last reset, whose count
       gives the toggles' parity, so half of the trials interrupt a request
       at odd parity. The run prints the trials at each parity for each
       reset and fails if a reset meets one parity only.
     - Testbench runs ``test=resets,seed=1`` (rst_ring_n 115 trials at even
       parity and 115 at odd, rst_smp_n 58 and 57, both resets 58 and 57)
       and ``test=resets,seed=2`` (rst_ring_n 116 and 114, rst_smp_n 116
       and 114), both passing on commit d79eebd. With the thinned sweeps of
       commit b5114ba the counts are 62 and 62, 32 and 30, 32 and 30 (seed
       1) and 62 and 58, 62 and 58 (seed 2).
   * - 36
     - Link frames after the last one that a case expects (in the case's
       tail) are ignored by the testbench rather than compared or counted.
     - Minor (testbench)
     - Fixed in the testbench and the cases. The model lists the frame of every
       block that ends before the end of the case, tail included, and the
       testbench compares each frame whose block ends inside the case up to the
       first frame after the end. A frame beyond the list is an error.
     - Every case run on commit d79eebd, without a mismatch or an extra
       frame: ``test=workload`` compares 6,026 frames (906 in the tail),
       ``test=profiles`` 1,028 (4), ``test=long_chirp`` 2,954 (906),
       ``test=interruptions`` 3,983 of chirp_lengths (469) and
       ``test=short_chirps`` 5,622 (500).
   * - 37
     - A COEF word 13 write over the ring commits a set while the chirp
       writer is idle, and a ramp start five cycles before that set's word 0
       (with the port free) finds it committed and runs the NCO on the new
       set. Word 0 then reaches the chirp generator 36 cycles after the
       pulse, held back by the loader. The interface gives ring commits the
       same window as fits, from four cycles before word 0 up to word 7,
       with word 0 within four cycles of the pulse (interface 3). The testbench
       swept ramp starts only around the word 0 of a fit.
     - Minor
     - Fixed in the RTL. A ring set is committed in the cycle after its word 13
       write, with an idle chirp writer reading word 0 in that cycle, and a
       ramp start accepted in the commit cycle holds the commit until the
       loader lets go, so that it loads the old set. The testbench now sweeps
       an accepted ramp start over every cycle from 12 before word 0 of a ring
       commit to 10 after it, with CORR_EN clear and NCO_RUN set. Each trial
       must run the NCO on the old set up to five cycles before word 0 and on
       the new set from four cycles before it, as channel 0 shows in the first
       24 blocks. Word 0 must follow within four cycles of a ramp start that
       finds the set committed and more than 30 cycles after one that does not,
       and word 7 must follow word 0 by seven cycles with the port free.
     - Testbench run ``test=short_chirps`` fails on commit 3905666 with two
       errors, both at the ramp start five cycles before word 0, which runs
       the NCO on the new set while word 0 follows 36 cycles after the
       pulse. The other 22 ramp starts meet the interface. From 12 to six
       cycles before word 0 the NCO runs the old set and word 0 follows 37
       cycles after the pulse, and from four cycles before word 0 on it runs
       the new set with word 0 within four cycles. Word 7 follows word 0 by
       seven cycles with the port free and by 38 cycles where the load meets
       the set. The run passes on commit 5f40af2, with the RTL fix
       (be1dc66), together with the other nine runs.
   * - 38
     - A ramp start accepted in the cycle in which the previous chirp on its
       buffer closes finds the buffer still filling, so it drops nothing,
       and the close in that cycle still sees the buffer unclaimed. The
       buffer closes as waiting, its fit starts in the next cycle, and the
       new chirp records into the buffer while the fit reads it, with the
       new chirp's snapshot and no abort. Only a chirp shorter than the 98
       to 113 cycles that its first block takes to reach the history can
       put the close in that cycle.
     - Minor
     - None in the frozen RTL (dcr_history). The specification and the
       interface state the outcome (specification 10.5, interface 5). It
       departs from the rule that a ramp start aborts a fit that reads its
       buffer (Bolsena-DCR architecture, section 3).
     - None. No testbench run places a ramp start in the cycle of a close on
       its buffer, so the case is open.
   * - 39
     - The interface said that a commit meeting a set that is being sent
       waits until that set is done. In the commit cycle the chirp writer
       queues the commit without advancing, so the word that it reads in
       that cycle would be sent twice.
     - None
     - None in the RTL. Commits come at least one ring transaction or one
       fit apart, longer than a set takes, so the case cannot arise from the
       ports. The interface states both (interface 3, 5).
     - None. The case cannot be reached from the ports, so no testbench run
       covers it.
