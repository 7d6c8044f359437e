# ------------------------------------------------------------------
# eco_route.tcl : detailed route of an ECO patch
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# The route starts from the patch of the stage named by ECO_STAGE (the
# timing ECO 5_3_eco or the antenna ECO 5_4_antenna), or, with
# ECO_ROUTE_FROM, from the database of an earlier route that stopped on
# open nets
set ::clock_tree_built 1
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
set resume [expr {[info exists ::env(ECO_ROUTE_FROM)] && $::env(ECO_ROUTE_FROM) ne ""}]
if {$resume} {
    load_stage $::env(ECO_ROUTE_FROM)
} else {
    load_stage ${stage}_patch.odb
}

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set channel [open $flow_dir/${stage}_nets.txt]
set rerouted [split [string trim [read $channel]] \n]
close $channel

# ==================================================================
# Detailed route
# ==================================================================

# The router stops with DRT-1231 when a kept wire of a net meets one of
# the net's pins on a worker's edge and none of the pin's access points
# lies inside that worker (run r016: the three RESET_B pins named in run
# r015 were all of this kind; boundary_pin_nets in eco_procs.tcl). Such
# nets lose their wires before the route, so the router draws them to the
# access points of this session's pin access. A pin that the router still
# names is written to the stage's pins file, the nets of the cells within two
# rows of it lose their wires too, and the route starts again. A stopped
# router leaves the database without the wires that it had taken in (run
# r015: the patch saved after it lost 38 of 166 MB, and a second call
# routed the block from scratch), so each attempt starts from the patch
# as eco.tcl saved it. The router's messages are teed into a string,
# since the error that stops it carries only its number.
set pins_file $flow_dir/${stage}_pins.txt
set pins {}
if {[file exists $pins_file]} {
    set channel [open $pins_file]
    set pins [split [string trim [read $channel]] \n]
    close $channel
}
set nets [dict create]
foreach net [boundary_pin_nets $block] {
    dict set nets [$net getName] $net
}
set edge_nets [dict size $nets]
# Two rows of sky130hd, in database units
set reach [expr {2 * 2720}]
foreach pin $pins {
    set split [string last / $pin]
    set name  [string range $pin 0 [expr {$split - 1}]]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
    }
    foreach net [neighbour_nets $inst $reach] {
        dict set nets [$net getName] $net
    }
}
if {[dict size $nets]} {
    global_route -start_incremental
    # No pin moves here, so the global router keeps every net's guides,
    # and a clock net keeps its wide rule
    dict for {name net} $nets {
        reroute_net $net
        lappend rerouted $name
    }
    global_route -end_incremental {*}$eco_groute_args
    puts "eco: $edge_nets nets with a pin on a worker edge and [expr {[dict size $nets] - $edge_nets}] more around [llength $pins] named pins routed again"
}

# Rerouted nets without guides and wires
set guide_nets 0
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getITermCount] > 1 && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
        add_box_guides $net $eco_guide_layers
        incr guide_nets
    }
}
puts "eco: $guide_nets nets without guides given box guides"

lappend rerouted {*}[clear_wide_nets $block]

set drc_report $flow_dir/reports/${stage}_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $eco_route_end_iter} message]
set log [utl::teeStringEnd]

if {$failed} {
    set named [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $named]} {
        error $message
    }
    set channel [open $pins_file a]
    foreach {match pin} $named {
        puts $channel $pin
    }
    close $channel
    puts "eco: route again, [expr {[llength $named] / 2}] pins without access"
    exit 1
}

# ==================================================================
# Checks
# ==================================================================

proc router_violations {file} {
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# The rerouted nets come back without the route stage's diodes (run
# r016: 70 nets over), so one repair round follows, as in the route stage
set antenna_rounds 0
while {[check_antennas -report_file $flow_dir/reports/${stage}_antennas.rpt] && $antenna_rounds < $eco_antenna_rounds} {
    incr antenna_rounds
    repair_antennas $antenna_diode -ratio_margin $antenna_route_margin
    clear_wide_nets $block
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $eco_route_end_iter
}
# A violation that the router's own iterations leave (run r025: one met2
# short with an SRAM from the 36th iteration to the 64th) goes with the
# wires of the nets that it names, which the router then draws again from
# their guides
set cleanup_rounds 0
while {[router_violations $drc_report] && $cleanup_rounds < $eco_cleanup_rounds} {
    incr cleanup_rounds
    set names [clear_wires [violation_nets $block $drc_report]]
    if {![llength $names]} {
        break
    }
    lappend rerouted {*}$names
    puts "eco: cleanup round $cleanup_rounds, [llength $names] nets in violations routed again"
    clear_wide_nets $block
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $eco_route_end_iter
}
set violations   [router_violations $drc_report]
set antenna_nets [check_antennas -report_file $flow_dir/reports/${stage}_antennas.rpt]

# The incremental global route gives no guides to a new net whose pins
# share one routing cell (run r015, probe), so every rerouted net with
# two pins or more is checked for wires here. An open stops the stage.
set open_nets {}
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}
if {[llength $open_nets]} {
    save_stage ${stage}_open.odb
    error "eco: [llength $open_nets] rerouted nets have no wires, first [lrange $open_nets 0 9]"
}

# ==================================================================
# Report
# ==================================================================

# The database is saved before extraction, which rewrites the wires
save_stage ${stage}.odb

puts [format "%-34s %d" "nets routed again" [llength [lsort -unique $rerouted]]]
puts [format "%-34s %d" "router violations" $violations]
puts [format "%-34s %d" "nets with antenna violations" $antenna_nets]

foreach {corner rules} [list ss $rcx_rules_max ff $rcx_rules_min] {
    extract_parasitics -ext_model_file $rules
    write_spef $flow_dir/${stage}_after_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $flow_dir/${stage}_after_$corner.spef
}
set report_stage $stage
source [file join [file dirname [info script]] stage_report.tcl]
