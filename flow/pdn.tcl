add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry power only, and the block is fed over its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps every 2.7 um, so that at least three pairs cross each 8.36 um register file. A register file
# draws about 10 mA (7.3 mW), and with one pair over it the drop at its pins reached 3.3%.
# A derivative may widen them (PDN_M5_WIDTH).
set m5_width 0.12
if {[info exists ::env(PDN_M5_WIDTH)]} {
  set m5_width $::env(PDN_M5_WIDTH)
}
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
set top_pitch $::env(PDN_TOP_PITCH)
# M7 follows M8 and M9 unless a derivative gives it a pitch and width of its own.
set m7_pitch $top_pitch
set m7_width 0.544
if {[info exists ::env(PDN_M7_PITCH)]} {
  set m7_pitch $::env(PDN_M7_PITCH)
  set m7_width $::env(PDN_M7_WIDTH)
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset 1.0
# M8 and M9 carry nothing else, so their straps are as dense as M7's.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $top_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 break the V6 spacing rule, and those
# between M8 and M9 break the GDS wire check, so both get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
# Memory supply pins are M4 stripes, reached from the M5 straps above them.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
