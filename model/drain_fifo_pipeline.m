-- Drain, async FIFO pointers and reset handshake, one clock edge per step.

-- Every step is one edge of clk_core or of clk_ro, so any ratio of the two clocks
-- and any stop of either is covered. Each rule computes the domain's next state
-- from the values before the edge, as the flops do.

const
  SLOTS: 2;
  WORDS: 3;
  DEPTH: 4;
  POINTER: 8;
  LATENCY: 2;
  RESERVE: 3;
  EVENTS: 2;
  REPLIES: 1;
  RESETS: 1;

  -- A reset raises a hold level that keeps the peer closed until the side's own
  -- request is done, and the request itself rises only once the side has seen
  -- the peer's ack low. With false the handshake is the single request level
  -- of the first pipeline description, in which an ack left over from the
  -- previous handshake can answer a new request.
  SEPARATE_HOLD: true;

type
  Domain: enum { Core, Readout };
  Pointer: 0..POINTER-1;
  EventTag: 0..EVENTS-1;
  EventCount: 0..EVENTS;
  WordIndex: 0..WORDS-1;
  WordCount: 0..WORDS;
  PairIndex: 0..(WORDS-1)/2;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Stage: 1..LATENCY;
  FifoIndex: 0..DEPTH-1;

  -- the six synchronized bits: request, ack, hold, gray[2:0]
  Choice: 0..63;

  RequestState: enum { Done, Request, Drop, Wait };
  WordKind: enum { Data, Reply, Pad, Trailer };

  -- tag and index name the event and word, for checking only
  Word: record
    kind: WordKind;
    tag: EventTag;
    index: WordIndex;
    sop: boolean;
    eop: boolean;
  end;

  PendingRead: record
    valid: boolean;
    odd: boolean;
    sop: boolean;
    eop: boolean;
    tag: EventTag;
    index: WordIndex;
  end;

  Side: record
    request: RequestState;
    acking: boolean;
    request_level: boolean;
    ack_level: boolean;
    hold_level: boolean;
    bin: Pointer;
    gray: Pointer;
    request_sync: array [1..2] of boolean;
    ack_sync: array [1..2] of boolean;
    hold_sync: array [1..2] of boolean;
    ack_late: boolean;
    pointer_sync: array [1..2] of Pointer;
    pointer_late: Pointer;
  end;

  -- Bits of a side's crossing flops that changed at its latest edge or reset,
  -- while the peer has not clocked since. Only these can be caught metastable
  -- by the peer's first stage, and each can settle either way.
  Launch: Choice;

  ReadoutMode: enum { Idle, Event, Padding };
  Outcome: enum { Unseen, Partial, Complete, Cut };

var
  in_reset: array [Domain] of boolean;
  resets_left: 0..RESETS;

  -- builder and event buffer (clk_core)
  made: EventCount;
  slot_words: array [Slot] of array [WordIndex] of EventTag;
  wr_slot: Slot;
  rd_slot: Slot;
  complete: SlotCount;
  row_slot: Slot;
  row_pair: PairIndex;

  -- register reply (clk_core)
  replies_made: 0..REPLIES;
  reply_valid: boolean;

  -- drain (clk_core)
  reading: boolean;
  word: WordIndex;
  pending: array [Stage] of PendingRead;

  -- async FIFO
  side: array [Domain] of Side;
  launch: array [Domain] of Launch;
  ready_space: boolean;
  storage: array [FifoIndex] of Word;

  -- readout (clk_ro)
  mode: ReadoutMode;
  count: WordCount;
  readout_tag: EventTag;
  ro_valid: boolean;
  ro_word: Word;

  -- receiver and reference
  rx_busy: boolean;
  rx_tag: EventTag;
  rx_next: WordIndex;
  rx_padded: boolean;
  rx_floor: EventCount;
  outcome: array [EventTag] of Outcome;
  started: array [EventTag] of boolean;
  lost_ok: array [EventTag] of boolean;
  pad_ok: array [EventTag] of boolean;
  reply_seen: boolean;
  reply_lost_ok: boolean;
  reply_floor: EventCount;
  finished: boolean;

