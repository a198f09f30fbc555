const
  ENTRY_COUNT: 3;
  TILE_COUNT: 4;
  BLOCK_TILES: 2;           -- tiles in a block's window
  LINE_WORDS: 2;            -- word k of a line arrives in beat k
  MISS_FIFO: 2;             -- misses not yet taken by miss_arb

type
  entry_t: 0..ENTRY_COUNT-1;
  tile_t: scalarset(TILE_COUNT);
  index_t: 0..BLOCK_TILES-1;
  walk_t: 0..BLOCK_TILES;
  word_t: 0..LINE_WORDS-1;
  written_t: 0..LINE_WORDS;
  pic_t: 0..1;
  slot_t: 0..1;
  miss_index_t: 0..ENTRY_COUNT-1;
  miss_count_t: 0..ENTRY_COUNT;
  stage_t: 0..3;                        -- next beat of the head miss: pic * 2 + beat

  tag_rec: record
    valid: boolean;
    filled: boolean;
    tag: tile_t;
    written: array [pic_t] of boolean;
  end;

  queued_rec: record
    valid: boolean;
    tiles: array [index_t] of tile_t;
    first: boolean;
  end;

  block_rec: record
    active: boolean;
    tiles: array [index_t] of tile_t;
    entries: array [index_t] of entry_t;
    looked: walk_t;             -- tiles looked up
    read_tile: index_t;
    read_word: word_t;
    all_hit: boolean;
    first_read: boolean;        -- first read has left
    age: 0..4;                  -- edges since the read side could start it
  end;

  miss_rec: record
    entry: entry_t;
    tile: tile_t;
  end;

  buffer_rec: record
    busy: boolean;
    entry: entry_t;
    tile: tile_t;
    present: array [word_t] of boolean;
    written: written_t;
    wait: 0..2;                 -- edges word 0 has waited in the input register
  end;

var
  phase: 0..1;
  tags: array [entry_t] of tag_rec;
  victim_pointer: entry_t;
  queued: queued_rec;                     -- head of blk_queue
  blocks: array [slot_t] of block_rec;    -- 0 being read, 1 next

  misses: array [miss_index_t] of miss_rec;
  miss_count: miss_count_t;
  issued: miss_count_t;
  stage: stage_t;

  top_credit: array [pic_t] of boolean;
  credit_pulse: array [pic_t] of boolean;
  buffers: array [pic_t] of buffer_rec;
  sram: array [pic_t] of array [entry_t] of array [word_t] of tile_t;

procedure clear_block(var b: block_rec);
begin
  undefine b;
  b.active := false;
end;

procedure clear_buffer(var b: buffer_rec);
begin
  undefine b;
  b.busy := false;
end;

function pinned(e: entry_t): boolean;
begin
  for s: slot_t do
    if blocks[s].active then
      for k: index_t do
        if k < blocks[s].looked & blocks[s].entries[k] = e then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function lookup_slot(): 0..2;
begin
  for s: slot_t do
    if blocks[s].active & blocks[s].looked < BLOCK_TILES then
      return s;
    end;
  end;
  return 2;
end;

startstate "reset"
begin
  phase := 0;
  for e: entry_t do
    tags[e].valid := false;
    tags[e].filled := false;
    undefine tags[e].tag;
    undefine tags[e].written;
    for p: pic_t do
      for w: word_t do
        undefine sram[p][e][w];
      end;
    end;
  end;
  victim_pointer := 0;
  undefine queued;
  queued.valid := false;
  for s: slot_t do
    clear_block(blocks[s]);
  end;
  for m: miss_index_t do
    undefine misses[m];
  end;
  miss_count := 0;
  issued := 0;
  stage := 0;
  for p: pic_t do
    top_credit[p] := true;
    credit_pulse[p] := false;
    clear_buffer(buffers[p]);
  end;
end;

procedure clock_edge(take_miss: boolean; deliver: boolean);
var
  s: 0..2;
  e: entry_t;
  v: entry_t;
  found: boolean;
  match: boolean;
  candidate: entry_t;
  pic: pic_t;
  beat: word_t;
  wrote: boolean;
  read_done: boolean;
  read_issued: boolean;
