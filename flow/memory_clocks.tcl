# MEMORY CLOCK PINS
# The clock inputs of the memory macros, in the order of the database.
proc memory_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
        continue
      }
      lappend pins [$inst findITerm [get_property $pin lib_pin_name]]
    }
  }
  return $pins
}

# The clock gate that drives a memory clock pin, through buffers, or "" for a pin without one.
proc memory_clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The memory clock gates of the design, each once.
proc memory_clock_gates {block} {
  set gates {}
  foreach iterm [memory_clock_pins $block] {
    set gate [memory_clock_gate $iterm]
    if {$gate ne "" && $gate ni $gates} {
      lappend gates $gate
    }
  }
  return $gates
}

# ARRIVAL AND SLEW
# The clock and its arrival at a pin at the slow corner, midway between early and late.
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

# One line a memory clock pin: arrival and slew at the slow corner, and the arrival's distance from the
# mean register arrival of its clock (ps). The same lines go to the log and to the report file.
proc report_memory_clock_pins {block path} {
  set file [open $path w]
  set header [format "%-40s %-6s %9s %9s %9s" pin clock arrival slew "from mean"]
  puts $file $header
  puts "memory clock pins: $header"
  set means [dict create]
  foreach iterm [memory_clock_pins $block] {
    lassign [clock_arrival $iterm] clock arrival
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock slow]
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    set line [format "%-40s %-6s %9.1f %9.1f %+9.1f" $name $clock $arrival $slew \
      [expr {$arrival - [dict get $means $clock]}]]
    puts $file $line
    puts "memory clock pins: $line"
  }
  dict for {clock mean} $means {
    set line [format "mean register arrival of %s %.1f" $clock $mean]
    puts $file $line
    puts "memory clock pins: $line"
  }
  close $file
}
