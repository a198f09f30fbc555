# RAIL FEEDS
# pdngen drops a via stack from each TopMetal1 strap to every rail that it
# crosses, and each stack takes Metal3 and Metal5 tracks from the strip's
# buses. Every rail keeps its via to Metal2 here, a Metal2 strap as wide as
# those vias joins them up each column, and only the rails in one band of
# every eight rail pairs keep the rest of their stacks. The band is the same
# for both nets, so that their stacks share gcells. A placement blockage
# keeps cells from under the Metal2 strap, where they would lose their pin
# access.
set feed_rails 8
set column_gap 10.0   ;# um, a longer run without rails ends a column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getBBox] dy]}]
set feed_pitch [expr {$feed_rails * $rail_pitch}]
set columns 0
set removed 0

foreach name {VDD VSS} {
  # Rail vias, and the upper parts of the stacks by their centre
  set rail_vias {}
  set upper [dict create]
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] in {Metal3 Metal4 Metal5}} { dict lappend upper "$x $y" $box }
        continue
      }
      if {[$box getBlockVia] eq "NULL"} continue
      set bottom [[[$box getBlockVia] getBottomLayer] getName]
      if {$bottom eq "Metal1"} {
        lappend rail_vias [list $x $y $box $wire]
      } elseif {$bottom in {Metal2 Metal3 Metal4 Metal5}} {
        dict lappend upper "$x $y" $box
      }
    }
  }

  # Columns of rail vias, cut where the rows stop
  set by_column [dict create]
  foreach via [lsort -integer -index 1 $rail_vias] {
    dict lappend by_column [lindex $via 0] $via
  }
  dict for {x vias} $by_column {
    set runs {}
    set run {}
    foreach via $vias {
      if {[llength $run] && [lindex $via 1] - [lindex $run end 1] > $column_gap * $dbu} {
        lappend runs $run
        set run {}
      }
      lappend run $via
    }
    lappend runs $run

    foreach run $runs {
      incr columns
      set kept [lmap via $run { expr {[lindex $via 1] % $feed_pitch < $rail_pitch} }]
      if {[lsearch $kept 1] < 0} { lset kept [expr {([llength $run] - 1) / 2}] 1 }
      foreach via $run keep $kept {
        if {$keep} continue
        lassign $via x y
        if {![dict exists $upper "$x $y"]} continue
        foreach stack_box [dict get $upper "$x $y"] {
          odb::dbSBox_destroy $stack_box
          incr removed
        }
      }
      if {[llength $run] < 2} continue

      lassign [lindex $run 0] x y1 box wire
      set y2 [lindex $run end 1]
      odb::dbSBox_create $wire $metal2 [$box xMin] $y1 [$box xMax] $y2 STRIPE
      odb::dbBlockage_create $block [$box xMin] $y1 [$box xMax] $y2
    }
  }
}
puts "grid: $columns rail columns joined on Metal2, $removed stack shapes removed, stacks kept every $feed_rails rail pairs"
