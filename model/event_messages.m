-- Event path at the message level: accepts, builder, event buffer slots, drain,
-- asynchronous FIFO, readout and receiver, with clock stops and resets of each domain.

const
  SLOTS: 2;
  WORDS: 4;
  DEPTH: 2;
  EVENTS: 3;
  RESETS: 3;

  -- Accepts that can still be captured after trig_busy rises. The busy threshold
  -- is one free slot above this, as 5 is one above 4 in the specification.
  LATE: 1;

type
  Domain: enum { Core, Readout };
  EventTag: 0..EVENTS-1;
  EventCount: 0..EVENTS;
  WordIndex: 0..WORDS-1;
  WordCount: 0..WORDS;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  FifoIndex: 0..DEPTH-1;
  FifoCount: 0..DEPTH;

  WordKind: enum { Data, Pad, Trailer };

  -- tag and index are the event and word number, kept for checking only
  Word: record
    kind: WordKind;
    tag: EventTag;
    index: WordIndex;
    sop: boolean;
    eop: boolean;
  end;

  SlotState: enum { Free, Writing, Full, Reading };

  SlotRecord: record
    state: SlotState;
    words: array [WordIndex] of EventTag;
  end;

  ReadoutState: enum { Idle, Packet, Padding };

  Outcome: enum { Unseen, Partial, Complete, Cut };

var
  -- clocks and resets
  stopped: array [Domain] of boolean;
  in_reset: array [Domain] of boolean;
  resets_left: 0..RESETS;

  -- FIFO reset handshake levels
  request: array [Domain] of boolean;
  waiting: array [Domain] of boolean;
  acknowledge: array [Domain] of boolean;

  -- trigger system
  issued: EventCount;
  late: 0..LATE;

  -- accept queue and builder
  queued: EventCount;
  building: boolean;
  build_tag: EventTag;
  build_written: WordCount;
  write_base: Slot;

  -- event buffer and drain
  slots: array [Slot] of SlotRecord;
  read_base: Slot;
  draining: boolean;
  drain_word: WordIndex;
  cnt_lost: EventCount;

  -- FIFO contents, oldest first
  fifo: array [FifoIndex] of Word;
  fill: FifoCount;

  -- readout
  readout_state: ReadoutState;
  readout_tag: EventTag;
  readout_next: WordIndex;
  out_valid: boolean;
  out_word: Word;

  -- receiver
  rx_busy: boolean;
  rx_tag: EventTag;
  rx_next: WordIndex;
  rx_padded: boolean;
  rx_floor: EventCount;
  outcome: array [EventTag] of Outcome;

  -- outcomes the specification allows after a reset
  lost_ok: array [EventTag] of boolean;
  pad_ok: array [EventTag] of boolean;
  ro_lost: EventCount;

function peer(d: Domain): Domain;
begin
  if d = Core then
    return Readout;
  end;
  return Core;
end;

function running(d: Domain): boolean;
begin
  return !stopped[d] & !in_reset[d];
end;

function side_open(d: Domain): boolean;
begin
  return !in_reset[d] & !request[d] & !waiting[d] & !acknowledge[d];
end;

function free_slots(): SlotCount;
var
  count: SlotCount;
begin
  count := 0;
  for s: Slot do
    if slots[s].state = Free | slots[s].state = Writing then
      count := count + 1;
    end;
  end;
  return count;
end;

function pending(): EventCount;
begin
  if building then
    return queued + 1;
  end;
  return queued;
end;

function busy(): boolean;
begin
  return free_slots() < pending() + 1 + LATE;
end;

procedure settle_busy();
begin
  if !busy() then
    late := 0;
  end;
end;

-- loss bookkeeping
procedure mark_lost(tag: EventTag; by_readout: boolean);
begin
  if !lost_ok[tag] then
    lost_ok[tag] := true;
    if by_readout then
      ro_lost := ro_lost + 1;
    end;
  end;
