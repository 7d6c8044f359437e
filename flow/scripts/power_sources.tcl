# ------------------------------------------------------------------
# power_sources.tcl : grid feed points for the sign-off drop analysis
# ------------------------------------------------------------------

# The chip grid joins each met5 strap at both core edges, so those are
# the feed points. A strap piece that reaches neither edge is fed
# through met4 only.

source [file join [file dirname [info script]] load.tcl]

read_db $flow_dir/6_final.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set inset [um 0.8]

set output [open $flow_dir/power_sources.toml w]
puts $output "# ------------------------------------------------------------------"
puts $output "# bolsena_dcr.power.toml : grid feed points at both met5 strap ends"
puts $output "# ------------------------------------------------------------------"
puts $output ""
puts $output "\[power\]"
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no supply net $name"
    }
    set points {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} {
                continue
            }
            set y [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$box xMin] <= [$core xMin]} {
                lappend points [list [dbu [expr {[$box xMin] + $inset}]] $y]
            }
            if {[$box xMax] >= [$core xMax]} {
                lappend points [list [dbu [expr {[$box xMax] - $inset}]] $y]
            }
        }
    }
    if {![llength $points]} {
        error "$name has no $supply_layer strap at a core edge"
    }
    puts $output "sources.$name = \["
    foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
        puts $output [format "    \[\"%s\", %.3f, %.3f\]," $supply_layer {*}$point]
    }
    puts $output "\]"
    puts "$name: [llength $points] feed points"
}
close $output
