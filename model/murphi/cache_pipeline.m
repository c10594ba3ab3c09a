-- ====================================================================
-- cache_pipeline.m
-- Lookup, issue and bank read pipeline, clock by clock
-- ====================================================================

-- ====================================================================
-- Sizes
-- ====================================================================

-- The limit of 8 pinned slots is SLOTS - MAX_BRICKS at full size
-- (16 - 8), and the same rule gives 2 here.
const
  SLOTS      : 4;
  MAX_BRICKS : 2;
  PIN_LIMIT  : 2;
  ENTRIES    : 2;
  BANKS      : 2;
  BEATS      : 2;
  RESULTS    : 2;
  COORDS     : 2;
  VOLUMES    : 2;
  VERSIONS   : COORDS + 2;
  FOOTPRINTS : 2 * COORDS - 1;

  -- Sequence numbers modulo 2 are enough to see a result that is lost,
  -- repeated or swapped with its neighbour.
  SEQUENCE   : 2;

  -- Seeded design faults, 0 for the design as specified. The controls
  -- run each one and expect the checker to report an error.
  --   1  pin limit one slot higher
  --   2  victim may be a slot that the missing sample hits
  --   3  held word compared with the word in the read-return register
  --   4  stall freezes the voxel buffer write but not the held word
  --   5  packet clears the tags one clock after it leaves the lookup
  FAULT      : 0;

type
  slot_t       : scalarset(SLOTS);
  brick_t      : 0..MAX_BRICKS-1;
  bricks_t     : 1..MAX_BRICKS;
  entry_t      : 0..ENTRIES-1;
  bank_t       : 0..BANKS-1;
  beat_t       : 0..BEATS-1;
  beats_t      : 0..BEATS;
  results_t    : 0..RESULTS;
  position_t   : 0..RESULTS-1;
  coord_t      : 0..COORDS-1;
  volume_t     : 0..VOLUMES-1;
  version_t    : 0..VERSIONS-1;
  rank_t       : 0..SLOTS-1;
  count_t      : 0..SLOTS;
  sequence_t   : 0..SEQUENCE-1;

  -- Request port choice: 0 idle, 1 to FOOTPRINTS a sample, and
  -- FOOTPRINTS + 1 a packet that moves to the other volume.
  choice_t     : 0..FOOTPRINTS+1;

  kind_t       : enum { SAMPLE, CONFIG };
  operation_t  : enum { OP_READ, OP_HOLD, OP_WRITE };
  miss_phase_t : enum { MISS_IDLE, MISS_DELAY1, MISS_DELAY2, MISS_REQUEST, MISS_FILL };

  request_t : record
    valid    : boolean;
    kind     : kind_t;
    first    : coord_t;
    count    : bricks_t;
    volume   : volume_t;
    sequence : sequence_t;
  end;

  tag_t : record
    valid : boolean;
    brick : coord_t;
  end;

  entry_state_t : record
    valid    : boolean;
    count    : bricks_t;
    slot     : array [brick_t] of slot_t;
    expect   : array [brick_t] of version_t;
    written  : array [bank_t] of array [brick_t] of boolean;
    taken    : array [bank_t] of boolean;
    sequence : sequence_t;
  end;

  address_stage_t : record
    valid     : boolean;
    operation : operation_t;
    slot      : slot_t;
    entry     : entry_t;
    brick     : brick_t;
    data      : version_t;
    last      : boolean;
  end;

  sram_stage_t : record
    valid     : boolean;
    operation : operation_t;
    slot      : slot_t;
    entry     : entry_t;
    brick     : brick_t;
    data      : version_t;
  end;

  return_stage_t : record
    valid : boolean;
    entry : entry_t;
    brick : brick_t;
  end;

  bank_state_t : record
    pointer     : entry_t;
    busy        : boolean;
    left        : array [brick_t] of boolean;
    held_valid  : boolean;
    held_slot   : slot_t;
    held_data   : version_t;
    address     : address_stage_t;
    sram        : sram_stage_t;
    read_return : return_stage_t;
  end;

  miss_state_t : record
    phase  : miss_phase_t;
    brick  : coord_t;
    volume : volume_t;
    victim : slot_t;
    beats  : beats_t;
  end;

  capture_t : record
    valid : boolean;
    beat  : beat_t;
    data  : version_t;
  end;

  block_t : record
    stall         : boolean;
    request       : request_t;
    lookup        : request_t;
    lookup_volume : volume_t;
    late_clear    : boolean;
    tags          : array [slot_t] of tag_t;
    rank          : array [slot_t] of rank_t;
    entries       : array [entry_t] of entry_state_t;
    allocate      : entry_t;
    release       : entry_t;
    banks         : array [bank_t] of bank_state_t;
    miss          : miss_state_t;
    capture       : capture_t;
    result_count  : results_t;
    results       : array [position_t] of sequence_t;
  end;

  l1_t : record
    busy   : boolean;
    brick  : coord_t;
    volume : volume_t;
    next   : beat_t;
  end;

