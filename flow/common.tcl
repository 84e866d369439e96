# Rysy-PCE layout: kit, level and files shared by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(PCE_LEVEL)
set design [dict get {slice pce_slice top pce_top} $level]
set build $::env(PCE_BUILD)
set thread_count 8
set_thread_count $thread_count

set srams {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128}
set vt_tags {L R SL}
set corner_files {slow SS typical TT fast FF}

# The slice's views come from its own layout and stand in the top as a block.
proc block_views {corner} {
  global level
  if {$level ne "top"} { return {} }
  return [list lef $::env(PCE_SLICE_VIEWS)/pce_slice.lef lib $::env(PCE_SLICE_VIEWS)/pce_slice_$corner.lib]
}

proc read_kit_lefs {} {
  global platform vt_tags srams
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  set views [block_views slow]
  if {[dict size $views]} { read_lef [dict get $views lef] }
}

# Liberty of one corner: every flavour's cells, then the SRAMs' typical view
# and the slice, if any.
proc read_kit_liberty {corner {scene_corner ""}} {
  global platform vt_tags srams corner_files
  set lib_dir $platform/lib/NLDM
  set tag [dict get $corner_files $corner]
  set files {}
  foreach vt $vt_tags {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$issue.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach sram $srams {
    lappend files $lib_dir/$sram.lib
  }
  set views [block_views $corner]
  if {[dict size $views]} { lappend files [dict get $views lib] }
  foreach file $files {
    if {$scene_corner eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene_corner $file
    }
  }
}

proc kit_rc {} {
  global platform
  source $platform/setRC.tcl
}

# Cells that layout may not choose. SLVT stays barred until setup repair.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* SDFL* DHL* ICGx*DC_*}
proc kit_dont_use {} {
  global barred_cells
  set_dont_use [concat $barred_cells *_SL]
}

proc free_slvt {} {
  global barred_cells
  unset_dont_use *_SL
  set_dont_use $barred_cells
}

# settings of the router's own, kept with the tools
# Setup slack that repair keeps in hand, hold repair included (PCE_SETUP_MARGIN,
# ps); none unless a level asks for it.
proc setup_margin {} {
  if {[info exists ::env(PCE_SETUP_MARGIN)]} {
    return [list -setup_margin $::env(PCE_SETUP_MARGIN)]
  }
  return {}
}

proc router_settings {} {
  if {[info exists ::env(PCE_ROUTER_SETTINGS)]} {
    source $::env(PCE_ROUTER_SETTINGS)
  }
}

proc stage_start {stage} {
  global build
  file mkdir $build
  puts "== $stage"
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# Supply vias that the grid drops onto an SRAM's M4 supply pins next to its
# signal pins: the SRAMs' own layouts are empty, so the via's M4 pad stands
# alone in the GDS, and a pad closer than the M4 spacing (40 nm) to the end
# of a signal pin's wire breaks M4.S.2. Each supply pin keeps its other vias.
proc clear_supply_vias_at_sram_pins {} {
  global srams
  set block [ord::get_db_block]
  set spacing [ord::microns_to_dbu 0.040]
  set reach [ord::microns_to_dbu 0.100]
  # each SRAM's outline, widened by the reach, with its signal pins
  set macros {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $srams [[$inst getMaster] getName]] < 0} continue
    set outline [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      lappend pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
    lappend macros [list [expr {[$outline xMin] - $reach}] [expr {[$outline yMin] - $reach}] \
      [expr {[$outline xMax] + $reach}] [expr {[$outline yMax] + $reach}] $pins]
  }
  set removed 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set near 0
        foreach shape [$box getViaBoxes] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
          set x0 [$shape xMin]; set y0 [$shape yMin]
          set x1 [$shape xMax]; set y1 [$shape yMax]
          foreach macro $macros {
            lassign $macro mx0 my0 mx1 my1 pins
            if {$x1 < $mx0 || $x0 > $mx1 || $y1 < $my0 || $y0 > $my1} continue
            foreach pin $pins {
              lassign $pin px0 py0 px1 py1
              if {$y0 >= $py1 || $y1 <= $py0} continue
              if {max($x0 - $px1, $px0 - $x1) < $spacing} { set near 1; break }
            }
            if {$near} break
          }
          if {$near} break
        }
        if {$near} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "supply vias cleared next to SRAM signal pins: $removed"
  return $removed
}

# clock arrivals of the clk flip-flops at the current corner, in ps; each
# must be timed
proc clk_register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} { error "no clk registers found" }
  return $arrivals
}

proc clk_register_mean {} {
  set arrivals [clk_register_arrivals]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# a slice's mean clk flip-flop arrival from its clk pin, as
# flow/clock_mean.tcl wrote it
proc read_clock_mean {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^mean_arrival_ps\s+([-0-9.]+)$} $text -> value]} { error "no mean_arrival_ps in $path" }
  return $value
}

# another master for a cell that is kept from repair, its keep restored
proc swap_kept_master {inst master_name} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  $inst setDoNotTouch $kept
}
