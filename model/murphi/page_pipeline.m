const
  PACKETS: 2;
  CHANNELS: 2;
  PAGES: 4;
  SLOTS: 2;
  ENTRIES: 3;
  TAGS: 2;
  PACKET_PAGES: 2;
  SEGMENT_LIMIT: 4;
  QUOTA: 3;
  CREDITS: 1;
  DRAIN_SLOTS: 2;
  WALK_DEPTH: 4;
  DRAIN_DEPTH: 6;

  -- stalls and bypasses, cleared one at a time by the broken variants
  FIX_RESERVE_ENTRY: true;
  FIX_VERDICT_SEES_SEGMENT: true;
  FIX_TWO_COMMITS: true;
  FIX_PAYLOAD_LANDED: true;
  FIX_BANK_CHECK: true;
  FIX_WALK_FIRST: true;
  FIX_ABORT_WAITS: true;
  FIX_STOP_AT_VERDICT: true;
  FIX_PAYLOAD_STALL: true;
  FIX_FREE_AFTER_LAST: true;

  SEGMENT_NONE: CHANNELS * 2;
  VERDICT_NONE: CHANNELS * TAGS * 2;

type
  channel_t: 0..CHANNELS-1;
  page_t: 0..PAGES-1;
  page_count_t: 0..PAGES;
  bank_t: 0..1;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  index_t: 0..PACKET_PAGES-1;
  length_t: 0..SEGMENT_LIMIT;
  serial_t: 0..PACKETS-1;
  drain_slot_t: 0..DRAIN_SLOTS-1;

  page_state_t: enum { PAGE_FREE, PAGE_OPEN, PAGE_AWAIT, PAGE_WALK, PAGE_QUEUED, PAGE_DRAIN };
  page_message_t: enum { ALLOCATE, WRITE, CLOSE, CLOSE_HAND, VISIT, FREE, HAND, TAKE, LAST };

  entry_state_t: enum { ENTRY_FREE, ENTRY_OPEN, ENTRY_ENDED, ENTRY_FORWARD, ENTRY_COMMIT,
                        ENTRY_LOCAL, ENTRY_DONE };
  context_state_t: enum { CONTEXT_IDLE, CONTEXT_WRITE, CONTEXT_DISCARD };
  walk_mode_t: enum { WALK_FREE, WALK_HAND, WALK_ABORT };
  verdict_t: enum { UNANSWERED, FORWARDED, DROPPED };

  slot_data_t: record
    tag: tag_t;
    index: index_t;
  end;

  page_rec: record
    state: page_state_t;
    channel: channel_t;
    tag: tag_t;
  end;

  chain_rec: record
    next: page_t;
    fill: fill_t;
    channel: channel_t;
    tag: tag_t;
    index: index_t;
  end;

  input_rec: record
    valid: boolean;
    channel: channel_t;
    start: boolean;
    last: boolean;
  end;

  verdict_rec: record
    valid: boolean;
    tag: tag_t;
    drop: boolean;
    payload: serial_t;
  end;

  context_rec: record
    state: context_state_t;
    entry: entry_t;
    tag: tag_t;
    head: page_t;
    current: page_t;
    slot: slot_t;
    index: index_t;
    length: length_t;
    forwarded: boolean;
  end;

  -- state, tag, channel, walk count and walk bounds are flip-flops, the rest is the log ram
  entry_rec: record
    state: entry_state_t;
    channel: channel_t;
    tag: tag_t;
    walks: 0..2;
    head: page_t;
    stop: page_t;
    inclusive: boolean;
    tail: page_t;
    length: length_t;
    payload: serial_t;
  end;

  payload_buffer_rec: record
    valid: boolean;
    entry: entry_t;
    payload: serial_t;
  end;

  walk_item_t: record
    entry: entry_t;
    mode: walk_mode_t;
  end;

  walker_rec: record
    active: boolean;
    reading: boolean;
    entry: entry_t;
    mode: walk_mode_t;
    page: page_t;
    next: page_t;
    stop: page_t;
    inclusive: boolean;
  end;

  drain_item_t: record
    abort: boolean;
    page: page_t;
    channel: channel_t;
    tag: tag_t;
  end;

  drain_open_rec: record
    state: enum { DRAIN_IDLE, DRAIN_CHAIN, DRAIN_BEATS };
    page: page_t;
    beat: slot_t;
    fill: fill_t;
    channel: channel_t;
    tag: tag_t;
    index: index_t;
  end;

  beat_rec: record
    valid: boolean;
    abort: boolean;
    page: page_t;
    channel: channel_t;
    tag: tag_t;
    index: index_t;
    beat: slot_t;
    last: boolean;
    data: slot_data_t;
  end;

  sender_rec: record
    valid: boolean;
    entry: entry_t;
    landed: boolean;
    payload: serial_t;
    length: length_t;
  end;

  source_rec: record
    open: boolean;
    tag: tag_t;
    sent: length_t;
  end;

  ghost_rec: record
    live: boolean;
    serial: serial_t;
    verdict: verdict_t;
    ended: boolean;
    written: length_t;
    local: boolean;
    abort_due: boolean;
    aborted: boolean;
    desc: boolean;
    delivered: array [index_t] of fill_t;
  end;

