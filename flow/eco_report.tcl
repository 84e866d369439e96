# Rysy-PCE ECO report: routed timing of the paths that the ECO made or
# changed, at each corner on extracted wires
source [file join [file dirname [info script]] common.tcl]
stage_start eco_report

define_corners slow fast
read_kit_lefs
read_kit_liberty slow slow
read_kit_liberty fast fast
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(PCE_SIGN_SDC)
set_propagated_clock [all_clocks]
kit_rc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# the ECO's endpoints: changed and new registers, and the joined chains
set endpoints {}
foreach line [split [read [set file [open $::env(PCE_ECO_ENDPOINTS)]]] \n] {
  if {$line ne ""} { lappend endpoints [get_pins $line] }
}
close $file

set report $build/reports/eco_paths.rpt
set out [open $report w]
puts $out "ECO endpoints: [llength $endpoints]"
close $out
report_checks -corner slow -path_delay max -to $endpoints -group_path_count 10 -format end >> $report
report_checks -corner fast -path_delay min -to $endpoints -group_path_count 10 -format end >> $report
report_checks -corner slow -path_delay max -to $endpoints -fields {fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -to $endpoints -digits 1 >> $report
