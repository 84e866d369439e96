# Rysy-PCE flat timing of the engine across both levels, one mode and corner a
# session: slack, clock skew over every register of both levels, insertion
# delay, and the slices' port paths against their budgets
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] annotation.tcl]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set skew_limit_ps 100.0
set insertion_limit_ps 595.0
set budgets_doc [expr {[info exists ::env(FLAT_BUDGETS)] ? $::env(FLAT_BUDGETS) : [file join [file dirname [info script]] .. doc budgets.rst]}]

source [file join [file dirname [info script]] flat_engine.tcl]

set failed 0
proc verdict {name value limit passed} {
  global failed
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { set failed 1 }
  puts [format "%s %.1f %s %s" $name $value $limit $word]
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat_setup_slack_%s_%s %.1f ps" $mode $corner $setup]
puts [format "flat_hold_slack_%s_%s %.1f ps" $mode $corner $hold]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# worst paths across a slice boundary
set boundary [get_pins -quiet [lmap slice $slices { string cat $slice /* }]]
puts "boundary paths ($mode, $corner): worst setup and hold through a slice pin"
report_checks -path_delay max -through $boundary -group_path_count 2 -format full_clock_expanded -digits 1
report_checks -path_delay min -through $boundary -group_path_count 2 -format full_clock_expanded -digits 1
puts "end of boundary paths"
verdict flat_setup_${mode}_${corner}_ps $setup ">=0" [expr {$setup >= 0}]
verdict flat_hold_${mode}_${corner}_ps $hold ">=0" [expr {$hold >= 0}]

# Register clock pins of clk at both levels: flops and latches; the SRAMs'
# clock pins are listed apart.
set arrivals {}
set sram_arrivals {}
set slews {}
foreach pin [all_registers -clock_pins] {
  if {"clk" ni [clock_of $pin]} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {[regexp {^fake} $cell]} {
    lappend sram_arrivals $arrival
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
  lappend slews [get_property $pin slew_max_rise]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] early early_pin
lassign [lindex $arrivals end] late late_pin
set skew [expr {$late - $early}]
puts [format "clk: %d register clock pins, earliest %.1f ps (%s), latest %.1f ps (%s)" \
  [llength $arrivals] $early $early_pin $late $late_pin]
foreach part [concat $slices top] {
  set own [lmap entry $arrivals {
    set name [lindex $entry 1]
    set inside [expr {$part eq "top" ? [lsearch -exact $slices [lindex [split $name /] 0]] < 0 : [string match $part/* $name]}]
    if {!$inside} continue
    lindex $entry 0
  }]
  puts [format "  %-9s %5d registers, %.1f to %.1f ps" $part [llength $own] \
    [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
}
if {[llength $sram_arrivals]} {
  puts [format "  SRAM clock pins: %.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
}
# Mean clock arrival at the flip-flops of clk, the top's and the slices' alike,
# which the trim of the top's own tree aims to bring together (FLAT_CLOCK_MEANS)
if {[info exists ::env(FLAT_CLOCK_MEANS)] && $corner eq "slow"} {
  set means [clk_flop_means]
  foreach part {top slices} {
    lassign [dict get $means $part] mean($part) count
    puts [format "clock_mean_%s_%s_%s_ps %.1f (%d flops)" $part $mode $corner $mean($part) $count]
  }
  puts [format "clock_mean_difference_%s_%s_ps %.1f (slices' less the top's)" $mode $corner \
    [expr {$mean(slices) - $mean(top)}]]
}

verdict clock_skew_${mode}_${corner}_ps $skew "<=$skew_limit_ps" [expr {$skew <= $skew_limit_ps}]
if {$corner eq "slow"} {
  verdict insertion_delay_${mode}_${corner}_ps $late "<=$insertion_limit_ps" [expr {$late <= $insertion_limit_ps}]
}

# Clock slew at the register pins, for the targets check where an SDC limits it
if {[info exists ::env(FLAT_SLEW_REPORT)]} {
  set file [open $::env(FLAT_SLEW_REPORT) w]
  puts $file [format "clock_slew %s %s %.1f" $mode $corner [tcl::mathfunc::max {*}$slews]]
  close $file
}

# port budgets
# The functional table of the budgets document gives, for each group of slice
# ports, the outside and inside shares of the clock period, at the periods
# that the document names. At a shorter period the outside share stays and the
# inside share loses the difference, as in the slice's own constraints.
proc read_budgets {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set start [lsearch -regexp $lines {^Functional mode}]
  set rules [lsearch -all -regexp [lrange $lines $start end] {^=+ }]
  set first [expr {$start + [lindex $rules 1] + 1}]
  set last [expr {$start + [lindex $rules 2] - 1}]
  set rows {}
  foreach line [lrange $lines $first $last] {
    set names [lmap port [regexp -all -inline {``[^`]+``} [string range $line 0 31]] { string trim $port ` }]
    set fields [string range $line 32 end]
    if {[llength $fields] >= 4 && [string is integer [lindex $fields 3]]} {
      lappend rows [list $names [lrange $fields 0 3]]
    } elseif {[llength $names] && [llength $rows]} {
      lset rows end 0 [concat [lindex $rows end 0] $names]
    }
  }
  # A table that no longer parses must not leave the ports unjudged.
  if {![llength $rows]} { error "no rows read from the functional table of $path" }
  set budgets {}
  foreach row $rows { dict set budgets {*}$row }
  set pattern {at\s+a\s+period\s+of\s+(\d+)\s+ps\s+for\s+clk\s+and\s+(\d+)\s+ps\s+for\s+ring_clk}
  if {![regexp $pattern [join $lines " "] -> clk ring_clk]} {
    error "no periods of the functional table named in $path"
  }
  return [list $budgets [dict create clk $clk ring_clk $ring_clk]]
}

set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
set uncertainty 30.0

# Each slice's reference is its registers' mean clock arrival, as in the
# slice's own constraints.
proc mean_arrival {slice clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match $slice/* [get_full_name $pin]] || $clock ni [clock_of $pin]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$count ? $sum / $count : 0.0}
}

# The worst setup path through a slice port, as the leaf pin where it crosses
# (the first pin inside for an input, the last for an output) and its slack
proc port_path {slice pin direction} {
  set ends [find_timing_paths -through $pin -path_delay max]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set inside {}
  foreach leaf [lreverse [[$end path] pins]] {
    if {[string match $slice/* [get_full_name $leaf]]} { lappend inside $leaf }
  }
  if {![llength $inside]} { return {} }
  set leaf [expr {$direction eq "in" ? [lindex $inside 0] : [lindex $inside end]}]
  list $leaf [expr {[$end slack] * 1e12}]
}

if {$mode eq "func" && $corner eq "slow"} {
  lassign [read_budgets $budgets_doc] budgets budget_periods
  dict for {clock budget_period} $budget_periods {
    set period [dict get $periods $clock]
    if {$period != $budget_period} {
      puts [format "slice budgets at %s %.0f ps: inside shares %.0f ps under the table's at %d ps" \
        $clock $period [expr {$budget_period - $period}] $budget_period]
    }
  }
  puts [format "%-10s %-22s %-4s %9s %9s %9s %9s %s" slice ports dir outside budget inside budget verdict]
  foreach slice $slices {
    set reference {}
    dict for {names budget} $budgets {
      lassign $budget direction clock outside_budget inside_budget
      if {[lsearch -glob $names scan_*] >= 0} continue
      if {![dict exists $reference $clock]} { dict set reference $clock [mean_arrival $slice $clock] }
      set period [dict get $periods $clock]
      set inside_budget [expr {$inside_budget - ([dict get $budget_periods $clock] - $period)}]
      set worst_outside -1e9
      set worst_inside -1e9
      set timed 0
      foreach pattern $names {
        if {![string match *\[* $pattern] && ![string match *\** $pattern] && [llength [get_pins -quiet $slice/$pattern]] == 0} {
          set pattern $pattern*
        }
        # A pattern such as frm_* also matches frm_ready, an input: only pins
        # of the row's direction count.
        set pin_direction [dict get {in input out output} $direction]
        foreach pin [get_pins -quiet $slice/$pattern -filter "direction == $pin_direction"] {
          set found [port_path $slice $pin $direction]
          if {![llength $found]} continue
          lassign $found leaf slack
          if {$slack > 1e6} continue
          set arrival [expr {max([get_property $leaf arrival_max_rise], [get_property $leaf arrival_max_fall]) - [dict get $reference $clock]}]
          set rest [expr {$period - $uncertainty - $arrival - $slack}]
          lassign [expr {$direction eq "in" ? [list $arrival $rest] : [list $rest $arrival]}] outside inside
          if {$outside > $worst_outside} {
            set worst_outside $outside
            set outside_pin [get_full_name $leaf]
          }
          if {$inside > $worst_inside} {
            set worst_inside $inside
            set inside_pin [get_full_name $leaf]
          }
          incr timed
        }
      }
      if {$timed == 0} {
        set failed 1
        puts [format "%-10s %-22s %-4s %9s %s" $slice [join $names ,] $direction "no path" FAIL]
        continue
      }
      set word [expr {$worst_outside <= $outside_budget && $worst_inside <= $inside_budget ? "PASS" : "FAIL"}]
      if {$word ne "PASS"} { set failed 1 }
      puts [format "%-10s %-22s %-4s %9.1f %9d %9.1f %9.0f %s" $slice [join $names ,] $direction \
        $worst_outside $outside_budget $worst_inside $inside_budget $word]
      if {$word ne "PASS"} {
        puts [format "           worst outside at %s, worst inside at %s" $outside_pin $inside_pin]
      }
    }
  }
}

if {$failed} { exit 1 }
