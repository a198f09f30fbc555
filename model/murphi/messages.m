const
  LANE_COUNT: 2;
  ENTRY_COUNT: 2;           -- outstanding misses per lane
  TILE_COUNT: 2;
  QUEUE_DEPTH: 4;           -- bursts queued in axi_rd
  FILL_SPACING: 2;          -- abstract edges between grants to one lane
  MEMORY_REORDER: false;    -- true: bursts may return out of order
  RREADY_LOOKAHEAD: true;   -- false: RREADY rule as first written

type
  lane_t: 0..LANE_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  tile_t: 0..TILE_COUNT-1;
  pic_t: 0..1;
  beat_t: 0..1;
  data_t: 0..2*TILE_COUNT-1;      -- tile * 2 + picture, as memory returns it
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;

  entry_state_t: enum { Idle, Pending };

  entry_rec: record
    state: entry_state_t;
    tag: tile_t;
    written: array [pic_t] of boolean;
  end;

  buffer_state_t: enum { Free, HalfFull, Full };

  buffer_rec: record
    state: buffer_state_t;
    entry: entry_t;
    data: data_t;
  end;

  burst_rec: record
    lane: lane_t;
    pic: pic_t;
    entry: entry_t;
    tile: tile_t;
  end;

  memory_rec: record
    data: data_t;
    started: boolean;      -- beat 0 has left
  end;

  rvalid_rec: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    data: data_t;
  end;

  rport_rec: record
    valid: boolean;
    last: boolean;
    data: data_t;
  end;

  fill_rec: record
    valid: boolean;
    lane: lane_t;
    pic: pic_t;
    beat: beat_t;
    entry: entry_t;
    data: data_t;
  end;

var
  -- LANES
  entries: array [lane_t] of array [entry_t] of entry_rec;
  miss_queue: array [lane_t] of array [entry_t] of entry_t;
  miss_count: array [lane_t] of 0..ENTRY_COUNT;
  buffers: array [lane_t] of array [pic_t] of buffer_rec;
  credit_pulse: array [lane_t] of array [pic_t] of boolean;
  lane_in: fill_rec;

  -- ARBITER
  spacing: array [lane_t] of 0..FILL_SPACING;
  next_lane: lane_t;
  passed_over: array [lane_t] of 0..LANE_COUNT;

  -- READ MASTER
  queue: array [slot_t] of burst_rec;
  queue_count: count_t;
  issued_count: count_t;
  head_beat: beat_t;
  credit: array [lane_t] of array [pic_t] of boolean;
  rready: boolean;
  r_in: rport_rec;
  fill_bus: fill_rec;

  -- MEMORY
  memory: array [slot_t] of memory_rec;
  memory_count: count_t;
  rvalid: rvalid_rec;

procedure clear_fill(var f: fill_rec);
begin
  f.valid := false;
  undefine f.lane;
  undefine f.pic;
  undefine f.beat;
  undefine f.entry;
  undefine f.data;
end;

procedure clear_buffer(var b: buffer_rec);
begin
  b.state := Free;
  undefine b.entry;
  undefine b.data;
end;

procedure clear_rvalid();
begin
  rvalid.valid := false;
  undefine rvalid.slot;
  undefine rvalid.beat;
  undefine rvalid.data;
end;

-- A beat that RREADY may let in at the next edge must be one that axi_rd
-- can route: a second beat, or a first beat whose lane and picture hold a credit.
function beat_allowed(slot: 0..QUEUE_DEPTH; beat: beat_t): boolean;
begin
  if slot >= queue_count then
    return false;
  end;
  if beat = 1 then
    return true;
  end;
  return credit[queue[slot].lane][queue[slot].pic];
end;

startstate "reset"
begin
  for l: lane_t do
    for e: entry_t do
      entries[l][e].state := Idle;
      undefine entries[l][e].tag;
      undefine entries[l][e].written;
      undefine miss_queue[l][e];
    end;
    miss_count[l] := 0;
    for p: pic_t do
      clear_buffer(buffers[l][p]);
      credit_pulse[l][p] := false;
      credit[l][p] := true;
    end;
    spacing[l] := 0;
    passed_over[l] := 0;
  end;
  clear_fill(lane_in);
  next_lane := 0;
  for s: slot_t do
    undefine queue[s];
    undefine memory[s];
  end;
  queue_count := 0;
  issued_count := 0;
  head_beat := 0;
  rready := false;
  r_in.valid := false;
  undefine r_in.last;
  undefine r_in.data;
  clear_fill(fill_bus);
  memory_count := 0;
  clear_rvalid();
