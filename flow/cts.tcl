set db [ord::get_db]
set block [ord::get_db_block]

# CONSTRAINTS WITH THE TREE BUILT
# Port budgets count from the mean register clock arrival, which exists only now.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
load_modes
source [file join [file dirname [info script]] memory_clocks.tcl]

# CLOCK DELAYS
# The repairs size and remove cells put in by hand, so delay buffers are dont-touch.
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Buffers go in one at a time by the insert command, each of the size from CLOCK_DELAY_BUFFERS that
# brings the mean closest to the target, until one more would not bring it closer. The mean follows the
# arrival at the probe pin, which lies behind every buffer put in. A size swap leaves the wires as they
# are, so the parasitics are estimated once a buffer. Returns the count of buffers and the mean.
proc delay_clock {insert probe mean target} {
  set block [ord::get_db_block]
  set offset [expr {$mean - [lindex [clock_arrival $probe] 1]}]
  set kept {}
  while {$target > $mean} {
    set delay [{*}$insert]
    set inst [$block findInst [get_full_name $delay]]
    estimate_parasitics -placement
    set best ""
    foreach name $::env(CLOCK_DELAY_BUFFERS) {
      $inst swapMaster [[ord::get_db] findMaster $name]
      set later [expr {[lindex [clock_arrival $probe] 1] + $offset}]
      if {$best eq "" || abs($target - $later) < abs($target - [lindex $best 1])} {
        set best [list $name $later]
      }
    }
    lassign $best name later
    if {abs($target - $later) >= abs($target - $mean)} {
      remove_delay $inst
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $name]
    lappend kept $delay
    set mean $later
  }
  # A buffer already in front of the root is moved behind the next one, so none is dont-touch before
  # the last is in.
  foreach delay $kept {
    set_dont_touch $delay
  }
  estimate_parasitics -placement
  return [list [llength $kept] $mean]
}

# GATED BRANCHES
# The tree builder balances the branch behind a clock gate only coarsely against the free ones. Where
# the registers behind a gate come earlier than the mean register arrival of the clock by more than
# CLOCK_GATE_TOLERANCE (ps), delay buffers go in front of the gate's clock pin. A late branch can't be
# mended this way and is only reported. The memory gates take their taps later.
proc gated_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex [clock_arrival $pin] 1]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Each gate on a clock with registers behind it, as {gate clock registers}.
proc clock_gate_branches {} {
  set block [ord::get_db_block]
  set memory_gates [memory_clock_gates $block]
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $memory_gates} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL" || [catch {clock_arrival [$inst findITerm CLK]} found]} {
      continue
    }
    set registers [gated_registers $inst]
    if {[llength $registers]} {
      lappend branches [list $inst [lindex $found 0] $registers]
    }
  }
  return $branches
}

proc balance_clock_gates {tolerance} {
  estimate_parasitics -placement
  set branches [clock_gate_branches]
  set means [dict create]
  foreach branch $branches {
    set clock [lindex $branch 1]
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock slow]
    }
  }

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set before [dict create]
  set added [dict create]
  set index 0
  foreach branch $branches {
    lassign $branch gate clock registers
    set mean [mean_arrival $registers]
    set target [dict get $means $clock]
    dict set before $gate [expr {$mean - $target}]
    if {$mean >= $target - $tolerance} {
      continue
    }
    set location [lmap coordinate [$gate getLocation] {expr {double($coordinate) / $dbu}}]
    set insert [list insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) \
      -load_pins [get_pins "[$gate getName]/CLK"] -location $location \
      -buffer_name clock_gate_delay_$index -net_name clock_gate_delay_$index]
    dict set added $gate [lindex [delay_clock $insert [$gate findITerm GCLK] $mean $target] 0]
    incr index
  }

  # Figures against the means with the delays in
  foreach clock [dict keys $means] {
    dict set means $clock [mean_clock_arrival $clock slow]
    dict set early $clock 0
    dict set late $clock 0
  }
  foreach branch $branches {
    lassign $branch gate clock registers
    set gap [expr {[mean_arrival $registers] - [dict get $means $clock]}]
    if {$gap < -$tolerance} {
      dict incr early $clock
    } elseif {$gap > $tolerance} {
      dict incr late $clock
    }
    set buffers [expr {[dict exists $added $gate] ? [dict get $added $gate] : 0}]
    puts [format "cts: gate %s on %s, %d registers, %+.1f ps from the mean register arrival, %d buffers, %+.1f ps before" \
      [$gate getName] $clock [llength $registers] $gap $buffers [dict get $before $gate]]
  }
  dict for {clock mean} $means {
    puts [format "cts: %s mean register arrival %.1f ps, %d gates early and %d late by more than %s ps" \
      $clock $mean [dict get $early $clock] [dict get $late $clock] $tolerance]
  }
  puts "cts: [tcl::mathop::+ 0 {*}[dict values $added]] delay buffers in front of $index clock gates"
}

