# ------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

set_clock_uncertainty -setup 0.36 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==================================================================
# Mode
# ==================================================================

# clk_scan through both clock muxes, scan flops on their SI inputs
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive through shift (integration
# notes, scan), because the reset synchronizers' flops are chain flops
# that take the raw reset and a reset during shift would clear the
# chain. In scan_mode the synchronized resets are held inactive as well.
set_case_analysis 1 [get_ports rst_smp_n]
set_case_analysis 1 [get_ports rst_ring_n]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, which every corner uses
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ==================================================================
# Drivers, loads and SRAM pins
# ==================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {chirp_wdata[*] chirp_addr[*] chirp_strobe}]

# The SRAM views limit address and mask pins to 0.04 ns, the end of
# their tables, which no cell meets. Sign-off holds those pins to this
# limit instead, the cells' own. The flow's copies of the views hold
# them to 0.5 ns.
set_max_transition 1.5 [current_design]

# ==================================================================
# Ports on clk_scan
# ==================================================================

set scan_mean [at_mean_arrival clk_scan]

# Every port at half the period from the mean arrival, the clock ports,
# the held resets and the chirp port aside
set shift_inputs  [get_ports -filter "direction == input" {adc_* fft_* ring_* scan_*}]
set shift_outputs [get_ports -filter "direction == output" {fft_* ring_* scan_*}]
set_input_delay  {*}$scan_mean -max 20.0 $shift_inputs
set_input_delay  {*}$scan_mean -min 0.0  $shift_inputs
set_output_delay {*}$scan_mean -max 20.0 $shift_outputs
set_output_delay {*}$scan_mean -min 0.0  $shift_outputs

# The chirp port stays timed from the clock pin, as in func, because
# its registers hang on the early tap.
set chirp_inputs  [get_ports -filter "direction == input" chirp_*]
set chirp_outputs [get_ports -filter "direction == output" chirp_*]
set_input_delay  -clock clk_scan -max 20.0 $chirp_inputs
set_input_delay  -clock clk_scan -min 0.0  $chirp_inputs
set_output_delay -clock clk_scan -max 20.0 $chirp_outputs
set_output_delay -clock clk_scan -min 0.0  $chirp_outputs
