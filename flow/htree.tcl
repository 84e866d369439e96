# Rysy-PCE engine clock H-tree, sourced in the top's clock tree stage ahead of
# clock_tree_synthesis; it leaves the nets of the top's own tree in ::htree_tap_nets

# settings
# Any of these may be set before the script is sourced. htree_top_tree_ps is
# the top's own tree at the slow corner: the mean clock arrival at the top's
# registers less the arrival at the input of the cell that drives
# htree_top_tree (about 390 ps with the flow's tree settings, gated branches
# included, from a driver in the region's east channel, since the port
# registers came in; it was 260 ps before).
if {[info exists ::env(PCE_TOP_TREE_PS)] && ![info exists ::htree_top_tree_ps]} {
  set ::htree_top_tree_ps $::env(PCE_TOP_TREE_PS)
}
foreach {name value} {
  htree_buffer        BUFx12f_ASAP7_75t_L
  htree_root_buffer   BUFx16f_ASAP7_75t_L
  htree_pad_buffer    BUFx4_ASAP7_75t_L
  htree_tap_reach     4.0
  htree_top_tree_ps   390
  htree_slice_master  pce_slice
} {
  if {![info exists ::$name]} { set ::$name $value }
}
if {![info exists ::htree_slice_lib]} {
  set ::htree_slice_lib [expr {[info exists ::env(PCE_SLICE_VIEWS)] \
    ? "$::env(PCE_SLICE_VIEWS)/pce_slice_slow.lib" : "build/flow/slice/views/pce_slice_slow.lib"}]
}

namespace eval htree {
  variable dbu
  variable obstacles {}
  variable rows {}
  variable taken {}
  variable strap_left {}
  variable strap_right {}
  variable grids {}
}

# The slice's own insertion delay, as its slow view gives it on the clk pin
# (max_clock_tree_path, rise), at the slew that the H-tree brings to the pin.
# A view written before the slice's tree reads 0.
proc htree::slice_latency {lib_file slew} {
  if {[info exists ::htree_slice_latency_ps]} { return $::htree_slice_latency_ps }
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "no clk pin in $lib_file" }
  set group [string range $text $start [expr {$start + 20000}]]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} $group -> template values]} {
    return 0.0
  }
  set values [split $values ,]
  if {[llength $values] == 1 || $template eq "scalar"} { return [lindex $values 0] }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $lib_file"
  }
  set index [split $index ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc htree::lookup {table key fallback} {
  if {[dict exists $table $key]} { return [dict get $table $key] }
  return $fallback
}

proc htree::um {value} {
  variable dbu
  expr {double($value) / $dbu}
}

proc htree::centre {box} {
  list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
}

proc htree::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Macros with a margin, and the rows: where a tree buffer may stand
proc htree::read_floor {block} {
  variable obstacles
  variable rows
  set margin 1.5
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
      [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [um [$box yMin]] [list [um [$box xMin]] [um [$box xMax]] [$row getOrient] [um [$row getSpacing]]]
  }
}

proc htree::blocked {x y} {
  variable obstacles
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# Fixed cells (taps) by row, so that a tree buffer lands on none of them
proc htree::read_fixed {block} {
  variable taken
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend taken [format %.3f [um [$box yMin]]] [list [um [$box xMin]] [um [$box xMax]]]
  }
}

# The grid's M5 straps, whose sides a drawn via stack keeps clear of
proc htree::read_straps {block} {
  variable strap_left
  variable strap_right
  variable dbu
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box yMax] - [$box yMin] < 10 * $dbu} continue
        lappend straps [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  set strap_left [lmap strap $straps { lindex $strap 0 }]
  set strap_right [lmap strap $straps { lindex $strap 1 }]
}

proc htree::near_strap {x} {
  variable strap_left
  variable strap_right
  set clearance 0.35
  set index [lsearch -sorted -real -bisect $strap_left [expr {$x + $clearance}]]
  for {set i $index} {$i >= 0 && $i > $index - 3} {incr i -1} {
    if {[lindex $strap_right $i] > $x - $clearance} { return 1 }
  }
  return 0
}

