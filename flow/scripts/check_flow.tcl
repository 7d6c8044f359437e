# ------------------------------------------------------------------
# check_flow.tcl : constraint, macro and supply checks for CI
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

if {![info exists ::env(ODB)] || ![info exists ::env(MODE)]} {
    error "set ODB to a placed database and MODE to func or shift"
}

# Every warning that a name matched nothing is kept and fails the run
set ::unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        lappend ::unmatched $message
    }
    ::sta::sta_warn_unchecked $id $message
}

read_timing_views
read_db $::env(ODB)
read_sdc $project_root/flow/sdc/$::env(MODE).sdc

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

# ==================================================================
# Constraints
# ==================================================================

foreach message $::unmatched {
    fail "$::env(MODE).sdc: $message"
}

# check_setup returns 1 when it finds nothing. Unclocked pins are left
# out: port 1 of each SRAM has its clock tied low.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
    fail "$::env(MODE): check_setup reports unconstrained endpoints, clock conflicts or loops"
}

# ==================================================================
# Macros
# ==================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
}
if {[llength $macros] != 6} {
    fail "[llength $macros] macros, 6 expected"
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# ==================================================================
# Supplies
# ==================================================================

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            if {$open < 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
            incr open
        }
    }
}
if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins on no net"
}
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    }
}

# ==================================================================
# Verdict
# ==================================================================

if {[llength $failures]} {
    puts "CHECK FLOW $::env(MODE) FAIL ([llength $failures])"
    exit 1
}
puts "CHECK FLOW $::env(MODE) PASS"
