# PIN ORDER OF AN EARLIER LAYOUT
# The pins keep the edge, layer and order that PIN_ORDER lists. Each edge is cut at the same anchors as
# there (die and core ends, and the memory spans its pins keep clear of), and each pin moves from its
# place in that layout's piece onto the same share of this layout's piece.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo $::env(MEMORY_HALO)
set min_distance [expr {round($::env(IO_MIN_DISTANCE) * $dbu)}]

proc memory_span {block instance axis halo} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${instance}.*" [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [$block getDbUnitsPerMicron]
      if {$axis eq "y"} {
        return [list [expr {[$box yMin] / double($dbu) - $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
      }
      return [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]]
    }
  }
  error "pin order: no memory under $instance"
}

# ANCHORS OF THIS LAYOUT
set die_x [list [expr {[$die xMin] / double($dbu)}] [expr {[$core xMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$die xMax] / double($dbu)}]]
set die_y [list [expr {[$die yMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core yMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set pred [memory_span $block u_pred_ram y $halo]
set orig [memory_span $block u_orig_ram y $halo]
set kept_clear(west) [list [list [lindex $pred 0] [lindex $orig 1]]]
set kept_clear(east) {}
set kept_clear(south) [list [memory_span $block u_scale_inv_ram x $halo] [memory_span $block u_recon4_ram x $halo] \
  [memory_span $block u_recon8_ram x $halo]]
foreach edge {west east south} {
  set here($edge) [expr {$edge eq "south" ? $die_x : $die_y}]
  foreach span $kept_clear($edge) {
    lappend here($edge) {*}$span
  }
  set here($edge) [lsort -real $here($edge)]
}

# EARLIER LAYOUT
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^anchors (\S+) (.*)$} $line -> edge values]} {
    set there($edge) $values
  } elseif {[regexp {^pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> edge layer name position width height]} {
    lappend pins($edge) [list $name $layer $position $width $height]
  }
}
close $file

# SEGMENTS
# Between the memory spans each edge is one segment of tracks. A pin keeps its segment, unless the
# segment here has too few tracks for its pins: the pins in excess then move on into the next segment,
# or back into the one before, in order.
proc piece_of {anchors position} {
  set piece 0
  while {$piece < [llength $anchors] - 2 && $position > [lindex $anchors [expr {$piece + 1}]]} {
    incr piece
  }
  return $piece
}

proc target_of {there here piece position dbu} {
  set from_low [lindex $there $piece]
  set from_high [lindex $there [expr {$piece + 1}]]
  set to_low [lindex $here $piece]
  set to_high [lindex $here [expr {$piece + 1}]]
  set position [expr {min(max($position, $from_low), $from_high)}]
  return [expr {($to_low + ($position - $from_low) * ($to_high - $to_low) / ($from_high - $from_low)) * $dbu}]
}

set moved 0
foreach edge {west east south} {
  if {[llength $there($edge)] != [llength $here($edge)]} {
    error "pin order: $edge edge has anchors $there($edge) there and $here($edge) here"
  }
  set layer [lindex $pins($edge) 0 1]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set step [expr {int(ceil(double($min_distance) / $pitch))}]
  # Pins keep 0.7 um clear of the die's corners, as they do in release 1.0.
  set low [expr {round(([lindex $here($edge) 0] + 0.7) * $dbu)}]
  set high [expr {round(([lindex $here($edge) end] - 0.7) * $dbu)}]

  # Segments and the pieces in each
  set bounds [list $low]
  foreach span $kept_clear($edge) {
    lappend bounds [expr {[lindex $span 0] * $dbu}] [expr {[lindex $span 1] * $dbu}]
  }
  lappend bounds $high
  set segments [expr {[llength $bounds] / 2}]
  for {set segment 0} {$segment < $segments} {incr segment} {
    set start [lindex $bounds [expr {2 * $segment}]]
    set end [lindex $bounds [expr {2 * $segment + 1}]]
    set slots($segment) {}
    foreach value $tracks {
      if {$value > $start && $value < $end} {
        lappend slots($segment) $value
      }
    }
    set room($segment) [expr {[llength $slots($segment)] ? ([llength $slots($segment)] - 1) / $step + 1 : 0}]
    set members($segment) {}
  }
  foreach entry $pins($edge) {
    set piece [piece_of $there($edge) [lindex $entry 2]]
    set target [target_of $there($edge) $here($edge) $piece [lindex $entry 2] $dbu]
    set segment 0
    while {$segment < $segments - 1 && $target > [lindex $bounds [expr {2 * $segment + 1}]]} {
      incr segment
    }
    lappend members($segment) [concat $entry $target]
  }
  for {set segment 0} {$segment < $segments - 1} {incr segment} {
    set excess [expr {[llength $members($segment)] - $room($segment)}]
    if {$excess > 0} {
      set next [expr {$segment + 1}]
      set members($next) [concat [lrange $members($segment) end-[expr {$excess - 1}] end] $members($next)]
      set members($segment) [lrange $members($segment) 0 end-$excess]
    }
  }
  for {set segment [expr {$segments - 1}]} {$segment > 0} {incr segment -1} {
    set excess [expr {[llength $members($segment)] - $room($segment)}]
    if {$excess > 0} {
      set before [expr {$segment - 1}]
      set members($before) [concat $members($before) [lrange $members($segment) 0 [expr {$excess - 1}]]]
      set members($segment) [lrange $members($segment) $excess end]
    }
  }

  # TRACKS
  # Each pin goes onto the share of its piece that it had there, then pins too close are pushed apart,
  # forwards and then back from the segment's end.
  for {set segment 0} {$segment < $segments} {incr segment} {
    set entries $members($segment)
    if {![llength $entries]} {
      continue
    }
    if {[llength $entries] > $room($segment)} {
      error "pin order: [llength $entries] pins for $room($segment) places in segment $segment of the $edge edge"
    }
    set last [expr {[llength $slots($segment)] - 1}]
    set indices {}
    foreach entry $entries {
      set index 0
      while {$index < $last && [lindex $slots($segment) $index] < [lindex $entry 5]} {
        incr index
      }
      if {[llength $indices] && $index < [lindex $indices end] + $step} {
        set index [expr {[lindex $indices end] + $step}]
      }
      lappend indices $index
    }
    for {set position [expr {[llength $indices] - 1}]} {$position >= 0} {incr position -1} {
      set limit [expr {$position == [llength $indices] - 1 ? $last : [lindex $indices [expr {$position + 1}]] - $step}]
      if {[lindex $indices $position] > $limit} {
        lset indices $position $limit
      }
    }

    foreach entry $entries index $indices {
      lassign $entry name layer - width height
      if {[$block findBTerm $name] eq "NULL"} {
        error "pin order: no pin $name"
      }
      set at [expr {[lindex $slots($segment) $index] / double($dbu)}]
      switch $edge {
        west {set location [list [expr {[lindex $die_x 0] + $width / 2}] $at]}
        east {set location [list [expr {[lindex $die_x 3] - $width / 2}] $at]}
        south {set location [list $at [expr {[lindex $die_y 0] + $height / 2}]]}
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
      incr moved
    }
  }
}
puts "pin order: $moved pins placed in the order of [file tail $::env(PIN_ORDER)]"
