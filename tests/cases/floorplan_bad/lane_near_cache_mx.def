VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 628800 1417500 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 372 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 372 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 960 1409940 N DO 135 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 563040 1409940 N DO 135 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 65760 1409940 N DO 63 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 532800 1409940 N DO 63 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 106080 1262520 FS DO 868 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 106080 1266300 N DO 868 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 106080 1270080 FS DO 868 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 106080 1273860 N DO 868 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 106080 1277640 FS DO 868 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 65760 1209600 FS DO 63 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 65760 1213380 N DO 63 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 532800 1209600 FS DO 63 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 532800 1213380 N DO 63 BY 1 STEP 480 0 ;
REGIONS 1 ;
    - far_cache_ties ( 106080 1259000 ) ( 522720 1282760 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 57 ;
    - u_cache_ref.u_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 106080 1130220 ) FS ;
    - u_cache_bg.u_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 106080 1292760 ) N ;
    - u_tag_store.entry_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 960 3780 ) N ;
    - u_tag_store.entry_q\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 17760 3780 ) N ;
    - u_tag_store.entry_q\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 34560 3780 ) N ;
    - u_tag_store.entry_q\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 51360 3780 ) N ;
    - u_tag_store.entry_q\[4\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 68160 3780 ) N ;
    - u_tag_store.entry_q\[5\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 84960 3780 ) N ;
    - u_tag_store.entry_q\[6\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 960 7560 ) N ;
    - u_tag_store.entry_q\[7\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 17760 7560 ) N ;
    - u_tag_store.entry_q\[8\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 34560 7560 ) N ;
    - u_tag_store.entry_q\[9\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 51360 7560 ) N ;
    - u_tag_store.entry_q\[10\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 68160 7560 ) N ;
    - u_tag_store.entry_q\[11\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 84960 7560 ) N ;
    - u_scan_buffer sg13g2_buf_1 + PLACED ( 101760 3780 ) N ;
    - u_blk_queue.nand_0_0 sg13g2_nand2_1 + PLACED ( 960 1409940 ) N ;
    - u_blk_queue.nand_0_1 sg13g2_nand2_1 + PLACED ( 2880 1409940 ) N ;
    - u_blk_queue.nand_0_2 sg13g2_nand2_1 + PLACED ( 4800 1409940 ) N ;
    - u_blk_queue.nand_0_3 sg13g2_nand2_1 + PLACED ( 6720 1409940 ) N ;
    - u_blk_queue.nand_0_4 sg13g2_nand2_1 + PLACED ( 8640 1409940 ) N ;
    - u_blk_queue.nand_0_5 sg13g2_nand2_1 + PLACED ( 10560 1409940 ) N ;
    - u_blk_queue.nand_0_6 sg13g2_nand2_1 + PLACED ( 12480 1409940 ) N ;
    - u_blk_queue.nand_0_7 sg13g2_nand2_1 + PLACED ( 14400 1409940 ) N ;
    - u_blk_queue.nand_0_8 sg13g2_nand2_1 + PLACED ( 16320 1409940 ) N ;
    - u_blk_queue.nand_0_9 sg13g2_nand2_1 + PLACED ( 18240 1409940 ) N ;
    - u_blk_queue.nand_0_10 sg13g2_nand2_1 + PLACED ( 20160 1409940 ) N ;
    - u_blk_queue.nand_0_11 sg13g2_nand2_1 + PLACED ( 22080 1409940 ) N ;
    - u_blk_queue.nand_0_12 sg13g2_nand2_1 + PLACED ( 24000 1409940 ) N ;
    - u_blk_queue.nand_0_13 sg13g2_nand2_1 + PLACED ( 25920 1409940 ) N ;
    - u_blk_queue.nand_0_14 sg13g2_nand2_1 + PLACED ( 27840 1409940 ) N ;
    - u_blk_queue.nand_0_15 sg13g2_nand2_1 + PLACED ( 29760 1409940 ) N ;
    - u_blk_queue.nand_0_16 sg13g2_nand2_1 + PLACED ( 31680 1409940 ) N ;
    - u_blk_queue.nand_0_17 sg13g2_nand2_1 + PLACED ( 33600 1409940 ) N ;
    - u_blk_queue.nand_0_18 sg13g2_nand2_1 + PLACED ( 35520 1409940 ) N ;
    - u_blk_queue.nand_1_0 sg13g2_nand2_1 + PLACED ( 563040 1409940 ) N ;
    - u_blk_queue.nand_1_1 sg13g2_nand2_1 + PLACED ( 564960 1409940 ) N ;
    - u_blk_queue.nand_1_2 sg13g2_nand2_1 + PLACED ( 566880 1409940 ) N ;
    - u_blk_queue.nand_1_3 sg13g2_nand2_1 + PLACED ( 568800 1409940 ) N ;
    - u_blk_queue.nand_1_4 sg13g2_nand2_1 + PLACED ( 570720 1409940 ) N ;
    - u_blk_queue.nand_1_5 sg13g2_nand2_1 + PLACED ( 572640 1409940 ) N ;
    - u_blk_queue.nand_1_6 sg13g2_nand2_1 + PLACED ( 574560 1409940 ) N ;
    - u_blk_queue.nand_1_7 sg13g2_nand2_1 + PLACED ( 576480 1409940 ) N ;
    - u_blk_queue.nand_1_8 sg13g2_nand2_1 + PLACED ( 578400 1409940 ) N ;
    - u_blk_queue.nand_1_9 sg13g2_nand2_1 + PLACED ( 580320 1409940 ) N ;
    - u_blk_queue.nand_1_10 sg13g2_nand2_1 + PLACED ( 582240 1409940 ) N ;
    - u_blk_queue.nand_1_11 sg13g2_nand2_1 + PLACED ( 584160 1409940 ) N ;
    - u_blk_queue.nand_1_12 sg13g2_nand2_1 + PLACED ( 586080 1409940 ) N ;
    - u_blk_queue.nand_1_13 sg13g2_nand2_1 + PLACED ( 588000 1409940 ) N ;
    - u_blk_queue.nand_1_14 sg13g2_nand2_1 + PLACED ( 589920 1409940 ) N ;
    - u_blk_queue.nand_1_15 sg13g2_nand2_1 + PLACED ( 591840 1409940 ) N ;
    - u_blk_queue.nand_1_16 sg13g2_nand2_1 + PLACED ( 593760 1409940 ) N ;
    - u_blk_queue.nand_1_17 sg13g2_nand2_1 + PLACED ( 595680 1409940 ) N ;
    - u_blk_queue.nand_1_18 sg13g2_nand2_1 + PLACED ( 597600 1409940 ) N ;
    - u_cache_bg.u_ram.u_macro_5 sg13g2_tielo + PLACED ( 110880 1277640 ) FS ;
    - u_cache_bg.u_ram.u_macro_6 sg13g2_tiehi + PLACED ( 210240 1277640 ) FS ;
    - u_cache_bg.u_ram.u_macro_7 sg13g2_tielo + PLACED ( 310080 1277640 ) FS ;
    - u_cache_bg.u_ram.u_macro_8 sg13g2_tiehi + PLACED ( 409920 1277640 ) FS ;
