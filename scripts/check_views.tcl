# Rysy-PCE hand-off views of one level read back in a fresh session: the
# netlist on the kit's views and the slice's own, each corner's SPEF and one
# mode's SDC
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $::env(PCE_THREADS)
set views $::env(PCE_VIEWS)
set mode $::env(PCE_MODE)

set corners {slow typical fast}
define_corners {*}$corners
read_kit_lefs
foreach corner $corners {
  read_kit_liberty $corner $corner
}

puts "== readback $design $mode"
read_verilog $views/$design.v
link_design $design
foreach corner $corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}
read_sdc $views/$design.$mode.sdc
foreach corner $corners {
  puts [format "slack %s %s setup %.1f hold %.1f" $mode $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
puts "== readback done"
