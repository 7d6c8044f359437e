# ------------------------------------------------------------------
# scan.tcl : scan chains stitched by location in each domain
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 3_1_gplace.odb

set block [ord::get_db_block]

# Driver of a net, or NULL for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock domain of a flop, traced back through buffers and clock gates
# to the clock mux of its domain
proc clock_domain {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match *u_clk_mux_smp/u_mux $name]} {
            return smp
        }
        if {[string match *u_clk_mux_ring/u_mux $name]} {
            return ring
        }
        set input {}
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set input [$inst findITerm $pin]
                break
            }
        }
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    error "no clock mux found behind [$flop getName]"
}

# A chain must not end on a synchronizer's first stage. Such a stage
# feeds one flop's D input and nothing else, so the last flop of each
# chain must feed some logic.
proc feeds_logic {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        return 1
    }
    set load [lindex $loads 0]
    return [expr {![regexp {^sky130_fd_sc_hd__se?df} [[[$load getInst] getMaster] getName]]
                  || [[$load getMTerm] getName] ne "D"}]
}

# Split a domain's flops into vertical stripes of equal count. Each
# chain runs down the west half of its stripe and up the east half, so
# that both ends lie near the scan pins on the north edge.
proc order_chains {flops count} {
    set located {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend located [list $x $y $flop]
    }
    set located [lsort -integer -index 0 $located]
    set chains {}
    set total [llength $located]
    for {set index 0} {$index < $count} {incr index} {
        set first  [expr {$index * $total / $count}]
        set last   [expr {($index + 1) * $total / $count - 1}]
        set stripe [lrange $located $first $last]
        set half   [expr {[llength $stripe] / 2}]
        set down   [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set up     [lsort -integer -increasing -index 1 [lrange $stripe $half end]]
        set chain  {}
        foreach entry [concat $down $up] {
            lappend chain [lindex $entry 2]
        }
        lappend chains $chain
    }
    return $chains
}

# ==================================================================
# Scan flops by domain
# ==================================================================

set domains [dict create smp {} ring {}]
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        dict lappend domains [clock_domain $inst] $inst
    }
}
puts "Scan flops    smp [llength [dict get $domains smp]], ring [llength [dict get $domains ring]]"

set chains [concat [order_chains [dict get $domains smp] $scan_chains_smp] \
                   [order_chains [dict get $domains ring] $scan_chains_ring]]

# ==================================================================
# Stitching
# ==================================================================

set index 0
foreach chain $chains {
    # Move the nearest flop that feeds logic to the end
    for {set end [expr {[llength $chain] - 1}]} {$end >= 0} {incr end -1} {
        if {[feeds_logic [lindex $chain $end]]} {
            break
        }
    }
    if {$end < 0} {
        error "chain $index: no flop that can end it"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net     [$scan_in getNet]
    foreach flop $chain {
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm Q] connect $net
        }
    }

    # The RTL ties scan_out low; the tie goes once nothing else uses it
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net  [$scan_out getNet]
    $scan_out connect $net
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
        set tie [net_driver $tie_net]
        if {$tie ne "NULL" && [llength [[$tie getInst] getITerms]] > 0} {
            set unused 1
            foreach iterm [[$tie getInst] getITerms] {
                set other [$iterm getNet]
                if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $tie_net
                    && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0)} {
                    set unused 0
                }
            }
            if {$unused} {
                odb::dbInst_destroy [$tie getInst]
            }
        }
        odb::dbNet_destroy $tie_net
    }

    puts [format "Chain %d  %-4s %5d flops, ends on %s" $index \
              [expr {$index < $scan_chains_smp ? "smp" : "ring"}] [llength $chain] [[lindex $chain end] getName]]
    incr index
}

save_stage 3_2_scan.odb
