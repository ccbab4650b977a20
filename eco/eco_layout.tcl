# The router's interpreter may start without a package path, so it borrows that of tclsh for tcllib.
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}

source $::env(SCRIPTS_DIR)/util.tcl

proc step {name} {
  set now [clock milliseconds]
  if {[info exists ::step_name]} {
    lappend ::step_times [list $::step_name [expr {($now - $::step_start) / 1000.0}]]
  }
  set ::step_name $name
  set ::step_start $now
  puts "eco layout: $name"
}

# INPUTS
step read
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(ECO_CHANGE)]
set change [json::json2dict [read $file]]
close $file
foreach key {nets cells flops reconnect dead_cells} {
  if {![dict exists $change $key]} {
    dict set change $key {}
  }
}

proc is_fill {master} {
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# The change file may give names with plain brackets, which the database keeps escaped.
proc db_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  foreach candidate [list $name [db_name $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco layout: no instance $name in the database"
}

proc find_net {name} {
  foreach candidate [list $name [db_name $name] [string map {\\ {}} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco layout: no net $name in the database"
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Every pin that changes net goes through here, so the nets to route again are all recorded. The
# scan-enable tree is dont_touch, which the edit lifts for the moment of the connection.
set touched [dict create]
proc connect_pin {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach item [list $old $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      $item setDoNotTouch 0
      lappend held $item
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  foreach item $held {
    $item setDoNotTouch 1
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# RELEASE STATE
set frozen [dict create]
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  dict set frozen [$inst getName] [list [$master getName] $x $y [$inst getOrient] [is_fill $master]]
  if {[is_fill $master]} {
    incr fill_count
  }
}
puts "eco layout: [dict size $frozen] instances in the release, $fill_count of them fill"

proc check_frozen {stage} {
  set moved 0
  dict for {name record} $::frozen {
    lassign $record master x y orient fill
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      if {$fill && [dict exists $::fill_removed $name]} {
        continue
      }
      puts "eco layout: $name of the release is gone"
      incr moved
      continue
    }
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      puts "eco layout: $name of the release changed to [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
      incr moved
    }
  }
  if {$moved} {
    error "eco layout: $moved instances of the release changed $stage"
  }
  puts "eco layout: no instance of the release changed $stage"
  return $moved
}

# TIMING
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow modes.tcl]
load_modes
set slacks [dict create]
proc record_slack {stage} {
  estimate_parasitics -global_routing
  report_scenes "eco $stage"
  foreach scene [sta::scenes] {
    set name [$scene name]
    dict set ::slacks $stage $name [list [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}
record_slack release

# NEW NETS AND CELLS
step edit
global_route -start_incremental
foreach name [dict get $change nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "eco layout: new net $name is already in the database"
  }
  odb::dbNet_create $block $name
}

set new_insts {}
set new_flops {}
set added [dict create]
foreach group {cells flops} {
  foreach cell [dict get $change $group] {
    set name [db_name [dict get $cell name]]
    if {[$block findInst $name] ne "NULL"} {
      error "eco layout: new instance $name is already in the database"
    }
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      error "eco layout: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net_name} [dict get $cell connections] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco layout: [$master getName] has no pin $pin"
      }
      connect_pin $iterm [find_net $net_name]
    }
    lappend new_insts $inst
    dict incr added [$master getName]
    if {$group eq "flops"} {
      lappend new_flops [list $inst [dict get $cell clock_like]]
    }
  }
}

set reconnected 0
foreach item [dict get $change reconnect] {
  set inst [find_inst [dict get $item instance]]
  set iterm [$inst findITerm [dict get $item pin]]
  set old [$iterm getNet]
  set expected [find_net [dict get $item old_net]]
  if {$old ne $expected} {
    error "eco layout: [dict get $item instance]/[dict get $item pin] is on\
      [expr {$old eq "NULL" ? "no net" : [$old getName]}], not [dict get $item old_net]"
  }
  connect_pin $iterm [find_net [dict get $item net]]
  incr reconnected
}

set dead 0
foreach name [dict get $change dead_cells] {
  find_inst $name
  incr dead
}
global_connect
puts "eco layout: [llength $new_insts] cells added, [llength $new_flops] of them flops, $reconnected pins\
  reconnected, $dead cells left dead in place"

# PLACEMENT TARGETS
# Each new cell aims at the drivers of its inputs and the loads of its outputs.
proc pin_targets {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other isOutputSignal] != [$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $placed $other_inst]} {
        lappend points [dict get $placed $other_inst]
      } elseif {[dict exists $::frozen [$other_inst getName]]} {
        lappend points [centre $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

step place
set targets [dict create]
set waiting $new_insts
while {[llength $waiting]} {
  set still {}
  set found [dict create]
  foreach inst $waiting {
    set points [pin_targets $inst $targets]
    if {[llength $points]} {
      dict set found $inst [mean_point $points]
    } else {
      lappend still $inst
    }
  }
  if {![dict size $found]} {
    error "eco layout: [llength $still] new cells connect to nothing placed"
  }
  set targets [dict merge $targets $found]
  set waiting $still
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    dict set targets $inst [mean_point [pin_targets $inst $targets]]
  }
}

# GAPS
# A gap is a run of abutting fill cells in one row. Only the gaps that new cells are given lose
# their fill, and the rest of the fill stays locked in place.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set fills {}
foreach inst [$block getInsts] {
  if {[is_fill [$inst getMaster]]} {
    set box [$inst getBBox]
    lappend fills [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
}
set gaps [dict create]
set gaps_by_row [dict create]
set gap_count 0
set last {}
foreach fill [lsort -integer -index 0 [lsort -integer -index 1 $fills]] {
  lassign $fill y x_min x_max inst
  if {[llength $last] && [lindex $last 0] == $y && [lindex $last 2] == $x_min} {
    dict with gaps $gap_count {
      set right $x_max
      lappend members $inst
    }
  } else {
    incr gap_count
    dict set gaps $gap_count [dict create y $y left $x_min right $x_max used 0 members [list $inst] open 0]
    dict lappend gaps_by_row $y $gap_count
  }
  set last $fill
}
set row_ys [lsort -integer [dict keys $gaps_by_row]]
unset fills
puts "eco layout: $gap_count gaps of fill in [llength $row_ys] rows"

set fill_removed [dict create]
proc open_gap {id} {
  if {[dict get $::gaps $id open]} {
    return
  }
  foreach inst [dict get $::gaps $id members] {
    dict set ::fill_removed [$inst getName] 1
    odb::dbInst_destroy $inst
  }
  dict set ::gaps $id open 1
}

proc nearest_gap {x y width} {
  set best ""
  set best_cost 0
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= $best_cost} {
      continue
    }
    foreach id [dict get $::gaps_by_row $row_y] {
      set gap [dict get $::gaps $id]
      if {[dict get $gap right] - [dict get $gap left] - [dict get $gap used] < $width} {
        continue
      }
      set low [dict get $gap left]
      set high [expr {[dict get $gap right] - $width}]
      set left [expr {min(max($x, $low), $high)}]
      set cost [expr {$dy + abs($left - $x)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $id $left]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc place_new {insts targets} {
  foreach inst $insts {
    set master [$inst getMaster]
    set width [$master getWidth]
    lassign [dict get $targets $inst] x y
    set x [expr {$x - $width / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    set spot [nearest_gap $x $y $width]
    if {$spot eq ""} {
      error "eco layout: no gap left for [$inst getName]"
    }
    lassign $spot id left
    set left [expr {$left - ($left - [dict get $::gaps $id left]) % $::site_width}]
    open_gap $id
    dict set ::gaps $id used [expr {[dict get $::gaps $id used] + $width}]
    set row_y [dict get $::gaps $id y]
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  set far 0
  foreach inst $insts {
    lassign [dict get $targets $inst] x y
    lassign [centre $inst] place_x place_y
    set far [expr {max($far, abs($place_x - $x) + abs($place_y - $y))}]
  }
  puts [format "eco layout: %d cells placed, at most %.1f um from their targets" [llength $insts] \
    [expr {$far / double($::dbu)}]]
}

place_new $new_insts $targets
check_frozen "in placement"

# CLOCK AND SCAN ENABLE
# Each new flop goes on the nearer of the two ungated leaves, but a leaf takes no more than half of
# them, because each already drives over forty flops.
step clock
set leaf_flops {u_regs.enable$_DFFE_PP_ u_regs.scale_bank$_DFFE_PP_}
set leaves {}
foreach name $leaf_flops {
  set leaf [[[find_inst $name] findITerm CLK] getNet]
  if {[lsearch -exact $leaves $leaf] < 0} {
    lappend leaves $leaf
  }
}
set leaf_centre [dict create]
foreach leaf $leaves {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  dict set leaf_centre $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
foreach item $new_flops {
  lassign $item inst clock_like
  if {[lsearch -exact $leaves [[[find_inst $clock_like] findITerm CLK] getNet]] < 0} {
    error "eco layout: [plain_name $inst] is clocked like $clock_like, which is on none of the leaves\
      of $leaf_flops"
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set share [expr {([llength $new_flops] + [llength $leaves] - 1) / [llength $leaves]}]
set choices {}
foreach item $new_flops {
  set inst [lindex $item 0]
  set ranked {}
  foreach leaf $leaves {
    lappend ranked [list $leaf [distance [centre $inst] [dict get $leaf_centre $leaf]]]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set margin [expr {[llength $ranked] > 1 ? [lindex $ranked 1 1] - [lindex $ranked 0 1] : 0}]
  lappend choices [list $inst $ranked $margin]
}
set taken [dict create]
set flop_leaf [dict create]
set farther 0
foreach choice [lsort -integer -decreasing -index 2 $choices] {
  lassign $choice inst ranked
  foreach candidate $ranked {
    set leaf [lindex $candidate 0]
    if {![dict exists $taken $leaf] || [dict get $taken $leaf] < $share} {
      dict incr taken $leaf
      dict set flop_leaf $inst $leaf
      if {$leaf ne [lindex $ranked 0 0]} {
        incr farther
      }
      break
    }
  }
}

foreach item $new_flops {
  set inst [lindex $item 0]
  set leaf [dict get $flop_leaf $inst]
  connect_pin [$inst findITerm CLK] $leaf
  set nearest ""
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![dict exists $frozen [$other getName]] || [$other findITerm SE] eq "NULL"} {
      continue
    }
    set gap [distance [centre $inst] [centre $other]]
    if {$nearest eq "" || $gap < [lindex $nearest 1]} {
      set nearest [list $other $gap]
    }
  }
  connect_pin [$inst findITerm SE] [[[lindex $nearest 0] findITerm SE] getNet]
}
dict for {leaf count} $taken {
  puts "eco layout: [$leaf getName] takes $count new flops, [lindex [dict get $leaf_centre $leaf] 2] loads before"
}
puts "eco layout: $farther new flops on the farther leaf for want of room on the nearer"

# SCAN CHAINS
step scan
source [file join [file dirname [info script]] eco_scan.tcl]

# ROUTES OF THE EDIT
step global_route
proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict keys $touched]
global_route -end_incremental
record_slack placed

# REPAIR OF NEW CELLS
# Release cells and the release nets that the edit left alone are dont_touch, so hold repair can keep
# the flow's margin without padding release paths. Release cells are locked as well, since hold repair
# otherwise shifts dont_touch neighbours to make room for its buffers.
step repair
set before_repair [dict create]
set untouchable {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
  if {[dict exists $frozen [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend untouchable $inst
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend untouchable $net
  }
}
global_route -start_incremental
set repair_options {-skip_pin_swap -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_buffer_removal}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$repair_options
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only {*}$repair_options
foreach item $untouchable {
  $item setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

set repaired {}
set repair_targets [dict create]
set resized 0
set repair_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_repair $name]} {
    if {[dict get $before_repair $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr resized
  } else {
    lappend repaired $inst
    dict set repair_targets $inst [centre $inst]
    dict incr added [[$inst getMaster] getName]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set repair_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $before_repair] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco layout: repair removed $name"
  }
}
puts "eco layout: repair added [llength $repaired] cells and resized $resized"
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    continue
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      error "eco layout: [$inst getName] is a [[$inst getMaster] getName], which the flow does not use"
    }
  }
}
if {[llength $repaired]} {
  global_connect
  place_new $repaired $repair_targets
}
check_frozen "in repair"
set touched [dict merge $touched $repair_nets]
destroy_wires [dict keys $repair_nets]
global_route -end_incremental
record_slack repaired

# DETAILED ROUTE
# A pin that has lost its access point stops the router with DRT-1231, also on nets the edit never
# touched. Those nets are routed again from scratch, once.
step detailed_route
set route_options [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_options -or_seed $::env(OR_SEED)
}
if {[catch {detailed_route {*}$route_options} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked {}
  foreach name [regexp -all -inline {\S+} $message] {
    set net [$block findNet [string trim $name ",.;:'\""]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend blocked [$net getName]
    }
  }
  if {![llength $blocked]} {
    error $message
  }
  puts "eco layout: DRT-1231 on [llength $blocked] nets, routed again: $blocked"
  global_route -start_incremental
  destroy_wires $blocked
  foreach name $blocked {
    dict set touched $name 1
  }
  global_route -end_incremental
  detailed_route {*}$route_options
}
set violations [detailed_route_num_drvs]
puts "eco layout: router violations $violations"
if {$violations > 0} {
  error "eco layout: $violations router violations left, see $::env(REPORTS_DIR)/eco_drc.rpt"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt]
puts "eco layout: antenna violations $antennas"
if {$antennas > 0} {
  error "eco layout: $antennas antenna violations left"
}

# FILL
step fill
set before_fill [dict create]
foreach inst [$block getInsts] {
  dict set before_fill [$inst getName] 1
}
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
set fill_added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_fill [$inst getName]]} {
    incr fill_added
  }
}
global_connect
check_placement -verbose
set moved [check_frozen "by the end"]

# Every row must be full for the layout rules, and decaps bring M1 shapes after the wires.
set capacity [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr capacity [$box yMin] [$box dx]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict incr capacity [$box yMin] [expr {-[$box dx]}]
  }
}
set empty [tcl::mathop::+ 0 {*}[dict values $capacity]]
if {$empty > 0} {
  error [format "eco layout: %.3f um of rows left empty" [expr {$empty / double($dbu)}]]
}
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_fill_drc.rpt
set file [open $::env(REPORTS_DIR)/eco_fill_drc.rpt]
set fill_violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco layout: router violations after fill $fill_violations"
if {$fill_violations > 0} {
  error "eco layout: $fill_violations violations after fill, see $::env(REPORTS_DIR)/eco_fill_drc.rpt"
}

# OUTPUTS
step write
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
step done

# REPORT
set file [open $::env(REPORTS_DIR)/eco_layout.rpt w]
puts $file "ECO layout of [file tail $::env(ECO_CHANGE)] on [file tail $::env(ECO_START_ODB)]"
puts $file ""
puts $file "cells added by master"
foreach master [lsort [dict keys $added]] {
  puts $file [format "  %-28s %5d" $master [dict get $added $master]]
}
puts $file [format "  %-28s %5d" total [tcl::mathop::+ 0 {*}[dict values $added]]]
puts $file ""
puts $file "flops added                  [llength $new_flops]"
dict for {leaf count} $taken {
  puts $file [format "  on %-25s %5d" [$leaf getName] $count]
}
puts $file [format "  on %-25s %5d" "the farther leaf" $farther]
puts $file "pins reconnected             $reconnected"
puts $file "cells left dead              $dead"
puts $file "cells resized by repair      $resized"
puts $file "nets rerouted                [dict size $touched]"
puts $file "SI connections changed       $si_changed"
puts $file "release cells changed        $moved"
puts $file "fill cells removed           [dict size $fill_removed]"
puts $file "fill cells added             $fill_added"
puts $file "router violations            $violations"
puts $file "violations after fill        $fill_violations"
puts $file "antenna violations           $antennas"
puts $file ""
puts $file "worst slack on global routes (ps), setup / hold"
puts $file [format "  %-12s %-16s %-16s %-16s" scene release placed repaired]
foreach scene [dict keys [dict get $slacks release]] {
  set line [format "  %-12s" $scene]
  foreach stage {release placed repaired} {
    lassign [dict get $slacks $stage $scene] setup hold
    append line [format " %7.1f / %-6.1f" $setup $hold]
  }
  puts $file $line
}
puts $file ""
puts $file "run time (s)"
foreach item $step_times {
  puts $file [format "  %-16s %7.1f" {*}$item]
}
close $file
puts [exec cat $::env(REPORTS_DIR)/eco_layout.rpt]
