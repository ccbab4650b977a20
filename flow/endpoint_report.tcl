source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# INPUTS
# The placed or routed database of the stage named by ENDPOINT_STAGE, timed in func mode at the slow
# corner with the wires estimated from placement or global routes.
set stage $::env(ENDPOINT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(FUNC_SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# FAILING ENDPOINTS
# One line an endpoint, its worst path: slack in ps, start pin, end pin, and pins on the path.
set output [open $::env(ENDPOINT_REPORT) w]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ENDPOINT_SLACK_MAX) -sort_by_slack] {
  set names [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  set start [lindex $names 0]
  # The launching register or memory is the clock pin that is followed by an output of its own
  # instance, other than a clock gate's.
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set pin [lindex $names $index]
    set next [lindex $names [expr {$index + 1}]]
    if {[regexp {^(.*)/(CLK|clk)$} $pin -> instance] && [string first $instance/ $next] == 0 && ![string match */GCLK $next]} {
      set start $pin
    }
  }
  set end [get_full_name [$path_end pin]]
  puts $output [format "%.1f %s %s %d" [sta::time_sta_ui [$path_end slack]] $start $end [llength $names]]
  incr count
}
close $output
puts "endpoint report: $count endpoints with slack at most $::env(ENDPOINT_SLACK_MAX) ps"
report_worst_slack -max
report_tns
