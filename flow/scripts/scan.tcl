# ------------------------------------------------------------------
# scan.tcl : scan chains by location and offset, with lockups
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_procs.tcl]

load_stage 3_1_gplace.odb
package require json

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

# Walk back from a net through buffers to the port that drives it
proc source_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"
            || ![regexp {^sky130_fd_sc_hd__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# The next element of a chain: a scan input, or a lockup latch
proc scan_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]])} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] > 1} {
        error "[$net getName] feeds [llength $loads] scan inputs"
    }
    return [expr {[llength $loads] ? [lindex $loads 0] : "NULL"}]
}

# ==================================================================
# Clock gates
# ==================================================================

# Each gate must pass the clock in shift, so its test enable comes
# from scan_en
set gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
        error "clock gate [$inst getName] does not take scan_en on SCE"
    }
    incr gates
}
if {!$gates} {
    error "no clock gate found"
}
puts "Clock gates   $gates, each with scan_en on SCE"

# ==================================================================
# Skew plan
# ==================================================================

# Offsets at ss from the plan, zero for every other flop
set plan_path [expr {[info exists ::env(SKEW_PLAN)] ? $::env(SKEW_PLAN) : "$flow_dir/skew_plan.json"}]
if {![file exists $plan_path]} {
    error "skew plan $plan_path not found"
}
set plan_file [open $plan_path]
set plan [json::json2dict [read $plan_file]]
close $plan_file

set offset_of [dict create]
set group_of  [dict create]
foreach group [dict get $plan groups] {
    foreach member [dict get $group members] {
        dict set offset_of $member [dict get $group offset_ss_ns]
        dict set group_of  $member [dict get $group name]
    }
}

proc offset {flop} {
    set name [$flop getName]
    return [expr {[dict exists $::offset_of $name] ? [dict get $::offset_of $name] : 0.0}]
}

proc group {flop} {
    set name [$flop getName]
    return [expr {[dict exists $::group_of $name] ? [dict get $::group_of $name] : "nominal"}]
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

set flop_count 0
foreach member [dict keys $offset_of] {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
        error "plan member $member is not in the design"
    }
    if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
puts "Plan          [llength [dict get $plan groups]] groups, $flop_count scan flops offset"

set chains [concat [order_chains [dict get $domains smp] $scan_chains_smp] \
                   [order_chains [dict get $domains ring] $scan_chains_ring]]

# ==================================================================
# Stitching
# ==================================================================

set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]

set index 0
foreach chain $chains {
    # Latest group first, so that the clock arrives no later at each
    # step than at the one before; location order within a group
    set ranked {}
    foreach flop $chain {
        lappend ranked [list [offset $flop] $flop]
    }
    set chain {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lappend chain [lindex $entry 1]
    }

    # The ends of a chain are port registers, which sign-off holds near
    # the mean arrival, so both are nominal flops. The last one feeds
    # logic, so that it is no synchronizer's first stage, and has a
    # reset or set and no SRAM data on its D input, so that scan_out is
    # known after reset.
    for {set end [expr {[llength $chain] - 1}]} {$end >= 0} {incr end -1} {
        set flop [lindex $chain $end]
        if {[group $flop] eq "nominal" && [can_end_chain $flop]} {
            break
        }
    }
    if {$end < 0} {
        error "chain $index: no flop that can end it"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    # The first flop also feeds logic: a lockup may follow it, and a
    # synchronizer's first stage that fed one failed the crossings check
    # (u_rst_sync_ring_to_smp/stage[0], run r020).
    for {set start 0} {$start < [llength $chain] - 1} {incr start} {
        set flop [lindex $chain $start]
        if {[group $flop] eq "nominal" && [feeds_logic $flop]} {
            break
        }
    }
    set chain [concat [list [lindex $chain $start]] [lreplace $chain $start $start]]

    # A step to a later-clocked flop goes through a lockup latch on the
    # launching flop's clock net. The latch holds the bit through the
    # high phase, so the later edge still takes the old value.
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net     [$scan_in getNet]
    set last    {}
    set step    0
    foreach flop $chain {
        if {$last ne "" && [offset $last] < [offset $flop]} {
            if {[regexp {sync[^/]*/stage\\\[0\\\]} [$last getName]]} {
                error "chain $index: lockup after the synchronizer stage [$last getName]"
            }
            set name   "scan_lockup_${index}_$step"
            set lockup [odb::dbInst_create $block $lockup_master $name]
            set output [odb::dbNet_create $block ${name}_q]
            [$lockup findITerm D] connect $net
            [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            [$lockup findITerm Q] connect $output
            lassign [$last getLocation] x y
            $lockup setLocation $x $y
            $lockup setPlacementStatus PLACED
            set net $output
        }
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm Q] connect $net
        }
        set last $flop
        incr step
    }

    # The RTL ties scan_out low; the tie goes once nothing else uses it.
    # The port takes a buffer of its own beside the last flop, as every
    # other switching port does.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net  [$scan_out getNet]
    set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_buffer_$index]
    set port_net [odb::dbNet_create $block scan_out_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    $scan_out connect $port_net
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
    incr index
}

