# Rysy-PCE scan chains: 8 on clk and 1 on ring_clk, stitched by location,
# each ending in a lockup latch on its own clock

set chain_count {clk 8 ring_clk 1}
set lockup_master DLLx1_ASAP7_75t_R

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Scan flops behind a clock port, through buffers, inverters and clock gates.
# Each flop's last clock gate goes into ::chain_gate.
proc clock_sinks {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set sinks {}
  set todo [list $net none]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net gate]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]]} {
        # spare flops stay out of the chains
      } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
        dict set ::chain_gate [$inst getName] $gate
      } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend todo [output_net $inst] [expr {[string match ICG* $master] ? [$inst getName] : $gate}]
      }
    }
  }
  return $sinks
}

# The flops within a few gates before a net, and "port" where an input port
# drives it through buffers and inverters alone
proc sources_behind {net depth {plain 1}} {
  if {$net eq "NULL"} { return {} }
  if {[llength [$net getBTerms]]} { return [expr {$plain ? "port" : ""}] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[is_scan_flop $driver]} { return [list $driver] }
    if {$depth == 0 || [[$driver getMaster] isBlock]} { return {} }
    set plain [expr {$plain && [regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]}]
    set found {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} { lappend found {*}[sources_behind [$pin getNet] [expr {$depth - 1}] $plain] }
    }
    return $found
  }
  return {}
}

# Items at points {x y name item} in order along bands of the core,
# alternately east to west and back, ties broken by name
proc band_order {points bands} {
  set core [[ord::get_db_block] getCoreArea]
  set bottom [$core yMin]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach point $points {
    lassign $point x y name item
    set band [expr {min($bands - 1, int(($y - $bottom) / $band_height))}]
    set key [expr {$band % 2 ? $x : -$x}]
    lappend keyed [list $band $key $name $item]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# Order flops along the bands, so that each chain starts and ends near the
# east edge.
proc serpentine {flops bands} {
  band_order [lmap inst $flops { list {*}[$inst getLocation] [$inst getName] $inst }] $bands
}

# The same order, with the flops behind one clock gate kept together. Each
# gate's own tree is built apart and lands tens of picoseconds from its
# neighbours' at the fast corner, so a chain that hops between gates takes
# a hold buffer at nearly every hop. Groups go in the order of their middle
# point, flops within a group by location; ungated flops stand alone.
proc gated_serpentine {flops bands} {
  set groups {}
  foreach inst $flops {
    set gate [dict get $::chain_gate [$inst getName]]
    if {$gate eq "none"} { set gate [$inst getName] }
    dict lappend groups $gate $inst
  }
  set points {}
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend points [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
      $gate [serpentine $members $bands]]
  }
  concat {*}[band_order $points $bands]
}

proc is_port {term} {
  string match *dbBTerm* $term
}

proc net_of {term} {
  set net [$term getNet]
  if {$net ne "NULL"} { return $net }
  if {[is_port $term]} {
    set name [$term getName]
  } else {
    set name scan_[[$term getInst] getName]_[[$term getMTerm] getName]
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $term connect $net
  return $net
}

# Drops what drove a scan output in the netlist: tie cells and the buffers
# after them.
proc free_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} { error "scan output net [$net getName] is driven by [$inst getName]" }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach pin [$input getITerms] { incr loads [$pin isInputSignal] }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} { free_net $input; odb::dbNet_destroy $input }
    }
  }
}

# Takes a scan output off the net that the netlist gave it.
proc release_output {port} {
  set old [$port getNet]
  if {$old eq "NULL"} return
  $port disconnect
  free_net $old
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}

