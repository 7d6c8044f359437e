# ------------------------------------------------------------------
# names.tcl : instance names that survive a SPEF round trip
# ------------------------------------------------------------------

# Instance names with brackets, such as the diodes that the global route
# stage places beside each SRAM input bit (u_macro_diode_din0[18]), are
# written to SPEF escaped and then not found when it is read back
# (STA-1648, 490 in run r013), so those instances lost their parasitics.
# After routing, the brackets become underscores; wires are unchanged.
proc plain_instance_names {} {
    set block   [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        # Registers keep their escaped names (captured\[46\]), which
        # SPEF and the netlist carry unchanged
        if {![regexp {(^|[^\\])[][]} $name]} {
            continue
        }
        regsub -all {(^|[^\\])\[} $name {\1_} new
        regsub -all {(^|[^\\])\]} $new {\1} new
        while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
            append new _
        }
        $inst rename $new
        incr renamed
    }
    puts "plain_instance_names: $renamed instances renamed"
    return $renamed
}
