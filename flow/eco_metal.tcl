# Rysy-PCE metal-only ECO on a routed slice: the spare cells that
# scripts/eco_spares.py chose are connected, and only the nets whose pins
# changed are routed again, every other wire held where it lies
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(PCE_THREADS)
stage_start eco_metal

# The session starts from the DEF, since the router is known to crash where
# wires are held as special wiring in a database read from the .odb.
read_kit_lefs
read_def $::env(PCE_ECO_START_DEF)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set cells_before [llength [$block getInsts]]
source $::env(PCE_ECO_EDITS)
if {[llength [$block getInsts]] != $cells_before} { error "the edits changed the cell count" }

# touched nets lose their wiring
# PCE_ECO_EXTRA_NETS names untouched nets to route again as well: the router
# can stop on a pin that has no access point left beside a held wire, and
# routing that wire's net again mends it.
set names [split [read [set file [open $::env(PCE_ECO_NETS)]]] \n]
close $file
if {[info exists ::env(PCE_ECO_EXTRA_NETS)]} { lappend names {*}$::env(PCE_ECO_EXTRA_NETS) }
set touched {}
foreach line $names {
  if {$line eq "" || [dict exists $touched $line]} continue
  set net [$block findNet $line]
  if {$net eq "NULL"} { error "no net $line" }
  dict set touched $line 1
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets to route: [dict size $touched]"

# other wires held
# Each routed signal net lends its wiring to special wiring of the same
# shapes for as long as the router runs, since the router moves neighbours
# of the nets it routes however their wires are marked.
set held {}
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "nets held: [llength $held]"

# routing of the touched nets
router_settings
set_routing_layers -signal $::env(PCE_SIGNAL_LAYERS)
if {[$block getMinLayerForClock] < 1} {
  set_routing_layers -clock $::env(PCE_SIGNAL_LAYERS)
}
global_route -congestion_report_file $reports/eco_congestion.rpt -verbose
file delete $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set file [open $reports/eco_drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
}
if {$violations} { error "the router leaves $violations violations: $reports/eco_drc.rpt" }

# held wires back as they were
foreach entry $held {
  lassign $entry net wire
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  $wire attach $net
}

set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "not routed: $name"
    incr unrouted
  }
}
if {$unrouted} { error "$unrouted touched nets have no wiring" }
write_stage final
