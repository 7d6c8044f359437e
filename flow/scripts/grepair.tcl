# ------------------------------------------------------------------
# grepair.tcl : repair on the final global routes
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 5_1_groute.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The global-route stage repairs on routes of the default rule, and the
# wide clock rule comes in only for its final route. The clock arrivals
# and the detours of that route differ (run r013: a 469 fF net on a
# scan flop's output gave 3.6 ns of slew), so the repairs run once more
# on its parasitics.
estimate_parasitics -global_routing

# ==================================================================
# Slew and capacitance
# ==================================================================

set before [masters]
global_route -start_incremental
repair_design -max_utilization $repair_utilization -slew_margin $slew_margin -cap_margin $cap_margin

set locked [lock_unchanged $before]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental
unlock $locked

# ==================================================================
# Setup and hold
# ==================================================================

# Setup and hold repair run with the incremental router idle, and the
# router takes their changes in one incremental route afterwards. With
# the router active, setup repair stopped on a wrapped edge usage
# (GRT-0228, usage 65535, run r023).
estimate_parasitics -global_routing
set before [masters]
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization

# Registers of failing output paths
# Setup repair left port registers that drive a long wire into the
# port's buffer chain (chirp_addr[2]: 98 fF at 0.72 ns of slew on Q, run
# r020). Each gets a buffer beside it for every load but its scan
# successor. insert_buffer ignores -location for a single load, so the
# buffer is moved to the register before legalisation.
set port_buffers 0
foreach port [get_ports -filter "direction==output"] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack >= $setup_margin} {
        continue
    }
    set net [get_nets [get_full_name $port]]
    set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    while {[string match sky130_fd_sc_hd__buf_* [get_property $cell ref_name]]} {
        set net  [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
        set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    }
    set register [sta::sta_to_db_inst $cell]
    if {![[$register getMaster] isSequential]} {
        continue
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] ne "SCD"} {
            lappend loads $pin
        }
    }
    set q_net    [sta::sta_to_db_net $net]
    incr port_buffers
    insert_buffer -buffer_cell $port_register_buffer -net [get_full_name $net] -load_pins $loads \
        -buffer_name port_register_buf$port_buffers -net_name port_register_net$port_buffers
    lassign [$register getLocation] x y
    foreach iterm [$q_net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq [[ord::get_db] findMaster $port_register_buffer] && [$iterm isInputSignal]} {
            $inst setLocation $x $y
        }
    }
    puts [format "port register buffer: %s, %s slack %.3f ns" [get_full_name $cell] [get_full_name $port] $slack]
}
estimate_parasitics -global_routing

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $repair_utilization
mend_hold $hold_delay_cell $hold_margin $hold_setup_cost $hold_mend_rounds global_routing

global_route -start_incremental
set locked [lock_unchanged $before]
detailed_placement
global_route -end_incremental
unlock $locked

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
        puts "no guides: [$net getName]"
        incr unrouted
    }
}
if {$unrouted} {
    error "grepair: $unrouted nets without guides after the incremental route"
}

# ==================================================================
# Antennas
# ==================================================================

# The global-route stage repairs antennas before its final route, which
# left 490 nets over the ratios, and the detailed route then took three
# repair rounds of 40 to 80 minutes (run r013). The repair runs again on
# the final routes, with every placed cell locked, so that only diodes
# move and no sink of a wide-rule clock net leaves its guides. Run ahead
# of the repairs, it left their incremental route congested (GRT-0116)
# or their parasitics invalid (EST-0104), so it comes last.
set locked [lock_unchanged [masters]]
set guards [guard_ties]
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
release_ties $guards
unlock $locked

check_placement -verbose
global_connect

check_antennas -report_file $flow_dir/reports/5_1_grepair_antennas.rpt

# ==================================================================
# Report
# ==================================================================

estimate_parasitics -global_routing
set report_stage 5_1_grepair
source [file join [file dirname [info script]] stage_report.tcl]

save_stage 5_1_grepair.odb
