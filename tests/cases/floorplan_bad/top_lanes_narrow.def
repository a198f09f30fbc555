VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ickworth_mc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2653920 1761480 ) ;
ROW ROW_0 CoreSite 1560000 150000 N DO 529 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1560000 153780 FS DO 529 BY 1 STEP 480 0 ;
COMPONENTS 25 ;
    - u_lane0 mc_lane + FIXED ( 9600 343980 ) N ;
    - u_lane1 mc_lane + FIXED ( 678240 343980 ) N ;
    - u_lane2 mc_lane + FIXED ( 1346880 343980 ) N ;
    - u_lane3 mc_lane + FIXED ( 2015520 343980 ) N ;
    - u_wcb_dec.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 120000 0 ) FS ;
    - u_wcb_bg.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 842880 0 ) FS ;
    - u_mv_pred.u_row_store.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1565760 0 ) FS ;
    - u_pll mc_pll + FIXED ( 2443920 30000 ) N ;
    - u_axi_rd.q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 1560000 150000 ) N ;
    - u_axi_rd.q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 1576800 150000 ) N ;
    - u_axi_rd.q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 1593600 150000 ) N ;
    - u_axi_rd.q\[3\] sg13g2_sdfrbpq_1 + PLACED ( 1610400 150000 ) N ;
    - u_axi_rd.q\[4\] sg13g2_sdfrbpq_1 + PLACED ( 1627200 150000 ) N ;
    - u_axi_rd.q\[5\] sg13g2_sdfrbpq_1 + PLACED ( 1644000 150000 ) N ;
    - u_axi_rd.q\[6\] sg13g2_sdfrbpq_1 + PLACED ( 1660800 150000 ) N ;
    - u_axi_rd.q\[7\] sg13g2_sdfrbpq_1 + PLACED ( 1677600 150000 ) N ;
    - u_axi_rd.q\[8\] sg13g2_sdfrbpq_1 + PLACED ( 1560000 153780 ) N ;
    - u_axi_rd.q\[9\] sg13g2_sdfrbpq_1 + PLACED ( 1576800 153780 ) N ;
    - u_axi_rd.q\[10\] sg13g2_sdfrbpq_1 + PLACED ( 1593600 153780 ) N ;
    - u_axi_rd.q\[11\] sg13g2_sdfrbpq_1 + PLACED ( 1610400 153780 ) N ;
    - u_axi_rd.q\[12\] sg13g2_sdfrbpq_1 + PLACED ( 1627200 153780 ) N ;
    - u_axi_rd.q\[13\] sg13g2_sdfrbpq_1 + PLACED ( 1644000 153780 ) N ;
    - u_axi_rd.q\[14\] sg13g2_sdfrbpq_1 + PLACED ( 1660800 153780 ) N ;
    - u_axi_rd.q\[15\] sg13g2_sdfrbpq_1 + PLACED ( 1677600 153780 ) N ;
    - u_scan_lockup sg13g2_dlhq_1 + PLACED ( 1694400 150000 ) N ;
END COMPONENTS
PINS 55 ;
    - syn_valid + NET syn_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1980000 1761120 ) N ;
    - syn_data[0] + NET syn_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1982000 1761120 ) N ;
    - syn_ready + NET syn_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1986000 1761120 ) N ;
    - res_valid + NET res_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1310000 1761120 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1312000 1761120 ) N ;
    - res_ready + NET res_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1316000 1761120 ) N ;
    - axr_arready + NET axr_arready + DIRECTION INPUT + USE SIGNAL + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 20000 ) N ;
    - axr_rdata[0] + NET axr_rdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 22000 ) N ;
    - axw_awready + NET axw_awready + DIRECTION INPUT + USE SIGNAL + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 24000 ) N ;
    - axw_bresp[0] + NET axw_bresp[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 26000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 28000 ) N ;
    - axr_arvalid + NET axr_arvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 40000 ) N ;
    - axw_awvalid + NET axw_awvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 42000 ) N ;
    - clk_out + NET clk_out + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 44000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 60000 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 62000 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal5 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 64000 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 68000 ) N ;
    - ref_clk + NET ref_clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2368920 360 ) N ;
    - VDDA + NET VDDA + SPECIAL + DIRECTION INOUT + USE POWER + LAYER TopMetal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2342320 360 ) N ;
    - VSSA + NET VSSA + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER TopMetal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 2362320 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 10000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 12000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 14000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 16000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 18000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 20000 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 22000 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 24000 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 26000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 28000 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 30000 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 32000 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 34000 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 36000 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 38000 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 40000 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 42000 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 44000 360 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 46000 360 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 48000 360 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 50000 360 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 52000 360 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 54000 360 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 56000 360 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 58000 360 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 60000 360 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 62000 360 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 64000 360 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 66000 360 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 68000 360 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 70000 360 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 72000 360 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 74000 360 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 76000 360 ) N ;
