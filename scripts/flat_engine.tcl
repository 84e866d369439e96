# Rysy-PCE engine read flat for timing: the top's final netlist with the
# slices' netlist linked under it, the extraction of both levels, and one
# mode's constraints (FLAT_MODE) at one corner (FLAT_CORNER)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# design
# The slices come in as their netlist, so the slice's views stay unread.
set level flat
read_kit_liberty $corner
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pce_top

set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "pce_slice"} { lappend slices [get_full_name $cell] }
}
set slices [lsort $slices]
if {[llength $slices] != 4} { error "expected 4 slices, found [llength $slices]" }

set ::clock_tree_built 1
set sdc_prefix [expr {[info exists ::env(FLAT_SDC_PREFIX)] ? $::env(FLAT_SDC_PREFIX) : "constraints/pce_top"}]
read_sdc $sdc_prefix.$mode.sdc
# The top's constraints end the shift-only hops at the slices' scan inputs,
# which are leaf pins there; flat, the same paths pass through them.
if {$mode eq "func"} {
  set_false_path -setup -through [get_pins u_slice*/scan_in[*]]
}
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
require_annotation

proc clock_of {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

# Mean late clock arrival at the flip-flops of clk, the top's and the slices'
# apart, as {top {mean count} slices {mean count}}; the SRAMs are left out
proc clk_flop_means {} {
  global slices
  set sum [dict create top 0.0 slices 0.0]
  set count [dict create top 0 slices 0]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {"clk" ni [clock_of $pin]} continue
    if {[regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set name [get_full_name $pin]
    set part [expr {[lsearch -exact $slices [lindex [split $name /] 0]] < 0 ? "top" : "slices"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at $name" }
    dict set sum $part [expr {[dict get $sum $part] + $arrival}]
    dict incr count $part
  }
  set means {}
  foreach part {top slices} {
    if {[dict get $count $part] == 0} { error "no flip-flops of clk in the $part" }
    dict set means $part [list [expr {[dict get $sum $part] / [dict get $count $part]}] [dict get $count $part]]
  }
  return $means
}
