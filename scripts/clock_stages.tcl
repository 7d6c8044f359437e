# ------------------------------------------------------------------
# clock_stages.tcl : delay of each clock tree stage, for the budget
# ------------------------------------------------------------------
#
# ODB=db [SPEF_SS=file SPEF_FF=file | GLOBAL_ROUTE=1] REPORT=file openroad clock_stages.tcl

source [file join [file dirname [info script]] .. flow scripts load.tcl]

foreach name {ODB REPORT} {
    if {![info exists ::env($name)]} {
        error "clock_stages: set ODB and REPORT"
    }
}
if {![file exists $::env(ODB)]} {
    error "clock_stages: $::env(ODB) not found"
}

read_timing_views
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $project_root/flow/sdc/flow.sdc
read_layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {[info exists ::env(GLOBAL_ROUTE)]} {
    # The database keeps no global routes, so the block is routed again
    foreach {layer adjustment} $groute_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $groute_iterations
    estimate_parasitics -global_routing
    set parasitics "global-route parasitics"
} elseif {[info exists ::env(SPEF_SS)]} {
    read_spef -corner ss $::env(SPEF_SS)
    read_spef -corner ff $::env(SPEF_FF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
sta::worst_slack_cmd max

# Width plus height of the box of a net's pins, um
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [dbu [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc pin_arrival {pin clock corner} {
    set corners [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
    if {![dict exists $corners $clock $corner]} {
        error "clock_stages: no $clock arrival at $pin"
    }
    return [expr {[dict get $corners $clock $corner] * 1e9}]
}

# Stage, clock, name pattern of its cells, input and output pin
set stages {
    "clk_smp port buffer"  clk_smp  {^clk_smp_port$}                      A    X
    "clk_smp mux"          clk_smp  {u_clk_mux_smp/u_mux$}                A0   X
    "clk_smp trunk"        clk_smp  {^clk_smp_main_trunk\d+$}             A    X
    "clk_smp root"         clk_smp  {^clk_smp_root$}                      A    X
    "clk_smp level 3"      clk_smp  {^clk_smp_level3_\d+$}                A    X
    "clk_smp level 2"      clk_smp  {^clk_smp_level2_\d+$}                A    X
    "clk_smp level 1"      clk_smp  {^clk_smp_level1_\d+$}                A    X
    "clk_smp level 0"      clk_smp  {^clk_smp_level0_\d+$}                A    X
    "clk_smp gate cells"   clk_smp  {(^clk_smp_gate\d+$|u_cell$|u_cell_copy\d+$)}  CLK  GCLK
    "clk_smp leaves"       clk_smp  {^clk_smp_leaf\d+$}                   A    X
    "chirp_launch tap"     clk_smp  {^clk_smp_chirp_launch_trunk\d+$}     A    X
    "chirp_launch delay"   clk_smp  {^clk_smp_chirp_launch_delay\d+_\d+$} A    X
    "chirp_launch leaves"  clk_smp  {^clk_smp_chirp_launch_leaf\d+$}      A    X
    "clk_ring port buffer" clk_ring {^clk_ring_port$}                     A    X
    "clk_ring trunk"       clk_ring {^clk_ring_port_trunk\d+$}            A    X
    "clk_ring mux"         clk_ring {u_clk_mux_ring/u_mux$}               A0   X
    "clk_ring root"        clk_ring {^clk_ring_root$}                     A    X
    "clk_ring level 0"     clk_ring {^clk_ring_level0_\d+$}               A    X
    "clk_ring leaves"      clk_ring {^clk_ring_leaf\d+$}                  A    X
    "clk_scan port buffer" clk_scan {^clk_scan_port$}                     A    X
    "clk_scan trunk to clk_smp"  clk_scan {^clk_scan_smp_trunk\d+$}       A    X
    "clk_scan clk_smp mux"       clk_scan {u_clk_mux_smp/u_mux$}          A1   X
    "clk_scan trunk to clk_ring" clk_scan {^clk_scan_ring_trunk\d+$}      A    X
    "clk_scan ring delay"  clk_scan {^clk_scan_ring_delay\d+$}            A    X
    "clk_scan clk_ring mux"      clk_scan {u_clk_mux_ring/u_mux$}         A1   X
}

set block [ord::get_db_block]
set insts [$block getInsts]
set rows  {}
foreach {label clock pattern input output} $stages {
    set delays {ss {} ff {}}
    set wires  {}
    set fanouts {}
    set spans   {}
    set count   0
    foreach inst $insts {
        if {![regexp $pattern [$inst getName]]} {
            continue
        }
        set name [$inst getName]
        set net  [[$inst findITerm $output] getNet]
        foreach corner {ss ff} {
            dict lappend delays $corner [expr {[pin_arrival $name/$output $clock $corner] - [pin_arrival $name/$input $clock $corner]}]
        }
        # Wire ahead of the cell: its input's arrival less its driver's
        set driver [[[$inst findITerm $input] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            set from "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
            lappend wires [expr {[pin_arrival $name/$input $clock ss] - [pin_arrival $from $clock ss]}]
        }
        lappend fanouts [expr {[llength [$net getITerms]] - 1}]
        lappend spans [net_span $net]
        incr count
    }
    if {!$count} {
        continue
    }
    set mean_ss [expr {[tcl::mathop::+ {*}[dict get $delays ss]] / $count}]
    set max_ss  [tcl::mathfunc::max {*}[dict get $delays ss]]
    set mean_ff [expr {[tcl::mathop::+ {*}[dict get $delays ff]] / $count}]
    set fanout  [expr {double([tcl::mathop::+ {*}$fanouts]) / $count}]
    set span    [expr {[tcl::mathop::+ {*}$spans] / $count}]
    set wire    [expr {[llength $wires] ? [tcl::mathop::+ {*}$wires] / [llength $wires] : 0.0}]
    lappend rows [list $label $count $wire $mean_ss $max_ss $mean_ff $fanout $span]
}

# Leaf wire: register clock pin arrival less its leaf's output
foreach {label pattern} {"clk_smp leaf wire" {^clk_smp_leaf\d+$} "clk_ring leaf wire" {^clk_ring_leaf\d+$}} {
    set clock [lindex $label 0]
    set delays {ss {} ff {}}
    foreach inst $insts {
        if {![regexp $pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            foreach corner {ss ff} {
                dict lappend delays $corner [expr {[pin_arrival $pin $clock $corner] - [pin_arrival [$inst getName]/X $clock $corner]}]
            }
        }
    }
    set count [llength [dict get $delays ss]]
    if {$count} {
        lappend rows [list $label $count 0.0 [expr {[tcl::mathop::+ {*}[dict get $delays ss]] / $count}] \
                          [tcl::mathfunc::max {*}[dict get $delays ss]] \
                          [expr {[tcl::mathop::+ {*}[dict get $delays ff]] / $count}] 1.0 0.0]
    }
}

if {![llength $rows]} {
    error "clock_stages: no stage of the clock stage's trees found in $::env(ODB)"
}

set channel [open $::env(REPORT) w]
set rule    "============================  =====  =======  =======  =======  =======  ======  ========"
set lines   [list "Stage delays of [file tail $::env(ODB)], $parasitics, in ns; the wire into each cell, fanout" \
                 "and net span (um) are means:" "" $rule \
                 [format "%-28s  %5s  %7s  %7s  %7s  %7s  %6s  %8s" Stage Cells "Wire ss" "Mean ss" "Max ss" "Mean ff" Fanout Span] $rule]
foreach row $rows {
    lassign $row label count wire mean_ss max_ss mean_ff fanout span
    lappend lines [format "%-28s  %5d  %7.3f  %7.3f  %7.3f  %7.3f  %6.1f  %8.0f" $label $count $wire $mean_ss $max_ss $mean_ff $fanout $span]
}
lappend lines $rule
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