-- bit arithmetic
function power(i: 0..6): 1..64;
begin
  if i = 0 then return 1; end;
  if i = 1 then return 2; end;
  if i = 2 then return 4; end;
  if i = 3 then return 8; end;
  if i = 4 then return 16; end;
  if i = 5 then return 32; end;
  return 64;
end;

function bit(value: 0..63; i: 0..5): 0..1;
begin
  return (value / power(i)) % 2;
end;

function to_gray(b: Pointer): Pointer;
var
  g: Pointer;
begin
  g := 0;
  for i := 0 to 2 do
    if bit(b, i) != bit(b, i + 1) then
      g := g + power(i);
    end;
  end;
  return g;
end;

function from_gray(g: Pointer): Pointer;
var
  b: Pointer;
  level: 0..1;
begin
  b := 0;
  level := 0;
  for i := 2 to 0 by -1 do
    if bit(g, i) != level then
      level := 1;
    else
      level := 0;
    end;
    if level = 1 then
      b := b + power(i);
    end;
  end;
  return b;
end;

function distance(ahead: Pointer; behind: Pointer): Pointer;
begin
  return (ahead + POINTER - behind) % POINTER;
end;

function peer(d: Domain): Domain;
begin
  if d = Core then
    return Readout;
  end;
  return Core;
end;

function side_open(d: Domain): boolean;
begin
  return side[d].request = Done & !side[d].acking & !side[d].request_sync[2] & !side[d].hold_sync[2];
end;

-- synchronizer first stage
function encode(request_level: boolean; ack_level: boolean; hold_level: boolean; gray: Pointer): Choice;
begin
  return (request_level ? 1 : 0) + (ack_level ? 2 : 0) + (hold_level ? 4 : 0) + 8 * gray;
end;

function launched_bits(d: Domain): Choice;
begin
  return encode(side[d].request_level, side[d].ack_level, side[d].hold_level, side[d].gray);
end;

-- A choice bit may be set only where the launched value may be caught either
-- way, and then gives the value caught.
function choice_valid(d: Domain; pick: Choice): boolean;
begin
  if pick = 0 then
    return true;
  end;
  if launch[peer(d)] = 0 then
    return false;
  end;
  for i := 0 to 5 do
    if bit(pick, i) = 1 & bit(launch[peer(d)], i) = 0 then
      return false;
    end;
  end;
  return true;
end;

function sampled(d: Domain; pick: Choice): Choice;
var
  now, value: Choice;
begin
  now := launched_bits(peer(d));
  value := 0;
  for i := 0 to 5 do
    if bit(launch[peer(d)], i) = 1 then
      value := value + bit(pick, i) * power(i);
    else
      value := value + bit(now, i) * power(i);
    end;
  end;
  return value;
end;

function changed_bits(d: Domain; after: Choice): Choice;
var
  before, mask: Choice;
begin
  before := launched_bits(d);
  mask := 0;
  for i := 0 to 5 do
    if bit(after, i) != bit(before, i) then
      mask := mask + power(i);
    end;
  end;
  return mask;
end;

-- An asynchronous reset can follow the side's last edge closely, so the bits
-- that edge changed stay unstable too.
function merged(first: Choice; second: Choice): Choice;
var
  mask: Choice;
begin
  mask := 0;
  for i := 0 to 5 do
    if bit(first, i) = 1 | bit(second, i) = 1 then
      mask := mask + power(i);
    end;
  end;
  return mask;
end;

-- one side of the FIFO at its own edge: handshake machines, synchronizers, pointer
procedure step_side(d: Domain; advance: boolean; pick: Choice);
var
  request_seen, ack_seen, clearing, request_level, hold_level, ack_level: boolean;
  request_next: RequestState;
  bin_next: Pointer;
  bits: Choice;
