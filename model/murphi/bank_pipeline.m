-- -----------------------------------------------------------------------------
-- bank_pipeline.m  Calendar bank pipeline with registered crossings
-- -----------------------------------------------------------------------------

-- Traffic is confined to slots 0 to BANK_COUNT-1 of group 0, so slot s lies in
-- bank s at word 0, both banks sit in the west channel and every slot is due.
-- Every flow lies on one link macro. The make target derives variants by
-- replacing the constants below.

const
  BANK_COUNT      : 2;
  CLASS_COUNT     : 2;
  FLOW_COUNT      : 3;
  BUCKET_LIMIT    : 2;
  REQUEST_LIMIT   : 2;
  HELD_BUCKETS    : 8;
  HELD_MARGIN     : 3;
  TABLE_ENTRIES   : 2;
  LINK_ENTRIES    : 8;
  INVERSION_LIMIT : 8;
  VISIBILITY      : 32;
  PROGRESS_LIMIT  : 24;
  WATCHING        : false;

  -- Design features, each turned off by one hazard run
  SQUASH          : true;
  UNDO            : true;
  DROP            : true;
  FILL_AGE        : true;
  FILL_BYPASS     : true;
  FLAG_MASK       : true;
  INGEST_HOLD     : true;
  LINK_FORWARD    : true;

  -- The write-through takes the other lanes of its word from the pick's read
  -- when false. True adds the bypass of a write made since that read.
  THROUGH_BYPASS  : true;

  -- Write-through in the pick cycle, merged into the word on the read pins,
  -- in place of the cycle after the pick
  THROUGH_AT_PICK : false;

type
  flow_t      : scalarset(FLOW_COUNT);
  slot_t      : 0..BANK_COUNT-1;
  class_t     : 0..CLASS_COUNT-1;
  count_t     : 0..BUCKET_LIMIT;
  held_t      : 0..HELD_BUCKETS-1;
  free_t      : 0..HELD_BUCKETS;
  entry_t     : 0..TABLE_ENTRIES-1;
  buffer_t    : 0..LINK_ENTRIES-1;
  space_t     : 0..LINK_ENTRIES;
  skid_t      : 0..FLOW_COUNT-1;
  queue_t     : 0..FLOW_COUNT;
  request_t   : 0..REQUEST_LIMIT;
  stage_t     : 0..4;
  age_t       : 0..4;
  blocked_t   : 0..3;
  lost_t      : 0..3;
  inversion_t : 0..INVERSION_LIMIT;
  watch_t     : 0..VISIBILITY;
  progress_t  : 0..PROGRESS_LIMIT;
  index_t     : 0..BUCKET_LIMIT-1;
  where_t     : enum { IDLE, ARRIVING, LISTED, POPPING };

  bucket_t : record
    head  : flow_t;
    tail  : flow_t;
    count : count_t;
  end;

  word_t : array [class_t] of bucket_t;

  -- Calendar bank
  held_entry_t : record
    valid   : boolean;
    class   : class_t;
    bucket  : bucket_t;
    pending : boolean;
    age     : age_t;
    undo    : flow_t;
    written : boolean;
  end;

  command_t : record
    valid : boolean;
    pop   : boolean;
    class : class_t;
    flow  : flow_t;
  end;

  through_t : record
    valid : boolean;
    index : held_t;
    class : class_t;
    word  : word_t;
  end;

  bank_t : record
    word      : word_t;
    command   : command_t;
    operation : command_t;
    held      : array [held_t] of held_entry_t;
    through   : through_t;
    rmw_valid : boolean;
    rmw_index : held_t;
    full      : boolean;
  end;

  -- Centre pop stages R, C, O, P5 and F
  bucket_bits_t : array [slot_t] of array [class_t] of boolean;

  flight_t : record
    valid   : boolean;
    live    : boolean;
    entry   : entry_t;
    slot    : slot_t;
    class   : class_t;
    emptied : boolean;
    skipped : bucket_bits_t;
    passed  : boolean;
  end;

  confirm_t : record
    valid : boolean;
    slot  : slot_t;
    class : class_t;
  end;

  -- Pop result, link command, latched read and P7. Live, slot and class are
  -- the model's own marks of the pop.
  popped_t : record
    valid   : boolean;
    emptied : boolean;
    chain   : boolean;
    flow    : flow_t;
    next    : flow_t;
    handle  : boolean;
    live    : boolean;
    slot    : slot_t;
    class   : class_t;
  end;

  -- Ingest stages E1, X, skid, and I, C, O, P5, G in the centre
  ingest_t : record
    valid : boolean;
    flow  : flow_t;
    class : class_t;
    slot  : slot_t;
    set   : boolean;
    full  : boolean;
  end;

  appended_t : record
    valid      : boolean;
    set        : boolean;
    full       : boolean;
    flow       : flow_t;
    tail_valid : boolean;
    tail       : flow_t;
  end;

  link_write_t : record
    new_valid  : boolean;
    flow       : flow_t;
    tail_valid : boolean;
    tail       : flow_t;
  end;

  fill_t : record
    valid : boolean;
    next  : flow_t;
    live  : boolean;
  end;

  -- Link macro and write buffer
  link_word_t : record
    next   : flow_t;
    handle : boolean;
  end;

  buffer_entry_t : record
    valid   : boolean;
    known   : boolean;
    reading : boolean;
    flow    : flow_t;
    next    : flow_t;
    handle  : boolean;
  end;

  -- Select table
  slot_bits_t : array [slot_t] of boolean;

  table_entry_t : record
    valid     : boolean;
    loading   : boolean;
    retiring  : boolean;
    held_back : boolean;
    class     : class_t;
    word      : slot_bits_t;
  end;

  set_t : record
    valid : boolean;
    class : class_t;
    slot  : slot_t;
  end;

  reference_t : record
    length : count_t;
    item   : array [index_t] of flow_t;
  end;

