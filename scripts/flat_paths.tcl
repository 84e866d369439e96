# Rysy-PCE worst flat setup and hold paths of the engine by class, with the
# clock arrival at both ends, one mode and corner a session
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] annotation.tcl]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
source [file join [file dirname [info script]] flat_engine.tcl]

# sides
# Engine ports count as the top's. Clock gates end paths at their enables
# but are no registers, so their enable pins join each side's endpoints.
set top_registers {}
set slice_registers [dict create]
foreach cell [all_registers -cells] {
  set slice [lindex [split [get_full_name $cell] /] 0]
  if {$slice in $slices} {
    dict lappend slice_registers $slice $cell
  } else {
    lappend top_registers $cell
  }
}
set top_ends $top_registers
set slice_ends $slice_registers
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set slice [lindex [split [get_full_name $cell] /] 0]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match */CLK [get_full_name $pin]]} continue
    if {$slice in $slices} {
      dict lappend slice_ends $slice $pin
    } else {
      lappend top_ends $pin
    }
  }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set all_slice_registers [concat {*}[dict values $slice_registers]]
set all_slice_ends [concat {*}[dict values $slice_ends]]
puts [format "sides: top %d registers, %d endpoints; slices %d registers, %d endpoints; %d inputs, %d outputs" \
  [llength $top_registers] [llength $top_ends] [llength $all_slice_registers] [llength $all_slice_ends] \
  [llength $inputs] [llength $outputs]]

# classes
# Each class is a list of from and to pairs; a path of the class runs from
# an object of one to an object of the other.
set classes [dict create \
  top [list $top_registers $top_ends] \
  ports [list $inputs [concat $top_ends $outputs] $top_registers $outputs] \
  slice_to_top [list $all_slice_registers [concat $top_ends $outputs]] \
  top_to_slice [list [concat $top_registers $inputs] $all_slice_ends]]
foreach slice $slices {
  dict set classes $slice [list [dict get $slice_registers $slice] [dict get $slice_ends $slice]]
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}

# The worst path of a class as {slack start end clocks}, start and end as
# pins or ports. A search frees the path ends of the one before, so each is
# read at once.
proc worst_path {pairs delay} {
  set worst {}
  foreach {from to} $pairs {
    foreach end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {[llength $worst] && $slack >= [lindex $worst 0]} continue
      set clocks [list [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
        [format %.1f [expr {[$end target_clk_delay] * 1e12}]] [$end path_group_name]]
      set worst [list $slack [get_property $end startpoint] [get_property $end endpoint] $clocks]
    }
  }
  return $worst
}

# Clock latency at the launch end, read from the path's report: the time of
# the line before the startpoint's, or before the input delay at an engine
# input, whose delay counts from a register's clock pin, less the edge
proc launch_latency {text start} {
  set edge {}
  set previous {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^] )?(.*)$} $line -> delay time description]} continue
    if {$edge eq "" && [regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
      set edge $time
      continue
    }
    if {$description eq "input external delay" || [string first "$start (" $description] >= 0} {
      if {$previous eq ""} { error "no launch clock line before $start" }
      return [expr {$previous - ($edge eq "" ? 0.0 : $edge)}]
    }
    set previous $time
  }
  error "no line of $start in its path's report"
}

proc report_worst {worst class} {
  global mode corner check delay table
  lassign $worst slack start finish clocks
  lassign $clocks launch_clock capture_clock capture group
  set start_name [get_full_name $start]
  with_output_to_variable text {
    report_checks -from $start -to $finish -path_delay $delay -format full_clock_expanded -digits 1
  }
  puts "flat_path $class $check"
  puts $text
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported] || abs($reported - $slack) > 0.06} {
    error "the report of the worst $class $check path does not give its slack [format %.1f $slack] ps"
  }
  set launch [launch_latency $text $start_name]
  puts $table [join [list $mode $corner $class $check [format %.1f $slack] $launch_clock [format %.1f $launch] \
    $capture_clock $capture $group $start_name [get_full_name $finish]] \t]
}

# worst paths
set table [open $::env(FLAT_PATHS_TABLE).part w]
puts $table [join {mode corner class check slack_ps launch_clock launch_ps capture_clock capture_ps group startpoint endpoint} \t]
foreach {check delay} {setup max hold min} {
  set engine [worst_slack -$delay]
  puts $table [join [list $mode $corner engine $check [format %.1f $engine] - - - - - - -] \t]
  set lowest {}
  set slice_worst {}
  dict for {class pairs} $classes {
    set worst [worst_path $pairs $delay]
    if {![llength $worst]} {
      puts "flat_path $class $check: no path"
      continue
    }
    set slack [lindex $worst 0]
    if {![llength $lowest] || $slack < $lowest} { set lowest $slack }
    # The four slices make one class, the worst of them.
    if {$class in $slices} {
      puts [format "flat_path %s %s %.1f ps" $class $check $slack]
      if {![llength $slice_worst] || $slack < [lindex $slice_worst 0]} { set slice_worst $worst }
      continue
    }
    report_worst $worst $class
  }
  if {[llength $slice_worst]} { report_worst $slice_worst slice }
  # Every path of the engine must fall in a class.
  if {![llength $lowest] || abs($lowest - $engine) > 0.05} {
    error "worst $check slack of the classes [expr {[llength $lowest] ? $lowest : {none}}] ps, of the engine $engine ps"
  }
}
close $table
file rename -force $::env(FLAT_PATHS_TABLE).part $::env(FLAT_PATHS_TABLE)

# clock arrivals
set means [clk_flop_means]
foreach part {top slices} {
  lassign [dict get $means $part] mean count
  puts [format "clock_mean_%s_%s_%s_ps %.1f (%d flops)" $part $mode $corner $mean $count]
}
