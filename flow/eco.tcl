# Rysy-PCE functional ECO on the routed slice: the edits that
# scripts/eco_patch.py derived, new cells legalized with every routed cell
# locked, hold repair of the new paths alone, incremental routing of the
# touched nets
source [file join [file dirname [info script]] common.tcl]
stage_start eco

define_corners slow fast
read_kit_lefs
read_kit_liberty slow slow
read_kit_liberty fast fast
read_db $::env(PCE_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(PCE_SDC)
set_propagated_clock [all_clocks]
kit_rc
kit_dont_use
router_settings
set_routing_layers -signal $::env(PCE_SIGNAL_LAYERS)

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# nets whose pins the edits change
set touched {}
foreach line [split [read [set file [open $::env(PCE_ECO_NETS)]]] \n] {
  if {$line ne ""} { lappend touched $line }
}
close $file

# edits, with the routed cells locked
remove_fillers
set routed_status {}
foreach inst [$block getInsts] {
  dict set routed_status [$inst getName] [$inst getPlacementStatus]
  if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
source $::env(PCE_ECO_EDITS)
detailed_placement

# setup of the new paths: the synthesized cones are mapped for ideal wires,
# so they are repaired here with every routed cell left as it is
set routed_nets {}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} { lappend routed_nets $net }
}
foreach inst [$block getInsts] {
  if {[dict exists $routed_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
# Nets of release 1.0 stay too: the repair's own hold pass would otherwise
# pad old paths that the placement estimate reads worse than their routes.
foreach net $routed_nets { $net setDoNotTouch 1 }
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 20 -skip_last_gasp -remap -verbose
detailed_placement
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net $routed_nets { $net setDoNotTouch 0 }
estimate_parasitics -placement
report_worst_slack -max
report_checks -path_delay max -group_path_count 3 -format end

# hold of the new paths: a delay cell ahead of each endpoint that misses the
# margin at the fast corner, on the placement's wire estimate
set hold_margin 20
set hold_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
set endpoints {}
foreach line [split [read [set file [open $::env(PCE_ECO_ENDPOINTS)]]] \n] {
  if {$line eq ""} continue
  set pin [get_pins -quiet $line]
  if {[llength $pin] != 1} { error "no hold endpoint $line" }
  lappend endpoints $pin
}
set delay_cells 0
for {set round 0} {$round < 4} {incr round} {
  set missed 0
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $hold_margin} continue
    incr missed
    set cells [expr {min(4, int(ceil(($hold_margin - $slack) / 15.0)))}]
    set name [get_full_name $pin]
    for {set k 0} {$k < $cells} {incr k} {
      incr delay_cells
      insert_buffer -buffer_cell $hold_cell -load_pins [list $name] \
        -buffer_name eco_hold$delay_cells -net_name eco_hold_net$delay_cells
    }
  }
  puts "hold round $round: $missed endpoints under $hold_margin ps"
  if {$missed == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# the routed cells as they were
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_status $name]} {
    $inst setPlacementStatus [dict get $routed_status $name]
  }
}
check_placement -verbose

# routes of the touched nets and of every new net, from scratch
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {[string match eco_* $name] || [lsearch -exact -sorted $touched $name] >= 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
}
puts "nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# The finish stage places the fillers, checks and reports, as after routing.
write_stage route
