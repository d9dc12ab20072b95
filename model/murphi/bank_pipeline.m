-- -----------------------------------------------------------------------------
-- bank_pipeline.m  Planned bank pipeline with held words and squash
-- -----------------------------------------------------------------------------

const
  FLOW_COUNT       : 3;
  BANK_COUNT       : 2;
  CLASS_COUNT      : 2;
  BUCKET_LIMIT     : 2;
  REQUEST_LIMIT    : 2;
  WRITEBACK_OFFSET : 3;
  VISIBLE_AGE      : 5;
  PROGRESS_LIMIT   : 8;

  -- Hazard switches, all true in the checked configuration
  HEAD_BYPASS      : true;
  SUPERSEDE        : true;
  TAIL_FORWARD     : true;
  LATE_COUNT       : true;

type
  flow_t     : scalarset(FLOW_COUNT);
  bank_t     : 0..BANK_COUNT-1;
  class_t    : 0..CLASS_COUNT-1;
  count_t    : 0..BUCKET_LIMIT;
  handle_t   : 0..1;
  request_t  : 0..5;
  waiting_t  : 0..REQUEST_LIMIT;
  timer_t    : 0..WRITEBACK_OFFSET;
  age_t      : 0..VISIBLE_AGE;
  progress_t : 0..PROGRESS_LIMIT;
  length_t   : 0..BUCKET_LIMIT;
  index_t    : 0..BUCKET_LIMIT-1;
  where_t    : enum { IDLE, INGESTING, LISTED, POPPING };

  bucket_t : record
    head  : flow_t;
    tail  : flow_t;
    count : count_t;
  end;

  word_t : array [class_t] of bucket_t;

  held_t : record
    valid : boolean;
    copy  : word_t;
    timer : timer_t;
  end;

  link_t : record
    next   : flow_t;
    handle : handle_t;
  end;

  -- Pop stages
  issue_t : record
    valid   : boolean;
    request : request_t;
    class   : class_t;
  end;

  read_t : record
    valid   : boolean;
    request : request_t;
    class   : class_t;
    word    : array [bank_t] of boolean;
  end;

  found_t : record
    valid   : boolean;
    request : request_t;
    class   : class_t;
    bank    : bank_t;
  end;

  picked_t : record
    valid      : boolean;
    request    : request_t;
    class      : class_t;
    bank       : bank_t;
    chained    : boolean;
    flow       : flow_t;
    expected   : flow_t;
    keep       : boolean;
    superseded : boolean;
  end;

  linked_t : record
    valid   : boolean;
    request : request_t;
    flow    : flow_t;
    handle  : handle_t;
  end;

  -- Ingest stages
  ingest_t : record
    valid     : boolean;
    flow      : flow_t;
    class     : class_t;
    bank      : bank_t;
    handle    : handle_t;
    was_empty : boolean;
    has_tail  : boolean;
    old_tail  : flow_t;
  end;

  ghost_bucket_t : record
    length : length_t;
    item   : array [index_t] of flow_t;
  end;

var
  macro      : array [bank_t] of word_t;
  held       : array [bank_t] of held_t;
  link       : array [flow_t] of link_t;
  bitmap     : array [class_t] of array [bank_t] of boolean;

  queue_head : request_t;
  waiting    : waiting_t;

  p2 : issue_t;
  p3 : read_t;
  p4 : found_t;
  p5 : picked_t;
  p6 : picked_t;
  p7 : linked_t;
  p8 : linked_t;

  e3 : ingest_t;
  e4 : ingest_t;
  e5 : ingest_t;
  e6 : ingest_t;
  e7 : ingest_t;

  where    : array [flow_t] of where_t;
  given    : array [flow_t] of handle_t;
  ghost    : array [class_t] of array [bank_t] of ghost_bucket_t;
  age      : array [class_t] of age_t;
  progress : progress_t;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

-- Link read with old-tail forwarding
function link_next(flow: flow_t): flow_t;
begin
  if TAIL_FORWARD then
    if e7.valid & e7.has_tail & e7.old_tail = flow then return e7.flow; end;
    if e6.valid & e6.has_tail & e6.old_tail = flow then return e6.flow; end;
    if e5.valid & e5.has_tail & e5.old_tail = flow then return e5.flow; end;
  end;
  return link[flow].next;
end;

function word_count(bank: bank_t; class: class_t): count_t;
begin
  if held[bank].valid then
    return held[bank].copy[class].count;
  end;
  return macro[bank][class].count;
