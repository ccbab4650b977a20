read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# The restricted library is listed in a file written at build time.
set file [open $::env(LIB_LIST)]
set libraries [read $file]
close $file
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

# AREA AFTER SCAN INSERTION
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[123])_ASAP7_75t_\w+$} [$master getName] "SDFH\\1_ASAP7_75t_$::env(SCAN_CELL_FLAVOUR)" twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The outline was frozen with the RTL. Its size came from the cell area after scan insertion at a
# utilization of 53%, with the height in whole 8-row steps (2.16 um, also 45 M4 tracks) so that a
# memory flush with the north edge keeps its M4 pins on track.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: cells %.1f um2 after scan, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%, aspect %.4f" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
source $::env(MAKE_TRACKS)

# SCAN FLOPS
source flow/scan_swap.tcl

# MACROS
source flow/macros.tcl

# TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# POWER GRID
source $::env(PDN_TCL)
check_power_grid -net VDD
check_power_grid -net VSS

# PINS
source flow/pins.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
