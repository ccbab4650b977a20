source flow/interfaces.tcl

set corner $::env(VIEW_CORNER)
set lists [dict create slow $::env(LIB_LIST) typical $::env(TYPICAL_LIB_LIST) fast $::env(FAST_LIB_LIST)]
set model $::env(VIEWS_DIR)/tsd_$corner.lib
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_DIR)/tsd.lef
set file [open [dict get $lists $corner]]
foreach lib [read $file] {
  read_liberty $lib
}
close $file
read_liberty $model
read_verilog tests/cases/views_top.v
link_design tsd_top

# ABSTRACT AGAINST MODEL
# Every signal pin of the abstract must be a port of the timing model and the reverse.
set lef_pins {}
foreach term [[[ord::get_db] findMaster tsd] getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$term getName]
  }
}
set lib_pins [lmap pin [get_lib_pins tsd_$corner/tsd/*] { get_name $pin }]
set mismatched {}
foreach pin $lef_pins {
  if {$pin ni $lib_pins} {
    lappend mismatched "$pin (abstract only)"
  }
}
foreach pin $lib_pins {
  if {$pin ni $lef_pins} {
    lappend mismatched "$pin (model only)"
  }
}
puts "read-back $corner: [llength $lef_pins] signal pins in the abstract, [llength $lib_pins] in the model"
if {[llength $mismatched] || ![llength $lef_pins]} {
  error "read-back: abstract and model disagree on [join $mismatched {, }]"
}

read_sdc tests/cases/views_top.sdc

# NEIGHBOURS' CLOCKS
# The neighbours' registers are balanced to the partition's insertion delay, taken as the middle of
# the model's shortest and longest clock tree paths at the slew that reaches the clock pin.
proc tree_latency {model pin slew} {
  set file [open $model]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start $end]
  set latencies {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;"
    append pattern {\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
    if {![regexp $pattern $group -> template values]} {
      error "read-back: $model has no $type at $pin"
    }
    set pattern "lu_table_template\\($template\\)"
    append pattern {\s*\{[^\}]*index_1\("([^"]+)"\)}
    if {![regexp $pattern $text -> index]} {
      error "read-back: $model has no template $template"
    }
    lappend latencies [interpolate [split $index ,] [split $values ,] $slew]
  }
  return [expr {([lindex $latencies 0] + [lindex $latencies 1]) / 2}]
}

proc interpolate {points values x} {
  set last [expr {[llength $points] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $points $i+1]} {incr i} {}
  set x0 [lindex $points $i]
  set x1 [lindex $points $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# A part taken in place of another release is read back against the top's balance for that release,
# whose timing model then gives the insertion delay.
set balance $model
if {[info exists ::env(READBACK_BALANCE)] && $::env(READBACK_BALANCE) ne ""} {
  set balance $::env(READBACK_BALANCE)/tsd_$corner.lib
}

foreach {clock outside} {clk clk_outside reg_clk reg_clk_outside} {
  set slew [get_property [get_pins u_tsd/$clock] slew_max_rise]
  set latency [tree_latency $balance $clock $slew]
  set_clock_latency -source $latency [get_clocks $outside]
  puts [format "read-back %s: %s slew %.1f ps, neighbours' registers at %.1f ps from %s" $corner $clock $slew \
    $latency [file tail [file dirname $balance]]/[file tail $balance]]
}

# PORT SLACKS
set file [open $::env(VIEW_REPORT) w]
write_group_slacks $file $corner $interfaces
close $file
report_checks -path_delay min_max -group_path_count 1 -format end
