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

# The placer can draw a string of scan-chained registers out of the top
# region into the edge strips, some 300 um from the rest, and the top's
# tree then reaches them with two more levels. Such registers go back to the
# nearest point of the region between the port fences. With
# PCE_REGION_LOCKUPS set, the chains' lockup latches, which the placer pulls
# toward the next slice's scan pins, go back with them.
proc registers_into_region {} {
  set block [ord::get_db_block]
  set west [[[$block findInst u_slice1] getBBox] xMax]
  set east [[[$block findInst u_slice2] getBBox] xMin]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $west + 1} { set west [expr {max($west, [$box xMax])}] }
      if {[$box xMax] >= $east - 1} { set east [expr {min($east, [$box xMin])}] }
    }
  }
  set margin [ord::microns_to_dbu 2.0]
  # Macros and soft blockages inside the region (the staging SRAMs and their
  # pin channels) are stepped over, so that a register lands in logic rows.
  set keep_out {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] getType] in {BLOCK RING}} {
      set box [$inst getBBox]
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set lockups [info exists ::env(PCE_REGION_LOCKUPS)]
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && !($lockups && [string match DLL* $master])} continue
    if {[$inst isFixed] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    if {$x >= $west && $x <= $east} continue
    set width [[$inst getMaster] getWidth]
    set to [expr {$x < $west ? $west + $margin : $east - $margin - $width}]
    set stepped 1
    while {$stepped} {
      set stepped 0
      foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$y < $by0 || $y >= $by1 || $to + $width <= $bx0 || $to >= $bx1} continue
        set to [expr {$x < $west ? $bx1 + $margin : $bx0 - $margin - $width}]
        set stepped 1
      }
    }
    puts [format "  into the region: %s from %.1f to %.1f um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $to]]
    $inst setLocation $to $y
    incr moved
  }
  puts "registers moved into the top region: $moved"
}

# first spread, for the chains
global_placement -density $density -skip_io

# scan chains
stitch_chains $::env(PCE_CHAIN_BLOCKS)
global_connect

# timing-driven placement
global_placement -timing_driven -routability_driven -density $density
if {$level eq "top" && [info exists ::env(PCE_REGION_REGISTERS)]} { registers_into_region }
if {$level eq "top"} { buffer_far_buses }
if {$level eq "top" && [info exists ::env(PCE_FAR_RESETS)]} { buffer_far_resets }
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
