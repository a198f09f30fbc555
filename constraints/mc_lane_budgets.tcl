# LANE PORT BUDGETS
# Delays outside the lane in ns, counted from the lane's mean register clock
# arrival. The lane's constraints set them, the top's flow closes to them
# through the lane's budget views, and the top's budget check holds the
# routed top to them.
namespace eval lane_budget {
  variable interfaces {blk blk_data rsd rsd_data fill fill_data fill_credit miss miss_data pix pix_data
    rst_n scan_en scan_in scan_out}

  # BLOCKS AND RESIDUALS
  variable blk {
    input {max 4.6 min 0.0 ports {blk_valid}}
    output {max 6.4 min 0.0 ports {blk_ready}}
  }
  variable blk_data {
    input {max 5.8 min 0.0 ports {blk_data[*]}}
  }
  variable rsd {
    input {max 3.1 min 0.0 ports {rsd_valid}}
    output {max 6.0 min 0.0 ports {rsd_ready}}
  }
  variable rsd_data {
    input {max 4.6 min 0.0 ports {rsd_data[*]}}
  }

  # FILLS
  variable fill {
    input {max 4.8 min 0.0 ports {fill_valid fill_pic fill_beat fill_entry[*]}}
  }
  variable fill_data {
    input {max 5.8 min 0.0 ports {fill_data[*]}}
  }
  variable fill_credit {
    output {max 3.6 min 0.0 ports {fill_credit[*]}}
  }

  # MISSES AND PIXELS
  variable miss {
    input {max 3.3 min 0.0 ports {miss_ready}}
    output {max 5.9 min 0.0 ports {miss_valid}}
  }
  variable miss_data {
    output {max 4.1 min 0.0 ports {miss_data[*]}}
  }
  variable pix {
    input {max 4.8 min 0.0 ports {pix_ready}}
    output {max 4.9 min 0.0 ports {pix_valid}}
  }
  variable pix_data {
    output {max 3.6 min 0.0 ports {pix_data[*]}}
  }

  # RESET AND SCAN
  # The top holds scan_en constant in both modes, so its budget is the lane's
  # own, for the flow's mode in which it switches.
  variable rst_n {
    input {max 3.8 min 0.0 ports {rst_n}}
  }
  variable scan_en {
    input {max 3.0 min 0.0 ports {scan_en}}
  }
  variable scan_in {
    input {max 2.3 min 0.0 ports {scan_in[*]}}
  }
  variable scan_out {
    output {max 5.9 min 0.0 ports {scan_out[*]}}
  }
}