end;

procedure mark_cut(tag: EventTag);
begin
  if readout_state != Idle then
    if readout_tag = tag then
      pad_ok[tag] := true;
      return;
    end;
  end;
  mark_lost(tag, false);
end;

procedure discard_fifo(by_readout: boolean);
begin
  for i: FifoIndex do
    if i < fill then
      if by_readout then
        mark_lost(fifo[i].tag, true);
      else
        mark_cut(fifo[i].tag);
      end;
    end;
    undefine fifo[i];
  end;
  fill := 0;
end;

procedure push(w: Word);
begin
  assert fill < DEPTH "FIFO overflow";
  fifo[fill] := w;
  fill := fill + 1;
end;

procedure pop(var w: Word);
begin
  assert fill > 0 "FIFO underflow";
  w := fifo[0];
  for i: FifoIndex do
    if i + 1 < fill then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fill := fill - 1;
  undefine fifo[fill];
end;

-- receiver checks
procedure receive(w: Word);
begin
  if w.sop then
    if rx_busy then
      assert lost_ok[rx_tag] "packet ended without its end word";
    end;
    assert w.kind = Data & w.index = 0 "packet does not start with word 0";
    assert w.tag >= rx_floor "event repeated or out of order";
    for e: EventTag do
      if e >= rx_floor & e < w.tag then
        assert lost_ok[e] "event skipped";
      end;
    end;
    assert outcome[w.tag] = Unseen "event seen twice";
    outcome[w.tag] := Partial;
    rx_floor := w.tag + 1;
    rx_busy := true;
    rx_tag := w.tag;
    rx_padded := false;
    if w.eop then
      outcome[w.tag] := Complete;
      rx_busy := false;
      undefine rx_tag;
      undefine rx_next;
    else
      rx_next := 1;
    end;
  else
    assert rx_busy "word outside a packet";
    assert w.tag = rx_tag "word of another event";
    assert w.index = rx_next "word lost or repeated";
    if w.kind = Data then
      assert !rx_padded "data after padding";
    else
      assert pad_ok[rx_tag] "padding without a core reset";
      rx_padded := true;
    end;
    if w.eop then
      assert w.index = WORDS - 1 "short packet";
      if rx_padded then
        assert w.kind = Trailer "padded packet without the cut trailer";
        outcome[rx_tag] := Cut;
      else
        outcome[rx_tag] := Complete;
      end;
      rx_busy := false;
      undefine rx_tag;
      undefine rx_next;
      rx_padded := false;
    else
      assert w.kind != Trailer "cut trailer before the last word";
      rx_next := rx_next + 1;
    end;
  end;
end;

-- resets and the FIFO handshake
procedure clear_core();
begin
  for t: EventTag do
    if t + queued >= issued & t < issued then
      mark_lost(t, false);
    end;
  end;
  queued := 0;
  late := 0;

  if building then
    mark_lost(build_tag, false);
  end;
  building := false;
  undefine build_tag;
  undefine build_written;
  write_base := 0;

  for s: Slot do
    if slots[s].state = Full | slots[s].state = Reading then
      mark_cut(slots[s].words[0]);
    end;
    slots[s].state := Free;
    undefine slots[s].words;
  end;
  read_base := 0;
  draining := false;
  undefine drain_word;
  cnt_lost := 0;
  ro_lost := 0;

  discard_fifo(false);
end;

procedure clear_readout();
begin
  if readout_state != Idle then
    mark_lost(readout_tag, true);
  end;
  if out_valid then
    mark_lost(out_word.tag, true);
  end;
  readout_state := Idle;
  undefine readout_tag;
  undefine readout_next;
  out_valid := false;
  undefine out_word;

  discard_fifo(true);
end;

