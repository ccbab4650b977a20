source [file join [file dirname [info script]] modes.tcl]
report_scenes "global route"

# ANTENNAS
# The ASAP7 technology LEF holds no antenna rules and the library no diode, so the count is expected to
# be 0. The router cures what it can at the end of detailed routing.
puts "antennas on global routes: [check_antennas]"
