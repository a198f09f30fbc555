// Fill buffer of one cache, which holds the two beats of a line and writes them one word per write slot.
module fill_buffer
  import mc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write_slot,

  // Beats for this cache, straight from the lane port
  input  logic               beat_valid,
  input  logic               beat_index,
  input  logic [ENTRY_W-1:0] beat_entry,
  input  logic [AXI_W-1:0]   beat_data,

  // SRAM write port
  output logic               write_en,
  output logic [7:0]         write_addr,
  output logic [31:0]        write_data,

  // Line written, entry and credit
  output logic               line_done,
  output logic [ENTRY_W-1:0] line_entry,

  output logic               busy_next     // a line is held after this edge
);

  logic               busy;
  logic               upper_present;
  logic [ENTRY_W-1:0] entry;
  logic [2:0]         word;
  logic               first_arrived;
  logic               first_late;
  logic               lower_load;
  logic               upper_load;
  logic               lower_clk;
  logic               upper_clk;
  logic [AXI_W-1:0]   lower;
  logic [AXI_W-1:0]   upper;

  assign lower_load = beat_valid & ~beat_index;
  assign upper_load = beat_valid & beat_index;

  // BEAT REGISTERS
  // These are the lane's input registers for fill data, loaded only when a beat arrives
  clock_gate u_lower_gate (
    .clk(clk),
    .enable(lower_load),
    .test_enable(scan_en),
    .gated_clk(lower_clk)
  );

  clock_gate u_upper_gate (
    .clk(clk),
    .enable(upper_load),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower <= '0;
    end else begin
      lower <= beat_data;
    end
  end

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= '0;
    end else begin
      upper <= beat_data;
    end
  end

  // WORD WRITES
  // Word w is written at the first write slot at which its beat is present and word w-1 is written
  assign write_en = write_slot & busy & (~word[2] | upper_present);
  assign write_addr = {entry, word};
  assign write_data = word[2] ? upper[32 * word[1:0] +: 32] : lower[32 * word[1:0] +: 32];
  assign line_done = write_en & (word == 3'd7);
  assign line_entry = entry;

  // LINE STATE
  assign busy_next = lower_load | (busy & ~line_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      upper_present <= 1'b0;
      entry <= '0;
      word <= '0;
      first_arrived <= 1'b0;
    end else begin
      first_arrived <= lower_load;
      if (lower_load) begin
        busy <= 1'b1;
        upper_present <= 1'b0;
        entry <= beat_entry;
        word <= '0;
      end else begin
        if (write_en) begin
          word <= word + 3'd1;
        end
        if (line_done) begin
          busy <= 1'b0;
        end
        if (upper_load) begin
          upper_present <= 1'b1;
        end
      end
    end
  end

  // CHECKS
  // A first beat in the register at the last edge has its word 0 written at this edge or the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_late <= 1'b0;
    end else begin
      first_late <= first_arrived & ~write_en;
    end
  end

  first_word_in_two_edges: assert property (@(posedge clk) disable iff (!rst_n)
    first_late |-> write_en && word == 3'd0);
  first_beat_when_free: assert property (@(posedge clk) disable iff (!rst_n) lower_load |-> !busy);
  second_beat_of_line: assert property (@(posedge clk) disable iff (!rst_n)
    upper_load |-> busy && !upper_present && beat_entry == entry);

endmodule