var
  -- Request queue
  p1_valid : boolean;
  q_valid  : boolean;
  queued   : request_t;

  -- Centre pop stages
  flight         : array [stage_t] of flight_t;
  confirm        : confirm_t;
  west           : confirm_t;
  squash         : boolean;
  ingest_waiting : array [slot_t] of boolean;
  full_copy      : array [slot_t] of boolean;
  starved_copy   : boolean;
  free_copy      : space_t;

  -- Centre ingest stages
  e1         : ingest_t;
  x          : ingest_t;
  skid       : array [skid_t] of ingest_t;
  skid_count : queue_t;
  issue      : array [stage_t] of ingest_t;

  -- Bank channel
  bank        : array [slot_t] of bank_t;
  bank_squash : boolean;
  p5_pop      : popped_t;
  p5_ingest   : appended_t;
  fill        : fill_t;

  -- Link channel
  l_pop        : popped_t;
  l_write      : link_write_t;
  latched      : popped_t;
  p7           : popped_t;
  link_memory  : array [flow_t] of link_word_t;
  link_read    : link_word_t;
  buffer       : array [buffer_t] of buffer_entry_t;
  fill_pending : boolean;
  fill_entry   : buffer_t;
  fill_lost    : lost_t;
  blocked      : blocked_t;
  starved      : boolean;
  free_count   : space_t;

  -- Select
  bitmap        : array [class_t] of slot_bits_t;
  current_word  : array [class_t] of slot_bits_t;
  current_due   : array [class_t] of boolean;
  fetched       : array [class_t] of boolean;
  table         : array [entry_t] of table_entry_t;
  beats         : array [entry_t] of array [entry_t] of boolean;
  fetch_class   : class_t;
  fetch_data    : slot_bits_t;
  forward       : set_t;
  release_valid : boolean;
  release_class : class_t;
  bitmap_hold   : boolean;
  outside_valid : boolean;
  outside_class : class_t;
  inversion_age : inversion_t;

  -- Reference
  where       : array [flow_t] of where_t;
  reference   : array [class_t] of array [slot_t] of reference_t;
  watching    : boolean;
  watch       : flow_t;
  watch_class : class_t;
  watch_slot  : slot_t;
  watch_age   : watch_t;
  stalled     : progress_t;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

-- Bucket as the bank sees it, the held copy first
function bucket_count(s: slot_t; c: class_t): count_t;
begin
  for k: held_t do
    if bank[s].held[k].valid & bank[s].held[k].class = c then
      return bank[s].held[k].bucket.count;
    end;
  end;
  return bank[s].word[c].count;
end;

function bucket_head(s: slot_t; c: class_t): flow_t;
begin
  for k: held_t do
    if bank[s].held[k].valid & bank[s].held[k].class = c then
      return bank[s].held[k].bucket.head;
    end;
  end;
  return bank[s].word[c].head;
end;

function bucket_tail(s: slot_t; c: class_t): flow_t;
begin
  for k: held_t do
    if bank[s].held[k].valid & bank[s].held[k].class = c then
      return bank[s].held[k].bucket.tail;
    end;
  end;
  return bank[s].word[c].tail;
end;

function head_pending(s: slot_t; c: class_t): boolean;
begin
  for k: held_t do
    if bank[s].held[k].valid & bank[s].held[k].class = c then
      return bank[s].held[k].pending;
    end;
  end;
  return false;
end;

-- Bitmap macro of a class, class[2:1]
function macro_of(c: class_t): 0..3;
begin
  return c / 2;
end;

function outstanding(): 0..REQUEST_LIMIT+4;
var
  total : 0..REQUEST_LIMIT+4;
begin
  total := queued;
  if p1_valid then total := total + 1; end;
  if q_valid then total := total + 1; end;
  if confirm.valid then total := total + 1; end;
  if west.valid then total := total + 1; end;
  return total;
end;

-- Slot s of class c ranks above slot t of class d
function ranks_above(c: class_t; s: slot_t; d: class_t; t: slot_t): boolean;
begin
  return c > d | (c = d & s < t);
end;

-- Live copies of a popped flow between the pick and the response
function copies(f: flow_t): 0..4;
var
  total : 0..4;
begin
  total := 0;
  if p5_pop.valid & p5_pop.live & p5_pop.flow = f then total := total + 1; end;
  if l_pop.valid & l_pop.live & l_pop.flow = f then total := total + 1; end;
  if latched.valid & latched.live & latched.flow = f then total := total + 1; end;
  if p7.valid & p7.live & p7.flow = f then total := total + 1; end;
  return total;
end;

function bucket_in_pipe(c: class_t; s: slot_t): boolean;
begin
  return (p5_pop.valid & p5_pop.live & p5_pop.class = c & p5_pop.slot = s)
       | (l_pop.valid & l_pop.live & l_pop.class = c & l_pop.slot = s)
       | (latched.valid & latched.live & latched.class = c & latched.slot = s)
       | (p7.valid & p7.live & p7.class = c & p7.slot = s);
end;

-- An empty bucket keeps no head or tail in the macro
procedure store(var lane: bucket_t; value: bucket_t);
begin
  lane := value;
  if value.count = 0 then
    undefine lane.head;
    undefine lane.tail;
  end;
end;

procedure forget(f: flow_t);
begin
  if watching & watch = f then
    watching := false;
    undefine watch;
    undefine watch_class;
    undefine watch_slot;
    watch_age := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- One core clock edge
-- -----------------------------------------------------------------------------

procedure edge(request: boolean; offered: boolean);
var
  -- request queue and F stage
  request_count : 0..REQUEST_LIMIT+1;
  live_count    : 0..5;
  request_ready : boolean;
  confirm_now   : boolean;
  squash_now    : boolean;
  clear_valid   : boolean;
  clear_class   : class_t;
  clear_slot    : slot_t;

  -- find
  usable      : array [entry_t] of boolean;
  busy        : array [entry_t] of boolean;
  base        : array [entry_t] of slot_bits_t;
  masked      : array [entry_t] of slot_bits_t;
  find_word   : array [entry_t] of slot_bits_t;
  find_any    : array [entry_t] of boolean;
  find_first  : array [entry_t] of slot_t;
  find_best   : array [entry_t] of boolean;
  find_found  : boolean;
  find_entry  : entry_t;
  find_slot   : slot_t;
  find_class  : class_t;
  skipped     : bucket_bits_t;
  bank_taken  : boolean;
  found       : boolean;

  -- ingest issue
  head_valid : boolean;
  head       : ingest_t;
  head_from_x : boolean;
  held_up    : boolean;
  claims     : 0..6;
  granted    : boolean;

  -- bank
  op_live       : array [slot_t] of boolean;
  free_held     : array [slot_t] of free_t;
  hit           : array [slot_t] of array [held_t] of boolean;
  any_hit       : array [slot_t] of boolean;
  hit_index     : array [slot_t] of held_t;
  picked        : array [slot_t] of bucket_t;
  pick_pending  : array [slot_t] of boolean;
  bypassed      : array [slot_t] of boolean;
  full_next     : array [slot_t] of boolean;
  through_now   : array [slot_t] of boolean;
  rmw_write     : array [slot_t] of boolean;
  rmw_found     : array [slot_t] of boolean;
  rmw_candidate : array [slot_t] of held_t;
  rmw_start     : array [slot_t] of boolean;
  modify        : boolean;
  keep          : boolean;
  changed       : bucket_t;
  hold_new      : boolean;
  hold_index    : held_t;
  free_found    : boolean;
  taken         : boolean;
  writing       : boolean;
  touched       : boolean;
  filled        : boolean;
  age           : age_t;
  undo_flow     : flow_t;
  undo_class    : class_t;
  length        : count_t;
  place         : 0..BUCKET_LIMIT;
  restored      : array [flow_t] of boolean;
  fill_taken    : boolean;
  read_word     : word_t;
  p5_pop_next    : popped_t;
  p5_ingest_next : appended_t;
  popped_class  : class_t;

  -- link
  read_valid  : boolean;
  need_read   : boolean;
  read_entry  : buffer_t;
  need_write  : boolean;
  write_entry : buffer_t;
  issue_fill  : boolean;
  issue_write : boolean;
  write_new   : boolean;
  forwarded   : link_word_t;
  link_free   : space_t;
  new_valid   : boolean;
  tail_valid  : boolean;
  new_found   : boolean;
  tail_found  : boolean;
  new_match   : array [buffer_t] of boolean;
  tail_match  : array [buffer_t] of boolean;
  new_alloc   : array [buffer_t] of boolean;
  tail_alloc  : array [buffer_t] of boolean;
  written     : boolean;
  old_buffer  : array [buffer_t] of buffer_entry_t;
  next_read   : link_word_t;
  cleared     : 0..3;

  -- select
  set_valid    : boolean;
  set_class    : class_t;
  set_slot     : slot_t;
  word_next    : array [entry_t] of slot_bits_t;
  spent        : array [entry_t] of boolean;
  below        : array [entry_t] of boolean;
  best_valid   : boolean;
  best_class   : class_t;
  have_free    : boolean;
  free_index   : entry_t;
  worst_valid  : boolean;
  worst_index  : entry_t;
  replace      : boolean;
  any_retiring : boolean;
  any_loading  : boolean;
  evicting     : boolean;
  fetch        : boolean;
  hold_next    : boolean;
  back_valid   : boolean;
  back_index   : entry_t;
  fetch_word   : slot_bits_t;
  inverted     : boolean;
  block        : boolean;
  old_table    : array [entry_t] of table_entry_t;
  old_flight   : array [stage_t] of flight_t;

  -- response
  answered   : boolean;
  rsp_class  : class_t;
  rsp_slot   : slot_t;
  in_bucket  : boolean;
