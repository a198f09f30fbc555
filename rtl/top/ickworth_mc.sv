// Ickworth-MC inter-prediction subsystem: front end, memory masters, ring registers, PLL and four lanes.
module ickworth_mc
  import mc_pkg::*;
(
  input  logic               ref_clk,
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               core_rst_n,
  output logic               clk_out,

  // Syntax and residual
  input  logic               syn_valid,
  output logic               syn_ready,
  input  logic [SYN_W-1:0]   syn_data,
  input  logic               res_valid,
  output logic               res_ready,
  input  logic [RSD_W-1:0]   res_data,

  // AXI4 read master
  output logic               axr_arvalid,
  input  logic               axr_arready,
  output logic [ADDR_W-1:0]  axr_araddr,
  output logic [7:0]         axr_arlen,
  output logic [2:0]         axr_arsize,
  output logic [1:0]         axr_arburst,
  input  logic               axr_rvalid,
  output logic               axr_rready,
  input  logic [AXI_W-1:0]   axr_rdata,
  input  logic [1:0]         axr_rresp,
  input  logic               axr_rlast,

  // AXI4 write master
  output logic               axw_awvalid,
  input  logic               axw_awready,
  output logic [ADDR_W-1:0]  axw_awaddr,
  output logic [7:0]         axw_awlen,
  output logic [2:0]         axw_awsize,
  output logic [1:0]         axw_awburst,
  output logic               axw_wvalid,
  input  logic               axw_wready,
  output logic [AXI_W-1:0]   axw_wdata,
  output logic [15:0]        axw_wstrb,
  output logic               axw_wlast,
  input  logic               axw_bvalid,
  output logic               axw_bready,
  input  logic [1:0]         axw_bresp,

  // Register ring
  input  logic               ring_in_valid,
  input  logic [15:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic [15:0]        ring_out_data,

  // Test
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out
);

  // CLOCKS AND RESETS
  logic       core_clk;
  logic       ring_clk_int;
  logic       core_rst_n_sync;
  logic       ring_rst_n_sync;
  logic       pll_rst_n_sync;
  logic       joint_rst_n_core;
  logic       pll_clk;
  logic       pll_lock;
  logic       pll_en;
  logic       pll_en_pin;
  logic [4:0] pll_divr;
  logic [7:0] pll_divf;
  logic [2:0] pll_divq;
  logic       lock_ring;
  logic       core_lock_lost;

  mc_pll u_pll (
    .REF(ref_clk),
    .EN(pll_en_pin),
    .DIVR(pll_divr),
    .DIVF(pll_divf),
    .DIVQ(pll_divq),
    .CLKOUT(pll_clk),
    .LOCK(pll_lock)
  );

  clk_rst u_clk_rst (
    .ref_clk(ref_clk),
    .ring_clk(ring_clk),
    .pll_clk(pll_clk),
    .pll_lock(pll_lock),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .pll_en(pll_en),
    .core_clk(core_clk),
    .ring_clk_int(ring_clk_int),
    .core_rst_n_sync(core_rst_n_sync),
    .ring_rst_n_sync(ring_rst_n_sync),
    .pll_rst_n_sync(pll_rst_n_sync),
    .joint_rst_n_core(joint_rst_n_core),
    .pll_en_pin(pll_en_pin),
    .lock_ring(lock_ring),
    .lock_lost(core_lock_lost)
  );

  // The layout takes clk_out from a tap of the core clock tree
  assign clk_out = core_clk;

  // RING NODE AND REGISTERS
  logic        reg_wr;
  logic        reg_rd;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        reg_known;
  logic        start_req;
  logic [7:0]  snap_w;
  logic [7:0]  snap_h;
  logic [15:0] snap_ref;
  logic [15:0] snap_bgin;
  logic [15:0] snap_dec;
  logic [15:0] snap_bgout;
  logic        start_ack;
  logic        core_done;
  logic        core_axi_err;

  ring_node u_ring_node (
    .clk(ring_clk_int),
    .rst_n(ring_rst_n_sync),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_known(reg_known)
  );

  cfg_regs u_cfg_regs (
    .clk(ring_clk_int),
    .rst_n(ring_rst_n_sync),
    .pll_rst_n(pll_rst_n_sync),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_known(reg_known),
    .start_req(start_req),
    .snap_w(snap_w),
    .snap_h(snap_h),
    .snap_ref(snap_ref),
    .snap_bgin(snap_bgin),
    .snap_dec(snap_dec),
    .snap_bgout(snap_bgout),
    .start_ack(start_ack),
    .core_done(core_done),
    .core_axi_err(core_axi_err),
    .core_lock_lost(core_lock_lost),
    .lock(lock_ring),
    .pll_en(pll_en),
    .pll_divr(pll_divr),
    .pll_divf(pll_divf),
    .pll_divq(pll_divq)
  );

  // PICTURE CONTROL
  logic        pic_start;
  logic        pic_busy;
  logic [7:0]  pic_w;
  logic [7:0]  pic_h;
  logic [15:0] ref_base;
  logic [15:0] bgin_base;
  logic [15:0] dec_base;
  logic [15:0] bgout_base;
  logic        pic_done;
  logic        last_response;
  logic        rd_error;
  logic        response_error;

  pic_ctrl u_pic_ctrl (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .joint_rst_n(joint_rst_n_core),
    .scan_en(scan_en),
    .start_req(start_req),
    .snap_w(snap_w),
    .snap_h(snap_h),
    .snap_ref(snap_ref),
    .snap_bgin(snap_bgin),
    .snap_dec(snap_dec),
    .snap_bgout(snap_bgout),
    .start_ack(start_ack),
    .core_done(core_done),
    .core_axi_err(core_axi_err),
    .pic_start(pic_start),
    .pic_busy(pic_busy),
    .pic_w(pic_w),
    .pic_h(pic_h),
    .ref_base(ref_base),
    .bgin_base(bgin_base),
    .dec_base(dec_base),
    .bgout_base(bgout_base),
    .pic_done(pic_done),
    .last_response(last_response),
    .rd_error(rd_error),
    .response_error(response_error)
  );

  // FRONT END
  logic               mb_valid;
  logic               mb_ready;
  logic [1:0]         mb_type;
  logic [5:0]         mb_cbp;
  logic [127:0]       mb_mvd;
  logic               mb_first;
  logic               mbv_valid;
  logic               mbv_ready;
  logic [127:0]       mbv_mv;
  logic [5:0]         mbv_cbp;
  logic               mbv_first;
  logic [6:0]         mbv_x;
  logic [6:0]         mbv_y;
  logic [LANES-1:0]   blk_valid;
  logic [LANES-1:0]   blk_ready;
  logic [BLK_W-1:0]   blk_data;
  logic               rl_valid;
  logic               rl_ready;
  logic [1:0]         rl_lane;
  logic [LANES-1:0]   rsd_valid;
  logic [LANES-1:0]   rsd_ready;
  logic [RSD_W-1:0]   rsd_data;

  syn_in u_syn_in (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .syn_valid(syn_valid),
    .syn_ready(syn_ready),
    .syn_data(syn_data),
    .pic_start(pic_start),
    .pic_busy(pic_busy),
    .pic_w(pic_w),
    .pic_h(pic_h),
    .mb_valid(mb_valid),
    .mb_ready(mb_ready),
    .mb_type(mb_type),
    .mb_cbp(mb_cbp),
    .mb_mvd(mb_mvd),
    .mb_first(mb_first)
  );

  mv_pred u_mv_pred (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .mb_valid(mb_valid),
    .mb_ready(mb_ready),
    .mb_type(mb_type),
    .mb_cbp(mb_cbp),
    .mb_mvd(mb_mvd),
    .mb_first(mb_first),
    .pic_w(pic_w),
    .mbv_valid(mbv_valid),
    .mbv_ready(mbv_ready),
    .mbv_mv(mbv_mv),
    .mbv_cbp(mbv_cbp),
    .mbv_first(mbv_first),
    .mbv_x(mbv_x),
    .mbv_y(mbv_y)
  );

  blk_dispatch u_blk_dispatch (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .mbv_valid(mbv_valid),
    .mbv_ready(mbv_ready),
    .mbv_mv(mbv_mv),
    .mbv_cbp(mbv_cbp),
    .mbv_first(mbv_first),
    .mbv_x(mbv_x),
    .mbv_y(mbv_y),
    .pic_w(pic_w),
    .pic_h(pic_h),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data(blk_data),
    .rl_valid(rl_valid),
    .rl_ready(rl_ready),
    .rl_lane(rl_lane)
  );

  res_route u_res_route (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .pic_busy(pic_busy),
    .rl_valid(rl_valid),
    .rl_ready(rl_ready),
    .rl_lane(rl_lane),
    .rsd_valid(rsd_valid),
    .rsd_ready(rsd_ready),
    .rsd_data(rsd_data)
  );

  // READ SIDE
  logic [LANES-1:0]        miss_valid;
  logic [LANES-1:0]        miss_ready;
  logic [LANES*MISS_W-1:0] miss_data;
  logic                    mreq_valid;
  logic                    mreq_ready;
  logic [1:0]              mreq_lane;
  logic [MISS_W-1:0]       mreq_data;
  logic [LANES-1:0]        fill_valid;
  logic                    fill_pic;
  logic                    fill_beat;
  logic [ENTRY_W-1:0]      fill_entry;
  logic [AXI_W-1:0]        fill_data;
  logic [2*LANES-1:0]      fill_credit;

  miss_arb u_miss_arb (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .mreq_valid(mreq_valid),
    .mreq_ready(mreq_ready),
    .mreq_lane(mreq_lane),
    .mreq_data(mreq_data)
  );

  axi_rd u_axi_rd (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .mreq_valid(mreq_valid),
    .mreq_ready(mreq_ready),
    .mreq_lane(mreq_lane),
    .mreq_data(mreq_data),
    .pic_w(pic_w),
    .pic_h(pic_h),
    .ref_base(ref_base),
    .bgin_base(bgin_base),
    .axr_arvalid(axr_arvalid),
    .axr_arready(axr_arready),
    .axr_araddr(axr_araddr),
    .axr_arlen(axr_arlen),
    .axr_arsize(axr_arsize),
    .axr_arburst(axr_arburst),
    .axr_rvalid(axr_rvalid),
    .axr_rready(axr_rready),
    .axr_rdata(axr_rdata),
    .axr_rresp(axr_rresp),
    .axr_rlast(axr_rlast),
    .fill_valid(fill_valid),
    .fill_pic(fill_pic),
    .fill_beat(fill_beat),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .rd_error(rd_error)
  );

  // WRITE SIDE
  logic [LANES-1:0]       pix_valid;
  logic [LANES-1:0]       pix_ready;
  logic [LANES*PIX_W-1:0] pix_data;
  logic                   wcb_wr_en;
  logic [7:0]             wcb_wr_addr;
  logic [31:0]            wcb_wr_data;
  logic                   tile_valid;
  logic                   tile_ready;
  logic [4:0]             tile_slot;
  logic [1:0]             tile_plane;
  logic [7:0]             tile_x;
  logic [8:0]             tile_y;
  logic                   free_valid;
  logic [4:0]             free_slot;
  logic                   dec_rd_en;
  logic                   bg_rd_en;
  logic [7:0]             wcb_rd_addr;
  logic [31:0]            dec_rd_data;
  logic [31:0]            bg_rd_data;

  pix_merge u_pix_merge (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .wr_en(wcb_wr_en),
    .wr_addr(wcb_wr_addr),
    .wr_data(wcb_wr_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_slot(tile_slot),
    .tile_plane(tile_plane),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .free_valid(free_valid),
    .free_slot(free_slot)
  );

  wcb u_wcb_dec (
    .clk(core_clk),
    .wr_en(wcb_wr_en),
    .wr_addr(wcb_wr_addr),
    .wr_data(wcb_wr_data),
    .rd_en(dec_rd_en),
    .rd_addr(wcb_rd_addr),
    .rd_data(dec_rd_data)
  );

  wcb u_wcb_bg (
    .clk(core_clk),
    .wr_en(wcb_wr_en),
    .wr_addr(wcb_wr_addr),
    .wr_data(wcb_wr_data),
    .rd_en(bg_rd_en),
    .rd_addr(wcb_rd_addr),
    .rd_data(bg_rd_data)
  );

  axi_wr u_axi_wr (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .pic_start(pic_start),
    .pic_w(pic_w),
    .pic_h(pic_h),
    .dec_base(dec_base),
    .bgout_base(bgout_base),
    .pic_done(pic_done),
    .last_response(last_response),
    .response_error(response_error),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_slot(tile_slot),
    .tile_plane(tile_plane),
    .tile_x(tile_x),
    .tile_y(tile_y),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .dec_rd_en(dec_rd_en),
    .bg_rd_en(bg_rd_en),
    .rd_addr(wcb_rd_addr),
    .dec_rd_data(dec_rd_data),
    .bg_rd_data(bg_rd_data),
    .axw_awvalid(axw_awvalid),
    .axw_awready(axw_awready),
    .axw_awaddr(axw_awaddr),
    .axw_awlen(axw_awlen),
    .axw_awsize(axw_awsize),
    .axw_awburst(axw_awburst),
    .axw_wvalid(axw_wvalid),
    .axw_wready(axw_wready),
    .axw_wdata(axw_wdata),
    .axw_wstrb(axw_wstrb),
    .axw_wlast(axw_wlast),
    .axw_bvalid(axw_bvalid),
    .axw_bready(axw_bready),
    .axw_bresp(axw_bresp)
  );

  // LANES
  // Scan chain k runs through chain (k mod 4) of lane (k div 4).
  mc_lane u_lane0 (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .blk_valid(blk_valid[0]),
    .blk_ready(blk_ready[0]),
    .blk_data(blk_data),
    .rsd_valid(rsd_valid[0]),
    .rsd_ready(rsd_ready[0]),
    .rsd_data(rsd_data),
    .fill_valid(fill_valid[0]),
    .fill_pic(fill_pic),
    .fill_beat(fill_beat),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .fill_credit(fill_credit[1:0]),
    .miss_valid(miss_valid[0]),
    .miss_ready(miss_ready[0]),
    .miss_data(miss_data[0 * MISS_W +: MISS_W]),
    .pix_valid(pix_valid[0]),
    .pix_ready(pix_ready[0]),
    .pix_data(pix_data[0 * PIX_W +: PIX_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  mc_lane u_lane1 (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .blk_valid(blk_valid[1]),
    .blk_ready(blk_ready[1]),
    .blk_data(blk_data),
    .rsd_valid(rsd_valid[1]),
    .rsd_ready(rsd_ready[1]),
    .rsd_data(rsd_data),
    .fill_valid(fill_valid[1]),
    .fill_pic(fill_pic),
    .fill_beat(fill_beat),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .fill_credit(fill_credit[3:2]),
    .miss_valid(miss_valid[1]),
    .miss_ready(miss_ready[1]),
    .miss_data(miss_data[1 * MISS_W +: MISS_W]),
    .pix_valid(pix_valid[1]),
    .pix_ready(pix_ready[1]),
    .pix_data(pix_data[1 * PIX_W +: PIX_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  mc_lane u_lane2 (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .blk_valid(blk_valid[2]),
    .blk_ready(blk_ready[2]),
    .blk_data(blk_data),
    .rsd_valid(rsd_valid[2]),
    .rsd_ready(rsd_ready[2]),
    .rsd_data(rsd_data),
    .fill_valid(fill_valid[2]),
    .fill_pic(fill_pic),
    .fill_beat(fill_beat),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .fill_credit(fill_credit[5:4]),
    .miss_valid(miss_valid[2]),
    .miss_ready(miss_ready[2]),
    .miss_data(miss_data[2 * MISS_W +: MISS_W]),
    .pix_valid(pix_valid[2]),
    .pix_ready(pix_ready[2]),
    .pix_data(pix_data[2 * PIX_W +: PIX_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  mc_lane u_lane3 (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .blk_valid(blk_valid[3]),
    .blk_ready(blk_ready[3]),
    .blk_data(blk_data),
    .rsd_valid(rsd_valid[3]),
    .rsd_ready(rsd_ready[3]),
    .rsd_data(rsd_data),
    .fill_valid(fill_valid[3]),
    .fill_pic(fill_pic),
    .fill_beat(fill_beat),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .fill_credit(fill_credit[7:6]),
    .miss_valid(miss_valid[3]),
    .miss_ready(miss_ready[3]),
    .miss_data(miss_data[3 * MISS_W +: MISS_W]),
    .pix_valid(pix_valid[3]),
    .pix_ready(pix_ready[3]),
    .pix_data(pix_data[3 * PIX_W +: PIX_W]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

endmodule
