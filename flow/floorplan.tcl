# Rysy-PCE slice floorplan
source [file join [file dirname [info script]] common.tcl]
stage_start floorplan

read_kit_lefs
read_kit_liberty slow
read_verilog $::env(PCE_NETLIST)
link_design $design
read_sdc $::env(PCE_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# area to place
# Flops are counted as the scan flops that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Core for 53% utilization on the final layout at 1.2:1, taps included. The
# clock tree, hold repair and port buffers add 7 to 9% to the cell area after
# placement (4,411 to 4,728 um2 on the first routed slice), so we size for 9%.
set utilization 0.53
set layout_growth 1.09
set cell_area [expr {$cell_area * $layout_growth}]
set aspect 1.2
set tap_distance 25.0
set tap_area [master_area [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]]
if {[info exists ::env(PCE_CORE_SIZE)]} {
  # A speed grade keeps release 1.0's outline, whatever its own cell area:
  # PCE_CORE_SIZE gives the core's width and height in um.
  lassign $::env(PCE_CORE_SIZE) core_width core_height
  set core_width [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_area / $core_width}]
    set taps [expr {round($core_height / $row_height) * (ceil($core_width / $tap_distance) + 2)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
  }
  set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
}
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set history [macros_of fakeram7_128x64]
set hash [macros_of fakeregfile_128x64]
if {[llength $history] != 8 || [llength $hash] != 4} {
  error "expected 8 history and 4 hash banks, found [llength $history] and [llength $hash]"
}

set core_x $margin
set core_y $margin
set channel 8.0
set halo 1.0

# Every macro has its pins on its west edge in R0. A pair faces its pins
# across one channel: the west macro is mirrored (MY or R180), the east one
# not (R0 or MX). North macros are flipped (MX, R180).
lassign [size_of [lindex $history 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $channel}]
set pair_gap [expr {($core_width - 2 * $pair_width) / 3.0}]
if {$pair_gap < 2 * $halo} { error "the core is too narrow for two pairs of history banks in a row" }
set channels {}
foreach {row bank_y west_orient east_orient} [list \
    0 $core_y MY R0 \
    1 [expr {$core_y + $core_height - $bank_height}] R180 MX] {
  foreach pair {0 1} {
    set pair_x [expr {$core_x + $pair_gap + $pair * ($pair_width + $pair_gap)}]
    set west [lindex $history [expr {4 * $row + 2 * $pair}]]
    set east [lindex $history [expr {4 * $row + 2 * $pair + 1}]]
    place_macro -macro_name [$west getName] -location [list $pair_x $bank_y] -orientation $west_orient
    place_macro -macro_name [$east getName] -location [list [expr {$pair_x + $bank_width + $channel}] $bank_y] \
      -orientation $east_orient
    lappend channels [list [expr {$pair_x + $bank_width}] $bank_y [expr {$pair_x + $bank_width + $channel}] \
      [expr {$bank_y + $bank_height}]]
  }
}

# Hash banks: two facing pairs at the west end of the middle band, back to
# back, centred in the band.
lassign [size_of [lindex $hash 0]] hash_width hash_height
set band_bottom [expr {$core_y + $bank_height}]
set band_top [expr {$core_y + $core_height - $bank_height}]
if {$band_top - $band_bottom < $hash_height + 4 * $halo} { error "the middle band is too low for the hash banks" }
set hash_y [expr {($band_bottom + $band_top - $hash_height) / 2.0}]
# The register file's M4 obstruction leaves a 0.1 um strip open along each
# edge. Where an M3 or M5 track crosses one of its pins, the router drops a
# via there whose M4 enclosure reaches into the strip and breaks spacing to
# the supply pins' ends, which no later pass repairs. Each bank is therefore
# set so that its pin column lies midway between M3 tracks and clear of M5's
# (a pin centre 135 nm into a 144 nm period of both grids).
proc pin_clear_x {x pin_centre} {
  set period 0.144
  set centre [expr {$x + $pin_centre}]
  set base [expr {floor($centre / $period) * $period + 0.135}]
  if {$base < $centre} { set base [expr {$base + $period}] }
  expr {round(($base - $pin_centre) * 1000) / 1000.0}
}
set hash_x $core_x
foreach pair {0 1} {
  set west [lindex $hash [expr {2 * $pair}]]
  set east [lindex $hash [expr {2 * $pair + 1}]]
  set west_x [pin_clear_x $hash_x [expr {$hash_width - 0.012}]]
  set east_x [pin_clear_x [expr {$hash_x + $hash_width + $channel}] 0.012]
  place_macro -macro_name [$west getName] -location [list $west_x $hash_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $hash_y] -orientation R0
  lappend channels [list [expr {$west_x + $hash_width}] $hash_y $east_x [expr {$hash_y + $hash_height}]]
  set hash_x [expr {$hash_x + 2 * $hash_width + $channel + 2 * $halo}]
}

foreach inst [concat $history $hash] {
  $inst setPlacementStatus FIRM
}

# taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# keep-outs
# Rows stop a halo short of every macro, and the pin channels take no cells
# at all: they are left to the wires of 276 pins, and buffers for the SRAM
# inputs go at the channel's mouth. The channels lose their rows and taps,
# and a blockage marks them.
proc inside {inner outer} {
  expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
        [$inner yMax] > [$outer yMin] && [$inner yMin] < [$outer yMax]}
}
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x0 + $halo) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x1 - $halo) * $dbu)}] [expr {round($y1 * $dbu)}]]
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $area]} { odb::dbRow_destroy $row }
  }
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [inside [$inst getBBox] $area]} {
      odb::dbInst_destroy $inst
    }
  }
}

# pins, all on the east edge, which faces the top region
set_routing_layers -signal M2-M5
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* -exclude left:*

write_stage floorplan