begin
  -- ===========================================================================
  -- Centre: F stage, confirm and squash
  -- ===========================================================================

  request_count := queued;
  if q_valid then request_count := request_count + 1; end;
  live_count := 0;
  for i: stage_t do
    if flight[i].valid & flight[i].live then live_count := live_count + 1; end;
  end;
  request_ready := request_count > live_count;

  confirm_now := flight[4].valid & flight[4].live;
  squash_now := false;
  clear_valid := false;
  if confirm_now then
    assert request_count > 0 "pop bound with no request at the queue head";
    assert !flight[4].passed "pop confirmed after passing over a bucket that kept its flows";
    squash_now := SQUASH & !flight[4].emptied;
    clear_valid := flight[4].emptied;
    clear_class := flight[4].class;
    clear_slot := flight[4].slot;
  end;

  -- The pick results in the channel must match the centre's stages.
  if p5_pop.valid then
    assert flight[3].valid & flight[3].slot = p5_pop.slot & flight[3].class = p5_pop.class
           "pick result with no pop in the centre";
  end;
  if flight[3].valid & flight[3].live then
    assert p5_pop.valid "live pop with no pick result";
  end;
  assert p5_ingest.valid = issue[3].valid "ingest result out of step with the centre";
  if p5_ingest.valid then
    assert p5_ingest.flow = issue[3].flow "ingest result for another flow";
  end;

  -- ===========================================================================
  -- Find
  -- ===========================================================================

  for e: entry_t do
    usable[e] := table[e].valid & !table[e].retiring & !table[e].held_back;
    busy[e] := false;
    for i: stage_t do
      if flight[i].valid & flight[i].entry = e then busy[e] := true; end;
    end;
  end;

  -- Buckets of the live pops in R to P5 are left out, except in the cycle of
  -- a squash. An emptied bucket in F is left out until its clear arrives.
  for e: entry_t do
    find_any[e] := false;
    for s: slot_t do
      base[e][s] := usable[e] & table[e].word[s];
      if FLAG_MASK & clear_valid & flight[4].entry = e & clear_slot = s then
        base[e][s] := false;
      end;
      masked[e][s] := false;
      if !squash_now then
        for i: 0..3 do
          if flight[i].valid & flight[i].live & flight[i].entry = e & flight[i].slot = s then
            masked[e][s] := true;
          end;
        end;
      end;
      find_word[e][s] := base[e][s] & !masked[e][s];
      if find_word[e][s] & !find_any[e] then
        find_any[e] := true;
        find_first[e] := s;
      end;
    end;
  end;

  find_found := false;
  find_slot := 0;
  for e: entry_t do
    find_best[e] := find_any[e];
    for f: entry_t do
      if f != e & find_any[f] & !beats[e][f] then
        find_best[e] := false;
      end;
    end;
    if find_best[e] then
      find_found := true;
      find_entry := e;
      find_slot := find_first[e];
      find_class := table[e].class;
    end;
  end;

  -- better buckets left out for pops in flight, for the order check
  for s: slot_t do
    for c: class_t do
      skipped[s][c] := false;
    end;
  end;
  if find_found then
    for e: entry_t do
      for s: slot_t do
        if base[e][s] & masked[e][s] & ranks_above(table[e].class, s, find_class, find_slot) then
          skipped[s][table[e].class] := true;
        end;
      end;
    end;
  end;

  bank_taken := find_found & flight[0].valid & flight[0].slot = find_slot & ingest_waiting[find_slot];
  found := find_found & request_ready & !starved_copy & !full_copy[find_slot] & !bank_taken;

  -- ===========================================================================
  -- Ingest issue from the skid head, or from X when the skid is empty
  -- ===========================================================================

  head_valid := skid_count > 0 | x.valid;
  head_from_x := skid_count = 0 & x.valid;
  undefine head;
  if skid_count > 0 then
    head := skid[0];
  elsif x.valid then
    head := x;
  end;
  granted := false;
  if head_valid then
    held_up := false;
    for i: stage_t do
      if INGEST_HOLD & flight[i].valid & flight[i].slot = head.slot & flight[i].class = head.class then
        held_up := true;
      end;
    end;
    claims := 1;
    for i: stage_t do
      if issue[i].valid then claims := claims + 1; end;
    end;
    granted := !full_copy[head.slot] & !(found & find_slot = head.slot) & !held_up
               & free_copy >= 2 * claims & !bitmap_hold;
  end;

  -- ===========================================================================
  -- Banks: pick, port and full flag
  -- ===========================================================================

  for b: slot_t do
    op_live[b] := bank[b].operation.valid & !(DROP & bank[b].operation.pop & bank_squash);
    free_held[b] := 0;
    any_hit[b] := false;
    rmw_found[b] := false;
    for k: held_t do
      hit[b][k] := false;
      if !bank[b].held[k].valid then
        free_held[b] := free_held[b] + 1;
      else
        if bank[b].operation.valid & bank[b].held[k].class = bank[b].operation.class then
          assert !any_hit[b] "two held buckets for one bucket";
          hit[b][k] := true;
          any_hit[b] := true;
          hit_index[b] := k;
        end;
        if !bank[b].held[k].pending & !bank[b].held[k].written & !rmw_found[b] then
          rmw_found[b] := true;
          rmw_candidate[b] := k;
        end;
      end;
    end;

    full_next[b] := free_held[b] <= HELD_MARGIN + (bank[b].command.valid ? 1 : 0)
                                   + (bank[b].operation.valid ? 1 : 0);

    -- bucket of the operation, with the head fill bypassed into it
    undefine picked[b];
    pick_pending[b] := false;
    bypassed[b] := false;
    if op_live[b] then
      if any_hit[b] then
        picked[b] := bank[b].held[hit_index[b]].bucket;
        pick_pending[b] := bank[b].held[hit_index[b]].pending;
        if bank[b].operation.pop then
          assert isundefined(bank[b].held[hit_index[b]].undo) "pop picked a bucket with a provisional pop";
        else
          assert isundefined(bank[b].held[hit_index[b]].undo) "ingest picked a bucket with a provisional pop";
        end;
        if FILL_BYPASS & pick_pending[b] & fill.valid
           & (!FILL_AGE | bank[b].held[hit_index[b]].age = 4) then
          picked[b].head := fill.next;
          pick_pending[b] := false;
          bypassed[b] := true;
        end;
      else
        picked[b] := bank[b].word[bank[b].operation.class];
      end;
    end;

    -- The command in C owns the port, then the write-through of the last
    -- pick, then a read-modify-write.
    if THROUGH_AT_PICK then
      through_now[b] := op_live[b] & !bank[b].command.valid;
    else
      through_now[b] := bank[b].through.valid & !bank[b].command.valid;
    end;
    rmw_write[b] := bank[b].rmw_valid & !bank[b].command.valid & !through_now[b];
    rmw_start[b] := rmw_found[b] & !bank[b].rmw_valid & !bank[b].command.valid & !through_now[b];
  end;

  -- ===========================================================================
  -- Link port and forwarding
  -- ===========================================================================

  read_valid := l_pop.valid;
  need_read := false;
  need_write := false;
  link_free := 0;
  for i: buffer_t do
    if !buffer[i].valid then
      link_free := link_free + 1;
    else
      if !buffer[i].known & !buffer[i].reading & !need_read then
        need_read := true;
        read_entry := i;
      end;
      if buffer[i].known & !need_write then
        need_write := true;
        write_entry := i;
      end;
    end;
  end;
  -- Pop read first, then a write, then a fill. A fill that has lost the idle
  -- port to writes three times goes ahead of the next write, so a steady run
  -- of writes cannot hold an old tail's entry.
  issue_fill := !read_valid & need_read & (fill_lost = 3 | !need_write);
  issue_write := !read_valid & need_write & !issue_fill;

  -- pop read latched last edge, with pending writes forwarded
  undefine forwarded;
  if latched.valid then
    forwarded := link_read;
    for i: buffer_t do
      if LINK_FORWARD & buffer[i].valid & buffer[i].flow = latched.flow then
        if isundefined(buffer[i].next) then
          undefine forwarded.next;
        else
          forwarded.next := buffer[i].next;
        end;
        if buffer[i].known then
          if isundefined(buffer[i].handle) then
            undefine forwarded.handle;
          else
            forwarded.handle := buffer[i].handle;
          end;
        end;
      end;
    end;
  end;

  -- ===========================================================================
  -- Select table
  -- ===========================================================================

  set_valid := issue[4].valid & issue[4].set;
  if set_valid then
    set_class := issue[4].class;
    set_slot := issue[4].slot;
  end;

  for e: entry_t do
    spent[e] := false;
    undefine word_next[e];
    if table[e].valid then
      word_next[e] := table[e].word;
      if clear_valid & flight[4].entry = e then
        word_next[e][clear_slot] := false;
      end;
      if set_valid & set_class = table[e].class then
        word_next[e][set_slot] := true;
      end;
      spent[e] := true;
      for s: slot_t do
        if word_next[e][s] then spent[e] := false; end;
      end;
    end;
  end;

  -- inversion hold-back
  inverted := false;
  for e: entry_t do
    below[e] := outside_valid & (table[e].valid | table[e].loading) & table[e].class < outside_class;
    if table[e].valid & !table[e].retiring & below[e] then
      inverted := true;
    end;
  end;
  block := inversion_age = INVERSION_LIMIT;

  -- candidate of the current group
  best_valid := false;
  for c: class_t do
    if current_due[c] & !fetched[c] then
      best_valid := true;
      best_class := c;
    end;
  end;

  have_free := false;
  worst_valid := false;
  any_retiring := false;
  any_loading := false;
  evicting := false;
  for e: entry_t do
    if !table[e].valid & !table[e].loading & !have_free then
      have_free := true;
      free_index := e;
    end;
    if table[e].valid & !table[e].retiring then
      if !worst_valid then
        worst_valid := true;
        worst_index := e;
      elsif table[e].class < table[worst_index].class then
        worst_index := e;
      end;
    end;
    if table[e].retiring then any_retiring := true; end;
    if table[e].loading then any_loading := true; end;
    if table[e].valid & table[e].retiring & !spent[e] then evicting := true; end;
  end;
  replace := best_valid & !have_free & worst_valid & !any_retiring & !any_loading
             & best_class > table[worst_index].class;
  fetch := best_valid & have_free & !evicting;

  -- one write-back a cycle, lowest entry first, and a set to the same macro
  -- takes the port
  hold_next := false;
  back_valid := false;
  for i: 0..TABLE_ENTRIES-1 do
    if table[TABLE_ENTRIES-1-i].valid & (table[TABLE_ENTRIES-1-i].retiring | spent[TABLE_ENTRIES-1-i])
       & !busy[TABLE_ENTRIES-1-i] then
      if set_valid & macro_of(set_class) = macro_of(table[TABLE_ENTRIES-1-i].class) then
        hold_next := true;
      else
        back_valid := true;
        back_index := TABLE_ENTRIES-1-i;
      end;
    end;
  end;

  -- word of an entry that is loading, with the sets of the read cycle and
  -- this cycle merged
  undefine fetch_word;
  for e: entry_t do
    if table[e].loading then
      fetch_word := fetch_data;
      if forward.valid & forward.class = fetch_class then
        fetch_word[forward.slot] := true;
      end;
      if set_valid & set_class = fetch_class then
        fetch_word[set_slot] := true;
      end;
    end;
  end;

  -- ===========================================================================
  -- Register updates
  -- ===========================================================================

  -- Response from W and P7
  answered := west.valid;
  if answered then
    assert p7.valid & p7.live "confirmed pop with no live link word at the response";
    assert p7.slot = west.slot & p7.class = west.class "response from another bucket than the one confirmed";
    assert where[p7.flow] = POPPING "response for a flow not being popped";
    assert !isundefined(p7.handle) "response with a handle from an older ingest";
    rsp_class := west.class;
    rsp_slot := west.slot;
    where[p7.flow] := IDLE;
    -- A read of the word of a flow that has left is reported until an
    -- ingest writes it again.
    undefine link_memory[p7.flow];
    forget(p7.flow);
  elsif p7.valid then
    assert !p7.live "picked pop neither answered nor undone";
  end;

  -- Calendar banks
  for f: flow_t do
    restored[f] := false;
  end;
  fill_taken := false;
  undefine p5_pop_next;
  p5_pop_next.valid := false;
  undefine p5_ingest_next;
  p5_ingest_next.valid := false;

  for b: slot_t do
    modify := false;
    keep := false;
    undefine changed;
    if op_live[b] then
      changed := picked[b];
      if bank[b].operation.pop then
        assert picked[b].count > 0 "pop of an empty bucket";
        assert !pick_pending[b] "pop of a bucket whose head is pending";
        modify := true;
        changed.count := picked[b].count - 1;
        keep := picked[b].count != 1;
        undefine changed.head;
        if picked[b].count = 1 then
          undefine changed.tail;
        end;

        assert !p5_pop_next.valid "two pops picked in one cycle";
        p5_pop_next.valid := true;
        p5_pop_next.emptied := picked[b].count = 1;
        p5_pop_next.chain := picked[b].count != 1;
        p5_pop_next.flow := picked[b].head;
        p5_pop_next.live := true;
        p5_pop_next.slot := b;
        p5_pop_next.class := bank[b].operation.class;

        -- reference pop
        popped_class := bank[b].operation.class;
        length := reference[popped_class][b].length;
        assert length > 0 "pop of an empty reference bucket";
        assert picked[b].head = reference[popped_class][b].item[0] "pop took a flow out of bucket order";
        assert where[picked[b].head] = LISTED "popped flow not listed";
        where[picked[b].head] := POPPING;
        for i: index_t do
          if i + 1 < length then
            reference[popped_class][b].item[i] := reference[popped_class][b].item[i + 1];
          end;
        end;
        reference[popped_class][b].length := length - 1;
        undefine reference[popped_class][b].item[length - 1];
      else
        assert !p5_ingest_next.valid "two ingests picked in one cycle";
        p5_ingest_next.valid := true;
        p5_ingest_next.set := picked[b].count = 0;
        p5_ingest_next.full := picked[b].count = BUCKET_LIMIT;
        p5_ingest_next.flow := bank[b].operation.flow;
        p5_ingest_next.tail_valid := picked[b].count != 0 & picked[b].count != BUCKET_LIMIT;
        if p5_ingest_next.tail_valid then
          p5_ingest_next.tail := picked[b].tail;
        end;

        if picked[b].count = BUCKET_LIMIT then
          assert reference[bank[b].operation.class][b].length = BUCKET_LIMIT "full check differs from the reference";
        else
          modify := true;
          keep := pick_pending[b];
          changed.count := picked[b].count + 1;
          changed.tail := bank[b].operation.flow;
          if picked[b].count = 0 then
            changed.head := bank[b].operation.flow;
          end;

          -- reference append
          assert reference[bank[b].operation.class][b].length = picked[b].count "ingest count differs from the reference";
          reference[bank[b].operation.class][b].item[picked[b].count] := bank[b].operation.flow;
          reference[bank[b].operation.class][b].length := picked[b].count + 1;
          where[bank[b].operation.flow] := LISTED;
        end;
      end;
    end;
    if bypassed[b] then
      fill_taken := true;
    end;

    hold_new := modify & !any_hit[b];
    free_found := false;
    for k: held_t do
      if !bank[b].held[k].valid & !free_found then
        free_found := true;
        hold_index := k;
      end;
    end;
    if hold_new then
      assert free_found "changed bucket with no free held bucket";
    end;

    -- word as read for this pick, before this cycle's write
    read_word := bank[b].word;

    -- write-through or read-modify-write
    if through_now[b] then
      if THROUGH_AT_PICK then
        if modify then
          store(bank[b].word[bank[b].operation.class], changed);
        end;
      elsif THROUGH_BYPASS then
        bank[b].word[bank[b].through.class] := bank[b].through.word[bank[b].through.class];
      else
        bank[b].word := bank[b].through.word;
      end;
    elsif rmw_write[b] then
      assert bank[b].held[bank[b].rmw_index].valid "read-modify-write of a free held bucket";
      store(bank[b].word[bank[b].held[bank[b].rmw_index].class], bank[b].held[bank[b].rmw_index].bucket);
    end;

    -- held buckets
    for k: held_t do
      taken := (hit[b][k] & modify) | (hold_new & hold_index = k);
      writing := (through_now[b] & !THROUGH_AT_PICK & bank[b].through.index = k)
                 | (rmw_write[b] & bank[b].rmw_index = k);
      if taken then
        if hold_new & hold_index = k then
          undefine bank[b].held[k];
          bank[b].held[k].valid := true;
          bank[b].held[k].class := bank[b].operation.class;
        end;
        bank[b].held[k].bucket := changed;
        bank[b].held[k].pending := keep;
        bank[b].held[k].written := THROUGH_AT_PICK & through_now[b];
        if bank[b].operation.pop then
          bank[b].held[k].age := 0;
          bank[b].held[k].undo := picked[b].head;
        end;
        if bank[b].held[k].written & !keep & isundefined(bank[b].held[k].undo) then
          bank[b].held[k].valid := false;
        end;
      elsif bank[b].held[k].valid then
        touched := false;
        if UNDO & bank_squash & !isundefined(bank[b].held[k].undo) then
          -- undo of a provisional pop
          touched := true;
          undo_flow := bank[b].held[k].undo;
          undo_class := bank[b].held[k].class;
          if bank[b].held[k].bucket.count = 0 then
            bank[b].held[k].bucket.tail := undo_flow;
          end;
          bank[b].held[k].bucket.count := bank[b].held[k].bucket.count + 1;
          bank[b].held[k].bucket.head := undo_flow;
          bank[b].held[k].pending := false;
          undefine bank[b].held[k].age;
          undefine bank[b].held[k].undo;

          -- reference undo
          assert where[undo_flow] = POPPING "undo of a flow not being popped";
          length := reference[undo_class][b].length;
          for i: index_t do
            place := BUCKET_LIMIT - 1 - i;
            if place >= 1 & place <= length then
              reference[undo_class][b].item[place] := reference[undo_class][b].item[place - 1];
            end;
          end;
          reference[undo_class][b].item[0] := undo_flow;
          reference[undo_class][b].length := length + 1;
          where[undo_flow] := LISTED;
          restored[undo_flow] := true;
        else
          filled := fill.valid & bank[b].held[k].pending & (!FILL_AGE | bank[b].held[k].age = 4);
          if filled then
            touched := true;
            fill_taken := true;
            bank[b].held[k].bucket.head := fill.next;
            bank[b].held[k].pending := false;
          end;
          if !isundefined(bank[b].held[k].age) then
            age := bank[b].held[k].age;
            if age >= 2 then
              undefine bank[b].held[k].undo;
            end;
            if bank[b].held[k].pending then
              assert age < 4 "pending head not filled at age 4";
              bank[b].held[k].age := age + 1;
            elsif age < 2 then
              bank[b].held[k].age := age + 1;
            else
              undefine bank[b].held[k].age;
            end;
          end;
        end;
        if touched then
          bank[b].held[k].written := false;
        elsif writing then
          bank[b].held[k].written := true;
        end;
        -- A pop's bucket stays held until the pop is final.
        if bank[b].held[k].written & !bank[b].held[k].pending & isundefined(bank[b].held[k].undo) then
          bank[b].held[k].valid := false;
        end;
      end;
      if !bank[b].held[k].valid then
        undefine bank[b].held[k];
        bank[b].held[k].valid := false;
      end;
    end;

    -- write-through of this pick in the next cycle
    undefine bank[b].through;
    bank[b].through.valid := modify & !THROUGH_AT_PICK;
    if bank[b].through.valid then
      if hold_new then
        bank[b].through.index := hold_index;
      else
        bank[b].through.index := hit_index[b];
      end;
      bank[b].through.class := bank[b].operation.class;
      if !THROUGH_BYPASS then
        bank[b].through.word := read_word;
      end;
      store(bank[b].through.word[bank[b].operation.class], changed);
    end;

    -- read-modify-write
    bank[b].rmw_valid := rmw_start[b];
    if rmw_start[b] then
      bank[b].rmw_index := rmw_candidate[b];
    else
      undefine bank[b].rmw_index;
    end;

    -- full flag, copied into the centre one edge later
    full_copy[b] := bank[b].full;
    bank[b].full := full_next[b];

    -- operation and command registers
    bank[b].operation := bank[b].command;
    undefine bank[b].command;
    bank[b].command.valid := false;
    if flight[0].valid & flight[0].slot = b then
      bank[b].command.valid := true;
      bank[b].command.pop := true;
      bank[b].command.class := flight[0].class;
    end;
    if issue[0].valid & issue[0].slot = b then
      assert !bank[b].command.valid "pop and ingest sent to one bank in one cycle";
      bank[b].command.valid := true;
      bank[b].command.pop := false;
      bank[b].command.class := issue[0].class;
      bank[b].command.flow := issue[0].flow;
    end;
  end;

  if fill.valid & fill.live then
    assert fill_taken "head fill of a live pop lost";
  end;

  bank_squash := squash;
  squash := squash_now;

  -- Link macro and write buffer
  old_buffer := buffer;
  new_valid := l_write.new_valid;
  tail_valid := l_write.tail_valid;
  new_found := false;
  tail_found := false;
  for i: buffer_t do
    new_match[i] := new_valid & old_buffer[i].valid & old_buffer[i].flow = l_write.flow;
    tail_match[i] := tail_valid & old_buffer[i].valid & old_buffer[i].flow = l_write.tail;
    if new_match[i] then new_found := true; end;
    if tail_match[i] then tail_found := true; end;
  end;

  -- A new word meeting an idle port goes straight to the macro and takes no
  -- entry, unless an entry holds its word.
  write_new := !read_valid & !need_write & !need_read & new_valid & !new_found;

  undefine next_read;
  if read_valid then
    next_read := link_memory[l_pop.flow];
  elsif issue_fill then
    next_read := link_memory[old_buffer[read_entry].flow];
  elsif issue_write & (where[old_buffer[write_entry].flow] = IDLE | where[old_buffer[write_entry].flow] = ARRIVING) then
    undefine link_memory[old_buffer[write_entry].flow];
  elsif issue_write then
    if isundefined(old_buffer[write_entry].next) then
      undefine link_memory[old_buffer[write_entry].flow].next;
    else
      link_memory[old_buffer[write_entry].flow].next := old_buffer[write_entry].next;
    end;
    if isundefined(old_buffer[write_entry].handle) then
      undefine link_memory[old_buffer[write_entry].flow].handle;
    else
      link_memory[old_buffer[write_entry].flow].handle := old_buffer[write_entry].handle;
    end;
  elsif write_new then
    undefine link_memory[l_write.flow].next;
    link_memory[l_write.flow].handle := true;
  end;

  -- allocation
  for i: buffer_t do
    new_alloc[i] := false;
    tail_alloc[i] := false;
    if !old_buffer[i].valid then
      if new_valid & !new_found & !write_new then
        new_alloc[i] := true;
        new_found := true;
      elsif tail_valid & !tail_found then
        tail_alloc[i] := true;
        tail_found := true;
      end;
    end;
  end;
  if new_valid & !write_new then assert new_found "link write buffer overflow"; end;
  if tail_valid then assert tail_found "link write buffer overflow"; end;

  for i: buffer_t do
    written := issue_write & write_entry = i;
    buffer[i].valid := (old_buffer[i].valid & !written) | new_match[i] | tail_match[i] | new_alloc[i] | tail_alloc[i];
    if new_match[i] | new_alloc[i] then
      buffer[i].known := true;
    elsif tail_alloc[i] then
      buffer[i].known := false;
    elsif fill_pending & fill_entry = i then
      buffer[i].known := true;
    end;
    if new_alloc[i] | tail_alloc[i] then
      buffer[i].reading := false;
    elsif issue_fill & read_entry = i then
      buffer[i].reading := true;
    elsif fill_pending & fill_entry = i then
      buffer[i].reading := false;
    end;
    if new_match[i] | new_alloc[i] then
      buffer[i].flow := l_write.flow;
      undefine buffer[i].next;
      buffer[i].handle := true;
    elsif tail_match[i] | tail_alloc[i] then
      buffer[i].flow := l_write.tail;
      buffer[i].next := l_write.flow;
      if tail_alloc[i] then
        undefine buffer[i].handle;
      end;
    end;
    if fill_pending & fill_entry = i & !old_buffer[i].known & !new_match[i] then
      if isundefined(link_read.handle) then
        undefine buffer[i].handle;
      else
        buffer[i].handle := link_read.handle;
      end;
    end;
    if !buffer[i].valid then
      undefine buffer[i];
      buffer[i].valid := false;
    end;
  end;

  if !(read_valid & (need_read | need_write)) then
    blocked := 0;
  elsif blocked != 3 then
    blocked := blocked + 1;
  end;
  starved_copy := starved;
  starved := blocked = 3;
  free_copy := free_count;
  free_count := link_free;
  fill_pending := issue_fill;
  if issue_fill then
    fill_lost := 0;
  elsif issue_write & need_read then
    fill_lost := fill_lost + 1;
  end;
  if issue_fill then
    fill_entry := read_entry;
  else
    undefine fill_entry;
  end;
  link_read := next_read;

  -- Fill register from P7
  undefine fill;
  fill.valid := p7.valid & p7.chain;
  if fill.valid then
    fill.live := p7.live;
    fill.next := p7.next;
  end;

  -- P7, latched read, L and P5
  undefine p7;
  p7.valid := latched.valid;
  if latched.valid then
    p7.chain := latched.chain;
    p7.flow := latched.flow;
    p7.live := latched.live;
    p7.slot := latched.slot;
    p7.class := latched.class;
    if !isundefined(forwarded.handle) then
      p7.handle := forwarded.handle;
    end;
    if latched.chain then
      p7.next := forwarded.next;
    end;
  end;

  latched := l_pop;
  undefine l_pop;
  l_pop := p5_pop;
  undefine l_pop.emptied;

  undefine l_write;
  l_write.new_valid := p5_ingest.valid & !p5_ingest.full;
  if l_write.new_valid then
    l_write.flow := p5_ingest.flow;
  end;
  l_write.tail_valid := p5_ingest.valid & p5_ingest.tail_valid;
  if l_write.tail_valid then
    l_write.tail := p5_ingest.tail;
  end;

  -- squashed pops leave the link channel marked as undone
  for f: flow_t do
    if restored[f] then
      cleared := 0;
      if l_pop.valid & l_pop.live & l_pop.flow = f then
        l_pop.live := false;
        cleared := cleared + 1;
      end;
      if latched.valid & latched.live & latched.flow = f then
        latched.live := false;
        cleared := cleared + 1;
      end;
      if p7.valid & p7.live & p7.flow = f then
        p7.live := false;
        cleared := cleared + 1;
      end;
      assert cleared = 1 "undo of a pop not in the link channel";
    end;
  end;

  -- Centre pop stages
  if confirm_now & !flight[4].emptied then
    for i: 0..3 do
      if flight[i].valid & flight[i].live & flight[i].skipped[flight[4].slot][flight[4].class] then
        flight[i].passed := true;
      end;
    end;
  end;

  west := confirm;
  undefine confirm;
  confirm.valid := confirm_now;
  if confirm_now then
    confirm.slot := flight[4].slot;
    confirm.class := flight[4].class;
  end;

  old_flight := flight;
  for i: 1..4 do
    flight[i] := old_flight[i - 1];
    if flight[i].valid & squash_now then
      flight[i].live := false;
    end;
    if flight[i].valid & !flight[i].live then
      undefine flight[i].skipped;
      undefine flight[i].passed;
    end;
  end;
  if flight[4].valid then
    undefine flight[4].skipped;
    if flight[4].live then
      flight[4].emptied := p5_pop.emptied;
    end;
  end;
  undefine flight[0];
  flight[0].valid := found;
  if found then
    flight[0].live := true;
    flight[0].entry := find_entry;
    flight[0].slot := find_slot;
    flight[0].class := find_class;
    flight[0].skipped := skipped;
    flight[0].passed := false;
  end;

  -- Select table
  old_table := table;
  for c: class_t do
    current_due[c] := false;
    for s: slot_t do
      if current_word[c][s] then current_due[c] := true; end;
    end;
    if clear_valid & clear_class = c then
      current_word[c][clear_slot] := false;
    end;
    if set_valid & set_class = c then
      current_word[c][set_slot] := true;
    end;
  end;

  -- bitmap read ahead of this cycle's writes
  if fetch then
    fetch_class := best_class;
    fetch_data := bitmap[best_class];
  else
    undefine fetch_class;
    undefine fetch_data;
  end;
  if set_valid then
    bitmap[set_class][set_slot] := true;
  end;
  if back_valid then
    bitmap[old_table[back_index].class] := word_next[back_index];
  end;

  for e: entry_t do
    if back_valid & back_index = e then
      undefine table[e];
      table[e].valid := false;
      table[e].loading := false;
      table[e].retiring := false;
    elsif fetch & free_index = e then
      table[e].loading := true;
      table[e].class := best_class;
    elsif old_table[e].loading then
      table[e].loading := false;
      table[e].valid := true;
      table[e].word := fetch_word;
    elsif old_table[e].valid then
      table[e].word := word_next[e];
      if spent[e] | (replace & worst_index = e) then
        table[e].retiring := true;
      end;
    end;
    table[e].held_back := block & below[e];
  end;

  for e: entry_t do
    for f: entry_t do
      beats[e][f] := (old_table[e].valid | old_table[e].loading) & (old_table[f].valid | old_table[f].loading)
                     & old_table[e].class > old_table[f].class;
    end;
  end;

  if !inverted then
    inversion_age := 0;
  elsif !block then
    inversion_age := inversion_age + 1;
  end;

  for c: class_t do
    if release_valid & release_class = c then
      fetched[c] := false;
    end;
    if fetch & best_class = c then
      fetched[c] := true;
    end;
  end;
  release_valid := back_valid;
  if back_valid then
    release_class := old_table[back_index].class;
  else
    undefine release_class;
  end;

  undefine forward;
  forward.valid := set_valid;
  if set_valid then
    forward.class := set_class;
    forward.slot := set_slot;
  end;
  bitmap_hold := hold_next;
  outside_valid := best_valid;
  if best_valid then
    outside_class := best_class;
  else
    undefine outside_class;
  end;

  -- Centre ingest stages
  if issue[4].valid & issue[4].full then
    -- full-bucket reject leaves through the reject queue
    where[issue[4].flow] := IDLE;
    forget(issue[4].flow);
  end;
  issue[4] := issue[3];
  if issue[4].valid then
    issue[4].set := p5_ingest.set;
    issue[4].full := p5_ingest.full;
  end;
  for i: 1..3 do
    issue[4 - i] := issue[3 - i];
  end;
  p5_pop := p5_pop_next;
  p5_ingest := p5_ingest_next;

  undefine issue[0];
  issue[0].valid := granted;
  if granted then
    issue[0].flow := head.flow;
    issue[0].class := head.class;
    issue[0].slot := head.slot;
  end;

  -- Alternation: the find leaves a bank alone for a cycle after a pop took it
  -- from a waiting ingest.
  for b: slot_t do
    ingest_waiting[b] := head_valid & !granted & head.slot = b;
  end;

  if granted & skid_count > 0 then
    for i: skid_t do
      if i + 1 < skid_count then
        skid[i] := skid[i + 1];
      end;
    end;
    skid_count := skid_count - 1;
    undefine skid[skid_count];
  end;
  if x.valid & !(granted & head_from_x) then
    assert skid_count < FLOW_COUNT "skid buffer overflow";
    skid[skid_count] := x;
    skid_count := skid_count + 1;
  end;
  x := e1;
  undefine e1;
  e1.valid := false;

  -- Request queue
  queued := request_count - (confirm_now ? 1 : 0);
  q_valid := p1_valid;
  p1_valid := request;

  -- ===========================================================================
  -- Visibility and progress
  -- ===========================================================================

  if watching & watch_age < VISIBILITY then
    watch_age := watch_age + 1;
  end;
  if answered & watching & watch_age >= VISIBILITY
     & ranks_above(watch_class, watch_slot, rsp_class, rsp_slot) then
    -- The watched flow heads its bucket in the testbench's reference when no
    -- earlier flow of that bucket is still between its pick and response. A
    -- flow still on its way to its bank counts while its bucket is empty.
    in_bucket := where[watch] = POPPING;
    if where[watch] = LISTED then
      in_bucket := reference[watch_class][watch_slot].item[0] = watch
                   & !bucket_in_pipe(watch_class, watch_slot);
    elsif where[watch] = ARRIVING then
      in_bucket := reference[watch_class][watch_slot].length = 0
                   & !bucket_in_pipe(watch_class, watch_slot);
    end;
    assert !in_bucket "response from a lower bucket after the visibility bound";
  end;

  if confirm_now then
    stalled := 0;
  elsif queued + (q_valid ? 1 : 0) + (p1_valid ? 1 : 0) > 0 & exists f: flow_t do where[f] = LISTED end then
    assert stalled + 1 < PROGRESS_LIMIT "no pop bound while a request waits beside a listed flow";
    stalled := stalled + 1;
  else
    stalled := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state, after the sweep and the first reload
