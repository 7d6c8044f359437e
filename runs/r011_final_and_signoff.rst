.. ============================================================================
.. r011_final_and_signoff.rst : final database, GDS and the whole sign-off run
.. ============================================================================

=============================================================
Run r011: final database, GDS, whole sign-off and a first ECO
=============================================================

1. Run
======

The routed database of run r009 (commit 7caa629 flow, routed on 12
threads) was taken through the final stage (fill, netlist, DEF,
extraction at both corners), the GDS and the hand-off views, and then
through ``make signoff``: the sign-off command on the whole configuration
in both modes, followed by the project's own checks. The scripts are those
of commit 746c67e and the commit that adds this record; the final stage
takes 5_2_route.odb (FINAL_FROM = 5_2_route).

2. Nets named after instances
=============================

The first final database gave a nominal insertion of 4.541 ns at ss and a
setup WNS of -1.306 ns, and the first whole sign-off run on it stopped in
seven checks (rtl, structure, equiv, crossings, gatesim, power, ir) with
the same error from Yosys::

    final.v:93140: ERROR: Cannot add cell `\clk_smp_chirp_launch_leaf0'
    because a signal with the same name was already created

The clock stage names each trunk and leaf net after the buffer that
drives it, and the fan-out buffering of scan_en and the synchronized
resets does the same, so 1,243 nets shared their names with instances.
A Verilog module has one name space for both, and in the SPEF the internal
nodes of those nets (``scan_en_fanout0_14_544:522``) read as pins of the
instance, so OpenSTA dropped them (STA-1652) and sign-off's parasitics
check found 1,240 nets without full parasitics. The clock trees were
among them, which is why the first extraction read 0.9 ns fast.

The ECO and final stages now rename every such net with the suffix _net
(separate_net_names in load.tcl). With the names separated, the figures
of the final database are those in section 4, and the first run's
nominal of 4.541 ns is void.

That first sign-off run also ended after its parasitics check without a
line for the remaining checks or a summary; its DRC had finished with no
items after 3,284 s. The cause was not found. The figures below come from
the second run, on the renamed database.

3. ECO stage
============

A scripted stage, 5_3_eco, works on the routed database: it reads the
extracted parasitics, brings any skew group that is off its target back
with whole delay stages (a group with an insertion limit by its latest
member), repairs setup and hold, legalizes only the changed cells and
routes the nets that they touch, with antenna rounds. Three attempts
failed and shaped it:

* Buffering in repair_timing stopped with RSZ-0074 (a net whose route in
  the session reached one of its four pins). Setup is repaired by sizing
  and pin swaps alone, hold by small delay cells on the endpoints.
* check_placement failed on the padding of two tie cells that earlier
  stages had placed; the padding is now lifted before the check.
* Detailed routing after an extraction in the same session stopped on 163
  non-orthogonal wires (DRT-1010): extraction rewrites the wires in the
  session. The database is now saved before extraction
  (eco_extract.tcl) and the ECO reads the SPEF written from it.

On the extracted parasitics all three groups were within reach of their
targets (chirp_launch's latest member 2.070 ns against its 2.1 ns limit,
history_read -0.125 ns and ramp_capture -0.107 ns from target), so no
delay stage was changed. Sizing took setup at ss from -1.235 ns (117
endpoints) to -0.227 ns (2 endpoints, chirp_addr[4] the worst) on 62
resized cells and 17 pin swaps; one delay cell was added for hold, and
791 nets were to be routed again.

The ECO's detailed route then stopped in its first iteration, at 70%
with 7,574 violations, on two pins without an access point::

    [ERROR DRT-1231] Pin u_nco/shadow3\[3\]$_DFFE_PN0P_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_nco/diff_sum\[423\]$_DFF_PN0_/RESET_B does not have access point

No routed ECO database exists, so no figure of one stands here, and the
final stage still takes the database of run r009. The stage is to
destroy the wires of such nets as well and route again.

4. Clock report after routing
=============================

The project's clock report on 6_final.odb with the SPEF of both corners
(``make check-clock-route``), which is the post-route comparison with
the skew plan::

    Figure                            Measured           Limit         Result
    Nominal insertion, ss             5.462              at most 3.5   FAIL
    Nominal insertion, ff             2.006
    Spread, ss                        0.599              at most 0.6   pass
    Spread, ff                        0.241              at most 0.6   pass
    Port registers from mean, ss      0.190              at most 0.25  pass
    Port registers from mean, ff      0.088              at most 0.25  pass
    Hold buffers, share of cell area  0.68% (686 cells)  under 8%      pass
    Utilization                       49.2%

    Group         Corner  Planned  Measured  Difference  Result
    chirp_launch  ss      -1.400   -3.561    -2.161      FAIL
    chirp_launch  ff      -0.532   -1.307    -0.775      FAIL
    history_read  ss      -0.187   -0.312    -0.125      pass
    history_read  ff      -0.071   -0.112    -0.041      pass
    ramp_capture  ss      -1.045   -1.152    -0.107      pass
    ramp_capture  ff      -0.397   -0.433    -0.036      pass

Against the report after the tree (run r009) the nominal rose from 5.227
to 5.462 ns at ss, and ramp_capture came within its 150 ps. The first
pass of this report counted antenna diodes on the ADC input nets as port
registers without a clock (42 false misses); it now leaves diodes out.

5. Whole sign-off run
=====================

``make signoff`` on the final database (the sign-off command on the whole
configuration, both modes, three corners)::

    SIGNOFF FAIL bolsena_dcr (not signed off): 26 passed; failed:
    antenna, slack, clocks, electrical, record

    PASS  lock, rebuilt, design, size, structure, bench, equiv, coverage,
          crossings, gatesim, grid, placement, macros, parasitics, power,
          corners, mutants, exceptions, constrained, sdc, routing, rtl,
          lvs, drc (4,802 s; density not checked), goals
    ERROR record       runs/signoff.csv has no row: the run was made
                       without --record
    FAIL  antenna      0 of 1    3 nets (as after detailed route)
    FAIL  electrical   8 of 19   slew 4,707 pins at ss (3.451 ns worst),
                                 capacitance 302 pins at ss, 114 ports
                                 without a buffer
    FAIL  slack        40 of 48  setup -1.233 ns at ss (114 endpoints),
                                 chirp outputs -0.229 ns, shift: output
                                 hold -4.438 ns, reset removal -0.766 ns
    FAIL  clocks       7 of 13   register clock slew 579 ps at tt against
                                 150 ps (14,175 pins), port skew 0.537 ns
                                 in func, clk_scan port skew 6.04 ns

The run reported 143.5 mW and a drop of 0.34% on VPWR and on VGND
(6.2 mV worst) with the feed points at the ends of the met5 straps; the
run took about 80 minutes, most of it in DRC.

The worst setup path at ss (func) ends in an and4_1 that drives 236 fF
over a long route::

    u_cic3/comb_first$_DFF_PN0_/CLK                     5.858
    u_cic3/comb_first$_DFF_PN0_/Q       sdfrtp_4        6.964
    u_cic3/wire1982/X                   buf_16          7.408   fanout 49
    u_cic3/load_slew1981/X              buf_16          7.971   fanout 37
    u_cic3/_3440_/Y                     nand2b_1        9.396   94 fF
      ... six cells ...
    u_cic3/_3712_/X                     and4_1         17.221   236 fF, slew 3.45
    u_cic3/_3807_/Y                     o31ai_1        17.914
    u_cic3/comb_work[26]$_DFFE_PN0P_/D  required       16.682   slack -1.233

The ECO stage's sizing addresses it (section 3). The electrical and clock
slew misses need repair on extracted parasitics and smaller leaf clusters,
and the latter a new clock tree; each miss stands in signoff/pending.

6. Project checks
=================

``make own-checks`` on the final database and netlist:

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
check-clock-cts     FAIL    4 limits missed after the tree (run r009 report)
check-clock-route   FAIL    3 limits missed (section 4)
check-scan-shift    pass    8 chains, 14,377 flops, every bit compared
check-fourstate     FAIL    405 unknown samples, all on scan_out[6:4]
check-floorplan     pass    pins, macros, chains balanced within 0.0%
==================  ======  ==================================================

The four-state check reads every output from 100 ns into reset through
420 cycles. The control outputs (chirp_strobe, fft_valid, ring_out_frame)
are never unknown; scan_out[6:4] are unknown from cycle 15 on, the last
flops of chains 4 to 6 having no reset. The check counts data outputs as
well and stays failing; the miss stands in signoff/pending.

7. Open
=======

The ECO stage is to be completed past DRT-1231 and the final stage moved
to it; then
repair on extracted parasitics must cover slew and capacitance, the
leaves must drive clusters small enough for 150 ps of clock slew at tt,
the ports need buffers, the shift-mode misses on the ring outputs and
rst_ring_n need their cause, and the next whole run is to be recorded.
