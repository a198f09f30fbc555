# LANE PORT BUDGETS
# The lane's table with the block descriptor inputs held to 4.0 ns, tighter
# than the 4.348 ns that figures_func_slow.txt gives blk_data[0].
namespace eval lane_budget {
  variable interfaces {blk rsd fill fill_credit miss pix rst_n scan_en scan_in scan_out}

  # BLOCKS AND RESIDUALS
  variable blk {
    input {max 4.0 min 0.0 ports {blk_valid blk_data[*]}}
    output {max 4.5 min 0.0 ports {blk_ready}}
  }
  variable rsd {
    input {max 4.5 min 0.0 ports {rsd_valid rsd_data[*]}}
    output {max 4.5 min 0.0 ports {rsd_ready}}
  }

  # FILLS, MISSES AND PIXELS
  variable fill {
    input {max 4.5 min 0.0 ports {fill_valid fill_pic fill_beat fill_entry[*] fill_data[*]}}
  }
  variable fill_credit {
    output {max 4.5 min 0.0 ports {fill_credit[*]}}
  }
  variable miss {
    input {max 4.5 min 0.0 ports {miss_ready}}
    output {max 4.5 min 0.0 ports {miss_valid miss_data[*]}}
  }
  variable pix {
    input {max 4.5 min 0.0 ports {pix_ready}}
    output {max 4.5 min 0.0 ports {pix_valid pix_data[*]}}
  }

  # RESET AND SCAN
  # Reset and scan enable reach every flop of the lane, so the lane keeps most
  # of the cycle for their trees.
  variable rst_n {
    input {max 3.0 min 0.0 ports {rst_n}}
  }
  variable scan_en {
    input {max 3.0 min 0.0 ports {scan_en}}
  }
  variable scan_in {
    input {max 4.5 min 0.0 ports {scan_in[*]}}
  }
  variable scan_out {
    output {max 4.5 min 0.0 ports {scan_out[*]}}
  }
}