end;

function pending_head(bank: bank_t; class: class_t): boolean;
begin
  return (p5.valid & p5.bank = bank & p5.class = class & p5.keep & !p5.superseded)
       | (p6.valid & p6.bank = bank & p6.class = class & p6.keep & !p6.superseded);
end;

-- -----------------------------------------------------------------------------
-- One clock edge
-- -----------------------------------------------------------------------------

procedure clock(request_valid: boolean; var e3_free: boolean);
var
  old_bitmap : array [class_t] of array [bank_t] of boolean;
  old_held   : array [bank_t] of held_t;
  summary    : array [class_t] of boolean;
  next_p2    : issue_t;
  next_p3    : read_t;
  next_p4    : found_t;
  next_p5    : picked_t;
  next_p6    : picked_t;
  next_p7    : linked_t;
  next_e5    : ingest_t;
  next_e6    : ingest_t;
  head_next  : flow_t;
  bucket     : bucket_t;
  granted    : array [bank_t] of boolean;
  masked     : array [bank_t] of boolean;
  squash     : boolean;
  found      : boolean;
  picked     : boolean;
  late_keep  : boolean;
  selected   : boolean;
  choice     : bank_t;
  top        : class_t;
  issued     : 0..2;
  answered   : boolean;
begin
  old_bitmap := bitmap;
  old_held := held;
  for c: class_t do
    summary[c] := false;
    for b: bank_t do
      summary[c] := summary[c] | bitmap[c][b];
    end;
  end;
  for b: bank_t do
    granted[b] := false;
  end;

  -- Response
  answered := p8.valid;
  if p8.valid then
    assert p8.request = 0 "response out of request order";
    assert where[p8.flow] = POPPING "response for a flow not being popped";
    assert p8.handle = given[p8.flow] "wrong handle";
    where[p8.flow] := IDLE;
    undefine link[p8.flow];
  end;

  -- Link data and head update
  undefine next_p7;
  next_p7.valid := false;
  undefine head_next;
  if p6.valid then
    if p6.keep then
      head_next := link_next(p6.flow);
    end;
    next_p7.valid := true;
    next_p7.request := p6.request;
    next_p7.flow := p6.flow;
    next_p7.handle := link[p6.flow].handle;
    if p6.keep & !(SUPERSEDE & p6.superseded) & held[p6.bank].valid then
      held[p6.bank].copy[p6.class].head := head_next;
    end;
  end;

  -- Chained head from the older pop's link read
  undefine next_p6;
  next_p6.valid := false;
  if p5.valid then
    next_p6 := p5;
    if p5.chained then
      next_p6.flow := head_next;
      next_p6.chained := false;
    end;
    assert next_p6.flow = p5.expected "pop took a flow out of bucket order";
  end;

  -- Old tail write
  if e7.valid then
    link[e7.old_tail].next := e7.flow;
  end;

  -- Ingest bitmap set, link write and old tail read
  undefine next_e6;
  next_e6.valid := false;
  if e5.valid then
    if e5.was_empty then
      bitmap[e5.class][e5.bank] := true;
    end;
    link[e5.flow].handle := e5.handle;
    if e5.has_tail then
      next_e6 := e5;
    end;
  end;

  -- Pop pick
  picked := false;
  late_keep := false;
  undefine next_p5;
  next_p5.valid := false;
  if p4.valid then
    picked := true;
    bucket := held[p4.bank].copy[p4.class];
    assert bucket.count > 0 "pick of an empty bucket";
    late_keep := bucket.count > 1;
    next_p5.valid := true;
    next_p5.request := p4.request;
    next_p5.class := p4.class;
    next_p5.bank := p4.bank;
    next_p5.keep := late_keep;
    next_p5.superseded := false;
    next_p5.chained := false;
    if p5.valid & p5.class = p4.class & p5.bank = p4.bank & p5.keep then
      next_p5.chained := true;
      next_p6.superseded := true;
    elsif HEAD_BYPASS then
      next_p5.flow := bucket.head;
    else
      next_p5.flow := old_held[p4.bank].copy[p4.class].head;
    end;

    -- reference bucket and priority
    assert ghost[p4.class][p4.bank].length > 0 "pop of an empty reference bucket";
    next_p5.expected := ghost[p4.class][p4.bank].item[0];
    assert where[next_p5.expected] = LISTED "popped flow not listed";
    where[next_p5.expected] := POPPING;
    for c: class_t do
      if c > p4.class then
        assert age[c] < VISIBLE_AGE "lower class served first";
      end;
    end;
    for i: index_t do
      if i + 1 < ghost[p4.class][p4.bank].length then
        ghost[p4.class][p4.bank].item[i] := ghost[p4.class][p4.bank].item[i + 1];
      end;
    end;
    ghost[p4.class][p4.bank].length := ghost[p4.class][p4.bank].length - 1;
    undefine ghost[p4.class][p4.bank].item[ghost[p4.class][p4.bank].length];

    -- count and bitmap clear
    held[p4.bank].copy[p4.class].count := bucket.count - 1;
    if bucket.count = 1 then
      undefine held[p4.bank].copy[p4.class].head;
      undefine held[p4.bank].copy[p4.class].tail;
      bitmap[p4.class][p4.bank] := false;
    end;
  end;

  -- Ingest pick and full check
  undefine next_e5;
  next_e5.valid := false;
  if e4.valid then
    bucket := held[e4.bank].copy[e4.class];
    if bucket.count = BUCKET_LIMIT then
      where[e4.flow] := IDLE;
    else
      next_e5 := e4;
      next_e5.was_empty := bucket.count = 0;
      next_e5.has_tail := bucket.count > 0;
      if bucket.count = 0 then
        held[e4.bank].copy[e4.class].head := e4.flow;
      else
        next_e5.old_tail := bucket.tail;
      end;
      held[e4.bank].copy[e4.class].tail := e4.flow;
      held[e4.bank].copy[e4.class].count := bucket.count + 1;
      if ghost[e4.class][e4.bank].length = 0 then
        age[e4.class] := 0;
      end;
      ghost[e4.class][e4.bank].item[ghost[e4.class][e4.bank].length] := e4.flow;
      ghost[e4.class][e4.bank].length := ghost[e4.class][e4.bank].length + 1;
      where[e4.flow] := LISTED;
    end;
  end;

  -- Find with in-flight corrections and the late count
  squash := false;
  undefine next_p4;
  next_p4.valid := false;
  if p3.valid then
    found := false;
    for b: bank_t do
      masked[b] := (p5.valid & !p5.keep & p5.class = p3.class & p5.bank = b)
                 | (p6.valid & !p6.keep & p6.class = p3.class & p6.bank = b);
      if LATE_COUNT & p4.valid & p4.class = p3.class & p4.bank = b & !late_keep then
        masked[b] := true;
      end;
      if !found & (p3.word[b] | old_bitmap[p3.class][b]) & !masked[b] then
        found := true;
        choice := b;
      end;
    end;
    if found then
      next_p4.valid := true;
      next_p4.request := p3.request;
      next_p4.class := p3.class;
      next_p4.bank := choice;
      granted[choice] := true;
    else
      squash := true;
    end;
  end;

  -- Bitmap read
  undefine next_p3;
  next_p3.valid := false;
  if p2.valid & !squash then
    next_p3.valid := true;
    next_p3.request := p2.request;
    next_p3.class := p2.class;
    for b: bank_t do
      next_p3.word[b] := old_bitmap[p2.class][b];
    end;
  end;

  -- Request queue retires at the pick and rewinds on a squash
  if picked then
    queue_head := queue_head + 1;
    waiting := waiting - 1;
  end;
  if request_valid & waiting < REQUEST_LIMIT then
    waiting := waiting + 1;
  end;

  -- Issue from the summary
  undefine next_p2;
  next_p2.valid := false;
  issued := 0;
  if next_p3.valid then issued := issued + 1; end;
  if next_p4.valid then issued := issued + 1; end;
  selected := false;
  for c: class_t do
    if summary[c] then
      selected := true;
      top := c;
    end;
  end;
  if !squash & selected & issued < waiting then
    next_p2.valid := true;
    next_p2.request := queue_head + issued;
    next_p2.class := top;
  end;

  -- Ingest grant, pop first
  e3_free := true;
  if e3.valid then
    if granted[e3.bank] then
      e3_free := false;
    else
      granted[e3.bank] := true;
    end;
  end;

  -- Held words and merged write-back
  for b: bank_t do
    if granted[b] then
      if !held[b].valid then
        held[b].valid := true;
        held[b].copy := macro[b];
      end;
      held[b].timer := WRITEBACK_OFFSET;
    elsif held[b].valid then
      held[b].timer := held[b].timer - 1;
      if held[b].timer = 0 then
        macro[b] := held[b].copy;
        undefine held[b];
        held[b].valid := false;
      end;
    end;
  end;

  -- Advance the stages
  p8 := p7;
  p7 := next_p7;
  p6 := next_p6;
  p5 := next_p5;
  p4 := next_p4;
  p3 := next_p3;
  p2 := next_p2;
  e7 := e6;
  e6 := next_e6;
  e5 := next_e5;
  -- Request numbers count from the oldest request not answered
  if answered then
    queue_head := queue_head - 1;
    if p2.valid then p2.request := p2.request - 1; end;
    if p3.valid then p3.request := p3.request - 1; end;
    if p4.valid then p4.request := p4.request - 1; end;
    if p5.valid then p5.request := p5.request - 1; end;
    if p6.valid then p6.request := p6.request - 1; end;
    if p7.valid then p7.request := p7.request - 1; end;
    if p8.valid then p8.request := p8.request - 1; end;
  end;

  if e3_free then
    e4 := e3;
    undefine e3;
    e3.valid := false;
  else
    undefine e4;
    e4.valid := false;
  end;

  -- Reference ages and progress
  selected := false;
  for c: class_t do
    found := false;
    for b: bank_t do
      if ghost[c][b].length > 0 then
        found := true;
      end;
    end;
    if !found then
      age[c] := 0;
    elsif age[c] < VISIBLE_AGE then
      age[c] := age[c] + 1;
    end;
    if age[c] = VISIBLE_AGE then
      selected := true;
    end;
  end;
  if waiting > 0 & selected & !picked then
    assert progress < PROGRESS_LIMIT "requests wait beside a visible flow";
    progress := progress + 1;
  else
    progress := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  undefine macro;
  undefine held;
  undefine link;
  undefine ghost;
  for b: bank_t do
    held[b].valid := false;
    for c: class_t do
      macro[b][c].count := 0;
    end;
  end;
  for c: class_t do
    for b: bank_t do
      bitmap[c][b] := false;
      ghost[c][b].length := 0;
    end;
    age[c] := 0;
  end;
  for f: flow_t do
    where[f] := IDLE;
    given[f] := 0;
  end;
  queue_head := 0;
  waiting := 0;
  undefine p2; p2.valid := false;
  undefine p3; p3.valid := false;
  undefine p4; p4.valid := false;
  undefine p5; p5.valid := false;
  undefine p6; p6.valid := false;
  undefine p7; p7.valid := false;
  undefine p8; p8.valid := false;
  undefine e3; e3.valid := false;
  undefine e4; e4.valid := false;
  undefine e5; e5.valid := false;
  undefine e6; e6.valid := false;
  undefine e7; e7.valid := false;
  progress := 0;
