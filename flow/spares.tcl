# SPARE CELL GROUPS
# Groups of spare cells on a 100 um grid over the level's rows, for changes
# made in the metal layers alone (Ickworth-MC specification, Spare cells).
# Each group stands in two rows, one above the other, as fixed cells, and
# every input is tied through the group's own tie cells.
set spare_pitch 100.0
set spare_reach 25.0

# Kind, cell and the tie net of each input, row by row, west to east
set spare_rows {
  {
    {dff0 sg13g2_dfrbpq_1 {D lo0 CLK lo0 RESET_B hi0}}
    {inv0 sg13g2_inv_1 {A lo0}}
    {nand2 sg13g2_nand2_1 {A lo0 B lo0}}
    {tielo0 sg13g2_tielo {}}
    {and2 sg13g2_and2_1 {A lo0 B lo0}}
    {xor2 sg13g2_xor2_1 {A lo1 B lo1}}
    {tielo1 sg13g2_tielo {}}
    {a21oi sg13g2_a21oi_1 {A1 lo1 A2 lo1 B1 lo1}}
    {mux2 sg13g2_mux2_1 {A0 lo1 A1 lo1 S lo1}}
  }
  {
    {dff1 sg13g2_dfrbpq_1 {D lo2 CLK lo2 RESET_B hi0}}
    {inv1 sg13g2_inv_1 {A lo2}}
    {nor2 sg13g2_nor2_1 {A lo2 B lo2}}
    {tielo2 sg13g2_tielo {}}
    {or2 sg13g2_or2_1 {A lo2 B lo2}}
    {buf8 sg13g2_buf_8 {A lo2}}
    {tiehi0 sg13g2_tiehi {}}
    {o21ai sg13g2_o21ai_1 {A1 hi0 A2 hi0 B1 hi0}}
  }
}
set tie_pins {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FREE ROW PIECES
# Rows are already cut around macros, lanes and the keep-out. A piece is
# taken only outside every hard placement blockage and every fixed cell.
set row_pieces [dict create]
set row_height 0
set rows_x1 {}
set rows_y1 {}
set rows_x2 {}
set rows_y2 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  lappend rows_x1 [$box xMin]
  lappend rows_y1 [$box yMin]
  lappend rows_x2 [$box xMax]
  lappend rows_y2 [$box yMax]
}
set area_x1 [tcl::mathfunc::min {*}$rows_x1]
set area_y1 [tcl::mathfunc::min {*}$rows_y1]
set area_x2 [tcl::mathfunc::max {*}$rows_x2]
set area_y2 [tcl::mathfunc::max {*}$rows_y2]

set taken {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {taken x1 y1 x2 y2} {
  foreach box $taken {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 0 }
  }
  return 1
}

# A row piece at y that holds x1 to x2, on its own site grid
proc spare_piece {row_pieces y x1 x2} {
  if {![dict exists $row_pieces $y]} { return {} }
  foreach piece [dict get $row_pieces $y] {
    lassign $piece px1 px2 orient site origin
    set start [expr {$origin + int(ceil(($x1 - $origin) / double($site))) * $site}]
    if {$start >= $px1 && $start + ($x2 - $x1) <= $px2} { return [list $start $orient] }
  }
  return {}
}

# GROUP WIDTHS
set row_widths {}
foreach cells $spare_rows {
  set width 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} { error "spares: no cell [lindex $cell 1]" }
    incr width [$master getWidth]
  }
  lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# GRID
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]
set columns [expr {int(($area_x2 - $area_x1) / $pitch)}]
set grid_rows [expr {int(($area_y2 - $area_y1) / $pitch)}]
set margin_x [expr {(($area_x2 - $area_x1) - ($columns - 1) * $pitch) / 2}]
set margin_y [expr {(($area_y2 - $area_y1) - ($grid_rows - 1) * $pitch) / 2}]
set row_ys [lsort -integer [dict keys $row_pieces]]

set placed 0
set skipped {}
set spare_area 0
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set center_x [expr {$area_x1 + $margin_x + $column * $pitch}]
    set center_y [expr {$area_y1 + $margin_y + $grid_row * $pitch}]

    # Nearest pair of free row pieces, the lower row first
    set best {}
    foreach y $row_ys {
      set upper [expr {$y + $row_height}]
      if {![dict exists $row_pieces $upper]} continue
      set distance_y [expr {abs($upper - $center_y)}]
      if {$distance_y > $reach} continue
      for {set shift 0} {$shift <= $reach} {incr shift [expr {$reach / 25}]} {
        foreach sign {1 -1} {
          set x1 [expr {$center_x - $group_width / 2 + $sign * $shift}]
          set lower_piece [spare_piece $row_pieces $y $x1 [expr {$x1 + $group_width}]]
          set upper_piece [spare_piece $row_pieces $upper $x1 [expr {$x1 + $group_width}]]
          if {$lower_piece eq {} || $upper_piece eq {}} continue
          if {[lindex $lower_piece 0] != [lindex $upper_piece 0]} continue
          set x1 [lindex $lower_piece 0]
          if {![spare_free $taken $x1 $y [expr {$x1 + $group_width}] [expr {$upper + $row_height}]]} continue
          set cost [expr {$shift + $distance_y}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x1 $y [lindex $lower_piece 1] $upper [lindex $upper_piece 1]]
          }
        }
      }
    }
    if {$best eq {}} {
      lappend skipped "${column}_${grid_row}"
      continue
    }
    lassign $best cost x1 lower_y lower_orient upper_y upper_orient

    # Cells and tie nets
    set prefix spare_${column}_${grid_row}
    set nets [dict create]
    foreach tie {lo0 lo1 lo2 hi0} {
      dict set nets $tie [odb::dbNet_create $block ${prefix}_$tie]
    }
    foreach cells $spare_rows y [list $lower_y $upper_y] orient [list $lower_orient $upper_orient] {
      set x $x1
      foreach cell $cells {
        lassign $cell kind cell_name pins
        set master [$db findMaster $cell_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {[dict exists $tie_pins $cell_name]} {
          [$inst findITerm [dict get $tie_pins $cell_name]] connect [dict get $nets [string range $kind 3 end]]
        }
        foreach {pin tie} $pins {
          [$inst findITerm $pin] connect [dict get $nets $tie]
        }
        if {$cell_name ne "sg13g2_dfrbpq_1"} { $inst setDoNotTouch 1 }
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        incr x [$master getWidth]
      }
    }
    dict for {tie net} $nets { $net setDoNotTouch 1 }
    lappend taken [list $x1 $lower_y [expr {$x1 + $group_width}] [expr {$upper_y + $row_height}]]
    incr placed
  }
}
global_connect

puts [format "spares: %d groups on a %d x %d grid, %.2f um2, points left out: %s" $placed $columns $grid_rows \
  [expr {$spare_area / double($dbu * $dbu)}] [expr {$skipped eq {} ? "none" : $skipped}]]
if {$placed == 0} { error "spares: no group placed" }
