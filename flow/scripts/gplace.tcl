# ------------------------------------------------------------------
# gplace.tcl : clock mux placement and global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 2_4_pdn.odb

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ==================================================================
# clk_smp mux
# ==================================================================

# The mux stands fixed in the row beside the clk_smp pin, so that the
# early tap for the chirp port is short.
set pin_box [[lindex [[$block findBTerm clk_smp] getBPins] 0] getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set mux     {}
foreach inst [$block getInsts] {
    if {[string match *u_clk_mux_smp/u_mux [$inst getName]]} {
        lappend mux $inst
    }
}
if {[llength $mux] != 1} {
    error "clk_smp mux: [llength $mux] matches"
}
set mux_width [[[lindex $mux 0] getMaster] getWidth]

set row {}
foreach candidate [$block getRows] {
    set distance [expr {abs([[$candidate getBBox] yMin] - $pin_y)}]
    if {$row eq "" || $distance < $best} {
        set row  $candidate
        set best $distance
    }
}
set row_box [$row getBBox]

set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]
        && [$box xMin] < [$row_box xMin] + [um 50]} {
        lappend blocked [list [$box xMin] [$box xMax]]
    }
}
set site [$row getSpacing]
set x    [$row_box xMin]
foreach span [lsort -integer -index 0 $blocked] {
    lassign $span left right
    if {$x + $mux_width <= $left} {
        break
    }
    set x [expr {max($x, $right)}]
    set x [expr {[$row_box xMin] + $site * int(ceil(double($x - [$row_box xMin]) / $site))}]
}
[lindex $mux 0] setOrient [$row getOrient]
[lindex $mux 0] setLocation $x [$row_box yMin]
[lindex $mux 0] setPlacementStatus FIRM
puts "clk_smp mux at ([dbu $x], [dbu [$row_box yMin]])"

# ==================================================================
# Port buffers
# ==================================================================

# Every switching port meets one buffer, so that its timing and load at
# the boundary do not follow the logic behind it. buffer_ports leaves
# out the clock ports, whose buffers the clock stage places.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ==================================================================
# High-fanout nets
# ==================================================================

# repair_design spends hours on the scan enable and reset nets, each
# with some 14,000 loads, because it estimates the whole net again after
# every buffer. Those nets get buffer trees by location once the cells
# are placed (below), and each tie cell is copied to its loads here.
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

proc is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] in {CLK clk0 clk1}
                                       || [string match *u_clk_mux* [[$iterm getInst] getName]])} {
            return 1
        }
    }
    return 0
}

# Splits the loads of a net into groups of fanout_group by location,
# each behind one buffer, and repeats on the buffers until the net
# drives fanout_group loads or fewer
proc split_net {net} {
    global fanout_group fanout_buffer
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $fanout_buffer]
    set level  0
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y $iterm]
            }
        }
        set count [llength $loads]
        if {$count <= $fanout_group} {
            return
        }
        set groups  [expr {int(ceil(double($count) / $fanout_group))}]
        set columns [expr {int(ceil(sqrt($groups)))}]
        set loads   [lsort -integer -index 0 $loads]
        for {set column 0} {$column < $columns} {incr column} {
            set first [expr {$column * $count / $columns}]
            set last  [expr {($column + 1) * $count / $columns - 1}]
            set strip [lsort -integer -index 1 [lrange $loads $first $last]]
            for {set start 0} {$start < [llength $strip]} {incr start $fanout_group} {
                set group  [lrange $strip $start [expr {$start + $fanout_group - 1}]]
                set name   "[$net getName]_fanout${level}_${column}_$start"
                set buffer [odb::dbInst_create $block $master $name]
                set branch [odb::dbNet_create $block $name]
                set sum_x 0
                set sum_y 0
                foreach entry $group {
                    lassign $entry x y iterm
                    $iterm disconnect
                    $iterm connect $branch
                    incr sum_x $x
                    incr sum_y $y
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $branch
                $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $buffer setPlacementStatus PLACED
            }
        }
        incr level
    }
}


# ==================================================================
# Global placement
# ==================================================================

# The timing-driven placer rebuffers every net in each of its passes and
# had not finished its first pass after 28 minutes at this size, against
# 75 s for the whole wirelength-driven run. Timing is repaired after
# placement instead (run r005). GPL_TIMING_DRIVEN=1 brings it back.
# The placement is routability-driven, since the overflow iterations of
# global routing send nets far round any band that pattern routing
# leaves over capacity, and setup repair cannot undo such detours.
if {[info exists ::env(GPL_TIMING_DRIVEN)] && $::env(GPL_TIMING_DRIVEN)} {
    global_placement -timing_driven -routability_driven -density $place_density
} else {
    global_placement -routability_driven -density $place_density
}

# The buffer trees are grouped on the placed loads, so that each branch
# net serves neighbours.
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] <= 4 * $fanout_group || [is_clock_net $net]} {
        continue
    }
    puts "Buffer tree for [$net getName], [llength [$net getITerms]] pins"
    split_net $net
}

# ==================================================================
# Electrical repair
# ==================================================================

# Long nets are buffered by location here, so that the skew planner
# reads realistic paths from this database.
estimate_parasitics -placement
repair_design

# Cells added by repair join the supply nets
global_connect

save_stage 3_1_gplace.odb
