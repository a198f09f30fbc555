set channel 40.0   ;# between the caches: the far cache's ties and its wires

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set row_height 3.78
set site_width 0.48
set halo 10.0

proc on_grid {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

set caches {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]]} {
    dict set caches [$inst getName] $inst
  }
}
set far [lsearch -inline -glob [dict keys $caches] u_cache_bg*]
set near [lsearch -inline -glob [dict keys $caches] u_cache_ref*]
if {$far eq "" || $near eq ""} {
  error "macros.tcl: expected u_cache_ref and u_cache_bg macros, found [dict keys $caches]"
}

set master [[dict get $caches $far] getMaster]
set cache_width [expr {[$master getWidth] / double($dbu)}]
set cache_height [expr {[$master getHeight] / double($dbu)}]

# CACHES
# Both against the north edge, centred, pins facing south, so that the units
# lie between them and the lane's south pins.
set x [on_grid [expr {$core_x + ($core_width - $cache_width) / 2}] $core_x $site_width]
set far_y [on_grid [expr {$core_top - $cache_height}] $core_y $row_height]
set near_y [on_grid [expr {$far_y - $channel - $cache_height}] $core_y $row_height]

place_macro -macro_name $far -location [list $x $far_y] -orientation R0 -exact
place_macro -macro_name $near -location [list $x $near_y] -orientation R0 -exact

# CHANNEL
# The far cache's tie cells stand between the caches, at its pins, and no
# other cell does, so its tie nets stay out of the columns.
set region [odb::dbRegion_create $block far_cache_ties]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round(($near_y + $cache_height + $halo) * $dbu)}] \
  [expr {round(($x + $cache_width) * $dbu)}] [expr {round(($far_y - $halo) * $dbu)}]
set group [odb::dbGroup_create $region far_cache_ties]
set unit [lindex [split $far .] 0]
set ties 0
foreach inst [$block getInsts] {
  if {[string match $unit.* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $group addInst $inst
    incr ties
  }
}
if {$ties == 0} { error "macros.tcl: no tie cells found in $unit" }
puts "macros.tcl: $ties tie cells of $unit between the caches"

# CORRIDORS
# Beside the caches a corridor of 30 um on each side carries the far cache's
# nets past the near one and takes no cells. Cells in it drew further nets
# across the near cache's level, and global routing overflowed where the
# columns open into the logic, at the near cache's lower corners. The rest
# of each column keeps its rows for buffers and logic.
set corridor 30.0
set corridor_bottom [expr {round(($near_y - $halo) * $dbu)}]
set west_outer [expr {round(($x - $halo - $corridor) * $dbu)}]
set west_inner [expr {round(($x - $halo) * $dbu)}]
set east_inner [expr {round(($x + $cache_width + $halo) * $dbu)}]
set east_outer [expr {round(($x + $cache_width + $halo + $corridor) * $dbu)}]
odb::dbBlockage_create $block $west_outer $corridor_bottom $west_inner [$core yMax]
odb::dbBlockage_create $block $east_inner $corridor_bottom $east_outer [$core yMax]
