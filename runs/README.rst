.. ============================================================================
.. README.rst : runs of bolsena_dcr
.. ============================================================================

=====================
Runs of bolsena_dcr
=====================

Each run that decided something has a record in this folder. The table gives
the stage that each reached and its main figures. Slack is at ss, 1.60 V,
100 C for setup and at ff, 1.95 V, -40 C for hold, with 5% OCV and the
specification's uncertainty. A dash marks a figure that the run did not
reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold WNS ns
     - Overflow
     - DRC
     - Cells
     - Cell area um2
   * - r001 -noabc
     - a512914
     - synthesis, placement stopped
     - -
     - -
     - -
     - -
     - -
     - 170,860
     - 1,086,746
   * - r001 ABC area
     - a512914
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 106,668
     - 966,337
   * - r002 taps 15
     - 6173351
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 108,493
     - 982,362
   * - r002 taps 11
     - 7e316ce
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 92,202
     - 868,043
   * - r004
     - ae50a1f
     - placement (CI flow)
     - -4.122
     - -1,136.9
     - +0.081
     - -
     - -
     - 102,953
     - 1,004,050
   * - r005
     - e9aa62a
     - placement, wirelength-driven with setup repair
     - -3.481
     - -2,235.8
     - +0.081
     - -
     - -
     - 104,675
     - 1,042,695
   * - r006 ABC buffers kept
     - 9b92887
     - placement
     - -2.115
     - -974.7
     - +0.087
     - -
     - -
     - 99,054
     - 1,022,935
   * - r006 ABC buffers removed
     - 9b92887
     - placement
     - -1.591
     - -60.2
     - +0.082
     - -
     - -
     - 92,967
     - 1,014,684
   * - r006 estimator re-pipelined
     - ad61d8b
     - placement
     - -0.068
     - -0.9
     - +0.084
     - -
     - -
     - 83,766
     - 967,259
   * - r007 clock tree probes
     - 92d1170
     - clock tree, no repair
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r008 estimator mutant
     - 92d1170
     - bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r009 first full pass
     - 7caa629
     - detailed route
     - -0.672
     - -4.0
     - +0.056
     - 0
     - 0
     - -
     - 1,008,361
   * - r010 mutant survivors
     - 7caa629
     - bench and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r011 final and sign-off
     - 746c67e
     - final, GDS, whole sign-off
     - -1.233
     - -28.5
     - +0.072
     - 0
     - see r011
     - -
     - 1,011,747
   * - r012 clock trees
     - b861984
     - clock tree, global route (detailed route stopped)
     - +0.008 (tree)
     - 0.0 (tree)
     - +0.097 (tree)
     - see r012
     - -
     - -
     - 1,007,454
   * - r013 wide clock rule and route
     - 46fef93, b41a552
     - global route, repair on global routes, detailed route, final
       database (no ECO, no whole sign-off run)
     - -0.338 (final, flow timing)
     - -7.5 (final)
     - +0.057 (final)
     - 0
     - 0 (3 antenna nets)
     - -
     - 1,042,785
   * - r014 recorded sign-off
     - 0570978
     - final database of r013 with renamed diodes, whole sign-off with
       --record (FAIL: 25 passed, antenna and electrical open); ECO stage
       stopped in its incremental global route
     - -0.340 (sign-off, 54 endpoints)
     - -7.503
     - +0.056 in func; -0.317 in shift
     - 0
     - 0 (3 antenna nets)
     - -
     - 1,042,785
   * - r015 ECO route
     - 4c49ce8, 69502d1
     - ECO stage on the routed database of r013: incremental global route
       in under a minute, detailed route of the whole block started in new
       sessions after DRT-1231 (three pins, all flop reset pins), not
       finished in the session
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r016 ECO route
     - 91fae47 to c871046
     - ECO stage on the patch of r015: DRT-1231 traced to kept wires that
       end on a pin at a worker's edge, route to its end with no router
       violation; box guides for 30 split nets and one antenna round, ECO
       database saved but worse than r013's; RTL change for findings 34
       and 37 (bench, mutants, coverage pass on 5f40af2)
     - -0.617 (flow, func)
     - -15.0
     - -0.087
     - -
     - 0 (8 antenna nets)
     - -
     - -
   * - r017 rebuild
     - a8f5e09 to 07e8057
     - Rebuild from synthesis of the changed RTL: clk_scan beside clk_smp,
       antenna repair on the final global routes (none left), clock tree
       probes (fanouts of 10 and 4 on the centre line: 3.649 ns nominal,
       0.500 ns spread on global routes); repair on global routes reached,
       detailed route running at the record
     - +0.006 (flow, func, global routes)
     - 0.0
     - +0.102
     - none
     - -
     - 80,253 synthesized
     - 1,044,967
   * - r018 layer RC
     - b7f1644
     - Analysis of the final database of r013: layer resistance and
       capacitance fitted to its extraction at ss and ff (up to 1.9 times
       the platform's resistance at ss), placement estimates with the
       fitted values timed against extraction; fitted values taken into
       the flow, no stage run
     - -0.338 (extracted), -0.170 (fitted estimates), -0.000 (platform)
     - -7.5, -1.8, 0.0
     - +0.057, +0.105, +0.101
     - -
     - -
     - -
     - -
   * - r019 route and sign-off
     - 285bb34 to e1ac7d2
     - The second tree of r017 (fanouts of 10 and 4, root net on the
       centre line) routed in 1 h 51 min without violations, 205 antenna
       nets, no antenna round; final database and recorded sign-off
       (SIGNOFF FAIL: setup, electrical and antenna open, two stale pending
       rows); global-route adjustments of 0.6/0.45/0.2/0.15 stopped unsettled
     - -0.778 (sign-off, func)
     - -36.3
     - met
     - none
     - 0
     - -
     - 1,046,121
   * - r020 fitted RC sign-off
     - 61dfc2e, bfe054e to a97ce09
     - The layout built with wire values fitted to extraction, routed in
       2 h 9 min without violations (169 antenna nets, round stopped);
       final database and recorded sign-off (SIGNOFF FAIL: crossings on a
       lockup after a synchronizer stage, a stale electrical row; setup
       and antenna open); scan start and port-register buffers fixed
       after it
     - -0.064 (sign-off, func)
     - -0.06
     - met
     - none
     - 0
     - -
     - 1,074,262
   * - r021 clean checkout
     - c6a308c
     - make signoff from a clean checkout for release 1.0: global route
       without overflow in 109 minutes, repaired global routes at -0.249
       ns in func; detailed route stopped with the session at 255
       violations after 12 iterations; no sign-off
     - -0.249 (repaired global routes, func)
     - -1.5
     - +0.117
     - none
     - -
     - -
     - 1,088,543
   * - r022 antenna stage
     - bfe054e, stage scripts 72fb806
     - Diodes by repair_antennas on r020's routed wires with every placed
       cell locked (361 diodes, 201 nets), ECO route of 1,316 nets and one
       antenna round, on 6 threads: 0 router violations, antenna nets 169
       to 6 (SRAM inputs with a diode already)
     - -0.058 (flow, func, extracted)
     - -0.1
     - +0.065
     - -
     - 0
     - -
     - 1,075,518
   * - r023 NCO layout
     - d67cd53 with the NCO change, flow at 459fba6
     - make signoff from synthesis in a clean clone for the NCO change:
       global route 87 min without overflow, repair stage stopped twice on
       GRT-0228 and then repaired with the router idle (-0.669 ns on global
       routes), detailed route 0 violations in 83.5 min, final database
       from the first route without the antenna stage, recorded sign-off
       SIGNOFF FAIL (setup -0.545 ns and chirp_wdata[18] -0.062 ns in func
       at ss, 189 antenna nets)
     - -0.545 (sign-off, func)
     - -1.3
     - +0.047
     - none
     - 0
     - 86,133
     - 1,075,869
   * - r024 ECO layout
     - r023's route, ECO stage and routes at a866ced to dd6cbe6
     - ECO stage on r023's routed database (early clock leaves, scan chain
       end, port register buffer, sizing), first ECO route with 22 wide-rule
       clock nets extracted in pieces, second ECO route with the wide nets
       drawn afresh and two antenna rounds (0 router and 0 antenna
       violations), recorded sign-off SIGNOFF FAIL (setup -0.616 ns in
       func at ss, slew and capacitance on nets that the ECO route laid
       long, two stale pending rows); spread 0.530 ns, four-state pass
     - -0.616 (sign-off, func)
     - -3.2
     - +0.047
     - none
     - 0
     - 86,133
     - 1,077,353
   * - r025 ECO guides
     - r023's route, ECO stage and routes at 83e45d2
     - ECO stage on r023's routed database with the changed nets' guides
       mended: box guides stopped in the router's guide-tile iterations,
       a trunk route lost with a short across an SRAM, then trunk guides
       off the SRAMs (58 nets), ECO route 0 router violations in 83 min,
       antenna stage 3 nets to 0; recorded sign-off SIGNOFF OPEN
       (setup -0.437 ns in func at ss, slew and capacitance on two wire
       buffers' nets); spread 0.528 ns
     - -0.437 (sign-off, func)
     - -1.3
     - +0.037
     - none
     - 0
     - 86,133
     - 1,077,411
   * - r026 clean checkout
     - 1a1a5cd, global-route stage at 62335c8 and ba339d1
     - make signoff from a clean checkout: the global-route stage of
       1a1a5cd stopped with GRT-0232 in the incremental route after timing
       repair (four routing cells over capacity beside the coefficient
       SRAM); with congestion allowed there (62335c8) the stage ended in 3 h
       58 min without overflow and the repair stage stopped on a diode
       against a conb_1 tie's padding (DPL-0033); routed from scratch
       (ba339d1) the stage was in hold repair when the run stopped; no
       sign-off
     - -3.263 (global routes after setup repair, func)
     - -17.0
     - +0.100
     - none (62335c8)
     - -
     - 86,133
     - -
   * - r027 placement
     - 6bacb48 (placement, tie guards), ECO stage at 494a8cf
     - global-route detours traced to an overflow band over the estimator;
       routability-driven placement with buffer trees on the placed loads
       (byte-identical placement and clock-stage databases from a clean
       clone); global-route stage 24 min without overflow, repair stage
       on global routes -0.483 ns func, detailed route 52 min to 0
       violations, ECO stage, its route and the antenna stage 0 router
       violations and 3 antenna nets, final stage; GDS being written at
       the stop; no sign-off
     - -0.276 (final database, flow timing, func)
     - -0.3
     - +0.116
     - none
     - 0
     - -
     - 1,034,686 (repair stage)