-- The side that sees its peer's request clears its own pointer and tells its
-- client in the same step: the drain abandons its event, the readout pads.
procedure peer_seen(d: Domain);
begin
  if d = Core then
    discard_fifo(true);
    if draining then
      mark_lost(slots[read_base].words[0], true);
      slots[read_base].state := Free;
      undefine slots[read_base].words;
      read_base := (read_base + 1) % SLOTS;
      draining := false;
      undefine drain_word;
      if cnt_lost < EVENTS then
        cnt_lost := cnt_lost + 1;
      end;
    end;
  else
    discard_fifo(false);
    if readout_state = Packet then
      readout_state := Padding;
    end;
  end;
end;

startstate "power-up"
begin
  for d: Domain do
    stopped[d] := false;
    in_reset[d] := false;
    request[d] := false;
    waiting[d] := false;
    acknowledge[d] := false;
  end;
  resets_left := RESETS;

  issued := 0;
  late := 0;
  queued := 0;
  building := false;
  undefine build_tag;
  undefine build_written;
  write_base := 0;

  for s: Slot do
    slots[s].state := Free;
    undefine slots[s].words;
  end;
  read_base := 0;
  draining := false;
  undefine drain_word;
  cnt_lost := 0;

  undefine fifo;
  fill := 0;

  readout_state := Idle;
  undefine readout_tag;
  undefine readout_next;
  out_valid := false;
  undefine out_word;

  rx_busy := false;
  undefine rx_tag;
  undefine rx_next;
  rx_padded := false;
  rx_floor := 0;
  for e: EventTag do
    outcome[e] := Unseen;
    lost_ok[e] := false;
    pad_ok[e] := false;
  end;
  ro_lost := 0;
end;

-- clocks and resets
ruleset d: Domain do
  rule "stop clock"
    !stopped[d]
  ==>
  begin
    stopped[d] := true;
  end;

  rule "restart clock"
    stopped[d]
  ==>
  begin
    stopped[d] := false;
  end;

  rule "assert reset"
    !in_reset[d] & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    in_reset[d] := true;
    request[d] := true;
    waiting[d] := false;
    acknowledge[d] := false;
    if d = Core then
      clear_core();
    else
      clear_readout();
    end;
  end;

  -- released by the domain's own synchronizer, so it needs a clock edge
  rule "release reset"
    in_reset[d] & !stopped[d]
  ==>
  begin
    in_reset[d] := false;
    if d = Core then
      settle_busy();
    end;
  end;

  rule "see peer request"
    running(d) & request[peer(d)] & !acknowledge[d]
  ==>
  begin
    acknowledge[d] := true;
    peer_seen(d);
  end;

  rule "see peer request fall"
    running(d) & !request[peer(d)] & acknowledge[d]
  ==>
  begin
    acknowledge[d] := false;
  end;

  rule "see peer acknowledge"
    running(d) & request[d] & acknowledge[peer(d)]
  ==>
  begin
    request[d] := false;
    waiting[d] := true;
  end;

  rule "see peer acknowledge fall"
    running(d) & waiting[d] & !acknowledge[peer(d)]
  ==>
  begin
    waiting[d] := false;
  end;
end;

-- From here on no reset comes, so every state must still reach the idle state.
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- trigger system
rule "accept"
  running(Core) & issued < EVENTS & (!busy() | late < LATE)
==>
begin
  assert free_slots() >= pending() + 1 "accept dropped with the trigger rules obeyed";
  if busy() then
    late := late + 1;
  end;
  issued := issued + 1;
  queued := queued + 1;
  settle_busy();
end;

-- builder
rule "start building"
  running(Core) & !building & queued > 0
==>
begin
  assert slots[write_base].state = Free "slot overwritten";
  building := true;
  build_tag := issued - queued;
  build_written := 0;
  queued := queued - 1;
  slots[write_base].state := Writing;
end;

rule "write word"
  running(Core) & building & build_written < WORDS
==>
begin
  assert slots[write_base].state = Writing "slot written while not owned by the builder";
  slots[write_base].words[build_written] := build_tag;
  build_written := build_written + 1;
