// Difference filter of a lane: horizontal pass per window row, vertical pass per output row.
module diff_filter
  import mc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Window rows, held from registers until the transfer. Sample k of a row is
  // window column k. A luma window starts two samples before the integer
  // position, or one sample before it when that axis has phase 3, so that the
  // twelve columns and rows cover every tap.
  input  logic                           row_valid,
  output logic                           row_ready,
  input  logic [95:0]                    row_ref,
  input  logic [95:0]                    row_bg,
  input  logic                           row_chroma,
  input  logic [2:0]                     row_fx,
  input  logic [2:0]                     row_fy,
  input  logic                           row_first,
  input  logic                           row_last,
  input  logic [1:0]                     row_unit,
  input  logic                           row_blk_last,
  input  logic                           row_coded,
  input  logic [1:0]                     row_plane,
  input  logic [7:0]                     row_bx,
  input  logic [7:0]                     row_by,

  // Residual rows of the current coded block that rsd_fifo holds
  input  logic [3:0]                     residual_count,
  input  logic                           residual_release,

  // Output word space in pix_out
  input  logic                           pix_space,
  output logic                           word_reserve,   // one word of pix_out space taken

  // Predicted beats, SAMPLES_PER_CYCLE samples of one output row (registered)
  output logic                            beat_valid,
  output logic [SAMPLES_PER_CYCLE*11-1:0] beat_pred,     // prediction before the residual, signed
  output logic                            beat_chroma,
  output logic [1:0]                      beat_plane,
  output logic [7:0]                      beat_bx,
  output logic [7:0]                      beat_by,
  output logic [1:0]                      beat_unit,
  output logic [2:0]                      beat_row,      // output row in the unit
  output logic [1:0]                      beat_group,    // samples from column beat_group * SAMPLES_PER_CYCLE
  output logic                            beat_coded,
  output logic                            beat_blk_end,  // last beat of the block

  output logic                            busy_next      // a row or beat is held after this edge
);


  localparam int S = SAMPLES_PER_CYCLE;
  localparam int LUMA_GROUPS = (8 + S - 1) / S;
  localparam int CHROMA_GROUPS = (4 + S - 1) / S;

  // Five-tap sum of the luma phase table at a scale of 128, over window samples
  // y0 to y4 from the window start. Phase 3 is phase 1 with the taps reversed.
  // Each slot is one shifted tap, so the whole sum is a single adder tree.
  function automatic logic signed [24:0] luma_sum(input logic signed [24:0] y0,
                                                  input logic signed [24:0] y1,
                                                  input logic signed [24:0] y2,
                                                  input logic signed [24:0] y3,
                                                  input logic signed [24:0] y4,
                                                  input logic [1:0]         phase);
    logic               reverse;
    logic               half;
    logic               quarter;
    logic signed [24:0] outer_left;
    logic signed [24:0] left;
    logic signed [24:0] right;
    logic signed [24:0] outer_right;
    logic signed [24:0] centre_slot;
    logic signed [24:0] right_high;
    logic signed [24:0] right_middle;
    logic signed [24:0] right_low;
    logic signed [24:0] left_slot;
    logic signed [24:0] outer_high;
    logic signed [24:0] outer_low;
    logic signed [24:0] far_slot;

    reverse = (phase == 2'd3);
    half = (phase == 2'd2);
    quarter = phase[0];
    outer_left = reverse ? y4 : y0;
    left = reverse ? y3 : y1;
    right = reverse ? y1 : y3;
    outer_right = reverse ? y0 : y4;

    // Phase 0: 128 y2
    // Phase 1: 96 y2 + 42 y3 - 2 y1 - 7 y4 - y0
    // Phase 2: 80 y2 + 80 y3 - 16 y1 - 16 y4
    if (half) begin
      centre_slot = y2 <<< 4;
      right_high = right <<< 6;
      right_middle = right <<< 4;
      right_low = 25'sd0;
      left_slot = left <<< 4;
      outer_high = outer_right <<< 4;
      outer_low = 25'sd0;
      far_slot = 25'sd0;
    end else if (quarter) begin
      centre_slot = y2 <<< 5;
      right_high = right <<< 5;
      right_middle = right <<< 3;
      right_low = right <<< 1;
      left_slot = left <<< 1;
      outer_high = outer_right <<< 3;
      outer_low = outer_right;
      far_slot = outer_left;
    end else begin
      centre_slot = y2 <<< 6;
      right_high = 25'sd0;
      right_middle = 25'sd0;
      right_low = 25'sd0;
      left_slot = 25'sd0;
      outer_high = 25'sd0;
      outer_low = 25'sd0;
      far_slot = 25'sd0;
    end

    return (y2 <<< 6) + centre_slot + right_high + right_middle + right_low + outer_low
           - left_slot - outer_high - far_slot;
  endfunction

  // Bilinear pair at eighth-sample phases: (8 - phase) y0 + phase y1
  function automatic logic signed [24:0] chroma_sum(input logic signed [24:0] y0,
                                                    input logic signed [24:0] y1,
                                                    input logic [2:0]         phase);
    logic signed [24:0] step;

    step = y1 - y0;
    return (y0 <<< 3) + (phase[0] ? step : 25'sd0) + (phase[1] ? (step <<< 1) : 25'sd0) +
           (phase[2] ? (step <<< 2) : 25'sd0);
  endfunction

  // CONTROL
  logic                h_go;
  logic                h_last;
  logic [1:0]          h_group;
  logic                shift;
  logic                v_active;
  logic                v_active_next;
  logic [1:0]          v_group;
  logic                v_last;
  logic                v_go;
  logic [3:0]          cur_index;     // window row of the newest filtered row in its unit
  logic [3:0]          next_index;
  logic [3:0]          row_index;

  // The horizontal pass of a row waits until the vertical pass of the previous
  // row is over, and it shifts the row bank on its first group.
  assign h_last = (h_group == (row_chroma ? 2'(CHROMA_GROUPS - 1) : 2'(LUMA_GROUPS - 1)));
  assign h_go = row_valid && !v_active;
  assign shift = h_go && (h_group == 2'd0);
  assign row_ready = h_last && !v_active;

  assign next_index = row_first ? 4'd0 : cur_index + 4'd1;
  assign row_index = (h_group == 2'd0) ? next_index : cur_index;

  // A unit's first output row follows its fifth luma row or second chroma row
  always_comb begin
    v_active_next = v_active;
    if (h_go && h_last) begin
      v_active_next = row_chroma ? (row_index >= 4'd1) : (row_index >= 4'd4);
    end else if (v_go && v_last) begin
      v_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_group <= 2'd0;
      v_active <= 1'b0;
    end else begin
      if (h_go) begin
        h_group <= h_last ? 2'd0 : h_group + 2'd1;
      end
      v_active <= v_active_next;
    end
  end

  // A row in its horizontal pass is still held by the row register, so only the vertical pass
  // and the beat register count here
  assign busy_next = v_active_next | v_go;

  // HORIZONTAL PASS
  logic [7:0]          ref_column [16];
  logic [7:0]          bg_column [16];
  logic signed [8:0]   diff [S + 4];
  logic signed [16:0]  h_out [S];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      ref_column[c] = (c < 12) ? row_ref[8 * (c % 12) +: 8] : 8'd0;
      bg_column[c] = (c < 12) ? row_bg[8 * (c % 12) +: 8] : 8'd0;
    end
  end

  always_comb begin
    for (int n = 0; n < S + 4; n++) begin
      logic [3:0] col;

      col = 4'(int'(h_group) * S + n);
      diff[n] = $signed({1'b0, ref_column[col]}) - $signed({1'b0, bg_column[col]});
    end
  end

  // ROW BANK
  // The newest filtered row is written a group of samples at a time, and the
  // four older rows only shift. The background rows keep the samples at the
  // integer position of the older rows 1 to 3 and of the newest row.
  logic signed [16:0]  older [4][8];
  logic signed [16:0]  newest [8];
  logic [7:0]          background [1:4][8];
  logic                shift_clk;
  logic [1:0]          bg_offset;
  logic                cur_chroma;
  logic [2:0]          cur_fy;
  logic                cur_blk_last;
  logic [1:0]          cur_unit;
  logic                cur_coded;
  logic [1:0]          cur_plane;
  logic [7:0]          cur_bx;
  logic [7:0]          cur_by;

  always_comb begin
    if (row_chroma) begin
      bg_offset = 2'd0;
    end else if (row_fx[1:0] == 2'd3) begin
      bg_offset = 2'd1;
    end else begin
      bg_offset = 2'd2;
    end
  end

  clock_gate u_gate_shift (
    .clk(clk),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 8; c++) begin
          older[r][c] <= 17'sd0;
        end
      end
      for (int r = 1; r < 5; r++) begin
        for (int c = 0; c < 8; c++) begin
          background[r][c] <= 8'd0;
        end
      end
      cur_chroma <= 1'b0;
      cur_fy <= 3'd0;
      cur_blk_last <= 1'b0;
      cur_unit <= 2'd0;
      cur_coded <= 1'b0;
      cur_plane <= 2'd0;
      cur_bx <= 8'd0;
      cur_by <= 8'd0;
      cur_index <= 4'd4;             // output row 0, see the beat register
    end else begin
      for (int r = 0; r < 3; r++) begin
        older[r] <= older[r + 1];
      end
      older[3] <= newest;
      for (int r = 1; r < 4; r++) begin
        background[r] <= background[r + 1];
      end
      for (int c = 0; c < 8; c++) begin
        background[4][c] <= bg_column[4'(c) + {2'd0, bg_offset}];
      end
      cur_chroma <= row_chroma;
      cur_fy <= row_fy;
      cur_blk_last <= row_blk_last;
      cur_unit <= row_unit;
      cur_coded <= row_coded;
      cur_plane <= row_plane;
      cur_bx <= row_bx;
      cur_by <= row_by;
      cur_index <= next_index;
    end
  end

  // Each group of the newest row has its own clock, enabled while the
  // horizontal pass writes it
  for (genvar g = 0; g < LUMA_GROUPS; g++) begin : gen_group
    logic group_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(h_go && (h_group == 2'(g))),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    for (genvar k = 0; k < S && g * S + k < 8; k++) begin : gen_slot
      logic signed [16:0] slot;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot <= 17'sd0;
        end else begin
          slot <= h_out[k];
        end
      end

      assign newest[g * S + k] = slot;
    end
  end

  // VERTICAL PASS
  logic [2:0]          out_row;
  logic [2:0]          residual_row;
  logic                word_end;
  logic                residual_ok;
  logic                release_wait;
  logic [10:0]         v_pred [S];

  assign out_row = cur_chroma ? 3'(cur_index - 4'd1) : 3'(cur_index - 4'd4);
  assign residual_row = cur_chroma ? {cur_unit[1], out_row[1:0]} : out_row;
  assign v_last = (v_group == (cur_chroma ? 2'(CHROMA_GROUPS - 1) : 2'(LUMA_GROUPS - 1)));

  // A beat that covers column 3, or column 7 of a luma row, ends an output word
  always_comb begin
    logic [3:0] first;
    logic [3:0] last;

    first = 4'(int'(v_group) * S);
    last = first + 4'(S - 1);
    word_end = ((first <= 4'd3) && (last >= 4'd3)) || (!cur_chroma && (last >= 4'd7));
  end

  // A coded block's rows wait for their residual row, and for the release of the
  // previous block's rows, which recon gives one cycle after the last beat.
  assign residual_ok = !cur_coded || (!release_wait && (residual_count > {1'b0, residual_row}));
  assign v_go = v_active && (!word_end || pix_space) && residual_ok;
  assign word_reserve = v_go && word_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_group <= 2'd0;
      release_wait <= 1'b0;
    end else begin
      if (v_go) begin
        v_group <= v_last ? 2'd0 : v_group + 2'd1;
      end
      if (v_go && v_last && cur_blk_last && cur_coded) begin
        release_wait <= 1'b1;
      end else if (residual_release) begin
        release_wait <= 1'b0;
      end
    end
  end

  // SHARED FILTER
  // A cycle runs either a horizontal or a vertical group, never both, so one
  // set of sums serves the two passes. The background sample and the rounding
  // constant of the vertical pass enter the sum below the shift, which adds them
  // exactly: bg + ((t + 8192) >> 14) = (t + 8192 + bg * 16384) >> 14.
  always_comb begin
    for (int k = 0; k < S; k++) begin
      logic [2:0]         col;
      logic signed [24:0] tap [5];
      logic signed [24:0] near;
      logic signed [24:0] far;
      logic [7:0]         bg;
      logic [1:0]         luma_phase;
      logic [2:0]         chroma_phase;
      logic signed [24:0] luma_extra;
      logic signed [24:0] chroma_extra;
      logic signed [24:0] luma;
      logic signed [24:0] chroma;

      col = 3'(int'(v_group) * S + k);
      if (cur_chroma) begin
        bg = background[3][col];
      end else if (cur_fy[1:0] == 2'd3) begin
        bg = background[1][col];
      end else begin
        bg = background[2][col];
      end

      if (v_active) begin
        for (int m = 0; m < 4; m++) begin
          tap[m] = 25'(older[m][col]);
        end
        tap[4] = 25'(newest[col]);
        near = 25'(older[3][col]);
        far = 25'(newest[col]);
        luma_phase = cur_fy[1:0];
        chroma_phase = cur_fy;
        luma_extra = 25'sd8192 + $signed({3'd0, bg, 14'd0});
        chroma_extra = 25'sd32 + $signed({11'd0, bg, 6'd0});
      end else begin
        for (int m = 0; m < 5; m++) begin
          tap[m] = 25'(diff[k + m]);
        end
        near = 25'(diff[k]);
        far = 25'(diff[k + 1]);
        luma_phase = row_fx[1:0];
        chroma_phase = row_fx;
        luma_extra = 25'sd0;
        chroma_extra = 25'sd0;
      end

      luma = luma_sum(tap[0], tap[1], tap[2], tap[3], tap[4], luma_phase) + luma_extra;
      chroma = chroma_sum(near, far, chroma_phase) + chroma_extra;
      h_out[k] = row_chroma ? chroma[16:0] : luma[16:0];
      v_pred[k] = cur_chroma ? chroma[16:6] : luma[24:14];
    end
  end

  // VERTICAL RESULT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= v_go;
    end
  end

  // Data follow every cycle and are qualified by the valid bit. Here, in recon and at the pixel
  // port they load every cycle the lane's clock runs, so they must already hold those values
  // when the idle gate closes. cur_index resets to 4, which gives output row 0, so that the reset
  // state loads zeros at all three stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_pred <= '0;
      beat_chroma <= 1'b0;
      beat_plane <= 2'd0;
      beat_bx <= 8'd0;
      beat_by <= 8'd0;
      beat_unit <= 2'd0;
      beat_row <= 3'd0;
      beat_group <= 2'd0;
      beat_coded <= 1'b0;
      beat_blk_end <= 1'b0;
    end else begin
      for (int k = 0; k < S; k++) begin
        beat_pred[11 * k +: 11] <= v_pred[k];
      end
      beat_chroma <= cur_chroma;
      beat_plane <= cur_plane;
      beat_bx <= cur_bx;
      beat_by <= cur_by;
      beat_unit <= cur_unit;
      beat_row <= out_row;
      beat_group <= v_group;
      beat_coded <= cur_coded;
      beat_blk_end <= v_last && cur_blk_last;
    end
  end

  // CHECKS
  logic in_reset;

  assign in_reset = !rst_n;

  luma_phase : assert property (@(posedge clk) disable iff (in_reset)
    !(row_valid && !row_chroma) || (row_fx[2] == 1'b0 && row_fy[2] == 1'b0));

endmodule