end;

-- LANE ENVIRONMENT

ruleset l: lane_t; e: entry_t; t: tile_t do
  rule "lane misses a tile"
    entries[l][e].state = Idle
  ==>
  begin
    entries[l][e].state := Pending;
    entries[l][e].tag := t;
    entries[l][e].written[0] := false;
    entries[l][e].written[1] := false;
    miss_queue[l][miss_count[l]] := e;
    miss_count[l] := miss_count[l] + 1;
  end;
end;

ruleset l: lane_t; p: pic_t do
  rule "lane has written a line"
    buffers[l][p].state = Full
  ==>
  var e: entry_t;
  begin
    e := buffers[l][p].entry;
    assert entries[l][e].state = Pending "line written into an entry that did not miss";
    assert !entries[l][e].written[p] "line written twice";
    assert buffers[l][p].data = entries[l][e].tag * 2 + p "entry holds the data of another tile or picture";
    assert !credit_pulse[l][p] "credit pulse while the last one is unused";
    entries[l][e].written[p] := true;
    if entries[l][e].written[0] & entries[l][e].written[1] then
      entries[l][e].state := Idle;
      undefine entries[l][e].tag;
      undefine entries[l][e].written;
    end;
    clear_buffer(buffers[l][p]);
    credit_pulse[l][p] := true;
  end;
end;

-- MEMORY ENVIRONMENT

rule "AR handshake"
  issued_count < queue_count
==>
begin
  memory[memory_count].data := queue[issued_count].tile * 2 + queue[issued_count].pic;
  memory[memory_count].started := false;
  memory_count := memory_count + 1;
  issued_count := issued_count + 1;
end;

ruleset s: slot_t do
  rule "memory drives an R beat"
    !rvalid.valid
    & s < memory_count
    & (s = 0 | MEMORY_REORDER)
    & (memory[s].started | !(exists o: slot_t do o < memory_count & memory[o].started endexists))
  ==>
  begin
    rvalid.valid := true;
    rvalid.slot := s;
    rvalid.beat := memory[s].started ? 1 : 0;
    rvalid.data := memory[s].data;
  end;
end;

-- CLOCK EDGE

rule "clock"
  true
==>
var
  old_queue_count: count_t;
  old_rready: boolean;
  granted: boolean;
  grant_lane: lane_t;
  candidate: lane_t;
  e: entry_t;
  p: pic_t;
  first_slot: 0..QUEUE_DEPTH;
  first_beat: beat_t;
  second_slot: 0..QUEUE_DEPTH;
  second_beat: beat_t;
