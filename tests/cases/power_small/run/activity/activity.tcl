set "::so::activity(u_win_walk.step_reg\$_DFFE_PN0P_.CLK)" {2e+08 0.5}
set "::so::activity(u_win_walk.step_reg\$_DFFE_PN0P_.Q)" {1e+06 0.5}
