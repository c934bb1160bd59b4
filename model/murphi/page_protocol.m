const
  PACKETS: 3;
  CHANNELS: 2;
  PAGES: 3;
  SLOTS: 2;
  ENTRIES: 3;
  TAGS: 2;
  PACKET_PAGES: 2;
  SEGMENT_LIMIT: 4;
  QUOTA: 2;
  WALK_DEPTH: 6;
  DRAIN_DEPTH: 7;

  -- protocol fixes, cleared one at a time by the broken variants
  FIX_MATCH_AWAITING: true;
  FIX_STOP_AT_VERDICT: true;
  FIX_RELEASE_AFTER_WALK: true;
  FIX_ABORT_AFTER_PAGES: true;
  FIX_LOCAL_KEEPS_ENTRY: true;
  FIX_DROP_FREES_OPEN_PAGE: true;

type
  channel_t: 0..CHANNELS-1;
  page_t: 0..PAGES-1;
  page_count_t: 0..PAGES;
  entry_t: 0..ENTRIES-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  index_t: 0..PACKET_PAGES-1;
  length_t: 0..SEGMENT_LIMIT;

  page_state_t: enum { PAGE_FREE, PAGE_OPEN, PAGE_AWAIT, PAGE_WALK, PAGE_QUEUED, PAGE_DRAIN };
  page_message_t: enum { ALLOCATE, WRITE, CLOSE, CLOSE_HAND, VISIT, FREE, HAND, TAKE, LAST };

  entry_state_t: enum { ENTRY_FREE, ENTRY_OPEN, ENTRY_ENDED, ENTRY_FORWARD, ENTRY_COMMIT,
                        ENTRY_LOCAL, ENTRY_DONE };
  entry_message_t: enum { OPENED, ENDED, FORWARDED, DROPPED, TRUNCATED, WALK_DONE, DESC_SENT };

  context_state_t: enum { CONTEXT_IDLE, CONTEXT_WRITE, CONTEXT_DISCARD };
  walk_mode_t: enum { WALK_FREE, WALK_HAND, WALK_ABORT };
  verdict_t: enum { VERDICT_NONE, VERDICT_FORWARD, VERDICT_DROP };

  page_rec: record
    state: page_state_t;
    channel: channel_t;
    tag: tag_t;
  end;

  chain_rec: record
    next: page_t;
    fill: fill_t;
    last: boolean;
    channel: channel_t;
    tag: tag_t;
    index: index_t;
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

  entry_rec: record
    state: entry_state_t;
    channel: channel_t;
    tag: tag_t;
    walks: 0..2;
    head: page_t;
    tail: page_t;
    stop: page_t;
    inclusive: boolean;
    length: length_t;
  end;

  walk_item_t: record
    entry: entry_t;
    mode: walk_mode_t;
  end;

  walker_rec: record
    active: boolean;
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

  source_rec: record
    open: boolean;
    tag: tag_t;
    sent: length_t;
  end;

  ghost_rec: record
    live: boolean;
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
  chain: array [page_t] of chain_rec;
  context: array [channel_t] of context_rec;
  entry: array [entry_t] of entry_rec;
  next_tag: tag_t;
  started: 0..PACKETS;

  walk_queue: array [0..WALK_DEPTH-1] of walk_item_t;
  walk_count: 0..WALK_DEPTH;
  walker: walker_rec;

  drain_queue: array [0..DRAIN_DEPTH-1] of drain_item_t;
  drain_count: 0..DRAIN_DEPTH;

  commit_queue: array [entry_t] of entry_t;
  commit_count: 0..ENTRIES;

  source: array [channel_t] of source_rec;
  ghost: array [channel_t] of array [tag_t] of ghost_rec;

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
  return exists c: channel_t do ghost[c][t].live & ghost[c][t].verdict = VERDICT_NONE end;
end;

-- page state machine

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
        undefine chain[p];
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
        undefine chain[p];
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

function FreePage(): page_count_t;
begin
  for p: page_t do
    if page[p].state = PAGE_FREE then
      return p;
    end;
  end;
  return PAGES;
end;

-- entry state machine

procedure ReleaseEntry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := ENTRY_FREE;
end;

procedure EntryDone(e: entry_t);
begin
  if entry[e].walks = 0 | !FIX_RELEASE_AFTER_WALK then
    ReleaseEntry(e);
  else
    entry[e].state := ENTRY_DONE;
  end;
end;

