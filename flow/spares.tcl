# Rysy-PCE spare cells: clusters of a functionally complete mix on a regular
# grid over the standard-cell area, placed and locked ahead of global
# placement, so that a late logic fix can be made in metal alone
source [file join [file dirname [info script]] common.tcl]
stage_start spares

read_kit_lefs
read_db $build/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster mix
# Gates and flops in RVT; the flops are the scan stage's kind. Inputs go to
# the cluster's tie-low cell, outputs stay open.
set cluster_cells {
  inv0   INVx1_ASAP7_75t_R
  inv1   INVx1_ASAP7_75t_R
  nand2  NAND2x1_ASAP7_75t_R
  nor2   NOR2x1_ASAP7_75t_R
  aoi22  AOI22x1_ASAP7_75t_R
  tie    TIELOx1_ASAP7_75t_R
  oai22  OAI22x1_ASAP7_75t_R
  xor2   XOR2x2_ASAP7_75t_R
  buf    BUFx4_ASAP7_75t_R
  flop0  SDFHx1_ASAP7_75t_R
  flop1  SDFHx1_ASAP7_75t_R
}
set width 0
dict for {kind master_name} $cluster_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  dict set masters $kind $master
  incr width [$master getWidth]
}

# grid
# Across and up pitches in um; the top's grid covers its region between the
# inner slices, channels included, the slice's its core.
lassign $::env(PCE_SPARE_PITCH) pitch_x pitch_y
set core [$block getCoreArea]
if {$level eq "top"} {
  set west [[[$block findInst u_slice1] getBBox] xMax]
  set east [[[$block findInst u_slice2] getBBox] xMin]
  set area [list $west [$core yMin] $east [$core yMax]]
} else {
  set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
lassign $area ax0 ay0 ax1 ay1
set columns [expr {max(1, round(double($ax1 - $ax0) / $dbu / $pitch_x))}]
set rows_up [expr {max(1, round(double($ay1 - $ay0) / $dbu / $pitch_y))}]
set step_x [expr {double($ax1 - $ax0) / $columns}]
set step_y [expr {double($ay1 - $ay0) / $rows_up}]

# obstacles
# Fixed cells and macros (with half a micron of halo), blocks, and hard
# blockages, row by row. Soft blockages, the top's SRAM pin channels among
# them, take spares: the placer puts registers there too, and a channel's
# 8 um hold a cluster beside that halo.
set halo [expr {round(0.5 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# the free spans of a row, given what is taken
proc free_spans {row taken} {
  lassign $row y x0 x1 orient site
  set height [expr {round(0.27 * $::dbu)}]
  set cuts {}
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y || $by0 >= $y + $height || $bx1 <= $x0 || $bx0 >= $x1} continue
    lappend cuts [list $bx0 $bx1]
  }
  set spans {}
  set start $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c0 > $start} { lappend spans [list $start $c0] }
    set start [expr {max($start, $c1)}]
  }
  if {$start < $x1} { lappend spans [list $start $x1] }
  return $spans
}

# The nearest place for a cluster of the given width to a grid point, within
# reach, as {x y orient distance}; empty if none.
proc nearest_place {gx gy width reach taken} {
  global rows
  set best {}
  set best_distance $reach
  foreach row $rows {
    lassign $row y x0 x1 orient site
    set dy [expr {abs($y - $gy)}]
    if {$dy >= $best_distance} continue
    foreach span [free_spans $row $taken] {
      lassign $span s0 s1
      # site-aligned start, as near the point as the span allows
      set first [expr {$x0 + (($s0 - $x0 + $site - 1) / $site) * $site}]
      set last [expr {$x0 + (($s1 - $width - $x0) / $site) * $site}]
      if {$last < $first} continue
      set want [expr {$x0 + round(double($gx - $width / 2 - $x0) / $site) * $site}]
      set x [expr {min(max($want, $first), $last)}]
      set distance [expr {hypot($x + $width / 2 - $gx, $dy)}]
      if {$distance < $best_distance} {
        set best [list $x $y $orient $distance]
        set best_distance $distance
      }
    }
  }
  return $best
}