END COMPONENTS
PINS 24 ;
    - rsd_valid + NET rsd_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 160000 360 ) N ;
    - rsd_data[0] + NET rsd_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 162000 360 ) N ;
    - rsd_ready + NET rsd_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 170000 360 ) N ;
    - blk_valid + NET blk_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 180000 360 ) N ;
    - blk_data[0] + NET blk_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 182000 360 ) N ;
    - blk_ready + NET blk_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 190000 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 200000 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 202000 360 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 204000 360 ) N ;
    - fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 206000 360 ) N ;
    - miss_ready + NET miss_ready + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 208000 360 ) N ;
    - pix_ready + NET pix_ready + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 210000 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 212000 360 ) N ;
    - fill_credit[0] + NET fill_credit[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 230000 360 ) N ;
    - miss_valid + NET miss_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 232000 360 ) N ;
    - pix_valid + NET pix_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 234000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 250000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 252000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 254000 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 256000 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 258000 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 260000 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 262000 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 264000 360 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 66080 1120220 ) ( 96080 1413720 ) ;
    - PLACEMENT + SOFT + COMPONENT u_cache_ref.u_ram.u_macro RECT ( 96080 1120220 ) ( 532720 1259000 ) ;
    - PLACEMENT + SOFT + COMPONENT u_cache_bg.u_ram.u_macro RECT ( 96080 1282760 ) ( 532720 1421540 ) ;
    - PLACEMENT RECT ( 532720 1120220 ) ( 562720 1413720 ) ;
