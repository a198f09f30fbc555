// Ring registers, the start snapshot, picture status and the PLL controls.
module cfg_regs
  import mc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,             // ring reset
  input  logic        pll_rst_n,         // both resets together

  // Ring node access
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_known,

  // Start handshake with the core
  output logic        start_req,
  output logic [7:0]  snap_w,            // static while start_req is high
  output logic [7:0]  snap_h,
  output logic [15:0] snap_ref,
  output logic [15:0] snap_bgin,
  output logic [15:0] snap_dec,
  output logic [15:0] snap_bgout,
  input  logic        start_ack,         // core domain, high until the picture ends
  input  logic        core_done,         // core domain, toggles when a picture is done
  input  logic        core_axi_err,      // core domain, the error of the last done picture
  input  logic        core_lock_lost,    // core domain, a lost lock holds the core in reset

  // PLL
  input  logic        lock,              // synchronized
  output logic        pll_en,
  output logic [4:0]  pll_divr,
  output logic [7:0]  pll_divf,
  output logic [2:0]  pll_divq
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PIC_SIZE = 8'h03;
  localparam logic [7:0] ADDR_REF_BASE = 8'h04;
  localparam logic [7:0] ADDR_BGIN_BASE = 8'h05;
  localparam logic [7:0] ADDR_DEC_BASE = 8'h06;
  localparam logic [7:0] ADDR_BGOUT_BASE = 8'h07;
  localparam logic [7:0] ADDR_PLL_CTRL = 8'h08;
  localparam logic [7:0] ADDR_PLL_DIV = 8'h09;
  localparam logic [2:0] ENABLE_DELAY = 3'd4;

  logic [15:0] pic_size;
  logic [15:0] ref_base;
  logic [15:0] bgin_base;
  logic [15:0] dec_base;
  logic [15:0] bgout_base;
  logic [15:0] pll_div;
  logic        load_default;             // ring reset and its first cycle, after a joint reset
  logic [2:0]  enable_delay;             // counts down after a joint reset
  logic        ring_active;

  logic        start_pending;
  logic        done;
  logic        lock_lost;
  logic        reject;
  logic        axi_err;
  logic        abort;
  logic        start_lost;
  logic [15:0] status;

  logic        ack_sync;
  logic        ack_seen;
  logic        done_sync;
  logic        done_seen;
  logic        err_sync;
  logic        lock_seen;
  logic        hold_sync;
  logic        hold_seen;
  logic        busy;
  logic        running;                  // a start of ours was taken and has not ended
  logic        finished;                 // its done toggle has arrived
  logic        ending;                   // its acknowledge fell a cycle ago

  // WRITE DECODE
  logic        start_write;
  logic        status_write;
  logic        pll_ctrl_write;
  logic        pll_div_write;
  logic [15:0] status_clear;

  assign start_write = reg_wr && reg_addr == ADDR_CTRL && reg_wdata[0];
  assign status_write = reg_wr && reg_addr == ADDR_STATUS;
  assign pll_ctrl_write = reg_wr && reg_addr == ADDR_PLL_CTRL;
  assign pll_div_write = reg_wr && reg_addr == ADDR_PLL_DIV;
  assign status_clear = status_write ? reg_wdata : 16'd0;

  // START CHECKS
  // Bases are in 64 KiB units and a picture takes 384 W H bytes, which is
  // 3 W H / 512 units. Two pictures overlap when their bases are less than
  // span = ceil(3 W H / 512) apart, that is when a - b + span - 1 lies in
  // 0 .. 2 span - 2. The span register lags PIC_SIZE by a ring cycle, and a
  // start comes at least two cycles after any write.
  logic [7:0] width;
  logic [7:0] height;
  logic [8:0] span;                      // 1 to 96 for a valid size
  logic       size_bad;
  logic       overlap;
  logic       start_accept;
  logic       start_reject;
  logic       start_ignored;

  function automatic logic overlaps(input logic [15:0] first, input logic [15:0] second,
                                    input logic [8:0] units);
    logic [16:0] shifted;
    shifted = {1'b0, first} - {1'b0, second} + {8'd0, units} - 17'd1;
    return shifted < {7'd0, units, 1'b0} - 17'd1;
  endfunction

  assign width = pic_size[7:0];
  assign height = pic_size[15:8];
  assign size_bad = width == 8'd0 || width > 8'd128 || height == 8'd0 || height > 8'd128;
  assign overlap = overlaps(dec_base, ref_base, span)
                || overlaps(dec_base, bgin_base, span)
                || overlaps(dec_base, bgout_base, span)
                || overlaps(bgout_base, ref_base, span)
                || overlaps(bgout_base, bgin_base, span);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span <= 9'd0;
    end else begin
      span <= 9'((18'(width * height) * 18'd3 + 18'd511) >> 9);
    end
  end

  // A start written while one is pending is ignored, so the snapshot stays still
  // for the whole request.
  assign start_accept = start_write && !start_pending && !size_bad && !overlap;
  assign start_reject = start_write && !start_pending && (size_bad || overlap);
  assign start_ignored = start_write && start_pending;

  // PICTURE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_size <= 16'd0;
      ref_base <= 16'd0;
      bgin_base <= 16'd0;
      dec_base <= 16'd0;
      bgout_base <= 16'd0;
    end else if (reg_wr) begin
      case (reg_addr)
        ADDR_PIC_SIZE: pic_size <= reg_wdata;
        ADDR_REF_BASE: ref_base <= reg_wdata;
        ADDR_BGIN_BASE: bgin_base <= reg_wdata;
        ADDR_DEC_BASE: dec_base <= reg_wdata;
        ADDR_BGOUT_BASE: bgout_base <= reg_wdata;
        default: ;
      endcase
    end
  end

  // START SNAPSHOT
  // No reset: a ring reset must not move the settings under a core that is
  // taking them.
  always_ff @(posedge clk) begin
    if (start_accept) begin
      snap_w <= width;
      snap_h <= height;
      snap_ref <= ref_base;
      snap_bgin <= bgin_base;
      snap_dec <= dec_base;
      snap_bgout <= bgout_base;
    end
  end

  // CORE STATUS SYNCHRONIZERS
  sync_2ff u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_ack),
    .q(ack_sync)
  );

  sync_2ff u_done_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_done),
    .q(done_sync)
  );

  sync_2ff u_error_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_axi_err),
    .q(err_sync)
  );

  // A LOCK dropout shorter than a ring cycle can pass between ring edges, while
  // the core's own lock flag has caught it and holds the core in reset.
  sync_2ff u_lock_lost_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_lock_lost),
    .q(hold_sync)
  );

  // START HANDSHAKE AND PICTURE END
  // The done toggle and the picture's error change before the acknowledge
  // falls, so they are seen at most one ring cycle after the fall. The end is
  // judged one cycle after the fall: a toggle means DONE, none means a core
  // reset cut the picture. BUSY stays high until that judgement, so that no
  // read finds BUSY low with neither DONE nor ABORT set.
  logic take_seen;
  logic end_seen;
  logic done_event;
  logic done_set;
  logic abort_set;

  assign take_seen = start_req && ack_sync;
  assign end_seen = running && ack_seen && !ack_sync;
  assign done_event = done_sync != done_seen;
  assign done_set = ending && (finished || done_event);
  assign abort_set = ending && !(finished || done_event);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_req <= 1'b0;
      start_pending <= 1'b0;
      running <= 1'b0;
      finished <= 1'b0;
      ending <= 1'b0;
      ack_seen <= 1'b0;
      done_seen <= 1'b0;
      lock_seen <= 1'b0;
      hold_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      done_seen <= done_sync;
      lock_seen <= lock;
      hold_seen <= hold_sync;
      ending <= end_seen;

      if (running && done_event) begin
        finished <= 1'b1;
      end
      if (ending) begin
        running <= 1'b0;
        finished <= 1'b0;
      end

      if (start_accept) begin
        start_pending <= 1'b1;
      end
      if (take_seen) begin
        start_req <= 1'b0;
        start_pending <= 1'b0;
        running <= 1'b1;
      end else if (start_pending && !ack_sync) begin
        start_req <= 1'b1;
      end
    end
  end

  // STICKY STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      lock_lost <= 1'b0;
      reject <= 1'b0;
      axi_err <= 1'b0;
      abort <= 1'b0;
      start_lost <= 1'b0;
    end else begin
      done <= done_set || (done && !status_clear[1]);
      lock_lost <= (lock_seen && !lock) || (hold_sync && !hold_seen) || (lock_lost && !status_clear[3]);
      reject <= start_reject || (reject && !status_clear[5]);
      axi_err <= (done_set && err_sync) || (axi_err && !status_clear[6]);
      abort <= abort_set || (abort && !status_clear[7]);
      start_lost <= start_ignored || (start_lost && !status_clear[8]);
    end
  end

  assign busy = ack_sync || running;
  assign status = {7'd0, start_lost, abort, axi_err, reject, start_pending, lock_lost, lock, done, busy};

  // PLL CONTROL
  // Both resets together clear EN at once. The dividers have no reset: they take
  // the defaults while the ring is in reset and on its first cycle out of it,
  // while EN is still 0, so that they never move at the instant EN falls and are
  // in place before the first data frame that the node can take. EN rises four
  // cycles later. The dividers are static while EN is 1, which makes their path
  // to the PLL a static crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_active <= 1'b0;
    end else begin
      ring_active <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge pll_rst_n) begin
    if (!pll_rst_n) begin
      pll_en <= 1'b0;
      enable_delay <= ENABLE_DELAY;
    end else begin
      if (pll_ctrl_write) begin
        pll_en <= reg_wdata[0];
        enable_delay <= 3'd0;
      end else if (enable_delay != 3'd0 && ring_active) begin
        enable_delay <= enable_delay - 3'd1;
        if (enable_delay == 3'd1) begin
          pll_en <= 1'b1;
        end
      end
    end
  end

  assign load_default = !ring_active && enable_delay == ENABLE_DELAY;

  always_ff @(posedge clk) begin
    if (load_default) begin
      pll_div <= PLL_DIV_DEFAULT;
    end else if (pll_div_write && !pll_en && enable_delay != 3'd1) begin
      pll_div <= reg_wdata;
    end
  end

  assign pll_divr = pll_div[4:0];
  assign pll_divf = pll_div[12:5];
  assign pll_divq = pll_div[15:13];

  // REGISTER READ
  always_comb begin
    reg_known = 1'b1;
    case (reg_addr)
      ADDR_ID: reg_rdata = RING_ID;
      ADDR_CTRL: reg_rdata = {15'd0, start_pending};
      ADDR_STATUS: reg_rdata = status;
      ADDR_PIC_SIZE: reg_rdata = pic_size;
      ADDR_REF_BASE: reg_rdata = ref_base;
      ADDR_BGIN_BASE: reg_rdata = bgin_base;
      ADDR_DEC_BASE: reg_rdata = dec_base;
      ADDR_BGOUT_BASE: reg_rdata = bgout_base;
      ADDR_PLL_CTRL: reg_rdata = {15'd0, pll_en};
      ADDR_PLL_DIV: reg_rdata = pll_div;
      default: begin
        reg_rdata = 16'd0;
        reg_known = 1'b0;
      end
    endcase
  end

  // CHECKS
  logic in_pll_reset;

  assign in_pll_reset = !pll_rst_n;

  divider_static : assert property (@(posedge clk) disable iff (in_pll_reset)
    pll_en |-> $stable(pll_div));

endmodule
