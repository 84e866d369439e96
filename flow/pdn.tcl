# Rysy-PCE slice power grid: rails on M1 and M2, M5 straps over the whole
# core that cross every SRAM's M4 supply pins and stand as the slice's pins
source [file join [file dirname [info script]] common.tcl]
stage_start pdn

read_kit_lefs
read_db $build/floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.96 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs: the core's M5 straps land on their M4 pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_128x64} -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
clear_supply_vias_at_sram_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
