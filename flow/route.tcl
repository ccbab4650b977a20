source flow/session.tcl
set libraries [read_design_libraries]
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1

# MODES AND CORNERS
define_mode_scenes $libraries

# PARASITICS AND CELLS
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

apply_cell_list

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
foreach scene {slow_func fast_func slow_shift fast_shift} {
  puts [format "global route %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# ANTENNAS
# The ASAP7 technology LEF holds no antenna rules and the library no diode, so
# the counts are expected to be 0. The router cures what it can at the end of
# detailed routing, and a violation left after it stops the stage.
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna_global.rpt]
puts "antennas on global routes: $antennas"

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "router violations: [detailed_route_num_drvs]"
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
puts "antennas after detailed route: $antennas"
if {$antennas > 0} {
  error "route: $antennas antenna violations left"
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
foreach scene {slow_func fast_func slow_shift fast_shift} {
  puts [format "detailed route %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_wire_length -summary
report_design_area
