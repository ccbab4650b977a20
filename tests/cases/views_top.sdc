# CLOCKS
set core_period 943
set reg_period 4000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_propagated_clock [get_clocks {clk reg_clk}]
# The neighbours' registers are clocked by virtual copies of both clocks, whose source latency the
# read-back sets to the partition's insertion delay.
create_clock -name clk_outside -period $core_period
create_clock -name reg_clk_outside -period $reg_period
set_clock_uncertainty -setup 28 [get_clocks {clk clk_outside}]
set_clock_uncertainty -setup 120 [get_clocks {reg_clk reg_clk_outside}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_outside reg_clk reg_clk_outside}]

# TEST CONTROLS
# The partition runs in functional mode, as its timing models were written.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# MACROBLOCK INPUT
set mb_inputs [get_ports {mb_valid mb_first mb_orig* mb_pred* mb_header*}]
set_input_delay -clock clk_outside -max [expr {0.45 * $core_period}] $mb_inputs
set_input_delay -clock clk_outside -min 0 $mb_inputs
set_output_delay -clock clk_outside -max [expr {0.45 * $core_period}] [get_ports mb_ready]
set_output_delay -clock clk_outside -min 0 [get_ports mb_ready]

# LEVELS TO THE ENTROPY CODER
set lev_outputs [get_ports {lev_valid lev_first lev_data*}]
set_output_delay -clock clk_outside -max [expr {0.40 * $core_period}] $lev_outputs
set_output_delay -clock clk_outside -min 0 $lev_outputs
set_input_delay -clock clk_outside -max [expr {0.40 * $core_period}] [get_ports lev_ready]
set_input_delay -clock clk_outside -min 0 [get_ports lev_ready]

# RECONSTRUCTION
set rec_outputs [get_ports {rec_valid rec_first rec_data*}]
set_output_delay -clock clk_outside -max [expr {0.50 * $core_period}] $rec_outputs
set_output_delay -clock clk_outside -min 0 $rec_outputs
set_input_delay -clock clk_outside -max [expr {0.50 * $core_period}] [get_ports rec_ready]
set_input_delay -clock clk_outside -min 0 [get_ports rec_ready]

# CONTEXT RETURN
set ctx_inputs [get_ports {ctx_valid ctx_data*}]
set_input_delay -clock clk_outside -max [expr {0.65 * $core_period}] $ctx_inputs
set_input_delay -clock clk_outside -min 0 $ctx_inputs
set_output_delay -clock clk_outside -max [expr {0.65 * $core_period}] [get_ports ctx_ready]
set_output_delay -clock clk_outside -min 0 [get_ports ctx_ready]

# REGISTER PORT
set rb_inputs [get_ports {rb_req rb_we rb_addr* rb_wdata*}]
set rb_outputs [get_ports {rb_ack rb_rdata*}]
set_input_delay -clock reg_clk_outside -max [expr {0.50 * $reg_period}] $rb_inputs
set_input_delay -clock reg_clk_outside -min 0 $rb_inputs
set_output_delay -clock reg_clk_outside -max [expr {0.50 * $reg_period}] $rb_outputs
set_output_delay -clock reg_clk_outside -min 0 $rb_outputs

# CLOCK CROSSINGS
# The two clocks are asynchronous, and the partition bounds its own crossings.
set_clock_groups -asynchronous -group {clk clk_outside} -group {reg_clk reg_clk_outside}
