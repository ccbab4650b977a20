# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins come off before the tree is
# built and go back onto the register tree afterwards.
source [file join [file dirname [info script]] memory_clocks.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set ::memory_gated [expr {[info exists ::env(MEMORY_CLOCK_GATES)] && $::env(MEMORY_CLOCK_GATES)}]
set ::memory_pins {}
if {!$::memory_gated} {
  foreach iterm [memory_clock_pins $block] {
    lappend ::memory_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "cts: [llength $::memory_pins] memory clock pins taken off their nets"
} else {
  # MEMORY CLOCK GATES
  # With a gate on every memory clock pin, the gates' clock pins come off
  # instead, since a gate is no register sink. The memory pins stay on the gates.
  foreach iterm [memory_clock_pins $block] {
    if {[memory_clock_gate $iterm] eq ""} {
      error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock gate"
    }
  }
  foreach gate [memory_clock_gates $block] {
    set clock [$gate findITerm CLK]
    lappend ::memory_pins [list $clock [$clock getNet]]
    $clock disconnect
  }
  puts "cts: [llength $::memory_pins] memory clock gates taken off their nets"
}
