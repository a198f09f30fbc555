// Reconstruction of predicted beats: residual and clip.
module recon
  import mc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Predicted beats from diff_filter
  input  logic                            beat_valid,
  input  logic [SAMPLES_PER_CYCLE*11-1:0] beat_pred,
  input  logic                            beat_chroma,
  input  logic [1:0]                      beat_plane,
  input  logic [7:0]                      beat_bx,
  input  logic [7:0]                      beat_by,
  input  logic [1:0]                      beat_unit,
  input  logic [2:0]                      beat_row,
  input  logic [1:0]                      beat_group,
  input  logic                            beat_coded,
  input  logic                            beat_blk_end,

  // Residual row read from rsd_fifo, data in the same cycle
  output logic [2:0]                      residual_row,
  input  logic [71:0]                     residual_data,
  output logic                            residual_release,  // block finished, buffer free

  // Reconstructed beats to pix_out (registered)
  output logic                            sample_valid,
  output logic [SAMPLES_PER_CYCLE*8-1:0]  sample_data,
  output logic                            sample_chroma,
  output logic [1:0]                      sample_plane,
  output logic [7:0]                      sample_bx,
  output logic [7:0]                      sample_by,
  output logic [1:0]                      sample_unit,
  output logic [2:0]                      sample_row,
  output logic [1:0]                      sample_group,

  output logic                            busy_next          // a beat is held after this edge
);

  localparam int S = SAMPLES_PER_CYCLE;

  logic [2:0]                    beat_col;
  logic [2:0]                    residual_col;
  logic [SAMPLES_PER_CYCLE*8-1:0] clipped;

  // RESIDUAL POSITION
  // A chroma quadrant takes half of each of four residual rows.
  assign beat_col = 3'(int'(beat_group) * S);
  assign residual_row = beat_chroma ? {beat_unit[1], beat_row[1:0]} : beat_row;
  assign residual_col = beat_chroma ? {beat_unit[0], beat_col[1:0]} : beat_col;
  assign residual_release = beat_valid && beat_blk_end && beat_coded;
  assign busy_next = beat_valid;

  // RESIDUAL AND CLIP
  always_comb begin
    for (int k = 0; k < S; k++) begin
      logic [3:0]         col;
      logic signed [8:0]  residual;
      logic signed [11:0] sum;

      col = {1'b0, residual_col} + 4'(k);
      residual = 9'sd0;
      if (beat_coded && !col[3]) begin
        residual = $signed(residual_data[9 * col[2:0] +: 9]);
      end

      sum = 12'($signed(beat_pred[11 * k +: 11])) + 12'(residual);

      if (sum[11]) begin
        clipped[8 * k +: 8] = 8'd0;
      end else if (sum[10:8] != 3'd0) begin
        clipped[8 * k +: 8] = 8'd255;
      end else begin
        clipped[8 * k +: 8] = sum[7:0];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= beat_valid;
    end
  end

  // Data follow every cycle and are qualified by the valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
      sample_chroma <= 1'b0;
      sample_plane <= 2'd0;
      sample_bx <= 8'd0;
      sample_by <= 8'd0;
      sample_unit <= 2'd0;
      sample_row <= 3'd0;
      sample_group <= 2'd0;
    end else begin
      sample_data <= clipped;
      sample_chroma <= beat_chroma;
      sample_plane <= beat_plane;
      sample_bx <= beat_bx;
      sample_by <= beat_by;
      sample_unit <= beat_unit;
      sample_row <= beat_row;
      sample_group <= beat_group;
    end
  end

endmodule
