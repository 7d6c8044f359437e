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
source [file join [file dirname [info script]] scan_procs.tcl]
package require json

# ECO_STAGE names the round: 5_3_eco on the first route, 5_5_eco for a
# second round on the antenna stage's database
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]

set ::clock_tree_built 1
load_stage ${stage}_in.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $flow_dir/reports

# Parasitics extracted from this database by eco_extract.tcl
foreach corner {ss ff} {
    read_spef -corner $corner $flow_dir/${stage}_before_$corner.spef
}
set report_stage ${stage}_before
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

# A late group's delay stages: the clock stage put a chain of them on
# each net that feeds the group's leaves, behind its clock gates, and the
# ECO stage extends or shortens every chain alike. Returns the chains,
# each from the gate side.
proc late_chains {name} {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^clk_smp_${name}_(delay\\d+_\\d+|eco\\d+_\\d+)\$" [$inst getName]]} {
            lappend stages $inst
        }
    }
    set chains {}
    foreach inst $stages {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [$driver getInst] in $stages} {
            continue
        }
        set chain [list $inst]
        while {1} {
            set next {}
            foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] in $stages} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} {
                break
            }
            lappend chain $next
        }
        lappend chains $chain
    }
    return $chains
}

# The load pins behind the last stage of each chain
proc late_chain_ends {chains} {
    set ends {}
    foreach chain $chains {
        set pins {}
        foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        lappend ends $pins
    }
    return $ends
}

# Each early group's stages sit between the mux and its tap. A group
# whose mean arrival at ss is off its target by more than the tolerance
# gains or loses whole stages, coarse ones first, on the delays measured
# above; the tap stays, so only the nets next to the changed stages are
# routed again. An insertion limit caps the target as in the clock stage;
# a capped group is held by its latest member, which no stage may take
# past the limit.
# Stage numbers go on from those of an earlier round
set eco_stage 0
foreach inst [$block getInsts] {
    if {[regexp {^clk_smp_.*_eco(\d+)(_\d+)?$} [$inst getName] match number]} {
        set eco_stage [expr {max($eco_stage, [scan $number %d] + 1)}]
    }
}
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
    # The group's delay stages lie in chains: one between the mux and the
    # tap of an early group, one on each net that feeds the leaves of a
    # late group. A stage is added at the load end of every chain, or
    # the stage of the cell nearest that end is taken out of every chain.
    set late [expr {[dict get $group direction] eq "late"}]
    if {$late} {
        set chains [late_chains $name]
        set ends   [late_chain_ends $chains]
    } else {
        set chains [list [group_stages $name]]
        set ends   [list [list [sta::find_pin clk_smp_${name}_trunk0/A]]]
    }
    if {![llength $ends]} {
        puts "  $name: no delay stages to change"
        continue
    }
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
                set branch 0
                foreach pins $ends {
                    set stage_name clk_smp_${name}_eco$eco_stage[expr {$late ? "_$branch" : ""}]
                    insert_buffer -buffer_cell $cell -load_pins $pins \
                        -buffer_name $stage_name -net_name ${stage_name}_net
                    incr branch
                }
                set error [expr {$error + $delay}]
                puts [format "  added clk_smp_%s_eco%d (%s) on %d chains, %+.3f ns expected" \
                          $name $eco_stage $cell [llength $ends] $error]
                incr eco_stage
            }
        }
    } else {
        foreach cell [list $coarse_cell $fine_cell] {
            if {![dict exists $stage_delay $cell]} {
                continue
            }
            set delay [dict get $stage_delay $cell]
            while {($cell eq $coarse_cell && $error >= $delay)
                   || ($cell eq $fine_cell && ($capped ? $error > 0 : $error > $delay / 2.0))} {
                # The stage of this cell nearest the load end of each chain
                set found {}
                foreach chain $chains {
                    foreach inst [lreverse $chain] {
                        if {[[$inst getMaster] getName] eq $cell} {
                            lappend found $inst
                            break
                        }
                    }
                }
                if {[llength $found] < [llength $chains]} {
                    break
                }
                foreach inst $found {
                    set input  [[$inst findITerm A] getNet]
                    set output [[$inst findITerm X] getNet]
                    foreach iterm [$output getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm disconnect
                            $iterm connect $input
                        }
                    }
                    puts [format "  removed %s (%s)" [$inst getName] $cell]
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $output
                }
                set error [expr {$error - $delay}]
                puts [format "  %s: %+.3f ns expected" $name $error]
                set chains [expr {$late ? [late_chains $name] : [list [group_stages $name]]}]
            }
        }
    }
}

