module ickworth_mc (ref_clk,
    ring_clk,
    test_mode,
    core_rst_n,
    ring_rst_n,
    scan_en,
    scan_in,
    scan_out);
 input ref_clk;
 input ring_clk;
 input test_mode;
 input core_rst_n;
 input ring_rst_n;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire logic_zero;
 wire logic_one;
 wire core_clk;
 wire ring_clk_int;
 wire scan_enable_1;
 wire scan_enable_2;
 wire \u_ring_node.frame[0] ;
 wire scan_lockup_q0;
 wire \u_blk_dispatch.lane_0[0] ;
 wire \u_blk_dispatch.lane_0[1] ;
 wire \u_ring_node.frame[1] ;
 wire scan_lockup_q1;
 wire \u_blk_dispatch.lane_1[0] ;
 wire \u_blk_dispatch.lane_1[1] ;
 wire \u_cfg_regs.u_ack_sync.stage1 ;
 wire \u_ring_node.frame[2] ;
 wire scan_lockup_q2;
 wire \u_blk_dispatch.lane_2[0] ;
 wire \u_blk_dispatch.lane_2[1] ;
 wire \u_ring_node.frame[3] ;
 wire scan_lockup_q3;
 wire \u_blk_dispatch.lane_3[0] ;
 wire \u_blk_dispatch.lane_3[1] ;
 wire \u_ring_node.frame[4] ;
 wire scan_lockup_q4;
 wire \u_blk_dispatch.lane_4[0] ;
 wire \u_blk_dispatch.lane_4[1] ;
 wire \u_ring_node.frame[5] ;
 wire scan_lockup_q5;
 wire \u_blk_dispatch.lane_5[0] ;
 wire \u_clk_rst.u_lock_core_sync.stage1 ;
 wire \u_blk_dispatch.lane_5[1] ;
 wire \u_ring_node.frame[6] ;
 wire scan_lockup_q6;
 wire \u_blk_dispatch.lane_6[0] ;
 wire \u_blk_dispatch.lane_6[1] ;
 wire \u_clk_rst.u_core_reset_sync.stage1 ;
 wire \u_ring_node.frame[7] ;
 wire scan_lockup_q7;
 wire \u_blk_dispatch.lane_7[0] ;
 wire \u_blk_dispatch.lane_7[1] ;
 wire \u_ring_node.frame[8] ;
 wire scan_lockup_q8;
 wire \u_blk_dispatch.lane_8[0] ;
 wire \u_blk_dispatch.lane_8[1] ;
 wire \u_ring_node.frame[9] ;
 wire scan_lockup_q9;
 wire \u_blk_dispatch.lane_9[0] ;
 wire \u_blk_dispatch.lane_9[1] ;
 wire \u_ring_node.frame[10] ;
 wire scan_lockup_q10;
 wire \u_blk_dispatch.lane_10[0] ;
 wire \u_blk_dispatch.lane_10[1] ;
 wire \u_ring_node.frame[11] ;
 wire scan_lockup_q11;
 wire \u_blk_dispatch.lane_11[0] ;
 wire \u_blk_dispatch.lane_11[1] ;
 wire \u_ring_node.frame[12] ;
 wire scan_lockup_q12;
 wire \u_blk_dispatch.lane_12[0] ;
 wire \u_blk_dispatch.lane_12[1] ;
 wire \u_ring_node.frame[13] ;
 wire scan_lockup_q13;
 wire \u_blk_dispatch.lane_13[0] ;
 wire \u_blk_dispatch.lane_13[1] ;
 wire \u_ring_node.frame[14] ;
 wire scan_lockup_q14;
 wire \u_blk_dispatch.lane_14[0] ;
 wire \u_blk_dispatch.lane_14[1] ;
 wire \u_ring_node.frame[15] ;
 wire scan_lockup_q15;
 wire \u_blk_dispatch.lane_15[0] ;
 wire \u_blk_dispatch.lane_15[1] ;

 sg13g2_tielo tie_low (.L_LO(logic_zero));
 sg13g2_tiehi tie_high (.L_HI(logic_one));
 sg13g2_mux2_2 \u_clk_rst.u_core_clock_mux.u_cell  (.A0(logic_zero),
    .A1(ref_clk),
    .S(test_mode),
    .X(core_clk));
 sg13g2_mux2_2 \u_clk_rst.u_ring_clock_mux.u_cell  (.A0(ring_clk),
    .A1(ref_clk),
    .S(test_mode),
    .X(ring_clk_int));
 sg13g2_inv_4 scan_enable_inverter0 (.A(scan_en),
    .Y(scan_enable_1));
 sg13g2_inv_2 scan_enable_inverter1 (.A(scan_enable_1),
    .Y(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[0]$_DFF_PP0_  (.Q(\u_ring_node.frame[0] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup0 (.D(\u_ring_node.frame[0] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q0));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_0[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_0[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q0),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_0[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_0[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_0[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[1]$_DFF_PP0_  (.Q(\u_ring_node.frame[1] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup1 (.D(\u_ring_node.frame[1] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q1));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_1[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_1[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q1),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_1[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_1[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_1[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_cfg_regs.u_ack_sync.stage1$_DFF_PP0_  (.Q(\u_cfg_regs.u_ack_sync.stage1 ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[2]),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[2]$_DFF_PP0_  (.Q(\u_ring_node.frame[2] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(\u_cfg_regs.u_ack_sync.stage1 ),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup2 (.D(\u_ring_node.frame[2] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_2[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_2[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q2),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_2[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_2[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_2[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[3]$_DFF_PP0_  (.Q(\u_ring_node.frame[3] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[3]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup3 (.D(\u_ring_node.frame[3] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q3));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_3[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_3[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q3),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_3[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_3[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_3[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[4]$_DFF_PP0_  (.Q(\u_ring_node.frame[4] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[4]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup4 (.D(\u_ring_node.frame[4] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q4));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_4[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_4[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q4),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_4[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_4[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_4[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[5]$_DFF_PP0_  (.Q(\u_ring_node.frame[5] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[5]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup5 (.D(\u_ring_node.frame[5] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q5));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_5[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_5[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q5),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_clk_rst.u_lock_core_sync.stage1$_DFF_PP0_  (.Q(\u_clk_rst.u_lock_core_sync.stage1 ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_5[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_5[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_5[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_clk_rst.u_lock_core_sync.stage1 ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[6]$_DFF_PP0_  (.Q(\u_ring_node.frame[6] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[6]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup6 (.D(\u_ring_node.frame[6] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q6));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_6[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_6[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q6),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_6[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_6[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_6[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_clk_rst.u_core_reset_sync.stage1$_DFF_PP0_  (.Q(\u_clk_rst.u_core_reset_sync.stage1 ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_6[1] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[7]$_DFF_PP0_  (.Q(\u_ring_node.frame[7] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[7]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup7 (.D(\u_ring_node.frame[7] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q7));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_7[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_7[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q7),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_7[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_7[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_7[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[8]$_DFF_PP0_  (.Q(\u_ring_node.frame[8] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[8]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup8 (.D(\u_ring_node.frame[8] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q8));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_8[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_8[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q8),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_8[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_8[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_8[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[9]$_DFF_PP0_  (.Q(\u_ring_node.frame[9] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[9]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup9 (.D(\u_ring_node.frame[9] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q9));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_9[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_9[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q9),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_9[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_9[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_9[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[10]$_DFF_PP0_  (.Q(\u_ring_node.frame[10] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[10]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup10 (.D(\u_ring_node.frame[10] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q10));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_10[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_10[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q10),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_10[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_10[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_10[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[11]$_DFF_PP0_  (.Q(\u_ring_node.frame[11] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[11]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup11 (.D(\u_ring_node.frame[11] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q11));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_11[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_11[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q11),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_11[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_11[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_11[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[12]$_DFF_PP0_  (.Q(\u_ring_node.frame[12] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[12]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup12 (.D(\u_ring_node.frame[12] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q12));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_12[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_12[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q12),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_12[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_12[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_12[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[13]$_DFF_PP0_  (.Q(\u_ring_node.frame[13] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[13]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup13 (.D(\u_ring_node.frame[13] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q13));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_13[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_13[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q13),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_13[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_13[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_13[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[14]$_DFF_PP0_  (.Q(\u_ring_node.frame[14] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[14]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup14 (.D(\u_ring_node.frame[14] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q14));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_14[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_14[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q14),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_14[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_14[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_14[0] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_ring_node.frame[15]$_DFF_PP0_  (.Q(\u_ring_node.frame[15] ),
    .CLK(ring_clk_int),
    .D(logic_zero),
    .RESET_B(ring_rst_n),
    .SCD(scan_in[15]),
    .SCE(scan_enable_2));
 sg13g2_dllrq_1 scan_lockup15 (.D(\u_ring_node.frame[15] ),
    .GATE_N(ring_clk_int),
    .RESET_B(logic_one),
    .Q(scan_lockup_q15));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_15[0]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_15[0] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q15),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_blk_dispatch.lane_15[1]$_DFF_PP0_  (.Q(\u_blk_dispatch.lane_15[1] ),
    .CLK(core_clk),
    .D(logic_zero),
    .RESET_B(core_rst_n),
    .SCD(\u_blk_dispatch.lane_15[0] ),
    .SCE(scan_enable_2));
 mc_lane u_lane0 (.clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_enable_2),
    .scan_in({\u_blk_dispatch.lane_3[1] , \u_blk_dispatch.lane_2[1] , \u_blk_dispatch.lane_1[1] , \u_blk_dispatch.lane_0[1] }),
    .scan_out({scan_out[3], scan_out[2], scan_out[1], scan_out[0]}));
 mc_lane u_lane1 (.clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_enable_2),
    .scan_in({\u_blk_dispatch.lane_7[1] , \u_clk_rst.u_core_reset_sync.stage1 , \u_blk_dispatch.lane_5[1] , \u_blk_dispatch.lane_4[1] }),
    .scan_out({scan_out[7], scan_out[6], scan_out[5], scan_out[4]}));
 mc_lane u_lane2 (.clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_enable_2),
    .scan_in({\u_blk_dispatch.lane_11[1] , \u_blk_dispatch.lane_10[1] , \u_blk_dispatch.lane_9[1] , \u_blk_dispatch.lane_8[1] }),
    .scan_out({scan_out[11], scan_out[10], scan_out[9], scan_out[8]}));
 mc_lane u_lane3 (.clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_enable_2),
    .scan_in({\u_blk_dispatch.lane_15[1] , \u_blk_dispatch.lane_14[1] , \u_blk_dispatch.lane_13[1] , \u_blk_dispatch.lane_12[1] }),
    .scan_out({scan_out[15], scan_out[14], scan_out[13], scan_out[12]}));
endmodule
