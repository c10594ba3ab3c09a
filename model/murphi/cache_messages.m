-- ====================================================================
-- cache_messages.m
-- Brick cache miss, fill and configuration messages
-- ====================================================================

-- ====================================================================
-- Sizes
-- ====================================================================

-- One brick per sample, so the pin limit is SLOTS - 1.
const
  SLOTS     : 3;
  BEATS     : 2;
  READERS   : 2;
  COORDS    : 3;
  VOLUMES   : 2;
  VERSIONS  : 5;
  PIN_LIMIT : 2;
  RESETS    : 1;

  -- Seeded design faults, 0 for the design as specified. The controls
  -- run each one and expect the checker to report an error.
  --   1  clamp dimensions loaded as the packet leaves the lookup
  --   2  L1 port not reset with the block
  --   3  held word kept valid across a fill
  --   4  packet leaves the tags valid
  --   5  victim chosen without regard to pins
  --   6  tag written valid with the first beat
  FAULT     : 0;

type
  slot_t    : scalarset(SLOTS);
  beat_t    : 0..BEATS-1;
  beats_t   : 0..BEATS;
  reader_t  : 0..READERS-1;
  coord_t   : 0..COORDS-1;
  volume_t  : 0..VOLUMES-1;
  version_t : 0..VERSIONS-1;
  rank_t    : 0..SLOTS-1;
  count_t   : 0..SLOTS;
  resets_t  : 0..RESETS;

  kind_t    : enum { SAMPLE, CONFIG };

  request_t : record
    valid  : boolean;
    kind   : kind_t;
    coord  : coord_t;
    volume : volume_t;
  end;

  lookup_t : record
    valid   : boolean;
    kind    : kind_t;
    brick   : coord_t;
    volume  : volume_t;
    expect  : version_t;
    waiting : boolean;
  end;

  reader_state_t : record
    valid  : boolean;
    slot   : slot_t;
    brick  : coord_t;
    expect : version_t;
    read   : array [beat_t] of boolean;
    behind : boolean;
  end;

  tag_t : record
    valid : boolean;
    brick : coord_t;
  end;

  held_t : record
    valid : boolean;
    slot  : slot_t;
    beat  : beat_t;
    data  : version_t;
  end;

  miss_message_t : record
    valid  : boolean;
    brick  : coord_t;
    volume : volume_t;
    victim : slot_t;
  end;

  sequencer_phase_t : enum { SEQ_IDLE, SEQ_REQUESTED, SEQ_FILLING };

  sequencer_t : record
    phase  : sequencer_phase_t;
    brick  : coord_t;
    volume : volume_t;
    victim : slot_t;
    beats  : beats_t;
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
  issue_volume  : volume_t;
  request       : request_t;
  clamp_volume  : volume_t;
  lookup        : lookup_t;
  lookup_volume : volume_t;
  tags          : array [slot_t] of tag_t;
  rank          : array [slot_t] of rank_t;
  readers       : array [reader_t] of reader_state_t;
  held          : held_t;
  sram          : array [slot_t] of array [beat_t] of version_t;
  to_sequencer  : miss_message_t;
  sequencer     : sequencer_t;
  fill_done     : boolean;
  l1            : l1_t;
  resets        : resets_t;

-- ====================================================================
-- Volumes and data versions
-- ====================================================================

-- Volume 0 is the 1x1x1 volume at base 0 that reset sets. Volume 1 has
-- another base and 3 bricks. A packet may set either.
function brick_count(v : volume_t) : count_t;
begin
  if v = 0 then return 1; end;
  return 3;
end;

function clamp(c : coord_t; v : volume_t) : coord_t;
begin
  if c >= brick_count(v) then return brick_count(v) - 1; end;
  return c;
end;

-- Version 0 stands for SRAM contents of no brick (power-up or a stray
-- beat). Every (volume, brick) pair has its own version.
function version(v : volume_t; b : coord_t) : version_t;
begin
  if v = 0 then return 1; end;
  return 2 + b;
end;

-- ====================================================================
-- Helpers
-- ====================================================================