end;

-- -----------------------------------------------------------------------------
-- Environment: one rule firing is one core clock edge
-- -----------------------------------------------------------------------------

ruleset request: boolean do
  rule "edge"
    true
  ==>
  var
    e3_free : boolean;
  begin
    clock(request, e3_free);
  end;
end;

ruleset flow: flow_t; class: class_t; bank: bank_t; request: boolean do
  rule "edge with ingest"
    where[flow] = IDLE
  ==>
  var
    e3_free : boolean;
  begin
    clock(request, e3_free);
    if e3_free then
      e3.valid := true;
      e3.flow := flow;
      e3.class := class;
      e3.bank := bank;
      e3.handle := 1 - given[flow];
      e3.has_tail := false;
      e3.was_empty := false;
      where[flow] := INGESTING;
      given[flow] := 1 - given[flow];
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "bucket count matches the reference"
  forall b: bank_t do forall c: class_t do
    word_count(b, c) = ghost[c][b].length
  end end;

invariant "tail matches the reference"
  forall b: bank_t do forall c: class_t do
    ghost[c][b].length > 0 ->
      (held[b].valid ? held[b].copy[c].tail : macro[b][c].tail) = ghost[c][b].item[ghost[c][b].length - 1]
  end end;

invariant "head matches the reference"
  forall b: bank_t do forall c: class_t do
    (ghost[c][b].length > 0 & !pending_head(b, c)) ->
      (held[b].valid ? held[b].copy[c].head : macro[b][c].head) = ghost[c][b].item[0]
  end end;

invariant "listed flows are in exactly one reference bucket"
  forall f: flow_t do
    (where[f] = LISTED) =
      exists c: class_t do exists b: bank_t do exists i: index_t do
        i < ghost[c][b].length & ghost[c][b].item[i] = f
      end end end
  end;
