// Motion-vector prediction of each macroblock against its left neighbour and the row store.
module mv_pred
  import mc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         mb_valid,
  output logic         mb_ready,
  input  logic [1:0]   mb_type,
  input  logic [5:0]   mb_cbp,
  input  logic [127:0] mb_mvd,
  input  logic         mb_first,

  input  logic [7:0]   pic_w,

  output logic         mbv_valid,
  input  logic         mbv_ready,
  output logic [127:0] mbv_mv,
  output logic [5:0]   mbv_cbp,
  output logic         mbv_first,
  output logic [6:0]   mbv_x,
  output logic [6:0]   mbv_y
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    PREDICT,
    STORE,
    DONE
  } state_t;

  state_t       state;
  logic [2:0]   step;
  logic [1:0]   block;
  logic         issued;

  logic         split;              // P_8x8
  logic [31:0]  vec [4];

  // NEIGHBOURS
  logic [31:0]  left_b1;
  logic [31:0]  left_b3;
  logic [31:0]  above_b2;
  logic [31:0]  above_b3;
  logic [31:0]  above_right_b2;
  logic [31:0]  above_left_b3;      // D

  // ROW STORE PORT
  logic         ram_en;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [31:0]  ram_vec;            // vector written, with its available bit set
  logic [63:0]  ram_rdata;

  logic         left_avail;
  logic         above_avail;
  logic         above_right_avail;
  logic         above_left_avail;
  logic         last_column;

  logic         median_valid;
  logic [31:0]  nb_a;
  logic [31:0]  nb_b;
  logic [31:0]  nb_c;
  logic         pred_valid;
  logic [31:0]  pred;
  logic [31:0]  block_mvd;
  logic [31:0]  block_vec;

  // The syntax word and the vectors are held until blk_dispatch has sent the
  // macroblock's last block, and both handshakes end at that edge.
  assign mbv_valid = state == DONE;
  assign mb_ready = mbv_valid && mbv_ready;
  assign mbv_mv = {vec[3], vec[2], vec[1], vec[0]};
  assign mbv_cbp = mb_cbp;
  assign mbv_first = mb_first;
  assign split = mb_type == MB_8X8;

  // AVAILABILITY
  // The row above is known from the row number alone, so the row store is never cleared.
  assign last_column = {1'b0, mbv_x} == pic_w - 8'd1;
  assign left_avail = mbv_x != 7'd0;
  assign above_avail = mbv_y != 7'd0;
  assign above_right_avail = above_avail && !last_column;
  assign above_left_avail = above_avail && left_avail;

  // NEIGHBOUR SELECTION
  // C falls back to D where it is unavailable, and to (0, 0) where D is too.
  always_comb begin
    nb_a = '0;
    nb_b = '0;
    nb_c = '0;
    if (!split) begin
      if (left_avail) begin
        nb_a = left_b1;
      end
      if (above_avail) begin
        nb_b = above_b2;
      end
      if (above_right_avail) begin
        nb_c = above_right_b2;
      end else if (above_left_avail) begin
        nb_c = above_left_b3;
      end
    end else begin
      case (block)
        2'd0: begin
          if (left_avail) begin
            nb_a = left_b1;
          end
          if (above_avail) begin
            nb_b = above_b2;
            nb_c = above_b3;
          end
        end
        2'd1: begin
          nb_a = vec[0];
          if (above_avail) begin
            nb_b = above_b3;
          end
          if (above_right_avail) begin
            nb_c = above_right_b2;
          end else if (above_avail) begin
            nb_c = above_b2;
          end
        end
        2'd2: begin
          if (left_avail) begin
            nb_a = left_b3;
          end
          nb_b = vec[0];
          nb_c = vec[1];
        end
        default: begin
          nb_a = vec[2];
          nb_b = vec[1];
          nb_c = vec[0];
        end
      endcase
    end
  end

  assign median_valid = state == PREDICT && !issued;

  mv_median u_median (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(median_valid),
    .a(nb_a),
    .b(nb_b),
    .c(nb_c),
    .out_valid(pred_valid),
    .pred(pred)
  );

  // VECTOR
  // Prediction plus difference, each component modulo 2^16
  assign block_mvd = mb_mvd[32 * block +: 32];
  assign block_vec[15:0] = pred[15:0] + block_mvd[15:0];
  assign block_vec[31:16] = pred[31:16] + block_mvd[31:16];

  sram_1p_256x64 u_row_store (
    .clk(clk),
    .en(ram_en),
    .we(ram_we),
    .addr(ram_addr),
    .wdata({31'd0, 1'b1, ram_vec}),
    .rdata(ram_rdata)
  );

  // SEQUENCE
  // Reads of the row above go out at FETCH steps 0 to 2 and their data are taken two
  // steps later, since the row store's read data follow the clock edge and the
  // control is registered. The block-2 and block-3 words are written back in STORE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      block <= '0;
      issued <= 1'b0;
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      case (state)
        IDLE: begin
          if (mb_valid) begin
            step <= '0;
            state <= FETCH;
          end
        end

        FETCH: begin
          step <= step + 3'd1;
          case (step)
            3'd0: begin
              ram_en <= above_avail;
              ram_addr <= {mbv_x, 1'b0};
            end
            3'd1: begin
              ram_en <= above_avail;
              ram_addr <= {mbv_x, 1'b1};
            end
            3'd2: begin
              ram_en <= above_right_avail;
              ram_addr <= {mbv_x + 7'd1, 1'b0};
            end
            default: ;
          endcase
          if (step[2]) begin
            block <= '0;
            issued <= 1'b0;
            state <= PREDICT;
          end
        end

        PREDICT: begin
          issued <= 1'b1;
          if (pred_valid) begin
            if (split && block != 2'd3) begin
              block <= block + 2'd1;
              issued <= 1'b0;
            end else begin
              step <= '0;
              state <= STORE;
            end
          end
        end

        STORE: begin
          ram_en <= 1'b1;
          ram_we <= 1'b1;
          ram_addr <= {mbv_x, step[0]};
          step <= step + 3'd1;
          if (step[0]) begin
            state <= DONE;
          end
        end

        default: begin
          if (mbv_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // POSITION
  logic position_clk;

  clock_gate u_gate_position (
    .clk(clk),
    .enable(state == IDLE && mb_valid),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbv_x <= '0;
      mbv_y <= '0;
    end else if (mb_first) begin
      mbv_x <= '0;
      mbv_y <= '0;
    end else if (last_column) begin
      mbv_x <= '0;
      mbv_y <= mbv_y + 7'd1;
    end else begin
      mbv_x <= mbv_x + 7'd1;
    end
  end

  // ROW ABOVE
  // Each word's clock runs at its FETCH step. Availability stays in the data,
  // which keeps the enables to a decode of the state and step registers.
  logic above_b2_clk;
  logic above_b3_clk;
  logic above_right_clk;

  clock_gate u_gate_above_b2 (
    .clk(clk),
    .enable(state == FETCH && step == 3'd2),
    .test_enable(scan_en),
    .gated_clk(above_b2_clk)
  );

  clock_gate u_gate_above_b3 (
    .clk(clk),
    .enable(state == FETCH && step == 3'd3),
    .test_enable(scan_en),
    .gated_clk(above_b3_clk)
  );

  clock_gate u_gate_above_right (
    .clk(clk),
    .enable(state == FETCH && step[2]),
    .test_enable(scan_en),
    .gated_clk(above_right_clk)
  );

  always_ff @(posedge above_b2_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_b2 <= '0;
    end else if (above_avail) begin
      above_b2 <= ram_rdata[31:0];
    end
  end

  always_ff @(posedge above_b3_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_b3 <= '0;
    end else if (above_avail) begin
      above_b3 <= ram_rdata[31:0];
    end
  end

  always_ff @(posedge above_right_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_right_b2 <= '0;
    end else if (above_right_avail) begin
      above_right_b2 <= ram_rdata[31:0];
    end
  end

  // BLOCK VECTORS
  // P_8x8 loads one block's vector a prediction, the other types all four
  for (genvar k = 0; k < 4; k++) begin : gen_vec
    logic        vector_clk;
    logic [31:0] vector;

    clock_gate u_gate_vec (
      .clk(clk),
      .enable(state == PREDICT && pred_valid && (!split || block == 2'(k))),
      .test_enable(scan_en),
      .gated_clk(vector_clk)
    );

    always_ff @(posedge vector_clk or negedge rst_n) begin
      if (!rst_n) begin
        vector <= '0;
      end else begin
        vector <= block_vec;
      end
    end

    assign vec[k] = vector;
  end

  // WRITE-BACK AND LEFT NEIGHBOURS
  logic ram_vec_clk;
  logic left_clk;

  clock_gate u_gate_ram_vec (
    .clk(clk),
    .enable(state == STORE),
    .test_enable(scan_en),
    .gated_clk(ram_vec_clk)
  );

  clock_gate u_gate_left (
    .clk(clk),
    .enable(state == STORE && step[0]),
    .test_enable(scan_en),
    .gated_clk(left_clk)
  );

  always_ff @(posedge ram_vec_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_vec <= '0;
    end else begin
      ram_vec <= step[0] ? vec[3] : vec[2];
    end
  end

  always_ff @(posedge left_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_b1 <= '0;
      left_b3 <= '0;
      above_left_b3 <= '0;
    end else begin
      left_b1 <= vec[1];
      left_b3 <= vec[3];
      above_left_b3 <= above_b3;
    end
  end

endmodule