begin
    read_issued := false;
    wrote := false;

    -- CREDITS
    -- A pulse set at the last edge reaches axi_rd at this one.
    for p: pic_t do
      if credit_pulse[p] then
        assert !top_credit[p] "credit returned twice";
        top_credit[p] := true;
        credit_pulse[p] := false;
      end;
    end;

    -- READ SLOT
    read_done := false;
    if blocks[0].active then
      if !blocks[0].first_read & blocks[0].age < 4 then
        blocks[0].age := blocks[0].age + 1;
      end;
    end;
    if phase = 0 & blocks[0].active then
      alias b: blocks[0] do
        if b.read_tile < b.looked then
          e := b.entries[b.read_tile];
          if tags[e].filled then
            assert tags[e].valid & tags[e].tag = b.tiles[b.read_tile] "read of an entry that holds another tile";
            for p: pic_t do
              assert !isundefined(sram[p][e][b.read_word]) "read returns stale data, not written since the line was allocated";
              assert sram[p][e][b.read_word] = b.tiles[b.read_tile] "read returns data of another tile";
            end;
            read_issued := true;
            if !b.first_read then
              b.first_read := true;
              if b.all_hit then
                assert b.age <= 3 "first read of an all-hit block later than the third edge";
              end;
            end;
            if b.read_word = LINE_WORDS - 1 then
              if b.read_tile = BLOCK_TILES - 1 then
                read_done := true;
              else
                b.read_tile := b.read_tile + 1;
                b.read_word := 0;
              end;
            else
              b.read_word := b.read_word + 1;
            end;
          end;
        end;
      end;
    end;

    -- WRITE SLOT
    if phase = 1 then
      for p: pic_t do
        alias f: buffers[p] do
          if f.busy then
            if f.present[f.written] then
              sram[p][f.entry][f.written] := f.tile;
              wrote := true;
              f.written := f.written + 1;
              if f.written = LINE_WORDS then
                assert tags[f.entry].valid & !tags[f.entry].filled "fill of an entry that is not pending";
                assert !tags[f.entry].written[p] "line written twice";
                tags[f.entry].written[p] := true;
                if tags[f.entry].written[0] & tags[f.entry].written[1] then
                  tags[f.entry].filled := true;
                  undefine tags[f.entry].written;
                end;
                clear_buffer(f);
                credit_pulse[p] := true;
              end;
            end;
          end;
        end;
      end;
    end;
    assert !(read_issued & wrote) "read and fill write in one slot";

    -- FIRST WORD DEADLINE
    for p: pic_t do
      if buffers[p].busy & buffers[p].written = 0 then
        assert buffers[p].wait < 2 "first fill word later than two edges after the lane input";
        buffers[p].wait := buffers[p].wait + 1;
      end;
    end;

    -- LOOKUP
    s := lookup_slot();
    if s < 2 then
      alias b: blocks[s] do
        match := false;
        for k: entry_t do
          if tags[k].valid & tags[k].tag = b.tiles[b.looked] then
            assert !match "two entries hold one tile";
            match := true;
            e := k;
          end;
        end;
        if match then
          if !tags[e].filled then
            b.all_hit := false;
          end;
          b.entries[b.looked] := e;
          b.looked := b.looked + 1;
        else
          found := false;
          for k: entry_t do
            candidate := (victim_pointer + k) % ENTRY_COUNT;
            if !found & !pinned(candidate) then
              found := true;
              v := candidate;
            end;
          end;
          if !found then
            assert s = 1 & blocks[0].active "lookup waits with no block being read";
          elsif miss_count - issued < MISS_FIFO then
            assert !tags[v].valid | tags[v].filled "pending line chosen as victim";
            tags[v].valid := true;
            tags[v].filled := false;
            tags[v].tag := b.tiles[b.looked];
            tags[v].written[0] := false;
            tags[v].written[1] := false;
            victim_pointer := (v + 1) % ENTRY_COUNT;
            misses[miss_count].entry := v;
            misses[miss_count].tile := b.tiles[b.looked];
            for p: pic_t do
              undefine sram[p][v];
            end;
            miss_count := miss_count + 1;
            b.all_hit := false;
            b.entries[b.looked] := v;
            b.looked := b.looked + 1;
          end;
        end;
      end;
    end;

    -- MISS TAKEN BY THE ARBITER
    if take_miss then
      issued := issued + 1;
    end;

    -- FILL BEAT INTO THE LANE INPUT REGISTER
    if deliver then
      pic := stage / 2;
      beat := stage % 2;
      alias f: buffers[pic] do
        if beat = 0 then
          assert !f.busy "fill beat while the fill buffer is busy";
          top_credit[pic] := false;
          f.busy := true;
          f.entry := misses[0].entry;
          f.tile := misses[0].tile;
          f.present[0] := true;
          f.present[1] := false;
          f.written := 0;
          f.wait := 0;
        else
          assert f.busy & !f.present[1] "second beat without a first";
          f.present[1] := true;
        end;
      end;
      if stage = 3 then
        stage := 0;
        for m: miss_index_t do
          if m + 1 < miss_count then
            misses[m] := misses[m + 1];
          end;
        end;
        undefine misses[miss_count - 1];
        miss_count := miss_count - 1;
        issued := issued - 1;
      else
        stage := stage + 1;
      end;
    end;

    -- BLOCK DONE AND BLOCK TAKEN
    if read_done then
      blocks[0] := blocks[1];
      clear_block(blocks[1]);
      if blocks[0].active then
        blocks[0].age := 0;
      end;
    end;

    phase := 1 - phase;
