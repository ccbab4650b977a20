read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# ROUTED LAYOUT
# Fill, decaps and taps would cover the rows, so only logic cells and wires are drawn.
set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false
  "Instances/Physical/*" false "Misc/Instances/Names" false "Misc/Instances/Pins" false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.35 {*}$options $::env(RESULTS_DIR)/route.png

# CONGESTION MAP
# The router draws no picture and its guides do not fill the heat map, so the
# placement is routed globally once more here with the same layers and
# adjustment. The figures in the route log remain the router's own.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion
gui::set_heatmap Routing rebuild
foreach {control value} {Nets/Signal false Nets/Clock false "Instances/StdCells/*" false} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.25 -display_option [list "Heat Maps/Routing Congestion" true] \
  {*}$options $::env(RESULTS_DIR)/congestion.png
