# The strip regions have placed every cell in its strip. Later steps add
# buffers of no region, so the regions go.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# PORT BUFFERS
# The ports are buffered after the strips were set, so their buffers have no
# region, and global placement left many of them over the lanes. Legalizing
# took those to the nearest rows, often in the far strip, and 170 port paths
# then climbed a channel and came back. Each port's buffer goes to its port
# instead, and legalizing finds it a row there.
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![regexp {^sg13g2_buf_\d+$} [$master getName]]} continue
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$die xMin]), [$die xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yCenter], [$die yMin]), [$die yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "strips: $moved port buffers moved to their ports"

# The chains were stitched by the rough placement before the regions held
# the cells in their strips. Stitched again by the cells' places now, a chain
# crosses between the strips only where its stripe turns.
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
