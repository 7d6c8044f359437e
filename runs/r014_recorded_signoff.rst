.. ============================================================================
.. r014_recorded_signoff.rst : first recorded sign-off and an ECO attempt
.. ============================================================================

==================================================
Run r014: recorded sign-off and an ECO attempt
==================================================

1. Run
======

The run takes the routed database of run r013 (5_2_route, built from commit
b41a552, whose stage inputs are unchanged since) and makes the final stage
from it again, with the SRAM input diodes renamed. A whole ``make signoff``
with --record then ran from a checkout of commit 0570978, on the build
folder of run r013 (not from a clean checkout). Beside it, the ECO stage ran
on the same routed database.

2. Instance names and parasitics
================================

The 245 diodes that the global route stage places beside the SRAM input
bits carried bracketed names (u_macro_diode_din0[18]). Written to SPEF they
were escaped and then not found when read back, 490 times over both
corners::

    [WARNING STA-1648] .../6_final_ss.spef line 653381, instance
    u_sincos_table/u_table_ram/u_macro_diode_din0\[18\]:DIODE not found.

The final and ECO stages now rename such instances before extraction
(brackets to underscores). Registers keep their escaped names. A first
version of the rename also took the escaped register names (23,412
instances) and was stopped before it saved anything. After the fix the
final stage reads both SPEF files without a warning, and its figures are
those of run r013 to the picosecond.

3. Sign-off
===========

The sign-off command gave SIGNOFF FAIL. Every real miss was on the pending
list, and three failures were bookkeeping of the list and the
configuration:

* slack: the setup miss was listed under ``setup/func/ss``, which names no
  item, so the row read as stale and the miss as unlisted. The row is now
  keyed ``setup/func/ss_100C_1v60``.
* clocks: the check passed every item (register clock slew at every
  corner, port skew in func and in shift), so the pending row for it was
  stale and failed the check.
* crossings: the entry for the resets in shift mode matched nothing,
  since the command does not search shift mode. The entry was removed.

A run of the slack, clocks, electrical, crossings and antenna checks alone
on the same database, with the list and configuration fixed, gave OPEN for
antenna, slack and electrical and PASS for clocks and crossings
(build/signoff/probe_pending).

The results of the recorded run by check are given below.

=============  ======  =================================================
Check          Result  Figures
=============  ======  =================================================
bench          PASS    15 of 15, the ten runs 48 s in all
coverage       PASS
mutants        PASS
gatesim        PASS    20 of 20
equiv          PASS    compared with scan_en = 0 and scan_mode = 0
antenna        OPEN    3 nets, all into the chirp port logic
electrical     OPEN    slew 49 pins at ss, 14 at tt and ff; capacitance
                       4 pins at ss
slack          FAIL    setup func ss -0.340 ns (54 endpoints, TNS
                       -7.503 ns), listed under a wrong key; hold shift
                       -0.327 ns ss, -0.389 ns tt, -0.317 ns ff, listed
clocks         FAIL    every item passed; stale pending row
crossings      FAIL    stale shift-mode entry
ir, power      PASS
lvs            PASS
routing        PASS
drc            PASS    3 of 3; SRAMs black boxes, density not checked
goals          PASS    die area within 5,562,000 um2
=============  ======  =================================================

The clocks check passing is the result of the own trees of run r012: the
leaves of at most 18 registers meet 150 ps of clock slew at tt, and the
port registers sit within the window in both modes (run r011 had 579 ps
and port skews of 0.537 ns in func and 6.04 ns in shift). Shift output
hold and reset removal, which failed in run r011, pass.

The worst setup path in func at ss runs inside the estimator::

    fail setup/func/ss_100C_1v60: -0.34003 ns (at least 0),
    u_irls/u_lane/total_subtract$_DFF_PN0_/Q to
    u_irls/u_lane/total[65]$_DFFE_PN0P_/D; 54 of 32068 endpoints miss

The slew misses are on antenna diodes that the route stage's repair rounds
put on long nets (ANTENNA_7341/DIODE at 3.583 ns at ss), and the
capacitance misses on u_irls/_4380_/X (531.1 fF against 339.7 fF).

4. Own checks
=============

