# ------------------------------------------------------------------
# cts.tcl : clock trunk, early taps, trees and skew groups
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
package require json

# The trees are built under the functional constraints. With clk_scan
# defined as well, the builder can reach the functional trees through
# the clock muxes and claim them for the scan clock.
read_timing_views
read_db $flow_dir/3_3_place.odb
read_sdc $project_root/flow/sdc/func.sdc
source $platform_dir/setRC.tcl
foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
}

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Instance by its database name. A plan written from timing reports
# gives bus bits without the escapes that the database keeps.
proc find_instance {name} {
    set block [ord::get_db_block]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "skew plan: no instance $name"
    }
    return $inst
}

proc clock_iterm {inst} {
    global clock_pin_names
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $clock_pin_names && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock pin"
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_buffer {inst} {
    return [regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]
}

# Flops and latches, by their clock pin; clock gates and the builder's
# dummy loads are none
proc is_register {inst} {
    global clock_pin_names
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *dlclkp* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $clock_pin_names} {
            return 1
        }
    }
    return 0
}

proc add_buffer {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    $output setSigType CLOCK
    return $inst
}

# A buffer at the start, then one every trunk_spacing or less to the
# end. Returns the net at the far end.
proc add_trunk {name from_x from_y to_x to_y input} {
    global trunk_spacing clock_trunk_buffer
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {int(ceil($length / $trunk_spacing))}]
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set fraction [expr {$stages ? $stage / double($stages) : 0.0}]
        set x [expr {$from_x + ($to_x - $from_x) * $fraction}]
        set y [expr {$from_y + ($to_y - $from_y) * $fraction}]
        set output [odb::dbNet_create [ord::get_db_block] ${name}_trunk$stage]
        add_buffer $clock_trunk_buffer ${name}_trunk$stage $x $y $input $output
        set input $output
    }
    puts [format "Trunk %-20s %d buffers over %5.0f um to (%.0f, %.0f)" $name [expr {$stages + 1}] $length $to_x $to_y]
    return $input
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [dbu $x] [dbu $y]]
}

