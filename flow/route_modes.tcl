# Repair on the global routes covers both modes at both corners.
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
load_modes
