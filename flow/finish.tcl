# Rysy-PCE finish: fillers, the final database and DEF, then routed timing at
# each corner on extracted wires and the stage's figures
source [file join [file dirname [info script]] common.tcl]
stage_start final

define_corners slow fast
read_kit_lefs
read_kit_liberty slow slow
read_kit_liberty fast fast
read_db $build/route.odb

# flavours of the H-tree's fifth branch that the routed trim chose, where a
# release trims it (flow/trim.tcl); a flavour keeps the cell's footprint
proc set_branch_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  swap_kept_master $inst $master
}
if {[info exists ::env(PCE_TRIM_SWAPS)]} { source $::env(PCE_TRIM_SWAPS) }
set ::clock_tree_built 1
read_sdc $::env(PCE_SIGN_SDC)
set_propagated_clock [all_clocks]
kit_rc

set reports $build/reports
file mkdir $reports

# fillers
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

file delete $reports/final_drc.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt
set violations 0
if {[file exists $reports/final_drc.rpt]} {
  set file [open $reports/final_drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
set faults [check_wiring]

# The extraction below drops the router's patches, so the database and DEF
# are written first.
write_stage final

# routed timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -corner slow -path_delay max -group_path_count 20 -format end > $reports/final_setup_ends.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 \
  > $reports/final_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_latency -digits 1 > $reports/final_clock.rpt
report_clock_skew -digits 1 >> $reports/final_clock.rpt

set setup_wns [worst_slack -corner slow -max]
set setup_tns [total_negative_slack -corner slow -max]
set hold_slow [worst_slack -corner slow -min]
set hold_fast [worst_slack -corner fast -min]

# cells, area and flavours
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set fixed_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match FILLER* $name]} continue
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  incr slvt [string match *_SL $name]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set figures [list \
  stage final \
  setup_wns_ps [format %.1f $setup_wns] \
  setup_tns_ps [format %.1f $setup_tns] \
  hold_slow_ps [format %.1f $hold_slow] \
  hold_fast_ps [format %.1f $hold_fast] \
  router_violations $violations \
  wiring_faults $faults \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  hold_cells $hold_cells \
  hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]] \
  utilization_pct [format %.2f [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]] \
  slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]]
set out [open $reports/final_figures.txt w]
foreach {name value} $figures {
  puts $out "$name $value"
  puts "$name $value"
}
close $out