function pinned(s : slot_t) : boolean;
begin
  return exists r : reader_t do readers[r].valid & readers[r].slot = s end;
end;

function pinned_count() : count_t;
var n : count_t;
begin
  n := 0;
  for t : slot_t do
    if pinned(t) then n := n + 1; end;
  end;
  return n;
end;

function pinned_count_with(s : slot_t) : count_t;
var n : count_t;
begin
  n := 0;
  for t : slot_t do
    if pinned(t) | t = s then n := n + 1; end;
  end;
  return n;
end;

function hit(b : coord_t) : boolean;
begin
  return exists s : slot_t do tags[s].valid & tags[s].brick = b end;
end;

function hit_slot(b : coord_t) : slot_t;
begin
  for s : slot_t do
    if tags[s].valid & tags[s].brick = b then return s; end;
  end;
  error "hit_slot without a hit";
end;

function victim_exists() : boolean;
begin
  return exists s : slot_t do FAULT = 5 | !pinned(s) end;
end;

function victim() : slot_t;
var best : slot_t;
    found : boolean;
begin
  found := false;
  for s : slot_t do
    if FAULT = 5 | !pinned(s) then
      if !found | rank[s] < rank[best] then
        best := s;
        found := true;
      end;
    end;
  end;
  return best;
end;

function free_reader() : reader_t;
begin
  for r : reader_t do
    if !readers[r].valid then return r; end;
  end;
  error "free_reader without a free reader";
end;

procedure touch(s : slot_t);
begin
  for t : slot_t do
    if rank[t] > rank[s] then rank[t] := rank[t] - 1; end;
  end;
  rank[s] := SLOTS - 1;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.kind;
  undefine request.coord;
  undefine request.volume;
end;

procedure clear_lookup();
begin
  lookup.valid := false;
  undefine lookup.kind;
  undefine lookup.brick;
  undefine lookup.volume;
  undefine lookup.expect;
  undefine lookup.waiting;
end;

procedure clear_reader(r : reader_t);
begin
  readers[r].valid := false;
  undefine readers[r].slot;
  undefine readers[r].brick;
  undefine readers[r].expect;
  undefine readers[r].read;
  undefine readers[r].behind;
end;

-- Keep the readers packed in lookup order, so that one set of samples
-- in flight has one state.
procedure release_reader(r : reader_t);
begin
  for i : reader_t do
    if i >= r & i < READERS - 1 then
      readers[i] := readers[i + 1];
    end;
  end;
  clear_reader(READERS - 1);
end;

procedure clear_held();
begin
  held.valid := false;
  undefine held.slot;
  undefine held.beat;
  undefine held.data;
end;

procedure clear_tag(s : slot_t);
begin
  tags[s].valid := false;
  undefine tags[s].brick;
end;

procedure clear_to_sequencer();
begin
  to_sequencer.valid := false;
  undefine to_sequencer.brick;
  undefine to_sequencer.volume;
  undefine to_sequencer.victim;
end;

procedure clear_sequencer();
begin
  sequencer.phase := SEQ_IDLE;
  undefine sequencer.brick;
  undefine sequencer.volume;
  undefine sequencer.victim;
  undefine sequencer.beats;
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
  clear_request();
  clear_lookup();
  for r : reader_t do clear_reader(r); end;
  n := 0;
  for s : slot_t do
    clear_tag(s);
    rank[s] := n;
    n := n + 1;
  end;
  clear_held();
  clear_to_sequencer();
  clear_sequencer();
  fill_done := false;
  clamp_volume := 0;
  lookup_volume := 0;
  issue_volume := 0;
end;

-- The clamp uses the dimensions held before the edge, as the register
-- does when a sample enters in the clock that a packet leaves.
procedure enter_lookup();
begin
  lookup.valid := true;
  lookup.kind := request.kind;
  if request.kind = CONFIG then
    lookup.volume := request.volume;
    if FAULT != 1 then clamp_volume := request.volume; end;
  else
    lookup.brick := clamp(request.coord, clamp_volume);
    lookup.expect := version(request.volume, clamp(request.coord, request.volume));
    lookup.waiting := false;
  end;
  clear_request();
