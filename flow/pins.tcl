# The flow sources this file inside a procedure, so the procedures below share these as globals.
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc macro_span {instance axis} {
  global block dbu
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${instance}\[./\]" [$inst getName]]} {
      set box [$inst getBBox]
      set halo $::env(MEMORY_HALO)
      if {$axis eq "x"} {
        return [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]]
      }
      return [list [expr {[$box yMin] / double($dbu) - $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
  }
  error "no memory under $instance"
}

# WEST EDGE
# Macroblock input pins stay clear of the memories flush with the west edge.
lassign [macro_span u_pred_ram y] west_low
lassign [macro_span u_orig_ram y] - west_high
set_io_pin_constraint -pin_names [port_names mb_*] -region left:*
set exclusions [list -exclude left:[format %.2f-%.2f $west_low $west_high]]

# EAST EDGE
set lower_third [expr {$core_y + 0.42 * $core_height}]
set upper_third [expr {$core_y + 0.58 * $core_height}]
set top [expr {$core_y + $core_height}]
set_io_pin_constraint -pin_names [port_names lev_*] -region right:[format %.2f-%.2f $upper_third $top]
set_io_pin_constraint -pin_names [port_names ctx_*] -region right:[format %.2f-%.2f $lower_third $upper_third]
set_io_pin_constraint -pin_names [port_names rec_*] -region right:[format %.2f-%.2f $core_y $lower_third]

# SOUTH EDGE
# Register port, clock, reset and test pins share the stretch between the
# south scale memory and the reconstruction pair, near the register domain.
lassign [macro_span u_scale_inv_ram x] - middle_west
lassign [macro_span u_recon4_ram x] middle_east
set south_ports [port_names {rb_* clk rst_n reg_clk reg_rst_n test_mode scan_en}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[format %.2f-%.2f $middle_west $middle_east]
set_io_pin_constraint -pin_names [port_names {scan_in* scan_out*}] -region bottom:*
foreach instance {u_scale_inv_ram u_recon4_ram u_recon8_ram} {
  lappend exclusions -exclude bottom:[format %.2f-%.2f {*}[macro_span $instance x]]
}

# The flow's pin placement runs next with these arguments.
set ::env(PLACE_PINS_ARGS) [concat -min_distance $::env(IO_MIN_DISTANCE) $exclusions]
