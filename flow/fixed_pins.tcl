set block [ord::get_db_block]
set table_file $::env(PIN_TABLE)

# READ TABLE
# Supply rows are drawn by the power grid scripts and checked after placement,
# so only signal rows are placed here.
set stream [open $table_file]
set lines [split [read $stream] "\n"]
close $stream

set problems {}
set rows [dict create]
set line_number 0
foreach line $lines {
  incr line_number
  if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 11} {
    lappend problems "$table_file:$line_number has [llength $fields] fields, not 11"
    continue
  }
  lassign $fields pin direction use layer x0 y0 x1 y1 x y orient
  if {$use in {POWER GROUND}} continue
  if {[dict exists $rows $pin]} {
    lappend problems "$table_file:$line_number gives the signal pin $pin a second shape"
    continue
  }
  dict set rows $pin [list $direction $layer $x0 $y0 $x1 $y1 $x $y $orient]
}

# MATCH PORTS
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] $bterm
  if {![dict exists $rows [$bterm getName]]} {
    lappend problems "port [$bterm getName] has no row in $table_file"
  }
}
dict for {pin row} $rows {
  if {![dict exists $ports $pin]} {
    lappend problems "$table_file names $pin, which is no port of [$block getName]"
  } elseif {[lindex $row 0] ne [[dict get $ports $pin] getIoType]} {
    lappend problems "$pin is [lindex $row 0] in $table_file and [[dict get $ports $pin] getIoType] in the netlist"
  } elseif {[lindex $row end] ne "N"} {
    lappend problems "$pin has the orientation [lindex $row end] in $table_file, and pins are placed in N"
  }
}
if {[llength $problems] > 0} {
  foreach problem $problems { puts "pins: $problem" }
  error "pins: [llength $problems] ports and rows of $table_file do not match"
}

# PLACE PINS
# place_pin leaves each pin FIRM, which the placers keep and the DEF writes
# as FIXED. The layout tool refuses FIXED on a pin.
dict for {pin row} $rows {
  lassign $row direction layer x0 y0 x1 y1 x y
  place_pin -pin_name $pin -layer $layer \
    -location [list [expr {$x + ($x0 + $x1) / 2.0}] [expr {$y + ($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "pins: [dict size $rows] pins placed from $table_file"