proc htree::fits {y x0 x1 pins} {
  variable taken
  variable obstacles
  foreach span [lookup $taken [format %.3f $y] {}] {
    if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} { return 0 }
  }
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y + 0.27 > $by0 && $y < $by1} { return 0 }
  }
  foreach offset $pins {
    if {[near_strap [expr {$x0 + $offset}]]} { return 0 }
  }
  return 1
}

# The legal site nearest to (x, y) for a cell of the given width, as
# {x y orient}, where x and y are the cell's lower left corner; pins are
# offsets from the left edge that must stay clear of the M5 straps
proc htree::free_spot {x y width {pins {}}} {
  variable rows
  set best {}
  set best_cost 1e9
  set nearest [lsort -real -index 0 [lmap row_y [dict keys $rows] { list [expr {abs($row_y - $y)}] $row_y }]]
  foreach entry $nearest {
    lassign $entry offset row_y
    if {$offset > $best_cost} break
    foreach row [dict get $rows $row_y] {
      lassign $row x0 x1 orient site
      set left [expr {$x - $width / 2.0}]
      set start [expr {$x0 + round(($left - $x0) / $site) * $site}]
      for {set step 0} {$step < 400} {incr step} {
        set found 0
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {$candidate < $x0 || $candidate + $width > $x1} continue
          set cost [expr {abs($candidate + $width / 2.0 - $x) + abs($row_y - $y)}]
          if {$cost >= $best_cost} continue
          if {[fits $row_y $candidate [expr {$candidate + $width}] $pins]} {
            set best [list $candidate $row_y $orient]
            set best_cost $cost
            set found 1
          }
        }
        if {$found || $step * $site > $best_cost} break
      }
    }
  }
  if {$best eq {}} { error "no free site near $x $y" }
  return $best
}

# A tree buffer, fixed at the free site nearest to (x, y); returns the
# instance. A buffer with drawn wiring is turned so that its output faces
# west or east, and its pins stay clear of the straps.
proc htree::place_buffer {block name master_name x y {faces ""}} {
  variable dbu
  variable taken
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set width [um [$master getWidth]]
  set pins [expr {$faces eq "" ? {} : [list 0.027 [expr {$width - 0.027}]]}]
  lassign [free_spot $x $y $width $pins] left bottom orient
  if {$faces eq "west"} { set orient [dict get {R0 MY MX R180} $orient] }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
  $inst setPlacementStatus FIRM
  dict lappend taken [format %.3f $bottom] [list $left [expr {$left + $width}]]
  return $inst
}

proc htree::location {inst} {
  centre [$inst getBBox]
}

proc htree::new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc htree::drive {block name driver loads} {
  set net [new_net $block $name]
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[string match *dbITerm* $load]} {
      $load connect $net
    } else {
      [$load findITerm A] connect $net
    }
  }
  return $net
}

# A pad buffer beside a driver, between it and the net it drove
proc htree::pad_after {block driver suffix} {
  set net [[$driver findITerm Y] getNet]
  set pad [place_buffer $block htree_pad_$suffix $::htree_pad_buffer {*}[location $driver]]
  set link [new_net $block htree_padded_$suffix]
  [$driver findITerm Y] disconnect
  [$driver findITerm Y] connect $link
  [$pad findITerm A] connect $link
  [$pad findITerm Y] connect $net
  return $pad
}

# Nets of the top's tree: the tap net and those behind clock gates, buffers
# and inverters below it
proc htree::nets_below {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(ICG|BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    if {[[$iterm getMTerm] getName] ni {A CLK}} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend found {*}[nets_below [$pin getNet]]
      }
    }
  }
  return $found
}

proc htree::arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# drawn wiring