begin
  request_seen := side[d].request_sync[2];
  ack_seen := side[d].ack_sync[2];
  clearing := !side[d].acking & request_seen;

  request_next := side[d].request;
  if side[d].request = Wait & !ack_seen & !side[d].ack_late then
    request_next := Request;
  elsif side[d].request = Request & ack_seen then
    request_next := Drop;
  elsif side[d].request = Drop & !ack_seen then
    request_next := Done;
  end;

  if clearing then
    bin_next := 0;
  elsif advance then
    bin_next := (side[d].bin + 1) % POINTER;
  else
    bin_next := side[d].bin;
  end;

  bits := sampled(d, pick);
  side[d].pointer_late := side[d].pointer_sync[2];
  side[d].pointer_sync[2] := side[d].pointer_sync[1];
  side[d].pointer_sync[1] := bits / 8;
  side[d].ack_late := side[d].ack_sync[2];
  side[d].hold_sync[2] := side[d].hold_sync[1];
  side[d].hold_sync[1] := bit(bits, 2) = 1;
  side[d].ack_sync[2] := side[d].ack_sync[1];
  side[d].ack_sync[1] := bit(bits, 1) = 1;
  side[d].request_sync[2] := side[d].request_sync[1];
  side[d].request_sync[1] := bit(bits, 0) = 1;
  launch[peer(d)] := 0;

  -- The request and hold levels follow the state one edge late. With the hold
  -- level the ack level follows the ack state at the same edge, because a late
  -- ack level is still high after the side has reopened.
  request_level := side[d].request = Request;
  hold_level := SEPARATE_HOLD & side[d].request != Done;
  if SEPARATE_HOLD then
    ack_level := request_seen;
  else
    ack_level := side[d].acking;
  end;
  launch[d] := changed_bits(d, encode(request_level, ack_level, hold_level, to_gray(bin_next)));
  side[d].request_level := request_level;
  side[d].ack_level := ack_level;
  side[d].hold_level := hold_level;
  side[d].request := request_next;
  side[d].acking := request_seen;
  side[d].bin := bin_next;
  side[d].gray := to_gray(bin_next);
end;

procedure reset_values(d: Domain);
begin
  side[d].request := SEPARATE_HOLD ? Wait : Request;
  side[d].acking := false;
  side[d].request_level := !SEPARATE_HOLD;
  side[d].ack_level := false;
  side[d].hold_level := SEPARATE_HOLD;
  side[d].bin := 0;
  side[d].gray := 0;
  for i := 1 to 2 do
    side[d].request_sync[i] := false;
    side[d].ack_sync[i] := SEPARATE_HOLD;
    side[d].hold_sync[i] := false;
    side[d].pointer_sync[i] := 0;
  end;
  side[d].pointer_late := 0;
  side[d].ack_late := SEPARATE_HOLD;
end;

procedure reset_side(d: Domain);
begin
  launch[d] := merged(launch[d], changed_bits(d, encode(!SEPARATE_HOLD, false, SEPARATE_HOLD, 0)));
  reset_values(d);
end;

-- reference bookkeeping
procedure allow_loss(w: Word);
begin
  if w.kind = Reply then
    reply_lost_ok := true;
  else
    lost_ok[w.tag] := true;
  end;
end;

function allowed_loss(w: Word): boolean;
begin
  if w.kind = Reply then
    return reply_lost_ok;
  end;
  return lost_ok[w.tag];
end;

procedure receive(w: Word);
begin
  if w.sop then
    if rx_busy then
      assert lost_ok[rx_tag] "packet ended without its end word";
      rx_busy := false;
      undefine rx_tag;
      undefine rx_next;
      rx_padded := false;
    end;
    if w.kind = Reply then
      assert w.eop "reply longer than one word";
      assert !reply_seen "reply repeated";
      reply_seen := true;
    else
      assert w.kind = Data & w.index = 0 "packet does not start with word 0";
      assert w.tag >= rx_floor "event repeated or out of order";
      for e: EventTag do
        if e >= rx_floor & e < w.tag then
          assert lost_ok[e] "event skipped";
        end;
      end;
      if replies_made > 0 & !reply_seen & !reply_lost_ok then
        assert w.tag < reply_floor "reply overtaken by a later event";
      end;
      outcome[w.tag] := Partial;
      rx_floor := w.tag + 1;
      rx_busy := true;
      rx_tag := w.tag;
      rx_next := 1;
    end;
  else
    assert rx_busy "word outside a packet";
    assert w.kind != Reply "reply inside a packet";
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

