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
  set band [odb::dbBlockage_create $block \
    [expr {[$core xMin] + round(0.2 * [$core dx])}] [expr {[$core yMin] + round(0.4 * [$core dy])}] \
    [expr {[$core xMin] + round(0.9 * [$core dx])}] [expr {[$core yMin] + round(0.6 * [$core dy])}]]
  $band setMaxDensity $::env(CENTRE_MAX_DENSITY)
}
