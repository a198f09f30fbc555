// Motion-vector prediction of each macroblock against its left neighbour and the row store.
module mv_pred
  import mc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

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
      mbv_x <= '0;
      mbv_y <= '0;
      for (int k = 0; k < 4; k++) begin
        vec[k] <= '0;
      end
      left_b1 <= '0;
      left_b3 <= '0;
      above_b2 <= '0;
      above_b3 <= '0;
      above_right_b2 <= '0;
      above_left_b3 <= '0;
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
      ram_vec <= '0;
    end else begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      case (state)
        IDLE: begin
          if (mb_valid) begin
            if (mb_first) begin
              mbv_x <= '0;
              mbv_y <= '0;
            end else if (last_column) begin
              mbv_x <= '0;
              mbv_y <= mbv_y + 7'd1;
            end else begin
              mbv_x <= mbv_x + 7'd1;
            end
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
              if (above_avail) begin
                above_b2 <= ram_rdata[31:0];
              end
            end
            3'd3: begin
              if (above_avail) begin
                above_b3 <= ram_rdata[31:0];
              end
            end
            default: begin
              if (above_right_avail) begin
                above_right_b2 <= ram_rdata[31:0];
              end
              block <= '0;
              issued <= 1'b0;
              state <= PREDICT;
            end
          endcase
        end

        PREDICT: begin
          issued <= 1'b1;
          if (pred_valid) begin
            if (split) begin
              vec[block] <= block_vec;
            end else begin
              for (int k = 0; k < 4; k++) begin
                vec[k] <= block_vec;
              end
            end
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
          ram_vec <= step[0] ? vec[3] : vec[2];
          step <= step + 3'd1;
          if (step[0]) begin
            left_b1 <= vec[1];
            left_b3 <= vec[3];
            above_left_b3 <= above_b3;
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

endmodule
