puts "router violations: [detailed_route_num_drvs]"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]
puts "antennas after detailed route: $antennas"
if {$antennas > 0} {
  error "route: $antennas antenna violations left"
}
