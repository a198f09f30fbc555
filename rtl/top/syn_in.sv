// Syntax port: gathers each macroblock's words into one header with its vector differences.
module syn_in
  import mc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             syn_valid,
  output logic             syn_ready,
  input  logic [SYN_W-1:0] syn_data,

  input  logic             pic_start,
  input  logic             pic_busy,
  input  logic [7:0]       pic_w,
  input  logic [7:0]       pic_h,

  output logic             mb_valid,
  input  logic             mb_ready,
  output logic [1:0]       mb_type,
  output logic [5:0]       mb_cbp,
  output logic [127:0]     mb_mvd,
  output logic             mb_first
);

  logic [1:0]   word_index;       // next word: 0 header, 1 and 2 the extra P_8x8 words
  logic         header_taken;     // header came in at the last edge
  logic [1:0]   header_type;
  logic [5:0]   header_cbp;
  logic [127:0] mvd;
  logic [31:0]  mvd_low;          // block 0, from the header word
  logic [63:0]  mvd_middle;       // blocks 1 and 2
  logic [31:0]  mvd_high;         // block 3
  logic [15:0]  mb_count;         // headers taken in this picture
  logic [15:0]  mb_total;

  logic         skip;
  logic         take;
  logic         mb_valid_held;
  logic [1:0]   word_index_held;
  logic         more_words;
  logic         header_clk;
  logic         middle_clk;
  logic         high_clk;

  // OUTPUT
  // Type 3 is decoded as P_Skip, whose difference and coded pattern are ignored
  assign skip = header_type == MB_SKIP || header_type == 2'd3;
  assign mb_type = skip ? MB_SKIP : header_type;
  assign mb_cbp = skip ? 6'd0 : header_cbp;
  assign mb_mvd = {mvd[127:32], skip ? 32'd0 : mvd[31:0]};

  // PORT
  // Each word goes straight into its field. Ready is never high two cycles
  // running, so the header's type is decoded from its register before the next
  // word can come, and ready depends on no port input.
  assign take = syn_valid && syn_ready;
  assign mb_valid_held = (mb_valid && !mb_ready) || (header_taken && header_type != MB_8X8);
  assign word_index_held = (header_taken && header_type == MB_8X8) ? 2'd1 : word_index;
  assign more_words = word_index_held != 2'd0 || (!mb_valid_held && mb_count < mb_total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_total <= '0;
    end else begin
      mb_total <= pic_w * pic_h;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_ready <= 1'b0;
      word_index <= '0;
      header_taken <= 1'b0;
      mb_count <= '0;
      mb_valid <= 1'b0;
    end else begin
      syn_ready <= !syn_ready && pic_busy && !pic_start && more_words;
      header_taken <= take && word_index == 2'd0;
      word_index <= word_index_held;
      mb_valid <= mb_valid_held;

      if (take) begin
        case (word_index)
          2'd0: begin
            mb_count <= mb_count + 16'd1;
          end
          2'd1: begin
            word_index <= 2'd2;
          end
          default: begin
            word_index <= 2'd0;
            mb_valid <= 1'b1;
          end
        endcase
      end

      if (pic_start) begin
        word_index <= '0;
        header_taken <= 1'b0;
        mb_count <= '0;
      end
    end
  end

  // FIELDS
  // The header word clears the differences of the words that follow it
  clock_gate u_gate_header (
    .clk(clk),
    .enable(take && word_index == 2'd0),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  clock_gate u_gate_middle (
    .clk(clk),
    .enable(take && !word_index[1]),
    .test_enable(scan_en),
    .gated_clk(middle_clk)
  );

  clock_gate u_gate_high (
    .clk(clk),
    .enable(take && word_index != 2'd1),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_type <= '0;
      header_cbp <= '0;
      mvd_low <= '0;
      mb_first <= 1'b0;
    end else begin
      header_type <= syn_data[33:32];
      header_cbp <= syn_data[39:34];
      mvd_low <= syn_data[31:0];
      mb_first <= mb_count == 16'd0;
    end
  end

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      mvd_middle <= '0;
    end else if (word_index[0]) begin
      mvd_middle <= syn_data;
    end else begin
      mvd_middle <= '0;
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      mvd_high <= '0;
    end else if (word_index == 2'd0) begin
      mvd_high <= '0;
    end else begin
      mvd_high <= syn_data[31:0];
    end
  end

  assign mvd = {mvd_high, mvd_middle, mvd_low};

endmodule
