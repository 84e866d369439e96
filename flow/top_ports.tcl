# Rysy-PCE top: the slices' port registers at the sides of the top region, and
# the far slices' buses across the inner slices

# The fill, frame and ring pins of each slice, with the top's cells that meet
# them: the register (or the inverter behind a scan flop's QN) on an input,
# the registers and gates on an output.
proc slice_port_pins {slice {kinds {fill_* frm_* ring_*}}} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findInst $slice] getITerms] {
    set name [[$iterm getMTerm] getName]
    set wanted 0
    foreach kind $kinds {
      if {[string match $kind $name]} { set wanted 1 }
    }
    if {!$wanted} { continue }
    if {[$iterm getNet] eq "NULL"} { continue }
    lappend pins $iterm
  }
  return $pins
}

proc is_register {inst} {
  expr {[[$inst getMaster] isSequential] || [string match *DFF* [[$inst getMaster] getName]]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The cell that drives a net and, where that is not a register, the register
# behind it: a scan flop has only QN, so an inverter stands between it and a
# pin it drives.
proc register_behind {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  set cells [list $inst]
  if {![is_register $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [net_driver [$iterm getNet]]
        if {$source ne "NULL" && [is_register [$source getInst]]} { lappend cells [$source getInst] }
      }
    }
  }
  return $cells
}

proc port_cells {slice} {
  set cells {}
  foreach pin [slice_port_pins $slice] {
    set net [$pin getNet]
    if {[$pin isInputSignal]} {
      lappend cells {*}[register_behind $net]
    } else {
      foreach iterm [$net getITerms] {
        if {$iterm eq $pin || ![$iterm isInputSignal]} { continue }
        if {[is_register [$iterm getInst]]} { lappend cells [$iterm getInst] }
      }
    }
  }
  # the rest of the slice's port module: reset gates, clock gate, inverters
  set index [string index $slice end]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match "u_port${index}.*" $name] || [string match "u_port${index}/*" $name]} {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

# Port registers: a fence at each side of the top region, between the inner
# slice and the first staging SRAM, for the two slices on that side.
proc fence_port_registers {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set west_slice [[$block findInst u_slice1] getBBox]
  set east_slice [[$block findInst u_slice2] getBBox]
  set staging_west [$block findInst {g_staging\[0\].u_staging.u_ram.u_macro}]
  set staging_east [$block findInst {g_staging\[3\].u_staging.u_ram.u_macro}]
  set core [$block getCoreArea]
  set fences [list \
    ports_west [$west_slice xMax] [[$staging_west getBBox] xMin] {u_slice0 u_slice1} \
    ports_east [[$staging_east getBBox] xMax] [$east_slice xMin] {u_slice2 u_slice3}]
  set ::pce_port_groups {}
  foreach {name x0 x1 slices} $fences {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach slice $slices {
      foreach inst [port_cells $slice] {
        $group addInst $inst
        incr count
      }
    }
    dict set ::pce_port_groups $name $group
    puts [format "%s: %d cells, x %.2f to %.2f um" $name $count [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
  }
}

# The port register behind an edge cell (and the inverter behind its QN), or
# the cells that the edge cell feeds, which are the register and its reset gate
proc port_register_cells {edge input} {
  if {$input} { return [register_behind [[$edge findITerm A] getNet]] }
  set cells {}
  foreach iterm [[[$edge findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend cells [$iterm getInst] }
  }
  return $cells
}

# Buffers that placement's repair put between an input's port register and
# the inverter behind its QN: the port register is then not found behind its
# edge driver and stays where placement left it, up to 90 um away (release
# 1.3's top, where a release asks for these to go as well)
proc register_buffers {pin} {
  set net [$pin getNet]
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || [is_register [$driver getInst]]} { return {} }
  set found {}
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set chain {}
    set source [net_driver [$iterm getNet]]
    while {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
      lappend chain [[$source getInst] getName]
      set source [net_driver [[[$source getInst] findITerm A] getNet]]
    }
    if {$source ne "NULL" && [is_register [$source getInst]]} { lappend found {*}$chain }
  }
  return $found
}

# Buffers that placement put on a pin's wire, back to its driver or out to
# its loads
proc pin_buffers {pin} {
  set found {}
  set todo [list [$pin getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL"} continue
    if {[$pin isInputSignal]} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend found [$inst getName]
      lappend todo [[$inst findITerm A] getNet]
    } else {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $pin} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend found [$inst getName]
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The far slices beside their inner neighbours, as slice, its box, the
# inner slice's box, its port group and side
proc far_sides {} {
  set block [ord::get_db_block]
  list \
    u_slice0 [[$block findInst u_slice0] getBBox] [[$block findInst u_slice1] getBBox] ports_west west \
    u_slice3 [[$block findInst u_slice3] getBBox] [[$block findInst u_slice2] getBBox] ports_east east
}

# A crossing's ends in um: in the channel beside the far slice and at the
# top region's edge beside the inner one
proc crossing_ends {far inner side} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$side eq "west"} {
    return [list [expr {double([$far xMax]) / $dbu + 0.5}] [expr {double([$inner xMax]) / $dbu + 0.5}]]
  }
  list [expr {double([$far xMin]) / $dbu - 2.5}] [expr {double([$inner xMin]) / $dbu - 2.5}]
}

# the row of a pin's middle, in um
proc pin_row {pin} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height 0.27
  set box [$pin getBBox]
  expr {floor(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $row_height) * $row_height}
}

set ::pce_crossing_driver BUFx12f_ASAP7_75t_R
set ::pce_crossing_receiver BUFx4f_ASAP7_75t_R

# An input's crossing: a receiver on the slice's pin in the channel, fed from
# a strong driver at the region's edge; gives the receiver and the driver
proc input_crossing {slice name tag channel_x edge_x y} {
  set rx [insert_buffer -buffer_cell $::pce_crossing_receiver -load_pins [list "$slice/$name"] \
    -location [list $channel_x $y] -buffer_name ${slice}_${tag}_rx -net_name ${slice}_${tag}_in]
  set tx [insert_buffer -buffer_cell $::pce_crossing_driver -load_pins [list "[get_name $rx]/A"] \
    -location [list $edge_x $y] -buffer_name ${slice}_${tag}_tx -net_name ${slice}_${tag}_cross]
  list $rx $tx
}

# Far slices' buses. Each wire of u_slice0 and u_slice3 crosses the inner
# slice, where no cell can stand, so it gets one strong driver and one
# receiver, placed on the pin's row: at the region's edge in the port fence,
# and in the channel beside the far slice's pins. Repair then leaves the
# crossing alone, instead of threading chains of small buffers around it.
# The port register then moves beside its edge cell, since it was placed for
# the far pin, and repair had filled the way to the edge with small buffers.
proc buffer_far_buses {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set crossing_nets {}
  set placed {}
  set ::pce_port_moved {}
  set port_nets {}
  set port_cells {}
  set stripped {}
  foreach slice {u_slice0 u_slice3} {
    foreach pin [slice_port_pins $slice] {
      lappend stripped {*}[pin_buffers $pin]
      if {[info exists ::env(PCE_PORT_REGISTER_BUFFERS)] && [$pin isInputSignal]} {
        lappend stripped {*}[register_buffers $pin]
      }
    }
  }
  if {[info exists ::env(PCE_PORT_REGISTER_BUFFERS)]} { set stripped [lsort -unique $stripped] }
  if {[llength $stripped]} { remove_buffers [get_cells $stripped] }
  puts "far buses: [llength $stripped] placement buffers taken off"
  foreach {slice far inner group_name side} [far_sides] {
    set group [dict get $::pce_port_groups $group_name]
    lassign [crossing_ends $far $inner $side] channel_x edge_x
    set count 0
    foreach pin [slice_port_pins $slice] {
      set name [[$pin getMTerm] getName]
      set y [pin_row $pin]
      set tag [string map {[ _ ] ""} $name]
      set net [$pin getNet]
      if {[$pin isInputSignal]} {
        lassign [input_crossing $slice $name $tag $channel_x $edge_x $y] rx tx
      } else {
        # strong driver on the pin, into a receiver at the region's edge
        set tx [insert_buffer -buffer_cell $::pce_crossing_driver -net [$net getName] \
          -location [list $channel_x $y] -buffer_name ${slice}_${tag}_tx -net_name ${slice}_${tag}_cross]
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins [get_name $tx]/Y]] -filter "direction == input"]
        set rx [insert_buffer -buffer_cell $::pce_crossing_receiver -load_pins $loads \
          -location [list $edge_x $y] -buffer_name ${slice}_${tag}_rx -net_name ${slice}_${tag}_out]
      }
      set edge_cell [expr {[$pin isInputSignal] ? $tx : $rx}]
      set inward [expr {$side eq "west" ? 1.5 : -1.5}]
      set edge_inst [$block findInst [get_name $edge_cell]]
      foreach cell [port_register_cells $edge_inst [$pin isInputSignal]] {
        $cell setLocation [expr {round(($edge_x + $inward) * $dbu)}] [expr {round($y * $dbu)}]
        lappend ::pce_port_moved [list [$cell getName] [$edge_inst getName]]
        if {[$pin isInputSignal]} {
          foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend port_nets [[$iterm getNet] getName] }
          }
          lappend port_cells [$cell getName]
        }
      }
      $group addInst $edge_inst
      lappend crossing_nets [get_nets -of_objects [get_pins [get_name $tx]/Y]]
      lappend placed [get_name $tx] [get_name $rx]
      incr count
    }
    puts "$slice: $count crossing wires"
  }
  set_dont_touch $crossing_nets
  set_dont_touch $placed
  # An input's register and inverter, with their nets, until they are
  # legalized beside the edge: repair would otherwise buffer them for the
  # way they had before the move.
  set ::pce_port_nets [lsort -unique $port_nets]
  set ::pce_port_cells $port_cells
  set_dont_touch [get_nets $::pce_port_nets]
  set_dont_touch [get_cells $::pce_port_cells]
  set ::pce_crossing_cells $placed
}

