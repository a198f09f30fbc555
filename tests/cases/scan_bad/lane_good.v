module mc_lane (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire logic_zero;
 wire scan_enable_1;
 wire scan_enable_2;
 wire gated_clock;
 wire \u_win_walk.row_0[0] ;
 wire \u_win_walk.row_0[1] ;
 wire scan_buffer_0;
 wire \u_win_walk.row_0[2] ;
 wire \u_win_walk.row_1[0] ;
 wire \u_win_walk.row_1[1] ;
 wire scan_buffer_1;
 wire \u_win_walk.row_1[2] ;
 wire \u_win_walk.row_1[3] ;
 wire \u_win_walk.row_2[0] ;
 wire \u_win_walk.row_2[1] ;
 wire scan_buffer_2;
 wire \u_win_walk.row_2[2] ;
 wire \u_win_walk.row_3[0] ;
 wire \u_win_walk.row_3[1] ;
 wire scan_buffer_3;
 wire \u_win_walk.row_3[2] ;
 wire \u_win_walk.row_3[3] ;
 wire \u_win_walk.row_3[4] ;

 sg13g2_tielo tie_low (.L_LO(logic_zero));
 sg13g2_inv_4 scan_enable_inverter0 (.A(scan_en),
    .Y(scan_enable_1));
 sg13g2_inv_2 scan_enable_inverter1 (.A(scan_enable_1),
    .Y(scan_enable_2));
 sg13g2_slgcp_1 \u_fill_write.u_gate.u_cell  (.GCLK(gated_clock),
    .CLK(clk),
    .GATE(logic_zero),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_win_walk.row_0[0]$_DFF_PN0_  (.Q(\u_win_walk.row_0[0] ),
    .CLK(clk),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_win_walk.row_0[1]$_DFF_PN0_  (.Q(\u_win_walk.row_0[1] ),
    .CLK(clk),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(\u_win_walk.row_0[0] ),
    .SCE(scan_enable_2));
 sg13g2_buf_2 scan_buffer0 (.A(\u_win_walk.row_0[1] ),
    .X(scan_buffer_0));
 sg13g2_sdfrbpq_1 \u_win_walk.row_0[2]$_DFF_PN0_  (.Q(\u_win_walk.row_0[2] ),
    .CLK(clk),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(scan_buffer_0),
    .SCE(scan_enable_2));
 sg13g2_buf_1 output0 (.A(\u_win_walk.row_0[2] ),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \u_win_walk.row_1[0]$_DFF_PN0_  (.Q(\u_win_walk.row_1[0] ),
    .CLK(clk),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_win_walk.row_1[1]$_DFF_PN0_  (.Q(\u_win_walk.row_1[1] ),
    .CLK(clk),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(\u_win_walk.row_1[0] ),
    .SCE(scan_enable_2));
 sg13g2_buf_2 scan_buffer1 (.A(\u_win_walk.row_1[1] ),
    .X(scan_buffer_1));
 sg13g2_sdfrbpq_1 \u_win_walk.row_1[2]$_DFF_PN0_  (.Q(\u_win_walk.row_1[2] ),
    .CLK(clk),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(scan_buffer_1),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_win_walk.row_1[3]$_DFF_PN0_  (.Q(\u_win_walk.row_1[3] ),
    .CLK(clk),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(\u_win_walk.row_1[2] ),
    .SCE(scan_enable_2));
 sg13g2_buf_1 output1 (.A(\u_win_walk.row_1[3] ),
    .X(scan_out[1]));
 sg13g2_sdfrbpq_1 \u_win_walk.row_2[0]$_DFF_PN0_  (.Q(\u_win_walk.row_2[0] ),
    .CLK(clk),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(scan_in[2]),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_win_walk.row_2[1]$_DFF_PN0_  (.Q(\u_win_walk.row_2[1] ),
    .CLK(clk),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(\u_win_walk.row_2[0] ),
    .SCE(scan_enable_2));
 sg13g2_buf_2 scan_buffer2 (.A(\u_win_walk.row_2[1] ),
    .X(scan_buffer_2));
 sg13g2_sdfrbpq_1 \u_win_walk.row_2[2]$_DFF_PN0_  (.Q(\u_win_walk.row_2[2] ),
    .CLK(clk),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(scan_buffer_2),
    .SCE(scan_enable_2));
 sg13g2_buf_1 output2 (.A(\u_win_walk.row_2[2] ),
    .X(scan_out[2]));
 sg13g2_sdfrbpq_1 \u_win_walk.row_3[0]$_DFF_PN0_  (.Q(\u_win_walk.row_3[0] ),
    .CLK(gated_clock),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_win_walk.row_3[1]$_DFF_PN0_  (.Q(\u_win_walk.row_3[1] ),
    .CLK(gated_clock),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(\u_win_walk.row_3[0] ),
    .SCE(scan_enable_2));
 sg13g2_buf_2 scan_buffer3 (.A(\u_win_walk.row_3[1] ),
    .X(scan_buffer_3));
 sg13g2_sdfrbpq_1 \u_win_walk.row_3[2]$_DFF_PN0_  (.Q(\u_win_walk.row_3[2] ),
    .CLK(gated_clock),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(scan_buffer_3),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_win_walk.row_3[3]$_DFF_PN0_  (.Q(\u_win_walk.row_3[3] ),
    .CLK(gated_clock),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(\u_win_walk.row_3[2] ),
    .SCE(scan_enable_2));
 sg13g2_sdfrbpq_1 \u_win_walk.row_3[4]$_DFF_PN0_  (.Q(\u_win_walk.row_3[4] ),
    .CLK(gated_clock),
    .D(logic_zero),
    .RESET_B(rst_n),
    .SCD(\u_win_walk.row_3[3] ),
    .SCE(scan_enable_2));
 sg13g2_buf_1 output3 (.A(\u_win_walk.row_3[4] ),
    .X(scan_out[3]));
endmodule
