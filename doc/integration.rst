.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

================================
Bolsena-DCR integration notes
================================

1. Block
========

``bolsena_dcr`` is the FMCW receive back end of the radar baseband chip. It
is one flat hard block in sky130hd with six SRAM macros, and it runs on
clk_smp with a register ring on clk_ring and scan shift on clk_scan.

1.1 Outline
-----------

The outline was fixed at RTL freeze and does not follow later synthesis. Its
figures are given below.

==============  ================================================
Figure          Value
==============  ================================================
Die             2,785.76 x 1,996.48 um (5,561,714 um2)
Core            2,765.52 x 1,974.72 um
Core corners    (10.12, 10.88) and (2,775.64, 1,985.60) um
Rows            Site unithd (0.46 um), row height 2.72 um
==============  ================================================

Coordinates in this document are in um from the die's lower-left corner.

1.2 SRAMs and keep-outs
-----------------------

The SRAMs stand in two rows, with port 0 facing the logic band between them.
Their placement by the macro stage of run r012 is listed below.

====================================  ======  ==============================
Instance                              Orient  Box, um
====================================  ======  ==============================
u_sincos_table/u_table_ram/u_macro    MY      (30.12, 1,543.86)
                                              (713.22, 1,960.40)
u_history/u_hist_ram0/u_macro         R0      (773.22, 1,543.86)
                                              (1,456.32, 1,960.40)
u_history/u_hist_ram1/u_macro         R0      (1,516.32, 1,543.86)
                                              (2,199.42, 1,960.40)
u_coef_store/u_coef_ram/u_macro       MX      (789.66, 31.10)
                                              (1,269.44, 428.60)
u_history/u_hist_ram2/u_macro         MX      (1,329.44, 32.76)
                                              (2,012.54, 449.30)
u_history/u_hist_ram3/u_macro         MX      (2,072.54, 32.76)
                                              (2,755.64, 449.30)
====================================  ======  ==============================

The block keeps the areas below free of standard cells. They lie inside the
outline and need no action at chip level.

=========================  ====================================================
Keep-out                   Extent
=========================  ====================================================
SRAM halo                  4.0 um on every side of each SRAM, with no rows and
                           no tap cells
North channel blockages    (713.22, 1,543.86) to (773.22, 1,960.40) and
                           (1,456.32, 1,543.86) to (1,516.32, 1,960.40)
South channel blockages    (1,269.44, 31.10) to (1,329.44, 449.30) and
                           (2,012.54, 32.76) to (2,072.54, 449.30)
=========================  ====================================================

The channel blockages are soft. Global placement leaves them empty, and
buffers may still be placed there.

1.3 Layers
----------

The block uses met1 to met5 as listed below. The chip may route nothing over
the block, because met1 to met4 carry its signals and met5 its power grid. The
LEF abstract blocks each occupied layer over the whole outline.

=====  ==================================================================
Layer  Use in the block
=====  ==================================================================
met1   Signals, supply rails
met2   Signals, pins on the north and south edges
met3   Signals, clock trees, pins on the west and east edges
met4   Signals, clock trees, vertical supply straps
met5   Horizontal supply straps, which are also the supply pins
=====  ==================================================================

2. Pins
=======

The pins are placed by edge so that each neighbour's bus arrives straight.
The ADC bus and rst_smp_n are on the west edge, with clk_smp on the centre
line of the logic band, where its clock mux and trunk start, and clk_scan
just south of clk_smp. The chirp
generator port is on the south edge, bunched at the west end of the span
west of u_coef_ram. The FFT link is on the east edge. The register ring,
clk_ring, rst_ring_n and the scan ports other than clk_scan are on the
north edge, east of the north SRAM row.

.. include:: integration_pins.rst

3. Clocks
=========

The three clocks are listed below with their insertion delay from the clock
pin to the registers. Each delay is the mean arrival of the registers named,
taken midway between early and late, at ss (1.60 V, 100 C) and ff (1.95 V,
-40 C). The func figures were measured on the final database of run r025
with extracted parasitics. The shift figures were measured after the clock
tree stage of run r023, whose route run r025 takes, on placement estimates
with the fitted wire values, since the final stage reports func alone.

=========  =========  ======  ===============================  ======  ======  ======
Clock      Period ns  Mode    Registers                        ss ns   ff ns   Run
=========  =========  ======  ===============================  ======  ======  ======
clk_smp    12.0       func    Nominal (registers at no         3.618   1.278   r025
                              offset)
