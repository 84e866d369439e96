# Rysy-PCE far slices' buses on assigned M6 tracks over the inner slices

namespace eval far_tracks {
  # Centre of a lane at least this far from a supply pad or another drawn
  # wire on M6: the wide-metal spacing (72 nm) and half a lane.
  variable clearance 0.088
  # Two nets on neighbouring tracks cost as much as this much more move:
  # over the 150 um of a crossing, a free track beside a lane is worth more
  # than the few microns that the lane's ends then climb.
  variable neighbour_cost 20.0
  # A lane stops short of its pins, on the inner slice's side, so that the
  # router mostly joins it at its ends and the trim after the route has
  # little to cut.
  variable short_of_pin 1.0
  variable sides {west {u_slice0 u_slice1} east {u_slice3 u_slice2}}
}

# Crossing nets of a far slice as {net channel_pin edge_pin}: the nets that
# its strong drivers put across the inner slice, with the pin in the channel
# beside the far slice and the pin at the top region's edge
proc far_tracks::crossings {block far} {
  set far_box [[$block findInst $far] getBBox]
  set far_centre [expr {([$far_box xMin] + [$far_box xMax]) / 2}]
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp "^${far}_.*_tx\[0-9\]*\$" [$inst getName]]} continue
    set driver [$inst findITerm Y]
    set net [$driver getNet]
    set load {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend load $iterm }
    }
    if {[llength $load] != 1} { error "[$net getName]: [llength $load] loads on a crossing net" }
    lassign [pin_xy $driver] driver_x
    lassign [pin_xy $load] load_x
    if {abs($driver_x - $far_centre) < abs($load_x - $far_centre)} {
      lappend found [list $net $driver $load]
    } else {
      lappend found [list $net $load $driver]
    }
  }
  return $found
}

proc far_tracks::pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A lane ends on an M7 track
proc far_tracks::m7_track {block x} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
  lassign [$grid getGridPatternX 0] origin count step
  expr {$origin + round(double($x - $origin) / $step) * $step}
}

# M6 y spans that a lane between x0 and x1 must keep clear of: the supply
# grid's pads and fill, held drawn nets, reserved bands and any M6 wiring
proc far_tracks::m6_blocked {block x0 x1} {
  set spans {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach shape $shapes {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
          if {[$shape xMax] < $x0 || [$shape xMin] > $x1} continue
          lappend spans [list [$shape yMin] [$shape yMax]]
        }
      }
    }
  }
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [odb::dbStringProperty_find $net far_lane] ne "NULL"} continue
    set rule [$net getNonDefaultRule]
    set half [expr {($rule eq "NULL" ? [$m6 getWidth] : [[$rule getLayerRule $m6] getWidth]) / 2}]
    set paths [read_paths [$net getWire]]
    if {$paths eq {}} { error "far buses: the wiring of [$net getName] cannot be read for its M6 wires" }
    foreach path $paths {
      lassign $path layer_name type items
      if {$layer_name ne "M6"} continue
      set points {}
      foreach item $items {
        if {[lindex $item 0] in {point extended}} { lappend points [lrange $item 1 2] }
      }
      foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
        lassign $first ax ay
        lassign $second bx by
        if {max($ax, $bx) < $x0 || min($ax, $bx) > $x1} continue
        lappend spans [list [expr {min($ay, $by) - $half}] [expr {max($ay, $by) + $half}]]
      }
    }
  }
  foreach band [tracks::bands $block] {
    lassign $band name layer_name box
    lassign $box bx0 by0 bx1 by1
    if {$layer_name eq "M6" && $bx1 >= $x0 && $bx0 <= $x1} { lappend spans [list $by0 $by1] }
  }
  lsort -integer -index 0 $spans
}

# M6 tracks whose lane keeps its clearance from every blocked span
proc far_tracks::free_tracks {block spans} {
  variable clearance
  set margin [tracks::dbu $clearance]
  set merged {}
  foreach span $spans {
    lassign $span y0 y1
    set y0 [expr {$y0 - $margin}]
    set y1 [expr {$y1 + $margin}]
    if {[llength $merged] && $y0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
    } else {
      lappend merged [list $y0 $y1]
    }
  }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
  set core [$block getCoreArea]
  set free {}
  set index 0
  foreach y [lsort -integer -unique [$grid getGridY]] {
    if {$y < [$core yMin] || $y > [$core yMax]} continue
    while {$index < [llength $merged] && [lindex $merged $index 1] < $y} { incr index }
    if {$index < [llength $merged] && [lindex $merged $index 0] <= $y} continue
    lappend free $y
  }
  return $free
}