# ==================================================================
# Early leaves
# ==================================================================

# A leaf with few registers runs ahead of the rest of the tree (run r023:
# six leaves of two to nine registers from 3.140 to 3.236 ns at ss, the
# latest register at 3.856 ns). Each leaf whose earliest register lies
# further than the spread limit ahead of the latest register gets fine
# delay stages at its input, as many as bring it within the limit less
# the margin. A leaf that also clocks scheduled registers stays as it is.
set leaf_early [dict create]
set leaf_late  [dict create]
set latest     0.0
foreach pin $nominal {
    set time   [dict get [pin_arrival $pin clk_smp] ss]
    set latest [expr {max($latest, $time)}]
    set leaf   [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set name   [$leaf getName]
    if {![dict exists $leaf_early $name] || $time < [dict get $leaf_early $name]} {
        dict set leaf_early $name $time
    }
    if {![dict exists $leaf_late $name] || $time > [dict get $leaf_late $name]} {
        dict set leaf_late $name $time
    }
}
set scheduled_leaves [dict create]
foreach pin $scheduled {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        dict set scheduled_leaves [[[$net getFirstOutput] getInst] getName] 1
    }
}

set floor      [expr {$latest - $clock_spread_limit + $eco_spread_margin}]
set fine_delay [expr {[dict exists $stage_delay $fine_cell] ? [dict get $stage_delay $fine_cell] : $arrival_tolerance}]
puts [format "Early leaves  latest register %.3f ns at ss, floor %.3f ns, stage %.3f ns" $latest $floor $fine_delay]
dict for {name early} $leaf_early {
    if {$early >= $floor} {
        continue
    }
    if {[dict exists $scheduled_leaves $name]} {
        puts [format "  %s at %.3f ns also clocks scheduled registers, left" $name $early]
        continue
    }
    set leaf   [$block findInst $name]
    if {[$leaf findITerm A] eq "NULL"} {
        puts [format "  %s at %.3f ns is no buffer, left" $name $early]
        continue
    }
    set stages [expr {int(ceil(($floor - $early) / $fine_delay))}]
    while {$stages > 0 && [dict get $leaf_late $name] + $stages * $fine_delay > $latest} {
        incr stages -1
    }
    # Numbers go on from the leaf's stages of an earlier round
    set first 0
    while {[$block findInst ${name}_eco$first] ne "NULL"} {
        incr first
    }
    for {set index $first} {$index < $first + $stages} {incr index} {
        set stage_name ${name}_eco$index
        insert_buffer -buffer_cell $fine_cell -load_pins [list [sta::find_pin $name/A]] \
            -buffer_name $stage_name -net_name ${stage_name}_net
    }
    puts [format "  %s %.3f to %.3f ns, %d stages, about %+.3f ns" $name $early [dict get $leaf_late $name] \
              $stages [expr {$stages * $fine_delay}]]
}

# ==================================================================
# Scan chain ends
# ==================================================================

# The scan stage ends each chain on a flop that can end it
# (scan_procs.tcl). A chain that ends on another flop, as in a layout
# made before that rule, swaps its end with the nearest flop before it
# that can end the chain and is outside the skew groups. Both are then
# nominal flops, so the lockups stay where they are. A candidate that a
# lockup follows is passed over, since that latch opens on its own
# flop's clock.
set scan_flop_pattern {^sky130_fd_sc_hd__se?df}
set scan_path_pattern {^sky130_fd_sc_hd__((clk)?buf_|clkdlybuf|dlygate|dlymetal)}

# Walks back from a load through buffers and lockups to the flop that
# drives it. Returns the flop, the load on its output net and whether a
# lockup lies between, or an empty list at a port or any other cell.
proc scan_source {load} {
    global scan_flop_pattern scan_path_pattern
    set lockup 0
    for {set hop 0} {$hop < 16} {incr hop} {
        set net [$load getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            return {}
        }
        set inst   [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $scan_flop_pattern $master]} {
            return [list $inst $load $lockup]
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            set lockup 1
            set load [$inst findITerm D]
        } elseif {[regexp $scan_path_pattern $master]} {
            set load [$inst findITerm A]
        } else {
            return {}
        }
    }
    return {}
}

