`timescale 1ns/1ps
module idle_lane_tb;
  import lane_ref::*;

  // PORT TIMING OF AN IDLE LANE
  // Edges count from the first rising edge after reset (edge 1); odd edges are read slots.
  localparam int TAKE_TO_READ = 4;
  localparam int LUMA_FIRST [1:4] = '{28, 34, 40, 50};
  localparam int CHROMA_FIRST [1:2] = '{12, 16};
  localparam int ENTRIES = 32;
  localparam int STALL_LIMIT = 4000;

  // RUN SETTINGS
  string       test = "";
  int          seed = 1;
  real         period = 7.482;
  int unsigned content_seed = 32'h5EED_0001;
  int unsigned random_state = 1;
  int          fill_latency_min = 2;
  int          fill_latency_max = 30;
  int          pix_stall_percent = 0;
  int          last_word_hold = 0;       // cycles pix_ready stays low before a block's last word
  bit          paced = 1'b0;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  bit   started = 1'b0;

  initial begin
    wait (started);
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  // INPUTS, SHARED BY BOTH LANES
  logic         blk_valid = 1'b0;
  logic [163:0] blk_data = '0;
  logic         rsd_valid = 1'b0;
  logic [71:0]  rsd_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_pic = 1'b0;
  logic         fill_beat = 1'b0;
  logic [4:0]   fill_entry = '0;
  logic [127:0] fill_data = '0;
  logic         miss_ready = 1'b0;
  logic         pix_ready = 1'b0;

  // OUTPUTS OF THE GATED LANE AND OF THE REFERENCE
  wire          blk_ready;
  wire          rsd_ready;
  wire  [1:0]   fill_credit;
  wire          miss_valid;
  wire  [23:0]  miss_data;
  wire          pix_valid;
  wire  [53:0]  pix_data;
  wire  [3:0]   scan_out;

  wire          reference_blk_ready;
  wire          reference_rsd_ready;
  wire  [1:0]   reference_fill_credit;
  wire          reference_miss_valid;
  wire  [23:0]  reference_miss_data;
  wire          reference_pix_valid;
  wire  [53:0]  reference_pix_data;
  wire  [3:0]   reference_scan_out;

  mc_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data(blk_data),
    .rsd_valid(rsd_valid),
    .rsd_ready(rsd_ready),
    .rsd_data(rsd_data),
    .fill_valid(fill_valid),
    .fill_pic(fill_pic),
    .fill_beat(fill_beat),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out)
  );

  // Sign-off's netlists and mutants keep only the lane's ports, so its runs define
  // PORTS_ONLY and leave out the reference lane and the comparison.
`ifndef PORTS_ONLY
  mc_lane reference (
    .clk(clk),
    .rst_n(rst_n),
    .blk_valid(blk_valid),
    .blk_ready(reference_blk_ready),
    .blk_data(blk_data),
    .rsd_valid(rsd_valid),
    .rsd_ready(reference_rsd_ready),
    .rsd_data(rsd_data),
    .fill_valid(fill_valid),
    .fill_pic(fill_pic),
    .fill_beat(fill_beat),
    .fill_entry(fill_entry),
    .fill_data(fill_data),
    .fill_credit(reference_fill_credit),
    .miss_valid(reference_miss_valid),
    .miss_ready(miss_ready),
    .miss_data(reference_miss_data),
    .pix_valid(reference_pix_valid),
    .pix_ready(pix_ready),
    .pix_data(reference_pix_data),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(reference_scan_out)
  );

  // The reference lane's clock runs at every edge
  initial force reference.u_idle_gate.u_gate.enable = 1'b1;