# Nets in order of their wanted height onto tracks in the same order, with
# the least total move plus a price for each pair of nets on neighbouring
# tracks (both lists sorted, in database units)
proc far_tracks::assign {wanted tracks pitch price} {
  set count [llength $wanted]
  set track_count [llength $tracks]
  if {$count > $track_count} { error "$count nets for $track_count free tracks" }
  set infinite 1e18
  # cost with the last track used (used) or not (unused), and the choice made
  set used_before [lrepeat [expr {$track_count + 1}] $infinite]
  set unused_before [lrepeat [expr {$track_count + 1}] 0]
  set choices {}
  for {set i 1} {$i <= $count} {incr i} {
    set y [lindex $wanted [expr {$i - 1}]]
    set used [lrepeat [expr {$track_count + 1}] $infinite]
    set unused [lrepeat [expr {$track_count + 1}] $infinite]
    set from_used [lrepeat [expr {$track_count + 1}] 0]
    set kept [lrepeat [expr {$track_count + 1}] 0]
    for {set j $i} {$j <= $track_count - ($count - $i)} {incr j} {
      set track [lindex $tracks [expr {$j - 1}]]
      if {$j > $i} {
        set a [lindex $used [expr {$j - 1}]]
        set b [lindex $unused [expr {$j - 1}]]
        lset unused $j [expr {min($a, $b)}]
        lset kept $j [expr {$a < $b}]
      }
      set neighbour [expr {$j > 1 && $track - [lindex $tracks [expr {$j - 2}]] <= $pitch ? $price : 0}]
      set a [expr {[lindex $used_before [expr {$j - 1}]] + $neighbour}]
      set b [lindex $unused_before [expr {$j - 1}]]
      lset used $j [expr {min($a, $b) + abs($y - $track)}]
      lset from_used $j [expr {$a < $b}]
    }
    lappend choices [list $from_used $kept]
    set used_before $used
    set unused_before $unused
  }
  # back from the last track
  set result {}
  set j $track_count
  set on_track [expr {[lindex $used $j] <= [lindex $unused $j]}]
  set i $count
  while {$i > 0} {
    lassign [lindex $choices [expr {$i - 1}]] from_used kept
    if {$on_track} {
      set result [linsert $result 0 [lindex $tracks [expr {$j - 1}]]]
      set on_track [lindex $from_used $j]
      incr i -1
    } else {
      set on_track [lindex $kept $j]
    }
    incr j -1
  }
  return $result
}

# The lane as the net's fixed wiring
proc far_tracks::write_lane {net y x0 x1} {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[ord::get_db_tech] findLayer M6] FIXED
  $encoder addPoint $x0 $y
  $encoder addPoint $x1 $y
  $encoder end
}

proc far_tracks::draw {} {
  variable sides
  variable neighbour_cost
  variable short_of_pin
  set block [ord::get_db_block]
  set pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridPatternY 0] 2]
  dict for {side slices} $sides {
    lassign $slices far inner
    set nets [crossings $block $far]
    set x0 1e18
    set x1 -1e18
    set order {}
    foreach entry $nets {
      lassign $entry net channel edge
      lassign [pin_xy $channel] cx cy
      lassign [pin_xy $edge] ex ey
      set x0 [expr {min($x0, $cx, $ex)}]
      set x1 [expr {max($x1, $cx, $ex)}]
      set inward [expr {$ex > $cx ? 1 : -1}]
      set cx [m7_track $block [expr {$cx + $inward * [tracks::dbu $short_of_pin]}]]
      set ex [m7_track $block [expr {$ex - $inward * [tracks::dbu $short_of_pin]}]]
      lappend order [list [expr {($cy + $ey) / 2}] $net $cx $ex]
    }
    set order [lsort -integer -index 0 $order]
    set free [free_tracks $block [m6_blocked $block $x0 $x1]]
    set lanes [assign [lmap entry $order { lindex $entry 0 }] $free $pitch [tracks::dbu $neighbour_cost]]

    set neighbours 0
    foreach y $lanes next [lrange $lanes 1 end] {
      if {$next ne "" && $next - $y <= $pitch} { incr neighbours }
    }
    set moved 0
    foreach entry $order y $lanes {
      lassign $entry wanted net cx ex
      set property [odb::dbStringProperty_find $net far_lane]
      if {$property eq "NULL"} {
        odb::dbStringProperty_create $net far_lane [list $y $cx $ex]
      } else {
        $property setValue [list $y $cx $ex]
      }
      write_lane $net $y $cx $ex
      set moved [expr {max($moved, abs($y - $wanted))}]
    }
    puts [format "far buses %s: %d nets over %s on %d free M6 tracks, %d pairs on neighbouring tracks, lanes at most %.2f um from their pins' mean height" \
      $side [llength $nets] $inner [llength $free] $neighbours [expr {double($moved) / [$block getDbUnitsPerMicron]}]]
  }
}

