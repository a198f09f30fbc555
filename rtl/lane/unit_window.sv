// Window of one prediction unit of a block: clamped columns and rows and the filter phases.
module unit_window
  import mc_pkg::*;
(
  input  logic [BLK_W-1:0] desc,
  input  logic [1:0]       unit,
  output logic             chroma,
  output logic [2:0]       phase_x,
  output logic [2:0]       phase_y,
  output logic [10:0]      col_low,
  output logic [10:0]      col_high,
  output logic [3:0]       col_skip,
  output logic [10:0]      row_low,
  output logic [10:0]      row_high,
  output logic [3:0]       row_skip
);

  logic [31:0] vector;
  logic [10:0] origin_x;
  logic [10:0] origin_y;

  // DESCRIPTOR FIELDS
  assign chroma = (desc[1:0] != PLANE_Y);
  assign vector = desc[36 + 32 * unit +: 32];

  // Chroma quadrants sit 4 samples right of and below the block corner
  assign origin_x = {desc[9:2], chroma & unit[0], 2'd0};
  assign origin_y = {desc[17:10], chroma & unit[1], 2'd0};

  window_axis u_axis_x (
    .origin(origin_x),
    .motion(vector[15:0]),
    .size_mb(desc[25:18]),
    .chroma(chroma),
    .phase(phase_x),
    .low(col_low),
    .high(col_high),
    .skip(col_skip)
  );

  window_axis u_axis_y (
    .origin(origin_y),
    .motion(vector[31:16]),
    .size_mb(desc[33:26]),
    .chroma(chroma),
    .phase(phase_y),
    .low(row_low),
    .high(row_high),
    .skip(row_skip)
  );

endmodule
