# LIBRARIES
# Both corners' restricted Liberty and the memories' views. Returns each corner's list for its scenes.
proc read_design_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  set libraries [dict create]
  foreach {corner list} [list slow $::env(LIB_LIST) fast $::env(FAST_LIB_LIST)] {
    set file [open $list]
    set files [read $file]
    close $file
    foreach lib $files {
      read_liberty $lib
    }
    dict set libraries $corner [concat $files $::env(MACRO_LIB_FILES)]
  }
  foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
  }
  return $libraries
}

# MODES AND CORNERS
# Both modes are loaded side by side, because the functional constraints cut the scan ports that shift
# mode times, and one file read over the other would keep that cut.
proc define_mode_scenes {libraries args} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach mode {func shift} {
    foreach corner {slow fast} {
      define_scene ${corner}_$mode -mode $mode -liberty [dict get $libraries $corner] {*}$args
    }
  }
}

# CELL LIST
# Patterns of cells already cut from the restricted Liberty match nothing and are dropped.
proc apply_cell_list {} {
  set patterns $::env(DONT_USE_CELLS)
  if {[file exists $::env(DONT_USE_FILE)]} {
    set file [open $::env(DONT_USE_FILE)]
    lappend patterns {*}[read $file]
    close $file
  }
  set dont_use {}
  foreach pattern $patterns {
    if {[llength [get_lib_cells -quiet $pattern]]} {
      lappend dont_use $pattern
    }
  }
  set_dont_use $dont_use
}
