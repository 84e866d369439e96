# Rysy-PCE clock trees and post-tree repair at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]
stage_start cts

define_corners slow fast
read_kit_lefs
read_kit_liberty slow slow
read_kit_liberty fast fast
read_db $build/place.odb
read_sdc $::env(PCE_SDC)
kit_rc
free_slvt
router_settings
set_routing_layers -signal $::env(PCE_SIGNAL_LAYERS)

# port buffers
# Sign-off wants a buffer between each switching port and the logic; the
# placement's repairs left some ports without one.
buffer_ports -inputs -outputs
detailed_placement

# The platform's clock wire value is nearly three times M5's, which the
# trunks use.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set max_skew 30
set max_slew 75

# SRAM clock pins off the tree
# The builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the registers. We take their pins off now and join them to the
# register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# top H-tree
# At the top, a scripted H-tree drawn on M6 and M7 feeds the slices and the
# top's own tree; the builder then works below its tap nets alone.
set tree_args {}
set htree [file join [file dirname [info script]] htree.tcl]
if {$level eq "top" && [file exists $htree]} {
  source [file join [file dirname [info script]] tracks.tcl]
  source $htree

  # Built in one call, the trees behind the clock gates come out 140 ps
  # later than the top's plain registers, since the tap net's tree takes the
  # gates for plain sinks. We build the gated nets first, and then the tap
  # net's tree again over all of them, which balances the two.
  set gated [lsearch -all -inline -not -exact $::htree_tap_nets htree_top_tree]
  clock_tree_synthesis -buf_list $clock_cells -root_buf BUFx12_ASAP7_75t_L \
    -max_skew $max_skew -max_slew $max_slew -clk_nets $gated

  # ring_clk has no H-tree, and the list names every net that gets a tree.
  lappend tree_args -clk_nets [list htree_top_tree [[[$block findBTerm ring_clk] getNet] getName]]
}

clock_tree_synthesis -buf_list $clock_cells -root_buf BUFx12_ASAP7_75t_L \
  -max_skew $max_skew -max_slew $max_slew {*}$tree_args

# SRAM clock pins onto the register tree
# Leaf drivers: cells of the tree whose net reaches registers
proc leaf_drivers {clock_net} {
  set leaves {}
  set todo [list $clock_net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend todo [$pin getNet] }
        }
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    if {$registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [list $net [$iterm getInst]] }
      }
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside its pins, fed from the net that
# feeds the nearest leaf, so that it stands in for a leaf buffer and the SRAM
# is clocked with the registers around it.
set sram_pins {}
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  dict lappend sram_pins [[$iterm getInst] getName] $entry
}
set leaves {}
set index 0
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
dict for {name entries} $sram_pins {
  lassign [lindex $entries 0] iterm net_name
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [leaf_drivers [$block findNet $net_name]]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $net_name] {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [$block findNet $net_name]
  if {$best ne ""} {
    foreach pin [$best getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set feed [$pin getNet] }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $entries { [lindex $entry 0] connect $net }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: clkbuf_sram_%d fed from %s" $name $index [$feed getName]]
  incr index
}
detailed_placement

# post-tree constraints
# Port budgets now count from the registers' mean arrival, which needs the
# built tree.
set ::clock_tree_built 1
read_sdc $::env(PCE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the top's tree measured, and its branch of the H-tree trimmed to the slices
if {$level eq "top" && [info exists ::env(PCE_TOP_TREE_TRIM)]} {
  htree::trim $::env(PCE_TOP_TREE_TRIM)
  detailed_placement
  estimate_parasitics -placement
}

report_clock_latency -digits 1
report_clock_skew -digits 1

# repair
# Hold inside the slice reads a few ps worse in flat timing than alone, so
# some margin is kept at both levels.
set hold_margin 10
repair_design
repair_timing -setup -repair_tns 100 {*}[setup_margin]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 25 {*}[setup_margin]

# ports left on logic
# Setup repair can take out the buffer that stood at a port, and sign-off
# wants one between each switching port and the logic, so such a port gets
# a buffer of its own again.
set rebuffered 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
  set on_logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set on_logic 1 }
  }
  if {!$on_logic} continue
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_$rebuffered -net_name port_buffer_net_$rebuffered
  puts "port [$term getName] on logic: port_buffer_$rebuffered added"
  incr rebuffered
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_stage cts
