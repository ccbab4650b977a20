# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_before.spef
read_spef $::env(OBJECTS_DIR)/eco_before.spef
read_spef -name routed $::env(OBJECTS_DIR)/eco_before.spef
load_modes -spef routed
report_scenes "eco before"
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin} {
  puts "eco: setup $worst_setup ps, hold $worst_hold ps on the extracted routes, so the routed database stands"
  return
}

# REPAIR
# Fill comes out so that repair buffers find room. Cells already placed are locked, so only new and
# resized cells move.
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets touched by repair"

# ROUTE THE TOUCHED NETS
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
puts "eco: router violations [detailed_route_num_drvs]"
filler_placement $::env(FILL_MASTERS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_after.spef
read_spef $::env(OBJECTS_DIR)/eco_after.spef
read_spef -name routed $::env(OBJECTS_DIR)/eco_after.spef
report_scenes "eco after"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
