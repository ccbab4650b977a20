# CHAIN FILES
# A chain is its index, its clock and its flops from scan_in to scan_out.
proc read_scan_chains {path} {
  set file [open $path]
  set chains {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
      lappend chains [list $index $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set chain [lindex $chains end]
      lset chains end 2 [concat [lindex $chain 2] [list $name]]
    }
  }
  close $file
  return $chains
}

proc write_scan_chains {path chains} {
  set file [open $path w]
  puts $file "# chain, clock, length, then the flops from scan_in to scan_out; every SDFH stage inverts"
  foreach chain $chains {
    lassign $chain index clock order
    puts $file "chain $index $clock [llength $order]"
    foreach inst $order {
      puts $file "  [string map {\\ {}} [$inst getName]]"
    }
  }
  close $file
}

# WALKS OVER THE LEAVES
proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc leaf_hops {order} {
  set hops 0
  set previous ""
  foreach inst $order {
    if {[leaf_of $inst] ne $previous} {
      incr hops
    }
    set previous [leaf_of $inst]
  }
  return $hops
}

proc even_parts {items count} {
  set total [llength $items]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $items [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
  }
  return $parts
}

# The walk is cut into equal chains, and each chain keeps the end flop that drives its scan_out.
proc cut_walk {walk indices ends} {
  set chains [dict create]
  foreach index $indices piece [even_parts $walk [llength $indices]] {
    lappend piece [dict get $ends $index]
    dict set chains $index $piece
  }
  return $chains
}
