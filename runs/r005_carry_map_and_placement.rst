.. ============================================================================
.. r005_carry_map_and_placement.rst : carry map, NCO loops, placement mode
.. ============================================================================

==========================================================
Run r005: carry map, NCO loops and the placement method
==========================================================

1. Cause
========

Run r004 missed placed slack at ss by up to 4.1 ns. Three causes were found
by reading its paths and the synthesis script, before any RTL was changed
for the other units.

The flow replaced ORFS's operator options with ``-booth`` alone, which also
dropped the flow's carry map. Yosys then builds every adder with a ripple
carry, and ABC's delay script keeps the chain, since it maps against the
typical library and a 12.0 ns target. A unit-level timing script
(synthesis with the flow's settings, then repair and timing at ss with no
wires) showed the chains directly::

    dcr_cordic   0.851  _5983_/Q  ...  11 x maj3_4 in series  ...  -4.286 slack

The NCO's 91-bit loops carried a written-out Brent-Kung adder, which ABC
restructured into long chains as well (-2.07 ns at unit level).

Timing-driven global placement took 45 minutes of the 62-minute CI run. A
stack sample showed the time in the placer's virtual rebuffering of every
net (``rsz::Rebuffer::fullyRebuffer`` under ``findResizeSlacks``), which
OpenROAD's issue tracker reports as a known cost of that mode.

2. Fixes
========

* Synthesis takes Yosys's Han-Carlson carry map (``-extra-map`` of
  ``choices/han-carlson.v``) beside the Booth option.
* The NCO holds each difference register in carry-save form (spec 3, review
  finding 18), with the phase resolved outside the loops.
* Global placement runs wirelength-driven. The placement stage repairs setup
  at ss after its electrical repair and before detailed placement
  (``repair_timing -setup``, with a 70% utilization cap).
* flow.sdc gives up timing from scan_mode and scan_en, which hold one value in
  each mode. Timed, they made 15,808 endpoints fail in the flow's own SDC,
  mostly reset recovery and scan-enable paths through the
  13,000-load buffer trees.

3. Figures
==========

Unit-level figures come from the unit timing script at ss (no placement
wires, so they read about 1.5 to 2.5 ns better than placed paths).

======================================  ==========  ==========
Figure                                  Before      After
======================================  ==========  ==========
dcr_cic worst slack (carry map)         +0.22 ns    +2.69 ns
dcr_cordic worst slack (carry map)      -3.83 ns    -0.88 ns
dcr_mixer worst slack (carry map)       +4.38 ns    +5.29 ns
Synthesized cells (carry map, r004 RTL) 90,275      90,909
dcr_nco worst slack (carry-save)        -2.07 ns    +4.05 ns
dcr_nco cells (carry-save)              4,995       6,046
======================================  ==========  ==========

The placement method was compared on the RTL of commit e9aa62a (carry map
and carry-save NCO in, other units as in r004), each on 4 threads.

=================================  ====================  ======================
Figure                             Timing-driven placer  Wirelength placer and
                                                         setup repair
=================================  ====================  ======================
Global placement                   first pass unfinished  85 s
                                   after 28 min
Placement stage with repair        not reached           704 s
Setup WNS at ss                    not reached           -3.481 ns
Setup TNS at ss                    not reached           -2,235.8 ns
Hold WNS at ff                     not reached           +0.081 ns
=================================  ====================  ======================

The NCO left the list of failing paths. The worst paths are now the FIR's
operand select from u_cic0's out_valid (-3.48 ns), the FIR's product and
accumulator paths from its slot registers (-3.39 ns) and the estimator's
state and operand select into its totals and divider (-3.32 ns), which are
re-pipelined next.

4. Notes
========

The placement comparison was made before the scan-control false path was
added to flow.sdc, so its repair also chased the scan paths. The placement
stage was then run again from the same scan database with the false path
in: 2,620 endpoints entered setup repair instead of 15,808, the stage took
676 s, and it ended at -3.492 ns WNS and -1,868.1 ns TNS at ss, with hold at
+0.081 ns at ff.

With the false path in, the timing-driven placer was tried once more and
had still not finished its first pass after 15 minutes, so it was stopped.
It was never run to its end.
