# ------------------------------------------------------------------
# settings.tcl : flow settings by stage
# ------------------------------------------------------------------

# ==================================================================
# Floorplan
# ==================================================================

# Outline fixed at RTL freeze, in um (specification, section 12)
set die_size             {2785.76 1996.48}
set core_origin          {10.12 10.88}
set core_size            {2765.52 1974.72}
set site_width           0.46
set row_height           2.72

# ==================================================================
# Macros
# ==================================================================

# Offsets in um from the core edges; spacing between macros in a row
set macro_edge_offset    20.0
set macro_spacing        60.0
set macro_halo           4.0

# Top edges of the SRAMs sit this far above a line of the 6.9 um
# grid, where columns of these macros have routed.
set macro_grid           6.9
set macro_grid_offset    0.8

# Instance patterns and orientations, west to east in each row.
# Each macro turns its port 0 edge to the logic band and its left-edge
# pins (clock, control, upper address) to a channel.
set macro_rows           {
    north {
        {*u_table_ram/u_macro   MY}
        {*u_hist_ram0/u_macro   R0}
        {*u_hist_ram1/u_macro   R0}
    }
    south {
        {*u_coef_ram/u_macro    MX}
        {*u_hist_ram2/u_macro   MX}
        {*u_hist_ram3/u_macro   MX}
    }
}

# ==================================================================
# Pins
# ==================================================================

set pin_layer_horizontal met3
set pin_layer_vertical   met2
set pin_clock_window     40.0
# 44 chirp pins at a 4 um pitch on met2
set chirp_pin_span       180.0

# ==================================================================
# Power grid
# ==================================================================

set supply_layer         met5
set rail_width           0.48
set strap_width          1.6
set strap_pitch_met4     27.14
set strap_pitch_met5     27.2

# ==================================================================
# Placement and routing
# ==================================================================

set min_routing_layer    met1
set max_routing_layer    met4
set place_density        0.50
set fanout_group         32
set fanout_buffer        sky130_fd_sc_hd__buf_4

