set south_band 60.0   ;# fill buffers and output registers along the south pins
set shared_band 80.0  ;# tag store and read pipe between the caches' pin edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set row_height 3.78
set site_width 0.48

proc on_grid {value origin pitch} {
  expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

set caches {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]]} {
    dict set caches [$inst getName] $inst
  }
}
set lower [lsearch -inline -glob [dict keys $caches] u_cache_ref*]
set upper [lsearch -inline -glob [dict keys $caches] u_cache_bg*]
if {$lower eq "" || $upper eq ""} {
  error "macros.tcl: expected u_cache_ref and u_cache_bg macros, found [dict keys $caches]"
}

set master [[dict get $caches $lower] getMaster]
set cache_width [expr {[$master getWidth] / double($dbu)}]
set cache_height [expr {[$master getHeight] / double($dbu)}]

# CACHES
# Stacked in the lower half and centred across the lane. The reference cache
# is flipped so that its pins face up into the shared band, where the
# background cache's pins face down.
set x [on_grid [expr {$core_x + ($core_width - $cache_width) / 2}] $core_x $site_width]
set lower_y [on_grid [expr {$core_y + $south_band}] $core_y $row_height]
set upper_y [on_grid [expr {$lower_y + $cache_height + $shared_band}] $core_y $row_height]

place_macro -macro_name $lower -location [list $x $lower_y] -orientation MX -exact
place_macro -macro_name $upper -location [list $x $upper_y] -orientation R0 -exact
