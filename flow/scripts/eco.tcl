# ------------------------------------------------------------------
# eco.tcl : clock offsets and timing repair on the routed database
# ------------------------------------------------------------------

# The clock stage sets the skew groups' delay stages and repairs timing
# on placement parasitics. This stage measures the routed block on the
# parasitics extracted from its wires, brings any skew group that is off
# its target back with whole delay stages, repairs setup and hold, and
# routes the changes.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
package require json

set ::clock_tree_built 1
load_stage 5_3_eco_in.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $flow_dir/reports

# Parasitics extracted from this database by eco_extract.tcl
foreach corner {ss ff} {
    read_spef -corner $corner $flow_dir/5_3_eco_before_$corner.spef
}
set report_stage 5_3_eco_before
source [file join [file dirname [info script]] stage_report.tcl]

# ==================================================================
# Snapshot
# ==================================================================

# Master, location and nets of every instance, to find afterwards the
# instances that the edits add, resize or move and the nets to route
proc instance_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
}

# The incremental global route is opened only after the repairs (below),
# on the repaired netlist. Opened before them, through every trial edit of
# the resizer, its end did not finish in 107 minutes (run r014); on a
# netlist edited beforehand, 3,174 changed nets took it 20 seconds (run
# r015, probe).

# ==================================================================
# Skew groups
# ==================================================================

# Clock arrival at ss of a pin, in ns
proc arrival_ss {inst pin} {
    set sta_pin [sta::find_pin "[$inst getName]/$pin"]
    set corners [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
    return [expr {[dict get $corners clk_smp ss] * 1e9}]
}

# Delay at ss of each delay cell, from the stages that the clock stage
# placed in the tree: the mean over its instances
set stage_delay [dict create]
foreach cell $clock_delay_cells {
    set delays {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell && [regexp {^clk_smp_.*_delay\d+_\d+$} [$inst getName]]} {
            lappend delays [expr {[arrival_ss $inst X] - [arrival_ss $inst A]}]
        }
    }
    if {![llength $delays]} {
        # A cell that no group took is not used here either
        puts "Stage delay   $cell: none in the tree, left out"
        continue
    }
    dict set stage_delay $cell [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts [format "Stage delay   %-36s %.3f ns at ss (%d stages)" $cell [dict get $stage_delay $cell] [llength $delays]]
}
set coarse_cell [lindex $clock_delay_cells 0]
set fine_cell   [lindex $clock_delay_cells end]

# A group's delay stages in tree order, first the one next to the mux
proc group_stages {name} {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^clk_smp_${name}_(delay(\\d+)_\\d+|eco(\\d+))\$" [$inst getName]]} {
            lappend stages $inst
        }
    }
    set tap     [[ord::get_db_block] findInst clk_smp_${name}_trunk0]
    set ordered {}
    set net     [[$tap findITerm A] getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {$driver ni $stages} {
            break
        }
        set ordered [linsert $ordered 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $ordered
}

# Each early group's stages sit between the mux and its tap. A group
# whose mean arrival at ss is off its target by more than the tolerance
# gains or loses whole stages, coarse ones first, on the delays measured
# above; the tap stays, so only the nets next to the changed stages are
# routed again. An insertion limit caps the target as in the clock stage;
# a capped group is held by its latest member, which no stage may take
# past the limit.
set eco_stage 0
foreach group [dict get $plan groups] {
    set name    [dict get $group name]
    set target  [expr {$nominal_mean(ss) + [dict get $group offset_ss_ns]}]
    set capped  0
    if {[dict exists $tap_insertion_limit $name] && [dict get $tap_insertion_limit $name] < $target} {
        set target [dict get $tap_insertion_limit $name]
        set capped 1
    }
    lassign [spread [dict get $grouped $name] clk_smp ss] actual low high
    set error   [expr {($capped ? $high : $actual) - $target}]
    puts [format "Group %-16s %.3f ns at ss (%.3f to %.3f) against a %s of %.3f (%+.3f)" \
              $name $actual $low $high [expr {$capped ? "limit" : "target"}] $target $error]
    set fine_delay [expr {[dict exists $stage_delay $fine_cell] ? [dict get $stage_delay $fine_cell] : $arrival_tolerance}]
    if {$capped ? ($error <= 0 && -$error < $fine_delay) : abs($error) <= $arrival_tolerance} {
        continue
    }
    set tap [$block findInst clk_smp_${name}_trunk0]
    if {$error < 0} {
        foreach cell [list $coarse_cell $fine_cell] {
            if {![dict exists $stage_delay $cell]} {
                continue
            }
            set delay [dict get $stage_delay $cell]
            # Coarse stages never pass the target, fine ones stop on the
            # nearer side of it, or short of a limit
            while {(($cell eq $coarse_cell || $capped) && -$error >= $delay)
                   || ($cell eq $fine_cell && !$capped && -$error > $delay / 2.0)} {
                set stage_name clk_smp_${name}_eco$eco_stage
                insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin [$tap getName]/A]] \
                    -buffer_name $stage_name -net_name ${stage_name}_net
                set error [expr {$error + $delay}]
                incr eco_stage
                puts [format "  added %s (%s), %+.3f ns expected" $stage_name $cell $error]
            }
        }
    } else {
        foreach cell [list $coarse_cell $fine_cell] {
            if {![dict exists $stage_delay $cell]} {
                continue
            }
            set delay [dict get $stage_delay $cell]
            foreach inst [lreverse [group_stages $name]] {
                if {[[$inst getMaster] getName] ne $cell} {
                    continue
                }
                if {!(($cell eq $coarse_cell && $error >= $delay)
                      || ($cell eq $fine_cell && ($capped ? $error > 0 : $error > $delay / 2.0)))} {
                    break
                }
                set input  [[$inst findITerm A] getNet]
                set output [[$inst findITerm X] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $input
                    }
                }
                set error [expr {$error - $delay}]
                puts [format "  removed %s (%s), %+.3f ns expected" [$inst getName] $cell $error]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
            }
        }
    }
}

