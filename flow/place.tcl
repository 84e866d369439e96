# Rysy-PCE placement: a first spread, scan chains by location, then timing
# driven placement and repair at the slow corner
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] chains.tcl]
stage_start place

read_kit_lefs
read_kit_liberty slow
read_db $build/scan.odb
read_sdc $::env(PCE_SDC)
kit_rc
kit_dont_use
router_settings
set_routing_layers -signal $::env(PCE_SIGNAL_LAYERS)

set density $::env(PCE_PLACE_DENSITY)

# the slices' port registers
if {$level eq "top"} {
  source [file join [file dirname [info script]] top_ports.tcl]
  fence_port_registers
}

# first spread, for the chains
global_placement -density $density -skip_io

# scan chains
stitch_chains $::env(PCE_CHAIN_BLOCKS)
global_connect

# timing-driven placement
global_placement -timing_driven -routability_driven -density $density
if {$level eq "top"} { buffer_far_buses }
estimate_parasitics -placement
repair_design
detailed_placement
if {$level eq "top"} { hold_far_buses }

# setup repair; SLVT is free from here on
free_slvt
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 {*}[setup_margin]
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage place
