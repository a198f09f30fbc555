source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# The macro placer leaves soft blockages over the halos and over every strip
# that a macro's halo bounds against the die's edge, which took rows of the
# south strip beside the PLL region. The rows are cut around the macros
# already, so the soft blockages go.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}