# Routing tracks of a layer in one direction, sorted, in database units
proc htree::tracks {layer_name direction} {
  variable grids
  set key $layer_name/$direction
  if {![dict exists $grids $key]} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    dict set grids $key [lsort -integer -unique [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
  }
  dict get $grids $key
}

# The track nearest to value whose distance from it, taken in direction
# sign (or either way for 0), is at least least
proc htree::track {layer_name direction value sign least} {
  set list [tracks $layer_name $direction]
  set index [lsearch -sorted -integer -bisect $list $value]
  set best {}
  for {set i [expr {max(0, $index - 12)}]} {$i < min([llength $list], $index + 13)} {incr i} {
    set track [lindex $list $i]
    set offset [expr {$track - $value}]
    if {$sign != 0 && $offset * $sign < $least} continue
    if {$sign == 0 && abs($offset) < $least} continue
    if {$best eq {} || abs($offset) < abs($best - $value)} { set best $track }
  }
  if {$best eq {}} { error "no $layer_name track near $value" }
  return $best
}

# The tallest M1 shape of a pin, as {x y_low y_high} in database units
proc htree::pin_strip {inst pin_name} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] left bottom
  set orient [$inst getOrient]
  set strip {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {$strip eq {} || [$box yMax] - [$box yMin] > [lindex $strip 3] - [lindex $strip 1]} {
        set strip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lassign $strip x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  if {$orient in {MY R180}} { set x [expr {$width - $x}] }
  if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
  list [expr {$left + $x}] [expr {$bottom + $y0}] [expr {$bottom + $y1}]
}

# Via stack from a buffer's M1 pin up to an M6 lane, each layer on its own
# tracks and long enough for its least area; returns {items x}, where x is
# where the stack lands on the lane
proc htree::stack {inst pin_name lane} {
  lassign [pin_strip $inst $pin_name] x1 low high
  lassign [$inst getLocation] left
  set inward [expr {$x1 < $left + [[$inst getMaster] getWidth] / 2 ? 1 : -1}]
  set y1 {}
  foreach track [tracks M2 y] {
    if {$track < $low + 20 || $track > $high - 20} continue
    if {$y1 eq {} || abs($track - $lane) < abs($y1 - $lane)} { set y1 $track }
  }
  if {$y1 eq {}} { error "no M2 track on [$inst getName]/$pin_name" }
  set x3 [track M3 x $x1 $inward 36]
  set y4 {}
  foreach track [tracks M4 y] {
    if {abs($track - $y1) < 36 || abs($track - $y1) > 300 || abs($lane - $track) < 96} continue
    set cost [expr {abs($track - $y1) + abs($lane - $track)}]
    if {$y4 eq {} || $cost < $best} {
      set y4 $track
      set best $cost
    }
  }
  set x5 [track M5 x $x3 $inward 96]
  set items [list \
    [list via VIA12 $x1 $y1] [list wire M2 $x1 $y1 $x3 $y1 0] [list via VIA23 $x3 $y1] \
    [list wire M3 $x3 $y1 $x3 $y4 0] [list via VIA34 $x3 $y4] [list wire M4 $x3 $y4 $x5 $y4 0] \
    [list via VIA45 $x5 $y4] [list wire M5 $x5 $y4 $x5 $lane 0] [list via VIA56 $x5 $lane]]
  list $items $x5
}

proc htree::lane {x0 x1 y} {
  list [list wire M6 $x0 $y $x1 $y 1]
}

# A change of lane on M7 at x, which must be an M7 track
proc htree::jog {x from to} {
  list [list via VIA67 $x $from] [list wire M7 $x $from $x $to 1] [list via VIA67 $x $to]
}

proc htree::m6_length {route} {
  set length 0
  foreach item $route {
    if {[lindex $item 0] eq "wire" && [lindex $item 1] eq "M6"} {
      set length [expr {$length + abs([lindex $item 4] - [lindex $item 2])}]
    }
  }
  return $length
}

proc htree::build {} {
  variable dbu
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  read_floor $block
  read_fixed $block
  read_straps $block

  # objects
  set clk_port [$block findBTerm clk]
  set clk_net [$clk_port getNet]
  # past a port buffer, if one was put in
  while {[llength [$clk_net getITerms]] == 1} {
    set inst [[lindex [$clk_net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set clk_net [[$inst findITerm Y] getNet]
  }
  set pins [tracks::clock_pins $block]
  set slices [lmap pin $pins { lindex $pin 0 }]
  if {[llength $slices] != 4} { error "expected 4 slices, found [llength $slices]" }
  set slice_pins {}
  foreach name $slices {
    set pin [[$block findInst $name] findITerm clk]
    if {[$pin getNet] ne $clk_net} { error "$name/clk is not on the clk port's net" }
    dict set slice_pins $name $pin
  }
  set top_sinks {}
  foreach iterm [$clk_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $::htree_slice_master} { lappend top_sinks $iterm }
  }

  # The four branches to the slices and the fifth to the top's own tree all
  # take the same shape: a first hop on M6 from the head at the centre to a
  # middle buffer at the edge of the top region, and a second hop from there
  # on M6 over a slice, with one M7 jog of a lane pitch, to the end buffer.
  # The far slices' second hop runs straight across the near slice; the near
  # slices' and the top's turn back over it. Every hop of a kind then has the
  # same length on each layer and runs over the same kind of floor.
  set band [tracks::htree_band $block]
  set lanes [dict get $band lanes]
  set pitch [expr {[dict get $lanes A] - [dict get $lanes B]}]
  lassign [lmap pin [lrange $pins 1 2] { um [lindex $pin 1] }] inner_west inner_east
  set centre [expr {($inner_west + $inner_east) / 2.0}]
  set branches [dict create \
    [lindex $slices 0] {side west first A back B kind across} \
    [lindex $slices 1] {side west first C back B kind turn} \
    [lindex $slices 2] {side east first C back B kind turn} \
    [lindex $slices 3] {side east first A back B kind across} \
    top {side east first D back E kind turn}]
  set taps [dict keys $branches]
  # The middles stand in the channel between the region's edge and the
  # staging SRAMs, 6.5 um in from the inner slices' clk pins.
  set first_hop [expr {$centre - 1.5 - ($inner_west + 6.5)}]

  # root, heads and middles
  set root [place_buffer $block htree_root $::htree_root_buffer $centre [um [dict get $lanes B]]]
  dict for {tap branch} $branches {
    set sign [expr {[dict get $branch side] eq "west" ? -1 : 1}]
    set y [um [dict get $lanes [dict get $branch first]]]
    set head [place_buffer $block htree_head_$tap $::htree_buffer [expr {$centre + $sign * 1.6}] $y [dict get $branch side]]
    dict set head_insts $tap $head
    lassign [stack $head Y [dict get $lanes [dict get $branch first]]] items start
    dict set routes $tap head $items
    dict set starts $tap $start
    set middle [place_buffer $block htree_middle_$tap $::htree_buffer [expr {[um $start] + $sign * ($first_hop + 0.45)}] $y \
      [dict get $branch side]]
    dict set middle_insts $tap $middle
  }

  # branch ends, beside each slice's clk pin in the channel it faces; the
  # top's in the east channel, with the tap buffer east of it at the same
  # reach as a slice's clk pin from its end
  foreach name $slices {
    lassign [centre [[dict get $slice_pins $name] getBBox]] px py
    set side [dict get $branches $name side]
    set outward [expr {$side eq "west" ? 1.0 : -1.0}]
    set faces [expr {$side eq "west" ? "west" : "east"}]
    set y [um [dict get $lanes [dict get $branches $name back]]]
    dict set end_insts $name [place_buffer $block htree_end_$name $::htree_buffer [expr {$px + $outward * $::htree_tap_reach}] $y $faces]
  }
  set reach_to_pin [expr {abs([lindex [pin_strip [dict get $end_insts [lindex $slices 0]] Y] 0] - [lindex $pins 0 1])}]
  lassign [location [dict get $middle_insts top]] mx
  set end_top [place_buffer $block htree_end_top $::htree_buffer [expr {$mx - 1.5}] [um [dict get $lanes E]] east]
  dict set end_insts top $end_top
  set tap_x [expr {[um [expr {[lindex [pin_strip $end_top Y] 0] + $reach_to_pin}]] + 0.459}]
  set tap_buffer [place_buffer $block htree_tap_top $::htree_buffer $tap_x [um [dict get $lanes E]]]

  # drawn hops
  # The second hop of a far slice sets the length that the turning hops on
  # its side match; each turns on the M7 track that gives that length.
  dict for {tap branch} $branches {
    set first [dict get $lanes [dict get $branch first]]
    set back [dict get $lanes [dict get $branch back]]
    lassign [stack [dict get $middle_insts $tap] A $first] items arrive
    dict set routes $tap head [concat [dict get $routes $tap head] [lane [dict get $starts $tap] $arrive $first] $items]
    lassign [stack [dict get $middle_insts $tap] Y $first] leave_items leave
    lassign [stack [dict get $end_insts $tap] A $back] end_items end
    dict set hop $tap [list $leave_items $leave $end_items $end]
  }
  foreach side {west east} {
    set sign [expr {$side eq "west" ? -1 : 1}]
    dict for {tap branch} $branches {
      if {[dict get $branch side] eq $side && [dict get $branch kind] eq "across"} { set across $tap }
    }
    lassign [dict get $hop $across] - leave - end
    set second [expr {abs($end - $leave)}]
    set turn_x {}
    dict for {tap branch} $branches {
      if {[dict get $branch side] ne $side || [dict get $branch kind] ne "turn"} continue
      lassign [dict get $hop $tap] leave_items leave end_items end
      set first [dict get $lanes [dict get $branch first]]
      set back [dict get $lanes [dict get $branch back]]
      set turn [track M7 x [expr {($leave + $end + $sign * $second) / 2}] 0 0]
      lappend turn_x $turn
      dict set routes $tap middle [concat $leave_items [lane $leave $turn $first] [jog $turn $first $back] \
        [lane $turn $end $back] $end_items]
    }
    # the far slice's jog, a micron beyond the turns, so that its back lane
    # and theirs share a track end to end
    set extreme [expr {$sign < 0 ? [tcl::mathfunc::min {*}$turn_x] : [tcl::mathfunc::max {*}$turn_x]}]
    set jog_x [track M7 x [expr {$extreme + $sign * round($dbu)}] 0 0]
    lassign [dict get $hop $across] leave_items leave end_items end
    set first [dict get $lanes [dict get $branches $across first]]
    set back [dict get $lanes [dict get $branches $across back]]
    dict set routes $across middle [concat $leave_items [lane $leave $jog_x $first] [jog $jog_x $first $back] \
      [lane $jog_x $end $back] $end_items]
  }

  # wiring
  $clk_net setSigType CLOCK
  foreach iterm [$clk_net getITerms] { $iterm disconnect }
  [$root findITerm A] connect $clk_net
  set tree_nets [list $clk_net [drive $block htree_trunk $root [dict values $head_insts]]]
  set drawn {}
  foreach tap $taps {
    lappend drawn [drive $block htree_${tap}_head [dict get $head_insts $tap] [list [dict get $middle_insts $tap]]] \
      [dict get $routes $tap head]
    lappend drawn [drive $block htree_${tap}_middle [dict get $middle_insts $tap] [list [dict get $end_insts $tap]]] \
      [dict get $routes $tap middle]
  }
  foreach name $slices {
    lappend tree_nets [drive $block htree_${name}_tap [dict get $end_insts $name] [list [dict get $slice_pins $name]]]
  }
  lappend tree_nets [drive $block htree_top_tap [dict get $end_insts top] [list $tap_buffer]]
  set top_root [drive $block htree_top_tree $tap_buffer $top_sinks]

  # The hops are wide on M6 and M7 (0.16 um, a width that the layers'
  # width tables allow) and drawn now, ahead of every other route.
  set tech [ord::get_db_tech]
  if {[$block findNonDefaultRule htree_wide] eq "NULL"} {
    set widths {}
    set spacings {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set wide [expr {[$layer getName] in {M6 M7}}]
      lappend widths [$layer getName] [expr {$wide ? 0.16 : [um [$layer getWidth]]}]
      lappend spacings [$layer getName] [expr {$wide ? 0.072 : [um [$layer getSpacing]]}]
    }
    create_ndr -name htree_wide -width $widths -spacing $spacings
  }
  set rule [$block findNonDefaultRule htree_wide]
  foreach {net route} $drawn {
    $net setNonDefaultRule $rule
    tracks::set_route $net $route
    tracks::write_wire $net
    lappend tree_nets $net
  }
  # The rest of the tree (trunk, taps) is routed with the signals, on M4 to
  # M7 so that its short horizontal nets need not use the band's M6.
  set_routing_layers -clock M4-M7

  # hops of each branch
  puts [format "H-tree: root at %.1f %.1f, lanes %s" {*}[location $root] \
    [join [lmap {name y} $lanes { format "%s %.3f" $name [um $y] }] ", "]]
  foreach {net route} $drawn {
    set m7 0
    foreach item $route {
      if {[lindex $item 0] eq "wire" && [lindex $item 1] eq "M7"} {
        set m7 [expr {$m7 + abs([lindex $item 5] - [lindex $item 3])}]
      }
    }
    puts [format "  %-22s M6 %7.3f um  M7 %5.3f um" [$net getName] [um [m6_length $route]] [um $m7]]
  }

  # latency of the top's branch
  # Pad buffers after the tap buffer bring the top's own registers to the
  # slices' registers: the arrival at the top tree's driver is made up to the
  # slices' taps plus the slice's insertion delay less that of the top's tree.
  # Where the top's tree is the slower, no pad goes in and the top's registers
  # stay late by the difference.
  estimate_parasitics -placement
  set clock {}
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq [$clk_port getName]} { set clock $candidate }
    }
  }
  set_propagated_clock $clock
  set tap_sum 0.0
  set slew_sum 0.0
  foreach name $slices {
    set tap_sum [expr {$tap_sum + [arrival $name/clk]}]
    set slew_sum [expr {$slew_sum + [get_property [get_pins $name/clk] slew_max_rise]}]
  }
  set slice_latency [slice_latency $::htree_slice_lib [expr {$slew_sum / 4}]]
  set target [expr {$tap_sum / 4 + $slice_latency - $::htree_top_tree_ps}]
  puts [format "H-tree: mean slice tap %.1f ps, top tree driver due at %.1f ps" [expr {$tap_sum / 4}] $target]
  set driver $tap_buffer
  set pads 0
  set step 0.0
  set reached [arrival htree_tap_top/A]
  # Trimmed after the top's tree is built (htree::trim), no pads go in now.
  if {[info exists ::env(PCE_TOP_TREE_TRIM)]} { set reached $target }
  while {$reached + $step / 2 < $target && $pads < 40} {
    set driver [pad_after $block $driver $pads]
    incr pads
    estimate_parasitics -placement
    set step [expr {[arrival [$driver getName]/A] - $reached}]
    set reached [arrival [$driver getName]/A]
  }

  # Where the top's tree is the slower, each slice's tap gets the same chain
  # of pads instead, between its end buffer and its clk pin, so that the
  # slices' registers come as late as the top's and the taps stay matched.
  set slice_pads 0
  set late [expr {$reached - $target}]
  if {$pads == 0 && $late > 0 && ![info exists ::env(PCE_TOP_TREE_TRIM)]} {
    set first [lindex $slices 0]
    set start [arrival $first/clk]
    set added 0.0
    set step 0.0
    while {$added + $step / 2 < $late && $slice_pads < 40} {
      foreach name $slices {
        dict set end_insts $name [pad_after $block [dict get $end_insts $name] ${name}_$slice_pads]
      }
      incr slice_pads
      estimate_parasitics -placement
      set step [expr {[arrival $first/clk] - $start - $added}]
      set added [expr {[arrival $first/clk] - $start}]
    }
  }
  unset_propagated_clock $clock
  puts [format "H-tree: slice insertion %.1f ps, top tree %.1f ps, %d pad buffers on the top's tap, %d on each slice's, top tree driven by %s" \
    $slice_latency $::htree_top_tree_ps $pads $slice_pads [$driver getName]]

  variable trim_driver $driver
  variable trim_slices $slices
  set_dont_touch [get_cells {htree_root htree_head_* htree_middle_* htree_end_* htree_pad_*}]
  set_dont_touch [get_nets [lmap net $tree_nets { $net getName }]]
  set ::htree_tap_nets [lsort -unique [lmap net [nets_below $top_root] { $net getName }]]
  puts "H-tree: [llength $::htree_tap_nets] nets for the top's own tree"
}