# The far slices' rst_n. The distribution register's net reaches the top's
# registers and all four slices, and repair hangs a far slice's pin on the
# end of the top's load tree, up to eleven buffers deep, so that rst_n
# arrived 477 ps after the clock, against the slice's 400. Each far slice's
# rst_n gets a crossing of its own, as its buses do: a receiver on the pin
# and a strong driver at the region's edge, which the register's net reaches
# as one more load. The register itself stays where placement put it.
proc buffer_far_resets {} {
  set block [ord::get_db_block]
  set crossing_nets {}
  set placed {}
  foreach {slice far inner group_name side} [far_sides] {
    set pin [[$block findInst $slice] findITerm rst_n]
    lassign [crossing_ends $far $inner $side] channel_x edge_x
    lassign [input_crossing $slice rst_n rst_n $channel_x $edge_x [pin_row $pin]] rx tx
    [dict get $::pce_port_groups $group_name] addInst [$block findInst [get_name $tx]]
    lappend crossing_nets [get_nets -of_objects [get_pins [get_name $tx]/Y]]
    lappend placed [get_name $tx] [get_name $rx]
  }
  set_dont_touch $crossing_nets
  set_dont_touch $placed
  lappend ::pce_crossing_cells {*}$placed
  puts "far resets: [llength $placed] crossing cells"
}

# After legalizing: the crossing's cells stay where they are.
proc hold_far_buses {} {
  set block [ord::get_db_block]
  foreach name $::pce_crossing_cells {
    [$block findInst $name] setPlacementStatus FIRM
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set worst 0.0
  foreach pair $::pce_port_moved {
    lassign $pair cell_name edge_name
    set cell [$block findInst $cell_name]
    set edge [$block findInst $edge_name]
    lassign [$cell getLocation] x y
    lassign [$edge getLocation] ex ey
    set distance [expr {double(abs($x - $ex) + abs($y - $ey)) / $dbu}]
    if {$distance > 5} { puts [format "  far: %s %.1f um from %s" [$cell getName] $distance [$edge getName]] }
    set worst [expr {max($worst, $distance)}]
    $cell setPlacementStatus FIRM
  }
  unset_dont_touch [get_nets $::pce_port_nets]
  unset_dont_touch [get_cells $::pce_port_cells]
  puts [format "far port registers: %d held, at most %.1f um from their edge buffers" [llength $::pce_port_moved] $worst]
}