-- both resets held, as at power-up
startstate "power-up"
begin
  for d: Domain do
    in_reset[d] := true;
    reset_values(d);
    launch[d] := 0;
  end;
  resets_left := RESETS;

  made := 0;
  undefine slot_words;
  wr_slot := 0;
  rd_slot := 0;
  complete := 0;
  row_slot := 0;
  row_pair := 0;
  replies_made := 0;
  reply_valid := false;

  reading := false;
  word := 0;
  for k: Stage do
    pending[k].valid := false;
    undefine pending[k].odd;
    undefine pending[k].sop;
    undefine pending[k].eop;
    undefine pending[k].tag;
    undefine pending[k].index;
  end;

  ready_space := false;
  undefine storage;

  mode := Idle;
  count := 0;
  undefine readout_tag;
  ro_valid := false;
  undefine ro_word;

  rx_busy := false;
  undefine rx_tag;
  undefine rx_next;
  rx_padded := false;
  rx_floor := 0;
  for e: EventTag do
    outcome[e] := Unseen;
    started[e] := false;
    lost_ok[e] := false;
    pad_ok[e] := false;
  end;
  reply_seen := false;
  reply_lost_ok := false;
  reply_floor := 0;
  finished := false;
end;

-- clk_core edge
ruleset pick: Choice; build_step: boolean; raise_reply: boolean do
  rule "clk_core edge"
    !in_reset[Core] & choice_valid(Core, pick)
    & (build_step -> (made < EVENTS & complete < SLOTS))
    & (raise_reply -> (!reply_valid & replies_made < REPLIES))
  ==>
  var
    open_w, fifo_ready, fifo_flush, boundary, take_reply, start, issue, last: boolean;
    cancel, abandon, event_done, slot_done, push, accept, full, clearing: boolean;
    pushed: Word;
    read: PendingRead;
    shifted: array [Stage] of PendingRead;
    word_next: WordIndex;
    reading_next: boolean;
    bin_next: Pointer;
    read_index: 0..WORDS;
  begin
    -- drain decisions
    open_w := side_open(Core);
    fifo_ready := ready_space & open_w;
    fifo_flush := side[Core].acking | side[Core].hold_sync[2];
    boundary := !reading;
    for k: Stage do
      if pending[k].valid then
        boundary := false;
      end;
    end;
    take_reply := boundary & reply_valid & fifo_ready & !fifo_flush;
    start := boundary & !reply_valid & complete != 0 & !fifo_flush;
    issue := reading & fifo_ready & !fifo_flush;
    last := issue & word = WORDS - 1;
    cancel := reading & fifo_flush & word = 0;
    abandon := reading & fifo_flush & word != 0;
    event_done := last | abandon;
    slot_done := build_step;

    -- Once the write side closes for a readout reset, every event that has
    -- begun reading and a reply already pushed may be lost.
    if fifo_flush | side[Core].request_sync[2] then
      for e: EventTag do
        if started[e] & outcome[e] != Complete then
          lost_ok[e] := true;
        end;
      end;
      if replies_made > 0 & !reply_valid & !reply_seen then
        reply_lost_ok := true;
      end;
    end;

    -- FIFO write
    push := pending[LATENCY].valid | take_reply;
    if take_reply then
      pushed.kind := Reply;
      undefine pushed.tag;
      pushed.index := 0;
      pushed.sop := true;
      pushed.eop := true;
    elsif push then
      pushed.kind := Data;
      pushed.tag := pending[LATENCY].tag;
      pushed.index := pending[LATENCY].index;
      pushed.sop := pending[LATENCY].sop;
      pushed.eop := pending[LATENCY].eop;
    end;
    full := distance(side[Core].bin, from_gray(side[Core].pointer_late)) >= DEPTH;
    accept := push & open_w & !full;
    if push & open_w then
      assert !full "push refused by a full FIFO";
    end;
    if push & !open_w then
      if pushed.kind = Reply then
        assert reply_lost_ok "reply discarded";
      else
        assert lost_ok[pushed.tag] "word discarded by a closed FIFO";
      end;
    end;
    -- An entry stays defined from its write until it is read. Overwriting one
    -- that was never read is an overflow unless a reset already gave the word up.
    if accept then
      alias entry: storage[side[Core].bin % DEPTH] do
        if !isundefined(entry.kind) then
          assert allowed_loss(entry) "FIFO overflow";
        end;
        entry := pushed;
      end;
    end;

    -- event macro read
    if issue then
      read_index := 2 * row_pair + word % 2;
      assert read_index < WORDS "read beyond the slot";
      assert !(build_step & row_slot = wr_slot) "slot read and written in one cycle";
      assert !isundefined(slot_words[row_slot][read_index]) "read of a word not yet written";
      if word = 0 then
        started[slot_words[row_slot][read_index]] := true;
      end;
      read.valid := true;
      read.odd := word % 2 = 1;
      read.sop := word = 0;
      read.eop := word = WORDS - 1;
      read.tag := slot_words[row_slot][read_index];
      read.index := read_index;
    else
      read.valid := false;
      undefine read.odd;
      undefine read.sop;
      undefine read.eop;
      undefine read.tag;
      undefine read.index;
    end;
    for k: Stage do
      if k = 1 then
        shifted[k] := read;
      else
        shifted[k] := pending[k - 1];
      end;
    end;
    pending := shifted;

    -- drain position
    reading_next := reading;
    word_next := word;
    if start then
      reading_next := true;
      word_next := 0;
    elsif cancel | abandon | last then
      reading_next := false;
      word_next := 0;
    elsif issue then
      word_next := word + 1;
    end;
    if event_done then
      undefine slot_words[rd_slot];
    end;
    reading := reading_next;
    word := word_next;
    row_slot := rd_slot;
    row_pair := word_next / 2;

    -- The builder is not modelled word by word: it fills the slot in one edge,
    -- with the slot counted free until then as in the design.
    if slot_done then
      for i: WordIndex do
        slot_words[wr_slot][i] := made;
      end;
      made := made + 1;
    end;

    -- slot accounting
    if slot_done then
      wr_slot := (wr_slot + 1) % SLOTS;
    end;
    if event_done then
      rd_slot := (rd_slot + 1) % SLOTS;
    end;
    complete := complete + (slot_done ? 1 : 0) - (event_done ? 1 : 0);

    -- register reply
    if take_reply then
      reply_valid := false;
    elsif raise_reply then
      reply_valid := true;
      replies_made := replies_made + 1;
      reply_lost_ok := false;
      reply_floor := rx_floor;
      for e: EventTag do
        if started[e] & e >= reply_floor then
          reply_floor := e + 1;
        end;
      end;
      if reading then
        if slot_words[rd_slot][0] >= reply_floor then
          reply_floor := slot_words[rd_slot][0] + 1;
        end;
      end;
    end;

    -- write side of the FIFO
    clearing := !side[Core].acking & side[Core].request_sync[2];
    if clearing then
      bin_next := 0;
    else
      bin_next := (side[Core].bin + (accept ? 1 : 0)) % POINTER;
    end;
    ready_space := distance(bin_next, from_gray(side[Core].pointer_late)) <= DEPTH - RESERVE;
    step_side(Core, accept, pick);
  end;
