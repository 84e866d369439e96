# Rysy-PCE scan flops: every DFFHQNx<n> becomes SDFHx<n> of its flavour, with
# SE on scan_en; SI is joined when the chains are stitched after placement
source [file join [file dirname [info script]] common.tcl]
stage_start scan

read_kit_lefs
read_kit_liberty slow
# the grid's database, or that of a stage between it and scan
set scan_from [expr {[info exists ::env(PCE_SCAN_FROM)] ? $::env(PCE_SCAN_FROM) : "pdn"}]
read_db $build/$scan_from.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan flops: $swapped"

global_connect
write_stage scan
