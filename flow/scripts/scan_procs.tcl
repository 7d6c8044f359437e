# ------------------------------------------------------------------
# scan_procs.tcl : chain-end rules shared by scan and ECO stages
# ------------------------------------------------------------------

# A flop that captures an SRAM's read data, through buffers at most,
# holds an unknown value from the first clock after reset in a
# four-state simulation: chain 0 of run r023 ended on
# u_sincos_table/read_capture[14], and scan_out[0] was unknown from then
# on. No chain ends on such a flop.
proc captures_macro {flop} {
    set net [[$flop findITerm D] getNet]
    for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
            return 1
        }
        if {![regexp {^sky130_fd_sc_hd__((clk)?buf_|clkdlybuf|dlygate|dlymetal)} [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# A chain must not end on a synchronizer's first stage. Such a stage
# feeds one flop's D input and nothing else, so the last flop of each
# chain must feed some logic.
proc feeds_logic {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        return 1
    }
    set load [lindex $loads 0]
    return [expr {![regexp {^sky130_fd_sc_hd__se?df} [[[$load getInst] getMaster] getName]]
                  || [[$load getMTerm] getName] ne "D"}]
}

# The last flop of a chain drives scan_out, so it must feed logic, have
# a reset or set, and hold no SRAM data, so that scan_out is known after
# reset
proc can_end_chain {flop} {
    return [expr {[feeds_logic $flop] && ![captures_macro $flop]
                  && [regexp {^sky130_fd_sc_hd__sdf[rs]} [[$flop getMaster] getName]]}]
}
