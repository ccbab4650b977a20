source $::env(SCRIPTS_DIR)/load.tcl

# INPUTS
# The clock tree stage, timed as its hook leaves it: both modes with the tree built, and the clock wires
# on their layer.
load_design 4_cts.odb 4_cts.sdc
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
load_modes
source [file join [file dirname [info script]] memory_clocks.tcl]
estimate_parasitics -placement

# MEMORY CLOCK PINS
report_memory_clock_pins [ord::get_db_block] $::env(REPORTS_DIR)/memory_clock_pins.rpt