clk_smp    12.0       func    chirp_launch, early tap          1.856   0.679   r025
clk_ring   50.0       func    All                              2.095   0.795   r025
clk_scan   40.0       shift   clk_smp registers                3.916   1.392   r023
clk_scan   40.0       shift   clk_ring registers               3.973   1.470   r023
=========  =========  ======  ===============================  ======  ======  ======

In run r025 the nominal clk_smp registers lie between 3.342 and 3.870 ns at
ss and between 1.173 and 1.361 ns at ff. The chirp_launch group holds the
chirp output registers, the clock of u_coef_ram and its read capture
registers. The other offset groups and their offsets are given in the skew
plan. Sign-off's clocks check passed in both modes in run r025, with every
port register inside its window of the mean arrival.

The clocks are related as below.

==================  ==============  ==================================================
Clocks              Relation        Timing inside the block
==================  ==============  ==================================================
clk_smp, clk_ring   Asynchronous    Crossings at most 12.0 ns, hold not checked
clk_scan, clk_smp   Exclusive       clk_scan is the only clock in shift, and it
                                    reaches the clk_smp registers through their mux
clk_scan, clk_ring  Exclusive       As for clk_smp, through delay that matches the
                                    clk_ring tree to the clk_smp tree at ss
==================  ==============  ==================================================

The chip must not time clk_smp against clk_ring. Every clock carries 0.36 ns
of setup and 0.05 ns of hold uncertainty inside the block, with a derate of
5% on cells and nets. The Liberty views include the block's insertion delays
in their arcs.

4. Port budgets
===============

Each port is given a share of its clock period outside the block (the input
or output delay of the constraints) and keeps the rest inside. A budget
counts either from the mean clock arrival at the block's registers or from
the clock pin. Only the chirp port is timed from the pin, because the chirp
generator's clock does not pass this block's tree, so its share inside the
block includes the insertion delay of the early tap. Every minimum input and
output delay is 0.0 ns. Inputs are driven by sky130_fd_sc_hd__buf_2 in the
constraints. Outputs are loaded with 10 fF, except the chirp outputs, which
are loaded with 30 fF.

4.1 Functional mode
-------------------

The budgets in mode func are given below in ns.

==================================================  ===  ========  ==========  =======  ======
Ports                                               Dir  Clock     Counts      Outside  Inside
                                                                   from
==================================================  ===  ========  ==========  =======  ======
adc_data[59:0], adc_valid                           in   clk_smp   Mean        5.4      6.6
fft_credit                                          in   clk_smp   Mean        4.8      7.2
fft_data[63:0], fft_valid                           out  clk_smp   Mean        4.8      7.2
chirp_ramp_start, chirp_profile[2:0]                in   clk_smp   Pin         7.8      4.2
chirp_wdata[31:0], chirp_addr[5:0], chirp_strobe    out  clk_smp   Pin         7.8      4.2
ring_in_data[7:0], ring_in_frame, scan_in[7]        in   clk_ring  Mean        25.0     25.0
ring_out_data[7:0], ring_out_frame, scan_out[7]     out  clk_ring  Mean        25.0     25.0
scan_in[6:0], scan_en, scan_mode                    in   clk_smp   Mean        6.0      6.0
scan_out[6:0]                                       out  clk_smp   Mean        6.0      6.0
==================================================  ===  ========  ==========  =======  ======

scan_en and scan_mode are held at 0 in this mode. The resets rst_smp_n and
rst_ring_n have no budget against a clock. Each is asynchronous, and its path
from the pin to the reset synchronizers is held to 12.0 ns with hold not
checked.

4.2 Shift mode
--------------

The budgets in mode shift are given below in ns. Every budget is half the
clk_scan period.

==================================================  ===  ========  ==========  =======  ======
Ports                                               Dir  Clock     Counts      Outside  Inside
                                                                   from
==================================================  ===  ========  ==========  =======  ======
adc_data[59:0], adc_valid, fft_credit               in   clk_scan  Mean        20.0     20.0
ring_in_data[7:0], ring_in_frame, scan_in[7:0]      in   clk_scan  Mean        20.0     20.0
fft_data[63:0], fft_valid                           out  clk_scan  Mean        20.0     20.0
ring_out_data[7:0], ring_out_frame, scan_out[7:0]   out  clk_scan  Mean        20.0     20.0
chirp_ramp_start, chirp_profile[2:0]                in   clk_scan  Pin         20.0     20.0
chirp_wdata[31:0], chirp_addr[5:0], chirp_strobe    out  clk_scan  Pin         20.0     20.0
==================================================  ===  ========  ==========  =======  ======

Every input may change at the clk_scan edge (minimum delay 0).
scan_mode, scan_en, rst_smp_n and rst_ring_n are held at 1 in this mode, and
clk_smp and clk_ring are not clocks (section 6).

