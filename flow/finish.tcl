source flow/session.tcl
set libraries [read_design_libraries]
read_db $::env(RESULTS_DIR)/5_route.odb

# FILL
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose

# FILL CHECK
# The layout deck needs every row filled, so a gap left over stops the stage.
set block [ord::get_db_block]
set capacity [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr capacity [$box yMin] [$box dx]
}
set used [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict incr used [$box yMin] [$box dx]
  }
}
set empty 0
dict for {y length} $capacity {
  incr empty [expr {$length - ([dict exists $used $y] ? [dict get $used $y] : 0)}]
}
puts [format "fill: %.3f um of rows left empty" [expr {$empty / double([$block getDbUnitsPerMicron])}]]
if {$empty > 0} {
  error "fill: rows are not filled"
}

# Decaps carry M1 shapes and arrive after the wires, so the rules are checked again.
drt::check_drc -output_file $::env(RESULTS_DIR)/final_drc.rpt
set file [open $::env(RESULTS_DIR)/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router violations after fill: $markers"

# FINAL DATABASE AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# FINAL TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef -name routed $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
define_mode_scenes $libraries -spef routed
foreach scene {slow_func fast_func slow_shift fast_shift} {
  puts [format "final %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
