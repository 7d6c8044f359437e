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
# that runs along a sdfrtp_1 RESET_B pin to its far end, on a routing cell
# line that is a worker edge, does exactly that in the first iteration of
# an incremental route (run r016: the three pins named in run r015 all
# ended on such a line, 10.12 um into the cell). Worker boxes span seven
# routing cells, offset by 0, -2 and -5 cells in turn, so their edges lie
# on lines 0, 2 and 5 modulo 7.
proc boundary_pin_nets {block} {
    set grid [$block getGCellGrid]
    set edges_x [dict create]
    set edges_y [dict create]
    set index 0
    foreach x [$grid getGridX] {
        if {($index % 7) in {0 2 5}} { dict set edges_x $x 1 }
        incr index
    }
    set index 0
    foreach y [$grid getGridY] {
        if {($index % 7) in {0 2 5}} { dict set edges_y $y 1 }
        incr index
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
