set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# CLOCK DOMAINS
# A clock pin is followed back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  set start [$net getName]
  if {[dict exists $::clock_of_net $start]} {
    return [dict get $::clock_of_net $start]
  }
  set port ""
  while {$net ne "NULL"} {
    set port [input_port $net]
    set driver [net_driver $net]
    if {$port ne "" || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::clock_of_net $start $port
  return $port
}

# SYNCHRONIZER FIRST STAGES
# A flop counts as a first stage when its D comes from a port through buffers
# alone, or within three gates from a flop of another clock. This also marks
# some plain captures, which only keeps them off the chain ends.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[input_port $net] ne ""} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set source [$driver getInst]
      if {[string match SDFH* [[$source getMaster] getName]]} {
        if {[clock_port [[$source findITerm CLK] getNet]] ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

set ::clock_of_net [dict create]
set flops [dict create clk {} reg_clk {}]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', not clk or reg_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
  if {[first_stage $inst $clock]} {
    dict set first_stages [$inst getName] 1
  }
}
puts "scan: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops reg_clk]] on reg_clk,\
  [dict size $first_stages] kept off chain ends"

# CHAIN ORDER
# Each chain takes a vertical stripe of flops, running north through its west
# half and back south through its east half, so both ends lie near the south pins.
proc stripes {items count} {
  set items [lsort -integer -index 1 $items]
  set total [llength $items]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

set chains {}
set clock_chains [expr {$::env(SCAN_CHAINS) - $::env(SCAN_REG_CLOCK_CHAINS)}]
foreach {clock count} [list clk $clock_chains reg_clk $::env(SCAN_REG_CLOCK_CHAINS)] {
  foreach stripe [stripes [dict get $flops $clock] $count] {
    lassign [stripes $stripe 2] west east
    set order [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
    set insts {}
    foreach item $order {
      lappend insts [lindex $item 0]
    }
    for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [[lindex $insts $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: a $clock chain holds only synchronizer stages"
    }
    set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
    lappend chains [list $clock $insts]
  }
}

# STITCH
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# chain, clock, length, then the flops from scan_in to scan_out; every SDFH stage inverts"
set chain_index 0
foreach chain $chains {
  lassign $chain clock insts
  set in_port [$block findBTerm "scan_in\[$chain_index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $in_port connect $previous
  }
  puts $order_file "chain $chain_index $clock [llength $insts]"
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    puts $order_file "  [string map {\\ {}} [$inst getName]]"
  }
  # The tie that held scan_out low gives way to the last flop, through the
  # port buffer where synthesis left one.
  set out_port [$block findBTerm "scan_out\[$chain_index\]"]
  set out_net [$out_port getNet]
  set driver [expr {$out_net eq "NULL" ? "" : [net_driver $out_net]}]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    $out_port disconnect
    $out_port connect $previous
  }
  incr chain_index
}
close $order_file

# UNUSED TIES
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
      break
    }
  }
}

# SCAN ENABLE TREE
# Sinks are grouped by location and a buffer drives each group from its
# centre. The buffers are grouped again, level by level, until one root
# buffer drives the rest from their centre. Each level takes the largest
# fanout whose nets keep every input they drive within the slew limit at the
# slow corner, so wide groups stand where the loads lie close together.
proc group_level {sinks fanout level master} {
  set block [ord::get_db_block]
  set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set parents {}
  set group_index 0
  foreach column [stripes $sinks $columns] {
    set column [lsort -integer -index 2 $column]
    for {set first 0} {$first < [llength $column]} {incr first $fanout} {
      set group [lrange $column $first [expr {$first + $fanout - 1}]]
      # Buffer and net names differ, since a netlist cannot hold a cell and a wire of one name.
      set name "scan_enable_${level}_$group_index"
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $net
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend parents [list [$buffer findITerm A] $x $y]
      incr group_index
    }
  }
  return $parents
}

proc ungroup_level {sinks parents} {
  set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
  foreach item $sinks {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $scan_enable
  }
  foreach item $parents {
    set inst [[lindex $item 0] getInst]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Worst slew at the given inputs at the slow corner, and the pin that sees it.
proc worst_slew {sinks} {
  estimate_parasitics -placement
  set worst [list 0.0 ""]
  foreach item $sinks {
    set iterm [lindex $item 0]
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  return $worst
}

source [file join [file dirname [info script]] modes.tcl]
load_modes
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set sinks {}
foreach iterm [$scan_enable getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $iterm $x $y]
}
set db [ord::get_db]
set root_master [$db findMaster $::env(SCAN_ENABLE_ROOT_BUFFER)]
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanouts [lsort -integer -decreasing $::env(SCAN_ENABLE_FANOUTS)]
set level 0
while {1} {
  # ROOT
  # The root buffer drives what is left once one fanout covers it.
  if {[llength $sinks] <= [lindex $fanouts 0]} {
    set parents [group_level $sinks [llength $sinks] root $root_master]
    lassign [worst_slew $sinks] slew pin
    if {$slew <= $::env(SCAN_ENABLE_MAX_SLEW)} {
      puts [format "scan: scan_en root drives %d buffers, slew %.1f ps at %s" [llength $sinks] $slew $pin]
      break
    }
    ungroup_level $sinks $parents
  }

  # LEVEL
  set chosen ""
  foreach fanout $fanouts {
    if {$fanout >= [llength $sinks]} {
      continue
    }
    set parents [group_level $sinks $fanout $level $buffer_master]
    lassign [worst_slew $sinks] slew pin
    if {$slew <= $::env(SCAN_ENABLE_MAX_SLEW)} {
      set chosen $fanout
      break
    }
    ungroup_level $sinks $parents
  }
  if {$chosen eq ""} {
    error "scan: no scan_en fanout in $::env(SCAN_ENABLE_FANOUTS) keeps level $level within the slew limit"
  }
  puts [format "scan: scan_en level %d has %d buffers of fanout %d, slew %.1f ps at %s" \
    $level [llength $parents] $chosen $slew $pin]
  set sinks $parents
  incr level
}
set root [[lindex $parents 0 0] getInst]
$root rename scan_enable_root_buffer
[[$root findITerm Y] getNet] rename scan_enable_root
[$root findITerm A] connect $scan_enable

# SHIFT BOUND
set paths [find_timing_paths -through [get_nets scan_enable_root] -path_delay max -scene slow_shift]
if {![llength $paths]} {
  error "scan: no timed path through the scan_en tree in shift mode"
}
set slack [get_property [lindex $paths 0] slack]
puts [format "scan: scan_en tree slack %.1f ps against its bound in shift mode at the slow corner" $slack]
if {$slack < 0} {
  error "scan: the scan_en tree misses its bound in shift mode"
}

# Repair would rebuild the tree from weak cells, since scan_en is a constant in
# function mode. The tree is kept as sized here.
$scan_enable setDoNotTouch 1
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
global_connect
