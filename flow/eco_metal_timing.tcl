# Rysy-PCE metal-only ECO: slack of the new paths at both corners in one
# mode, on extracted wires, the paths through nets that gain a load, and the
# clock pins of the spare flops it used
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(PCE_THREADS)
set mode $::env(PCE_ECO_MODE)
stage_start eco_timing_$mode

define_corners slow fast
read_kit_lefs
read_kit_liberty slow slow
read_kit_liberty fast fast
if {$mode eq "start"} {
  read_db $::env(PCE_ECO_START_ODB)
} else {
  read_db $build/final.odb
}
set ::clock_tree_built 1
read_sdc $::env(PCE_ECO_MODE_SDC)
set_propagated_clock [all_clocks]
kit_rc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The start layout's setup slack by net (at its driver) and by input pin,
# which the patch uses to choose taps, gating pins and binding weights.
if {$mode eq "start"} {
  set out [open $::env(PCE_ECO_SLACK) w]
  foreach net [get_nets -hierarchical *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        puts $out "net [get_full_name $net] [get_property $pin slack_max]"
        break
      }
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "input"} {
      puts $out "pin [get_full_name $pin] [get_property $pin slack_max]"
    }
  }
  close $out
  exit
}

proc lines_of {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  return $lines
}

# worst slack of the paths to (or, with -through, through) the objects
proc slack_text {objects delay corner {how -to}} {
  set ends [find_timing_paths $how $objects -path_delay $delay -corner $corner]
  if {[llength $ends] == 0} { return "none" }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

set reports $build/reports
set out [open $reports/eco_timing_$mode.txt w]

# endpoints of the new paths
puts $out "# mode $mode: endpoint, setup and hold slack in ps at slow and fast"
puts $out [format "%-44s %9s %9s %9s %9s" endpoint setup_slow hold_slow setup_fast hold_fast]
foreach name [lines_of $::env(PCE_ECO_ENDPOINTS)] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "no endpoint $name" }
  set figures {}
  foreach corner {slow fast} {
    lappend figures [slack_text $pin max $corner] [slack_text $pin min $corner]
  }
  puts $out [format "%-44s %9s %9s %9s %9s" $name {*}$figures]
}

# the worst path through any used spare gate or flop
set through [get_pins [concat [lines_of $::env(PCE_ECO_THROUGH)] [lmap flop [lines_of $::env(PCE_ECO_FLOPS)] { string cat $flop/QN }]]]
puts $out "# worst path through the spares, in ps"
foreach corner {slow fast} {
  foreach delay {max min} {
    puts $out [format "%-44s %s" "[dict get {max setup min hold} $delay] $corner" \
      [slack_text $through $delay $corner -through]]
  }
}

# clock pins of the used spare flops, beside the other sinks of their leaf
puts $out "# clock pins: slew and arrival in ps, worst of both corners; the leaf's other sinks"
foreach name [lines_of $::env(PCE_ECO_FLOPS)] {
  set pin [get_pins $name/CLK]
  set others {}
  foreach sink [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    if {[get_full_name $sink] ne "$name/CLK"} { lappend others $sink }
  }
  set slews [lmap sink $others { get_property $sink slew_max }]
  set arrivals [lmap sink $others { get_property $sink arrival_max_rise }]
  puts $out [format "%-44s slew %.1f arrival %.1f  leaf %s: %d sinks, slew up to %.1f, arrival %.1f to %.1f" \
    $name/CLK [get_property $pin slew_max] [get_property $pin arrival_max_rise] \
    [get_full_name [get_nets -of_objects $pin]] [llength $others] [tcl::mathfunc::max {*}$slews] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Paths through each routed net that gains a load: the patch's loads slow
# them, though none of their cells changed.
if {[info exists ::env(PCE_ECO_LOADED)]} {
  puts $out "# nets that gain a load: worst setup and hold slack through each, in ps at slow and fast"
  puts $out [format "%-44s %9s %9s %9s %9s" net setup_slow hold_slow setup_fast hold_fast]
  foreach name [lines_of $::env(PCE_ECO_LOADED)] {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} { error "no net $name" }
    set figures {}
    foreach corner {slow fast} {
      foreach delay {max min} {
        lappend figures [slack_text $net $delay $corner -through]
      }
    }
    puts $out [format "%-44s %9s %9s %9s %9s" $name {*}$figures]
  }
}

# the worst slew on a pin of a touched net, worst of both corners
set worst {0 none}
foreach name [lines_of $::env(PCE_ECO_NETS)] {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} continue
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
  }
}
puts $out [format "# worst slew on a touched net: %.1f ps at %s" {*}$worst]
close $out

# the worst paths through the spares
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -corner $corner -path_delay $delay -through $through -group_path_count 5 \
      -fields {slew cap fanout} -digits 1 > $reports/eco_paths_${mode}_${corner}_$delay.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_$mode.rpt