var
  page: array [page_t] of page_rec;
  page_data: array [page_t] of array [slot_t] of slot_data_t;
  chain: array [page_t] of chain_rec;
  context: array [channel_t] of context_rec;
  entry: array [entry_t] of entry_rec;
  next_tag: tag_t;
  started: 0..PACKETS;

  input: input_rec;
  verdict: verdict_rec;
  payload_buffer: payload_buffer_rec;

  walk_queue: array [0..WALK_DEPTH-1] of walk_item_t;
  walk_count: 0..WALK_DEPTH;
  walker: walker_rec;

  drain_queue: array [0..DRAIN_DEPTH-1] of drain_item_t;
  drain_count: 0..DRAIN_DEPTH;
  drain_open: array [drain_slot_t] of drain_open_rec;
  beat: beat_rec;

  commit_queue: array [entry_t] of entry_t;
  commit_count: entry_count_t;
  sender: sender_rec;
  credits: 0..CREDITS;

  source: array [channel_t] of source_rec;
  ghost: array [channel_t] of array [tag_t] of ghost_rec;

  -- set and cleared within one cycle, so they never add states
  freed: array [page_t] of boolean;
  released: array [entry_t] of boolean;

-- ghost expectations

function FillOf(length: length_t; index: index_t): fill_t;
begin
  if length >= (index + 1) * SLOTS then
    return SLOTS;
  elsif length > index * SLOTS then
    return length - index * SLOTS;
  else
    return 0;
  end;
end;

function AllDelivered(c: channel_t; t: tag_t): boolean;
begin
  for i: index_t do
    if ghost[c][t].delivered[i] != FillOf(ghost[c][t].written, i) then
      return false;
    end;
  end;
  return true;
end;

function Awaiting(t: tag_t): boolean;
begin
  return exists c: channel_t do ghost[c][t].live & ghost[c][t].verdict = UNANSWERED end;
end;

-- tag of a start accepted this cycle, after a start still in the input register
function StartTag(): tag_t;
begin
  if input.valid & input.start then
    return (next_tag + 1) % TAGS;
  end;
  return next_tag;
end;

-- page ownership, checked as messages

procedure PageMessage(p: page_t; m: page_message_t; c: channel_t; t: tag_t);
begin
  alias pg: page[p] do
    if pg.state != PAGE_FREE & (pg.channel != c | pg.tag != t) then
      error "page message from another packet";
    end;
    switch pg.state
    case PAGE_FREE:
      if m = ALLOCATE then
        pg.state := PAGE_OPEN;
        pg.channel := c;
        pg.tag := t;
      else
        error "unexpected message for a free page";
      end;
    case PAGE_OPEN:
      switch m
      case WRITE:
      case CLOSE:
        pg.state := PAGE_AWAIT;
      case CLOSE_HAND:
        pg.state := PAGE_QUEUED;
      case VISIT:
        pg.state := PAGE_WALK;
      else
        error "unexpected message for an open page";
      end;
    case PAGE_AWAIT:
      if m = VISIT then
        pg.state := PAGE_WALK;
      else
        error "unexpected message for a page awaiting its verdict";
      end;
    case PAGE_WALK:
      switch m
      case FREE:
        undefine pg;
        pg.state := PAGE_FREE;
        freed[p] := true;
        undefine chain[p];
        undefine page_data[p];
      case HAND:
        pg.state := PAGE_QUEUED;
      else
        error "unexpected message for a page in a walk";
      end;
    case PAGE_QUEUED:
      if m = TAKE then
        pg.state := PAGE_DRAIN;
      else
        error "unexpected message for a page in the drain queue";
      end;
    case PAGE_DRAIN:
      if m = LAST then
        undefine pg;
        pg.state := PAGE_FREE;
        freed[p] := true;
        undefine chain[p];
        undefine page_data[p];
      else
        error "unexpected message for a page in the drain";
      end;
    end;
  end;
