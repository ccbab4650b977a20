# The flow sources this file inside a procedure, so the procedures below share these as globals.
global block dbu core_x core_y halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set halo $::env(MEMORY_HALO)
set pair_spacing $::env(MACRO_PAIR_SPACING)

proc place_memory {instance master_name x y {wider_halos {}}} {
  global block dbu core_x core_y halo
  set matches {}
  foreach inst [$block getInsts] {
    if {[regexp "^${instance}\[./\]" [$inst getName]] && [[$inst getMaster] getName] eq $master_name} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "expected one $master_name under $instance, found [llength $matches]"
  }
  set inst [lindex $matches 0]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set x_dbu [expr {$core_x + round($x * $dbu / $site) * $site}]
  set y_dbu [expr {$core_y + round($y * $dbu)}]
  # Memory pins sit on M4 tracks only if the memory's origin does, so y snaps down to the M4 pitch.
  set pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
  set y_dbu [expr {($y_dbu / $pitch) * $pitch}]
  if {$y_dbu < $core_y} {
    incr y_dbu $pitch
  }
  $inst setOrient MY
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  set margin [expr {round($halo * $dbu)}]
  # A wider halo keeps cells off a memory's pin field or a corner that its wires turn. The halo is
  # given in the master's frame, so once mirrored the east side is the master's west side.
  foreach side {east south west north} {
    set margins($side) $margin
  }
  foreach {side width} $wider_halos {
    set margins($side) [expr {round($width * $dbu)}]
  }
  odb::dbBox_create $inst $margins(east) $margins(south) $margins(west) $margins(north)
  set box [$inst getBBox]
  puts [format "macro %-16s %-20s MY at (%.3f, %.3f) to (%.3f, %.3f)" $instance $master_name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  return $inst
}

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# PLACES
# The outline's own file places the memories with place_memory, from the core's width and height and
# the masters' sizes below.
lassign [master_size fakeregfile_64x64] - buffer_height
lassign [master_size fakeregfile_128x64] level_width level_height
lassign [master_size fakeram7_64x28] snap_width snap_height
lassign [master_size fakeram7_64x256] - scale_height

source $::env(MACRO_PLACES_TCL)
