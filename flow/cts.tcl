set db [ord::get_db]
set block [ord::get_db_block]

# CONSTRAINTS WITH THE TREE BUILT
# Port budgets count from the mean register clock arrival, which exists only now.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
load_modes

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

proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  with_output_to_variable text {
    report_arrival -scene slow -digits 3 $pin
  }
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text - clock early late]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [list $clock [expr {($early + $late) / 2}]]
}

set memories [dict create]
set leaves [dict create]
foreach item $::memory_pins {
  lassign $item iterm net
  dict lappend memories [[$iterm getInst] getName] $item
  if {![dict exists $leaves $net]} {
    dict set leaves $net [tree_leaves $net]
  }
}
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MEMORY_HALO) * $dbu)}]
set index 0
dict for {name items} $memories {
  lassign [lindex $items 0] iterm net
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best_distance 0
  foreach leaf [dict get $leaves $net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    foreach item $items {
      lassign $item iterm net
      $iterm connect $net
    }
    puts "cts: $name has no tree below [$net getName] and stays on it"
    continue
  }

  set master [$db findMaster $::env(CTS_ROOT_BUF)]
  set buffer [odb::dbInst_create $block $master "memory_clock_buffer_$index"]
  set memory_net [odb::dbNet_create $block "memory_clock_$index"]
  $memory_net setSigType CLOCK
  [$buffer findITerm Y] connect $memory_net
  foreach item $items {
    [lindex $item 0] connect $memory_net
  }
  set memory_box [[$iterm getInst] getBBox]
  if {$pin_x > ([$memory_box xMin] + [$memory_box xMax]) / 2} {
    set x [expr {[$memory_box xMax] + $halo}]
  } else {
    set x [expr {[$memory_box xMin] - $halo - [$master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  set candidates [list [[$nearest findITerm A] getNet]]
  set above [net_above [lindex $candidates 0]]
  if {$above ne "" && $above ne "NULL"} {
    lappend candidates $above
  }
  set best ""
  foreach candidate $candidates {
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    lassign [clock_arrival $iterm] clock arrival
    set gap [expr {$arrival - [mean_clock_arrival $clock slow]}]
    if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
      set best [list $candidate $gap]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best driver gap
  [$buffer findITerm A] connect $driver
  puts [format "cts: %s on %s from %s, %+.1f ps from the mean register arrival" \
    $name [$memory_net getName] [$driver getName] $gap]
  incr index
}
global_connect
detailed_placement

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts
report_clock_skew
report_scenes cts
report_design_area
write_def $::env(RESULTS_DIR)/4_cts.def
