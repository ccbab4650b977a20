# MIDDLE BAND DENSITY
# The transpose buffers, the lanes and the level memories meet in the middle band, so placement keeps
# its density lower there. The screen stays until the timing-driven placement ends.
set block [ord::get_db_block]
set screens 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    incr screens
  }
}
if {$screens == 0} {
  set core [$block getCoreArea]
  foreach {west south east north} $::env(CENTRE_BAND) {
    set band [odb::dbBlockage_create $block \
      [expr {[$core xMin] + round($west * [$core dx])}] [expr {[$core yMin] + round($south * [$core dy])}] \
      [expr {[$core xMin] + round($east * [$core dx])}] [expr {[$core yMin] + round($north * [$core dy])}]]
    $band setMaxDensity $::env(CENTRE_MAX_DENSITY)
  }
}
