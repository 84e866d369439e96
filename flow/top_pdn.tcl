# Rysy-PCE engine power grid: rails and M5 straps in the top region, an M8
# and M9 mesh over the whole die, and via stacks from M8 down to the slices'
# M5 straps; M6 and M7 carry no straps
source [file join [file dirname [info script]] common.tcl]
stage_start pdn

read_kit_lefs
read_db $build/floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top region and mesh
# The mesh uses the widest M8 and M9 straps the kit allows (2 um) at an 8 um
# pitch; straps of 1.6 um at 12 um left 2.7% of static drop against the 2%
# share of the top. The M8 to M9 cuts are spaced at 0.114 um, and the stacks
# from M5 get a wider cut pitch, because closer cuts break the V6 spacing rule.
# A stack from M5 to M8 takes at most eight rows of cuts: across a whole 2 um
# M8 strap its M6 pads stood 1.97 um tall, over the 0.64 um that M6 allows
# (M6.W.2); eight rows give pads of 0.614 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.96 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the M5 straps land on their M4 pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

# slices: stacks from the mesh down to their M5 straps, which are also the
# feed points of the slice's own drop run
define_pdn_grid -name slice -voltage_domains CORE -macro -cells pce_slice
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8

pdngen
clear_supply_vias_at_sram_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
