# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins come off before the tree is
# built and go back onto the register tree afterwards.
set db [ord::get_db]
set block [ord::get_db_block]
set ::memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::memory_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $::memory_pins] memory clock pins taken off their nets"

