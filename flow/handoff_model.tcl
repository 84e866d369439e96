# Rysy-PCE timing model of one level at one corner for the hand-off, in a
# session of that corner alone, and at the slow one its LEF abstract
source [file join [file dirname [info script]] common.tcl]
set_thread_count $::env(PCE_THREADS)
set corner $::env(PCE_CORNER)
stage_start handoff_model_$corner

read_kit_lefs
read_kit_liberty $corner
read_db $build/final.odb
read_spef $::env(PCE_PARASITICS)/[dict get $corner_files $corner].spef

set ::clock_tree_built 1
read_sdc $::env(PCE_MODEL_SDC)

set views $::env(PCE_VIEWS)
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  # A database that a metal-only stage read from DEF has its supply
  # terminals first; they go back to the end, where the flow's own database
  # has them, so that the abstract lists its pins as the start layout's did.
  if {[info exists ::env(PCE_SUPPLY_PINS_LAST)]} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
      set type [$bterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set name [$bterm getName]
      set net [$bterm getNet]
      set io [$bterm getIoType]
      set pins {}
      foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins [list [$bpin getPlacementStatus] $boxes]
      }
      odb::dbBTerm_destroy $bterm
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setSigType $type
      $bterm setIoType $io
      foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus $status
        foreach box $boxes { odb::dbBox_create $bpin {*}$box }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
