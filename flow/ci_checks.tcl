# Rysy-PCE placed-slice gate for CI: constraints that match nothing,
# unconstrained endpoints, macro legality and supply connections, each
# counted and printed as 'gate NAME COUNT'; the stage fails if any is not 0.
source [file join [file dirname [info script]] common.tcl]
stage_start ci_checks
file mkdir $build/reports

read_kit_lefs
read_kit_liberty slow
read_db $build/place.odb

# every SDC line must find its objects; the timer only warns, so we count the warnings
set sdc_log $build/reports/ci_sdc.log
sta::redirect_file_begin $sdc_log
read_sdc $::env(PCE_SIGN_SDC)
sta::redirect_file_end
set unmatched 0
foreach line [split [read [open $sdc_log]] \n] {
  if {[regexp -nocase {not found|no objects|matched no|matches no} $line]} {
    puts $line
    incr unmatched
  }
}
puts "gate unmatched_constraints $unmatched"

# unconstrained endpoints
kit_rc
estimate_parasitics -placement
set unconstrained_log $build/reports/ci_unconstrained.rpt
sta::redirect_file_begin $unconstrained_log
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set unconstrained 0
foreach line [split [read [open $unconstrained_log]] \n] {
  if {[regexp {^\s+\S} $line]} { incr unconstrained }
}
puts "gate unconstrained_endpoints $unconstrained"

# macros: inside the die, never turned, fixed and apart
set block [ord::get_db_block]
set die [$block getDieArea]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    incr illegal
    puts "macro [$inst getName] turned [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr illegal
    puts "macro [$inst getName] outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr illegal
    puts "macro [$inst getName] not fixed"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} { continue }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      incr illegal
      puts "macros [$a getName] and [$b getName] overlap"
    }
  }
}
puts "gate illegal_macros $illegal"

# supplies: every supply pin on a net, and each net one grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} { continue }
    if {[$term getNet] eq "NULL"} {
      incr unconnected
      puts "supply pin [$inst getName]/[[$term getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    incr unconnected
    puts "grid $net: $message"
  }
}
puts "gate unconnected_supplies $unconnected"

if {$unmatched || $unconstrained || $illegal || $unconnected} { exit 1 }
