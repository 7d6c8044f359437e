# ------------------------------------------------------------------
# load.tcl : views, corners and constraints for each stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set flow_dir     $::env(FLOW_DIR)
set views_dir    $::env(VIEWS_DIR)
set project_root $::env(PROJECT_ROOT)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Slow corner for setup, fast corner for hold. The SRAMs have a typical
# view only, which both corners take with the SDC's 10% derate.
proc read_timing_views {} {
    global cell_libs views_dir sram_masters
    define_corners ss ff
    # The same SRAM view is read once for each corner
    suppress_message STA 1140
    read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach master $sram_masters {
        read_liberty -corner ss $views_dir/${master}_TT_1p8V_25C.lib
        read_liberty -corner ff $views_dir/${master}_TT_1p8V_25C.lib
    }
}

proc read_physical_views {} {
    global platform_dir views_dir sram_masters
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
        read_lef $views_dir/$master.lef
    }
}

# The platform's wire RC is correlated to nominal, and the kit's max
# rules give up to 1.9 times its resistance at ss. The signal layers and
# estimate wires then take values of each corner fitted to this block's
# extracted parasitics (run r018).
proc read_layer_rc {} {
    global project_root platform_dir
    source $platform_dir/setRC.tcl
    source $project_root/flow/scripts/layer_rc.tcl
}

# The flow's SDC leaves scan_en and scan_mode free, so that repair sees
# shift paths as well as functional ones.
proc read_constraints {} {
    global project_root dont_use_cells
    read_sdc $project_root/flow/sdc/flow.sdc
    read_layer_rc
    foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}

proc load_stage {odb} {
    global flow_dir
    read_timing_views
    read_db $flow_dir/$odb
    read_constraints
}

# Wall-clock time at the end of a step, for the stage's log
proc step_done {label} {
    puts [format "%-34s %s" "$label done" [clock format [clock seconds] -format %H:%M:%S]]
}

proc save_stage {odb} {
    global flow_dir
    write_db $flow_dir/$odb
}

# Locked cells: only new and resized cells may move. A moved sink of a
# wide-rule clock net would send that net to the incremental router,
# which stopped with GRT-0183 on such a net (run r012), and a moved
# cell of a routed database breaks the wires at its pins.
proc masters {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [[$inst getMaster] getName]
    }
    return $state
}

proc lock_unchanged {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Hold endpoints that repair_timing leaves (RSZ-0064) each get a delay
# cell on the endpoint pin, one a round, where setup slack allows it.
# The names follow repair_timing's, so that they count as hold buffers.
# With parasitics none, the new nets are left unestimated (a routed
# database, whose other nets keep their extracted parasitics).
proc mend_hold {cell margin setup_cost rounds {parasitics placement}} {
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set pins {}
        foreach pin [all_registers -data_pins] {
            set hold [get_property $pin slack_min]
            if {$hold eq "" || $hold >= $margin} {
                continue
            }
            # A delay ahead of a transparent lockup passes on to the
            # shift path behind it, which the latch's own check misses
            set name  [get_full_name $pin]
            if {[string match scan_lockup_* $name]} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup ne "" && $setup < $setup_cost} {
                puts [format "mend_hold: %s left, setup slack %.3f ns" $name $setup]
                continue
            }
            lappend pins $pin
        }
        if {![llength $pins]} {
            break
        }
        foreach pin $pins {
            incr added
            insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -buffer_name hold[expr {900000 + $added}] -net_name hold_net[expr {900000 + $added}]
        }
        if {$parasitics ne "none"} {
            estimate_parasitics -$parasitics
        }
        puts [format "mend_hold: round %d, %d delay cells, hold WNS %.3f ns" $round [llength $pins] \
                  [expr {[sta::worst_slack_cmd min] * 1e9}]]
    }
    return $added
}

# A net that shares its name with an instance makes the written netlist
# illegal (a Verilog module has one name space for both) and leaves the
# SPEF's internal nodes of that net unreadable. The clock stage and the
# fan-out buffering name their nets after their drivers, so each such
# net takes the suffix _net. Returns the number renamed.
proc separate_net_names {} {
    set block   [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} {
            continue
        }
        set new ${name}_net
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
    puts "separate_net_names: $renamed nets renamed"
    return $renamed
}

# The detailed placer legalizes repair_antennas' diodes without the
# padding of the cells around them, so a diode can land against a tie
# cell's side, which check_placement then rejects. Ahead of an antenna repair each free site
# that a tie cell's padding keeps gets a fixed one-site tap cell as a
# guard, and the guards are removed after the repair. Returns the guards.
proc guard_ties {} {
    global site_width
    set block [ord::get_db_block]
    set site  [um $site_width]
    set guard_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
    # Occupied sites of each row, by the row's y
    set occupied [dict create]
    set ties {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set y   [$box yMin]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
            dict set occupied $y,$x 1
        }
        if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
            lappend ties $inst
        }
    }
    # Rows by y; the SRAMs split a row into several
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set guards {}
    foreach tie $ties {
        set box [$tie getBBox]
        set y   [$box yMin]
        if {![dict exists $rows $y]} {
            continue
        }
        foreach x [list [expr {[$box xMin] - $site}] [$box xMax]] {
            set in_row 0
            foreach span [dict get $rows $y] {
                lassign $span row_x0 row_x1
                if {$x >= $row_x0 && $x + $site <= $row_x1} {
                    set in_row 1
                }
            }
            if {!$in_row || [dict exists $occupied $y,$x]} {
                continue
            }
            set guard [odb::dbInst_create $block $guard_master "tie_guard_[llength $guards]"]
            $guard setOrient [$tie getOrient]
            $guard setLocation $x $y
            $guard setPlacementStatus FIRM
            dict set occupied $y,$x 1
            lappend guards $guard
        }
    }
    puts "guard_ties: [llength $guards] guards beside [llength $ties] tie cells"
    return $guards
}

proc release_ties {guards} {
    foreach guard $guards {
        odb::dbInst_destroy $guard
    }
}