# Sinks in groups of at most size, in columns by x and then by y
proc cluster_sinks {iterms size} {
    set located {}
    foreach iterm $iterms {
        lappend located [list {*}[pin_location $iterm] $iterm]
    }
    set count   [llength $located]
    set columns [expr {int(ceil(sqrt(ceil(double($count) / $size))))}]
    set located [lsort -real -index 0 $located]
    set clusters {}
    for {set column 0} {$column < $columns} {incr column} {
        set strip [lrange $located [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
        set strip [lsort -real -index 1 $strip]
        for {set start 0} {$start < [llength $strip]} {incr start $size} {
            set cluster {}
            foreach entry [lrange $strip $start [expr {$start + $size - 1}]] {
                lappend cluster [lindex $entry 2]
            }
            lappend clusters $cluster
        }
    }
    return $clusters
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Nets of a tree that drive registers, found through buffers only, so
# that nothing is hung behind a clock gate
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set drives_register 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                # The builder's dummy loads drive nothing
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[is_register $inst]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc nearest_leaf {leaves x y} {
    set best {}
    foreach net $leaves {
        lassign [pin_location [$net getFirstOutput]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Registers behind a net, through buffers and clock gates
proc tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend sinks $iterm
            } elseif {![[$inst getMaster] isBlock]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# Clock arrival in ns at each corner, midway between early and late,
# as the sign-off measures it
proc arrival {iterm {clock clk_smp}} {
    set pin     [sta_pin $iterm]
    set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $corners $clock]} {
        error "no $clock arrival at [sta::get_full_name $pin]"
    }
    return [dict map {corner seconds} [dict get $corners $clock] {expr {$seconds * 1e9}}]
}

proc arrival_summary {iterms corner {clock clk_smp}} {
    sta::worst_slack_cmd max
    set values {}
    foreach iterm $iterms {
        lappend values [dict get [arrival $iterm $clock] $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc mean_arrival {iterms corner} {
    return [lindex [arrival_summary $iterms $corner] 0]
}

# ==================================================================
# Skew plan
# ==================================================================

set channel [open $flow_dir/skew_plan.json]
set plan    [json::json2dict [read $channel]]
close $channel

set mux      [find_instance u_clk_mux_smp/u_mux]
set root_net [[$mux findITerm X] getNet]
lassign [pin_location [$mux findITerm X]] mux_x mux_y

set members [dict create]
set planned [dict create]
foreach group [dict get $plan groups] {
    set name      [dict get $group name]
    set direction [dict get $group direction]
    if {$direction ni {early late}} {
        error "skew plan: $name has direction $direction"
    }
    foreach corner {ss ff} {
        set offset [dict get $group offset_${corner}_ns]
        if {abs($offset) > $skew_offset_limit} {
            error "skew plan: $name offset $offset ns at $corner beyond $skew_offset_limit ns"
        }
    }
    if {![llength [dict get $group members]]} {
        error "skew plan: $name has no members"
    }
    foreach member [dict get $group members] {
        set iterm [clock_iterm [find_instance $member]]
        # A member behind a clock gate would lose its gating on a tap
        if {[$iterm getNet] ne $root_net} {
            error "skew plan: $member is clocked by [[$iterm getNet] getName], not [$root_net getName]"
        }
        dict lappend members $name $iterm
    }
    dict set planned $name $group
    puts [format "Group %-16s %-5s %5.2f ns at ss %5.2f ns at ff, %d members" $name $direction \
              [dict get $group offset_ss_ns] [dict get $group offset_ff_ns] [llength [dict get $members $name]]]
}
set scheduled [concat {*}[dict values $members]]

# ==================================================================
# Taps off the root
# ==================================================================

# The builder would put the SRAMs on a macro tree of their own, ahead of
# the flops. They are taken off here and hung on the register tree once
# it stands. Early members wait on their taps, undriven, so that the
# main tree is neither balanced against them nor given their nets.
set sram_pins {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] && $iterm ni $scheduled} {
        lappend sram_pins $iterm
        $iterm disconnect
    }
}

set early_nets [dict create]
dict for {name group} $planned {
    if {[dict get $group direction] eq "early"} {
        set net [odb::dbNet_create $block clk_smp_${name}]
        $net setSigType CLOCK
        foreach iterm [dict get $members $name] {
            $iterm disconnect
            $iterm connect $net
        }
        dict set early_nets $name $net
    }
}

# ==================================================================
# Main trunk
# ==================================================================

# From the mux to the centre of the logic band between the SRAM rows
set core      [$block getCoreArea]
set band_low  [dbu [$core yMin]]
set band_high [dbu [$core yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] > [$core yCenter]} {
            set band_high [expr {min($band_high, [dbu [$box yMin]])}]
        } else {
            set band_low [expr {max($band_low, [dbu [$box yMax]])}]
        }
    }
}
set centre_x [dbu [$core xCenter]]
set centre_y [expr {($band_low + $band_high) / 2.0}]

set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set main_net [add_trunk clk_smp_main $mux_x $mux_y $centre_x $centre_y $root_net]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $main_net
}

# ==================================================================
# Clock gates
# ==================================================================

# Each gate moves to the centroid of its registers, so that its tree
# starts where the register tree does. Left where placement put them,
# the estimator and FIR gates sat up to 540 um off their registers, and
# the builder delayed the whole register tree by 0.9 ns to match.
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
        lassign [centroid $sinks] gate_x gate_y
        $inst setLocation [um $gate_x] [um $gate_y]
        puts [format "Gate %-24s to (%.0f, %.0f) for %d registers" [$inst getName] $gate_x $gate_y [llength $sinks]]
    }
}

# ==================================================================
# Main trees
# ==================================================================

# clk_smp from the trunk end with its gated branches, and clk_ring. The
# builder runs once: a second run in one session stops with CTS-0065.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $cluster_diameter

# The builder hangs a few registers on upper levels of a tree, where
# they arrive up to 0.5 ns ahead of the others. Each moves to the
# nearest leaf of its own tree.
set trees [list $main_net]
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend trees [[$inst findITerm GCLK] getNet]
    }
}
foreach tree $trees {
    set leaves {}
    set mixed  {}
    foreach net [leaf_nets $tree] {
        set drives_buffer 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
                set drives_buffer 1
            }
        }
        lappend [expr {$drives_buffer ? "mixed" : "leaves"}] $net
    }
    foreach net $mixed {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                set leaf [nearest_leaf $leaves {*}[pin_location $iterm]]
                $iterm disconnect
                $iterm connect $leaf
                puts "[[$iterm getInst] getName] from [$net getName] to [$leaf getName]"
            }
        }
    }
}

# Each SRAM hangs on the leaf nearest its clock pin
set leaves [leaf_nets $main_net]
foreach iterm $sram_pins {
    set leaf [nearest_leaf $leaves {*}[pin_location $iterm]]
    $iterm connect $leaf
    puts "[[$iterm getInst] getName] on [$leaf getName]"
}

# ==================================================================
# Early trees
# ==================================================================

# A trunk from beside the mux to the group's centroid, whose first
# buffer is the tap, then one leaf buffer for each cluster of sinks
set taps [dict create]
dict for {name net} $early_nets {
    set sinks [dict get $members $name]
    lassign [centroid $sinks] group_x group_y
    set trunk_net [add_trunk clk_smp_$name $mux_x $mux_y $group_x $group_y $root_net]
    dict set taps $name [$block findInst clk_smp_${name}_trunk0]

    set index 0
    foreach cluster [cluster_sinks $sinks $tap_cluster_size] {
        set leaf_net [odb::dbNet_create $block clk_smp_${name}_leaf$index]
        add_buffer $clock_tap_buffer clk_smp_${name}_leaf$index {*}[centroid $cluster] $trunk_net $leaf_net
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        incr index
    }
    odb::dbNet_destroy $net
    puts "Early tree $name: [llength $sinks] sinks on $index leaves"
}

