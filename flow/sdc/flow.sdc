# ------------------------------------------------------------------
# flow.sdc : implementation constraints, functional and shift together
# ------------------------------------------------------------------

set ::scan_free 1
source [file join [file dirname [info script]] func.sdc]

# ==================================================================
# Scan clock
# ==================================================================

create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.36 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_scan]
}

# clk_scan and the functional clocks share the tree behind the clock
# muxes but never run together.
set_clock_groups -physically_exclusive -group clk_scan -group {clk_smp clk_ring}

# ==================================================================
# Scan ports
# ==================================================================

set scan_mean   [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay  {*}$scan_mean -max 20.0 -add_delay $scan_inputs
set_input_delay  {*}$scan_mean -min 0.0  -add_delay $scan_inputs
set_output_delay {*}$scan_mean -max 20.0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$scan_mean -min 0.0  -add_delay [get_ports {scan_out[*]}]

# scan_mode and scan_en hold one value in each mode (0 in func, 1 in
# shift) and change only between modes, so no timed path starts at them.
# Left free and timed, they made every reset and scan enable pin of the
# design a failing endpoint for repair (run r005). The sign-off modes
# hold them by case analysis instead.
set_false_path -from [get_ports {scan_mode scan_en}]
