# With every pin placed from the table, the stock step skips its placement
# without pins, on which the scan chains are stitched. It runs here instead,
# with the stock step's arguments. The placed pins draw the cells too, so the
# chains are stitched on a placement that sees the ports.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
