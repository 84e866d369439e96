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
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