# ==================================================================
# Repair
# ==================================================================

# Slew and capacitance first, on the extracted parasitics, with the
# margins of the earlier stages
repair_design -max_utilization $repair_utilization -slew_margin $slew_margin -cap_margin $cap_margin

# On the routed database the resizer takes the nets that it changes
# from the session's global routes, and buffering then stopped with
# RSZ-0074, a net whose route in the session reached one of its four
# pins. Setup is therefore repaired by sizing and pin swaps alone, and
# hold by delay cells on the endpoints (mend_hold), whose new nets are
# short. Unchanged nets keep their extracted parasitics.
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
mend_hold $eco_hold_cell $eco_hold_margin $eco_hold_setup_cost $hold_mend_rounds none

# ==================================================================
# Placement of the changes
# ==================================================================

# Cells that are unchanged are locked, so that only new and resized
# cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# Tie cells that earlier stages placed stay where they are; the padding
# served the new cells' legalization, not the check of the old ones
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
global_connect

# Every net on a new, resized, moved or rewired instance, and every net
# that lost an instance, loses its wires and is routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [instance_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
    }
    if {[dict exists $before $name]} {
        foreach {pin net} [lindex [dict get $before $name] 3] {
            dict set touched $net 1
        }
    }
}
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        foreach {pin net} [lindex $state 3] {
            dict set touched $net 1
        }
    }
}

set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    # The incremental global route stopped with GRT-0183 on a clock net
    # of the wide rule (run r012), so a rerouted net takes the default
    # rule
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        puts "eco: [$net getName] routed again on the default rule"
    }
    reroute_net $net
    incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental {*}$eco_groute_args

# Detailed routing runs in sessions of its own (eco_route.tcl), which
# start from this patch
set channel [open $flow_dir/5_3_eco_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
file delete $flow_dir/5_3_eco_pins.txt
save_stage 5_3_eco_patch.odb

