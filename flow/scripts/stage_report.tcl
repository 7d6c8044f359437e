# ------------------------------------------------------------------
# stage_report.tcl : slack, clock and area figures of a stage
# ------------------------------------------------------------------

# Sourced at the end of a stage with report_stage set, the design
# loaded, the flow's constraints read and parasitics estimated.

package require json

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/$report_stage.rpt w]

proc figure {label value} {
    global report
    set line [format "%-34s %s" $label $value]
    puts $line
    puts $report $line
}

# Clock arrival in ns at each corner, midway between early and late,
# as the sign-off measures it
proc pin_arrival {pin clock} {
    set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $corners $clock]} {
        error "no $clock arrival at [sta::get_full_name $pin]"
    }
    return [dict map {corner seconds} [dict get $corners $clock] {expr {$seconds * 1e9}}]
}

proc spread {pins clock corner} {
    set values {}
    foreach pin $pins {
        lappend values [dict get [pin_arrival $pin $clock] $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

figure "stage" $report_stage

# ==================================================================
# Area
# ==================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set areas [dict create cells 0.0 hold 0.0 taps 0.0 macros 0.0 fill 0.0]
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    set name   [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match *tapvpwrvgnd* $name]} {
        set kind taps
    } elseif {[regexp {__(fill|decap)_} $name]} {
        set kind fill
    } else {
        set kind cells
        # Hold repair names its delay cells hold<N>, inside the module of
        # the pin that it mends
        if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
            dict set areas hold [expr {[dict get $areas hold] + $area}]
            incr hold_count
        }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
set used      [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
figure "cell area um2"           [format %.0f [dict get $areas cells]]
figure "utilization pct"         [format %.1f [expr {100.0 * $used / $core_area}]]
figure "hold buffers"            $hold_count
figure "hold buffer area pct"    [format %.2f [expr {100.0 * [dict get $areas hold] / [dict get $areas cells]}]]

# ==================================================================
# Slack
# ==================================================================

figure "setup wns ss ns"         [format %.3f [sta::worst_slack -corner ss -max]]
figure "setup tns ss ns"         [format %.1f [sta::total_negative_slack -corner ss -max]]
figure "hold wns ff ns"          [format %.3f [sta::worst_slack -corner ff -min]]
figure "hold wns ss ns"          [format %.3f [sta::worst_slack -corner ss -min]]
figure "hold tns ff ns"          [format %.1f [sta::total_negative_slack -corner ff -min]]

# The flow's constraints leave the scan controls free, so their port
# paths lead the figures above. In func they are held at 0.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
figure "setup wns ss func ns"    [format %.3f [sta::worst_slack -corner ss -max]]
figure "setup tns ss func ns"    [format %.1f [sta::total_negative_slack -corner ss -max]]
figure "hold wns ff func ns"     [format %.3f [sta::worst_slack -corner ff -min]]
unset_case_analysis [get_ports {scan_mode scan_en}]

# ==================================================================
# Clocks
# ==================================================================

set channel [open $flow_dir/skew_plan.json]
set plan    [json::json2dict [read $channel]]
close $channel

# Group members by their clock pins; SRAMs by clk0
set grouped [dict create]
foreach group [dict get $plan groups] {
    foreach member [dict get $group members] {
        set inst [$block findInst $member]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $member]]
        }
        if {$inst eq "NULL"} {
            error "skew plan: no instance $member"
        }
        set pin_name [expr {[[$inst getMaster] isBlock] ? "clk0" : "CLK"}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N clk0} && [$iterm isInputSignal]} {
                set pin_name [[$iterm getMTerm] getName]
            }
        }
        dict lappend grouped [dict get $group name] [sta::find_pin "[$inst getName]/$pin_name"]
    }
}
set scheduled [concat {*}[dict values $grouped]]

sta::worst_slack_cmd max
set nominal {}
set ring    {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    # Lockups follow their launching registers, not the nominal tree
    set name [get_full_name [$pin instance]]
    if {$cell in $sram_masters || [string match *dlclkp* $cell] || $pin in $scheduled
        || [string match scan_lockup_* $name]} {
        continue
    }
    set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $corners clk_smp]} {
        lappend nominal $pin
    } elseif {[dict exists $corners clk_ring]} {
        lappend ring $pin
    }
}

foreach corner {ss ff} {
    lassign [spread $nominal clk_smp $corner] mean low high
    set nominal_mean($corner) $mean
    figure "clk_smp nominal $corner ns"  [format "%.3f  (%.3f to %.3f, %d registers)" $mean $low $high [llength $nominal]]
    figure "clk_smp spread $corner ns"   [format %.3f [expr {$high - $low}]]
}
foreach corner {ss ff} {
    lassign [spread $ring clk_ring $corner] mean low high
    figure "clk_ring insertion $corner ns" [format "%.3f  (spread %.3f)" $mean [expr {$high - $low}]]
}

foreach group [dict get $plan groups] {
    set name [dict get $group name]
    foreach corner {ss ff} {
        lassign [spread [dict get $grouped $name] clk_smp $corner] mean low high
        set offset  [expr {$mean - $nominal_mean($corner)}]
        set planned [dict get $group offset_${corner}_ns]
        figure "group $name $corner ns" [format "%.3f  offset %+.3f, plan %+.3f, off plan %+.3f, spread %.3f" \
                                             $mean $offset $planned [expr {$offset - $planned}] [expr {$high - $low}]]
    }
}

# Port registers against the mean arrival of every clk_smp register,
# found within a few cells of their ports
proc port_registers {ports direction} {
    set found   {}
    set pending {}
    foreach port $ports {
        lappend pending [list [[[ord::get_db_block] findBTerm $port] getNet] 0]
    }
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL" && ![string match *dlclkp* [[$inst getMaster] getName]]} {
                lappend found [sta::find_pin "[$inst getName]/CLK"]
            } elseif {$depth < 3} {
                foreach next [$inst getITerms] {
                    if {($direction eq "in" ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                        lappend pending [list [$next getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

set input_ports {adc_valid fft_credit}
for {set bit 0} {$bit < 60} {incr bit} {
    lappend input_ports "adc_data\[$bit\]"
}
set output_ports {fft_valid}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend output_ports "fft_data\[$bit\]"
}
set port_registers [concat [port_registers $input_ports in] [port_registers $output_ports out]]
lassign [::clock_arrival::measure clk_smp] clock_name pins means
foreach corner {ss ff} {
    set mean  [expr {[dict get $means $corner] * 1e9}]
    set worst 0.0
    foreach pin $port_registers {
        set worst [expr {max($worst, abs([dict get [pin_arrival $pin clk_smp] $corner] - $mean))}]
    }
    figure "port registers from mean $corner ns" [format "%.3f  (%d registers, mean %.3f)" $worst [llength $port_registers] $mean]
}

close $report