# ==================================================================
# Lockup latches
# ==================================================================

# Each lockup takes the clock of the register that launches into it, so
# that it holds the bit until that register's own falling edge. The
# builder hung them on the register tree like any other sink.
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
        continue
    }
    set launcher [[[$inst findITerm D] getNet] getFirstOutput]
    while {$launcher ne "NULL" && [is_buffer [$launcher getInst]]} {
        set launcher [[[[$launcher getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$launcher eq "NULL" || ![is_register [$launcher getInst]]} {
        error "lockup [$inst getName] is not driven by a register"
    }
    set gate [$inst findITerm GATE_N]
    $gate disconnect
    $gate connect [[clock_iterm [$launcher getInst]] getNet]
    puts "[$inst getName] on [[$gate getNet] getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==================================================================
# Nominal insertion
# ==================================================================

set nominal {}
foreach iterm [tree_sinks $main_net] {
    if {$iterm ni $scheduled} {
        lappend nominal $iterm
    }
}
set nominal_ss [mean_arrival $nominal ss]
puts [format "Nominal       %.3f ns at ss, %d registers" $nominal_ss [llength $nominal]]

# ==================================================================
# Offsets
# ==================================================================

# One delay stage ahead of an early tap, or on each leaf net of a late
# group. Returns the new buffers.
proc add_stage {name direction iterms cell stage} {
    if {$direction eq "early"} {
        set by_net [dict create tap $iterms]
    } else {
        set by_net [dict create]
        foreach iterm $iterms {
            dict lappend by_net [$iterm getNet] $iterm
        }
    }
    set added  {}
    set branch 0
    dict for {net loads} $by_net {
        set pins {}
        foreach iterm $loads {
            lappend pins [sta_pin $iterm]
        }
        insert_buffer -buffer_cell $cell -load_pins $pins \
            -buffer_name clk_smp_${name}_delay${stage}_$branch -net_name clk_smp_${name}_delay${stage}_$branch
        lappend added [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
        incr branch
    }
    return $added
}

# Takes delay buffers out again, their loads back on their inputs
proc remove_stage {buffers} {
    foreach inst $buffers {
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# Each group is brought to its target at ss with coarse delay cells that
# never pass it, then fine ones that stop on the nearer side. An early
# group with an insertion limit, set by a port budget, is held to that
# limit whatever the nominal insertion.
dict for {name group} $planned {
    set direction [dict get $group direction]
    set target    [expr {$nominal_ss + [dict get $group offset_ss_ns]}]
    if {[dict exists $tap_insertion_limit $name]} {
        set target [expr {min($target, [dict get $tap_insertion_limit $name])}]
    }
    set pins   [dict get $members $name]
    set loads  [expr {$direction eq "early" ? [list [[dict get $taps $name] findITerm A]] : $pins}]
    set actual [mean_arrival $pins ss]
    set stage  0
    foreach cell $clock_delay_cells {
        set finest [expr {$cell eq [lindex $clock_delay_cells end]}]
        while {$actual < $target && $stage < $delay_stage_limit} {
            set added [add_stage $name $direction $loads $cell $stage]
            estimate_parasitics -placement
            set next [mean_arrival $pins ss]
            if {(!$finest && $next > $target) || ($finest && $next - $target > $target - $actual)} {
                remove_stage $added
                estimate_parasitics -placement
                break
            }
            set actual $next
            incr stage
        }
    }
    puts [format "Group %-16s %2d delay stages, %.3f ns at ss against %.3f" $name $stage $actual $target]
    if {abs($actual - $target) > $arrival_tolerance} {
        puts "WARNING: $name is [format %+.3f [expr {$actual - $target}]] ns from its target"
    }
}

# ==================================================================
# Constraints with the tree
# ==================================================================

# The session switches to the flow's constraints, which leave the scan
# controls free. Port budgets now count from the mean clock arrival.
unset_case_analysis [get_ports {scan_mode scan_en}]
set ::clock_tree_built 1
read_sdc $project_root/flow/sdc/flow.sdc

# clk_scan runs from the north edge to both muxes, clk_ring from its pin
repair_clock_nets
estimate_parasitics -placement

# ==================================================================
# Repair
# ==================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

repair_design -max_utilization $repair_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $repair_utilization
mend_hold $hold_delay_cell $hold_margin $hold_setup_cost $hold_mend_rounds

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ==================================================================
# Report
# ==================================================================

estimate_parasitics -placement
set report_stage 4_1_cts
source [file join [file dirname [info script]] stage_report.tcl]

save_stage 4_1_cts.odb
