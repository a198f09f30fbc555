source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# The macro placer leaves soft blockages over the halos and over every strip
# that a macro's halo bounds against the die's edge, which took rows of the
# south strip beside the PLL region. The rows are cut around the macros
# already, so the soft blockages go.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# JUNCTION MOUTH
# The gap between the write buffers and the rows just above it are held to
# 30% density. Cells packed into the gap take the vertical tracks that the
# gap's own wires need to leave it, and global routing overflowed in its mouth.
set mouth_height 50.0   ;# um above the buffers
set dbu [$block getDbUnitsPerMicron]
set decoded [[$block findInst u_wcb_dec.u_ram.u_macro] getBBox]
set background [[$block findInst u_wcb_bg.u_ram.u_macro] getBBox]
create_blockage -max_density 30 -region [list [expr {[$decoded xMax] / double($dbu)}] [expr {[$decoded yMin] / double($dbu)}] \
  [expr {[$background xMin] / double($dbu)}] [expr {max([$decoded yMax], [$background yMax]) / double($dbu) + $mouth_height}]]
