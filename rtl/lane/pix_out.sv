// Output word packing and the lane's pixel port.
module pix_out
  import mc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Reconstructed beats from recon
  input  logic                           sample_valid,
  input  logic [SAMPLES_PER_CYCLE*8-1:0] sample_data,
  input  logic                           sample_chroma,
  input  logic [1:0]                     sample_plane,
  input  logic [7:0]                     sample_bx,
  input  logic [7:0]                     sample_by,
  input  logic [1:0]                     sample_unit,
  input  logic [2:0]                     sample_row,
  input  logic [1:0]                     sample_group,

  // Word space, taken by diff_filter before it sends the beat that ends a word
  input  logic                           word_reserve,
  output logic                           pix_space,

  // Lane port
  output logic                           pix_valid,
  input  logic                           pix_ready,
  output logic [PIX_W-1:0]               pix_data,

  output logic                           busy_next      // a word is reserved or waits after this edge
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int WORDS = 2;              // output register and skid register

  logic [2:0]       sample_col;
  logic [7:0]       incoming [4];
  logic [7:0]       held [8];
  logic             end_low;
  logic             end_high;
  logic             word_valid;
  logic [31:0]      word_samples;
  logic [PIX_W-1:0] word;
  logic             take;
  logic             skid_valid;
  logic [PIX_W-1:0] skid_data;
  logic [1:0]       reserved;
  logic [1:0]       reserved_next;

  // WORD ASSEMBLY
  // A beat that covers column 3 or 7 ends a word. Samples of the word that came
  // in earlier beats are taken from the held row.
  assign sample_col = 3'(int'(sample_group) * S);
  assign end_low = ({1'b0, sample_col} <= 4'd3) && ({1'b0, sample_col} + 4'(S - 1) >= 4'd3);
  assign end_high = !sample_chroma && ({1'b0, sample_col} + 4'(S - 1) >= 4'd7);
  assign word_valid = sample_valid && (end_low || end_high);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      incoming[k] = (k < S) ? sample_data[8 * (k % S) +: 8] : 8'd0;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] position;
      logic [3:0] offset;

      position = {1'b0, end_high, 2'(p)};
      offset = position - {1'b0, sample_col};
      if (position >= {1'b0, sample_col} && offset < 4'(S)) begin
        word_samples[8 * p +: 8] = incoming[offset[1:0]];
      end else begin
        word_samples[8 * p +: 8] = held[position[2:0]];
      end
    end
  end

  // At four samples a beat every word comes whole, so no row is held
  if (S < 4) begin : gen_held
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int p = 0; p < 8; p++) begin
          held[p] <= 8'd0;
        end
      end else begin
        for (int k = 0; k < S; k++) begin
          logic [3:0] position;

          position = {1'b0, sample_col} + 4'(k);
          if (sample_valid && !position[3]) begin
            held[position[2:0]] <= sample_data[8 * k +: 8];
          end
        end
      end
    end
  end else begin : gen_whole
    always_comb begin
      for (int p = 0; p < 8; p++) begin
        held[p] = 8'd0;
      end
    end
  end

  // WORD ADDRESS
  // Luma rows 0 to 3 fill the upper tile, chroma quadrants 0 and 1 likewise.
  always_comb begin
    word[1:0] = sample_plane;
    word[9:2] = sample_bx;
    word[18:10] = {sample_by, sample_chroma ? sample_unit[1] : sample_row[2]};
    word[21:19] = {sample_row[1:0], sample_chroma ? sample_unit[0] : end_high};
    word[53:22] = word_samples;
  end

  // PORT REGISTERS
  // Space for every word is reserved before its last beat leaves diff_filter,
  // so the skid register never overflows and the port ready stops here.
  assign take = pix_valid && pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (!pix_valid || take) begin
      pix_valid <= skid_valid || word_valid;
      if (skid_valid) begin
        pix_data <= skid_data;
        skid_valid <= word_valid;
        skid_data <= word;
      end else begin
        pix_data <= word;
      end
    end else if (word_valid) begin
      skid_valid <= 1'b1;
      skid_data <= word;
    end
  end

  // WORD SPACE
  assign reserved_next = reserved + {1'b0, word_reserve} - {1'b0, take};

  // A word is reserved from the filter's beat that ends it until the port takes it, so this
  // also covers both port registers
  assign busy_next = (reserved_next != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 2'd0;
      pix_space <= 1'b0;
    end else begin
      reserved <= reserved_next;
      pix_space <= (reserved_next < 2'(WORDS));
    end
  end

  // CHECKS
  logic in_reset;

  assign in_reset = !rst_n;

  skid_free : assert property (@(posedge clk) disable iff (in_reset)
    !(pix_valid && !pix_ready && word_valid && skid_valid));

endmodule
