read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock false
  "Instances/Physical/*" false "Misc/Instances/Names" false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.1 {*}$options $::env(RESULTS_DIR)/place.png