end;

-- ====================================================================
-- Fill beat handler
-- ====================================================================

-- fill_ready is high outside reset, so the block takes a beat in every
-- state. A beat with no miss outstanding is dropped.
procedure take_beat(index : beat_t; data : version_t);
begin
  if sequencer.phase = SEQ_FILLING then
    assert index = sequencer.beats "fill beat out of order";
    assert !pinned(sequencer.victim) "fill writes a pinned slot";
    if sequencer.beats = 0 & FAULT != 3 then
      clear_held();
    end;
    sram[sequencer.victim][index] := data;
    if FAULT = 6 then
      tags[sequencer.victim].valid := true;
      tags[sequencer.victim].brick := sequencer.brick;
    end;
    sequencer.beats := sequencer.beats + 1;
    if sequencer.beats = BEATS then
      tags[sequencer.victim].valid := true;
      tags[sequencer.victim].brick := sequencer.brick;
      if fill_done then error "fill done while the last one is unread"; end;
      fill_done := true;
      clear_sequencer();
    end;
  end;
end;

-- ====================================================================
-- Start state
-- ====================================================================

startstate "reset"
begin
  reset_block();
  clear_l1();
  resets := 0;
  for s : slot_t do
    for b : beat_t do
      sram[s][b] := 0;
    end;
  end;
end;

-- ====================================================================
-- Shader cluster
-- ====================================================================

ruleset c : coord_t do
  rule "request a sample"
    !request.valid
  ==>
  begin
    request.valid := true;
    request.kind := SAMPLE;
    request.coord := c;
    request.volume := issue_volume;
  end;
end;

ruleset v : volume_t do
  rule "request a configuration packet"
    !request.valid
  ==>
  begin
    request.valid := true;
    request.kind := CONFIG;
    request.volume := v;
    issue_volume := v;
  end;
end;

rule "reset"
  resets < RESETS
==>
begin
  reset_block();
  if FAULT != 2 then clear_l1(); end;
  resets := resets + 1;
end;

-- ====================================================================
-- Clamp stage into the lookup register
-- ====================================================================

rule "enter lookup"
  request.valid & !lookup.valid
==>
begin
  enter_lookup();
end;

-- ====================================================================
-- Lookup
-- ====================================================================

rule "packet leaves the lookup"
  lookup.valid & lookup.kind = CONFIG
==>
var v : volume_t;
begin
  v := lookup.volume;
  lookup_volume := v;
  if FAULT != 4 then
    for s : slot_t do clear_tag(s); end;
  end;
  clear_held();
  for r : reader_t do
    if readers[r].valid then readers[r].behind := true; end;
  end;
  clear_lookup();
  if request.valid then enter_lookup(); end;
  if FAULT = 1 then clamp_volume := v; end;
end;

rule "sample hits and leaves the lookup"
  lookup.valid & lookup.kind = SAMPLE & !lookup.waiting
  & hit(lookup.brick)
  & exists r : reader_t do !readers[r].valid end
  & pinned_count_with(hit_slot(lookup.brick)) <= PIN_LIMIT
==>
var r : reader_t;
    s : slot_t;
begin
  assert version(lookup_volume, lookup.brick) = lookup.expect
    "sample looked up in another volume";
  r := free_reader();
  s := hit_slot(lookup.brick);
  readers[r].valid := true;
  readers[r].slot := s;
  readers[r].brick := lookup.brick;
  readers[r].expect := lookup.expect;
  for b : beat_t do readers[r].read[b] := false; end;
  readers[r].behind := false;
  touch(s);
  clear_lookup();
  if request.valid then enter_lookup(); end;
end;

rule "sample misses"
  lookup.valid & lookup.kind = SAMPLE & !lookup.waiting
  & !hit(lookup.brick)