`endif

  // REPORTING
  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t: %s", test, $time, message);
    $error("BENCH FAIL %s: %s", test, message);
    $finish;
  endtask

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // BLOCKS
  typedef struct {
    block_t desc;
    int     gap;            // edges with no valid before it is offered, after reset or once the lane is idle
    bit     wait_idle;
    int     timing;         // first-word check: 0 none, 1 every line filled, 2 windows in one line
  } pending_t;

  typedef struct {
    block_t desc;
    int     transfer_edge;
    int     timing;
    int     words_left;
  } held_t;

  pending_t to_send [$];
  held_t    held [$];
  logic [53:0] expect_words [$];
  logic [71:0] rows_to_send [$];
  int       picture = 1;              // one picture's content for the whole run
  int       blocks_done = 0;
  int       blocks_total = 0;
  int       words_total = 0;
  int       rows_total = 0;
  int       timed_blocks = 0;
  int       idle_edges = 0;           // edges since the lane last held work
  bit       blk_taken = 1'b0;
  bit       row_taken = 1'b0;

  // FILL SIDE
  typedef struct {
    int          entry;
    logic [18:0] tag;
    int          picture;
    longint      due;
  } line_t;

  line_t  lines [$];
  int     sending_beat = 0;            // 1 while beat 1 of the head line is next
  int     credit [2];
  int     word_edge [2][8];
  int     line_done [ENTRIES][2];
  int     filled_edge [ENTRIES];
  int     tag_entry [logic [18:0]];
  int     misses_total = 0;
  int     beats_total = 0;

  // PACED WORKLOAD
  logic [167:0] workload_case [0:2047];
  logic [71:0]  workload_rows [0:4095];
  logic [53:0]  workload_words [0:8191];
  logic [127:0] workload_reference [0:8191];
  logic [127:0] workload_background [0:8191];
  logic [31:0]  workload_meta [0:15];
  int           workload_blocks = 0;
  int           workload_next = 0;
  int           workload_row = 0;
  int           workload_own = 0;
  int           workload_latency = 60;
  int           workload_mb_cycles = 540;
  int           workload_width = 1;
  int           workload_height = 1;
  longint       workload_start = 0;

  // CYCLE STATE
  longint cycle = 0;
  int     edge_count = 0;
  longint last_progress = 0;
  int     hold_left = 0;
  int     reset_request = 0;
  int     reset_left = 0;
  int     resets_done = 0;

  // ---------------------------------------------------------------------------
  // FILL TIMING, AS THE INTERFACE GIVES IT

  function automatic int next_write_after(input int edge_index);
    return edge_index % 2 == 0 ? edge_index + 2 : edge_index + 1;
  endfunction

  function automatic int first_read_from(input int edge_index);
    return edge_index % 2 == 1 ? edge_index : edge_index + 1;
  endfunction

  task automatic fill_arrives(input int e, input int pic, input int beat, input int entry);
    if (beat == 0) begin
      word_edge[pic][0] = next_write_after(e);
      for (int k = 1; k < 4; k++)
        word_edge[pic][k] = word_edge[pic][k - 1] + 2;
    end else begin
      word_edge[pic][4] = next_write_after(word_edge[pic][3] > e ? word_edge[pic][3] : e);
      for (int k = 5; k < 8; k++)
        word_edge[pic][k] = word_edge[pic][k - 1] + 2;
      line_done[entry][pic] = word_edge[pic][7];
      if (line_done[entry][0] >= 0 && line_done[entry][1] >= 0)
        filled_edge[entry] = line_done[entry][0] > line_done[entry][1] ? line_done[entry][0] : line_done[entry][1];
    end
  endtask

  // ---------------------------------------------------------------------------
  // BLOCK MAKERS

  function automatic block_t make_block(input int plane, input int column, input int row, input int width,
                                        input int height, input bit coded);
    block_t b;
    b.plane = plane;
    b.column = column;
    b.row = row;
    b.width = width;
    b.height = height;
    b.coded = coded;
    b.first = 1'b0;
    b.vx = '0;
    b.vy = '0;
    b.picture = picture;
    for (int r = 0; r < 8; r++)
      for (int k = 0; k < 8; k++)
        b.rows[r][9 * k +: 9] = coded ? 9'(random_range(-24, 24)) : 9'd0;
    return b;
  endfunction

  function automatic void set_vector(inout block_t b, input int unit, input int vx, input int vy);
    if (b.plane == 0) begin
      for (int k = 0; k < 4; k++) begin
        b.vx[k] = 16'(vx);
        b.vy[k] = 16'(vy);
      end
    end else begin
      b.vx[unit] = 16'(vx);
      b.vy[unit] = 16'(vy);
    end
  endfunction

  function automatic block_t random_block(input int width, input int height);
    block_t b;
    int     plane;
    plane = chance(60) ? 0 : 1 + int'(random32() % 2);
    b = make_block(plane, 0, 0, width, height, chance(50));
    b.column = random_range(0, plane_width(plane, width) / 8 - 1);
    b.row = random_range(0, plane_height(plane, height) / 8 - 1);
    for (int unit = 0; unit < unit_count(b); unit++)
      set_vector(b, unit, random_range(-40, 40), random_range(-40, 40));
    return b;
  endfunction

  task automatic send(input block_t b, input int gap = 0, input bit wait_idle = 1'b0, input int timing = 0);
    to_send.push_back('{desc: b, gap: gap, wait_idle: wait_idle, timing: timing});
  endtask

  // ---------------------------------------------------------------------------
  // STATE

  function automatic bit lane_empty();
    return blocks_done == held.size() && rows_to_send.size() == 0 && lines.size() == 0 && sending_beat == 0
           && credit[0] == 1 && credit[1] == 1;
  endfunction

  task automatic clear_state();
    to_send.delete();
    held.delete();
    expect_words.delete();
    rows_to_send.delete();
    lines.delete();
    tag_entry.delete();
    blocks_done = 0;
    sending_beat = 0;
    idle_edges = 0;
    hold_left = 0;
    for (int p = 0; p < 2; p++) begin
      credit[p] = 1;
      for (int k = 0; k < 8; k++)
        word_edge[p][k] = -1;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      line_done[k][0] = -1;
      line_done[k][1] = -1;
      filled_edge[k] = -1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // DRIVERS, AT THE FALLING EDGE

  task automatic reset_step();
    if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      clear_state();
    end
    if (!rst_n) begin
      if (reset_left > 0)
        reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        resets_done++;
        blk_valid = 1'b0;
        rsd_valid = 1'b0;
        fill_valid = 1'b0;
        miss_ready = 1'b0;
        pix_ready = 1'b0;
      end else begin
        // Inputs are ignored in reset, so they toggle
        blk_valid = chance(50);
        rsd_valid = chance(50);
        fill_valid = chance(50);
        miss_ready = chance(50);
        pix_ready = chance(50);
        for (int k = 0; k < 6; k++)
          blk_data[32 * k +: 32] = random32();
        rsd_data = {random32(), random32(), random32()};
        fill_data = {random32(), random32(), random32(), random32()};
        fill_pic = random32() % 2;
        fill_beat = random32() % 2;
        fill_entry = 5'(random32());
      end
    end
  endtask

  task automatic block_step();
    pending_t head;
    if (blk_valid && blk_taken)
      blk_valid = 1'b0;
    if (blk_valid || to_send.size() == 0)
      return;
    head = to_send[0];
    if (head.wait_idle && !(lane_empty() && idle_edges >= head.gap))
      return;
    if (!head.wait_idle && edge_count < head.gap)
      return;
    blk_valid = 1'b1;
    blk_data = pack_block(head.desc);
  endtask

  task automatic row_step();
    if (rsd_valid && row_taken) begin
      rsd_valid = 1'b0;
      void'(rows_to_send.pop_front());
    end
    if (!rsd_valid && rows_to_send.size() != 0) begin
      rsd_valid = 1'b1;
      rsd_data = rows_to_send[0];
    end
  endtask

  function automatic logic [127:0] workload_beat(input int pic, input logic [18:0] tag, input int beat);
    int columns;
    int offset;
    int index;
    columns = tag[1:0] == 2'd0 ? 2 * workload_width : workload_width;
    offset = tag[1:0] == 2'd0 ? 0 : tag[1:0] == 2'd1 ? 16 * workload_width * workload_height
                                                    : 20 * workload_width * workload_height;
    index = offset + 2 * (int'(tag[18:10]) * columns + int'(tag[9:2])) + beat;
    return pic == 0 ? workload_reference[index] : workload_background[index];
  endfunction

  // A miss's reference line and then its background line, each beat 0 then beat 1
  task automatic fill_step();
    int pic;
    fill_valid = 1'b0;
    if (lines.size() == 0 || lines[0].due > cycle)
      return;
    pic = sending_beat / 2;
    if (sending_beat % 2 == 0 && credit[pic] == 0)
      return;
    if (sending_beat % 2 == 0)
      credit[pic]--;
    fill_valid = 1'b1;
    fill_pic = pic[0];
    fill_beat = sending_beat % 2;
    fill_entry = 5'(lines[0].entry);
    fill_data = paced ? workload_beat(pic, lines[0].tag, sending_beat % 2)
                      : tile_beat(content_seed, lines[0].picture, pic, lines[0].tag, sending_beat % 2);
    beats_total++;
    sending_beat++;
    if (sending_beat == 4) begin
      sending_beat = 0;
      void'(lines.pop_front());
    end
  endtask

  task automatic ready_step();
    miss_ready = 1'b1;
    if (hold_left > 0) begin
      hold_left--;
      pix_ready = 1'b0;
    end else begin
      pix_ready = !chance(pix_stall_percent);
    end
  endtask

  // The first blocks of the paced workload that lane 0 takes, one macroblock every
  // 540 cycles; other lanes' descriptors are skipped along with their rows
  task automatic workload_step();
    block_t       b;
    logic [167:0] word;
    while (workload_next < workload_blocks && to_send.size() == 0 && !blk_valid
           && cycle >= workload_start + longint'(workload_next) * workload_mb_cycles / 6) begin
      word = workload_case[workload_next];
      b = unpack_block(word[163:0]);
      if (b.coded) begin
        for (int r = 0; r < 8; r++)
          b.rows[r] = workload_rows[workload_row + r];
        workload_row += 8;
      end
      workload_next++;
      if (word[167:164] == 4'd0)
        send(b);
    end
  endtask

  task automatic drive();
    reset_step();
    if (!rst_n)
      return;
    if (paced)
      workload_step();
    block_step();
    row_step();
    fill_step();
    ready_step();
  endtask

  // ---------------------------------------------------------------------------
  // CHECKS, JUST BEFORE EACH RISING EDGE

  task automatic compare_lanes();
`ifndef PORTS_ONLY
    if ({blk_ready, rsd_ready, fill_credit, miss_valid, miss_data, pix_valid, pix_data, scan_out}
        !== {reference_blk_ready, reference_rsd_ready, reference_fill_credit, reference_miss_valid, reference_miss_data,
             reference_pix_valid, reference_pix_data, reference_scan_out})
      fail($sformatf("lanes differ before edge %0d: blk_ready %b/%b rsd_ready %b/%b fill_credit %b/%b miss %b %h/%b %h pix %b %h/%b %h",
                     edge_count + 1,
                     blk_ready, reference_blk_ready, rsd_ready, reference_rsd_ready, fill_credit, reference_fill_credit,
                     miss_valid, miss_data, reference_miss_valid, reference_miss_data, pix_valid, pix_data,
                     reference_pix_valid, reference_pix_data));