# A cluster in two rows, the flops in one and the gates in the other, as
# {x y orient distance flop_y flop_orient}; empty if none within reach
proc stacked_place {gx gy reach taken} {
  global rows masters dbu
  set gates 0
  set flops 0
  dict for {kind master} $masters {
    if {[string match flop* $kind]} { incr flops [$master getWidth] } else { incr gates [$master getWidth] }
  }
  set height [expr {round(0.27 * $dbu)}]
  set place [nearest_place $gx $gy $gates $reach $taken]
  while {$place ne ""} {
    lassign $place x y orient distance
    foreach row $rows {
      lassign $row flop_y x0 x1 flop_orient
      if {abs($flop_y - $y) != $height} continue
      foreach span [free_spans $row $taken] {
        lassign $span s0 s1
        if {$s0 <= $x && $x + $flops <= $s1} { return [list $x $y $orient $distance $flop_y $flop_orient] }
      }
    }
    # that row's neighbours are full there: the next place
    lappend taken [list $x $y [expr {$x + $gates}] [expr {$y + $height}]]
    set place [nearest_place $gx $gy $gates $reach $taken]
  }
  return {}
}

# clusters
set clk_net [[$block findBTerm clk] getNet]
if {$clk_net eq "NULL"} { error "clk has no net" }
set reach [expr {0.5 * min($step_x, $step_y)}]
set placed {}
set cluster 0
for {set j 0} {$j < $rows_up} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set gx [expr {round($ax0 + ($i + 0.5) * $step_x)}]
    set gy [expr {round($ay0 + ($j + 0.5) * $step_y)}]
    set place [nearest_place $gx $gy $width $reach $obstacles]
    # Where one row has no room, as in the top's SRAM pin channels between
    # their rows' end caps, the flops go in the row above or below the rest.
    set stacked {}
    if {$place eq ""} {
      set stacked [stacked_place $gx $gy $reach $obstacles]
      if {$stacked ne ""} { set place [lrange $stacked 0 3] }
    }
    if {$place eq ""} {
      puts [format "grid point %.1f %.1f: no room within %.1f um" [expr {$gx / double($dbu)}] \
        [expr {$gy / double($dbu)}] [expr {$reach / $dbu}]]
      continue
    }
    lassign $place x y orient distance
    # Two grid points beside one macro can land on the same spot.
    set centre_x [expr {($x + $width / 2.0) / $dbu}]
    set centre_y [expr {$y / double($dbu)}]
    set crowded 0
    foreach entry $placed {
      if {hypot([lindex $entry 1] - $centre_x, [lindex $entry 2] - $centre_y) < $reach / $dbu} { set crowded 1 }
    }
    if {$crowded} {
      puts [format "grid point %.1f %.1f: nearest room is by another cluster" [expr {$gx / double($dbu)}] \
        [expr {$gy / double($dbu)}]]
      continue
    }
    set name [format spare_%02d $cluster]
    # Repair would split a tie that holds this many pins, one tie cell a
    # pin, so the tie net and the gates are kept from it; the flops stay free
    # for the tree builder.
    set tie_net [odb::dbNet_create $block ${name}_lo]
    set cells {}
    set left $x
    set flop_left $x
    dict for {kind master} $masters {
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      if {$stacked ne "" && [string match flop* $kind]} {
        $inst setOrient [lindex $stacked 5]
        $inst setLocation $flop_left [lindex $stacked 4]
        incr flop_left [$master getWidth]
      } else {
        $inst setOrient $orient
        $inst setLocation $left $y
        incr left [$master getWidth]
      }
      $inst setPlacementStatus LOCKED
      dict set cells $kind $inst
    }
    if {$stacked ne ""} {
      lappend obstacles [list $x [lindex $stacked 4] $flop_left [expr {[lindex $stacked 4] + round(0.27 * $dbu)}]]
    }
    # ties, and the flops on the ungated clock
    dict for {kind inst} $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tie"} {
          if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
        } elseif {[string match flop* $kind] && $pin eq "CLK"} {
          $iterm connect $clk_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    dict for {kind inst} $cells {
      if {![string match flop* $kind]} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    lappend obstacles [list $x $y $left [expr {$y + round(0.27 * $dbu)}]]
    lappend placed [list $name [expr {($x + $left) / 2.0 / $dbu}] [expr {$y / double($dbu)}]]
    incr cluster
  }
}
if {$cluster == 0} { error "no spare cluster placed" }

global_connect

# map
set cells [expr {$cluster * [dict size $masters]}]
set instances [llength [$block getInsts]]
puts [format "spare clusters: %d of %d cells each, %d cells, grid %d x %d at %.1f x %.1f um" \
  $cluster [dict size $masters] $cells $columns $rows_up [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
foreach entry $placed {
  puts [format "  %s at %.2f %.2f" {*}$entry]
}
write_stage spares
