// AXI4 write master: each full tile goes out as a burst to both output pictures.
module axi_wr
  import mc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Picture
  input  logic              pic_start,
  input  logic [7:0]        pic_w,
  input  logic [7:0]        pic_h,
  input  logic [15:0]       dec_base,
  input  logic [15:0]       bgout_base,
  output logic              pic_done,
  output logic              last_response,  // the picture's last response is taken in this cycle
  output logic              response_error, // a response with an error is taken in this cycle

  // Full tiles and freed slots
  input  logic              tile_valid,
  output logic              tile_ready,
  input  logic [4:0]        tile_slot,
  input  logic [1:0]        tile_plane,
  input  logic [7:0]        tile_x,
  input  logic [8:0]        tile_y,
  output logic              free_valid,
  output logic [4:0]        free_slot,

  // Buffer reads, data one cycle after the enable
  output logic              dec_rd_en,
  output logic              bg_rd_en,
  output logic [7:0]        rd_addr,
  input  logic [31:0]       dec_rd_data,
  input  logic [31:0]       bg_rd_data,

  // AXI4 write address, data and response
  output logic              axw_awvalid,
  input  logic              axw_awready,
  output logic [ADDR_W-1:0] axw_awaddr,
  output logic [7:0]        axw_awlen,
  output logic [2:0]        axw_awsize,
  output logic [1:0]        axw_awburst,
  output logic              axw_wvalid,
  input  logic              axw_wready,
  output logic [AXI_W-1:0]  axw_wdata,
  output logic [15:0]       axw_wstrb,
  output logic              axw_wlast,
  input  logic              axw_bvalid,
  output logic              axw_bready,
  input  logic [1:0]        axw_bresp
);

  // BURST SHAPE
  assign axw_awlen = 8'd1;
  assign axw_awsize = 3'd4;
  assign axw_awburst = 2'd1;
  assign axw_wstrb = '1;

  // PICTURE SIZE
  // Settings are static while a picture runs, and the first tile comes many
  // cycles after the start.
  logic [14:0] area;                     // W H
  logic [22:0] cb_offset;                // 256 W H
  logic [22:0] cr_offset;                // 320 W H

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      area <= 15'd0;
      cr_offset <= 23'd0;
    end else begin
      area <= 15'(pic_w * pic_h);
      cr_offset <= {area, 8'd0} + {2'd0, area, 6'd0};
    end
  end

  assign cb_offset = {area, 8'd0};

  // TILE JOB
  // One tile at a time: its two addresses go out on AW while its 16 words are
  // read from the buffers into four W beats.
  logic       address_busy;
  logic       read_busy;
  logic [4:0] job_slot;
  logic [1:0] job_plane;
  logic [7:0] job_x;
  logic [8:0] job_y;
  logic       accept;
  logic       job_clk;

  assign tile_ready = !address_busy && !read_busy;
  assign accept = tile_valid && tile_ready;

  clock_gate u_gate_job (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_slot <= 5'd0;
      job_plane <= 2'd0;
      job_x <= 8'd0;
      job_y <= 9'd0;
    end else begin
      job_slot <= tile_slot;
      job_plane <= tile_plane;
      job_x <= tile_x;
      job_y <= tile_y;
    end
  end

  // ADDRESSES
  // Step 1 forms the tile index, step 2 the offset in the picture, step 3 both
  // addresses, steps 4 and 5 hand them to the AW port.
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_INDEX = 3'd1;
  localparam logic [2:0] STEP_OFFSET = 3'd2;
  localparam logic [2:0] STEP_ADDRESS = 3'd3;
  localparam logic [2:0] STEP_DEC = 3'd4;
  localparam logic [2:0] STEP_BG = 3'd5;

  logic [2:0]        step;
  logic [8:0]        tiles_per_row;
  logic [16:0]       tile_index;
  logic [23:0]       tile_offset;
  logic [ADDR_W-1:0] dec_address;
  logic [ADDR_W-1:0] bg_address;
  logic [22:0]       plane_offset;
  logic              aw_push;
  logic [ADDR_W-1:0] aw_push_address;
  logic              aw_spare_valid;
  logic              index_clk;
  logic              offset_clk;
  logic              address_clk;

  assign tiles_per_row = (job_plane == PLANE_Y) ? {pic_w, 1'b0} : {1'b0, pic_w};
  assign address_busy = step != STEP_IDLE;

  always_comb begin
    case (job_plane)
      PLANE_CB: plane_offset = cb_offset;
      PLANE_CR: plane_offset = cr_offset;
      default: plane_offset = 23'd0;
    endcase
  end

  assign aw_push = (step == STEP_DEC || step == STEP_BG) && !aw_spare_valid;
  assign aw_push_address = (step == STEP_DEC) ? dec_address : bg_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (accept) begin
            step <= STEP_INDEX;
          end
        end
        STEP_INDEX: begin
          step <= STEP_OFFSET;
        end
        STEP_OFFSET: begin
          step <= STEP_ADDRESS;
        end
        STEP_ADDRESS: begin
          step <= STEP_DEC;
        end
        STEP_DEC: begin
          if (aw_push) begin
            step <= STEP_BG;
          end
        end
        default: begin
          if (aw_push) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // Each step's result has its own clock, running only in that step
  clock_gate u_gate_index (
    .clk(clk),
    .enable(step == STEP_INDEX),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  clock_gate u_gate_offset (
    .clk(clk),
    .enable(step == STEP_OFFSET),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  clock_gate u_gate_address (
    .clk(clk),
    .enable(step == STEP_ADDRESS),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_index <= 17'd0;
    end else begin
      tile_index <= 17'(job_y * tiles_per_row) + {9'd0, job_x};
    end
  end

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_offset <= 24'd0;
    end else begin
      tile_offset <= {2'd0, tile_index, 5'd0} + {1'd0, plane_offset};
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_address <= '0;
      bg_address <= '0;
    end else begin
      dec_address <= {dec_base, 16'd0} + {8'd0, tile_offset};
      bg_address <= {bgout_base, 16'd0} + {8'd0, tile_offset};
    end
  end

  // AW PORT
  // The port register and one spare. AWREADY only selects what the port
  // register loads next.
  logic [ADDR_W-1:0] aw_spare_address;
  logic              aw_free;
  logic              aw_load;
  logic              aw_spare_load;
  logic              aw_clk;
  logic              aw_spare_clk;

  assign aw_free = !axw_awvalid || axw_awready;
  assign aw_load = aw_free && (aw_spare_valid || aw_push);
  assign aw_spare_load = !aw_free && aw_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axw_awvalid <= 1'b0;
      aw_spare_valid <= 1'b0;
    end else if (aw_free) begin
      axw_awvalid <= aw_spare_valid || aw_push;
      aw_spare_valid <= 1'b0;
    end else if (aw_push) begin
      aw_spare_valid <= 1'b1;
    end
  end

  clock_gate u_gate_awaddr (
    .clk(clk),
    .enable(aw_load),
    .test_enable(scan_en),
    .gated_clk(aw_clk)
  );

  clock_gate u_gate_aw_spare (
    .clk(clk),
    .enable(aw_spare_load),
    .test_enable(scan_en),
    .gated_clk(aw_spare_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      axw_awaddr <= '0;
    end else if (aw_spare_valid) begin
      axw_awaddr <= aw_spare_address;
    end else begin
      axw_awaddr <= aw_push_address;
    end
  end

  always_ff @(posedge aw_spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_spare_address <= '0;
    end else begin
      aw_spare_address <= aw_push_address;
    end
  end

  // BUFFER READS
  // Read k of a tile is word k mod 8, from the decoded picture's buffer for
  // k < 8 and from the background update's after that. A beat's four reads
  // start only when the W port has room for it, counting beats still in the
  // read pipe, so a returning beat never waits.
  logic [3:0] read_index;
  logic       read_go;
  logic       read_last;
  logic [1:0] w_count;                   // beats in the W port register and spare
  logic [1:0] w_in_flight;               // beats whose reads have started
  logic       beat_start;
  logic       w_push;
  logic       w_push_last;
  logic       w_spare_valid;

  assign w_count = {1'b0, axw_wvalid} + {1'b0, w_spare_valid};
  assign beat_start = read_busy && read_index[1:0] == 2'd0;
  assign read_go = read_busy && (read_index[1:0] != 2'd0 || ({1'b0, w_count} + {1'b0, w_in_flight}) < 3'd2);
  assign read_last = read_go && read_index == 4'd15;
  assign dec_rd_en = read_go && !read_index[3];
  assign bg_rd_en = read_go && read_index[3];
  assign rd_addr = {job_slot, read_index[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_index <= 4'd0;
      free_valid <= 1'b0;
      free_slot <= 5'd0;
    end else begin
      if (accept) begin
        read_busy <= 1'b1;
      end else if (read_last) begin
        read_busy <= 1'b0;
      end
      if (read_go) begin
        read_index <= read_index + 4'd1;
      end
      free_valid <= read_last;
      free_slot <= job_slot;
    end
  end

  // BEAT ASSEMBLY
  logic             return_valid;
  logic [3:0]       return_index;
  logic [31:0]      return_word;
  logic [95:0]      beat_low;            // words 0 to 2 of the beat
  logic [AXI_W-1:0] w_push_data;

  assign return_word = return_index[3] ? bg_rd_data : dec_rd_data;
  assign w_push = return_valid && return_index[1:0] == 2'd3;
  assign w_push_data = {return_word, beat_low};
  assign w_push_last = return_index[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_index <= 4'd0;
      w_in_flight <= 2'd0;
    end else begin
      return_valid <= read_go;
      return_index <= read_index;
      w_in_flight <= w_in_flight + {1'b0, read_go && beat_start} - {1'b0, w_push};
    end
  end

  // The buffers' read data go straight into the word's register, whose clock
  // runs only when that word returns. No enable multiplexer is left on this
  // path, which starts at the SRAM's slow read access.
  for (genvar k = 0; k < 3; k++) begin : gen_beat_low
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate_beat_word (
      .clk(clk),
      .enable(return_valid && return_index[1:0] == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= return_word;
    end

    assign beat_low[32 * k +: 32] = word;
  end

  // W PORT
  logic [AXI_W-1:0] w_spare_data;
  logic             w_spare_last;
  logic             w_free;
  logic             w_load;
  logic             w_spare_load;
  logic             w_clk;
  logic             w_spare_clk;

  assign w_free = !axw_wvalid || axw_wready;
  assign w_load = w_free && (w_spare_valid || w_push);
  assign w_spare_load = !w_free && w_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axw_wvalid <= 1'b0;
      w_spare_valid <= 1'b0;
    end else if (w_free) begin
      axw_wvalid <= w_spare_valid || w_push;
      w_spare_valid <= 1'b0;
    end else if (w_push) begin
      w_spare_valid <= 1'b1;
    end
  end

  clock_gate u_gate_wdata (
    .clk(clk),
    .enable(w_load),
    .test_enable(scan_en),
    .gated_clk(w_clk)
  );

  clock_gate u_gate_w_spare (
    .clk(clk),
    .enable(w_spare_load),
    .test_enable(scan_en),
    .gated_clk(w_spare_clk)
  );

  always_ff @(posedge w_clk or negedge rst_n) begin
    if (!rst_n) begin
      axw_wdata <= '0;
      axw_wlast <= 1'b0;
    end else if (w_spare_valid) begin
      axw_wdata <= w_spare_data;
      axw_wlast <= w_spare_last;
    end else begin
      axw_wdata <= w_push_data;
      axw_wlast <= w_push_last;
    end
  end

  always_ff @(posedge w_spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_spare_data <= '0;
      w_spare_last <= 1'b0;
    end else begin
      w_spare_data <= w_push_data;
      w_spare_last <= w_push_last;
    end
  end

  // WRITE RESPONSES
  // BREADY comes from a register that rises after reset. A picture is done
  // when 24 W H responses have come. Responses are counted at their handshake,
  // and the last one and any error are flagged in the same cycle, so that the
  // picture's outcome is taken at the edge that takes its last response.
  logic        response_take;
  logic [18:0] responses;
  logic [18:0] responses_due;

  assign responses_due = {area, 4'd0} + {1'b0, area, 3'd0};
  assign response_take = axw_bvalid && axw_bready;
  assign last_response = response_take && responses + 19'd1 == responses_due;
  assign response_error = response_take && axw_bresp != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axw_bready <= 1'b0;
      responses <= 19'd0;
      pic_done <= 1'b0;
    end else begin
      axw_bready <= 1'b1;
      pic_done <= last_response;
      if (pic_start) begin
        responses <= 19'd0;
      end else if (response_take) begin
        responses <= responses + 19'd1;
      end
    end
  end

  // CHECKS
  logic in_reset;

  assign in_reset = !rst_n;

  w_room : assert property (@(posedge clk) disable iff (in_reset)
    w_push |-> !w_spare_valid);
  aw_stable : assert property (@(posedge clk) disable iff (in_reset)
    axw_awvalid && !axw_awready |=> axw_awvalid && $stable(axw_awaddr));
  w_stable : assert property (@(posedge clk) disable iff (in_reset)
    axw_wvalid && !axw_wready |=> axw_wvalid && $stable(axw_wdata) && $stable(axw_wlast));

endmodule