procedure EntryMessage(e: entry_t; m: entry_message_t);
begin
  alias en: entry[e] do
    switch en.state
    case ENTRY_FREE:
      if m = OPENED then
        en.state := ENTRY_OPEN;
        en.walks := 0;
      else
        error "unexpected message for a free entry";
      end;
    case ENTRY_OPEN:
      switch m
      case ENDED:
        en.state := ENTRY_ENDED;
      case FORWARDED:
        en.state := ENTRY_FORWARD;
      case DROPPED:
        EntryDone(e);
      case TRUNCATED:
        if FIX_LOCAL_KEEPS_ENTRY then
          en.state := ENTRY_LOCAL;
        else
          EntryDone(e);
        end;
      else
        error "unexpected message for an open entry";
      end;
    case ENTRY_ENDED:
      switch m
      case FORWARDED:
        en.state := ENTRY_COMMIT;
      case DROPPED:
        EntryDone(e);
      else
        error "unexpected message for an ended entry";
      end;
    case ENTRY_FORWARD:
      switch m
      case ENDED:
        en.state := ENTRY_COMMIT;
      case TRUNCATED:
        EntryDone(e);
      case WALK_DONE:
        en.walks := en.walks - 1;
      else
        error "unexpected message for a forwarded open entry";
      end;
    case ENTRY_COMMIT:
      switch m
      case DESC_SENT:
        EntryDone(e);
      case WALK_DONE:
        en.walks := en.walks - 1;
      else
        error "unexpected message for an entry waiting to send";
      end;
    case ENTRY_LOCAL:
      switch m
      case FORWARDED, DROPPED:
        EntryDone(e);
      case WALK_DONE:
        en.walks := en.walks - 1;
      else
        error "unexpected message for a locally dropped entry";
      end;
    case ENTRY_DONE:
      if m = WALK_DONE then
        en.walks := en.walks - 1;
        if en.walks = 0 then
          ReleaseEntry(e);
        end;
      else
        error "unexpected message for a retiring entry";
      end;
    end;
  end;
end;

function FirstFreeEntry(): entry_t;
begin
  for e: entry_t do
    if entry[e].state = ENTRY_FREE then
      return e;
    end;
  end;
  error "start without a free entry";
end;

function FreeEntries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = ENTRY_FREE then
      n := n + 1;
    end;
  end;
  return n;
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

-- writer

procedure CloseContext(c: channel_t);
begin
  undefine context[c];
  context[c].state := CONTEXT_IDLE;
end;

procedure Truncate(c: channel_t);
begin
  alias ctx: context[c] do
    ghost[c][ctx.tag].local := true;
    if ctx.forwarded then
      ghost[c][ctx.tag].abort_due := true;
      if FIX_ABORT_AFTER_PAGES then
        PushWalk(ctx.entry, WALK_ABORT);
        EntryMessage(ctx.entry, TRUNCATED);
      else
        PushDrain(true, 0, c, ctx.tag);
        EntryMessage(ctx.entry, TRUNCATED);
      end;
    else
      entry[ctx.entry].stop := ctx.current;
      entry[ctx.entry].inclusive := true;
      PushWalk(ctx.entry, WALK_FREE);
      EntryMessage(ctx.entry, TRUNCATED);
    end;
    ctx.state := CONTEXT_DISCARD;
  end;
end;

procedure AcceptSegment(c: channel_t; start: boolean; last: boolean);
var
  t: tag_t;
  e: entry_t;
  p: page_count_t;
  closing: boolean;
begin
  alias ctx: context[c] do
    if start then
      assert ctx.state = CONTEXT_IDLE "start on a busy channel";
      t := next_tag;
      next_tag := (next_tag + 1) % TAGS;
      e := FirstFreeEntry();
      EntryMessage(e, OPENED);
      entry[e].channel := c;
      entry[e].tag := t;
      ctx.state := CONTEXT_WRITE;
      ctx.entry := e;
      ctx.tag := t;
      ctx.length := 0;
      ctx.forwarded := false;
      ghost[c][t].live := true;
      ghost[c][t].verdict := VERDICT_NONE;
      ghost[c][t].ended := false;
      ghost[c][t].written := 0;
      ghost[c][t].local := false;
      ghost[c][t].abort_due := false;
      ghost[c][t].aborted := false;
      ghost[c][t].desc := false;
      for i: index_t do
        ghost[c][t].delivered[i] := 0;
      end;

      p := FreePage();
      if HeldPages() >= QUOTA | p = PAGES then
        ghost[c][t].local := true;
        EntryMessage(e, TRUNCATED);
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
    ghost[c][t].ended := ghost[c][t].ended | last;

    if ctx.state = CONTEXT_DISCARD then
      if last then
        CloseContext(c);
      end;
      return;
    end;

    -- write the slot
    PageMessage(ctx.current, WRITE, c, t);
    ctx.length := ctx.length + 1;
    ghost[c][t].written := ctx.length;
    closing := last | ctx.slot = SLOTS - 1;

    if !closing then
      ctx.slot := ctx.slot + 1;
      return;
    end;

    -- close the page and take the next one at once
    p := PAGES;
    if !last & ctx.index < PACKET_PAGES - 1 then
      p := FreePage();
    end;
    chain[ctx.current].fill := ctx.slot + 1;
    chain[ctx.current].last := last;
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

    if last then
      entry[ctx.entry].tail := ctx.current;
      entry[ctx.entry].length := ctx.length;
      if ctx.forwarded then
        PushCommit(ctx.entry);
      end;
      EntryMessage(ctx.entry, ENDED);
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