# Probe cells carry metal on every layer, lpflow cells serve power domains
set dont_use_cells       {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set tap_distance         14
set port_buffer          sky130_fd_sc_hd__buf_4

# Setup repair in placement and after the tree
set repair_utilization   70
# Slew and capacitance repair keeps this share (%) below the limits, for
# the wire that routing adds to each estimate
set slew_margin          20
set cap_margin           20
set setup_margin         0.0
set port_register_buffer sky130_fd_sc_hd__buf_8

# ==================================================================
# Scan
# ==================================================================

set scan_chains_smp      7
set scan_chains_ring     1
set scan_balance         0.10

# ==================================================================
# Clock tree
# ==================================================================

set min_clock_layer      met3
set clock_pin_names      {CLK GATE GATE_N clk0}
set clock_trunk_buffer   sky130_fd_sc_hd__clkbuf_16
set clock_level_buffer   sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffer    sky130_fd_sc_hd__clkbuf_16
set clock_gate_cell      sky130_fd_sc_hd__sdlclkp_4
set clock_port_buffer    sky130_fd_sc_hd__clkbuf_8
set clock_mux_cell       sky130_fd_sc_hd__mux2_8

# The trunk serves the taps of early groups and, with root_at_mux 0,
# the main tree. At ss a clkbuf_16 takes about 0.61 ns over 1,400 um of
# met3 (placement estimates), so the trunk is one stage to the centre.
set trunk_spacing        1500.0
# At tt a clkbuf_16 gives 150 ps of slew at about 0.13 pF, which 18
# registers and their wire stay under. A clock gate cell drives at most
# three leaves (specification, section 12).
set leaf_size            18
set gate_fanout          3
# Largest width plus height of a leaf's registers and of a gate cell's
# leaves, um: without them a leaf over 726 um and a gate over 589 um came
# 0.6 ns late. At 120 and 200 um the leaves rose from 787 to 968 and
# nominal by 0.2 ns; 160 and 300 um give 863 (run r012, probes).
set leaf_diameter        160
set gate_diameter        300
# Fanout of each distribution level, from the gates up (the last entry
# serves any further level), and of the root. Each level costs at least
# 0.3 ns at ss before its load, so wide levels win: fanouts of 4 gave
# four levels and 4.77 ns, 10 and 6 two levels and 3.79 ns (run r012).
# With 10 and 4 the root drives eight level-1 buffers over about 710 um
# each instead of five over 1,035 um, and with the root net's buffers on
# the band's centre line the root net runs straight: 3.649 ns nominal and
# 0.500 ns spread on repaired global routes, against 3.747 and 0.630 ns
# (run r017, section 7).
set level_fanout         {10 4}
set root_fanout          8
# The root beside the mux, driving the first level along the band's
# centre line; a trunk to a root at the centre cost 0.6 ns more
set root_at_mux          1
set level_on_axis        1

# Skew groups, with delay cells from coarse to fine. At ss a clkdlybuf4s50
# stage adds about 1.2 ns and a clkbuf_4 about 0.2 ns, so a group lands
# within 0.1 ns of its target.
set clock_delay_cells    {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_4}
set skew_offset_limit    2.0
set arrival_tolerance    0.15
set delay_stage_limit    12

# Insertion limits of early groups at ss, ns
set tap_insertion_limit  {chirp_launch 2.1}

# Hold repair. The average placed cell is about the size of a hold
# buffer, so the count limit stands for the 8% area budget.
set hold_margin          0.1
set hold_buffer_percent  8

# Delay cells for the endpoints that repair leaves. One costs about
# 1.05 ns at ss, and the chirp_launch group launches up to 3.2 ns ahead
# of nominal at ss, so up to four rounds are allowed.
set hold_delay_cell      sky130_fd_sc_hd__dlygate4sd3_1
set hold_setup_cost      1.3
set hold_mend_rounds     4

# ==================================================================
# Global route
# ==================================================================

set groute_adjustments   {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set groute_iterations    50
set antenna_diode        sky130_fd_sc_hd__diode_2
set antenna_iterations   5
set antenna_ratio_margin 30

# ==================================================================
# Detailed route and fill
# ==================================================================

# Each round routes the whole block again, over an hour in runs r017 and
# r020, and a run from a clean checkout with one round would not end
# inside a working day, so the route stage takes none
set antenna_route_rounds 0
# Nets within this share of the limit get diodes as well: u_irls/u_pass
# unit_q[92] stayed 26% over after three rounds without it (run r009)
set antenna_route_margin 10

# The ECO session's global router knows only the nets that it routes, not
# the wires of the rest, so its overflow says little. Its rip-up rounds on
# the patch ran over 12 minutes without end (run r015), so they are cut to
# a few and the patch's guides are taken as they stand. Detailed routing
# resolves the rest against the real wires.
set eco_groute_args      {-congestion_iterations 5 -allow_congestion -verbose}
# The session's global router counts the loaded guides of every other net
# as used tracks, so near full routing cells it sent changed nets far
# round (run r024: u_ring/u_regs/_1173_, two pins 133 um apart in one row,
# guided over 455 um upward; 29 changed nets left their pins' box by more
# than two routing cells). A changed net whose guides leave its pins' box
# by more than eco_guide_reach routing cells is guided along a single-trunk
# tree through its pins' routing cells, the trunk three routing cells wide,
# on every layer that the router takes, and the detailed router finds its
# path there against the real wires.
set eco_guide_reach      2
set eco_guide_layers     {li1 met1 met2 met3 met4}
# One round left 15 nets on run r023's route (run r024), so two follow
set eco_antenna_rounds   2
# Iterations of an ECO's detailed route. Run r025's first ECO route left
# one met2 short from its 36th iteration to its 64th, the last, at up to
# five minutes an iteration; what the router leaves after 40 goes to the
# cleanup rounds, which route again the nets of the violations that it
# leaves.
set eco_route_end_iter   40
set eco_cleanup_rounds   2

# Hold margin of the repair on the routed database, whose extracted
# parasitics leave less to guess than the estimates of earlier stages
set eco_hold_margin      0.05
# A hold miss there is tens of ps, so the delay cell is the smallest one
set eco_hold_cell        sky130_fd_sc_hd__dlygate4sd1_1
set eco_hold_setup_cost  0.8
# Setup margin of the same repair, for the estimated wires of its changes
set eco_setup_margin     0.05

# Registers outside the skew groups must lie within the specification's
# spread at ss. Early leaves are brought that far, less a margin for the
# wires of their new stages, behind the latest register.
set clock_spread_limit   0.6
set eco_spread_margin    0.05
set fill_cells           {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Extraction rules of the kit, about 11% either side of nominal
set rcx_rules_max        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules_min        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
