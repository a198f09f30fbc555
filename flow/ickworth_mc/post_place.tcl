# PORT BUFFERS
# Global placement leaves port buffers over the lanes, and legalizing would
# take them to the nearest rows, far from the port. Each port's buffer goes
# to its port instead, and legalizing finds it a row there.
set block [ord::get_db_block]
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
puts "placement: $moved port buffers moved to their ports"

# The chains were stitched by the rough placement. They are stitched again
# on the cells' places now.
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# Spare cells, after the last stitch so that no spare flop joins a chain
source $::env(PROJECT_DIR)/flow/spares.tcl
