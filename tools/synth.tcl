lassign $argv lib_dir sdc out_dir
set sources [lrange $argv 3 end]
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set macros {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x28 fakeram7_64x256}

set_thread_count 4

# LIBRARIES
# The restricted slow corner comes first and sets the units (ps, fF). The macros are in ns and pF, so they follow.
set handle [open $lib_dir/SS.txt]
read_liberty {*}[split [string trim [read $handle]] "\n"]
close $handle
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# CELL LIST
# The restricted Liberty already lacks the barred cells. The list is applied as well, quietly, in case a
# kit library is ever read in place of the restricted one.
set handle [open $lib_dir/dont_use.txt]
set_dont_use -quiet [split [string trim [read $handle]] "\n"]
close $handle
# Every flop is swapped for an SDFH after the floorplan, so only flops with a scan twin are mapped,
# and scan flops come from that swap alone.
set barred {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*}
# Registers and clock gates are LVT.
foreach flavour {R SL} {
    lappend barred DFF*_ASAP7_75t_$flavour ICG*_ASAP7_75t_$flavour
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
read_rtl -top tsd {*}$sources
set_reset_inputs {rst_n reg_rst_n}

# Registers stay as written, holding their own value and never its complement, so that the equivalence
# check and the sign-off RTL check can pair every flop with its RTL register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enable banks of 32 bits or more get an inferred ICG. Its test enable is tied low, so the scan
# insertion must connect it to scan_en, or shift stops behind every such gate.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 32

# A derivative may add a file of its own after the constraints, separated by a comma.
foreach file [split $sdc ,] {
    read_sdc -read_dir /opt/signoff $file
}

# SYNTHESIS
synthesize -stages $out_dir/stages

write_netlist $out_dir/tsd.v
write_register_record $out_dir/registers.txt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
