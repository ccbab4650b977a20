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

proc place_memory {instance master_name x y} {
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
  odb::dbBox_create $inst $margin $margin $margin $margin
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

lassign [master_size fakeregfile_64x64] - buffer_height
lassign [master_size fakeregfile_128x64] level_width level_height
lassign [master_size fakeram7_64x28] snap_width snap_height
lassign [master_size fakeram7_64x256] - scale_height

# WEST STRIP
# Input memories sit flush with the west edge, one on each side of the centre line.
place_memory u_orig_ram fakeregfile_64x64 0 [expr {$height / 2 + $halo}]
place_memory u_pred_ram fakeregfile_64x64 0 [expr {$height / 2 - $halo - $buffer_height}]

# CENTRE WEST
set scale_x [expr {0.2 * $width}]
place_memory u_scale_fwd_ram fakeram7_64x256 $scale_x [expr {$height - $scale_height}]
place_memory u_scale_inv_ram fakeram7_64x256 $scale_x 0

# CENTRE EAST
# The west memory of each pair faces its pins into the gap, so the gap holds
# its pin logic and hold buffers.
set pair_x [expr {0.6 * $width}]
set pair_east_x [expr {$pair_x + $level_width + $pair_spacing}]
place_memory u_level4_ram fakeregfile_128x64 $pair_x [expr {$height - $level_height}]
place_memory u_level8_ram fakeregfile_128x64 $pair_east_x [expr {$height - $level_height}]
place_memory u_recon4_ram fakeregfile_64x64 $pair_x 0
place_memory u_recon8_ram fakeregfile_64x64 $pair_east_x 0

# EAST
# Snapshot memories keep 0.1 of the width clear at the east edge for the
# output skid buffers and context flops, and stay outside the middle band.
set snap_x [expr {0.9 * $width - $snap_width}]
place_memory u_snap4_ram fakeram7_64x28 $snap_x [expr {0.6 * $height + 2 * $halo}]
place_memory u_snap8_ram fakeram7_64x28 $snap_x [expr {0.4 * $height - 2 * $halo - $snap_height}]
