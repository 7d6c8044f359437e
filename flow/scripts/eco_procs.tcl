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

# Nets of the wide rule lose their wires before each detailed route of
# an ECO session and are drawn afresh from their guides. On run r023's
# route the router changed the wires of 47 of the 48 wide nets in place,
# and 22 of those came back from extraction in pieces, their drivers
# joined to few of their loads (run r024), while the wide nets that it
# drew from their guides came back whole.
proc clear_wide_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} {
            continue
        }
        if {[llength [$net getGuides]] == 0} {
            error "eco: wide net [$net getName] has no guides"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend names [$net getName]
    }
    puts "eco: [llength $names] nets of the wide rule drawn afresh"
    return $names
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

# Box of a net's pins, instance and port pins, in database units
proc pin_box {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    set box [lindex $boxes 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xlo ylo xhi yhi
    foreach box $boxes {
        set xlo [expr {min($xlo, [$box xMin])}]
        set ylo [expr {min($ylo, [$box yMin])}]
        set xhi [expr {max($xhi, [$box xMax])}]
        set yhi [expr {max($yhi, [$box yMax])}]
    }
    return [list $xlo $ylo $xhi $yhi]
}

# Routing-cell pitch of the block, in database units
proc gcell_pitch {} {
    set xs [[[ord::get_db_block] getGCellGrid] getGridX]
    return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

# True when a net's guides reach further than reach routing cells beyond
# its pins' box on any side
proc guides_leave_pin_box {net reach} {
    set guides [$net getGuides]
    if {![llength $guides]} {
        return 0
    }
    lassign [pin_box $net] xlo ylo xhi yhi
    set limit [expr {($reach + 1) * [gcell_pitch]}]
    foreach guide $guides {
        set box [$guide getBox]
        if {[$box xMin] < $xlo - $limit || [$box xMax] > $xhi + $limit
            || [$box yMin] < $ylo - $limit || [$box yMax] > $yhi + $limit} {
            return 1
        }
    }
    return 0
}

# Guides over the routing cells of a net's pin box, widened by margin
# routing cells on each side, on li1 and every routing layer, each open
# to the layer above; the net's earlier guides go. The incremental
# global route left some nets that the repairs split with no guides at
# all (run r016: 30 nets of 13 pins or fewer, up to 0.8 mm long), and
# the detailed router does not route a net without guides.
proc add_box_guides {net layers {margin 0}} {
    set grid  [[ord::get_db_block] getGCellGrid]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    set die   [[ord::get_db_block] getDieArea]
    lassign [pin_box $net] xlo ylo xhi yhi
    set pitch [gcell_pitch]
    set xlo   [expr {max([$die xMin], $xlo - $margin * $pitch)}]
    set ylo   [expr {max([$die yMin], $ylo - $margin * $pitch)}]
    set xhi   [expr {min([$die xMax], $xhi + $margin * $pitch)}]
    set yhi   [expr {min([$die yMax], $yhi + $margin * $pitch)}]
    $net clearGuides
    set x0 [lindex $xs 0]
    foreach x $xs { if {$x <= $xlo} { set x0 $x } }
    set x1 [$die xMax]
    foreach x [lreverse $xs] { if {$x >= $xhi} { set x1 $x } }
    set y0 [lindex $ys 0]
    foreach y $ys { if {$y <= $ylo} { set y0 $y } }
    set y1 [$die yMax]
    foreach y [lreverse $ys] { if {$y >= $yhi} { set y1 $y } }
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set tech [[ord::get_db] getTech]
    foreach name $layers above [concat [lrange $layers 1 end] [lindex $layers end]] {
        odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $above] $rect 0
    }
}
