# Rysy-PCE H-tree tap arrivals at one corner: each slice's clk pin and the
# fifth tap (the input of the top's tap buffer), and their spread. Where a
# slice's tap has pads before its pin, the tap is the first pad's input, as
# the top's tap is taken before its own pads.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] annotation.tcl]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set corner $::env(TAP_CORNER)
set spread_limit_ps 20.0

# design and parasitics
# A layout database is extracted once routed, and estimated from placement
# before; the final netlist is timed with the SPEF that sign-off extracted.
read_kit_lefs
read_kit_liberty $corner
if {[info exists ::env(TAP_DB)] && $::env(TAP_DB) ne ""} {
  read_db $::env(TAP_DB)
  set ::clock_tree_built 1
  read_sdc $::env(TAP_SDC)
  kit_rc
  set_propagated_clock [all_clocks]
  if {[[[ord::get_db_block] findNet htree_top_tap] getWire] ne "NULL"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
} else {
  read_verilog $::env(TAP_NETLIST)
  link_design pce_top
  set ::clock_tree_built 1
  read_sdc $::env(TAP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(TAP_SPEF)
  require_annotation
}

# taps
set taps {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "pce_slice"} {
    lappend taps [get_full_name $cell]/clk
  }
}
set taps [lsort $taps]
if {[llength $taps] != 4} { error "expected 4 slices, found [llength $taps]" }
if {[llength [get_cells -quiet htree_tap_top]] == 0} { error "no tap buffer htree_tap_top: the H-tree is missing" }
set slice_pins $taps
set taps [lmap pin $slice_pins {
  set pad htree_pad_[lindex [split $pin /] 0]_0
  expr {[llength [get_cells -quiet $pad]] ? "$pad/A" : $pin}
}]
lappend taps htree_tap_top/A

# arrivals
puts [format "%-18s %12s %10s" "tap ($corner)" "arrival ps" "slew ps"]
set arrivals {}
foreach tap $taps {
  set pin [get_pins $tap]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  lappend arrivals $arrival
  puts [format "%-18s %12.1f %10.1f" $tap $arrival $slew]
}
set early [tcl::mathfunc::min {*}$arrivals]
set late [tcl::mathfunc::max {*}$arrivals]
set pin_arrivals [lmap pin $slice_pins { get_property [get_pins $pin] arrival_max_rise }]
set slice_spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
set spread [expr {$late - $early}]
puts [format "slice clk pins from %.1f to %.1f ps, spread %.1f ps" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $slice_spread]
set verdict [expr {$spread <= $spread_limit_ps ? "PASS" : "FAIL"}]
puts [format "tap_spread_%s %.1f %.1f %s" $corner $spread $spread_limit_ps $verdict]
if {$verdict ne "PASS"} { exit 1 }
