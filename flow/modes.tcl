# MODES AND CORNERS
# The flow times the functional constraints at each corner. Reading them again as mode func keeps the
# flow's scenes on them, and shift mode gets a scene of its own at each corner. Both files are read in
# one go, because a second mode starts from nothing.
proc load_modes {args} {
  read_sdc -mode func $::env(FUNC_SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach corner $::env(CORNERS) {
    define_scene ${corner}_shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES) {*}$args
  }
}

proc report_scenes {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $stage $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}
