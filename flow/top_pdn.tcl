# Rysy-PCE engine power grid: rails and M5 straps in the top region, an M8
# and M9 mesh over the whole die, and via stacks from M8 down to the slices'
# M5 straps; M6 and M7 carry no straps
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tracks.tcl]
stage_start pdn

read_kit_lefs
read_db $build/floorplan.odb

# Eight rows of cuts keep a stack's M6 pads within the 0.64 um that M6 allows
# (M6.W.2). Where a slice's M5 strap crosses a whole 2 um M8 strap, two more
# stacks of eight rows stand 0.688 um above and below the first, so that the
# crossing keeps 24 rows of cuts, on three M6 pads 74 nm apart (the wide-metal
# spacing of M6 is 72 nm), each with the M6
# fill that the grid draws between its vias' pads. Their top vias take
# the M7 pad's height on M8 as well, so that they stay inside the strap.
# The top region's own straps carry far less current and keep one stack a
# crossing: with three, the pads covered most M6 tracks under the 6 um mesh
# and the top's signals no longer routed clean.
proc add_side_stacks {} {
  set block [ord::get_db_block]
  set shift [ord::microns_to_dbu 0.688]
  set crossing [ord::microns_to_dbu 2.0]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pce_slice"} { lappend slices [$inst getBBox] }
  }
  set side_vias {}
  set added 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      set stacks {}
      set m6_fills {}
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          # the M6 fill that joins the two vias' pads of unequal width
          if {[[$box getTechLayer] getName] eq "M6"} {
            dict set m6_fills [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $box
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        if {![regexp {^(VIA56|via6_7|via7_8)_} [$via getName] -> kind]} continue
        # the bottom via's parameters give no rows: its partners' count
        if {$kind ne "VIA56" && [[$via getViaParams] getNumCutRows] != 8} continue
        dict set stacks [$box getViaXY] $kind [list $box $via]
      }
      dict for {xy parts} $stacks {
        if {[dict size $parts] != 3 || ![dict exists $m6_fills $xy]} continue
        lassign $xy x y
        set over_slice 0
        foreach area $slices {
          if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} { set over_slice 1 }
        }
        if {!$over_slice} continue
        lassign [dict get $parts via7_8] top_box top_via
        set height 0
        foreach shape [$top_box getViaBoxes] {
          if {[[$shape getTechLayer] getName] eq "M8"} { set height [expr {[$shape yMax] - [$shape yMin]}] }
        }
        if {$height < $crossing} continue
        set top_name [$top_via getName]
        if {![dict exists $side_vias $top_name]} {
          set params [$top_via getViaParams]
          $params setYTopEnclosure [$params getYBottomEnclosure]
          set side [odb::dbVia_create $block ${top_name}_side]
          $side setViaParams $params
          dict set side_vias $top_name $side
        }
        foreach dy [list -$shift $shift] {
          foreach kind {VIA56 via6_7} {
            odb::dbSBox_create $swire [lindex [dict get $parts $kind] 1] $x [expr {$y + $dy}] STRIPE
          }
          odb::dbSBox_create $swire [dict get $side_vias $top_name] $x [expr {$y + $dy}] STRIPE
          set fill [dict get $m6_fills $xy]
          odb::dbSBox_create $swire [$fill getTechLayer] [$fill xMin] [expr {[$fill yMin] + $dy}] \
            [$fill xMax] [expr {[$fill yMax] + $dy}] DRCFILL
          incr added
        }
      }
    }
  }
  puts "side stacks added: $added"
  return $added
}

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top region and mesh
# The mesh uses the widest M8 and M9 straps the kit allows (2 um); straps of
# 1.6 um at 12 um left 2.7% of static drop against the 2% share of the top.
# M8 runs at a 6 um pitch with the least spacing of wide M8 (1 um), placed
# from the slices' pins (tracks::mesh_offset). At an 8 um pitch the pins'
# feed nodes sat 2.25 um from a VSS stack and read 2.2% fed at the bumps.
# The M8 to M9 cuts are spaced at 0.114 um, and the stacks from M5 get a
# wider cut pitch, because closer cuts break the V6 spacing rule. A stack
# from M5 to M8 takes at most eight rows of cuts: across a whole 2 um M8
# strap its M6 pads stood 1.97 um tall, over the 0.64 um that M6 allows
# (M6.W.2); eight rows give pads of 0.614 um, and two stacks beside each
# (add_side_stacks) give back the cuts.
set m8_offset [tracks::mesh_offset [ord::get_db_block]]
puts [format "M8 mesh offset %.3f um" $m8_offset]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.96 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $tracks::strap_width -spacing $tracks::strap_spacing \
  -pitch $tracks::mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the M5 straps land on their M4 pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

# slices: stacks from the mesh down to their M5 straps, which are also the
# feed points of the slice's own drop run
define_pdn_grid -name slice -voltage_domains CORE -macro -cells pce_slice
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8

pdngen
clear_supply_vias_at_sram_pins
add_side_stacks

# The H-tree's band keeps no stack: its lanes run on M6 and jog on M7 there.
tracks::clear_supply_in_bands
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
