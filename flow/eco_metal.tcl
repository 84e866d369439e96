# Rysy-PCE metal-only ECO on a routed slice or top: the spare cells that
# scripts/eco_spares.py chose are connected, and only the nets whose pins
# changed are routed again, every other wire held where it lies
source [file join [file dirname [info script]] common.tcl]
if {$level eq "top"} { source [file join [file dirname [info script]] tracks.tcl] }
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

# At the top the touched nets keep off the slices, the H-tree's band and the
# far-bus lanes: each is closed by an obstruction while they route. The
# slices' own views close M1 to M5; M6 and M7 are closed over them here.
set closed {}
set tech [ord::get_db_tech]
if {$level eq "top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pce_slice"} continue
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach layer_name {M6 M7} {
      lappend closed [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set bands {}
  foreach band [tracks::bands $block] {
    lassign $band name layer_name box
    lappend bands [list $layer_name $box]
    lappend closed [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
  }

  # far-bus lanes: the M6 wiring of the far slices' crossing nets, with
  # the wide-metal spacing around it
  set clearance [tracks::dbu 0.088]
  set lanes 0
  foreach entry $held {
    set net [lindex $entry 0]
    set far 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^u_slice[03]_.*_tx[0-9]*$} [[$iterm getInst] getName]]} { set far 1 }
    }
    if {!$far} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} continue
        set lane [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox yMin] - $clearance}] \
          [expr {[$sbox xMax] + $clearance}] [expr {[$sbox yMax] + $clearance}]]
        lappend bands [list M6 $lane]
        lappend closed [odb::dbObstruction_create $block [$tech findLayer M6] {*}$lane]
        incr lanes
      }
    }
  }
  puts "closed to the touched nets: [llength $slices] slices, the H-tree's band and $lanes far-bus lane segments"
}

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
  set text [read $file]
  close $file
  if {$level ne "top"} {
    set violations [regexp -all {violation type} $text]
  } else {
    # A held wire under an obstruction is reported against it, though the
    # obstruction goes before the layout is written: only markers on a
    # touched net count.
    foreach line [split $text \n] {
      if {![regexp {^\s*srcs:} $line]} continue
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {[dict exists $touched $name]} {
          incr violations
          break
        }
      }
    }
    puts "router markers on touched nets: $violations of [regexp -all {violation type} $text]"
  }
}
if {$violations} { error "the router leaves $violations violations: $reports/eco_drc.rpt" }

foreach obstruction $closed { odb::dbObstruction_destroy $obstruction }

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

# At the top every touched wire lies on M2 to M7 (M1 only at cell pins),
# off the slices but for their pins' edge, and outside the band and lanes.
if {$level eq "top"} {
  set edge [tracks::dbu 0.5]
  set strays 0
  set shape [odb::new_dbShape]
  set walker [odb::new_dbWireShapeItr]
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set layer_name [$layer getName]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        set stray [expr {$layer_name in {M8 M9}}]
        foreach slice $slices {
          lassign $slice sx0 sy0 sx1 sy1
          if {$x0 < $sx1 - $edge && $x1 > $sx0 + $edge && $y0 < $sy1 - $edge && $y1 > $sy0 + $edge} { set stray 1 }
        }
        foreach band $bands {
          lassign $band band_layer box_coordinates
          if {$band_layer eq $layer_name && [tracks::overlaps $box_coordinates $x0 $y0 $x1 $y1]} { set stray 1 }
        }
        if {$stray} {
          puts "stray wire of $name on $layer_name at $x0 $y0 $x1 $y1"
          incr strays
        }
      }
    }
  }
  if {$strays} { error "$strays touched wires lie over a slice, in a reserved band or lane, or above M7" }
  puts "touched wires checked: none over a slice, in a reserved band or lane, or above M7"
}
write_stage final