set member_names [dict create]
foreach group [dict get $plan groups] {
    foreach member [dict get $group members] {
        dict set member_names [string map {\\ ""} $member] 1
    }
}
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

set moved_ends 0
for {set index 0} {[set port [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {incr index} {
    # End flop, and the load on its output that leads to the port
    set tail     [[$port getNet] getFirstOutput]
    set end_flop {}
    set out_load {}
    while {$tail ne "NULL"} {
        set inst [$tail getInst]
        if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
            set end_flop $inst
            break
        }
        if {![regexp $scan_path_pattern [[$inst getMaster] getName]]} {
            break
        }
        set out_load [$inst findITerm A]
        set tail [[$out_load getNet] getFirstOutput]
    }
    if {$end_flop eq "" || $out_load eq ""} {
        error "scan_out\[$index\]: no end flop behind a buffer"
    }
    if {[can_end_chain $end_flop] && ![dict exists $member_names [plain_name $end_flop]]} {
        continue
    }

    # Nearest flop before the end that can end the chain, with the load
    # that continues the chain from its output
    set next_load [$end_flop findITerm SCD]
    set found     {}
    for {set step 0} {$step < 400} {incr step} {
        set source [scan_source $next_load]
        if {![llength $source]} {
            break
        }
        lassign $source flop flop_load lockup
        if {$step > 0 && !$lockup && [can_end_chain $flop] && ![dict exists $member_names [plain_name $flop]]} {
            set found [list $flop $flop_load]
            break
        }
        set next_load [$flop findITerm SCD]
    }
    if {![llength $found]} {
        error "scan_out\[$index\]: chain ends on [$end_flop getName], and no flop before it can end it"
    }
    lassign $found flop flop_load

    # Swap the two flops' places in the chain
    set end_input  [$end_flop findITerm SCD]
    set flop_input [$flop findITerm SCD]
    set end_net    [$end_input getNet]
    set flop_net   [$flop_input getNet]
    $end_input disconnect
    $end_input connect $flop_net
    $flop_input disconnect
    $flop_input connect $end_net
    $out_load disconnect
    $out_load connect [[$flop findITerm Q] getNet]
    $flop_load disconnect
    $flop_load connect [[$end_flop findITerm Q] getNet]
    incr moved_ends
    puts "Scan chain $index  ended on [$end_flop getName], now on [$flop getName]"
}
puts "Scan chains   $moved_ends ends moved"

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
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Output paths
# An output path that still fails runs through the buffer that the
# repair stage put beside its port register, and then through the
# buffers that repair gave the long wire to the port (chirp_wdata[18]:
# three buffers in series, -0.057 ns after sizing, run r023's route).
# The register's own drive serves the path in its place, so the buffer
# goes and its loads join the register's output net.
set port_buffers_removed 0
foreach port [get_ports -filter "direction==output"] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack >= 0} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets [get_full_name $port]]]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match port_register_buf* [$inst getName]]} {
            set input  [[$inst findITerm A] getNet]
            set output [[$inst findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            puts [format "Output path   %s at %.3f ns, %s removed" [get_full_name $port] $slack [$inst getName]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr port_buffers_removed
            break
        }
        if {![regexp {^sky130_fd_sc_hd__buf_} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
}
puts "Output paths  $port_buffers_removed port register buffers removed"

mend_hold $eco_hold_cell $eco_hold_margin $eco_hold_setup_cost $hold_mend_rounds none
report_checks -path_delay max -corner ss -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner ff -group_path_count 8 -endpoint_path_count 1 -format end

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

# A changed net that the session's global route sent far beyond its pins'
# box is guided along a trunk through its pins instead (settings.tcl,
# eco_guide_reach), unless the trunk crosses a macro
set boxed 0
set kept  0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {![guides_leave_pin_box $net $eco_guide_reach]} {
        continue
    }
    # A net whose trunk would cross a macro keeps its global route, which
    # goes round the macro
    set rects [trunk_boxes $net 1]
    if {[boxes_meet_macro $rects]} {
        incr kept
        continue
    }
    set_box_guides $net $rects $eco_guide_layers
    incr boxed
}
puts "eco: $boxed changed nets guided along a trunk through their pins, $kept kept their guides round a macro"

# Detailed routing runs in sessions of its own (eco_route.tcl), which
# start from this patch
set channel [open $flow_dir/${stage}_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
file delete $flow_dir/${stage}_pins.txt
save_stage ${stage}_patch.odb

