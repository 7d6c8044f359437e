# ------------------------------------------------------------------
# skew_paths.tcl : placed slack between offset group registers
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts load.tcl]

foreach name {ODB SKEW_DIR} {
    if {![info exists ::env($name)]} {
        error "set ODB to a placed database and SKEW_DIR to the output folder"
    }
}
if {![file exists $::env(ODB)]} {
    error "$::env(ODB) not found"
}

read_timing_views
read_db $::env(ODB)
read_sdc $project_root/flow/sdc/func.sdc
read_layer_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# ==================================================================
# Offset groups
# ==================================================================

# Each group is its macros, the registers that capture their read data,
# and the registers on its ports. A capture register stays on its
# macro's clock, because the read data may change 1 ns after the next
# rising edge, which the Liberty view does not show.
#   group          macros                 count  ports
set group_table {
    chirp_launch   {*u_coef_ram/u_macro}   1     {chirp_wdata[*] chirp_addr[*] chirp_strobe}
    ramp_capture   {}                      0     {chirp_ramp_start chirp_profile[*]}
    table_read     {*u_table_ram/u_macro}  1     {}
    history_read   {*u_hist_ram*/u_macro}  4     {}
}

proc instance_of {pin} {
    return [get_cells -of_objects $pin]
}

# Names as the database keeps them, with brackets escaped, so that
# findInst and get_cells both take them as they stand
proc name_of {cell} {
    return [[sta::sta_to_db_inst $cell] getName]
}

# Registers on ports that are timed from the mean arrival stay at
# nominal, because sign-off holds them near the mean (specification,
# section 12). Scan ports join later, at stitching, which ends chains
# on nominal flops.
set mean_timed [dict create]
foreach port [get_ports {adc_* fft_*}] {
    if {[get_property $port direction] eq "output"} {
        set pins [get_fanin -to $port -startpoints_only -flat]
    } else {
        set pins [get_fanout -from $port -endpoints_only -flat]
    }
    foreach pin $pins {
        if {![get_property $pin is_port]} {
            dict set mean_timed [name_of [instance_of $pin]] 1
        }
    }
}
puts "Mean-timed port registers: [dict size $mean_timed]"

set clock_pin   [dict create]
set group_of    [dict create]
set members     [dict create]
foreach {group macros count ports} $group_table {
    set found {}

    foreach pattern $macros {
        foreach macro [get_cells -quiet $pattern] {
            set name [name_of $macro]
            lappend found $name
            dict set clock_pin $name [$macro find_pin clk0]
            foreach pin [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] \
                             -endpoints_only -flat] {
                set capture [instance_of $pin]
                lappend found [name_of $capture]
                dict set clock_pin [name_of $capture] [$capture find_pin CLK]
            }
        }
    }
    # The expected count catches a pattern that no longer matches
    set macro_count [llength [lsearch -all -glob $found *u_macro]]
    if {$macro_count != $count} {
        error "$group: $macro_count macros match $macros, $count expected"
    }

    foreach port [get_ports -quiet $ports] {
        if {[get_property $port direction] eq "output"} {
            set pins [get_fanin -to $port -startpoints_only -flat]
        } else {
            set pins [get_fanout -from $port -endpoints_only -flat]
        }
        foreach pin $pins {
            set register [instance_of $pin]
            lappend found [name_of $register]
            dict set clock_pin [name_of $register] [$register find_pin CLK]
        }
    }

    set kept {}
    foreach name [lsort -unique $found] {
        if {[dict exists $mean_timed $name]} {
            puts "$group: $name is on a mean-timed port path and stays at nominal"
            dict unset clock_pin $name
        } else {
            lappend kept $name
        }
    }
    set found $kept
    if {![llength $found]} {
        error "$group: no members"
    }
    foreach name $found {
        if {[dict exists $group_of $name]} {
            error "$name is in both [dict get $group_of $name] and $group"
        }
        dict set group_of $name $group
    }
    dict set members $group $found
    puts [format "%-14s %4d members" $group [llength $found]]
}

# ==================================================================
# Register pairs
# ==================================================================

# Only clk_smp to clk_smp paths take part. Crossings are bounded
# with the clock latency ignored, so an offset cannot help or hurt them.
proc on_smp {path} {
    foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $path $side]
        if {$clock eq "" || [get_name $clock] ne "clk_smp"} {
            return 0
        }
    }
    return 1
}

proc note_slack {key kind slack} {
    global worst
    if {![dict exists $worst $key $kind] || $slack < [dict get $worst $key $kind]} {
        dict set worst $key $kind $slack
    }
}

set corners {setup {ss max} hold {ff min}}
set worst   [dict create]

dict for {name pin} $clock_pin {
    # fan-out, one worst path per endpoint
    dict for {kind corner} $corners {
        lassign $corner corner_name delay
        foreach path [find_timing_paths -from $pin -corner $corner_name -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            if {[get_property $endpoint is_port] || ![on_smp $path]} {
                continue
            }
            note_slack [list $name [name_of [instance_of $endpoint]]] $kind [get_property $path slack]
        }
    }

    # fan-in from registers only, since ports are pin timed
    set inputs {}
    foreach input [get_pins -of_objects [instance_of $pin] -filter "direction == input"] {
        if {$input ne $pin} {
            lappend inputs $input
        }
    }
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            continue
        }
        set start_name [name_of [instance_of $start]]
        dict for {kind corner} $corners {
            lassign $corner corner_name delay
            foreach path [find_timing_paths -from $start -to $inputs -corner $corner_name \
                              -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
                if {[on_smp $path]} {
                    note_slack [list $start_name $name] $kind [get_property $path slack]
                }
            }
        }
    }
}

# ==================================================================
# Output
# ==================================================================

file mkdir $::env(SKEW_DIR)

set file [open [file join $::env(SKEW_DIR) skew_members.tsv] w]
puts $file "group\tinstance\tmaster"
dict for {group names} $members {
    foreach name $names {
        puts $file "$group\t$name\t[get_property [instance_of [dict get $clock_pin $name]] ref_name]"
    }
}
close $file

set file    [open [file join $::env(SKEW_DIR) skew_paths.tsv] w]
set written 0
puts $file "from_group\tto_group\tsetup_ss_ns\thold_ff_ns\tfrom\tto"
dict for {key slacks} $worst {
    lassign $key from to
    if {![dict exists $slacks setup] || ![dict exists $slacks hold]} {
        error "$from to $to: no [expr {[dict exists $slacks setup] ? "hold" : "setup"}] path at its corner"
    }
    set from_group [expr {[dict exists $group_of $from] ? [dict get $group_of $from] : "nominal"}]
    set to_group   [expr {[dict exists $group_of $to]   ? [dict get $group_of $to]   : "nominal"}]
    puts $file [format "%s\t%s\t%.4f\t%.4f\t%s\t%s" $from_group $to_group \
                    [dict get $slacks setup] [dict get $slacks hold] $from $to]
    incr written
}
close $file
puts "Register pairs $written, written to $::env(SKEW_DIR)"
