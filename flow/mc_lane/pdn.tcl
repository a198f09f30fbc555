# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under TopMetal1 straps. The straps are the lane's supply pins,
# which the top joins from TopMetal2. Each strap drops a via stack to every
# rail through the signal layers, and those stacks took a fifth of the
# vertical tracks beside the caches, so the pairs stand 100 um apart and each
# via of a stack has two columns of cuts.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# CACHES
# The caches stand turned, so their Metal4 supply pins run across the lane and
# the TopMetal1 straps cross them. Each cache has a VSS strap at each end and a
# VDD strap over its array supply. Its periphery supply reaches the grid
# through the four VDD! pins that run its whole width, since a VDD strap over
# the periphery pins took the top's global routing over its limit.
define_pdn_grid -name caches -macro -cells {RM_IHPSG13_1P_256x32.*} -voltage_domains CORE -halo 2.0
add_pdn_connect -grid caches -layers {Metal4 TopMetal1}