-- -----------------------------------------------------------------------------

startstate
begin
  p1_valid := false;
  q_valid := false;
  queued := 0;

  undefine flight;
  for i: stage_t do flight[i].valid := false; end;
  undefine confirm; confirm.valid := false;
  undefine west;    west.valid := false;
  squash := false;
  for b: slot_t do
    ingest_waiting[b] := false;
    full_copy[b] := false;
  end;
  starved_copy := false;
  free_copy := LINK_ENTRIES;

  undefine e1;    e1.valid := false;
  undefine x;     x.valid := false;
  undefine skid;
  skid_count := 0;
  undefine issue;
  for i: stage_t do issue[i].valid := false; end;

  undefine bank;
  for b: slot_t do
    for c: class_t do
      bank[b].word[c].count := 0;
    end;
    bank[b].command.valid := false;
    bank[b].operation.valid := false;
    for k: held_t do
      bank[b].held[k].valid := false;
    end;
    bank[b].through.valid := false;
    bank[b].rmw_valid := false;
    bank[b].full := false;
  end;
  bank_squash := false;
  undefine p5_pop;    p5_pop.valid := false;
  undefine p5_ingest; p5_ingest.valid := false;
  undefine fill;      fill.valid := false;

  undefine l_pop;   l_pop.valid := false;
  undefine l_write; l_write.new_valid := false; l_write.tail_valid := false;
  undefine latched; latched.valid := false;
  undefine p7;      p7.valid := false;
  undefine link_memory;
  undefine link_read;
  undefine buffer;
  for i: buffer_t do buffer[i].valid := false; end;
  fill_pending := false;
  undefine fill_entry;
  fill_lost := 0;
  blocked := 0;
  starved := false;
  free_count := LINK_ENTRIES;

  undefine table;
  for e: entry_t do
    table[e].valid := false;
    table[e].loading := false;
    table[e].retiring := false;
    table[e].held_back := false;
    for f: entry_t do beats[e][f] := false; end;
  end;
  for c: class_t do
    current_due[c] := false;
    fetched[c] := false;
    for s: slot_t do
      bitmap[c][s] := false;
      current_word[c][s] := false;
    end;
  end;
  undefine fetch_class;
  undefine fetch_data;
  undefine forward;
  forward.valid := false;
  release_valid := false;
  undefine release_class;
  bitmap_hold := false;
  outside_valid := false;
  undefine outside_class;
  inversion_age := 0;

  undefine reference;
  for c: class_t do
    for s: slot_t do
      reference[c][s].length := 0;
    end;
  end;
  for f: flow_t do
    where[f] := IDLE;
  end;
  watching := false;
  undefine watch;
  undefine watch_class;
  undefine watch_slot;
  watch_age := 0;
  stalled := 0;
