# Power grid

source [file dirname [info script]]/load.tcl

open_stage floorplan

# join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 straps, and an M8 and M9 mesh that carries
# the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_spacing \
    -pitch $mesh_strap_pitch -offset [expr {$mesh_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width -spacing $mesh_strap_spacing \
    -pitch $mesh_strap_pitch -offset [expr {$mesh_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default cut arrays between M5 and M9 break the via spacing rules, so
# give the connections the cut pitches that pass.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_to_m8_cut_pitch -max_rows $m5_to_m8_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_to_m9_cut_pitch

# The SRAMs carry their supply on M4 stripes: the M5 straps that cross them
# take vias down to those stripes. The grid takes every master that the
# SRAMs use.
set grid_masters [lsort -unique [lmap sram [find_srams pdn] {[$sram getMaster] getName}]]
puts "pdn: SRAM grid on [join $grid_masters {, }]"
define_pdn_grid -name sram -macro -cells $grid_masters -voltage_domains CORE \
    -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
