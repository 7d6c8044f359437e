# ------------------------------------------------------------------
# views.tcl : abstract LEF and Liberty timing models
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set view        $::env(VIEW)

# ==================================================================
# Abstract
# ==================================================================

if {$view eq "lef"} {
    read_db $flow_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $handoff_dir/bolsena_dcr.lef
    exit
}

# ==================================================================
# Timing model
# ==================================================================

if {$view ne "lib"} {
    error "VIEW must be lef or lib, not $view"
}

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output. The RC of each corner is the one its SPEF was
# extracted with.
set corner $::env(CORNER)
set spef   [dict get {ss_100C_1v60 6_final_ss.spef ff_n40C_1v95 6_final_ff.spef} $corner]

define_corners $corner
suppress_message STA 1140
read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty -corner $corner $views_dir/${master}_TT_1p8V_25C.lib
}
read_db $flow_dir/6_final.odb

# The model's arcs must not include the chip's port drivers, so the
# SDC's set_driving_cell is skipped while it is read.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $project_root/flow/sdc/func.sdc
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

read_spef $flow_dir/$spef
write_timing_model -library_name bolsena_dcr_$corner -cell_name bolsena_dcr \
    $handoff_dir/bolsena_dcr_$corner.lib