end;

function HeldPages(): page_count_t;
var n: page_count_t;
begin
  n := 0;
  for p: page_t do
    if page[p].state != PAGE_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- lowest free page of the bank asked for, else of the other bank
function Allocate(bank: bank_t): page_count_t;
begin
  for p: page_t do
    if page[p].state = PAGE_FREE & !freed[p] & p % 2 = bank then
      return p;
    end;
  end;
  for p: page_t do
    if page[p].state = PAGE_FREE & !freed[p] then
      return p;
    end;
  end;
  return PAGES;
end;

-- entries

function FreeEntries(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = ENTRY_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function FirstFreeEntry(): entry_t;
begin
  for e: entry_t do
    if entry[e].state = ENTRY_FREE & !released[e] then
      return e;
    end;
  end;
  error "start reached the writer with no free entry";
end;

procedure ReleaseEntry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := ENTRY_FREE;
  released[e] := true;
end;

procedure EntryDone(e: entry_t);
begin
  if entry[e].walks = 0 then
    ReleaseEntry(e);
  else
    entry[e].state := ENTRY_DONE;
  end;
end;

procedure WalkDone(e: entry_t);
begin
  alias en: entry[e] do
    assert en.state != ENTRY_FREE & en.walks > 0 "walk finished for an entry without one";
    en.walks := en.walks - 1;
    if en.state = ENTRY_DONE & en.walks = 0 then
      ReleaseEntry(e);
    end;
  end;
end;

-- queues

procedure PushWalk(e: entry_t; mode: walk_mode_t);
begin
  assert walk_count < WALK_DEPTH "walk queue overflow";
  walk_queue[walk_count].entry := e;
  walk_queue[walk_count].mode := mode;
  walk_count := walk_count + 1;
  entry[e].walks := entry[e].walks + 1;
end;

procedure PopWalk();
begin
  for i: 1..WALK_DEPTH-1 do
    if i < walk_count then
      walk_queue[i - 1] := walk_queue[i];
    end;
  end;
  walk_count := walk_count - 1;
  undefine walk_queue[walk_count];
end;

procedure PushDrain(abort: boolean; p: page_t; c: channel_t; t: tag_t);
begin
  assert drain_count < DRAIN_DEPTH "drain queue overflow";
  drain_queue[drain_count].abort := abort;
  if !abort then
    drain_queue[drain_count].page := p;
  end;
  drain_queue[drain_count].channel := c;
  drain_queue[drain_count].tag := t;
  drain_count := drain_count + 1;
end;

procedure PopDrain();
begin
  for i: 1..DRAIN_DEPTH-1 do
    if i < drain_count then
      drain_queue[i - 1] := drain_queue[i];
    end;
  end;
  drain_count := drain_count - 1;
  undefine drain_queue[drain_count];
end;

procedure PushCommit(e: entry_t);
begin
  assert commit_count < ENTRIES "commit queue overflow";
  commit_queue[commit_count] := e;
  commit_count := commit_count + 1;
end;

procedure PopCommit();
begin
  for i: 1..ENTRIES-1 do
    if i < commit_count then
      commit_queue[i - 1] := commit_queue[i];
    end;
  end;
  commit_count := commit_count - 1;
  undefine commit_queue[commit_count];
end;

-- a packet leaves the checker once nothing of it is left in the port

function Finished(c: channel_t; t: tag_t): boolean;
begin
  alias g: ghost[c][t] do
    return g.live & g.ended & g.verdict != UNANSWERED &
      (g.verdict != FORWARDED | g.local | (g.desc & AllDelivered(c, t))) &
      (!g.abort_due | g.aborted) &
      (forall p: page_t do page[p].state = PAGE_FREE | page[p].channel != c | page[p].tag != t end) &
      (forall e: entry_t do entry[e].state = ENTRY_FREE | entry[e].channel != c | entry[e].tag != t end) &
      !(context[c].state != CONTEXT_IDLE & context[c].tag = t);
  end;
end;

procedure Retire();
begin
  for c: channel_t do
    for t: tag_t do
      if Finished(c, t) then
        undefine ghost[c][t];
        ghost[c][t].live := false;
      end;
    end;
  end;
end;

-- writer stage, one segment from the input register

procedure Truncate(c: channel_t);
begin
  alias ctx: context[c] do
    ghost[c][ctx.tag].local := true;
    if ctx.forwarded then
      ghost[c][ctx.tag].abort_due := true;
      PushWalk(ctx.entry, WALK_ABORT);
      EntryDone(ctx.entry);
    else
      entry[ctx.entry].stop := ctx.current;
      entry[ctx.entry].inclusive := true;
      PushWalk(ctx.entry, WALK_FREE);
      entry[ctx.entry].state := ENTRY_LOCAL;
    end;
    ctx.state := CONTEXT_DISCARD;
  end;
end;

procedure CloseContext(c: channel_t);
begin
  undefine context[c];
  context[c].state := CONTEXT_IDLE;
end;

procedure Writer(var write_bank: 0..2; var chain_write: page_count_t; var commits: entry_count_t;
                 var end_write: boolean);
var
  c: channel_t;
  t: tag_t;
  e: entry_t;
  p: page_count_t;
  closing: boolean;
begin
  if !input.valid then
    return;
  end;
  c := input.channel;
  alias ctx: context[c] do
    if input.start then
      assert ctx.state = CONTEXT_IDLE "start on a busy channel";
      t := next_tag;
      next_tag := (next_tag + 1) % TAGS;
      e := FirstFreeEntry();
      entry[e].state := ENTRY_OPEN;
      entry[e].walks := 0;
      entry[e].channel := c;
      entry[e].tag := t;
      ctx.state := CONTEXT_WRITE;
      ctx.entry := e;
      ctx.tag := t;
      ctx.length := 0;
      ctx.forwarded := false;

      p := Allocate(t % 2);
      if HeldPages() >= QUOTA | p = PAGES then
        ghost[c][t].local := true;
        entry[e].state := ENTRY_LOCAL;
        ctx.state := CONTEXT_DISCARD;
      else
        PageMessage(p, ALLOCATE, c, t);
        ctx.head := p;
        ctx.current := p;
        ctx.slot := 0;
        ctx.index := 0;
        entry[e].head := p;
      end;
    end;

    t := ctx.tag;
    if ctx.state = CONTEXT_DISCARD then
      if input.last then
        CloseContext(c);
      end;
      return;
    end;

    -- page store write
    PageMessage(ctx.current, WRITE, c, t);
    write_bank := ctx.current % 2;
    page_data[ctx.current][ctx.slot].tag := t;
    page_data[ctx.current][ctx.slot].index := ctx.index;
    ctx.length := ctx.length + 1;
    ghost[c][t].written := ctx.length;
    closing := input.last | ctx.slot = SLOTS - 1;
    if !closing then
      ctx.slot := ctx.slot + 1;
      return;
    end;

    -- close the page, chain write, next page taken at once in the other bank
    p := PAGES;
    if !input.last & ctx.index < PACKET_PAGES - 1 then
      p := Allocate(1 - ctx.current % 2);
    end;
    chain_write := ctx.current;
    chain[ctx.current].fill := ctx.slot + 1;
    chain[ctx.current].channel := c;
    chain[ctx.current].tag := t;
    chain[ctx.current].index := ctx.index;
    if p != PAGES then
      chain[ctx.current].next := p;
    end;
    if ctx.forwarded then
      PageMessage(ctx.current, CLOSE_HAND, c, t);
      PushDrain(false, ctx.current, c, t);
    else
      PageMessage(ctx.current, CLOSE, c, t);
    end;

    if input.last then
      -- end write into the log ram
      end_write := true;
      entry[ctx.entry].tail := ctx.current;
      entry[ctx.entry].length := ctx.length;
      if ctx.forwarded then
        entry[ctx.entry].state := ENTRY_COMMIT;
        PushCommit(ctx.entry);
        commits := commits + 1;
      else
        entry[ctx.entry].state := ENTRY_ENDED;
      end;
      CloseContext(c);
    elsif p = PAGES then
      Truncate(c);
    else
      PageMessage(p, ALLOCATE, c, t);
      ctx.current := p;
      ctx.slot := 0;
      ctx.index := ctx.index + 1;
    end;
  end;
end;

-- verdict stage: tag match on the flip-flops, acting on the packet as the writer left it

procedure Verdict(var log_write: boolean; var log_entry: entry_t; var commits: entry_count_t;
                  stale_current: page_t; stale_matched: boolean);
var
  e: entry_t;
  matches: entry_count_t;
  c: channel_t;
  t: tag_t;
  state: entry_state_t;
  current: page_t;
begin
  if !verdict.valid then
    return;
  end;
  t := verdict.tag;
  matches := 0;
  for i: entry_t do
    if (entry[i].state = ENTRY_OPEN | entry[i].state = ENTRY_ENDED | entry[i].state = ENTRY_LOCAL) &
       entry[i].tag = t then
      e := i;
      matches := matches + 1;
    end;
  end;
  assert matches <= 1 "two entries match one verdict";
  assert matches = 1 "verdict for an awaiting packet found no entry";

  c := entry[e].channel;
  alias en: entry[e] do
  alias ctx: context[c] do
    state := en.state;
    if state = ENTRY_OPEN then
      current := ctx.current;
    end;
    if !FIX_VERDICT_SEES_SEGMENT & stale_matched & state = ENTRY_OPEN then
      current := stale_current;
    end;

    switch state
    case ENTRY_OPEN:
      if verdict.drop then
        en.stop := current;
        en.inclusive := true;
        PushWalk(e, WALK_FREE);
        ctx.state := CONTEXT_DISCARD;
        EntryDone(e);
      else
        ctx.forwarded := true;
        en.state := ENTRY_FORWARD;
        log_write := true;
        if current != ctx.head then
          if FIX_STOP_AT_VERDICT then
            en.stop := current;
            en.inclusive := false;
          end;
          PushWalk(e, WALK_HAND);
        end;
      end;
    case ENTRY_ENDED:
      en.stop := en.tail;
      en.inclusive := true;
      if verdict.drop then
        PushWalk(e, WALK_FREE);
        EntryDone(e);
      else
        PushWalk(e, WALK_HAND);
        en.state := ENTRY_COMMIT;
        log_write := true;
        if commits = 0 | FIX_TWO_COMMITS then
          PushCommit(e);
        end;
        commits := commits + 1;
      end;
    case ENTRY_LOCAL:
      EntryDone(e);
    else
      error "verdict acted on an entry that awaits none";
    end;
  end;
  end;

  if log_write then
    log_entry := e;
  end;
end;

-- start state

startstate
begin
  undefine page;
  undefine page_data;
  undefine chain;
  undefine context;
  undefine entry;
  undefine input;
  undefine verdict;
  undefine payload_buffer;
  undefine walk_queue;
  undefine walker;
  undefine drain_queue;
  undefine drain_open;
  undefine beat;
  undefine commit_queue;
  undefine sender;
  undefine source;
  undefine ghost;
  for p: page_t do
    page[p].state := PAGE_FREE;
  end;
  for c: channel_t do
    context[c].state := CONTEXT_IDLE;
    source[c].open := false;
    for t: tag_t do
      ghost[c][t].live := false;
    end;
  end;
  for e: entry_t do
    entry[e].state := ENTRY_FREE;
  end;
  for k: drain_slot_t do
    drain_open[k].state := DRAIN_IDLE;
  end;
  input.valid := false;
  verdict.valid := false;
  payload_buffer.valid := false;
  walker.active := false;
  beat.valid := false;
  sender.valid := false;
  next_tag := 0;
  started := 0;
  walk_count := 0;
  drain_count := 0;
  commit_count := 0;
  credits := CREDITS;
  for p: page_t do
    freed[p] := false;
  end;
  for e: entry_t do
    released[e] := false;
  end;
end;

-- one clock cycle: segment offer, verdict, drain ready and credit are the inputs

ruleset segment: 0..SEGMENT_NONE; offer: 0..VERDICT_NONE; drain_ready: boolean; credit: boolean do
  rule "cycle"
    (segment = SEGMENT_NONE |
     (source[segment / 2].open &
      (source[segment / 2].sent < SEGMENT_LIMIT - 1 | segment % 2 = 1)) |
     (!source[segment / 2].open & started < PACKETS & (SEGMENT_LIMIT > 1 | segment % 2 = 1) &
      !ghost[segment / 2][StartTag()].live & !Awaiting(StartTag()))) &
    (offer = VERDICT_NONE |
     (ghost[offer / (TAGS * 2)][(offer / 2) % TAGS].live &
      ghost[offer / (TAGS * 2)][(offer / 2) % TAGS].verdict = UNANSWERED)) &
    (credit -> credits < CREDITS)
  ==>
  var
    ready: boolean;
    reserved: entry_count_t;
    write_bank: 0..2;
    chain_write: page_count_t;
    chain_read: page_count_t;
    walk_pending: 0..WALK_DEPTH;
    drain_pending: 0..DRAIN_DEPTH;
    commit_pending: entry_count_t;
    commits: entry_count_t;
    log_write: boolean;
    end_write: boolean;
    log_entry: entry_t;
    stale_current: page_t;
    stale_matched: boolean;
    taken: boolean;
    read_slot: 0..DRAIN_SLOTS;
    c: channel_t;
    t: tag_t;
    p: page_t;
    e: entry_t;
    done: boolean;
  begin
    -- input acceptance decided on the registered state
    reserved := 0;
    if FIX_RESERVE_ENTRY & input.valid & input.start then
      reserved := 1;
    end;
    ready := FreeEntries() > reserved;

    -- the log has one write port, so hold the input while a payload could find the buffer full
    if FIX_PAYLOAD_STALL then
      ready := ready & !payload_buffer.valid & !(input.valid & input.last & verdict.valid);
    end;
    walk_pending := walk_count;
    drain_pending := drain_count;
    commit_pending := commit_count;
    write_bank := 2;
    chain_write := PAGES;
    chain_read := PAGES;
    commits := 0;
    log_write := false;

    -- drain output register
    taken := beat.valid & drain_ready;
    if taken then
      alias g: ghost[beat.channel][beat.tag] do
        if beat.abort then
          assert g.live & g.abort_due & !g.aborted "abort beat not expected";
          assert AllDelivered(beat.channel, beat.tag) "abort beat before the packet's pages";
          g.aborted := true;
        else
          assert g.live & g.verdict = FORWARDED & (!g.local | g.abort_due)
                 "beat of a packet that was not forwarded";
          assert !g.aborted "beat after the abort beat";
          assert !isundefined(beat.data.tag) & beat.data.tag = beat.tag & beat.data.index = beat.index
                 "beat data from another packet or page";
          assert g.delivered[beat.index] = beat.beat "beat out of order or sent twice";
          g.delivered[beat.index] := beat.beat + 1;
          if beat.last then
            assert g.delivered[beat.index] = FillOf(g.written, beat.index) "page ended early";
            if FIX_FREE_AFTER_LAST then
              PageMessage(beat.page, LAST, beat.channel, beat.tag);
            end;
          end;
        end;
      end;
      undefine beat;
      beat.valid := false;
    end;

    -- walker, first on the chain read port
    if walker.active && walker.reading then
      p := walker.page;
      c := entry[walker.entry].channel;
      t := entry[walker.entry].tag;
      if walker.mode = WALK_FREE then
        PageMessage(p, FREE, c, t);
      else
        PageMessage(p, HAND, c, t);
        PushDrain(false, p, c, t);
      end;
      if p = walker.stop & walker.inclusive then
        done := true;
      else
        done := !walker.inclusive & walker.next = walker.stop;
        walker.page := walker.next;
      end;
      undefine walker.next;
      walker.reading := false;
      if done then
        WalkDone(walker.entry);
        undefine walker;
        walker.active := false;
      end;
    end;
    if !walker.active & walk_pending > 0 then
      e := walk_queue[0].entry;
      assert entry[e].state != ENTRY_FREE "walk of a released entry";
      walker.mode := walk_queue[0].mode;
      PopWalk();
      walk_pending := walk_pending - 1;
      if walker.mode = WALK_ABORT then
        PushDrain(true, 0, entry[e].channel, entry[e].tag);
        WalkDone(e);
        undefine walker;
        walker.active := false;
      else
        walker.active := true;
        walker.reading := false;
        walker.entry := e;
        walker.page := entry[e].head;
        if !FIX_STOP_AT_VERDICT & isundefined(entry[e].stop) then
          c := entry[e].channel;
          if context[c].state = CONTEXT_WRITE & context[c].entry = e then
            walker.stop := context[c].current;
            walker.inclusive := false;
          else
            walker.stop := entry[e].tail;
            walker.inclusive := true;
          end;
        else
          walker.stop := entry[e].stop;
          walker.inclusive := entry[e].inclusive;
        end;
      end;
    end;
    if walker.active && !walker.reading then
      p := walker.page;
      PageMessage(p, VISIT, entry[walker.entry].channel, entry[walker.entry].tag);
      chain_read := p;
      if p != walker.stop | !walker.inclusive then
        assert !isundefined(chain[p].next) "walk read a chain entry that was never written";
        walker.next := chain[p].next;
      end;
      walker.reading := true;
    end;

    -- writer, so the verdict and the drain see its bank and its update
    stale_matched := false;
    if verdict.valid & input.valid & context[input.channel].state = CONTEXT_WRITE &
       context[input.channel].tag = verdict.tag then
      stale_matched := true;
      stale_current := context[input.channel].current;
    end;
    end_write := false;
    Writer(write_bank, chain_write, commits, end_write);

    -- verdict
    Verdict(log_write, log_entry, commits, stale_current, stale_matched);

    -- drain chain reads and page store reads
    for k: drain_slot_t do
      alias d: drain_open[k] do
        if d.state = DRAIN_CHAIN then
          d.state := DRAIN_BEATS;
        end;
      end;
    end;
    for k: drain_slot_t do
      alias d: drain_open[k] do
        if d.state = DRAIN_IDLE & drain_pending > 0 & !drain_queue[0].abort &
           (chain_read = PAGES | !FIX_WALK_FIRST) then
          p := drain_queue[0].page;
          assert chain_read = PAGES "two reads of the chain in one cycle";
          PageMessage(p, TAKE, drain_queue[0].channel, drain_queue[0].tag);
          assert !isundefined(chain[p].fill) "drain read a chain entry that was never written";
          c := chain[p].channel;
          t := chain[p].tag;
          chain_read := p;
          d.state := DRAIN_CHAIN;
          d.page := p;
          d.beat := 0;
          d.fill := chain[p].fill;
          d.channel := chain[p].channel;
          d.tag := chain[p].tag;
          d.index := chain[p].index;
          if !FIX_FREE_AFTER_LAST then
            PageMessage(p, LAST, c, t);
          end;
          PopDrain();
          drain_pending := drain_pending - 1;
        end;
      end;
    end;
    if !beat.valid | taken then
      read_slot := DRAIN_SLOTS;
      for k: drain_slot_t do
        if drain_open[k].state = DRAIN_BEATS & read_slot = DRAIN_SLOTS &
           (drain_open[k].page % 2 != write_bank | !FIX_BANK_CHECK) then
          read_slot := k;
        end;
      end;
      if drain_pending > 0 & drain_queue[0].abort &
         (!FIX_ABORT_WAITS | forall k: drain_slot_t do drain_open[k].state = DRAIN_IDLE end) then
        beat.valid := true;
        beat.abort := true;
        beat.channel := drain_queue[0].channel;
        beat.tag := drain_queue[0].tag;
        beat.last := true;
        PopDrain();
      elsif read_slot != DRAIN_SLOTS then
        alias d: drain_open[read_slot] do
          assert d.page % 2 != write_bank "page store read and write in one bank";
          beat.valid := true;
          beat.abort := false;
          beat.page := d.page;
          beat.channel := d.channel;
          beat.tag := d.tag;
          beat.index := d.index;
          beat.beat := d.beat;
          beat.last := d.beat + 1 = d.fill;
          beat.data := page_data[d.page][d.beat];
          if beat.last then
            undefine d;
            d.state := DRAIN_IDLE;
          else
            d.beat := d.beat + 1;
          end;
        end;
      end;
    end;

    assert chain_write = PAGES | chain_read != chain_write "chain entry read in the cycle it is written";

    -- descriptor sender: log read, then the descriptor
    if sender.valid then
      e := sender.entry;
      alias g: ghost[entry[e].channel][entry[e].tag] do
        assert g.live & g.verdict = FORWARDED & g.ended & !g.local & !g.desc
               "descriptor without a forward verdict and an end";
        assert sender.length = g.written "descriptor length wrong";
        assert sender.landed & sender.payload = g.serial "descriptor payload read before it landed";
        g.desc := true;
      end;
      credits := credits - 1;
      EntryDone(e);
      undefine sender;
      sender.valid := false;
    end;
    if commit_pending > 0 & credits > 0 & !sender.valid then
      e := commit_queue[0];
      if !FIX_PAYLOAD_LANDED | !(payload_buffer.valid & payload_buffer.entry = e) then
        sender.valid := true;
        sender.entry := e;
        sender.length := entry[e].length;
        sender.landed := !isundefined(entry[e].payload);
        if sender.landed then
          sender.payload := entry[e].payload;
        end;
        PopCommit();
      end;
    end;

    -- log write port: the end write goes first, and a payload that meets it waits in the buffer
    if end_write then
      if log_write then
        assert !payload_buffer.valid "payload buffer overflow";
        payload_buffer.valid := true;
        payload_buffer.entry := log_entry;
        payload_buffer.payload := verdict.payload;
      end;
    elsif payload_buffer.valid then
      entry[payload_buffer.entry].payload := payload_buffer.payload;
      undefine payload_buffer;
      payload_buffer.valid := false;
      if log_write then
        payload_buffer.valid := true;
        payload_buffer.entry := log_entry;
        payload_buffer.payload := verdict.payload;
      end;
    elsif log_write then
      entry[log_entry].payload := verdict.payload;
    end;

    if credit then
      credits := credits + 1;
    end;

    -- input and verdict registers for the next cycle
    undefine verdict;
    verdict.valid := false;
    if offer != VERDICT_NONE then
      c := offer / (TAGS * 2);
      t := (offer / 2) % TAGS;
      verdict.valid := true;
      verdict.tag := t;
      verdict.drop := offer % 2 = 1;
      verdict.payload := ghost[c][t].serial;
      if offer % 2 = 1 then
        ghost[c][t].verdict := DROPPED;
      else
        ghost[c][t].verdict := FORWARDED;
      end;
    end;

    undefine input;
    input.valid := false;
    if segment != SEGMENT_NONE & ready then
      c := segment / 2;
      alias s: source[c] do
        input.valid := true;
        input.channel := c;
        input.start := !s.open;
        input.last := segment % 2 = 1;
        if input.start then
          s.open := true;
          s.sent := 0;
          s.tag := next_tag;
          alias g: ghost[c][s.tag] do
            g.live := true;
            g.serial := started;
            g.verdict := UNANSWERED;
            g.ended := false;
            g.written := 0;
            g.local := false;
            g.abort_due := false;
            g.aborted := false;
            g.desc := false;
            for i: index_t do
              g.delivered[i] := 0;
            end;
          end;
          started := started + 1;
        end;
        s.sent := s.sent + 1;
        if input.last then
          ghost[c][s.tag].ended := true;
          undefine s;
          s.open := false;
        end;
      end;
    end;

    Retire();
    for p: page_t do
      freed[p] := false;
    end;
    for e: entry_t do
      released[e] := false;
    end;
  end;
end;

-- properties

invariant "every held page belongs to a live packet"
  forall p: page_t do
    page[p].state = PAGE_FREE | ghost[page[p].channel][page[p].tag].live
  end;

invariant "a quiet port holds nothing"
  (exists c: channel_t do exists t: tag_t do ghost[c][t].live end end) |
  ((forall p: page_t do page[p].state = PAGE_FREE end) &
   (forall e: entry_t do entry[e].state = ENTRY_FREE end) &
   walk_count = 0 & !walker.active & drain_count = 0 & commit_count = 0 & !beat.valid &
   (forall k: drain_slot_t do drain_open[k].state = DRAIN_IDLE end));

liveness "every packet completes"
  forall c: channel_t do forall t: tag_t do !ghost[c][t].live end end;
