// Clamped first and last sample of one axis of a unit's window.
module window_axis (
  input  logic [10:0] origin,        // unit position in samples of the plane
  input  logic [15:0] motion,        // vector component, quarter luma samples
  input  logic [7:0]  size_mb,       // picture size in macroblocks
  input  logic        chroma,
  output logic [2:0]  phase,
  output logic [10:0] low,           // first window sample after clamping
  output logic [10:0] high,          // last window sample after clamping
  output logic [3:0]  skip           // window samples that clamp to sample 0
);

  logic signed [15:0] shift;
  logic signed [15:0] lead;
  logic signed [15:0] size;          // plane size in samples
  logic signed [15:0] first;
  logic signed [15:0] last;
  logic signed [15:0] first_over;
  logic signed [15:0] last_over;
  logic signed [15:0] first_negated;
  logic [10:0]        limit;

  // POSITION
  // A luma window at phase 3 starts one sample later, because that phase uses taps -1 to +3
  assign shift = chroma ? {{3{motion[15]}}, motion[15:3]} : {{2{motion[15]}}, motion[15:2]};
  assign lead = chroma ? 16'sd0 : ((motion[1:0] == 2'd3) ? -16'sd1 : -16'sd2);
  assign size = chroma ? $signed({5'd0, size_mb, 3'd0}) : $signed({4'd0, size_mb, 4'd0});
  assign phase = chroma ? motion[2:0] : {1'b0, motion[1:0]};

  // The sums against the plane's edges are formed beside the ends themselves, so that the
  // clamp waits for one adder only
  assign first = $signed({5'd0, origin}) + shift + lead;
  assign last = $signed({5'd0, origin}) + shift + lead + (chroma ? 16'sd4 : 16'sd11);
  assign first_over = $signed({5'd0, origin}) + shift + lead - size;
  assign last_over = $signed({5'd0, origin}) + shift + lead + (chroma ? 16'sd4 : 16'sd11) - size;
  assign first_negated = -$signed({5'd0, origin}) - shift - lead;
  assign limit = size[10:0] - 11'd1;

  // CLAMP
  always_comb begin
    if (first[15]) begin
      low = 11'd0;
    end else if (!first_over[15]) begin
      low = limit;
    end else begin
      low = first[10:0];
    end
    if (last[15]) begin
      high = 11'd0;
    end else if (!last_over[15]) begin
      high = limit;
    end else begin
      high = last[10:0];
    end
    if (!first[15]) begin
      skip = 4'd0;
    end else if (first_negated[14:4] != 11'd0) begin
      skip = 4'd15;
    end else begin
      skip = first_negated[3:0];
    end
  end

endmodule