END BLOCKAGES
NETS 37 ;
    - rsd_valid ( PIN rsd_valid ) ;
    - rsd_data[0] ( PIN rsd_data[0] ) ;
    - rsd_ready ( PIN rsd_ready ) ;
    - blk_valid ( PIN blk_valid ) ;
    - blk_data[0] ( PIN blk_data[0] ) ;
    - blk_ready ( PIN blk_ready ) ;
    - clk ( PIN clk ) ;
    - rst_n ( PIN rst_n ) ;
    - fill_valid ( PIN fill_valid ) ;
    - fill_data[0] ( PIN fill_data[0] ) ;
    - miss_ready ( PIN miss_ready ) ;
    - pix_ready ( PIN pix_ready ) ;
    - scan_en ( PIN scan_en ) ( u_tag_store.entry_q\[0\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[1\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[2\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[3\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[4\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[5\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[6\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[7\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[8\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[9\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[10\]$_DFF_PN0_ SCE ) ( u_tag_store.entry_q\[11\]$_DFF_PN0_ SCE ) ;
    - fill_credit[0] ( PIN fill_credit[0] ) ;
    - miss_valid ( PIN miss_valid ) ;
    - pix_valid ( PIN pix_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tag_store.entry_q\[0\]$_DFF_PN0_ SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_tag_store.entry_q\[2\]$_DFF_PN0_ Q ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tag_store.entry_q\[3\]$_DFF_PN0_ SCD ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_tag_store.entry_q\[5\]$_DFF_PN0_ Q ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_tag_store.entry_q\[6\]$_DFF_PN0_ SCD ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_tag_store.entry_q\[8\]$_DFF_PN0_ Q ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_tag_store.entry_q\[9\]$_DFF_PN0_ SCD ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_tag_store.entry_q\[11\]$_DFF_PN0_ Q ) ;
    - scan_q_0_0 ( u_tag_store.entry_q\[0\]$_DFF_PN0_ Q ) ( u_scan_buffer A ) ;
    - scan_buffered ( u_scan_buffer X ) ( u_tag_store.entry_q\[1\]$_DFF_PN0_ SCD ) ;
    - scan_q_0_1 ( u_tag_store.entry_q\[1\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[2\]$_DFF_PN0_ SCD ) ;
    - scan_q_1_0 ( u_tag_store.entry_q\[3\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[4\]$_DFF_PN0_ SCD ) ;
    - scan_q_1_1 ( u_tag_store.entry_q\[4\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[5\]$_DFF_PN0_ SCD ) ;
    - scan_q_2_0 ( u_tag_store.entry_q\[6\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[7\]$_DFF_PN0_ SCD ) ;
    - scan_q_2_1 ( u_tag_store.entry_q\[7\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[8\]$_DFF_PN0_ SCD ) ;
    - scan_q_3_0 ( u_tag_store.entry_q\[9\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[10\]$_DFF_PN0_ SCD ) ;
    - scan_q_3_1 ( u_tag_store.entry_q\[10\]$_DFF_PN0_ Q ) ( u_tag_store.entry_q\[11\]$_DFF_PN0_ SCD ) ;
    - tie_0 ( u_cache_bg.u_ram.u_macro_5 L_LO ) ( u_cache_bg.u_ram.u_macro A_BIST_BM[0] ) ;
    - tie_1 ( u_cache_bg.u_ram.u_macro_6 L_HI ) ( u_cache_bg.u_ram.u_macro A_BIST_BM[1] ) ;
    - tie_2 ( u_cache_bg.u_ram.u_macro_7 L_LO ) ( u_cache_bg.u_ram.u_macro A_BIST_BM[2] ) ;
    - tie_3 ( u_cache_bg.u_ram.u_macro_8 L_HI ) ( u_cache_bg.u_ram.u_macro A_BIST_BM[3] ) ;
END NETS
GROUPS 1 ;
    - far_cache_ties u_cache_bg.u_ram.u_macro_5 u_cache_bg.u_ram.u_macro_6 u_cache_bg.u_ram.u_macro_7 u_cache_bg.u_ram.u_macro_8 + REGION far_cache_ties ;
END GROUPS
END DESIGN