end;

-- clk_ro edge
ruleset pick: Choice; ready: boolean do
  rule "clk_ro edge"
    !in_reset[Readout] & choice_valid(Readout, pick)
  ==>
  var
    open_r, valid, peer_reset, slot_free, pop, take: boolean;
    w: Word;
  begin
    open_r := side_open(Readout);
    valid := open_r & side[Readout].gray != side[Readout].pointer_late;
    peer_reset := side[Readout].acking | side[Readout].hold_sync[2];
    slot_free := !ro_valid | ready;
    pop := valid & slot_free & mode != Padding;
    take := pop;

    if ro_valid & ready then
      receive(ro_word);
    end;

    if take then
      assert !isundefined(storage[side[Readout].bin % DEPTH].kind) "FIFO underflow";
      w := storage[side[Readout].bin % DEPTH];
      undefine storage[side[Readout].bin % DEPTH];
    end;

    -- readout mode, count and output register
    if mode = Idle then
      if pop then
        if w.sop & !w.eop then
          mode := Event;
          count := 1;
          readout_tag := w.tag;
        end;
        ro_word := w;
        ro_valid := true;
      elsif ready then
        ro_valid := false;
        undefine ro_word;
      end;
    elsif mode = Event then
      if peer_reset then
        mode := Padding;
        if ready then
          ro_valid := false;
          undefine ro_word;
        end;
      elsif pop then
        assert count < WORDS "readout count overflow";
        if w.eop then
          mode := Idle;
          count := 0;
          undefine readout_tag;
        else
          count := count + 1;
        end;
        ro_word := w;
        ro_valid := true;
      elsif ready then
        ro_valid := false;
        undefine ro_word;
      end;
    else
      if slot_free then
        w.tag := readout_tag;
        w.index := count;
        w.sop := false;
        w.eop := count = WORDS - 1;
        if w.eop then
          w.kind := Trailer;
          mode := Idle;
          count := 0;
          undefine readout_tag;
        else
          w.kind := Pad;
          count := count + 1;
        end;
        ro_word := w;
        ro_valid := true;
      end;
    end;

    step_side(Readout, take, pick);
  end;
