# PIN POSITIONS OF AN EARLIER LAYOUT
# Each pin goes exactly where PIN_POSITIONS lists it: on its edge and layer, with its size, centred at
# its listed position along the edge. For a layout with the same outline and tracks as the listed one,
# so every position is already on a track. A pin of the design that the list lacks, or a listed pin that
# the design lacks, stops the stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x_min [expr {[$die xMin] / double($dbu)}]
set die_x_max [expr {[$die xMax] / double($dbu)}]
set die_y_min [expr {[$die yMin] / double($dbu)}]
set die_y_max [expr {[$die yMax] / double($dbu)}]

set listed {}
set file [open $::env(PIN_POSITIONS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> edge layer name position width height]} {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin positions: no pin $name in the design"
    }
    switch $edge {
      west {set location [list [expr {$die_x_min + $width / 2.0}] $position]}
      east {set location [list [expr {$die_x_max - $width / 2.0}] $position]}
      south {set location [list $position [expr {$die_y_min + $height / 2.0}]]}
      north {set location [list $position [expr {$die_y_max - $height / 2.0}]]}
      default {error "pin positions: pin $name on an unknown edge $edge"}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    lappend listed $name
  }
}
close $file

set missing {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isSpecial]} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pin positions: [llength $missing] pins are not in [file tail $::env(PIN_POSITIONS)]: [lrange $missing 0 9]"
}
puts "pin positions: [llength $listed] pins placed as [file tail $::env(PIN_POSITIONS)] lists them"