END PINS
BLOCKAGES 7 ;
    - PLACEMENT RECT ( 2413920 0 ) ( 2653920 210000 ) ;
    - LAYER Metal1 RECT ( 2413920 0 ) ( 2653920 210000 ) ;
    - LAYER Metal2 RECT ( 2413920 0 ) ( 2653920 65750 ) RECT ( 2413920 86250 ) ( 2653920 210000 ) RECT ( 2448920 65750 ) ( 2653920 86250 ) ;
    - LAYER Metal3 RECT ( 2413920 0 ) ( 2653920 65750 ) RECT ( 2413920 86250 ) ( 2653920 210000 ) RECT ( 2448920 65750 ) ( 2653920 86250 ) ;
    - LAYER Metal4 RECT ( 2413920 0 ) ( 2653920 210000 ) ;
    - LAYER Metal5 RECT ( 2413920 0 ) ( 2653920 210000 ) ;
    - LAYER TopMetal1 RECT ( 2413920 0 ) ( 2653920 210000 ) ;
END BLOCKAGES
NETS 70 ;
    - syn_valid ( PIN syn_valid ) ;
    - syn_data[0] ( PIN syn_data[0] ) ;
    - syn_ready ( PIN syn_ready ) ;
    - res_valid ( PIN res_valid ) ;
    - res_data[0] ( PIN res_data[0] ) ;
    - res_ready ( PIN res_ready ) ;
    - axr_arready ( PIN axr_arready ) ;
    - axr_rdata[0] ( PIN axr_rdata[0] ) ;
    - axw_awready ( PIN axw_awready ) ;
    - axw_bresp[0] ( PIN axw_bresp[0] ) ;
    - core_rst_n ( PIN core_rst_n ) ;
    - axr_arvalid ( PIN axr_arvalid ) ;
    - axw_awvalid ( PIN axw_awvalid ) ;
    - clk_out ( PIN clk_out ) ;
    - ring_clk ( PIN ring_clk ) ;
    - ring_rst_n ( PIN ring_rst_n ) ;
    - ring_in_valid ( PIN ring_in_valid ) ;
    - ring_out_valid ( PIN ring_out_valid ) ;
    - ref_clk ( PIN ref_clk ) ;
    - test_mode ( PIN test_mode ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_axi_rd.q\[0\] SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_lane0 scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_axi_rd.q\[1\] SCD ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_lane0 scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_axi_rd.q\[2\] SCD ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_lane0 scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_axi_rd.q\[3\] SCD ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_lane0 scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_axi_rd.q\[4\] SCD ) ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_lane1 scan_out[0] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_axi_rd.q\[5\] SCD ) ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_lane1 scan_out[1] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_axi_rd.q\[6\] SCD ) ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_lane1 scan_out[2] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_axi_rd.q\[7\] SCD ) ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_lane1 scan_out[3] ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_axi_rd.q\[8\] SCD ) ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_lane2 scan_out[0] ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_axi_rd.q\[9\] SCD ) ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_lane2 scan_out[1] ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_axi_rd.q\[10\] SCD ) ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_lane2 scan_out[2] ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_axi_rd.q\[11\] SCD ) ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_lane2 scan_out[3] ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_axi_rd.q\[12\] SCD ) ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_lane3 scan_out[0] ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_axi_rd.q\[13\] SCD ) ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_lane3 scan_out[1] ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_axi_rd.q\[14\] SCD ) ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_lane3 scan_out[2] ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_axi_rd.q\[15\] SCD ) ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_lane3 scan_out[3] ) ;
    - scan_head_0 ( u_axi_rd.q\[0\] Q ) ( u_scan_lockup D ) ;
    - scan_segment_0 ( u_scan_lockup Q ) ( u_lane0 scan_in[0] ) ;
    - scan_segment_1 ( u_axi_rd.q\[1\] Q ) ( u_lane0 scan_in[1] ) ;
    - scan_segment_2 ( u_axi_rd.q\[2\] Q ) ( u_lane0 scan_in[2] ) ;
    - scan_segment_3 ( u_axi_rd.q\[3\] Q ) ( u_lane0 scan_in[3] ) ;
    - scan_segment_4 ( u_axi_rd.q\[4\] Q ) ( u_lane1 scan_in[0] ) ;
    - scan_segment_5 ( u_axi_rd.q\[5\] Q ) ( u_lane1 scan_in[1] ) ;
    - scan_segment_6 ( u_axi_rd.q\[6\] Q ) ( u_lane1 scan_in[2] ) ;
    - scan_segment_7 ( u_axi_rd.q\[7\] Q ) ( u_lane1 scan_in[3] ) ;
    - scan_segment_8 ( u_axi_rd.q\[8\] Q ) ( u_lane2 scan_in[0] ) ;
    - scan_segment_9 ( u_axi_rd.q\[9\] Q ) ( u_lane2 scan_in[1] ) ;
    - scan_segment_10 ( u_axi_rd.q\[10\] Q ) ( u_lane2 scan_in[2] ) ;
    - scan_segment_11 ( u_axi_rd.q\[11\] Q ) ( u_lane2 scan_in[3] ) ;
    - scan_segment_12 ( u_axi_rd.q\[12\] Q ) ( u_lane3 scan_in[0] ) ;
    - scan_segment_13 ( u_axi_rd.q\[13\] Q ) ( u_lane3 scan_in[1] ) ;
    - scan_segment_14 ( u_axi_rd.q\[14\] Q ) ( u_lane3 scan_in[2] ) ;
    - scan_segment_15 ( u_axi_rd.q\[15\] Q ) ( u_lane3 scan_in[3] ) ;
END NETS
END DESIGN
