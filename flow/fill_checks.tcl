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

# RULES AFTER FILL
# Decaps carry M1 shapes and arrive after the wires, so the rules are checked again.
drt::check_drc -output_file $::env(REPORTS_DIR)/final_drc.rpt
set file [open $::env(REPORTS_DIR)/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "router violations after fill: $markers"
write_def $::env(RESULTS_DIR)/5_route.def
