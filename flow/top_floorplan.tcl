# Rysy-PCE engine floorplan: a 6:1 strip with the four slices in one row and
# the top region in the middle
source [file join [file dirname [info script]] common.tcl]
stage_start floorplan

read_kit_lefs
read_kit_liberty slow
read_verilog $::env(PCE_NETLIST)
link_design $design
read_sdc $::env(PCE_SDC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# die
# The slices, two channels and the top region of 168 um set the width; the
# height leaves a few rows above and below the slices, and is at least 125 um.
set edge 8.0
set channel 10.0
set region_width 168.0
set halo 1.0
set margin [expr {4 * $row_height}]
lassign [size_of [instance u_slice0]] slice_width slice_height
set core_width [snap [expr {4 * $slice_width + 2 * $channel + $region_width + 2 * $edge}] $site_width]
set core_height [snap [expr {max(125.0 - 2 * $margin, $slice_height + 6.0)}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die %.2f x %.2f um, %.2f to 1" $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# slices
# Two in a row at each end, the east ones mirrored so that all pins face the
# centre; the edge strips hold the ring and scan pins' logic.
set slice_y [expr {$margin + ($core_height - $slice_height) / 2.0}]
set west [expr {$margin + $edge}]
set east [expr {$margin + $core_width - $edge}]
set slice_x [list \
  u_slice0 $west \
  u_slice1 [expr {$west + $slice_width + $channel}] \
  u_slice2 [expr {$east - 2 * $slice_width - $channel}] \
  u_slice3 [expr {$east - $slice_width}]]
dict for {name x} $slice_x {
  set orient [expr {$name in {u_slice2 u_slice3} ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation $orient
  [instance $name] setPlacementStatus FIRM
}
set region_west [expr {[dict get $slice_x u_slice1] + $slice_width}]
set region_east [dict get $slice_x u_slice2]

# staging SRAMs
# Upright, a pair beside each pair of slices, both with their pins toward the
# centre: the west ones mirrored, the east ones not. A pin channel parts the
# two of a pair and the slice edge from its neighbour.
set staging [macros_of fakeram_256x128]
if {[llength $staging] != 4} { error "expected 4 staging SRAMs, found [llength $staging]" }
lassign [size_of [lindex $staging 0]] stage_width stage_height
set pin_channel 8.0
set stage_y [expr {$margin + ($core_height - $stage_height) / 2.0}]
set stage_x [list \
  [expr {$region_west + $channel}] \
  [expr {$region_west + $channel + $stage_width + $pin_channel}] \
  [expr {$region_east - $channel - 2 * $stage_width - $pin_channel}] \
  [expr {$region_east - $channel - $stage_width}]]
foreach inst $staging x $stage_x orient {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $stage_y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# descriptor SRAM, at the north edge in the middle
set descriptor [macros_of fakeram_256x64]
if {[llength $descriptor] != 1} { error "expected one descriptor SRAM, found [llength $descriptor]" }
set descriptor [lindex $descriptor 0]
lassign [size_of $descriptor] desc_width desc_height
set centre [expr {($region_west + $region_east) / 2.0}]
place_macro -macro_name [$descriptor getName] \
  -location [list [expr {$centre - $desc_width / 2.0}] [expr {$margin + $core_height - $desc_height}]] \
  -orientation MX
$descriptor setPlacementStatus FIRM

# keep-outs
# Channels and the strips above and below the slices take repair buffers
# only; the top's logic stays in the top region and the edge strips. The
# strips between the inner slices and the staging SRAMs hold the slices'
# port registers (flow/top_ports.tcl).
proc soft_blockage {x0 y0 x1 y1} {
  global dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
set core_top [expr {$margin + $core_height}]
soft_blockage $west $margin $region_west $core_top
soft_blockage $region_east $margin $east $core_top
foreach x [list [lindex $stage_x 0] [lindex $stage_x 2]] {
  soft_blockage [expr {$x + $stage_width}] $stage_y [expr {$x + $stage_width + $pin_channel}] \
    [expr {$stage_y + $stage_height}]
}

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins
set_routing_layers -signal M2-M7
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return $names
}
set region [format %.2f-%.2f [expr {$region_west + 2}] [expr {$region_east - 2}]]
set middle [format %.2f-%.2f [expr {$centre - 6}] [expr {$centre + 6}]]
set_io_pin_constraint -pin_names [ports_like {clk rst_n scan_en}] -region top:$middle
set_io_pin_constraint -pin_names [ports_like {host_*}] -region top:$region
set_io_pin_constraint -pin_names [ports_like {link_*}] -region bottom:$region
set_io_pin_constraint -pin_names [ports_like {ring_in_* ring_rst_n ring_clk scan_in*}] -region left:*
set_io_pin_constraint -pin_names [ports_like {ring_out_* scan_out*}] -region right:*
if {[info exists ::env(PCE_PIN_PLACEMENT)]} {
  # A speed grade takes release 1.0's pins exactly, so that a chip can take
  # either grade in the same place; the pin placer would slide them along
  # their regions with the grade's own netlist.
  source $::env(PCE_PIN_PLACEMENT)
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[llength [$term getBPins]] == 0} { error "pin [$term getName] has no place in $::env(PCE_PIN_PLACEMENT)" }
  }
} else {
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

write_stage floorplan
