# Rysy-PCE hand-off views of one level read back in a fresh session of one
# corner: the level's own Liberty alone, or the netlist on the kit's views
# and the slice's own with the corner's SPEF and one mode's SDC
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $::env(PCE_THREADS)
set views $::env(PCE_VIEWS)
set mode $::env(PCE_MODE)
set corner $::env(PCE_CORNER)

if {$mode eq "liberty"} {
  puts "== readback $design $mode $corner"
  read_liberty $views/${design}_$corner.lib
  puts "liberty $corner cells [llength [get_lib_cells */$design]]"
  puts "== readback done"
} else {
  read_kit_lefs
  read_kit_liberty $corner

  puts "== readback $design $mode $corner"
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
  read_sdc $views/$design.$mode.sdc
  puts [format "slack %s %s setup %.1f hold %.1f" $mode $corner [worst_slack -max] [worst_slack -min]]
  puts "== readback done"
}
