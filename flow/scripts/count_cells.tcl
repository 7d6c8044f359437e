# ------------------------------------------------------------------
# count_cells.tcl : synthesized cell count and area
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_timing_views
read_physical_views
read_verilog $flow_dir/1_synth.v
link_design bolsena_dcr

# ABC buffers and tie cells are counted apart, as sign-off does
set counts [dict create cells 0 buffers 0 ties 0 flops 0 macros 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    # ABC buffers with clkbuf_1 too; before the clock tree every clkbuf is its own
    if {[string match sky130_fd_sc_hd__buf_* $name] || [string match sky130_fd_sc_hd__clkbuf_* $name]} {
        dict incr counts buffers
    } elseif {[string match sky130_fd_sc_hd__conb_* $name]} {
        dict incr counts ties
    } else {
        dict incr counts cells
        if {[string match sky130_fd_sc_hd__*df* $name]} {
            dict incr counts flops
        }
    }
}

set report [open $flow_dir/1_synth_cells.txt w]
foreach {key value} [list fir_taps $::env(FIR_TAPS) {*}$counts \
                         cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area]] {
    puts [format "%-16s %s" $key $value]
    puts $report [format "%-16s %s" $key $value]
}
close $report