if {[info exists ::env(CLOCK_GATE_TOLERANCE)]} {
  balance_clock_gates $::env(CLOCK_GATE_TOLERANCE)
}

# CLOCK ROOT DELAY
# A top balances to this block's clock arrival. Where CLOCK_MEAN_ARRIVAL gives a clock and a mean
# register arrival at the slow corner (ps), buffers go in front of the root of the tree (delay_clock). A
# buffer in front of the root moves every register alike, so the sizes are judged by the arrival at the
# root's output.
proc delay_root {clock target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $clock] getNet]
  set root [[lindex [$port_net getITerms] 0] getInst]
  set location [lmap coordinate [$root getLocation] {expr {double($coordinate) / $dbu}}]
  estimate_parasitics -placement
  set insert [list insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net [$port_net getName] \
    -location $location -buffer_name ${clock}_delay -net_name ${clock}_delay]
  lassign [delay_clock $insert [$root findITerm Y] [mean_clock_arrival $clock slow] $target] delays
  puts [format "cts: %d buffers before the root of %s, mean register arrival %.1f ps against %s ps" \
    $delays $clock [mean_clock_arrival $clock slow] $target]
}

if {[info exists ::env(CLOCK_MEAN_ARRIVAL)]} {
  foreach {clock target} $::env(CLOCK_MEAN_ARRIVAL) {
    delay_root $clock $target
  }
}

# MEMORIES ON THE REGISTER TREE
# Each memory gets a buffer of its own near its clock pins. The buffer is driven
# from the net above the nearest leaf buffer, or from the one above that,
# whichever brings the memory closer to the mean register arrival at the slow
# corner. A memory clock pin loads its buffer like 40 flops, so at leaf depth it
# comes late. The walk up and down the tree follows buffers alone and never
# passes a clock gate.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set loads 0
      set buffers 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            incr buffers
          }
        }
      }
      if {$buffers == 0 && $loads > 0} {
        lappend leaves $inst
      } else {
        lappend pending $output
      }
    }
  }
  return $leaves
}

proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The given count of leaves nearest to the pin, nearest first.
proc nearest_leaves {leaves pin_x pin_y count} {
  set ranked {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    lappend ranked [list $leaf [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  return [lmap item [lrange [lsort -integer -index 1 $ranked] 0 [expr {$count - 1}]] {lindex $item 0}]
}

proc nearest_leaf {leaves pin_x pin_y} {
  return [lindex [nearest_leaves $leaves $pin_x $pin_y 1] 0]
}

# Nets at the given levels above a leaf: 0 is the leaf's input, 1 the net above it.
proc tap_candidates {leaf levels} {
  set candidates {}
  set net [[$leaf findITerm A] getNet]
  for {set level 0} {$level <= [tcl::mathfunc::max {*}$levels]} {incr level} {
    if {$level > 0} {
      set net [net_above $net]
      if {$net eq "" || $net eq "NULL"} {
        break
      }
    }
    if {$level in $levels} {
      lappend candidates $net
    }
  }
  return $candidates
}

# Beside the memory, on the side of its clock pins and outside the halo, at the
# pin's height. A cell further out takes the width of those nearer as offset.
proc place_beside {inst memory_box pin_x pin_y offset} {
  set halo [expr {round($::env(MEMORY_HALO) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set width [[$inst getMaster] getWidth]
  if {$pin_x > ([$memory_box xMin] + [$memory_box xMax]) / 2} {
    set x [expr {[$memory_box xMax] + $halo + $offset}]
  } else {
    set x [expr {[$memory_box xMin] - $halo - $offset - $width}]
  }
  $inst setLocation $x $pin_y
  $inst setPlacementStatus PLACED
}

# A CTS_ROOT_BUF that drives the given memory pins on a net of its own.
proc memory_buffer {index pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
  set buffer [odb::dbInst_create $block $master "memory_clock_buffer_$index"]
  set memory_net [odb::dbNet_create $block "memory_clock_$index"]
  $memory_net setSigType CLOCK
  [$buffer findITerm Y] connect $memory_net
  foreach pin $pins {
    $pin connect $memory_net
  }
  return $buffer
}

# The mean register arrival at the slow corner. A round of taps that adds no
# register sink keeps it in ::tap_means, since a tap barely loads the tree.
proc tap_mean {clock} {
  if {![info exists ::tap_means]} {
    return [mean_clock_arrival $clock slow]
  }
  if {![dict exists $::tap_means $clock]} {
    dict set ::tap_means $clock [mean_clock_arrival $clock slow]
  }
  return [dict get $::tap_means $clock]
}

# Connects the input to the candidate that brings the pin closest to the mean
# register arrival at the slow corner, and returns that net and the distance.
proc choose_tap {input pin candidates} {
  set best ""
  foreach candidate $candidates {
    $input connect $candidate
    estimate_parasitics -placement
    lassign [clock_arrival $pin] clock arrival
    set gap [expr {$arrival - [tap_mean $clock]}]
    if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
      set best [list $candidate $gap]
    }
    $input disconnect
  }
  $input connect [lindex $best 0]
  return $best
}

# A memory clock gate and its buffer add about a stage to the memory's branch,
# so the gate's tap is taken from the input net of one of the three leaf buffers
# nearest to the memory's pins or from one of the two nets above it, whichever
# brings the pins closest to the mean register arrival. The three leaves give
# taps between the levels of the tree. Each branch is {gate clock pin, tree net,
# memory pin}.
proc tap_memory_gates {branches stage} {
  set ::tap_means [dict create]
  set leaves [dict create]
  foreach branch $branches {
    lassign $branch gate_clock net pin
    if {![dict exists $leaves $net]} {
      dict set leaves $net [tree_leaves $net]
    }
    lassign [pin_centre $pin] pin_x pin_y
    set candidates {}
    foreach leaf [nearest_leaves [dict get $leaves $net] $pin_x $pin_y 3] {
      foreach candidate [tap_candidates $leaf {0 1 2}] {
        if {$candidate ni $candidates} {
          lappend candidates $candidate
        }
      }
    }
    $gate_clock disconnect
    lassign [choose_tap $gate_clock $pin $candidates] driver gap
    puts [format "cts: %s %s/%s through %s from %s, %+.1f ps from the mean register arrival" $stage \
      [[$pin getInst] getName] [[$pin getMTerm] getName] [[$gate_clock getInst] getName] [$driver getName] $gap]
  }
  unset ::tap_means
}

set leaves [dict create]
foreach item $::memory_pins {
  set net [lindex $item 1]
  if {![dict exists $leaves $net]} {
    dict set leaves $net [tree_leaves $net]
  }
}

if {!$::memory_gated} {
  set memories [dict create]
  foreach item $::memory_pins {
    dict lappend memories [[[lindex $item 0] getInst] getName] $item
  }
  set index 0
  dict for {name items} $memories {
    lassign [lindex $items 0] iterm net
    lassign [pin_centre $iterm] pin_x pin_y
    set nearest [nearest_leaf [dict get $leaves $net] $pin_x $pin_y]
    if {$nearest eq ""} {
      foreach item $items {
        lassign $item iterm net
        $iterm connect $net
      }
      puts "cts: $name has no tree below [$net getName] and stays on it"
      continue
    }

    set buffer [memory_buffer $index [lmap item $items {lindex $item 0}]]
    place_beside $buffer [[$iterm getInst] getBBox] $pin_x $pin_y 0
    lassign [choose_tap [$buffer findITerm A] $iterm [tap_candidates $nearest {0 1}]] driver gap
    puts [format "cts: %s on %s from %s, %+.1f ps from the mean register arrival" \
      $name [[[$buffer findITerm Y] getNet] getName] [$driver getName] $gap]
    incr index
  }
} else {
  # MEMORY CLOCK GATES
  # Each gate goes beside its memory's clock pins, behind a buffer that drives
  # them, and onto the register tree (tap_memory_gates).
  set ::memory_branches {}
  set index 0
  foreach item $::memory_pins {
    lassign $item clock net
    set gate [$clock getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
    set iterm [lindex $pins 0]
    lassign [pin_centre $iterm] pin_x pin_y
    if {![llength [dict get $leaves $net]]} {
      $clock connect $net
      puts "cts: [$gate getName] has no tree below [$net getName] and stays on it"
      continue
    }

    foreach pin $pins {
      $pin disconnect
    }
    set buffer [memory_buffer $index $pins]
    [$buffer findITerm A] connect $gated_net
    set memory_box [[$iterm getInst] getBBox]
    place_beside $buffer $memory_box $pin_x $pin_y 0
    place_beside $gate $memory_box $pin_x $pin_y [[$buffer getMaster] getWidth]
    lappend ::memory_branches [list $clock $net $iterm]
    incr index
  }
  tap_memory_gates $::memory_branches placed
}
global_connect
detailed_placement

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# Sizing for setup moves the taps' arrivals by up to 30 ps, so the memory gates
# take their taps again before hold is repaired against them.
if {$::memory_gated} {
  tap_memory_gates $::memory_branches "after setup repair"
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts
report_clock_skew
report_scenes cts
report_design_area
if {$::memory_gated} {
  report_memory_clock_pins $block $::env(REPORTS_DIR)/memory_clock_pins.rpt
}
write_def $::env(RESULTS_DIR)/4_cts.def
