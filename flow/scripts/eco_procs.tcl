# ------------------------------------------------------------------
# eco_procs.tcl : net rerouting for the ECO stage
# ------------------------------------------------------------------

# A net loses its wires and is handed to the incremental global route.
# The router follows connection changes only, not a resized cell or a
# destroyed wire, so one pin of the net is connected again.
proc reroute_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}

# Signal nets of every cell within reach of an instance
proc neighbour_nets {inst reach} {
    set box  [$inst getBBox]
    set xlo  [expr {[$box xMin] - $reach}]
    set xhi  [expr {[$box xMax] + $reach}]
    set ylo  [expr {[$box yMin] - $reach}]
    set yhi  [expr {[$box yMax] + $reach}]
    set nets {}
    foreach other [[ord::get_db_block] getInsts] {
        set obox [$other getBBox]
        if {[$obox xMax] < $xlo || [$obox xMin] > $xhi || [$obox yMax] < $ylo || [$obox yMin] > $yhi} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# Nets whose kept wires meet one of their own pins on a line where a
# detailed-routing worker's box can end. The router finds a pin of a
# routed net from the wire ends inside a worker's box, and stops with
# DRT-1231 when none of the pin's access points lies in that box. A wire
# that runs along a sdfrtp_1 RESET_B pin to its far end, on a routing-cell
# line that is a worker's edge, does exactly that (run r016: four pins, all
# 10.12 um into the cell). Worker boxes span seven routing cells, and
# their offset changes from one iteration to the next, so every line of
# the routing-cell grid counts.
proc boundary_pin_nets {block} {
    set grid [$block getGCellGrid]
    set edges_x [dict create]
    set edges_y [dict create]
    foreach x [$grid getGridX] {
        dict set edges_x $x 1
    }
    foreach y [$grid getGridY] {
        dict set edges_y $y 1
    }
    set decoder [odb::dbWireDecoder]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        set points {}
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} { break }
            if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
                    lappend points $x $y
                }
            }
        }
        if {![llength $points]} { continue }
        set hit 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            foreach {x y} $points {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set hit 1
                    break
                }
            }
            if {$hit} { break }
        }
        if {$hit} { lappend found $net }
    }
    return $found
}
