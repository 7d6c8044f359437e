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

# Routing cell of a point along one axis, and the edges of a routing
# cell, from the grid's lines and the die's far edge
proc gcell_span {lines coordinate} {
    set index 0
    foreach line $lines {
        if {$line > $coordinate} {
            break
        }
        incr index
    }
    set index [expr {max(0, $index - 1)}]
    return $index
}
proc gcell_edge {lines far index side} {
    set count [llength $lines]
    set index [expr {min(max($index, 0), $count - 1)}]
    if {$side eq "low"} {
        return [lindex $lines $index]
    }
    return [expr {$index + 1 < $count ? [lindex $lines [expr {$index + 1}]] : $far}]
}

# Boxes, in database units, of a single-trunk Steiner tree of a net's
# pins over the routing cells: a trunk through the median row (or column)
# of the pins' routing cells across their span, margin routing cells to
# either side, and a branch one routing cell wide from each pin to the
# trunk. A guide over the whole pin box left the detailed router's
# guide-tile iterations with workers over hundreds of um, and its 12th
# iteration ran 24 minutes to its middle (run r025, first ECO route,
# stopped).
proc trunk_boxes {net margin} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    set die   [$block getDieArea]
    set cells {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend cells [list [gcell_span $xs $x] [gcell_span $ys $y]]
    }
    set gxs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
    set gys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
    set horizontal [expr {[lindex $gxs end] - [lindex $gxs 0] >= [lindex $gys end] - [lindex $gys 0]}]
    set middle [expr {[llength $cells] / 2}]
    # Boxes in routing-cell indices: x from, x to, y from, y to
    if {$horizontal} {
        set trunk [lindex $gys $middle]
        set boxes [list [list [lindex $gxs 0] [lindex $gxs end] [expr {$trunk - $margin}] [expr {$trunk + $margin}]]]
        foreach cell $cells {
            lassign $cell gx gy
            lappend boxes [list $gx $gx [expr {min($gy, $trunk)}] [expr {max($gy, $trunk)}]]
        }
    } else {
        set trunk [lindex $gxs $middle]
        set boxes [list [list [expr {$trunk - $margin}] [expr {$trunk + $margin}] [lindex $gys 0] [lindex $gys end]]]
        foreach cell $cells {
            lassign $cell gx gy
            lappend boxes [list [expr {min($gx, $trunk)}] [expr {max($gx, $trunk)}] $gy $gy]
        }
    }
    set rects {}
    foreach cells_box [lsort -unique $boxes] {
        lassign $cells_box gx0 gx1 gy0 gy1
        lappend rects [list [gcell_edge $xs [$die xMax] $gx0 low] [gcell_edge $ys [$die yMax] $gy0 low] \
                            [gcell_edge $xs [$die xMax] $gx1 high] [gcell_edge $ys [$die yMax] $gy1 high]]
    }
    return $rects
}

# True when one of the boxes, in database units, overlaps a macro. The
# SRAMs block met1 to met4, every routing layer: a trunk guide across one
# left a met2 wire through u_history/u_hist_ram2 that the router could
# not mend in 30 iterations (run r025, first ECO route).
proc boxes_meet_macro {rects} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        foreach box $macros {
            if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                return 1
            }
        }
    }
    return 0
}

# The net's guides are replaced by guides over the boxes, on each layer
# of the list, each open to the layer above
proc set_box_guides {net rects layers} {
    $net clearGuides
    set tech [[ord::get_db] getTech]
    foreach box $rects {
        set rect [odb::Rect]
        $rect init {*}$box
        foreach name $layers above [concat [lrange $layers 1 end] [lindex $layers end]] {
            odb::dbGuide_create $net [$tech findLayer $name] [$tech findLayer $above] $rect 0
        }
    }
}

# Guides of nets taken over from another database of the same block (by
# net name), on the layers of the same names; returns the nets that it
# found there
proc copy_guides {nets file} {
    set other [odb::dbDatabase_create]
    odb::read_db $other $file
    set block [[$other getChip] getBlock]
    set tech  [[ord::get_db] getTech]
    set copied {}
    foreach net $nets {
        set source [$block findNet [$net getName]]
        if {$source eq "NULL" || ![llength [$source getGuides]]} {
            continue
        }
        $net clearGuides
        foreach guide [$source getGuides] {
            set via [$guide getViaLayer]
            odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
                [expr {$via eq "NULL" ? "NULL" : [$tech findLayer [$via getName]]}] [$guide getBox] [$guide isCongested]
        }
        lappend copied $net
    }
    odb::dbDatabase_destroy $other
    return $copied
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

# Signal nets that a detailed router's violation report names. An empty
# report names none; a report that cannot be read stops the session.
proc violation_nets {block file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL"} {
                error "eco: violation report names net $name, which the block lacks"
            }
            if {![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# Nets lose their wires and are routed again from their guides; returns
# their names
proc clear_wires {nets} {
    set names {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend names [$net getName]
    }
    return $names
}
