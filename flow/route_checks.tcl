puts "router violations: [detailed_route_num_drvs]"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]
puts "antennas after detailed route: $antennas"
if {$antennas > 0} {
  error "route: $antennas antenna violations left"
}

# PIN EDGE STRIPS
# The strips only steer the routing. They overlap the grid's own straps, which the rule check counts as
# shorts, so they go once the nets are routed.
if {[info exists ::env(PIN_EDGE_STRIP)] && $::env(PIN_EDGE_STRIP) ne ""} {
  set removed 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {M5 M7}} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "route: $removed pin edge strips removed"
}
