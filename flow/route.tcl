# Rysy-PCE routing: global route, repair on its wires, detailed route
source [file join [file dirname [info script]] common.tcl]
stage_start route

define_corners slow fast
read_kit_lefs
read_kit_liberty slow slow
read_kit_liberty fast fast
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(PCE_SDC)
set_propagated_clock [all_clocks]
kit_rc
free_slvt
router_settings
set_routing_layers -signal $::env(PCE_SIGNAL_LAYERS)

# Clock layers that the tree stage chose stand.
if {[[ord::get_db_block] getMinLayerForClock] < 1} {
  set_routing_layers -clock $::env(PCE_SIGNAL_LAYERS)
}

set reports $build/reports
file mkdir $reports
# Hold inside the slice reads a few ps worse in flat timing than alone, and
# its extracted wires read up to 10 ps worse than global routes at the fast
# corner (scan_in to its first flop), so both are kept in hand there. At the
# top, every ps of margin costs a few hundred buffers on the scan chains.
set hold_margin [dict get {slice 20 top 12} $level]

# reserved tracks
# The H-tree's drawn hops are held as special wiring while the rest is routed,
# since the router would move them, and its band is closed on M6.
if {$level eq "top"} {
  source [file join [file dirname [info script]] tracks.tcl]
  tracks::hold_drawn
  tracks::block_bands
}

# The far slices' buses, where a release asks for them, go on fixed M6
# tracks over the inner slices before the rest is routed.
if {$level eq "top" && [info exists ::env(PCE_FAR_TRACKS)] && $::env(PCE_FAR_TRACKS)} {
  source [file join [file dirname [info script]] far_tracks.tcl]
}

# global route
set congestion_file $reports/route_congestion.rpt
global_route -congestion_report_file $congestion_file -allow_congestion -verbose

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 {*}[setup_margin]
# Where a release asks for it, ring_clk's hold paths are repaired with more
# in hand than the rest: its hold uncertainty is raised to
# PCE_RING_HOLD_UNCERTAINTY (ps) for the repair alone, and the constraints
# are read again afterwards.
if {[info exists ::env(PCE_RING_HOLD_UNCERTAINTY)]} {
  set_clock_uncertainty -hold $::env(PCE_RING_HOLD_UNCERTAINTY) [get_clocks ring_clk]
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25 {*}[setup_margin]
if {[info exists ::env(PCE_RING_HOLD_UNCERTAINTY)]} {
  read_sdc $::env(PCE_SDC)
  set_propagated_clock [all_clocks]
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

# no detailed route over overflow
set overflow 0
if {[file exists $congestion_file]} {
  set text [read [set file [open $congestion_file]]]
  close $file
  foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] { incr overflow $count }
}
puts "global route overflow: $overflow"
if {$overflow > 0} { error "global route leaves an overflow of $overflow" }

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end

# ASAP7's technology LEF has no antenna rules and the kit no diode, so the
# check runs for the record only.
check_antennas

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# The far buses' lanes are cut back to where the router joined them. The
# router then mends the spacing at their new ends, which it would not check
# against fixed wiring, and the lanes are fixed again.
if {[namespace exists far_tracks]} {
  if {[far_tracks::trim ROUTED] > 0} {
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  }
  far_tracks::trim FIXED
}
if {$level eq "top"} {
  tracks::open_bands
  tracks::release_drawn
}
check_antennas
write_stage route