# A net's wiring as paths {layer type items}, each item one of {point x y},
# {extended x y extension}, {via name}, {block_via name}, {rect dx0 dy0 dx1
# dy1}, {iterm object} and {bterm object}; empty where the wiring holds
# junctions, rules or anything else that the lanes' nets are not routed with
proc far_tracks::read_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while 1 {
    set op [$decoder next]
    switch $op {
      0 {
        if {$path ne {}} { lappend paths $path }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType] {}]
      }
      4 { lset path 2 end+1 [list point {*}[$decoder getPoint]] }
      5 { lset path 2 end+1 [list extended {*}[$decoder getPoint_ext]] }
      6 { lset path 2 end+1 [list block_via [[$decoder getVia] getName]] }
      7 { lset path 2 end+1 [list via [[$decoder getTechVia] getName]] }
      8 { lset path 2 end+1 [list rect {*}[$decoder getRect]] }
      9 { lset path 2 end+1 [list iterm [$decoder getITerm]] }
      10 { lset path 2 end+1 [list bterm [$decoder getBTerm]] }
      12 break
      default { return {} }
    }
  }
  if {$path ne {}} { lappend paths $path }
  return $paths
}

# The path of a net's wiring that is its lane, an M6 wire on the lane's
# track that covers at least the lane, as {index low high}, or {}
proc far_tracks::lane_path {paths y low high} {
  set index 0
  foreach path $paths {
    lassign $path layer_name type items
    if {$layer_name eq "M6" && [llength $items] == 2 && [lindex $items 0 0] eq "point" && [lindex $items 1 0] eq "point"} {
      lassign [lindex $items 0] - ax ay
      lassign [lindex $items 1] - bx by
      if {$ay == $y && $by == $y && min($ax, $bx) <= $low && max($ax, $bx) >= $high} {
        return [list $index [expr {min($ax, $bx)}] [expr {max($ax, $bx)}]]
      }
    }
    incr index
  }
  return {}
}

# After the detailed route each lane is cut back to the outermost points
# where the router joined it, and written as wiring of the given type. The
# router keeps fixed wiring as it stands, so a lane that ran on past its join
# would end in a stub. Returns the count of lanes cut.
proc far_tracks::trim {type} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  set cut 0
  set kept 0
  foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net far_lane]
    if {$property eq "NULL"} continue
    lassign [$property getValue] y x0 x1
    set low [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    set paths [read_paths [$net getWire]]
    set found [lane_path $paths $y $low $high]
    # A lane that the router rewrote into a path of its own is left as the
    # router made it.
    if {$found eq {}} {
      puts [format "far buses: %s has no lane path of its own on M6 at %.3f um, left as routed" [$net getName] \
        [expr {double($y) / [$block getDbUnitsPerMicron]}]]
      incr kept
      continue
    }
    # A later route may have joined its own wire on the track to the lane.
    lassign $found lane low high

    # joins: the router's M6 points and vias to M6 on the lane
    set joins {}
    set index 0
    foreach path $paths {
      lassign $path layer_name path_type items
      if {$index != $lane} {
        set at {}
        foreach item $items {
          switch [lindex $item 0] {
            point - extended {
              set at [lrange $item 1 2]
              if {$layer_name eq "M6"} { lappend joins $at }
            }
            via {
              set via [$tech findVia [lindex $item 1]]
              if {"M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} { lappend joins $at }
            }
          }
        }
      }
      incr index
    }
    set xs {}
    foreach point $joins {
      lassign $point x point_y
      if {$point_y == $y && $x >= $low && $x <= $high} { lappend xs $x }
    }
    if {[llength [lsort -unique $xs]] < 2} {
      puts "far buses: the router joined the lane of [$net getName] at [llength [lsort -unique $xs]] points, left as routed"
      incr kept
      continue
    }
    set from [tcl::mathfunc::min {*}$xs]
    set to [tcl::mathfunc::max {*}$xs]

    # the lane anew, then the router's paths as they were
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer M6] $type
    $encoder addPoint $from $y
    $encoder addPoint $to $y
    set index 0
    foreach path $paths {
      lassign $path layer_name path_type items
      if {$index == $lane} {
        incr index
        continue
      }
      incr index
      $encoder newPath [$tech findLayer $layer_name] $path_type
      foreach item $items {
        switch [lindex $item 0] {
          point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
          extended { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
          via { $encoder addTechVia [$tech findVia [lindex $item 1]] }
          block_via { $encoder addVia [$block findVia [lindex $item 1]] }
          rect { $encoder addRect {*}[lrange $item 1 4] }
          iterm { $encoder addITerm [lindex $item 1] }
          bterm { $encoder addBTerm [lindex $item 1] }
        }
      }
    }
    $encoder end
    $property setValue [list $y $from $to]
    if {$from != $low || $to != $high} {
      incr count
      set cut [expr {$cut + ($from - $low) + ($high - $to)}]
    }
  }
  puts [format "far buses: %d lanes cut back to the router's joins, %.2f um in all, lanes written as %s, %d left as routed" \
    $count [expr {double($cut) / [$block getDbUnitsPerMicron]}] $type $kept]
  return $count
}

far_tracks::draw