# The top's tree, measured once built: pads after the tap buffer bring the
# mean clock arrival at the top's registers to that at the slices' registers
# (the arrival at each slice's clk pin plus the slice's own mean, from its
# layout), both at the slow corner. Whole pads come first, then the last
# pad's master is chosen among buffers of several drives and flavours, whose
# delays lie a few ps apart, for the nearest match.
proc htree::trim_offset {slice_mean} {
  variable trim_slices
  estimate_parasitics -placement
  set sum 0.0
  foreach name $trim_slices { set sum [expr {$sum + [arrival $name/clk]}] }
  set slices [expr {$sum / [llength $trim_slices] + $slice_mean}]
  set top [clk_register_mean]
  list $slices $top [expr {$slices - $top}]
}

proc htree::trim {clock_mean_file} {
  variable trim_driver
  set slice_mean [read_clock_mean $clock_mean_file]
  set block [ord::get_db_block]
  set coarse BUFx4_ASAP7_75t_L
  set fine {}
  foreach drive {2 3 4 4f 5 6f 8} {
    foreach vt {L R SL} { lappend fine BUFx${drive}_ASAP7_75t_$vt }
  }
  lassign [trim_offset $slice_mean] slices top early
  puts [format "H-tree trim: slice mean %.1f ps in the slice; slices' registers %.1f ps, top's %.1f ps, top early by %.1f ps" \
    $slice_mean $slices $top $early]
  if {$early <= 0} {
    puts [format "H-tree trim: the top's registers are late by %.1f ps with no pad; nothing trimmed" [expr {-$early}]]
    return
  }
  # whole pads while one more still helps; a pad that overshoots gets the
  # master nearest the mark, and stays only if that is nearer than none
  set pads {}
  while {[llength $pads] < 40} {
    set pad [pad_after $block $trim_driver trim_[llength $pads]]
    lassign [trim_offset $slice_mean] slices top left
    if {abs($left) >= abs($early)} {
      lassign [best_master $pad $fine $slice_mean] best left
      if {abs($left) >= abs($early)} {
        remove_trim_pad $pad $trim_driver
      } else {
        lappend pads $pad
        puts [format "H-tree trim: pad %d (%s), top early by %.1f ps" [llength $pads] $best $left]
      }
      break
    }
    puts [format "H-tree trim: pad %d (%s, %.1f ps), top early by %.1f ps" [expr {[llength $pads] + 1}] $coarse \
      [expr {$early - $left}] $left]
    set early $left
    set trim_driver $pad
    lappend pads $pad
    if {$early <= 0} {
      lassign [best_master $pad $fine $slice_mean] best left
      puts [format "H-tree trim: last pad %s, top early by %.1f ps" $best $left]
      break
    }
  }
  # The tap buffer's master last: drives and flavours that fit its site move
  # the top by a few ps at a time.
  set tap [$block findInst htree_tap_top]
  set tap_masters {}
  foreach drive {4 4f 5 6f 8 10 12 12f} {
    foreach vt {L R SL} {
      set master [[ord::get_db] findMaster BUFx${drive}_ASAP7_75t_$vt]
      if {[$master getWidth] <= [[$tap getMaster] getWidth]} { lappend tap_masters [$master getName] }
    }
  }
  lassign [best_master $tap $tap_masters $slice_mean] best left
  puts [format "H-tree trim: tap buffer %s, top early by %.1f ps" $best $left]
  lassign [trim_offset $slice_mean] slices top early
  if {[llength $pads]} { set_dont_touch [get_cells htree_pad_trim_*] }
  puts [format "H-tree trim: %d pads; slices' registers %.1f ps, top's %.1f ps, difference %.1f ps" \
    [llength $pads] $slices $top $early]
}

# the master of a pad that brings the top nearest the slices, left in place
proc htree::best_master {pad masters slice_mean} {
  set best [[$pad getMaster] getName]
  lassign [trim_offset $slice_mean] slices top best_left
  foreach name $masters {
    $pad swapMaster [[ord::get_db] findMaster $name]
    lassign [trim_offset $slice_mean] slices top left
    if {abs($left) < abs($best_left)} {
      set best $name
      set best_left $left
    }
  }
  $pad swapMaster [[ord::get_db] findMaster $best]
  list $best $best_left
}

# a pad taken out again, its driver back on the net
proc htree::remove_trim_pad {pad driver} {
  set net [[$pad findITerm Y] getNet]
  set link [[$pad findITerm A] getNet]
  [$pad findITerm Y] disconnect
  [$pad findITerm A] disconnect
  [$driver findITerm Y] disconnect
  [$driver findITerm Y] connect $net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $link
}

htree::build