end;

-- -----------------------------------------------------------------------------
-- Environment: one rule firing is one core clock edge
-- -----------------------------------------------------------------------------

ruleset request: boolean do
  rule "edge"
    !request | outstanding() < REQUEST_LIMIT
  ==>
  begin
    edge(request, false);
  end;
end;

ruleset request: boolean; flow: flow_t; class: class_t; slot: slot_t; watched: boolean do
  rule "edge with ingest"
    where[flow] = IDLE & (!request | outstanding() < REQUEST_LIMIT) & (!watched | WATCHING & !watching)
  ==>
  begin
    edge(request, true);
    e1.valid := true;
    e1.flow := flow;
    e1.class := class;
    e1.slot := slot;
    where[flow] := ARRIVING;
    if watched then
      watching := true;
      watch := flow;
      watch_class := class;
      watch_slot := slot;
      watch_age := 0;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "bucket count matches the reference"
  forall s: slot_t do forall c: class_t do
    bucket_count(s, c) = reference[c][s].length
  end end;

invariant "tail matches the reference"
  forall s: slot_t do forall c: class_t do
    reference[c][s].length > 0 ->
      bucket_tail(s, c) = reference[c][s].item[reference[c][s].length - 1]
  end end;

invariant "head matches the reference"
  forall s: slot_t do forall c: class_t do
    (reference[c][s].length > 0 & !head_pending(s, c)) ->
      bucket_head(s, c) = reference[c][s].item[0]
  end end;

invariant "listed flows are in exactly one reference bucket"
  forall f: flow_t do
    (where[f] = LISTED) =
      exists c: class_t do exists s: slot_t do exists i: index_t do
        i < reference[c][s].length & reference[c][s].item[i] = f
      end end end
  end;

invariant "popped flows are in exactly one live pop stage"
  forall f: flow_t do
    (where[f] = POPPING -> copies(f) = 1) & (where[f] != POPPING -> copies(f) = 0)
  end;

invariant "one write buffer entry per link word"
  forall i: buffer_t do forall j: buffer_t do
    (i != j & buffer[i].valid & buffer[j].valid) -> buffer[i].flow != buffer[j].flow
  end end;