`endif
  endtask

  task automatic first_word_check(input int index, input int e);
    held_t item;
    int    first_read;
    int    entry;
    int    words;
    int    expected;
    logic [MAX_LOOKUPS-1:0][18:0] tags;
    int    count;
    item = held[index];
    first_read = first_read_from(item.transfer_edge + TAKE_TO_READ);
    if (item.timing == 2) begin
      block_lookups(item.desc, tags, count);
      if (!tag_entry.exists(tags[0]))
        fail($sformatf("block %0d: its line was never sent", index));
      entry = tag_entry[tags[0]];
      if (filled_edge[entry] < 0)
        fail($sformatf("block %0d gave its first word before its line was filled", index));
      if (filled_edge[entry] + 1 > first_read)
        first_read = first_read_from(filled_edge[entry] + 1);
    end
    words = first_unit_words(item.desc);
    expected = first_read + (item.desc.plane == 0 ? LUMA_FIRST[words] : CHROMA_FIRST[words]);
    if (e != expected)
      fail($sformatf("block %0d (plane %0d, %0d words a row) gave its first word at edge %0d, expected %0d (descriptor at edge %0d)",
                     index, item.desc.plane, words, e, expected, item.transfer_edge));
    timed_blocks++;
  endtask

  task automatic sample();
    int e;
    cycle++;
    compare_lanes();
    if (!rst_n) begin
      edge_count = 0;
      blk_taken = 1'b0;
      row_taken = 1'b0;
      last_progress = cycle;
      return;
    end
    e = edge_count + 1;

    if ($isunknown({blk_ready, rsd_ready, fill_credit, miss_valid, pix_valid}))
      fail("a control output is unknown");

    // Ready after reset and whenever the lane holds nothing
    if (e >= 2 && blocks_done == held.size() && blk_ready !== 1'b1)
      fail("blk_ready is low while the lane holds no block");
    if (e >= 2 && blocks_done == held.size() && rows_to_send.size() == 0 && rsd_ready !== 1'b1)
      fail("rsd_ready is low while the lane holds no residual row");

    // Credits
    for (int p = 0; p < 2; p++)
      if (fill_credit[p]) begin
        if (word_edge[p][7] + 1 != e)
          fail($sformatf("fill_credit[%0d] before edge %0d, expected before edge %0d", p, e, word_edge[p][7] + 1));
        credit[p]++;
        last_progress = cycle;
      end

    if (fill_valid) begin
      fill_arrives(e, fill_pic, fill_beat, fill_entry);
      last_progress = cycle;
    end

    // Descriptors
    blk_taken = blk_valid && blk_ready;
    if (blk_taken) begin
      held_t item;
      logic [15:0][53:0] words;
      item.desc = to_send[0].desc;
      item.timing = blocks_done == held.size() ? to_send[0].timing : 0;
      item.transfer_edge = e;
      item.words_left = 16;
      held.push_back(item);
      if (paced)
        for (int n = 0; n < 16; n++)
          words[n] = workload_words[16 * workload_own + n];
      else
        words = block_words(item.desc, content_seed);
      if (paced)
        workload_own++;
      for (int n = 0; n < 16; n++)
        expect_words.push_back(words[n]);
      if (item.desc.coded)
        for (int r = 0; r < 8; r++)
          rows_to_send.push_back(item.desc.rows[r]);
      void'(to_send.pop_front());
      blocks_total++;
      last_progress = cycle;
    end

    row_taken = rsd_valid && rsd_ready;
    if (row_taken) begin
      rows_total++;
      last_progress = cycle;
    end

    // Misses
    if (miss_valid && miss_ready) begin
      int entry;
      entry = int'(miss_data[23:19]);
      tag_entry[miss_data[18:0]] = entry;
      line_done[entry][0] = -1;
      line_done[entry][1] = -1;
      filled_edge[entry] = -1;
      lines.push_back('{entry: entry, tag: miss_data[18:0], picture: picture,
                        due: cycle + (paced ? workload_latency + 6 + random_range(0, 12)
                                            : random_range(fill_latency_min, fill_latency_max))});
      misses_total++;
      last_progress = cycle;
    end

    // Output words
    if (pix_valid && expect_words.size() == 0)
      fail($sformatf("output word %h with no block to give it", pix_data));
    if (pix_valid && pix_ready) begin
      int index;
      index = blocks_done;
      if (pix_data !== expect_words[0])
        fail($sformatf("block %0d word %0d: %h, expected %h", index, 16 - held[index].words_left, pix_data,
                       expect_words[0]));
      if (held[index].words_left == 16 && held[index].timing != 0)
        first_word_check(index, e);
      held[index].words_left--;
      if (held[index].words_left == 1 && last_word_hold > 0)
        hold_left = last_word_hold;
      if (held[index].words_left == 0)
        blocks_done++;
      void'(expect_words.pop_front());
      words_total++;
      last_progress = cycle;
    end

    if (lane_empty() && !blk_valid)
      idle_edges++;
    else
      idle_edges = 0;
    if (lane_empty() && to_send.size() == 0)
      last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT)
      fail($sformatf("no transfer for %0d cycles: %0d of %0d blocks done, %0d to send, %0d lines queued",
                     STALL_LIMIT, blocks_done, held.size(), to_send.size(), lines.size()));
    edge_count++;
  endtask

  always @(negedge clk) begin
    if (started) begin
      drive();
      #(period / 2.0 - 0.1);
      sample();
    end
  end

  // ---------------------------------------------------------------------------
  // WAITS

  task automatic wait_drained(input int limit = 400000);
    int waited;
    waited = 0;
    while (!(rst_n && to_send.size() == 0 && !blk_valid && lane_empty()
             && (!paced || workload_next == workload_blocks))) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("not drained after %0d cycles", limit));
    end
  endtask

  // ---------------------------------------------------------------------------
  // TESTS

  // A reset released with no valid for a few edges, then a descriptor: after
  // the power-on reset, after resets in an idle stretch, and after one in traffic
  task automatic test_reset_idle();
    int     gaps [7] = '{3, 4, 5, 8, 13, 0, 1};
    block_t b;
    for (int k = 0; k < 7; k++) begin
      if (k > 0) begin
        wait_drained();
        repeat (random_range(10, 30)) @(negedge clk);
        reset_request = random_range(2, 8);
        wait (!rst_n);
      end
      b = make_block(k % 3, 0, 0, 2, 2, k % 2 == 1);
      b.first = 1'b1;
      set_vector(b, 0, 4 * k - 9, 3 - 2 * k);
      send(b, gaps[k]);
      send(random_block(2, 2), 2, 1'b1);
      wait (rst_n);
    end
    wait_drained();

    // A reset while blocks, rows and fills are in the lane
    fill_latency_min = 20;
    fill_latency_max = 60;
    for (int k = 0; k < 4; k++)
      send(random_block(4, 4));
    wait (lines.size() != 0 && held.size() - blocks_done >= 2);
    reset_request = 3;
    wait (!rst_n);
    b = random_block(4, 4);
    b.first = 1'b1;
    b.coded = 1'b1;
    send(b, 3);
    wait_drained();
  endtask

  // One uncoded descriptor into an idle lane and nothing after it. Windows in one line
  // are timed cold; the others are sent twice, and the second, whose lines are all filled,
  // is timed. The gaps give both parities of the descriptor's edge.
  task automatic test_one_block();
    block_t b;
    int     geometry [8][4] = '{
      '{0, 1, 1, -8},           // luma, 3 words
      '{0, 1, 1, 12},           // luma, 4 words
      '{0, 0, 0, -8},           // luma, 2 words at the left edge
      '{0, 0, 0, -32768},       // luma, 1 word, one line at the corner
      '{1, 1, 1, 0},            // chroma, 2 words
      '{1, 0, 0, -32768},       // chroma, 1 word, one line
      '{2, 1, 1, 32767},        // chroma at the far corner, one line
      '{0, 1, 1, 32767}         // luma at the far corner, one line
    };
    bit one_line [8] = '{0, 0, 0, 1, 0, 1, 1, 1};
    wait (rst_n);
    for (int g = 0; g < 8; g++)
      for (int parity = 0; parity < 2; parity++) begin
        b = make_block(geometry[g][0], geometry[g][1], geometry[g][2], 2, 2, 1'b0);
        b.first = 1'b1;
        for (int unit = 0; unit < 4; unit++)
          set_vector(b, unit, geometry[g][3], geometry[g][3]);
        if (one_line[g]) begin
          send(b, 9 + parity, 1'b1, 2);
        end else begin
          send(b, 9, 1'b1);
          b.first = 1'b0;
          send(b, 12 + parity, 1'b1, 1);
        end
      end
    wait_drained();
    if (timed_blocks != 16)
      fail($sformatf("first-word time checked on %0d blocks, expected 16", timed_blocks));
  endtask

  // Idle stretches of every length from 0 to 15 edges, each followed by a few blocks
  // whose misses bring fills, with the last word of a block held back at times
  task automatic test_stretches();
    pix_stall_percent = 3;
    fill_latency_min = 2;
    fill_latency_max = 40;
    wait (rst_n);
    for (int k = 0; k < 64; k++) begin
      last_word_hold = k % 3 == 0 ? random_range(1, 9) : 0;
      send(random_block(3, 3), k % 16, 1'b1);
      repeat (random_range(0, 2))
        send(random_block(3, 3));
    end
    wait_drained();
  endtask

  task automatic test_paced();
    string folder;
    int    macroblocks;
    folder = "lane_workload_paced";
    macroblocks = 40;
    void'($value$plusargs("case=%s", folder));
    void'($value$plusargs("macroblocks=%d", macroblocks));
    folder = {"tests/cases/", folder};
    for (int k = 0; k < 16; k++)
      workload_meta[k] = 'x;
    $readmemh({folder, "/meta.hex"}, workload_meta);
    $readmemh({folder, "/blocks.hex"}, workload_case);
    $readmemh({folder, "/rows.hex"}, workload_rows);
    $readmemh({folder, "/expect.hex"}, workload_words);
    $readmemh({folder, "/reference.hex"}, workload_reference);
    $readmemh({folder, "/background.hex"}, workload_background);
    for (int k = 0; k < 10; k++)
      if ($isunknown(workload_meta[k]))
        fail($sformatf("case %s: meta.hex unreadable", folder));
    if (workload_meta[1] != 0 || 6 * macroblocks > int'(workload_meta[0]))
      fail($sformatf("case %s: not lane 0, or fewer than %0d macroblocks", folder, macroblocks));
    workload_blocks = 6 * macroblocks;
    workload_latency = int'(workload_meta[6]);
    workload_mb_cycles = int'(workload_meta[7]);
    workload_width = int'(workload_meta[8]);
    workload_height = int'(workload_meta[9]);
    pix_stall_percent = 10;
    wait (rst_n);
    workload_start = cycle;
    paced = 1'b1;
    wait_drained();
    $display("paced: %0d macroblocks, %0d blocks of lane 0 in %0d cycles", macroblocks, workload_own,
             cycle - workload_start);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "stretches";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", period));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    content_seed = 32'h5EED_0000 + 32'(seed);
    $display("test %s, seed %0d, clock %0.3f ns", test, seed, period);
    clear_state();

    // Power-on reset with the inputs toggling. It falls after time 0 because registers
    // behind the lane's inner clock gates are reset only by that edge: a two-state
    // simulator would start them at 0 with no edge at all.
    reset_left = 12;
    #1;
    rst_n = 1'b0;
    started = 1'b1;
    #1;

    case (test)
      "reset_idle": test_reset_idle();
      "one_block": test_one_block();
      "stretches": test_stretches();
      "paced": test_paced();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_drained();
    $display("%0d blocks, %0d words, %0d rows, %0d misses, %0d beats, %0d resets, first word timed on %0d blocks",
             blocks_total, words_total, rows_total, misses_total, beats_total, resets_done, timed_blocks);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10_000_000.0);
    fail("watchdog");
  end

endmodule