5. Resets
=========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in its domain. Each reset is also
synchronized into the other domain, where it clears that side's handshake
registers. The resets are listed below.

==========  ========  ==========  ======================================================
Reset       Domain    Minimum     Effect of this reset alone
                      assertion
==========  ========  ==========  ======================================================
rst_smp_n   clk_smp   250 ns      All clk_smp logic, configuration included, goes to its
                                  reset state. ADC samples, ramp starts and credits are
                                  ignored, and ring accesses are answered with status
                                  0x03.
rst_ring_n  clk_ring  250 ns      The ring frame logic goes idle with ring_out_frame
                                  low. The clk_smp side keeps its configuration and
                                  goes on running.
==========  ========  ==========  ======================================================

250 ns is five clk_ring periods and more than 20 clk_smp periods. It covers
the release in both domains and the four-flop handshake, so that no handshake
toggle from before a reset is seen after it.

The resets may be asserted alone or together and released in either order. The
first byte of a ring request may be sampled at the third rising clk_ring edge
at which both resets are high, or later. The FFT link counts credits from zero
after rst_smp_n is released, so the range FFT receiver must be reset with
rst_smp_n and return its initial credits after the release.

The expected start-up is as follows.

1. Both resets are released.
2. The sine table is loaded over the ring while NCO_RUN is clear.
3. The FIR taps, IF_WORD, REF_SLOPE, the profile shifts and any initial
   coefficient sets are written.
4. CTRL is written with NCO_RUN and CORR_EN set.
5. Ramp starts begin.

6. Scan
=======

The block has full scan in eight chains, all shifted by clk_scan in mode
shift (scan_mode and scan_en high). Chains 0 to 6 hold the clk_smp flops and
chain 7 the clk_ring flops. The chains were stitched by the scan stage of run
r023, and the ECO stage (runs r024 and r025) moved the end of chain 0, as
below.

=====  ==============  =====  =======  ===========  ============
Chain  Domain          Flops  Lockup   Scan input   Scan output
                              latches
=====  ==============  =====  =======  ===========  ============
0      clk_smp         2,039  1        scan_in[0]   scan_out[0]
1      clk_smp         2,040  1        scan_in[1]   scan_out[1]
2      clk_smp         2,040  1        scan_in[2]   scan_out[2]
3      clk_smp         2,040  1        scan_in[3]   scan_out[3]
4      clk_smp         2,040  0        scan_in[4]   scan_out[4]
5      clk_smp         2,040  1        scan_in[5]   scan_out[5]
6      clk_smp         2,040  1        scan_in[6]   scan_out[6]
7      clk_ring        100    0        scan_in[7]   scan_out[7]
=====  ==============  =====  =======  ===========  ============

The chains hold 14,379 flops. A lockup latch (sky130_fd_sc_hd__dlxtn_1) is
placed where a chain steps from an earlier-clocked offset group to a later
one, and it is clocked from the launching flop's leaf. Each chain starts and
ends on a flop at the nominal insertion delay that feeds logic, so that no
chain starts or ends on a synchronizer's first stage, and the last flop has a
reset and takes no SRAM read data, so that every scan output is known after
reset. In the layout of run r025, chain 0 ends on u_sincos_table/lo_cos[5].
The clock gates take scan_en on their test enable, and the synchronized
resets are held inactive while scan_mode is high.

The tester drives and strobes the ports as below during shift. The shift
constraints state the same conditions.

======================================  =============================  ==========================================
Ports                                   Tester during shift            Shift-mode constraint
======================================  =============================  ==========================================
clk_scan                                Shift clock, 40 ns period      Clock clk_scan
scan_mode, scan_en                      Held high                      Case analysis 1
rst_smp_n, rst_ring_n                   Held high (inactive)           Case analysis 1: the reset synchronizers'
                                                                       flops are chain flops on the raw reset
scan_in[7:0]                            Shift data                     Half the period from the mean arrival
scan_out[7:0]                           Strobed                        Half the period from the mean arrival
adc_*, fft_credit, ring_in_*            Any value, changed at most     Half the period from the mean arrival
                                        once a period
fft_data, fft_valid, ring_out_*         Not strobed; may toggle        Half the period from the mean arrival
chirp_ramp_start, chirp_profile         Any value, changed at most     Half the period from the clk_scan pin
                                        once a period
chirp_wdata, chirp_addr, chirp_strobe   Not strobed; may toggle        Half the period from the clk_scan pin
clk_smp, clk_ring                       Any value; the muxes select    None (not clocks in shift)
                                        clk_scan
======================================  =============================  ==========================================

7. Supplies
===========

