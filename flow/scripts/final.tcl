# ------------------------------------------------------------------
# final.tcl : fill, final database, netlist and parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]

set ::clock_tree_built 1
load_stage $::env(FINAL_FROM).odb

set block [ord::get_db_block]
separate_net_names
plain_instance_names

# ==================================================================
# Fill
# ==================================================================

# Fill cells only: decap cells placed after routing can break spacing
# to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ==================================================================
# Final views
# ==================================================================

# The database and the DEF are written before extraction, which drops
# the router's patches.
save_stage 6_final.odb
write_def $flow_dir/6_final.def

set physical {}
foreach inst [$block getInsts] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} [[$inst getMaster] getName]]} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $flow_dir/6_final.v

# ==================================================================
# Parasitics
# ==================================================================

# Maximum RC for the slow corner, minimum for the fast one
foreach {corner rules} [list ss $rcx_rules_max ff $rcx_rules_min] {
    extract_parasitics -ext_model_file $rules
    write_spef $flow_dir/6_final_$corner.spef
}
foreach corner {ss ff} {
    read_spef -corner $corner $flow_dir/6_final_$corner.spef
}

set report_stage 6_final
source [file join [file dirname [info script]] stage_report.tcl]
