# ------------------------------------------------------------------
# func.sdc : functional mode constraints
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_smp  -period 12.0 [get_ports clk_smp]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.36 [get_clocks {clk_smp clk_ring}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_smp clk_ring}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==================================================================
# Mode
# ==================================================================

# The flow leaves the scan controls free so that repair also sees the
# shift paths (flow.sdc sets scan_free).
if {![info exists ::scan_free] || !$::scan_free} {
    # Functional clocks through the muxes, scan flops on their D inputs
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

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
# Ports on clk_smp
# ==================================================================

set smp_mean [at_mean_arrival clk_smp]

# ADC bus, west
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$smp_mean -max 5.4 $adc_inputs
set_input_delay {*}$smp_mean -min 0.0 $adc_inputs

# Range FFT credit link, east
set fft_inputs  [get_ports fft_credit]
set fft_outputs [get_ports {fft_data[*] fft_valid}]
set_input_delay  {*}$smp_mean -max 4.8 $fft_inputs
set_input_delay  {*}$smp_mean -min 0.0 $fft_inputs
set_output_delay {*}$smp_mean -max 4.8 $fft_outputs
set_output_delay {*}$smp_mean -min 0.0 $fft_outputs

# Chirp generator, south. Its clock is apart from this tree, so the
# budget counts from the clock pin.
set chirp_inputs  [get_ports {chirp_ramp_start chirp_profile[*]}]
set chirp_outputs [get_ports {chirp_wdata[*] chirp_addr[*] chirp_strobe}]
set_input_delay  -clock clk_smp -max 7.8 $chirp_inputs
set_input_delay  -clock clk_smp -min 0.0 $chirp_inputs
set_output_delay -clock clk_smp -max 7.8 $chirp_outputs
set_output_delay -clock clk_smp -min 0.0 $chirp_outputs

# Scan ports of chains 0 to 6, idle in this mode
set scan_smp_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_smp_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$smp_mean -max 6.0 [concat $scan_smp_inputs [get_ports {scan_en scan_mode}]]
set_input_delay  {*}$smp_mean -min 0.0 [concat $scan_smp_inputs [get_ports {scan_en scan_mode}]]
set_output_delay {*}$smp_mean -max 6.0 $scan_smp_outputs
set_output_delay {*}$smp_mean -min 0.0 $scan_smp_outputs

# ==================================================================
# Ports on clk_ring
# ==================================================================

set ring_mean [at_mean_arrival clk_ring]

# Register ring, north
set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame scan_in[7]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[7]}]
set_input_delay  {*}$ring_mean -max 25.0 $ring_inputs
set_input_delay  {*}$ring_mean -min 0.0  $ring_inputs
set_output_delay {*}$ring_mean -max 25.0 $ring_outputs
set_output_delay {*}$ring_mean -min 0.0  $ring_outputs

# ==================================================================
# Crossings and resets
# ==================================================================

# clk_smp and clk_ring are asynchronous. Every crossing is a held word
# behind a toggle synchronizer, or a reset synchronizer, so its delay
# is bounded to one clk_smp period and hold is not checked.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_smp]  -to [get_clocks clk_ring]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp]  -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]

# Both resets assert asynchronously and release through a reset
# synchronizer in each domain, so their delay is bounded the same way.
set reset_inputs [get_ports {rst_smp_n rst_ring_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
