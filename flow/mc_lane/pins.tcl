proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# Every pin faces the top's strip on the south edge. Blocks, fills and misses
# take the west part: in lane 3 the east part stands over the PLL keep-out,
# where the band between keep-out and lane is the top's narrowest, and these
# three buses are the widest.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set split 380.0
set_io_pin_constraint -region bottom:0-$split -pin_names [port_names {blk_* fill_* miss_*}]
set_io_pin_constraint -region bottom:[expr {$split + 5}]-$width -pin_names [port_names {clk rst_n rsd_* pix_* scan_*}]

foreach bus {blk_data rsd_data fill_data miss_data pix_data} {
  set_io_pin_constraint -group -order -pin_names [port_names "$bus\[*\]"]
}
