# ------------------------------------------------------------------
# groute.tcl : global route, antennas and repair on its parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage 4_1_cts.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $flow_dir/reports

# ==================================================================
# Clock rules
# ==================================================================

# The stock tree builder's non-default rules stopped global routing with
# GRT-0183 (heap underflow) during antenna repair (run r009); any such
# rule is taken off first.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}


# ==================================================================
# Capacity
# ==================================================================

# met1 and met2 lose much of their capacity to pin access and the
# rails, so their global capacity is cut to match, which lets detailed
# routing converge sooner. The cuts are set here, after placement,
# because the placer would inflate cells for them.
foreach {layer adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ==================================================================
# Diodes at the SRAM inputs
# ==================================================================

# After three repair rounds on the routed wires, two nets into SRAM data
# pins stayed over the met4 rule (run r009), on the wire at the macro.
# Each driven input pin of an SRAM gets a diode beside it, just outside
# the halo, before any wire is laid. Tied inputs of the unused port need
# none.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set tied 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] && [string match *conb* [[[$load getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set step [um [expr {$macro_halo + 2.0}]]
        set edges [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
                        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
                        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
                        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
        set best {}
        foreach {distance point} $edges {
            if {$best eq "" || $distance < $best} {
                set best     $distance
                set location $point
            }
        }
        set diode [odb::dbInst_create $block $diode_master "[$inst getName]_diode_[[$iterm getMTerm] getName]"]
        [$diode findITerm DIODE] connect $net
        $diode setLocation {*}$location
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
puts "SRAM input diodes: $diodes"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect
step_done "SRAM input diodes"

# ==================================================================
# Global route
# ==================================================================

pin_access
global_route -congestion_iterations $groute_iterations \
    -congestion_report_file $flow_dir/reports/5_1_congestion_first.rpt -verbose
step_done "first global route"

# ==================================================================
# Repair on global-route parasitics
# ==================================================================

# The incremental route after slew and capacitance repair takes its
# changes with one pass of the router and may leave tiles over capacity
# beside the new and moved cells; without congestion allowed the router
# stops the stage there (GRT-0232). That route serves the parasitics of
# the timing repair alone, and the route from scratch after the timing
# repair clears what it leaves.
estimate_parasitics -global_routing
repair_design -max_utilization $repair_utilization -slew_margin $slew_margin -cap_margin $cap_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -verbose
step_done "electrical repair"

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $repair_utilization
mend_hold $hold_delay_cell $hold_margin $hold_setup_cost $hold_mend_rounds global_routing

# The timing repair's changes are routed from scratch. An incremental
# route can leave overflow beside the new buffers that its rip-up rounds
# do not clear, and antenna repair's own incremental routes then spend
# their rip-up rounds on it. Antenna repair starts from routes without
# overflow, so this route stops the stage if any remains.
detailed_placement
global_route -congestion_iterations $groute_iterations \
    -congestion_report_file $flow_dir/reports/5_1_congestion_repair.rpt -verbose
step_done "timing repair"

# ==================================================================
# Antennas
# ==================================================================

# The margin makes the repair protect nets that the router lengthens
# later, which check_antennas alone would pass here.
set guards [guard_ties]
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
release_ties $guards
check_placement -verbose
global_connect
step_done "antenna repair"

# ==================================================================
# Final global route
# ==================================================================

# The upper clock nets (roots, levels, trunks) take double width and
# spacing for the final route. On the default rule the root net across
# the band took 0.33 ns of wire at ss, its guides partly on met1 and met2;
# with the rule the nominal insertion fell from 3.985 to 3.667 ns and the
# spread from 0.839 to 0.526 ns on global-route parasitics (run r012,
# probe). Given before antenna repair, the rule stopped its incremental
# route with GRT-0183 (heap underflow) on a level-0 net, so the repairs
# route on the default rule and the rule comes in for the route from
# scratch.
create_ndr -name clock_wide -width *2 -spacing *2
set wide_nets 0
foreach net [$block getNets] {
    if {[regexp {^clk_(smp|ring|scan)_(root|level\d+_\d+|.*trunk\d+)_clk$} [$net getName]]} {
        assign_ndr -ndr clock_wide -net [$net getName]
        incr wide_nets
    }
}
puts "Clock nets on the wide rule: $wide_nets"

# Antenna repair's incremental routes can leave tiles over capacity.
# The design is routed again from scratch, and this route stops the
# stage if overflow remains.
global_route -congestion_iterations $groute_iterations \
    -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -verbose
check_antennas -report_file $flow_dir/reports/5_1_antennas.rpt
step_done "final global route"

# ==================================================================
# Report
# ==================================================================

estimate_parasitics -global_routing
set report_stage 5_1_groute
source [file join [file dirname [info script]] stage_report.tcl]

save_stage 5_1_groute.odb
