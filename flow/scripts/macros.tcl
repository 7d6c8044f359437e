# ------------------------------------------------------------------
# macros.tcl : SRAM rows, halos and channel blockages
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x1 [dbu [$core xMin]]
set core_y1 [dbu [$core yMin]]
set core_x2 [dbu [$core xMax]]
set core_y2 [dbu [$core yMax]]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Lowest y at or above bottom that puts the top edge on the SRAM grid
proc grid_bottom {bottom height} {
    global macro_grid macro_grid_offset
    set top  [expr {$bottom + $height}]
    set step [expr {ceil(($top - $macro_grid_offset) / $macro_grid - 1e-6)}]
    return [expr {$step * $macro_grid + $macro_grid_offset - $height}]
}

# Highest y at or below top that puts the top edge on the SRAM grid
proc grid_top {top} {
    global macro_grid macro_grid_offset
    set step [expr {floor(($top - $macro_grid_offset) / $macro_grid + 1e-6)}]
    return [expr {$step * $macro_grid + $macro_grid_offset}]
}

# ==================================================================
# North row, west to east
# ==================================================================

set x [expr {$core_x1 + $macro_edge_offset}]
foreach entry [dict get $macro_rows north] {
    lassign $entry pattern orientation
    set inst   [find_macro $pattern]
    set width  [dbu [[$inst getMaster] getWidth]]
    set height [dbu [[$inst getMaster] getHeight]]
    set top    [grid_top [expr {$core_y2 - $macro_edge_offset}]]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $height}]] \
        -orientation $orientation -exact
    set x [expr {$x + $width + $macro_spacing}]
}

# ==================================================================
# South row, east to west
# ==================================================================

set x [expr {$core_x2 - $macro_edge_offset}]
foreach entry [lreverse [dict get $macro_rows south]] {
    lassign $entry pattern orientation
    set inst   [find_macro $pattern]
    set width  [dbu [[$inst getMaster] getWidth]]
    set height [dbu [[$inst getMaster] getHeight]]
    set x      [expr {$x - $width}]
    set bottom [grid_bottom [expr {$core_y1 + $macro_edge_offset}] $height]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] \
        -orientation $orientation -exact
    set x [expr {$x - $macro_spacing}]
}

# ==================================================================
# Halos and channels
# ==================================================================

# Rows under the macros and their halos are removed
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The placer fills the channels between SRAMs with logic, and routing
# then overflows at their mouths. Soft blockages keep them for buffers.
foreach row {north south} {
    set boxes {}
    foreach entry [dict get $macro_rows $row] {
        lappend boxes [[find_macro [lindex $entry 0]] getBBox]
    }
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set channel [odb::dbBlockage_create $block \
                         [$west xMax] [expr {min([$west yMin], [$east yMin])}] \
                         [$east xMin] [expr {max([$west yMax], [$east yMax])}]]
        $channel setSoft
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "%-28s %-3s (%8.3f %8.3f) (%8.3f %8.3f)" [$inst getName] [$inst getOrient] \
                  [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
    }
}

save_stage 2_2_macros.odb
