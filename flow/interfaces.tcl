# INTERFACES
# Ports of each interface in both directions, as the interface note groups them.
set interfaces {
  macroblock {mb_valid mb_first mb_orig* mb_pred* mb_header* mb_ready}
  level {lev_valid lev_first lev_data* lev_ready}
  reconstruction {rec_valid rec_first rec_data* rec_ready}
  context {ctx_valid ctx_data* ctx_ready}
  register {rb_req rb_we rb_addr* rb_wdata* rb_ack rb_rdata*}
}

# Worst slack over the paths from the inputs and to the outputs of one group, in ps, or "none" when
# the group has no timed path, so that a view that does not time shows as such.
proc group_slack {patterns delay} {
  set ports [get_ports -quiet $patterns]
  set worst none
  foreach {option direction} {-from input -to output} {
    set selected [filter_ports $ports $direction]
    if {![llength $selected]} {
      continue
    }
    foreach path [find_timing_paths $option $selected -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc filter_ports {ports direction} {
  set selected {}
  foreach port $ports {
    if {[get_property $port direction] eq $direction} {
      lappend selected $port
    }
  }
  return $selected
}

# One line a group and check: LABEL GROUP setup|hold SLACK
proc write_group_slacks {file label groups} {
  foreach {name patterns} $groups {
    foreach {check delay} {setup max hold min} {
      set slack [group_slack $patterns $delay]
      if {$slack ne "none"} {
        set slack [format %.2f $slack]
      }
      puts $file "$label $name $check $slack"
    }
  }
}