end;

function can_take(first: boolean): boolean;
begin
  return lookup_slot() = 2 & !blocks[1].active & (!first | !blocks[0].active);
end;

procedure take_block(tile_a: tile_t; tile_b: tile_t; first: boolean);
var
  s: slot_t;
begin
  if first then
    for k: entry_t do
      assert !tags[k].valid | tags[k].filled "valid bits cleared with a fill pending";
      tags[k].valid := false;
      tags[k].filled := false;
      undefine tags[k].tag;
      undefine tags[k].written;
      for p: pic_t do
        undefine sram[p][k];
      end;
    end;
  end;
  s := blocks[0].active ? 1 : 0;
  alias b: blocks[s] do
    b.active := true;
    b.tiles[0] := tile_a;
    b.tiles[1] := tile_b;
    undefine b.entries;
    b.looked := 0;
    b.read_tile := 0;
    b.read_word := 0;
      b.all_hit := true;
    b.first_read := false;
    b.age := 0;
  end;
end;

ruleset tile_a: tile_t; tile_b: tile_t; first: boolean do
  rule "blk_queue receives a block"
    !queued.valid & tile_a != tile_b
  ==>
  begin
    queued.valid := true;
    queued.tiles[0] := tile_a;
    queued.tiles[1] := tile_b;
    queued.first := first;
  end;
end;

ruleset take_miss: boolean; deliver: boolean do
  rule "clock"
    (!take_miss | issued < miss_count)
    & (!deliver | (issued > 0 & (stage % 2 = 1 | top_credit[stage / 2])))
  ==>
  begin
    clock_edge(take_miss, deliver);
    if queued.valid then
      if can_take(queued.first) then
        take_block(queued.tiles[0], queued.tiles[1], queued.first);
        undefine queued;
        queued.valid := false;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "a line is never replaced while pinned"
  forall s: slot_t do forall k: index_t do
    (blocks[s].active & k < blocks[s].looked)
    -> (tags[blocks[s].entries[k]].valid & tags[blocks[s].entries[k]].tag = blocks[s].tiles[k])
  endforall endforall;

invariant "a pending line is always pinned"
  forall e: entry_t do
    (tags[e].valid & !tags[e].filled) -> pinned(e)
  endforall;

invariant "valid tags are unique"
  forall e: entry_t do forall k: entry_t do
    (e != k & tags[e].valid & tags[k].valid) -> tags[e].tag != tags[k].tag
  endforall endforall;

liveness "the pipeline drains"
  !blocks[0].active & miss_count = 0;