end;

-- resets
ruleset d: Domain do
  rule "assert reset"
    !in_reset[d] & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    in_reset[d] := true;
    reset_side(d);
    if d = Core then
      for e: EventTag do
        if outcome[e] != Complete then
          lost_ok[e] := true;
          pad_ok[e] := true;
        end;
      end;
      if replies_made > 0 & !reply_seen then
        reply_lost_ok := true;
      end;
      undefine slot_words;
      wr_slot := 0;
      rd_slot := 0;
      complete := 0;
      row_slot := 0;
      row_pair := 0;
      reply_valid := false;
      reading := false;
      word := 0;
      for k: Stage do
        pending[k].valid := false;
        undefine pending[k].odd;
        undefine pending[k].sop;
        undefine pending[k].eop;
        undefine pending[k].tag;
        undefine pending[k].index;
      end;
      ready_space := false;
    else
      if mode != Idle then
        lost_ok[readout_tag] := true;
      end;
      if ro_valid then
        allow_loss(ro_word);
      end;
      for i: FifoIndex do
        if !isundefined(storage[i].kind) then
          allow_loss(storage[i]);
        end;
      end;
      mode := Idle;
      count := 0;
      undefine readout_tag;
      ro_valid := false;
      undefine ro_word;
    end;
  end;

  rule "release reset"
    in_reset[d]
  ==>
  begin
    in_reset[d] := false;
  end;
end;

-- From here on no reset comes, so a state that only a later reset could move
-- on shows up as a deadlock.
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- properties
function both_open(): boolean;
begin
  return !in_reset[Core] & !in_reset[Readout] & side_open(Core) & side_open(Readout);
end;

function idle(): boolean;
begin
  if made < EVENTS | replies_made < REPLIES | reply_valid | reading | complete > 0 then
    return false;
  end;
  for k: Stage do
    if pending[k].valid then
      return false;
    end;
  end;
  if !both_open() | side[Core].bin != side[Readout].bin then
    return false;
  end;
  for d: Domain do
    if side[d].request_level | side[d].ack_level | side[d].hold_level then
      return false;
    end;
  end;
  return mode = Idle & !ro_valid;
end;

function accounted(): boolean;
begin
  for e: EventTag do
    if !(outcome[e] = Complete | (outcome[e] = Cut & pad_ok[e]) | lost_ok[e]) then
      return false;
    end;
  end;
  if rx_busy then
    if !lost_ok[rx_tag] then
      return false;
    end;
  end;
  return reply_seen | reply_lost_ok;
end;

invariant "every word delivered once or lost by a reset"
  idle() -> accounted();

invariant "open FIFO holds at most its depth"
  both_open() -> distance(side[Core].bin, side[Readout].bin) <= DEPTH;

invariant "write side never sees a read pointer ahead of the true one"
  both_open() -> distance(side[Core].bin, from_gray(side[Core].pointer_late))
                 >= distance(side[Core].bin, side[Readout].bin);

invariant "read side never sees a write pointer ahead of the true one"
  both_open() -> distance(from_gray(side[Readout].pointer_late), side[Readout].bin)
                 <= distance(side[Core].bin, side[Readout].bin);

-- Progress is checked as freedom from deadlock: every state that is not idle
-- must have an edge that changes it. The idle state marks itself here so that
-- it is not taken for a deadlock.
rule "idle"
  idle()
==>
begin
  finished := !finished;
end;