-- verdict

procedure Verdict(t: tag_t; drop: boolean);
var
  e: entry_t;
  matches: 0..ENTRIES;
  c: channel_t;
begin
  matches := 0;
  for i: entry_t do
    if entry[i].state != ENTRY_FREE & entry[i].tag = t then
      if !FIX_MATCH_AWAITING |
         entry[i].state = ENTRY_OPEN | entry[i].state = ENTRY_ENDED | entry[i].state = ENTRY_LOCAL then
        e := i;
        matches := matches + 1;
      end;
    end;
  end;
  assert matches <= 1 "two entries match one verdict";

  if matches = 0 then
    assert !Awaiting(t) "verdict for an awaiting packet counted as stray";
    return;
  end;

  c := entry[e].channel;
  assert ghost[c][t].live & ghost[c][t].verdict = VERDICT_NONE "verdict matched the wrong packet";
  if drop then
    ghost[c][t].verdict := VERDICT_DROP;
  else
    ghost[c][t].verdict := VERDICT_FORWARD;
  end;

  alias en: entry[e] do
  alias ctx: context[c] do
    switch en.state
    case ENTRY_OPEN:
      assert ctx.state = CONTEXT_WRITE & ctx.entry = e "open entry without its context";
      if drop & (FIX_DROP_FREES_OPEN_PAGE | ctx.current = ctx.head) then
        en.stop := ctx.current;
        en.inclusive := true;
        PushWalk(e, WALK_FREE);
        ctx.state := CONTEXT_DISCARD;
        EntryMessage(e, DROPPED);
      elsif drop then
        en.stop := ctx.current;
        en.inclusive := false;
        PushWalk(e, WALK_FREE);
        ctx.state := CONTEXT_DISCARD;
        EntryMessage(e, DROPPED);
      else
        ctx.forwarded := true;
        if ctx.current != ctx.head then
          if FIX_STOP_AT_VERDICT then
            en.stop := ctx.current;
            en.inclusive := false;
          end;
          PushWalk(e, WALK_HAND);
        end;
        EntryMessage(e, FORWARDED);
      end;
    case ENTRY_ENDED:
      en.stop := en.tail;
      en.inclusive := true;
      if drop then
        PushWalk(e, WALK_FREE);
        EntryMessage(e, DROPPED);
      else
        PushWalk(e, WALK_HAND);
        PushCommit(e);
        EntryMessage(e, FORWARDED);
      end;
    else
      if drop then
        EntryMessage(e, DROPPED);
      else
        EntryMessage(e, FORWARDED);
      end;
    end;
  end;
  end;
end;

-- a packet leaves the checker once nothing of it is left in the port

function Finished(c: channel_t; t: tag_t): boolean;
begin
  alias g: ghost[c][t] do
    return g.live & g.ended & g.verdict != VERDICT_NONE &
      (g.verdict != VERDICT_FORWARD | g.local | (g.desc & AllDelivered(c, t))) &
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

-- start state

startstate
begin
  undefine page;
  undefine chain;
  undefine context;
  undefine entry;
  undefine walk_queue;
  undefine walker;
  undefine drain_queue;
  undefine commit_queue;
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
  walker.active := false;
  next_tag := 0;
  started := 0;
  walk_count := 0;
  drain_count := 0;
  commit_count := 0;
end;

-- segment source, accepted only while an entry is free

ruleset c: channel_t; last: boolean do
  rule "segment"
    FreeEntries() > 0 &
    (source[c].open |
     (started < PACKETS & !ghost[c][next_tag].live & !Awaiting(next_tag))) &
    (!source[c].open | source[c].sent < SEGMENT_LIMIT - 1 | last)
  ==>
  var start: boolean;
  begin
    alias s: source[c] do
      start := !s.open;
      if start then
        started := started + 1;
        s.open := true;
        s.tag := next_tag;
        s.sent := 0;
      end;
      s.sent := s.sent + 1;
      AcceptSegment(c, start, last);
      if last then
        undefine s;
        s.open := false;
      end;
    end;
    Retire();
  end;
end;

-- packet processor

ruleset c: channel_t; t: tag_t; drop: boolean do
  rule "verdict"
    ghost[c][t].live & ghost[c][t].verdict = VERDICT_NONE
  ==>
  begin
    Verdict(t, drop);
    Retire();
  end;
end;

