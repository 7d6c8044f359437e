# ------------------------------------------------------------------
# floorplan.tcl : outline, rows, tracks and scan flops
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_timing_views
read_physical_views
read_verilog $flow_dir/1_synth.v
link_design bolsena_dcr
read_constraints

# ==================================================================
# Outline
# ==================================================================

# Core = (synthesized cell area + SRAM area) / utilization, 1.4:1 wide
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area   [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {$site_width * round(sqrt($core_area * $core_aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $core_aspect_ratio / $row_height)}]

# Core corner on the site and row grids, about core_margin in from the die
set core_x [expr {$site_width * ceil($core_margin / $site_width)}]
set core_y [expr {$row_height * ceil($core_margin / $row_height)}]
set die_width  [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

puts [format "Cell area     %12.1f um2" $cell_area]
puts [format "SRAM area     %12.1f um2" $macro_area]
puts [format "Core          %8.2f x %8.2f um, utilization %.3f" $core_width $core_height \
          [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

source $platform_dir/make_tracks.tcl

# ==================================================================
# ABC buffers
# ==================================================================

# ABC fans a net out through chains of buffers in series, each driving
# ten loads, up to eight deep on the CORDIC and CIC operand nets, which
# repair at placement does not undo (run r006). They are removed before
# placement, and the placement stage buffers by location instead. The
# outline above still counts them, as the synthesized area.
remove_buffers

# ==================================================================
# Scan flops
# ==================================================================

# Every flop takes the scan twin of its own drive (dfrtp_1 to sdfrtp_1,
# edfxtp_1 to sedfxtp_1) before the power grid exists. scan_replace
# would take the larger twins with Q_N. Chains are stitched after
# global placement.
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> flop]} {
        continue
    }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
        error "no scan twin for [$inst getName] ($name)"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    incr swapped
}
puts "Scan flops    $swapped"

save_stage 2_1_floorplan.odb