==>
var s : slot_t;
begin
  assert lookup.brick < brick_count(lookup_volume) "miss outside the volume";
  assert victim_exists() "no slot can be the victim";
  s := victim();
  clear_tag(s);
  to_sequencer.valid := true;
  to_sequencer.brick := lookup.brick;
  to_sequencer.volume := lookup_volume;
  to_sequencer.victim := s;
  lookup.waiting := true;
end;

rule "lookup takes fill done"
  fill_done
==>
begin
  if !(lookup.valid & lookup.kind = SAMPLE & lookup.waiting) then
    error "fill done with no sample waiting";
  end;
  lookup.waiting := false;
  fill_done := false;
end;

-- ====================================================================
-- Miss and fill sequencer
-- ====================================================================

rule "sequencer takes the miss request"
  to_sequencer.valid
==>
begin
  if sequencer.phase != SEQ_IDLE then
    error "miss request while a miss is outstanding";
  end;
  sequencer.phase := SEQ_REQUESTED;
  sequencer.brick := to_sequencer.brick;
  sequencer.volume := to_sequencer.volume;
  sequencer.victim := to_sequencer.victim;
  clear_to_sequencer();
end;

-- ====================================================================
-- L1 port
-- ====================================================================

rule "miss handshake"
  sequencer.phase = SEQ_REQUESTED
==>
begin
  if l1.busy then error "miss while the L1 still returns a fill"; end;
  l1.busy := true;
  l1.brick := sequencer.brick;
  l1.volume := sequencer.volume;
  l1.next := 0;
  sequencer.phase := SEQ_FILLING;
  sequencer.beats := 0;
end;

rule "fill beat"
  l1.busy
==>
var index : beat_t;
    data : version_t;
begin
  index := l1.next;
  data := version(l1.volume, l1.brick);
  if l1.next = BEATS - 1 then
    clear_l1();
  else
    l1.next := l1.next + 1;
  end;
  take_beat(index, data);
end;

-- The crossbar may offer a beat with no miss outstanding; it must be
-- dropped without blocking the port.
rule "stray fill beat"
  !l1.busy
==>
begin
  take_beat(0, 0);
end;

-- ====================================================================
-- Samples past the lookup
-- ====================================================================

-- A bank list may take the words of a slot in any order, so a sample
-- reads its words in any order.
ruleset r : reader_t; b : beat_t do
  rule "read a word"
    readers[r].valid & !readers[r].read[b]
  ==>
  var data : version_t;
      s : slot_t;
  begin
    s := readers[r].slot;
    if held.valid & held.slot = s & held.beat = b then
      data := held.data;
    else
      data := sram[s][b];
      held.valid := true;
      held.slot := s;
      held.beat := b;
      held.data := data;
    end;
    assert data = readers[r].expect "sample reads data of another brick";
    readers[r].read[b] := true;
    if forall i : beat_t do readers[r].read[i] end then
      release_reader(r);
    end;
  end;
end;

-- ====================================================================
-- Properties
-- ====================================================================

invariant "at most one miss outstanding"
  !(to_sequencer.valid & sequencer.phase != SEQ_IDLE);

invariant "tag valid only with every beat written"
  forall s : slot_t do
    tags[s].valid ->
      forall b : beat_t do sram[s][b] = version(lookup_volume, tags[s].brick) end
  end;

invariant "pinned slot is never the victim"
  forall r : reader_t do
    readers[r].valid ->
      !(to_sequencer.valid & to_sequencer.victim = readers[r].slot)
      & !(sequencer.phase != SEQ_IDLE & sequencer.victim = readers[r].slot)
  end;

invariant "pinned slot keeps its tag until a packet passes"
  forall r : reader_t do
    (readers[r].valid & !readers[r].behind) ->
      (tags[readers[r].slot].valid & tags[readers[r].slot].brick = readers[r].brick)
  end;

invariant "pin limit"
  pinned_count() <= PIN_LIMIT;

liveness "pipeline drains"
  !request.valid & !lookup.valid & !to_sequencer.valid & !fill_done
  & sequencer.phase = SEQ_IDLE & !l1.busy
  & forall r : reader_t do !readers[r].valid end;
