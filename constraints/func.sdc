# CLOCKS
set core_period 943
set reg_period 4000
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
# Functional mode runs without test mode, so the reset bypass stays off and no clock gate is forced open.
set_case_analysis 0 [get_ports test_mode]
# Functional mode never shifts, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# MACROBLOCK INPUT (west)
set mb_inputs [get_ports {mb_valid mb_first mb_orig* mb_pred* mb_header*}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $mb_inputs
set_input_delay {*}$core -min 0 $mb_inputs
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports mb_ready]
set_output_delay {*}$core -min 0 [get_ports mb_ready]

# LEVELS TO THE ENTROPY CODER (east, north half)
set lev_outputs [get_ports {lev_valid lev_first lev_data*}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $lev_outputs
set_output_delay {*}$core -min 0 $lev_outputs
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports lev_ready]
set_input_delay {*}$core -min 0 [get_ports lev_ready]

# RECONSTRUCTION (east, south half)
set rec_outputs [get_ports {rec_valid rec_first rec_data*}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $rec_outputs
set_output_delay {*}$core -min 0 $rec_outputs
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]

# CONTEXT RETURN (east, middle)
set ctx_inputs [get_ports {ctx_valid ctx_data*}]
set_input_delay {*}$core -max [expr {0.65 * $core_period}] $ctx_inputs
set_input_delay {*}$core -min 0 $ctx_inputs
set_output_delay {*}$core -max [expr {0.65 * $core_period}] [get_ports ctx_ready]
set_output_delay {*}$core -min 0 [get_ports ctx_ready]

# REGISTER PORT (south, reg_clk)
set rb_inputs [get_ports {rb_req rb_we rb_addr* rb_wdata*}]
set rb_outputs [get_ports {rb_ack rb_rdata*}]
set_input_delay {*}$register -max [expr {0.50 * $reg_period}] $rb_inputs
set_input_delay {*}$register -min 0 $rb_inputs
set_output_delay {*}$register -max [expr {0.50 * $reg_period}] $rb_outputs
set_output_delay {*}$register -min 0 $rb_outputs

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Each crossing ends at a synchronizer or at request data that is held
# stable until the synchronized request arrives, so it is bounded to one core period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# The reset pins are asynchronous and feed only the reset synchronizers, so they are bounded to one core
# period instead of a port budget, and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# SCAN PORTS
# The chains do not shift in functional mode, so the scan ports have no budget here. They are bounded to
# one core period, like the asynchronous inputs, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