# ==================================================================
# Chain check
# ==================================================================

# Each chain is traced again from its scan_in port through SCD pins
# and lockups to its scan_out port
set on_chain [dict create]
set lengths  {}
set lockups  0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set net      [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length   0
    set groups   [dict create]
    set latches  0
    set previous {}
    set pending  0
    while {[set load [scan_load $net]] ne "NULL"} {
        set inst [$load getInst]
        if {[[$inst getMaster] getName] eq [$lockup_master getName]} {
            if {$previous eq "" || [[$inst findITerm GATE_N] getNet] ne [[$previous findITerm CLK] getNet]} {
                error "[$inst getName] is not clocked from the flop before it"
            }
            incr latches
            set pending 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {[dict exists $on_chain [$inst getName]]} {
            error "chain $index reaches [$inst getName] twice"
        }
        if {$previous ne "" && [offset $previous] < [offset $inst] && !$pending} {
            error "chain $index steps from [$previous getName] to the later-clocked [$inst getName] without a lockup"
        }
        dict set on_chain [$inst getName] $index
        dict incr groups [group $inst]
        incr length
        set previous $inst
        set pending  0
        set net [[$inst findITerm Q] getNet]
    }
    set buffer [$block findInst scan_out_buffer_$index]
    if {$buffer eq "NULL" || [[$buffer findITerm A] getNet] ne $net} {
        error "chain $index does not reach its scan_out buffer"
    }
    set net  [[$buffer findITerm X] getNet]
    set ends [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"scan_out\[$index\]" ni $ends} {
        error "chain $index does not reach scan_out\[$index\]"
    }
    lappend lengths $length
    incr lockups $latches
    puts [format "Chain %d  %-4s %5d flops, %d lockups, groups %s, ends on %s" $index \
              [expr {$index < $scan_chains_smp ? "smp" : "ring"}] $length $latches \
              [join [lmap {name count} $groups {format "%s %d" $name $count}] ", "] [$previous getName]]
}

set flop_total [expr {[llength [dict get $domains smp]] + [llength [dict get $domains ring]]}]
if {[dict size $on_chain] != $flop_total} {
    error "[expr {$flop_total - [dict size $on_chain]}] of $flop_total scan flops are on no chain"
}
set smp_lengths [lrange $lengths 0 [expr {$scan_chains_smp - 1}]]
set average     [expr {double([tcl::mathop::+ {*}$smp_lengths]) / $scan_chains_smp}]
set balance     [expr {([tcl::mathfunc::max {*}$smp_lengths] - [tcl::mathfunc::min {*}$smp_lengths]) / $average}]
if {$balance > $scan_balance} {
    error [format "clk_smp chains differ by %.1f%%, over %.0f%%" [expr {100 * $balance}] [expr {100 * $scan_balance}]]
}
puts [format "Chains        %d flops, %d lockups, clk_smp chains within %.2f%%" \
          $flop_total $lockups [expr {100 * $balance}]]

save_stage 3_2_scan.odb
