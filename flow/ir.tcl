read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set file [open $::env(TYPICAL_LIB_LIST)]
set libraries [read $file]
close $file
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# POWER
# Without the workload's activity every data net gets a fixed toggle rate, because
# the timer's default propagation overstates it through wide XOR logic. Each
# memory is charged its budget in place of its own Liberty power, unless the
# budget is empty.
set_power_activity -global -activity $::env(POWER_ACTIVITY)
if {$::env(MEMORY_POWER) ne ""} {
  set memories 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $::env(MEMORY_POWER)
      incr memories
    }
  }
  puts "ir: $memories memories at $::env(MEMORY_POWER) W each"
} else {
  puts "ir: memories at their Liberty power"
}
report_power

# DROP
# The block is fed over its M9 straps, which carry its supply pins.
set folder $::env(RESULTS_DIR)/ir
if {[info exists ::env(IR_DIR)]} {
  set folder $::env(IR_DIR)
}
set report [open $folder/ir.rpt w]
foreach {net voltage} [list VDD $::env(SUPPLY_VOLTAGE) VSS 0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  with_output_to_variable text {
    analyze_power_grid -net $net -source_type STRAPS \
      -voltage_file $folder/$net.voltage.csv -error_file $folder/$net.errors.rpt
  }
  puts $text
  puts $report "$net\n$text"
}
close $report