# Joins a load to its scan driver. A tie that fed the load in the netlist
# goes once nothing else reads it.
proc join_terms {driver load} {
  set net [net_of $driver]
  set old [$load getNet]
  if {$old ne "NULL"} {
    $load disconnect
    set loads [llength [$old getBTerms]]
    foreach pin [$old getITerms] { incr loads [$pin isInputSignal] }
    if {$loads == 0} {
      set tied 0
      foreach pin [$old getITerms] {
        if {[$pin isOutputSignal] && [regexp {^(TIE|BUF)} [[[$pin getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied} { free_net $old; odb::dbNet_destroy $old }
    }
  }
  $load connect $net
}

# scan_in net -> flops -> lockup latch -> sink (a term that the latch drives)
proc stitch {name source flops clock_port sink} {
  global lockup_master
  set block [ord::get_db_block]
  join_terms $source [[lindex $flops 0] findITerm SI]
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    join_terms [$from findITerm QN] [$to findITerm SI]
  }
  set last [lindex $flops end]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
  lassign [$last getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$block findBTerm $clock_port] getNet]
  join_terms [$last findITerm QN] [$latch findITerm D]
  join_terms [$latch findITerm Q] $sink
}

# Chains of one level. blocks lists the hardened blocks in chain order, with
# "self" where this level's own flops go.
proc stitch_chains {blocks} {
  global chain_count
  set block [ord::get_db_block]
  set domains {}
  set ::chain_gate {}
  foreach clock [dict keys $chain_count] {
    dict set domains $clock [clock_sinks $clock]
  }

  # Possible first stages of synchronizers: flops within three gates of a
  # flop of the other clock (a reset gate may stand before the first stage),
  # or fed by an input port through buffers alone, and the first flop of every
  # synchronizer wrapper, whatever drives it, since a reset port can reach one
  # through a deep buffer tree
  set first_stages {}
  dict for {clock flops} $domains {
    set own {}
    foreach inst $flops { dict set own [$inst getName] 1 }
    foreach inst $flops {
      if {[string match *_sync.meta* [$inst getName]]} { dict set first_stages [$inst getName] 1 }
      foreach source [sources_behind [[$inst findITerm D] getNet] 3] {
        if {$source eq "port" || ![dict exists $own [$source getName]]} {
          dict set first_stages [$inst getName] 1
        }
      }
    }
  }
  puts "flops that may be first stages of synchronizers: [dict size $first_stages]"

  set index 0
  dict for {clock count} $chain_count {
    set flops [gated_serpentine [dict get $domains $clock] [expr {2 * $count}]]
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set part [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      if {![llength $part]} { error "chain $index on $clock has no flops" }
      # a chain never ends on a synchronizer's first stage
      set end [expr {[llength $part] - 1}]
      while {$end > 0 && [dict exists $first_stages [[lindex $part $end] getName]]} { incr end -1 }
      set part [concat [lrange $part 0 $end-1] [lrange $part $end+1 end] [list [lindex $part $end]]]

      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set source $scan_in
      foreach hard $blocks {
        if {$hard eq "self"} break
        set hard_inst [$block findInst $hard]
        join_terms $source [$hard_inst findITerm "scan_in\[$index\]"]
        set source [$hard_inst findITerm "scan_out\[$index\]"]
      }
      set after [lrange $blocks [expr {[lsearch -exact $blocks self] + 1}] end]
      if {[llength $after]} {
        set sink [[$block findInst [lindex $after 0]] findITerm "scan_in\[$index\]"]
      } else {
        set sink $scan_out
        release_output $scan_out
      }
      stitch scan_lockup_$index $source $part $clock $sink
      puts "chain $index on $clock: [llength $part] flops, ends at [[lindex $part end] getName]"

      if {[llength $after]} {
        set source [[$block findInst [lindex $after 0]] findITerm "scan_out\[$index\]"]
        foreach hard [lrange $after 1 end] {
          set hard_inst [$block findInst $hard]
          join_terms $source [$hard_inst findITerm "scan_in\[$index\]"]
          set source [$hard_inst findITerm "scan_out\[$index\]"]
        }
        if {[$source getNet] eq "NULL" || [$scan_out getNet] ne [$source getNet]} {
          release_output $scan_out
          join_terms $source $scan_out
        }
      }
      incr index
    }
  }
}
