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