begin
  old_queue_count := queue_count;
  old_rready := rready;

  -- lane input register into the fill buffers
  if lane_in.valid then
    alias b: buffers[lane_in.lane][lane_in.pic] do
      if lane_in.beat = 0 then
        assert b.state = Free "fill beat while the lane's fill buffer is busy";
        assert entries[lane_in.lane][lane_in.entry].state = Pending "fill beat for an entry that did not miss";
        assert !entries[lane_in.lane][lane_in.entry].written[lane_in.pic] "fill beat for a line already written";
        b.state := HalfFull;
        b.entry := lane_in.entry;
        b.data := lane_in.data;
      else
        assert b.state = HalfFull "second beat without a first";
        assert b.entry = lane_in.entry "second beat for another entry";
        assert b.data = lane_in.data "beats of two bursts in one line";
        b.state := Full;
      end;
    end;
  end;

  -- fill bus register to the lane input register
  lane_in := fill_bus;

  -- credit pulses from the lanes
  for l: lane_t do
    for q: pic_t do
      if credit_pulse[l][q] then
        assert !credit[l][q] "credit returned while axi_rd holds one";
        credit[l][q] := true;
        credit_pulse[l][q] := false;
      end;
    end;
  end;

  -- R input register to the fill bus register
  if r_in.valid then
    assert queue_count > 0 "R beat with no burst queued";
    assert r_in.last = (head_beat = 1) "RLAST on the wrong beat";
    alias h: queue[0] do
      fill_bus.valid := true;
      fill_bus.lane := h.lane;
      fill_bus.pic := h.pic;
      fill_bus.beat := head_beat;
      fill_bus.entry := h.entry;
      fill_bus.data := r_in.data;
      if head_beat = 0 then
        assert credit[h.lane][h.pic] "first beat accepted while its lane and picture hold no credit";
        credit[h.lane][h.pic] := false;
        head_beat := 1;
      else
        head_beat := 0;
        for s: slot_t do
          if s + 1 < queue_count then
            queue[s] := queue[s + 1];
          end;
        end;
        undefine queue[queue_count - 1];
        queue_count := queue_count - 1;
        issued_count := issued_count - 1;
      end;
    end;
  else
    clear_fill(fill_bus);
  end;

  -- R handshake at the port
  if rvalid.valid & old_rready then
    r_in.valid := true;
    r_in.last := rvalid.beat = 1;
    r_in.data := rvalid.data;
    if rvalid.beat = 0 then
      memory[rvalid.slot].started := true;
    else
      for s: slot_t do
        if s >= rvalid.slot & s + 1 < memory_count then
          memory[s] := memory[s + 1];
        end;
      end;
      undefine memory[memory_count - 1];
      memory_count := memory_count - 1;
    end;
    clear_rvalid();
  else
    r_in.valid := false;
    undefine r_in.last;
    undefine r_in.data;
  end;

  -- arbiter
  granted := false;
  if old_queue_count + 2 <= QUEUE_DEPTH then
    for k: lane_t do
      candidate := (next_lane + k) % LANE_COUNT;
      if !granted & miss_count[candidate] > 0 & spacing[candidate] = 0 then
        granted := true;
        grant_lane := candidate;
      end;
    end;
  end;

  for l: lane_t do
    if spacing[l] > 0 then
      spacing[l] := spacing[l] - 1;
    end;
  end;

  if granted then
    e := miss_queue[grant_lane][0];
    for p: pic_t do
      queue[queue_count].lane := grant_lane;
      queue[queue_count].pic := p;
      queue[queue_count].entry := e;
      queue[queue_count].tile := entries[grant_lane][e].tag;
      queue_count := queue_count + 1;
    end;
    for k: entry_t do
      if k + 1 < miss_count[grant_lane] then
        miss_queue[grant_lane][k] := miss_queue[grant_lane][k + 1];
      end;
    end;
    undefine miss_queue[grant_lane][miss_count[grant_lane] - 1];
    miss_count[grant_lane] := miss_count[grant_lane] - 1;
    spacing[grant_lane] := FILL_SPACING;
    next_lane := (grant_lane + 1) % LANE_COUNT;
    for l: lane_t do
      if l = grant_lane then
        passed_over[l] := 0;
      elsif miss_count[l] > 0 then
        assert passed_over[l] < LANE_COUNT - 1 "a waiting lane passed over twice";
        passed_over[l] := passed_over[l] + 1;
      end;
    end;
  end;

  -- RREADY register, from axi_rd's state after this edge
  if head_beat = 1 then
    first_slot := 0;
    first_beat := 1;
    second_slot := 1;
    second_beat := 0;
  else
    first_slot := 0;
    first_beat := 0;
    second_slot := 0;
    second_beat := 1;
  end;
  if RREADY_LOOKAHEAD then
    -- A beat may be accepted at this very edge and is not yet known here,
    -- so the beat after the next expected one must be allowed as well.
    rready := beat_allowed(first_slot, first_beat)
              & (!old_rready | beat_allowed(second_slot, second_beat));
  else
    rready := head_beat = 1 | beat_allowed(0, 0);
  end;
end;

-- PROPERTIES

invariant "axi_rd queue holds what memory holds"
  memory_count <= issued_count & issued_count <= queue_count;

invariant "one credit or one busy buffer per lane and picture"
  forall l: lane_t do forall p: pic_t do
    !(credit[l][p] & buffers[l][p].state != Free)
  endforall endforall;

liveness "every miss is filled"
  forall l: lane_t do forall e: entry_t do
    entries[l][e].state = Idle
  endforall endforall;
