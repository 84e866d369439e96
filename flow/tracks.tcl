# Rysy-PCE reserved tracks of the top: M6 bands that carry only the nets
# given them, drawn before any signal is routed

namespace eval tracks {
  variable mesh_pitch 6.0
  variable strap_width 2.0
  variable strap_spacing 1.0
  variable lane_pitch 0.384
  variable keep_off 0.25
  variable lane_width 0.16
  variable held {}
  variable blockages {}
}

proc tracks::dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc tracks::m6_track {block y} {
  set layer [[ord::get_db_tech] findLayer M6]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridPatternY 0] 0]
  set step [lindex [$grid getGridPatternY 0] 2]
  expr {$origin + round(double($y - $origin) / $step) * $step}
}

# The slices' clk pins, west to east, as {name x y} in database units
proc tracks::clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pce_slice"} continue
    set box [[$inst findITerm clk] getBBox]
    lappend pins [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lsort -integer -index 1 $pins
}

# The middle of the slices' supply pins, in database units. The drop
# analysis feeds each of a slice's pins at this height.
proc tracks::pin_middle {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pce_slice"} continue
    set box [[$inst findITerm VDD] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  error "no pce_slice in the block"
}

# Offset of the M8 mesh from the core's bottom edge, in microns, as the grid
# takes it: the centre of a VSS strap, with the VDD strap a pitch's half
# above. A VSS strap's top edge lies on the pins' middle row and the VDD
# strap stands a gap above it, so that both rails have a stack within 1.4 um
# of every pin's feed node.
proc tracks::mesh_offset {block} {
  variable mesh_pitch
  variable strap_width
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set middle [expr {double([pin_middle $block]) / $units}]
  set core_bottom [expr {double([[$block getCoreArea] yMin]) / $units}]
  set offset [expr {fmod($middle - $strap_width / 2 - $core_bottom, $mesh_pitch)}]
  expr {$offset < 0 ? $offset + $mesh_pitch : $offset}
}

# The H-tree's band: five lanes a lane pitch apart (A above B, C to E below
# it), and the band's outline with the keep-off. The band is centred on the
# first gap of the M8 mesh above the slices' clk pins, other than the gap on
# the pins' middle row, so that it takes only the side stacks next to that
# gap and every stack near a pin's feed node stays. Everything in database
# units.
proc tracks::htree_band {block} {
  variable mesh_pitch
  variable strap_spacing
  variable lane_pitch
  variable keep_off
  variable lane_width
  set pins [clock_pins $block]
  if {[llength $pins] != 4} { error "expected 4 slice clk pins, found [llength $pins]" }
  set pitch [dbu $lane_pitch]
  set middle [pin_middle $block]
  set half [expr {[dbu $mesh_pitch] / 2}]
  set gaps [expr {max(1, int(ceil(double([lindex $pins 0 2] - $middle) / $half)))}]
  set gap_centre [expr {$middle + $gaps * $half + [dbu $strap_spacing] / 2}]
  set lane_b [m6_track $block [expr {$gap_centre + $pitch}]]
  set lanes [dict create A [expr {$lane_b + $pitch}] B $lane_b]
  foreach name {C D E} step {1 2 3} {
    dict set lanes $name [expr {$lane_b - $step * $pitch}]
  }
  set margin [expr {[dbu $lane_width] / 2 + [dbu $keep_off]}]
  set box [list [expr {[lindex $pins 0 1] - [dbu 1.0]}] [expr {[dict get $lanes E] - $margin}] \
    [expr {[lindex $pins end 1] + [dbu 1.0]}] [expr {[dict get $lanes A] + $margin}]]
  dict create lanes $lanes box $box
}

# Every reserved band as {name layer box}. A bus that is to get tracks of its
# own adds its band here, and its nets are drawn or routed into it before the
# signal route, as the H-tree's are.
proc tracks::bands {block} {
  list [list htree M6 [dict get [htree_band $block] box]]
}

proc tracks::overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}
}

# Supply vias and fill of the grid whose M6 or M7 shapes reach into a band,
# with the M6 spacing of wide metal kept; the stacks there go whole.
proc tracks::clear_supply_in_bands {} {
  set block [ord::get_db_block]
  set spacing [dbu 0.072]
  set boxes {}
  foreach band [bands $block] {
    lassign [lindex $band 2] x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
  }
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        set inside 0
        foreach shape $shapes {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni {M6 M7}} continue
          foreach box $boxes {
            if {[overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { set inside 1 }
          }
        }
        if {$inside} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
  puts "supply shapes cleared from reserved bands: $removed"
  return $removed
}

# A drawn route is a list of {wire LAYER X0 Y0 X1 Y1 WIDE} and {via NAME X Y},
# kept on its net as the property reserved_route.
proc tracks::set_route {net route} {
  set property [odb::dbStringProperty_find $net reserved_route]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $net reserved_route $route
  } else {
    $property setValue $route
  }
}

proc tracks::route_of {net} {
  set property [odb::dbStringProperty_find $net reserved_route]
  if {$property eq "NULL"} { return {} }
  $property getValue
}

proc tracks::drawn_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[odb::dbStringProperty_find $net reserved_route] ne "NULL"} { lappend nets $net }
  }
  return $nets
}

# The route as the net's wiring. Wide segments take the net's rule, the rest
# the layer's default width, as the router's own wiring does.
proc tracks::write_wire {net} {
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set rule [$net getNonDefaultRule]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item [route_of $net] {
    switch [lindex $item 0] {
      wire {
        lassign $item kind layer_name x0 y0 x1 y1 wide
        set layer [$tech findLayer $layer_name]
        if {$wide && $rule ne "NULL"} {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
        $encoder addPoint $x0 $y0
        $encoder addPoint $x1 $y1
      }
      via {
        lassign $item kind via_name x y
        set via [$tech findVia $via_name]
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
    }
  }
  $encoder end
}

# Drawn nets held as special nets with their route as special wiring, so
# that the router leaves them and routes every other net around them
proc tracks::hold_drawn {} {
  variable held
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set held {}
  foreach net [drawn_nets $block] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item [route_of $net] {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via_name x y
        odb::dbSBox_create $swire [$tech findVia $via_name] $x $y NONE
        continue
      }
      lassign $item kind layer_name x0 y0 x1 y1 wide
      set layer [$tech findLayer $layer_name]
      set width [$layer getWidth]
      if {$wide && $rule ne "NULL"} { set width [[$rule getLayerRule $layer] getWidth] }
      set half [expr {$width / 2}]
      odb::dbSBox_create $swire $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] NONE
    }
    $net setSpecial
    lappend held $net
  }
  puts "drawn nets held: [llength $held]"
}

proc tracks::release_drawn {} {
  variable held
  foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    write_wire $net
  }
  puts "drawn nets released: [llength $held]"
  set held {}
}

# Bands closed to the router while other nets are routed
proc tracks::block_bands {} {
  variable blockages
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach band [bands $block] {
    lassign $band name layer_name box
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
  }
  puts "reserved bands closed: [llength $blockages]"
}

proc tracks::open_bands {} {
  variable blockages
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  set blockages {}
}
