# ------------------------------------------------------------------
# eco_extract.tcl : routed database and its parasitics for the ECO
# ------------------------------------------------------------------

# Extraction rewrites the routed wires in the session (the router's
# patches go), and a detailed route after it stopped on non-orthogonal
# wires (DRT-1010). The ECO therefore starts from the database as saved
# here, before extraction, and reads the parasitics written after it.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] names.tcl]

# ECO_STAGE names the round (5_3_eco, or 5_5_eco for a second round) and
# ECO_FROM the database that it starts from
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
set from  [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]

set ::clock_tree_built 1
load_stage $from.odb
separate_net_names
plain_instance_names
save_stage ${stage}_in.odb

# Maximum RC for the slow corner, minimum for the fast one, as the
# final stage extracts them
foreach {corner rules} [list ss $rcx_rules_max ff $rcx_rules_min] {
    extract_parasitics -ext_model_file $rules
    write_spef $flow_dir/${stage}_before_$corner.spef
}
