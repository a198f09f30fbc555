`timescale 1ns/1ps
// One SRAM port's reads, writes and enable-high cycles.
module sram_activity (
  input logic clk,
  input bit   counting,
  input bit   snap,
  input logic read,
  input logic write,
  input logic enable
);

  longint count [3];
  longint window [3];

  always @(posedge clk) begin
    if (counting) begin
      count[0] += read === 1'b1;
      count[1] += write === 1'b1;
      count[2] += enable === 1'b1;
    end
    if (snap)
      window = count;
  end

  function automatic void report(input string name);
    $display("ACTIVITY sram %s read %0d write %0d enable %0d", name, window[0], window[1], window[2]);
  endfunction

endmodule

// A lane's blocks in flight, idle cycles, cache accesses and clock gate enables.
module lane_activity #(
  parameter int GATES = 17
) (
  input logic             clk,
  input bit               counting,
  input logic             blk_taken,
  input logic             rsd_taken,
  input logic             fill_beat,
  input logic             miss_valid,
  input logic             pix_taken,
  input logic             ref_en,
  input logic             ref_we,
  input logic             bg_en,
  input logic             bg_we,
  input logic [GATES-1:0] gate_enable,
  input bit               snap
);

  localparam int WORDS_PER_BLOCK = 16;
  localparam int FIGURES = 6;

  // A block is in flight from the cycle its descriptor is taken to the cycle
  // its sixteenth output word is taken. A quiet cycle has no block in flight
  // and no transfer or request at any lane port.
  // In the order of the gate_enable concatenation, whose first element is its top bit
  localparam string GATE_NAMES [GATES] = '{
    "u_diff_filter.u_gate_shift", "u_diff_filter.gen_group[0].u_gate", "u_diff_filter.gen_group[1].u_gate",
    "u_diff_filter.gen_group[2].u_gate", "u_diff_filter.gen_group[3].u_gate", "u_rsd_fifo.gen_row[0].u_gate",
    "u_rsd_fifo.gen_row[1].u_gate", "u_rsd_fifo.gen_row[2].u_gate", "u_rsd_fifo.gen_row[3].u_gate",
    "u_rsd_fifo.gen_row[4].u_gate", "u_rsd_fifo.gen_row[5].u_gate", "u_rsd_fifo.gen_row[6].u_gate",
    "u_rsd_fifo.gen_row[7].u_gate", "u_fill_write.u_ref_buffer.u_lower_gate",
    "u_fill_write.u_ref_buffer.u_upper_gate", "u_fill_write.u_bg_buffer.u_lower_gate",
    "u_fill_write.u_bg_buffer.u_upper_gate"};

  longint blocks = 0;
  longint words = 0;
  longint bg_reads = 0;
  longint bg_writes = 0;
  longint bg_window [2];
  longint count [FIGURES];
  longint window [FIGURES];
  longint gate_count [GATES];
  longint gate_window [GATES];
  bit     quiet_before = 1'b0;
  bit     in_flight;
  bit     quiet;

  always @(posedge clk) begin
    in_flight = (blocks + (blk_taken === 1'b1)) * WORDS_PER_BLOCK > words;
    quiet = !in_flight && blk_taken !== 1'b1 && rsd_taken !== 1'b1 && fill_beat !== 1'b1 && miss_valid !== 1'b1
            && pix_taken !== 1'b1;
    if (counting) begin
      count[0] += in_flight;
      count[1] += quiet;
      count[2] += quiet && !quiet_before;
      count[3] += !in_flight && (fill_beat === 1'b1 || rsd_taken === 1'b1);
      count[4] += ref_en === 1'b1 && ref_we !== 1'b1;
      count[5] += ref_en === 1'b1 && ref_we === 1'b1;
      for (int g = 0; g < GATES; g++)
        gate_count[g] += gate_enable[g] === 1'b1;
      bg_reads += bg_en === 1'b1 && bg_we !== 1'b1;
      bg_writes += bg_en === 1'b1 && bg_we === 1'b1;
    end
    quiet_before = quiet;
    blocks += blk_taken === 1'b1;
    words += pix_taken === 1'b1;
    if (snap) begin
      window = count;
      gate_window = gate_count;
      bg_window[0] = bg_reads;
      bg_window[1] = bg_writes;
    end
  end

  function automatic void report(input string name);
    $display("ACTIVITY lane %s in_flight %0d quiet %0d quiet_periods %0d wake_traffic %0d", name, window[0], window[1],
             window[2], window[3]);
    $display("ACTIVITY sram %s.u_cache_ref.u_ram read %0d write %0d enable %0d", name, window[4], window[5],
             window[4] + window[5]);
    $display("ACTIVITY sram %s.u_cache_bg.u_ram read %0d write %0d enable %0d", name, bg_window[0], bg_window[1],
             bg_window[0] + bg_window[1]);
    for (int g = 0; g < GATES; g++)
      $display("ACTIVITY gate %s.%s enable %0d", name, GATE_NAMES[GATES - 1 - g], gate_window[g]);
  endfunction

endmodule