end;

rule "slot done"
  running(Core) & building & build_written = WORDS
==>
begin
  slots[write_base].state := Full;
  write_base := (write_base + 1) % SLOTS;
  building := false;
  undefine build_tag;
  undefine build_written;
  settle_busy();
end;

-- drain
rule "start draining"
  running(Core) & !draining & slots[read_base].state = Full
==>
begin
  slots[read_base].state := Reading;
  draining := true;
  drain_word := 0;
end;

rule "drain word"
  running(Core) & draining & side_open(Core) & fill < DEPTH
==>
var
  w: Word;
begin
  assert slots[read_base].state = Reading "slot read while not owned by the drain";
  assert !(building & write_base = read_base) "slot read while written";
  w.kind := Data;
  w.tag := slots[read_base].words[drain_word];
  w.index := drain_word;
  w.sop := drain_word = 0;
  w.eop := drain_word = WORDS - 1;
  push(w);
  if drain_word = WORDS - 1 then
    slots[read_base].state := Free;
    undefine slots[read_base].words;
    read_base := (read_base + 1) % SLOTS;
    draining := false;
    undefine drain_word;
    settle_busy();
  else
    drain_word := drain_word + 1;
  end;
end;

-- readout and receiver, one clk_ro edge with ro_ready chosen freely
ruleset ready: boolean do
  rule "readout edge"
    running(Readout) & (out_valid | readout_state = Padding | (side_open(Readout) & fill > 0))
  ==>
  var
    w: Word;
  begin
    if out_valid & ready then
      receive(out_word);
      out_valid := false;
      undefine out_word;
    end;

    if !out_valid then
      if readout_state = Padding then
        w.tag := readout_tag;
        w.index := readout_next;
        w.sop := false;
        w.eop := readout_next = WORDS - 1;
        if w.eop then
          w.kind := Trailer;
          readout_state := Idle;
          undefine readout_tag;
          undefine readout_next;
        else
          w.kind := Pad;
          readout_next := readout_next + 1;
        end;
        out_word := w;
        out_valid := true;
      elsif side_open(Readout) & fill > 0 then
        pop(w);
        if readout_state = Idle then
          assert w.sop "word without a packet start";
          readout_tag := w.tag;
        else
          assert !w.sop "packet start inside a packet";
          assert w.tag = readout_tag & w.index = readout_next "readout count disagrees with the word";
        end;
        if w.eop then
          readout_state := Idle;
          undefine readout_tag;
          undefine readout_next;
        else
          readout_state := Packet;
          readout_next := w.index + 1;
        end;
        out_word := w;
        out_valid := true;
      end;
    end;
  end;
end;

-- properties
function idle(): boolean;
begin
  if issued < EVENTS | queued > 0 | building | draining | fill > 0 then
    return false;
  end;
  if out_valid | readout_state != Idle then
    return false;
  end;
  for s: Slot do
    if slots[s].state != Free then
      return false;
    end;
  end;
  for d: Domain do
    if in_reset[d] | request[d] | waiting[d] | acknowledge[d] then
      return false;
    end;
  end;
  return true;
end;

function accounted(): boolean;
begin
  for e: EventTag do
    if !(outcome[e] = Complete | (outcome[e] = Cut & pad_ok[e]) | lost_ok[e]) then
      return false;
    end;
  end;
  if rx_busy then
    return lost_ok[rx_tag];
  end;
  return true;
end;

invariant "every event delivered once or lost by a reset"
  idle() -> accounted();

invariant "drain and builder never share a slot"
  (building & draining) -> write_base != read_base;

-- CNT_LOST counts only the event the drain abandons. Events already wholly in
-- the FIFO or the readout when the readout reset comes are lost uncounted.
invariant "CNT_LOST never counts more than a readout reset lost"
  cnt_lost <= ro_lost;

liveness "idle reachable"
  idle();
