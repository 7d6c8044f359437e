# ------------------------------------------------------------------
# settings.tcl : floorplan, placement and scan settings by stage
# ------------------------------------------------------------------

# ==================================================================
# Floorplan
# ==================================================================

set core_utilization     0.45
set core_aspect_ratio    1.4
set core_margin          10.0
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
set macro_rows {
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

# ==================================================================
# Scan
# ==================================================================

set scan_chains_smp      7
set scan_chains_ring     1
set scan_balance         0.10
