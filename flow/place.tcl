read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# The restricted library is listed in a file written at build time.
set file [open $::env(LIB_LIST)]
set libraries [read $file]
close $file
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# Patterns of cells already cut from the restricted Liberty match nothing and are dropped.
set patterns $::env(DONT_USE_CELLS)
if {[file exists $::env(DONT_USE_FILE)]} {
  set file [open $::env(DONT_USE_FILE)]
  lappend patterns {*}[read $file]
  close $file
}
set dont_use {}
foreach pattern $patterns {
  if {[llength [get_lib_cells -quiet $pattern]]} {
    lappend dont_use $pattern
  }
}
set_dont_use $dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MIDDLE BAND DENSITY
# The screen is removed before legalization, which flags every fixed tap
# under a blockage.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band [odb::dbBlockage_create $block \
  [expr {[$core xMin] + round(0.2 * [$core dx])}] [expr {[$core yMin] + round(0.4 * [$core dy])}] \
  [expr {[$core xMin] + round(0.9 * [$core dx])}] [expr {[$core yMin] + round(0.6 * [$core dy])}]]
$band setMaxDensity $::env(CENTRE_MAX_DENSITY)

# FIRST PLACEMENT
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins.tcl

# TIMING-DRIVEN PLACEMENT
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options
odb::dbBlockage_destroy $band

# SCAN CHAINS
source flow/scan_stitch.tcl
# Scan pins follow the stitched chains to their ends.
source flow/pins.tcl

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS
report_design_area
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
