# Rysy-PCE worst setup paths of a placed or routed level at the slow corner,
# one line each (slack, startpoint, endpoint), for the grade's run record
source [file join [file dirname [info script]] common.tcl]
stage_start path_classes

read_kit_lefs
read_kit_liberty slow
read_db $::env(PATHS_DB)
if {[info exists ::env(PATHS_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PCE_SIGN_SDC)
if {[info exists ::env(PATHS_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}
kit_rc
estimate_parasitics -placement

set out [open $::env(PATHS_OUT) w]
puts $out "slack_ps\tstartpoint\tendpoint"
foreach path [find_timing_paths -path_group clk -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
}
close $out
