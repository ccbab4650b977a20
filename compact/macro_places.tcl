# WEST EDGE
# Input memories sit flush with the west edge, one on each side of the centre line. Every memory gets a
# wider halo on its pin side (east, once mirrored): the global routes of the first trials overflowed
# at the pin fields, where the pin logic, the hold buffers and the wires into the pins met.
set pin_halo [list east 4.0]
place_memory u_orig_ram fakeregfile_64x64 0 [expr {$height / 2 + $halo}] $pin_halo
place_memory u_pred_ram fakeregfile_64x64 0 [expr {$height / 2 - $halo - $buffer_height}] $pin_halo

# WEST HALF
# The forward transforms fill the column between the input memories and the scale memories, and the
# channel between the two scale memories leads them into the middle band. Each of the 256 write-data
# bits runs from one scale memory's pins to the other's, 76 um apart, so their trunks gather along the
# pin edge, which gets 6 um of halo. The column is kept to 17 um, since the logic west of the south
# scale memory sends its wires over the memory on M6, the only horizontal layer above it.
set scale_x 29.5
set channel_halo $::env(SCALE_CHANNEL_HALO)
place_memory u_scale_fwd_ram fakeram7_64x256 $scale_x [expr {$height - $scale_height}] [list east 6.0 south $channel_halo]
place_memory u_scale_inv_ram fakeram7_64x256 $scale_x 0 [list east 6.0 north $channel_halo]

# EAST HALF
# The pairs stand 49 um east of the scale memories, which leaves the quantizer lanes and the register
# staging the middle band and the scale memories' pin edge its trunks, and the estimators and
# reconstruction 40 um east of the pairs.
set pair_x 114.0
set pair_east_x [expr {$pair_x + $level_width + $pair_spacing}]
place_memory u_level4_ram fakeregfile_128x64 $pair_x [expr {$height - $level_height}] $pin_halo
place_memory u_level8_ram fakeregfile_128x64 $pair_east_x [expr {$height - $level_height}] $pin_halo
place_memory u_recon4_ram fakeregfile_64x64 $pair_x 0 $pin_halo
place_memory u_recon8_ram fakeregfile_64x64 $pair_east_x 0 $pin_halo

# EAST EDGE
# Snapshot memories keep 17 um clear of the east edge for the context flops and output skid buffers,
# and stay outside the middle band.
set snap_x [expr {$width - 17.0 - $snap_width}]
place_memory u_snap4_ram fakeram7_64x28 $snap_x [expr {0.6 * $height + 2 * $halo}]
place_memory u_snap8_ram fakeram7_64x28 $snap_x [expr {0.4 * $height - 2 * $halo - $snap_height}]
