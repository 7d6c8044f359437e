.. ============================================================================
.. r006_buffer_removal_and_plan.rst : ABC buffers, skew planner, placement
.. ============================================================================

=====================================================================
Run r006: ABC buffers, the skew planner and the re-pipelined units
=====================================================================

1. Cause
========

After the FIR, CORDIC and CIC were re-pipelined (commit 9b92887), a
placement of that RTL with setup repair still missed in units whose paths
had unit-level slack of +2.7 to +4.7 ns. Their worst paths ran through
chains of buffers in series, each driving ten loads, which ABC's mapping
leaves behind and which repair at placement did not undo::

    u_fir/g_out[4].result[15]/Q    0.78
    u_cordic/_4052_/X   buf_2      2.09   fanout 10
    u_cordic/_4053_/X   buf_2      2.71   fanout 10
      ... six more buffers in series ...
    u_cordic/_4059_/X   clkbuf_1   8.89   fanout 10
    u_cordic/y[19]/D              11.81   slack -1.08

The first skew plan from that run was also wrong. It read the global
placement before any electrical repair, where long nets are unbuffered,
and found a worst setup slack of -22.97 ns.

2. Fixes
========

* The floorplan stage removes every ABC buffer (7,560 of them) after the
  outline is set, so that the core still follows the synthesized area. The
  placement stage's repair_design then buffers by location.
* Global placement ends with repair_design, so that the planner reads its
  paths from a placement whose long nets are buffered.

3. Figures
==========

Both runs below use the same netlist (commit 9b92887, 88,246 synthesized
cells) and plan, with the estimator as in r004. Slack is at ss with ideal
clocks, hold at ff.

===============================  ==================  ==================
Figure                           ABC buffers kept    ABC buffers removed
===============================  ==================  ==================
Placed cells, no taps            99,054              92,967
Buffers after repair             10,519              4,588
Cell area                        1,022,935 um2       1,014,684 um2
Setup WNS at ss                  -2.115 ns           -1.591 ns
Setup TNS at ss                  -974.7 ns           -60.2 ns
Failing endpoints                1,284               234
Hold WNS at ff                   +0.087 ns           +0.082 ns
Placement stage                  645 s               1,082 s
===============================  ==================  ==================

With the buffers removed, only the estimator (224 endpoints, worst
-1.591 ns, from its control and operand-select registers into its totals
and accumulator) and ten endpoints of u_cic0 (worst -0.478 ns) fail. The
planner, reading a repaired copy of the placement, found -2.244 ns at zero offsets and
kept two groups: chirp_launch at -1.400 ns (ss) for pin timing and
ramp_capture at -0.753 ns, which raises the worst ramp-start fan-out path
to -1.529 ns before setup repair.

With the re-pipelined estimator (commit ad61d8b, 80,175 synthesized
cells) and repair_design moved to the end of global placement, the same
flow gave the figures below. The planner then read -0.777 ns at zero
offsets and +0.216 ns with its plan, and kept chirp_launch at -1.400 ns,
ramp_capture at -1.045 ns and history_read at -0.187 ns (ss).

===============================  ====================
Figure                           Commit ad61d8b
===============================  ====================
Placed cells, no taps            83,766
Buffers after repair             3,476
Cell area                        967,259 um2
Utilization                      48.4%
Setup WNS at ss                  -0.068 ns
Setup TNS at ss                  -0.883 ns
Failing endpoints                27
Hold WNS at ff                   +0.084 ns
Global placement with repair     375 s
Placement stage                  134 s
===============================  ====================

The 27 endpoints left are 26 in the estimator (from its state register
into coefficient and total registers, worst -0.068 ns) and one in the
CORDIC input (-0.064 ns). Placed slack is inside the specification's
0.6 ns bound with ideal clocks, so the clock tree is next.

4. Notes
========

repair_design takes about 14 minutes after the buffers are removed,
against 2 minutes with them, which is most of the longer placement stage.
