source [file join [file dirname [info script]] .. flow scan_chains.tcl]

# RELEASE CHAINS
set chains {}
foreach chain [read_scan_chains $::env(ECO_CHAINS)] {
  lassign $chain index clock names
  lappend chains [list $index $clock [lmap name $names {find_inst $name}]]
}

# A scan input is followed back through buffers to the flop or port that feeds it.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set head_nets [dict create]
set predecessor [dict create]
set mismatches 0
foreach chain $chains {
  lassign $chain index clock order
  set previous "scan_in\[$index\]"
  foreach inst $order {
    if {[scan_source [$inst findITerm SI]] ne $previous} {
      set source [expr {[string match scan_in* $previous] ? $previous : [plain_name $previous]}]
      puts "eco scan: [plain_name $inst] of chain $index is not fed from $source in the database"
      incr mismatches
    }
    dict set predecessor $inst $previous
    set previous $inst
  }
  dict set head_nets $index [[[lindex $order 0] findITerm SI] getNet]
}
if {$mismatches} {
  error "eco scan: $mismatches scan inputs disagree with $::env(ECO_CHAINS)"
}

# WALK OVER THE CLK CHAINS
# The release walk is the clk chains in order without their end flops. Each new flop goes in beside a
# flop of its own leaf, where it lengthens the walk least.
proc scan_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set indices {}
set ends [dict create]
set walk {}
foreach chain $chains {
  lassign $chain index clock order
  if {$clock ne "clk"} {
    continue
  }
  lappend indices $index
  dict set ends $index [lindex $order end]
  set walk [concat $walk [lrange $order 0 end-1]]
}

foreach item $new_flops {
  set inst [lindex $item 0]
  set leaf [leaf_of $inst]
  set best ""
  for {set position 0} {$position <= [llength $walk]} {incr position} {
    set before [expr {$position > 0 ? [lindex $walk [expr {$position - 1}]] : ""}]
    set after [expr {$position < [llength $walk] ? [lindex $walk $position] : ""}]
    if {!(($before ne "" && [leaf_of $before] eq $leaf) || ($after ne "" && [leaf_of $after] eq $leaf))} {
      continue
    }
    set cost 0
    if {$before ne ""} {
      incr cost [scan_distance $before $inst]
    }
    if {$after ne ""} {
      incr cost [scan_distance $inst $after]
    }
    if {$before ne "" && $after ne ""} {
      incr cost [expr {-[scan_distance $before $after]}]
    }
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $position $cost]
    }
  }
  if {$best eq ""} {
    error "eco scan: leaf [$leaf getName] of [plain_name $inst] has no flop in the clk chains"
  }
  set walk [linsert $walk [lindex $best 0] $inst]
}

# CUT AS THE CLOCK TREE STAGE DOES
set new_chains [cut_walk $walk $indices $ends]
foreach chain $chains {
  lassign $chain index clock order
  if {![dict exists $new_chains $index]} {
    dict set new_chains $index $order
  }
}

set lengths {}
foreach index $indices {
  lappend lengths [llength [dict get $new_chains $index]]
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "eco scan: clk chains of uneven length: $lengths"
}

# RESTITCH WHERE THE PREDECESSOR CHANGED
set si_changed 0
set hops 0
dict for {index order} $new_chains {
  set previous "scan_in\[$index\]"
  foreach inst $order {
    if {![dict exists $predecessor $inst] || [dict get $predecessor $inst] ne $previous} {
      if {$previous eq "scan_in\[$index\]"} {
        set net [dict get $head_nets $index]
      } else {
        set net [[$previous findITerm QN] getNet]
      }
      connect_pin [$inst findITerm SI] $net
      incr si_changed
    }
    set previous $inst
  }
  incr hops [leaf_hops $order]
}

# Buffers of the release that fed a scan input now moved elsewhere stay in place without loads.
set idle 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    incr idle
  }
}

set written {}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock
  lappend written [list $index $clock [dict get $new_chains $index]]
}
write_scan_chains $::env(RESULTS_DIR)/scan_chains_cts.txt $written
puts "eco scan: clk chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  $si_changed scan inputs reconnected, $hops hops between leaves, $idle release buffers left without loads"
