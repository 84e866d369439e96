# Rysy-PCE constraints of one level for the hand-off, written out whole from
# its final layout and sign-off's extraction
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(PCE_THREADS)
stage_start handoff_sdc

# Every corner is loaded, so that each port budget's reference register is
# the one nearest the mean clock arrival at all three. Sign-off picks one a
# corner, so its reference registers can differ by a few picoseconds.
set corners {slow typical fast}
define_corners {*}$corners
read_kit_lefs
foreach corner $corners {
  read_kit_liberty $corner $corner
}
read_db $build/final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(PCE_PARASITICS)/[dict get $corner_files $corner].spef
}

set ::clock_tree_built 1
set model [expr {[info exists ::env(PCE_FOR_MODEL)] && $::env(PCE_FOR_MODEL)}]
if {$model} {
  set ::pce_views 1
}
read_sdc $::env(PCE_SDC)

# The timing model keeps every scan port's arcs, which the func exceptions
# would drop, and takes no port driver, which it would count into every arc
# (about 25 ps at the slow corner).
if {$model} {
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  set block_scan_in [get_pins -quiet {u_slice*/scan_in[*]}]
  if {[llength $block_scan_in]} {
    unset_path_exceptions -setup -to $block_scan_in
    unset_path_exceptions -setup -through [get_pins {u_slice*/scan_out[*]}]
  }
}

file mkdir [file dirname $::env(PCE_SDC_OUT)]
set written $::env(PCE_SDC_OUT).written
write_sdc -digits 6 $written

# The units go in after current_design. Derates of the SRAMs, whose one view
# is read at every corner, come once each. A port driver names its cell
# alone, as the constraints do, since the library that write_sdc names is
# the slow corner's and would not be found at the others.
set source [open $written]
set lines [split [string trimright [read $source] \n] \n]
close $source
set kept {}
set seen {}
foreach line $lines {
  if {[string match {set_driving_cell *} $line]} {
    if {$model} continue
    regsub { -library \S+} $line {} line
  }
  if {[string match {set_timing_derate *} $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend kept $line
  if {[string match {current_design *} $line]} {
    lappend kept "set_units -time ps -capacitance fF"
  }
}
set out [open $::env(PCE_SDC_OUT) w]
puts $out [join $kept \n]
close $out
file delete $written
puts "wrote $::env(PCE_SDC_OUT)"
