VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 17 ;
    - u_tag_store.hit_reg dff + PLACED ( 0 0 ) N ;
    - u_win_walk.step_reg$_DFFE_PN0P_ dff + PLACED ( 0 0 ) N ;
    - u_rsd_fifo.gen_row\[0\].row_reg dff + PLACED ( 0 0 ) N ;
    - u_rsd_fifo.gen_row\[0\].u_gate.u_cell icg + PLACED ( 0 0 ) N ;
    - u_idle_gate.u_gate.u_cell icg + PLACED ( 0 0 ) N ;
    - clockgate$_1 icg + PLACED ( 0 0 ) N ;
    - clockgate$_1_copy1 icg + PLACED ( 0 0 ) N ;
    - u_tag_store.tag_reg$_DFFE_PN0P_ dff + PLACED ( 0 0 ) N ;
    - u_tag_store.way_reg$_DFFE_PN0P_ dff + PLACED ( 0 0 ) N ;
    - clkbuf_0_clk buf + PLACED ( 0 0 ) N ;
    - clkbuf_1_gated buf + PLACED ( 0 0 ) N ;
    - _10_ buf + PLACED ( 0 0 ) N ;
    - _11_ buf + PLACED ( 0 0 ) N ;
    - u_lane0 lane + PLACED ( 0 0 ) N ;
    - u_lane1 lane + PLACED ( 0 0 ) N ;
    - u_lane2 lane + PLACED ( 0 0 ) N ;
    - u_lane3 lane + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_idle_gate.u_gate.u_cell CLK ) + USE SIGNAL ;
    - idle_clk ( u_idle_gate.u_gate.u_cell GCLK ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - core_clk ( clkbuf_0_clk X ) ( u_tag_store.hit_reg CLK ) ( u_win_walk.step_reg$_DFFE_PN0P_ CLK ) ( u_rsd_fifo.gen_row\[0\].u_gate.u_cell CLK ) ( clockgate$_1 CLK ) ( clockgate$_1_copy1 CLK ) ( u_lane0 clk ) ( u_lane1 clk ) ( u_lane2 clk ) ( u_lane3 clk ) + USE SIGNAL ;
    - tag_clk ( clockgate$_1 GCLK ) ( u_tag_store.tag_reg$_DFFE_PN0P_ CLK ) + USE SIGNAL ;
    - way_clk ( clockgate$_1_copy1 GCLK ) ( u_tag_store.way_reg$_DFFE_PN0P_ CLK ) + USE SIGNAL ;
    - gated ( u_rsd_fifo.gen_row\[0\].u_gate.u_cell GCLK ) ( clkbuf_1_gated A ) + USE SIGNAL ;
    - gated_leaf ( clkbuf_1_gated X ) ( u_rsd_fifo.gen_row\[0\].row_reg CLK ) + USE SIGNAL ;
    - data ( PIN data ) ( _10_ A ) + USE SIGNAL ;
    - shared ( _10_ X ) ( u_tag_store.hit_reg D ) ( _11_ A ) + USE SIGNAL ;
    - step ( _11_ X ) ( u_win_walk.step_reg$_DFFE_PN0P_ D ) ( u_rsd_fifo.gen_row\[0\].row_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