ruleset t: tag_t do
  rule "stray verdict"
    !Awaiting(t)
  ==>
  begin
    Verdict(t, true);
  end;
end;

-- rollback walker

rule "walk start"
  !walker.active & walk_count > 0
==>
var
  e: entry_t;
  c: channel_t;
begin
  e := walk_queue[0].entry;
  walker.mode := walk_queue[0].mode;
  for i: 1..WALK_DEPTH-1 do
    if i < walk_count then
      walk_queue[i - 1] := walk_queue[i];
    end;
  end;
  walk_count := walk_count - 1;
  undefine walk_queue[walk_count];

  if walker.mode = WALK_ABORT then
    assert entry[e].state != ENTRY_FREE "walk of a released entry";
    PushDrain(true, 0, entry[e].channel, entry[e].tag);
    EntryMessage(e, WALK_DONE);
    undefine walker;
    walker.active := false;
  else
    assert entry[e].state != ENTRY_FREE "walk of a released entry";
    c := entry[e].channel;
    walker.active := true;
    walker.entry := e;
    walker.page := entry[e].head;
    if !FIX_STOP_AT_VERDICT & walker.mode = WALK_HAND &
       context[c].state = CONTEXT_WRITE & context[c].entry = e then
      walker.stop := context[c].current;
      walker.inclusive := false;
    elsif !FIX_STOP_AT_VERDICT & walker.mode = WALK_HAND & isundefined(entry[e].stop) then
      walker.stop := entry[e].tail;
      walker.inclusive := true;
    else
      walker.stop := entry[e].stop;
      walker.inclusive := entry[e].inclusive;
    end;
  end;
  Retire();
end;

rule "walk page"
  walker.active
==>
var
  p: page_t;
  c: channel_t;
  t: tag_t;
  done: boolean;
begin
  p := walker.page;
  c := entry[walker.entry].channel;
  t := entry[walker.entry].tag;
  PageMessage(p, VISIT, c, t);
  if p != walker.stop | !walker.inclusive then
    assert !isundefined(chain[p].next) "walk read a chain entry that was never written";
    walker.next := chain[p].next;
  end;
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
    undefine walker.next;
  end;

  if done then
    EntryMessage(walker.entry, WALK_DONE);
    undefine walker;
    walker.active := false;
  end;
  Retire();
end;

-- drain reader and buffer transfer engine

rule "drain page"
  drain_count > 0 & !drain_queue[0].abort
==>
var
  p: page_t;
  c: channel_t;
  t: tag_t;
  i: index_t;
begin
  p := drain_queue[0].page;
  PageMessage(p, TAKE, drain_queue[0].channel, drain_queue[0].tag);
  assert !isundefined(chain[p].fill) "drain read a chain entry that was never written";
  c := chain[p].channel;
  t := chain[p].tag;
  i := chain[p].index;
  alias g: ghost[c][t] do
    assert g.live & g.verdict = VERDICT_FORWARD & (!g.local | g.abort_due)
           "page of a packet that was not forwarded";
    assert !g.aborted "page after the abort beat";
    assert page[p].channel = c & page[p].tag = t "chain entry of another packet";
    assert g.delivered[i] = 0 "page sent twice";
    assert chain[p].fill = FillOf(g.written, i) "page sent before it is complete";
    g.delivered[i] := chain[p].fill;
  end;
  PageMessage(p, LAST, c, t);
  PopDrain();
  Retire();
end;

rule "drain abort"
  drain_count > 0 & drain_queue[0].abort
==>
begin
  alias g: ghost[drain_queue[0].channel][drain_queue[0].tag] do
    assert g.live & g.abort_due & !g.aborted "abort beat not expected";
    assert AllDelivered(drain_queue[0].channel, drain_queue[0].tag) "abort beat before the packet's pages";
    g.aborted := true;
  end;
  PopDrain();
  Retire();
end;

-- descriptor sender

rule "send descriptor"
  commit_count > 0
==>
var e: entry_t;
begin
  e := commit_queue[0];
  alias g: ghost[entry[e].channel][entry[e].tag] do
    assert g.live & g.verdict = VERDICT_FORWARD & g.ended & !g.local & !g.desc
           "descriptor without a forward verdict and an end";
    assert entry[e].length = g.written "descriptor length wrong";
    g.desc := true;
  end;
  for i: 1..ENTRIES-1 do
    if i < commit_count then
      commit_queue[i - 1] := commit_queue[i];
    end;
  end;
  commit_count := commit_count - 1;
  undefine commit_queue[commit_count];
  EntryMessage(e, DESC_SENT);
  Retire();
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
   walk_count = 0 & !walker.active & drain_count = 0 & commit_count = 0);

liveness "every packet completes"
  forall c: channel_t do forall t: tag_t do !ghost[c][t].live end end;
