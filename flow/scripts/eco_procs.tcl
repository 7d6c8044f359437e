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
