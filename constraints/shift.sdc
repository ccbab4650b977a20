# CLOCKS
set core_period 5000
set reg_period 5000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# TEST CONTROLS
# Test mode is held through shift, so every clock gate is open and each reset is taken from its pin.
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# SCAN CHAINS
# Chains 0 to 14 run on clk and chain 15 on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max [expr {0.50 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register -max [expr {0.50 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]

# SCAN ENABLE
# scan_en switches between the last shift and the capture edge, so the delay of its tree to the SE pins
# and the clock gates is timed in this mode. The specification gives it no budget at either shift
# clock, so it is bounded like the asynchronous inputs, to one func core period with no hold check.
# The functional paths are then timed in this mode too, at the shift period.
set_max_delay 943 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# FUNCTIONAL PORTS
# The functional interfaces are idle while the chains shift, so their ports have no budget in this mode.
# They are bounded to one func core period instead, like the asynchronous inputs, with no hold check.
set functional_inputs [get_ports {mb_valid mb_first mb_orig* mb_pred* mb_header* lev_ready rec_ready
    ctx_valid ctx_data* rb_req rb_we rb_addr* rb_wdata*}]
set functional_outputs [get_ports {mb_ready lev_valid lev_first lev_data* rec_valid rec_first rec_data*
    ctx_ready rb_ack rb_rdata*}]
set_max_delay 943 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 943 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# CLOCK CROSSINGS
# clk and reg_clk stay asynchronous in shift, and no chain crosses between them. The functional crossings
# keep their bound of one func core period (943 ps), with no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# The reset pins are asynchronous. In test mode they drive the synchronized resets directly, so the whole
# reset tree is bounded to the core clock period of func mode, with no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
