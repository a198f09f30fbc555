module idle_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       lane_clk,
  input logic       write_slot,
  input logic       blk_valid,
  input logic       blk_ready,
  input logic       blk_coded,
  input logic       rsd_valid,
  input logic       rsd_ready,
  input logic       fill_valid,
  input logic       fill_pic,
  input logic       fill_beat,
  input logic [1:0] fill_credit,
  input logic       miss_valid,
  input logic       miss_ready,
  input logic       pix_valid,
  input logic       pix_ready
);

  // EDGES AND GATED EDGES
  // Edge 1 is the first rising edge of clk after reset. An edge counts as open when
  // lane_clk rises with it, which is judged at the following falling edge.
  int  edge_index = 0;
  int  lane_edges = 0;
  int  lane_edges_seen = 0;
  bit  judged = 1'b0;

  always @(posedge lane_clk)
    lane_edges++;

  // PORT MODEL OF HELD WORK
  // Counted from the ports: blocks from descriptor to sixteenth word, residual rows
  // until their coded block's last word, lines from beat 0 to their credit, misses
  // until both of their lines are written.
  int  blocks_taken = 0;
  int  words_taken = 0;
  bit  coded_queue [$];
  int  rows_held = 0;
  int  misses_sent = 0;
  int  lines_open [2];
  int  credits [2];

  // Each edge, as seen just before it
  bit  transfer_now;
  bit  transfer_before = 1'b0;
  bit  work_held;
  string held_reason;
  bit  outputs_idle;

  // Stretches of closed edges, each length reported once
  int  closed_run = 0;
  bit  closed_length_seen [int];
  string lane_name;

  initial lane_name = $sformatf("%m");

  task automatic report(input string check, input string message);
    $error("IDLE CHECK FAIL %s in %s at edge %0d (%0t): %s", check, lane_name, edge_index, $time, message);
  endtask

  function automatic int completed_misses();
    return credits[0] < credits[1] ? credits[0] : credits[1];
  endfunction

  // SAMPLE BEFORE THE EDGE
  always @(posedge clk) begin
    if (!rst_n) begin
      edge_index = 0;
      blocks_taken = 0;
      words_taken = 0;
      coded_queue.delete();
      rows_held = 0;
      misses_sent = 0;
      lines_open = '{0, 0};
      credits = '{0, 0};
      transfer_before = 1'b0;
      closed_run = 0;
      judged = 1'b0;
    end else begin
      edge_index++;
      transfer_now = blk_valid && blk_ready || rsd_valid && rsd_ready || fill_valid;

      work_held = 1'b1;
      if (blocks_taken > words_taken / 16)
        held_reason = $sformatf("%0d blocks in the lane", blocks_taken - words_taken / 16);
      else if (rows_held > 0)
        held_reason = $sformatf("%0d residual rows held", rows_held);
      else if (lines_open[0] + lines_open[1] > 0)
        held_reason = $sformatf("fill lines open (reference %0d, background %0d)", lines_open[0], lines_open[1]);
      else if (misses_sent > completed_misses())
        held_reason = $sformatf("%0d misses outstanding", misses_sent - completed_misses());
      else if (fill_credit != 2'b00)
        held_reason = $sformatf("fill_credit %b still to clear", fill_credit);
      else if (miss_valid)
        held_reason = "a miss waits";
      else if (pix_valid)
        held_reason = "an output word waits";
      else
        work_held = 1'b0;

      outputs_idle = blk_ready === 1'b1 && rsd_ready === 1'b1 && fill_credit === 2'b00 && miss_valid === 1'b0
                     && pix_valid === 1'b0;

      // Port transfers at this edge
      if (blk_valid && blk_ready) begin
        blocks_taken++;
        coded_queue.push_back(blk_coded);
      end
      if (rsd_valid && rsd_ready)
        rows_held++;
      if (fill_valid && !fill_beat)
        lines_open[fill_pic]++;
      for (int p = 0; p < 2; p++)
        if (fill_credit[p]) begin
          lines_open[p]--;
          credits[p]++;
        end
      if (miss_valid && miss_ready)
        misses_sent++;
      if (pix_valid && pix_ready) begin
        words_taken++;
        if (words_taken % 16 == 0 && coded_queue.size() != 0) begin
          if (coded_queue.pop_front())
            rows_held -= 8;
        end
      end
      judged = 1'b1;
    end
  end

  // JUDGE THE EDGE
  always @(negedge clk) begin
    bit open;
    open = lane_edges != lane_edges_seen;
    lane_edges_seen = lane_edges;
    if (rst_n && judged) begin
      judged = 1'b0;

      // The slot phase counts every edge, gated or not
      if (write_slot !== edge_index[0])
        report("write_slot", $sformatf("write_slot is %b after edge %0d", write_slot, edge_index));

      if (!open) begin
        if (transfer_now)
          report("transfer", "a transfer at the ports found the gate closed, so the lane missed it");
        else if (transfer_before)
          report("wake", "the gate closed at the edge after a transfer");
        else if (work_held)
          report("held_work", {"the gate closed while the lane holds work: ", held_reason});
        if (!outputs_idle)
          report("idle_outputs", $sformatf("gate closed with blk_ready %b rsd_ready %b fill_credit %b miss_valid %b pix_valid %b",
                                           blk_ready, rsd_ready, fill_credit, miss_valid, pix_valid));
        closed_run++;
      end else begin
        if (closed_run > 0 && !closed_length_seen.exists(closed_run)) begin
          closed_length_seen[closed_run] = 1'b1;
          $display("idle gate: first stretch of %0d closed edges, before edge %0d, in %s", closed_run, edge_index,
                   lane_name);
        end
        closed_run = 0;
      end
      transfer_before = transfer_now;
    end
  end

endmodule

bind mc_lane idle_gate_checks u_idle_gate_checks (
  .clk(clk),
  .rst_n(rst_n),
  .lane_clk(lane_clk),
  .write_slot(u_fill_write.write_slot),
  .blk_valid(blk_valid),
  .blk_ready(blk_ready),
  .blk_coded(blk_data[34]),
  .rsd_valid(rsd_valid),
  .rsd_ready(rsd_ready),
  .fill_valid(fill_valid),
  .fill_pic(fill_pic),
  .fill_beat(fill_beat),
  .fill_credit(fill_credit),
  .miss_valid(miss_valid),
  .miss_ready(miss_ready),
  .pix_valid(pix_valid),
  .pix_ready(pix_ready)
);
