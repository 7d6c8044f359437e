# ------------------------------------------------------------------
# antenna.tcl : diodes on the routed database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# Names as the final stage writes them, so that the ECO route's
# extraction reads back into its report
set ::clock_tree_built 1
load_stage $::env(ANTENNA_FROM).odb

# Nets that the route before this stage left in router violations, from
# its router's report, under the names that it gave them; they are routed
# again here too
set drc_from $flow_dir/reports/$::env(ANTENNA_FROM)_drc.rpt
if {![file exists $drc_from]} {
    error "antenna: no router report $drc_from"
}
set violation_nets [violation_nets [ord::get_db_block] $drc_from]
separate_net_names
plain_instance_names

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $flow_dir/reports

set before [check_antennas -report_file $flow_dir/reports/5_4_antenna_before.rpt]
if {!$before && ![llength $violation_nets]} {
    puts "antenna: no violations, the routed database stands"
    save_stage 5_4_antenna.odb
    exit
}

# ==================================================================
# Diodes
# ==================================================================

# Every placed cell is locked, so that legalization moves only the new
# diodes and no routed cell loses the wires at its pins. The repair
# removes the wires of each net that it gives a diode, and routes it
# globally again.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {$before} {
    repair_antennas $antenna_diode -ratio_margin $antenna_route_margin -iterations 1
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
# Nets in router violations lose their wires. Where the ECO stage that
# made the database gave such a net new guides, it takes back the guides
# of the route that the stage started from (run r025: a trunk guide of
# the ECO stage across an SRAM left net4360 shorted to it).
set cleared [clear_wires $violation_nets]
set eco_input $flow_dir/$::env(ANTENNA_FROM)_in.odb
if {[llength $cleared] && [file exists $eco_input]} {
    set restored [copy_guides $violation_nets $eco_input]
    puts "antenna: [llength $restored] nets in router violations take the guides of [file tail $eco_input]"
}

# ==================================================================
# Patch
# ==================================================================

# The nets without wires are routed in eco_route.tcl, which starts from
# this patch
set nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend nets [$net getName]
    }
}
set channel [open $flow_dir/5_4_antenna_nets.txt w]
puts $channel [join $nets \n]
close $channel
file delete $flow_dir/5_4_antenna_pins.txt

puts [format "%-34s %d" "nets with antenna violations" $before]
puts [format "%-34s %d" "nets in router violations" [llength $cleared]]
puts [format "%-34s %d" "nets to route again" [llength $nets]]
save_stage 5_4_antenna_patch.odb
