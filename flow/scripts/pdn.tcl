# ------------------------------------------------------------------
# pdn.tcl : tap cells and power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 2_3_pins.odb

# ==================================================================
# Tap cells
# ==================================================================

tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VPWR -pin_pattern {^VPWR$}  -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$}  -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ==================================================================
# Core grid
# ==================================================================

# met1 rails, met4 vertical and met5 horizontal straps, pins on met5
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch_met4 \
    -offset [expr {$strap_pitch_met4 / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch_met5 \
    -offset [expr {$strap_pitch_met5 / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ==================================================================
# SRAM grids
# ==================================================================

# The core's met5 straps run on over each SRAM, which blocks met1 to
# met4 only, and land on the vertical met4 edges of its supply rings.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

save_stage 2_4_pdn.odb
