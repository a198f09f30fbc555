# The strip regions have placed every cell in its strip. Later steps add
# buffers of no region, so the regions go.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# The chains were stitched by the rough placement before the regions held
# the cells in their strips. Stitched again by the cells' places now, a chain
# crosses between the strips only where its stripe turns.
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