Scan shift (8 chains, 14,377 flops), the four-state reset check, the
floorplan check and the read-back of the hand-off views (213 pins, 208
arcs a corner within 16.5 ps) pass. The clock report fails after the tree
(nominal 3.765 ns, history_read +0.218 ns and ramp_capture +0.194 ns off
plan at ss) and after routing (nominal 3.859 ns, spread 0.714 ns,
chirp_launch -0.234 ns and history_read +0.154 ns off plan at ss).

5. ECO stage
============

The ECO stage ran for the first time on a routed database. On the
extracted parasitics it found the groups as the final stage did, and took
one clkbuf_4 stage out of history_read (+0.154 ns at ss, 0.091 ns
expected). repair_design found 498 slew and 47 capacitance misses, resized
416 cells and inserted 90 buffers on 106 nets. Setup repair by sizing and
pin swaps resized 17 cells and swapped 10 pins, and left 3 endpoints of
the flow's view. 521 cells were legalized, at most 166 um from where they
stood.

It then marked 9,945 nets to route again: 5,410 on changed cells and 4,535
of cells within two sites of them, the rule that run r011 added against
DRT-1231. The incremental global route of those nets ran on one thread
for 107 minutes without finishing and was stopped, since no detailed route
could have followed within the session. It had taken the wide rule off
upper clock nets to relieve congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_smp_level1_3_clk

Nineteen upper clock nets of the wide rule were among the nets to route
again, through the neighbour rule and the removed stage, and the stage puts
a rerouted net on the default rule. No routed ECO database exists, so the
final stage still takes the routed database (FINAL_FROM = 5_2_route).

Nearly half of the patch came from the neighbour rule, and the rest from
repair_design's 416 resized cells and 90 buffers. The stage now routes only
the nets of changed cells and meets DRT-1231 when the router reports it, by
destroying the wires of the named pins' nets and routing again. A second
attempt with that change took the same edits and marked 5,410 nets, with
11 clock nets among them. Its incremental global route had not finished
after 35 minutes either and was stopped before the session's end,
so the size of the patch is not the whole cause. The retry on DRT-1231 has
not yet run. The next attempt is to measure the incremental global route on
a small patch (the 17 resized cells alone) before repair_design's buffers
join it, and to compare it with destroying every signal wire and keeping
the global routes, which the final global route already holds.

6. Boundary checks of the bench
===============================

After the recorded run, the bench gained exact-cycle checks at the
boundaries that the interface states (review findings 32 and 33): a frame
across the rst_ring_n release, the take window after rst_ring_n, the
last-byte rule after rst_smp_n, CORR_EN cleared in the commit cycle and the
ramp-start window. All pass but the last. In ``test=short_chirps`` a ramp
start five cycles before word 0 of a new set (with the port free) finds the
set committed, and word 0 then reaches the chirp generator 36 cycles after
the ramp start, held back by the loader. The interface puts the start of
the window at four cycles before word 0 and word 0 within four cycles of
the pulse, so the run fails with two errors. The idle fits of
``test=interruptions`` show the same boundary (five cycles commit, six
abort).

The run stays in as a listed miss. Because the mutant and coverage runs
need every bench run to pass on the unmutated RTL, they now stop with an
error, which the pending list names. Runs of the bench, mutant and coverage
checks alone (build/signoff/probe_bench2 and probe_cov2) read OPEN. The
ten runs took 56 s together there, beside other runs on the machine.

7. Open
=======

* Setup in func at ss (-0.340 ns) and the slew and capacitance misses wait
  for a routed ECO database.
* Three antenna nets into the chirp port logic.
* Shift hold at the four ramp capture flops (cause and remedy in run r013,
  section 4).
* Nominal insertion, spread and the chirp_launch and history_read offsets
  against their plan.
* ``test=short_chirps`` fails at the ramp-start window boundary, and the
  mutant and coverage runs cannot run until it passes. The RTL is frozen,
  and either its abort point or the interface's window is to change.
* The final stage's default input is the ECO stage's database, so a run
  from a clean checkout runs the ECO stage, whose incremental global route
  did not finish here.
* The whole run was not made from a clean checkout, and no release was
  made.
