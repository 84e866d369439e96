# Rysy-PCE synthesis of one level:
#   gatesyn tools/synth.tcl TOP OUT_DIR FILE_LIST RESET_INPUTS [BLACK_BOXES]
lassign $argv top out file_list reset_inputs black_boxes
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out

# PCE_THREADS pins the thread count where runs share the machine; the netlist
# is the same at any count
set_thread_count [expr {[info exists ::env(PCE_THREADS)] ? $::env(PCE_THREADS) : 8}]

# libraries: slow corner, LVT and RVT (PCE_SYNTH_VT may name others, in the
# same tags); the macros last, since the first file sets the units
set synth_vts [expr {[info exists ::env(PCE_SYNTH_VT)] ? $::env(PCE_SYNTH_VT) : {L R}}]
set cell_libs {}
foreach vt $synth_vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_libs {}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
  lappend macro_libs $lib_dir/$macro.lib
}
read_liberty {*}$cell_libs {*}$macro_libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $synth_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Flops get their scan twins in layout. DFFHQx4 has none and the negative-edge,
# set/reset and scan flops have no place in the netlist; latches come only as
# lockups, added with the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL* ICGx*DC_*}

# registers pair by name with the RTL, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synchronous resets get a gate of their own right before each register, so
# that a reset port reaches its registers through a buffer tree and one gate.
if {[llength $reset_inputs]} {
  set_reset_inputs $reset_inputs
  set_reset_gates
}

# PCE_KEEP_UNITS names modules that keep their borders, for a count of cells by unit
if {[info exists ::env(PCE_KEEP_UNITS)]} {
  set_keep_hierarchy -in_place {*}$::env(PCE_KEEP_UNITS)
}

# design
set files {}
foreach line [split [read [open $file_list]] \n] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
foreach box $black_boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files
link_design $top
# PCE_SYNTH_SDC names another layout SDC of the level, such as a speed grade's
set synth_sdc [expr {[info exists ::env(PCE_SYNTH_SDC)] ? $::env(PCE_SYNTH_SDC) : "constraints/$top.flow.sdc"}]
read_sdc -read_dir constraints -read_dir /opt/signoff $synth_sdc

synthesize -effort medium -stages $out/stages
report_results
report_checks -path_count 20 -format end
report_checks
report_cell_usage
write_netlist $out/synth.v
