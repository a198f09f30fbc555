set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set site_width 0.48

proc on_grid {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

set caches {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]]} {
    dict set caches [$inst getName] $inst
  }
}
set west [lsearch -inline -glob [dict keys $caches] u_cache_ref*]
set east [lsearch -inline -glob [dict keys $caches] u_cache_bg*]
if {$west eq "" || $east eq ""} {
  error "macros.tcl: expected u_cache_ref and u_cache_bg macros, found [dict keys $caches]"
}

# Turned, a cache is as wide as its LEF is tall.
set master [[dict get $caches $west] getMaster]
set cache_width [expr {[$master getHeight] / double($dbu)}]
set cache_height [expr {[$master getWidth] / double($dbu)}]

# CACHES
# One against each side edge at the north end, turned so that the pin edges
# face each other across the lane. Neither cache's nets pass the other, and
# the tag store and read pipe lie between the pin edges. The east cache is the
# west one mirrored, so that each data bit's pins stand at the same height on
# both and the lockstep reads meet the subtractor from equal distances.
set y [on_grid [expr {$core_top - $cache_height}] $core_y $row_height]
set east_x [on_grid [expr {$core_right - $cache_width}] $core_x $site_width]

place_macro -macro_name $west -location [list $core_x $y] -orientation R90 -exact
place_macro -macro_name $east -location [list $east_x $y] -orientation MXR90 -exact