-- ====================================================================
-- State
-- ====================================================================

var
  block            : block_t;
  sram             : array [bank_t] of array [slot_t] of version_t;
  l1               : l1_t;
  issue_volume     : volume_t;
  next_sequence    : sequence_t;
  release_sequence : sequence_t;
  result_sequence  : sequence_t;

-- ====================================================================
-- Volumes, footprints and data versions
-- ====================================================================

-- Volume 0 is the 1x1x1 volume that reset sets, volume 1 a row of
-- COORDS bricks at another base. Every packet moves to the other one,
-- so that every packet changes the data behind the brick numbers.
function brick_count(v : volume_t) : count_t;
begin
  if v = 0 then return 1; end;
  return COORDS;
end;

function version(v : volume_t; b : coord_t) : version_t;
begin
  if v = 0 then return 1; end;
  return 2 + b;
end;

-- Footprints 1 to COORDS take one brick, the rest two neighbours.
function footprint_first(f : choice_t) : coord_t;
begin
  if f <= COORDS then return f - 1; end;
  return f - COORDS - 1;
end;

function footprint_count(f : choice_t) : bricks_t;
begin
  if f <= COORDS then return 1; end;
  return 2;
end;

function footprint_fits(f : choice_t; v : volume_t) : boolean;
begin
  return footprint_first(f) + footprint_count(f) <= brick_count(v);
end;

-- ====================================================================
-- Lookup helpers
-- ====================================================================

function brick_of(r : request_t; k : brick_t) : coord_t;
begin
  return r.first + k;
end;

function hits(var b : block_t; brick : coord_t) : boolean;
begin
  return exists s : slot_t do b.tags[s].valid & b.tags[s].brick = brick end;
end;

function hit_slot(var b : block_t; brick : coord_t) : slot_t;
begin
  for s : slot_t do
    if b.tags[s].valid & b.tags[s].brick = brick then return s; end;
  end;
  error "hit_slot without a hit";
end;

function missing(var b : block_t) : boolean;
begin
  return b.lookup.valid & b.lookup.kind = SAMPLE
    & exists k : brick_t do k < b.lookup.count & !hits(b, brick_of(b.lookup, k)) end;
end;

function first_missing(var b : block_t) : coord_t;
begin
  for k : brick_t do
    if k < b.lookup.count & !hits(b, brick_of(b.lookup, k)) then
      return brick_of(b.lookup, k);
    end;
  end;
  error "first_missing without a miss";
end;

function pinned(var b : block_t; s : slot_t) : boolean;
begin
  return exists e : entry_t do
    b.entries[e].valid
    & exists k : brick_t do k < b.entries[e].count & b.entries[e].slot[k] = s end
  end;
end;

function own_hit(var b : block_t; s : slot_t) : boolean;
begin
  return b.tags[s].valid
    & exists k : brick_t do k < b.lookup.count & b.tags[s].brick = brick_of(b.lookup, k) end;
end;

