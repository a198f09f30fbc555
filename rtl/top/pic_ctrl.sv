// Core side of the picture start handshake and the picture settings.
module pic_ctrl (
  input  logic        clk,
  input  logic        rst_n,             // synchronized core reset
  input  logic        joint_rst_n,       // both resets together, synchronized to clk
  input  logic        scan_en,

  // Ring side
  input  logic        start_req,         // ring domain
  input  logic [7:0]  snap_w,            // static while start_req is high
  input  logic [7:0]  snap_h,
  input  logic [15:0] snap_ref,
  input  logic [15:0] snap_bgin,
  input  logic [15:0] snap_dec,
  input  logic [15:0] snap_bgout,
  output logic        start_ack,
  output logic        core_done,         // toggles when a picture is done
  output logic        core_axi_err,      // the error of the last done picture

  // Core units
  output logic        pic_start,
  output logic        pic_busy,
  output logic [7:0]  pic_w,
  output logic [7:0]  pic_h,
  output logic [15:0] ref_base,
  output logic [15:0] bgin_base,
  output logic [15:0] dec_base,
  output logic [15:0] bgout_base,
  input  logic        pic_done,
  input  logic        last_response,     // the picture's last write response is taken
  input  logic        rd_error,
  input  logic        response_error     // a write response with an error is taken
);

  logic req_sync;
  logic take;
  logic settings_clk;
  logic pic_error;

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_req),
    .q(req_sync)
  );

  // START AND BUSY
  // The acknowledge stays high until the picture is done and the request has
  // fallen, so the ring sees one acknowledge per picture. A core reset drops it
  // with busy.
  assign take = req_sync && !start_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
      pic_start <= 1'b0;
      pic_busy <= 1'b0;
      pic_error <= 1'b0;
    end else begin
      pic_start <= take;
      if (take) begin
        start_ack <= 1'b1;
        pic_busy <= 1'b1;
        pic_error <= 1'b0;
      end else begin
        if (pic_done) begin
          pic_busy <= 1'b0;
        end
        if (start_ack && !pic_busy && !req_sync) begin
          start_ack <= 1'b0;
        end
        if (rd_error || response_error) begin
          pic_error <= 1'b1;
        end
      end
    end
  end

  // SETTINGS
  // The copy of the ring's snapshot is clocked only at the start, by a gate
  // whose enable comes from the request's synchronizer.
  clock_gate u_gate_settings (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_w <= 8'd0;
      pic_h <= 8'd0;
      ref_base <= 16'd0;
      bgin_base <= 16'd0;
      dec_base <= 16'd0;
      bgout_base <= 16'd0;
    end else begin
      pic_w <= snap_w;
      pic_h <= snap_h;
      ref_base <= snap_ref;
      bgin_base <= snap_bgin;
      dec_base <= snap_dec;
      bgout_base <= snap_bgout;
    end
  end

  // PICTURE OUTCOME
  // The done toggle and the picture's error are taken at the edge of the last
  // write response, with that response's own error, and only the joint reset
  // clears them. A core reset after that edge, a lost lock included, then
  // still leaves the ring a done picture with its error.
  always_ff @(posedge clk or negedge joint_rst_n) begin
    if (!joint_rst_n) begin
      core_done <= 1'b0;
      core_axi_err <= 1'b0;
    end else if (last_response && pic_busy) begin
      core_done <= !core_done;
      core_axi_err <= pic_error || rd_error || response_error;
    end
  end

endmodule