The block has one supply pair, VPWR and VGND. The SRAMs' vccd1 and vssd1 pins
are joined to them inside the block. The grid is built on the layers below.

=====  ==========  =========  ========  ==============================================
Layer  Direction   Width um   Pitch um  Shapes
=====  ==========  =========  ========  ==============================================
met1   Horizontal  0.48                 Rails along the standard cell rows
met4   Vertical    1.6        27.14     Straps
met5   Horizontal  1.6        27.2      Straps over the whole core, joined to the
                                        SRAMs' met4 supply rings, and the supply pins
=====  ==========  =========  ========  ==============================================

VPWR and VGND straps alternate on met5, 13.6 um apart. They end at the core
edges, 10.12 um inside the die's west and east edges, where the chip grid must
join them. The sign-off drop analysis feeds the grid at the points below,
0.8 um inside the ends of the straps that reach a core edge.

=====  ===========  ========================================================
Net    Feed points  Position
=====  ===========  ========================================================
VPWR   145          Both ends of 72 straps at y = 38.08 to 1,969.28 um, at
                    x = 10.92 and 2,774.84 um. The strap at y = 15.30 um is
                    fed at its east end only.
VGND   146          Both ends of 73 straps at y = 24.48 to 1,982.88 um, at
                    x = 10.92 and 2,774.84 um
=====  ===========  ========================================================

Two short VPWR pieces along the south edge (at y = 15.30 and 18.70 um) reach
neither core edge and are fed through met4 only. The flow writes the feed
points from the final database, and sign-off compares them with the
committed list.

The static IR drop limit below is the block's share of the chip's budget,
because the drops of the block and the chip grid add. It applies at the
workload's activity, with 8 mW for each SRAM.

=============================================  =============  ==========================
Figure                                         Limit          Run r025 (whole sign-off)
=============================================  =============  ==========================
Static IR drop, worst of VPWR and VGND         3%             0.38% (6.79 mV)
Block power                                                   155.7 mW
=============================================  =============  ==========================

The SRAMs' power and drop in these figures are estimates, since their views
are typical only.

8. Hand-off views
=================

``make handoff`` writes the views below into build/handoff/. All but the SDC
files and the skew plan come from the final database. The last column gives
what each is checked against.

=========  ============================  ===================================  ====================================
View       File                          Contents                             Checked by
=========  ============================  ===================================  ====================================
GDS        bolsena_dcr.gds               Layout with fill cells, with the     DRC and LVS of the sign-off command,
                                         cells' and SRAMs' GDS merged         which reads the same file
LEF        bolsena_dcr.lef               Abstract of the final database,      ``make check-views``: size and
                                         signal pins on met2 and met3,        pins against the final DEF
                                         supply pins on met5                  (passed in run r025)
Liberty    bolsena_dcr_ss_100C_1v60.lib  Timing model of mode func at each    ``make check-views``: every arc
           bolsena_dcr_ff_n40C_1v95.lib  corner, with propagated clocks and   within 25 ps of flat timing on the
                                         that corner's SPEF, without the      final database (run r025: 208 arcs
                                         chip's input drivers                 a corner within 19.8 ps)
Netlist    bolsena_dcr.v                 Final netlist with scan and clock    Scan shift through every chain and
                                         trees, without supplies and without  the four-state reset check
                                         fill, decap and tap cells            (``make check-scan-shift``,
                                                                              ``make check-fourstate``)
SPEF       bolsena_dcr_max.spef          Parasitics of the final database,    Read by the routed clock check
           bolsena_dcr_min.spef          maximum RC for ss, minimum RC for    (``make check-clock-route``)
                                         ff
SDC        func.sdc, shift.sdc           Constraints of each mode             The sign-off command's modes, which
                                                                              read the same files
Skew plan  skew_plan.json                Offset groups, members and offsets   Arrivals after the tree and after
                                         at both corners                      routing (``make check-clock-cts``,
                                                                              ``make check-clock-route``)
=========  ============================  ===================================  ====================================

The reasons for each offset and the post-route comparison are in the skew
plan document. Both SDC files source /opt/signoff/sdc.tcl, which provides
at_mean_arrival, and they refer budgets to the clock pin of one of the
block's registers. They can be read only where the sign-off command is
installed, and only with the block's netlist.

The SRAMs have a Liberty view at tt, 1.8 V, 25 C only, which every corner
reads with a 10% derate (0.90 early, 1.10 late). Every figure on a path that
starts or ends at an SRAM pin, at ss and at ff, is therefore an estimate. This
covers the SRAM read and write slacks of every run, the history_read and
table_read entries of the skew plan, and any arc of the block's Liberty views
that passes an SRAM.
