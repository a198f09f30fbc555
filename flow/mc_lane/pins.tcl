proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# Blocks and residuals come from the north strip, all else faces the south strip.
set_io_pin_constraint -region top:* -pin_names [port_names {blk_* rsd_*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {clk rst_n fill_* miss_* pix_* scan_*}]

foreach bus {blk_data rsd_data fill_data miss_data pix_data} {
  set_io_pin_constraint -group -order -pin_names [port_names "$bus\[*\]"]
}