function pinned_count(var b : block_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if pinned(b, s) then n := n + 1; end;
  end;
  return n;
end;

function pinned_count_with_own(var b : block_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if pinned(b, s) | own_hit(b, s) then n := n + 1; end;
  end;
  return n;
end;

function entry_ready(var b : block_t; e : entry_t) : boolean;
begin
  return b.entries[e].valid
    & forall k : bank_t do
        forall i : brick_t do i >= b.entries[e].count | b.entries[e].written[k][i] end
      end;
end;

function pin_limit() : count_t;
begin
  if FAULT = 1 then return PIN_LIMIT + 1; end;
  return PIN_LIMIT;
end;

function victim_allowed(var b : block_t; s : slot_t) : boolean;
begin
  return !pinned(b, s) & (FAULT = 2 | !own_hit(b, s));
end;

function victim_exists(var b : block_t) : boolean;
begin
  return exists s : slot_t do victim_allowed(b, s) end;
end;

function victim(var b : block_t) : slot_t;
var best : slot_t;
    found : boolean;
begin
  found := false;
  for s : slot_t do
    if victim_allowed(b, s) then
      if !found | b.rank[s] < b.rank[best] then
        best := s;
        found := true;
      end;
    end;
  end;
  return best;
end;

-- ====================================================================
-- Clearing idle fields
-- ====================================================================

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.first;
  undefine r.count;
  undefine r.volume;
  undefine r.sequence;
end;

procedure clear_tag(var t : tag_t);
begin
  t.valid := false;
  undefine t.brick;
end;

procedure clear_entry(var e : entry_state_t);
begin
  e.valid := false;
  undefine e.count;
  undefine e.slot;
  undefine e.expect;
  undefine e.written;
  undefine e.taken;
  undefine e.sequence;
end;

procedure clear_address(var a : address_stage_t);
begin
  a.valid := false;
  undefine a.operation;
  undefine a.slot;
  undefine a.entry;
  undefine a.brick;
  undefine a.data;
  undefine a.last;
end;

procedure clear_sram_stage(var m : sram_stage_t);
begin
  m.valid := false;
  undefine m.operation;
  undefine m.slot;
  undefine m.entry;
  undefine m.brick;
  undefine m.data;
end;

procedure clear_return(var r : return_stage_t);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.brick;
end;

procedure clear_held(var k : bank_state_t);
begin
  k.held_valid := false;
  undefine k.held_slot;
end;

procedure clear_miss(var m : miss_state_t);
begin
  m.phase := MISS_IDLE;
  undefine m.brick;
  undefine m.volume;
  undefine m.victim;
  undefine m.beats;
end;

procedure clear_capture(var c : capture_t);
begin
  c.valid := false;
  undefine c.beat;
  undefine c.data;
end;

procedure clear_l1();
begin
  l1.busy := false;
  undefine l1.brick;
  undefine l1.volume;
  undefine l1.next;
end;

procedure reset_block();
var n : count_t;
begin
  block.stall := false;
  clear_request(block.request);
  clear_request(block.lookup);
  block.lookup_volume := 0;
  block.late_clear := false;
  n := 0;
  for s : slot_t do
    clear_tag(block.tags[s]);
    block.rank[s] := n;
    n := n + 1;
  end;
  for e : entry_t do clear_entry(block.entries[e]); end;
  block.allocate := 0;
  block.release := 0;
  for k : bank_t do
    block.banks[k].pointer := 0;
    block.banks[k].busy := false;
    undefine block.banks[k].left;
    clear_held(block.banks[k]);
    undefine block.banks[k].held_data;
    clear_address(block.banks[k].address);
    clear_sram_stage(block.banks[k].sram);
    clear_return(block.banks[k].read_return);
  end;
  clear_miss(block.miss);
  clear_capture(block.capture);
  block.result_count := 0;
  undefine block.results;
  issue_volume := 0;
  next_sequence := 0;
  release_sequence := 0;
  result_sequence := 0;
end;

-- ====================================================================
-- Recency
-- ====================================================================

-- Every slot that the sample uses becomes more recent than every slot
-- that it does not use, and each group keeps its own order.
procedure touch(var o : block_t; var e : entry_state_t);
var used : array [slot_t] of boolean;
    total : count_t;
    below : count_t;
begin
  total := 0;
  for s : slot_t do
    used[s] := exists k : brick_t do k < e.count & e.slot[k] = s end;
    if used[s] then total := total + 1; end;
  end;
  for s : slot_t do
    below := 0;
    for t : slot_t do
      if used[t] = used[s] & o.rank[t] < o.rank[s] then below := below + 1; end;
    end;
    if used[s] then
      block.rank[s] := SLOTS - total + below;
    else
      block.rank[s] := below;
    end;
  end;
end;

-- ====================================================================
-- Bank sequencer
-- ====================================================================

-- The held word is compared with the address of the last read that the
-- sequencer issued, since that word is still on its way to the
-- read-return register when the next sample starts.
function held_matches(var k : bank_state_t; s : slot_t) : boolean;
begin
  return k.held_valid & k.held_slot = s;
end;

procedure issue_word(var o : block_t; k : bank_t; entry : entry_t; brick : brick_t; operation : operation_t);
begin
  if block.banks[k].address.valid then
    error "read and fill write on one bank address register in one clock";
  end;
  block.banks[k].address.valid := true;
  block.banks[k].address.operation := operation;
  block.banks[k].address.slot := o.entries[entry].slot[brick];
  block.banks[k].address.entry := entry;
  block.banks[k].address.brick := brick;
  if operation = OP_READ & FAULT != 3 then
    block.banks[k].held_valid := true;
    block.banks[k].held_slot := o.entries[entry].slot[brick];
  end;
end;

procedure advance_pointer(k : bank_t);
begin
  block.banks[k].busy := false;
  undefine block.banks[k].left;
  if block.banks[k].pointer = ENTRIES - 1 then
    block.banks[k].pointer := 0;
  else
    block.banks[k].pointer := block.banks[k].pointer + 1;
  end;
end;

procedure sequence_bank(var o : block_t; k : bank_t);
var p : entry_t;
    held  : boolean;
    first : brick_t;
begin
  p := o.banks[k].pointer;

  -- words left of the current sample
  if o.banks[k].busy then
    for i : brick_t do
      if o.banks[k].left[i] then
        issue_word(o, k, p, i, OP_READ);
        block.banks[k].left[i] := false;
        if !exists j : brick_t do block.banks[k].left[j] end then
          advance_pointer(k);
        end;
        return;
      end;
    end;
    error "busy sequencer with no word left";
  end;

  -- next sample, held word first
  if o.entries[p].valid & !o.entries[p].taken[k] then
    block.entries[p].taken[k] := true;
    held := false;
    first := 0;
    for i : brick_t do
      if i < o.entries[p].count & !held then
        if held_matches(o.banks[k], o.entries[p].slot[i]) then
          held := true;
          first := i;
        end;
      end;
    end;
    if held then
      issue_word(o, k, p, first, OP_HOLD);
    else
      issue_word(o, k, p, first, OP_READ);
    end;
    block.banks[k].busy := true;
    for i : brick_t do
      block.banks[k].left[i] := i < o.entries[p].count & i != first;
    end;
    if !exists j : brick_t do block.banks[k].left[j] end then
      advance_pointer(k);
    end;
  end;
end;

-- ====================================================================
-- One clock edge
-- ====================================================================

procedure clock(request : choice_t; engine_ready : boolean; result_ready : boolean; miss_ready : boolean);
var o : block_t;
    stall_source  : boolean;
    lookup_leaves : boolean;
    last_written  : boolean;
    r             : entry_t;
    s             : slot_t;
    count         : results_t;
begin
  o := block;

  -- stall source
  stall_source := missing(o) | o.miss.phase != MISS_IDLE | o.result_count >= RESULTS - 1;

  -- result port
  count := o.result_count;
  if result_ready & o.result_count > 0 then
    assert o.results[0] = result_sequence "result out of order";
    result_sequence := (result_sequence + 1) % SEQUENCE;
    for i : position_t do
      if i + 1 < o.result_count then
        block.results[i] := o.results[i + 1];
      else
        undefine block.results[i];
      end;
    end;
    count := count - 1;
  end;

  -- engines into the result queue
  if !o.stall & engine_ready then
    r := o.release;
    if entry_ready(o, r) then
      assert o.entries[r].sequence = release_sequence "entry freed out of order";
      release_sequence := (release_sequence + 1) % SEQUENCE;
      assert count < RESULTS "result queue overflow";
      block.results[count] := o.entries[r].sequence;
      count := count + 1;
      clear_entry(block.entries[r]);
      if r = ENTRIES - 1 then block.release := 0; else block.release := r + 1; end;
    end;
  end;
  block.result_count := count;

  -- bank read and fill write paths
  last_written := false;
  for k : bank_t do

    -- voxel buffer write
    if o.banks[k].read_return.valid & !(FAULT = 4 & o.stall) then
      r := o.banks[k].read_return.entry;
      assert o.entries[r].valid "voxel written to a free entry";
      assert o.banks[k].held_data = o.entries[r].expect[o.banks[k].read_return.brick]
        "voxel from another brick";
      block.entries[r].written[k][o.banks[k].read_return.brick] := true;
    end;

    -- read-return register
    if !(FAULT = 4 & o.stall) then
      clear_return(block.banks[k].read_return);
    end;
    if o.banks[k].sram.valid then
      if o.banks[k].sram.operation = OP_READ then
        block.banks[k].held_data := o.banks[k].sram.data;
        if FAULT = 3 then
          block.banks[k].held_valid := true;
          block.banks[k].held_slot := o.banks[k].sram.slot;
        end;
      end;
      if !(FAULT = 4 & o.stall) then
        block.banks[k].read_return.valid := true;
        block.banks[k].read_return.entry := o.banks[k].sram.entry;
        block.banks[k].read_return.brick := o.banks[k].sram.brick;
      end;
    end;

    -- SRAM edge
    clear_sram_stage(block.banks[k].sram);
    if o.banks[k].address.valid then
      if o.banks[k].address.operation = OP_WRITE then
        sram[k][o.banks[k].address.slot] := o.banks[k].address.data;
        if o.banks[k].address.last then last_written := true; end;
      else
        block.banks[k].sram.valid := true;
        block.banks[k].sram.operation := o.banks[k].address.operation;
        block.banks[k].sram.entry := o.banks[k].address.entry;
        block.banks[k].sram.brick := o.banks[k].address.brick;
        if o.banks[k].address.operation = OP_READ then
          block.banks[k].sram.data := sram[k][o.banks[k].address.slot];
          if FAULT = 3 then block.banks[k].sram.slot := o.banks[k].address.slot; end;
        end;
      end;
    end;

    -- address register
    clear_address(block.banks[k].address);
    if o.capture.valid & o.capture.beat = k then
      block.banks[k].address.valid := true;
      block.banks[k].address.operation := OP_WRITE;
      block.banks[k].address.slot := o.miss.victim;
      block.banks[k].address.data := o.capture.data;
      block.banks[k].address.last := o.capture.beat = BEATS - 1;
    end;
    if !o.stall then
      sequence_bank(o, k);
    end;
  end;

  -- fill beats
  clear_capture(block.capture);
  if l1.busy then
    assert o.miss.phase = MISS_FILL & o.miss.beats < BEATS "fill beat with no miss outstanding";
    assert l1.next = o.miss.beats "fill beat out of order";
    block.capture.valid := true;
    block.capture.beat := o.miss.beats;
    block.capture.data := version(l1.volume, l1.brick);
    block.miss.beats := o.miss.beats + 1;
    if o.miss.beats = 0 then
      for k : bank_t do clear_held(block.banks[k]); end;
    end;
    if l1.next = BEATS - 1 then clear_l1(); else l1.next := l1.next + 1; end;
  end;

  -- miss sequencer
  switch o.miss.phase
  case MISS_IDLE:
    if missing(o) then
      block.miss.phase := MISS_DELAY1;
      block.miss.brick := first_missing(o);
      block.miss.volume := o.lookup_volume;
      assert block.miss.brick < brick_count(o.lookup_volume) "miss outside the volume";
    end;
  case MISS_DELAY1:
    block.miss.phase := MISS_DELAY2;
  case MISS_DELAY2:
    block.miss.phase := MISS_REQUEST;
  case MISS_REQUEST:
    if miss_ready then
      if l1.busy then error "miss while the L1 still returns a fill"; end;
      assert victim_exists(o) "no slot can be the victim";
      s := victim(o);
      clear_tag(block.tags[s]);
      block.miss.victim := s;
      block.miss.phase := MISS_FILL;
      block.miss.beats := 0;
      l1.busy := true;
      l1.brick := o.miss.brick;
      l1.volume := o.miss.volume;
      l1.next := 0;
    end;
  case MISS_FILL:
    if last_written then
      block.tags[o.miss.victim].valid := true;
      block.tags[o.miss.victim].brick := o.miss.brick;
      clear_miss(block.miss);
    end;
  end;

  -- late tag clear of the seeded fault
  if FAULT = 5 & !o.stall & o.late_clear then
    for t : slot_t do clear_tag(block.tags[t]); end;
    block.late_clear := false;
  end;

  -- lookup
  lookup_leaves := false;
  if !o.stall & o.lookup.valid then
    if o.lookup.kind = CONFIG then
      block.lookup_volume := o.lookup.volume;
      if FAULT = 5 then
        block.late_clear := true;
      else
        for t : slot_t do clear_tag(block.tags[t]); end;
      end;
      for k : bank_t do clear_held(block.banks[k]); end;
      lookup_leaves := true;
    elsif !missing(o) & !o.entries[o.allocate].valid
          & pinned_count_with_own(o) <= pin_limit() then
      assert o.lookup.volume = o.lookup_volume "sample looked up in another volume";
      r := o.allocate;
      block.entries[r].valid := true;
      block.entries[r].count := o.lookup.count;
      for i : brick_t do
        if i < o.lookup.count then
          block.entries[r].slot[i] := hit_slot(o, brick_of(o.lookup, i));
          block.entries[r].expect[i] := version(o.lookup.volume, brick_of(o.lookup, i));
          for k : bank_t do block.entries[r].written[k][i] := false; end;
        end;
      end;
      for k : bank_t do block.entries[r].taken[k] := false; end;
      block.entries[r].sequence := o.lookup.sequence;
      touch(o, block.entries[r]);
      if r = ENTRIES - 1 then block.allocate := 0; else block.allocate := r + 1; end;
      lookup_leaves := true;
    end;
  end;

  -- request register into the lookup register
  if lookup_leaves then clear_request(block.lookup); end;
  if !o.stall & o.request.valid & (!o.lookup.valid | lookup_leaves) then
    block.lookup := o.request;
    clear_request(block.request);
  end;

  -- request port
  if request != 0 & !o.request.valid then
    block.request.valid := true;
    if request <= FOOTPRINTS then
      block.request.kind := SAMPLE;
      block.request.first := footprint_first(request);
      block.request.count := footprint_count(request);
      block.request.volume := issue_volume;
      block.request.sequence := next_sequence;
      next_sequence := (next_sequence + 1) % SEQUENCE;
    else
      block.request.kind := CONFIG;
      block.request.volume := 1 - issue_volume;
      issue_volume := 1 - issue_volume;
    end;
  end;

  -- idle read-return register
  for k : bank_t do
    if !block.banks[k].held_valid & !block.banks[k].address.valid
       & !block.banks[k].sram.valid & !block.banks[k].read_return.valid then
      undefine block.banks[k].held_data;
    end;
  end;

  -- stall register
  block.stall := stall_source;
end;

-- ====================================================================
-- Start state
-- ====================================================================

startstate "reset"
begin
  reset_block();
  clear_l1();
  for k : bank_t do
    for s : slot_t do sram[k][s] := 0; end;
  end;
end;

-- ====================================================================
-- Clock
-- ====================================================================

-- Inputs that the block ignores in a state are held at one value, so
-- that each edge is explored once for every input that matters. The L1
-- may hold off the miss handshake for any time and then returns its
-- beats on consecutive clocks. The engines may wait any number of
-- clocks before they take a ready entry, which covers the pair
-- schedule of the select network.
ruleset request : choice_t; engine_ready : boolean; result_ready : boolean; miss_ready : boolean do
  rule "clock"
    (request = 0 | !block.request.valid)
    & (request = 0 | request > FOOTPRINTS | footprint_fits(request, issue_volume))
    & (!result_ready | block.result_count > 0)
    & (!miss_ready | block.miss.phase = MISS_REQUEST)
    & (engine_ready | block.entries[block.release].valid)
  ==>
  begin
    clock(request, engine_ready, result_ready, miss_ready);
  end;
end;

-- ====================================================================
-- Properties
-- ====================================================================

invariant "tag valid only with every bank written"
  forall s : slot_t do
    block.tags[s].valid ->
      forall k : bank_t do
        sram[k][s] = version(block.lookup_volume, block.tags[s].brick)
      end
  end;

invariant "victim never pinned during its fill"
  block.miss.phase = MISS_FILL -> !pinned(block, block.miss.victim);

invariant "pinned set within the limit"
  pinned_count(block) <= pin_limit();

liveness "pipeline drains"
  !block.request.valid & !block.lookup.valid
  & block.miss.phase = MISS_IDLE & !block.capture.valid & !l1.busy
  & block.result_count = 0
  & forall e : entry_t do !block.entries[e].valid end
  & forall k : bank_t do
      !block.banks[k].address.valid & !block.banks[k].sram.valid
      & !block.banks[k].read_return.valid
    end;
