-- -----------------------------------------------------------------------------
-- bank_pipeline.m  Calendar bank pipeline of the RTL as built
-- -----------------------------------------------------------------------------

-- Traffic is confined to slots 0 to BANK_COUNT-1 of group 0, so slot s lies in
-- bank s at word 0 and every slot is due. The make target derives variants by
-- replacing the constants below.

const
  BANK_COUNT      : 2;
  CLASS_COUNT     : 2;
  FLOW_COUNT      : 3;
  BUCKET_LIMIT    : 2;
  REQUEST_LIMIT   : 2;
  HELD_BUCKETS    : 4;
  TABLE_ENTRIES   : 2;
  LINK_ENTRIES    : 4;
  SKID_ENTRIES    : 2;
  INVERSION_LIMIT : 8;
  VISIBILITY      : 32;
  PROGRESS_LIMIT  : 24;
  WATCHING        : false;

  -- Design features, each turned off by one hazard run
  FILL_BYPASS     : true;
  LINK_FORWARD    : true;
  LATE_COUNT      : true;
  POP_CANCEL      : true;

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
  need_t      : 0..4*LINK_ENTRIES;
  skid_t      : 0..SKID_ENTRIES-1;
  queue_t     : 0..SKID_ENTRIES;
  request_t   : 0..REQUEST_LIMIT;
  age_t       : 0..3;
  blocked_t   : 0..3;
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

  -- Calendar bank
  held_entry_t : record
    valid   : boolean;
    class   : class_t;
    bucket  : bucket_t;
    pending : boolean;
    age     : age_t;
  end;

  operation_t : record
    valid : boolean;
    pop   : boolean;
    class : class_t;
    flow  : flow_t;
  end;

  bank_t : record
    word           : array [class_t] of bucket_t;
    operation      : operation_t;
    held           : array [held_t] of held_entry_t;
    urgent         : boolean;
    rmw_valid      : boolean;
    rmw_index      : held_t;
    rmw_needed     : boolean;
    pop_waiting    : boolean;
    pop_cancel     : boolean;
    ingest_waiting : boolean;
  end;

  -- Pop stages
  issue_t : record
    valid : boolean;
    after : boolean;
    entry : entry_t;
    slot  : slot_t;
    class : class_t;
  end;

  bound_t : record
    valid   : boolean;
    slot    : slot_t;
    class   : class_t;
    empties : boolean;
    head    : flow_t;
  end;

  linked_t : record
    valid  : boolean;
    slot   : slot_t;
    class  : class_t;
    chain  : boolean;
    flow   : flow_t;
    next   : flow_t;
    handle : boolean;
  end;

  -- Ingest stages
  ingest_t : record
    valid  : boolean;
    flow   : flow_t;
    class  : class_t;
    slot   : slot_t;
    handle : boolean;
  end;

  picked_t : record
    valid  : boolean;
    flow   : flow_t;
    class  : class_t;
    slot   : slot_t;
    handle : boolean;
    count  : count_t;
    tail   : flow_t;
  end;

  appended_t : record
    accept : boolean;
    append : boolean;
    flow   : flow_t;
    tail   : flow_t;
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
  p1_valid    : boolean;
  queued      : request_t;

  -- Pop pipeline
  r           : issue_t;
  p4          : issue_t;
  p4_bank     : slot_t;
  p5          : bound_t;
  p6          : linked_t;
  p7          : linked_t;
  clear_entry : array [entry_t] of boolean;

  -- Ingest pipeline
  ing_ready   : boolean;
  e1          : ingest_t;
  skid        : array [skid_t] of ingest_t;
  skid_count  : queue_t;
  e4          : ingest_t;
  e5          : picked_t;
  e6          : appended_t;
  link_free_q : space_t;

  -- Calendar banks
  bank        : array [slot_t] of bank_t;

  -- Link macro
  link_memory  : array [flow_t] of link_word_t;
  link_read    : link_word_t;
  link_pending : flow_t;
  buffer       : array [buffer_t] of buffer_entry_t;
  fill_pending : boolean;
  fill_entry   : buffer_t;
  blocked      : blocked_t;
  starved      : boolean;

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
  where     : array [flow_t] of where_t;
  reference : array [class_t] of array [slot_t] of reference_t;
  watching  : boolean;
  watch     : flow_t;
  watch_class : class_t;
  watch_slot  : slot_t;
  watch_age : watch_t;
  stalled   : progress_t;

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

function outstanding(): 0..REQUEST_LIMIT+3;
var
  total : 0..REQUEST_LIMIT+3;
begin
  total := queued;
  if p1_valid then total := total + 1; end;
  if p5.valid then total := total + 1; end;
  if p6.valid then total := total + 1; end;
  if p7.valid then total := total + 1; end;
  return total;
end;

-- Slot s of class c ranks above slot t of class d
function ranks_above(c: class_t; s: slot_t; d: class_t; t: slot_t): boolean;
begin
  return c > d | (c = d & s < t);
end;

-- -----------------------------------------------------------------------------
-- One core clock edge
-- -----------------------------------------------------------------------------

procedure edge(request: boolean; offered: boolean);
var
  -- request queue
  request_count : 0..REQUEST_LIMIT+1;
  request_ready : boolean;
  in_flight     : 0..2;
  take          : boolean;

  -- ingest request
  head_valid  : boolean;
  need        : need_t;
  link_ok     : boolean;
  requested   : array [slot_t] of boolean;
  granted     : boolean;
  e5_accept   : boolean;

  -- bank signals
  pop_valid     : array [slot_t] of boolean;
  free_count    : array [slot_t] of free_t;
  hit           : array [slot_t] of array [held_t] of boolean;
  any_hit       : array [slot_t] of boolean;
  hit_index     : array [slot_t] of held_t;
  full          : array [slot_t] of boolean;
  rmw_found     : array [slot_t] of boolean;
  rmw_candidate : array [slot_t] of held_t;
  rmw_first     : array [slot_t] of boolean;
  ingest_ready  : array [slot_t] of boolean;
  rmw_start     : array [slot_t] of boolean;
  pop_hold      : array [slot_t] of boolean;
  picked        : array [slot_t] of bucket_t;
  pick_pending  : array [slot_t] of boolean;
  pick_last     : array [slot_t] of boolean;
  fill_valid    : boolean;
  fill_slot     : slot_t;
  fill_class    : class_t;
  fill_next     : flow_t;

  -- bank update
  op_live   : boolean;
  modify    : boolean;
  changed   : bucket_t;
  keep      : boolean;
  through   : boolean;
  hold_new  : boolean;
  hold_index : held_t;
  free_found : boolean;
  rmw_write : boolean;
  taken     : boolean;
  filled    : boolean;

  -- find
  usable     : array [entry_t] of boolean;
  base       : array [entry_t] of slot_bits_t;
  find_word  : array [entry_t] of slot_bits_t;
  find_any   : array [entry_t] of boolean;
  find_first : array [entry_t] of slot_t;
  find_best  : array [entry_t] of boolean;
  p5_held    : array [entry_t] of boolean;
  lower      : boolean;
  find_found : boolean;
  find_entry : entry_t;
  find_slot  : slot_t;
  find_class : class_t;
  find_held  : boolean;
  r_first    : boolean;
  p4_first   : boolean;
  bank_taken : boolean;
  entry_issue : boolean;
  issue      : boolean;
  p4_empties : boolean;
  found      : boolean;
  r_keep     : boolean;
  waiting_next : array [slot_t] of boolean;

  -- link
  read_valid  : boolean;
  need_read   : boolean;
  read_entry  : buffer_t;
  need_write  : boolean;
  write_entry : buffer_t;
  issue_fill  : boolean;
  issue_write : boolean;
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

  -- select
  set_valid    : boolean;
  set_class    : class_t;
  set_slot     : slot_t;
  clear_valid  : boolean;
  clear_class  : class_t;
  clear_slot   : slot_t;
  word_next    : array [entry_t] of slot_bits_t;
  spent        : array [entry_t] of boolean;
  busy         : array [entry_t] of boolean;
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

  -- response
  answered   : boolean;
  rsp_flow   : flow_t;
  rsp_class  : class_t;
  rsp_slot   : slot_t;
  in_bucket  : boolean;
  popped     : boolean;
begin
  -- ===========================================================================
  -- Combinational signals from the registers
  -- ===========================================================================

  -- Request queue
  request_count := queued;
  if p1_valid then request_count := request_count + 1; end;
  in_flight := 0;
  if r.valid then in_flight := in_flight + 1; end;
  if p4.valid then in_flight := in_flight + 1; end;
  request_ready := request_count > in_flight;
  take := p4.valid;
  if take then
    assert queued > 0 "pop bound with no request at the queue head";
  end;

  -- Pop issue to the banks
  for b: slot_t do
    pop_valid[b] := r.valid & r.slot = b;
  end;

  -- Head fill from P7
  fill_valid := p7.valid & p7.chain;
  if fill_valid then
    fill_slot := p7.slot;
    fill_class := p7.class;
    fill_next := p7.next;
  end;

  -- Ingest request from the skid head
  head_valid := skid_count > 0;
  e5_accept := e5.valid & e5.count < BUCKET_LIMIT;
  need := 2;
  if e4.valid then need := need + 2; end;
  if e5_accept then
    need := need + 1;
    if e5.count != 0 then need := need + 1; end;
  end;
  if e6.accept then
    need := need + 1;
    if e6.append then need := need + 1; end;
  end;
  link_ok := link_free_q >= need;
  for b: slot_t do
    requested[b] := head_valid & link_ok & !bitmap_hold & skid[0].slot = b;
  end;

  -- Bank state, pick and port
  for b: slot_t do
    free_count[b] := 0;
    any_hit[b] := false;
    rmw_found[b] := false;
    for k: held_t do
      hit[b][k] := false;
      if !bank[b].held[k].valid then
        free_count[b] := free_count[b] + 1;
      else
        if bank[b].operation.valid & bank[b].held[k].class = bank[b].operation.class then
          assert !any_hit[b] "two held buckets for one bucket";
          hit[b][k] := true;
          any_hit[b] := true;
          hit_index[b] := k;
        end;
        if !bank[b].held[k].pending & !rmw_found[b] then
          rmw_found[b] := true;
          rmw_candidate[b] := k;
        end;
      end;
    end;

    full[b] := free_count[b] <= 1 | (free_count[b] = 2 & bank[b].operation.valid & !any_hit[b]);
    rmw_first[b] := rmw_found[b] & free_count[b] <= 1 & !bank[b].rmw_valid & !bank[b].operation.valid;
    ingest_ready[b] := requested[b] & !(full[b] | rmw_first[b] | bank[b].rmw_valid | bank[b].pop_waiting);
    rmw_start[b] := rmw_found[b] & !bank[b].rmw_valid & !bank[b].operation.valid & !ingest_ready[b] & !pop_valid[b];
    pop_hold[b] := bank[b].urgent | (bank[b].rmw_valid & bank[b].rmw_needed) | (rmw_start[b] & rmw_first[b]);

    -- bucket of the operation, with the head fill bypassed into it
    undefine picked[b];
    pick_pending[b] := false;
    pick_last[b] := false;
    if bank[b].operation.valid then
      if any_hit[b] then
        picked[b] := bank[b].held[hit_index[b]].bucket;
        pick_pending[b] := bank[b].held[hit_index[b]].pending;
        if FILL_BYPASS & pick_pending[b] & bank[b].held[hit_index[b]].age = 2 & fill_valid
           & fill_slot = b & fill_class = bank[b].operation.class then
          picked[b].head := fill_next;
          pick_pending[b] := false;
        end;
      else
        picked[b] := bank[b].word[bank[b].operation.class];
      end;
      pick_last[b] := picked[b].count = 1;
    end;
  end;

  if e4.valid then
    assert bank[e4.slot].operation.valid & !bank[e4.slot].operation.pop
           & bank[e4.slot].operation.flow = e4.flow "granted ingest not at its bank";
  end;

  -- ===========================================================================
  -- Find
  -- ===========================================================================

  for e: entry_t do
    usable[e] := table[e].valid & !table[e].retiring & !table[e].held_back;
    busy[e] := (r.valid & r.entry = e) | (p4.valid & p4.entry = e);
  end;

  for e: entry_t do
    find_any[e] := false;
    for s: slot_t do
      base[e][s] := usable[e] & table[e].word[s] & !(clear_entry[e] & p5.slot = s);
      find_word[e][s] := base[e][s] & !(r.valid & r.entry = e & r.slot = s)
                         & !(p4.valid & p4.entry = e & p4.slot = s);
      if find_word[e][s] & !find_any[e] then
        find_any[e] := true;
        find_first[e] := s;
      end;
    end;
    p5_held[e] := false;
    if p5.valid & !p5.empties then
      if find_word[e][p5.slot] & table[e].class = p5.class then
        lower := false;
        for s: slot_t do
          if s < p5.slot & find_word[e][s] then lower := true; end;
        end;
        p5_held[e] := !lower;
      end;
    end;
  end;

  find_found := false;
  find_held := false;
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
      if p5_held[e] then find_held := true; end;
    end;
  end;
  if !find_found then
    find_slot := 0;
  end;

  -- buckets in flight that would still rank first
  r_first := false;
  if r.valid then
    r_first := base[r.entry][r.slot];
    for e: entry_t do
      if find_best[e] then
        if r.entry = e then
          for s: slot_t do
            if s <= r.slot & find_word[e][s] then r_first := false; end;
          end;
        elsif !beats[r.entry][e] then
          r_first := false;
        end;
      end;
    end;
  end;
  p4_first := false;
  if p4.valid then
    p4_first := base[p4.entry][p4.slot];
    for e: entry_t do
      if find_best[e] then
        if p4.entry = e then
          for s: slot_t do
            if s <= p4.slot & find_word[e][s] then p4_first := false; end;
          end;
        elsif !beats[p4.entry][e] then
          p4_first := false;
        end;
      end;
    end;
  end;

  -- issue
  bank_taken := r.valid & r.slot = find_slot & bank[find_slot].ingest_waiting;
  entry_issue := false;
  for e: entry_t do
    if find_best[e] & !pop_hold[find_first[e]] & (!full[find_first[e]] | p5_held[e]) then
      entry_issue := true;
    end;
  end;
  issue := request_ready & !starved & entry_issue & !bank_taken;

  -- late count of the pop at P4, or of the pop cancelled there
  p4_empties := false;
  if p4.valid | (r.valid & r.after) then
    assert bank[p4_bank].operation.valid & bank[p4_bank].operation.pop "late count without a pop at its bank";
    p4_empties := pick_last[p4_bank];
  end;
  found := issue & (!LATE_COUNT | !p4_first | p4_empties);
  r_keep := true;
  if r.valid then
    r_keep := !r.after | p4_empties;
  end;

  for b: slot_t do
    waiting_next[b] := request_ready & !starved & find_found & !bank_taken & find_slot = b
                       & (pop_hold[b] | (full[b] & !find_held));
  end;

  -- ===========================================================================
  -- Ingest grant
  -- ===========================================================================

  granted := false;
  if head_valid then
    granted := requested[skid[0].slot] & ingest_ready[skid[0].slot] & !pop_valid[skid[0].slot];
  end;

  -- ===========================================================================
  -- Select table
  -- ===========================================================================

  set_valid := e5_accept & e5.count = 0;
  if set_valid then
    set_class := e5.class;
    set_slot := e5.slot;
  end;
  clear_valid := p5.valid & p5.empties;
  if clear_valid then
    clear_class := p5.class;
    clear_slot := p5.slot;
  end;

  for e: entry_t do
    spent[e] := false;
    undefine word_next[e];
    if table[e].valid then
      word_next[e] := table[e].word;
      if clear_valid & clear_entry[e] then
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
  -- Link port and forwarding
  -- ===========================================================================

  read_valid := p5.valid;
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
  issue_fill := !read_valid & need_read;
  issue_write := !read_valid & !need_read & need_write;

  -- pop read of the previous cycle, with pending writes forwarded
  undefine forwarded;
  if p6.valid then
    forwarded := link_read;
    for i: buffer_t do
      if LINK_FORWARD & buffer[i].valid & buffer[i].flow = link_pending then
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
  -- Register updates
  -- ===========================================================================

  -- Response
  answered := p7.valid;
  if answered then
    rsp_flow := p7.flow;
    rsp_class := p7.class;
    rsp_slot := p7.slot;
    assert where[rsp_flow] = POPPING "response for a flow not being popped";
    assert !isundefined(p7.handle) "response with a handle from an older ingest";
    where[rsp_flow] := IDLE;
    -- A read of the word of a flow that has left is reported until an
    -- ingest writes it again.
    undefine link_memory[rsp_flow];
    if watching & watch = rsp_flow then
      watching := false;
      undefine watch;
      undefine watch_class;
      undefine watch_slot;
      watch_age := 0;
    end;
  end;

  -- Calendar banks
  popped := false;
  for b: slot_t do
    op_live := bank[b].operation.valid & !(POP_CANCEL & bank[b].operation.pop & bank[b].pop_cancel);
    modify := op_live;
    keep := pick_pending[b];
    undefine changed;
    if op_live then
      changed := picked[b];
      if bank[b].operation.pop then
        assert picked[b].count > 0 "pop of an empty bucket";
        assert !pick_pending[b] "pop of a bucket whose head is pending";
        changed.count := picked[b].count - 1;
        keep := picked[b].count != 1;
        if picked[b].count = 1 then
          undefine changed.head;
          undefine changed.tail;
        end;

        -- reference pop
        popped := true;
        assert reference[bank[b].operation.class][b].length > 0 "pop of an empty reference bucket";
        assert picked[b].head = reference[bank[b].operation.class][b].item[0] "pop took a flow out of bucket order";
        assert where[picked[b].head] = LISTED "popped flow not listed";
        where[picked[b].head] := POPPING;
        for i: index_t do
          if i + 1 < reference[bank[b].operation.class][b].length then
            reference[bank[b].operation.class][b].item[i] := reference[bank[b].operation.class][b].item[i + 1];
          end;
        end;
        reference[bank[b].operation.class][b].length := reference[bank[b].operation.class][b].length - 1;
        undefine reference[bank[b].operation.class][b].item[reference[bank[b].operation.class][b].length];
      elsif picked[b].count = BUCKET_LIMIT then
        modify := false;
        assert reference[bank[b].operation.class][b].length = BUCKET_LIMIT "full check differs from the reference";
      else
        changed.count := picked[b].count + 1;
        changed.tail := bank[b].operation.flow;
        if picked[b].count = 0 then
          changed.head := bank[b].operation.flow;
          keep := false;
        end;

        -- reference append
        assert reference[bank[b].operation.class][b].length = picked[b].count "ingest count differs from the reference";
        reference[bank[b].operation.class][b].item[picked[b].count] := bank[b].operation.flow;
        reference[bank[b].operation.class][b].length := picked[b].count + 1;
        where[bank[b].operation.flow] := LISTED;
      end;
    end;

    through := op_live & !ingest_ready[b] & !pop_valid[b];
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
    rmw_write := bank[b].rmw_valid & !ingest_ready[b] & !pop_valid[b];

    -- write-through or read-modify-write
    if through then
      bank[b].word[bank[b].operation.class] := changed;
    elsif rmw_write then
      assert bank[b].held[bank[b].rmw_index].valid "read-modify-write of a free held bucket";
      bank[b].word[bank[b].held[bank[b].rmw_index].class] := bank[b].held[bank[b].rmw_index].bucket;
    end;

    -- held buckets
    for k: held_t do
      taken := (hit[b][k] & modify) | (hold_new & hold_index = k);
      if taken then
        if hold_new & hold_index = k then
          bank[b].held[k].class := bank[b].operation.class;
          undefine bank[b].held[k].age;
        end;
        bank[b].held[k].bucket := changed;
        bank[b].held[k].pending := keep;
        if bank[b].operation.pop then
          bank[b].held[k].age := 0;
        elsif keep then
          bank[b].held[k].age := (bank[b].held[k].age + 1) % 4;
        end;
        bank[b].held[k].valid := keep | !through;
      elsif bank[b].held[k].valid then
        filled := fill_valid & bank[b].held[k].pending & bank[b].held[k].age = 2
                  & fill_slot = b & fill_class = bank[b].held[k].class;
        if filled then
          bank[b].held[k].pending := false;
          bank[b].held[k].bucket.head := fill_next;
        elsif bank[b].held[k].pending then
          bank[b].held[k].age := (bank[b].held[k].age + 1) % 4;
        end;
        if rmw_write & bank[b].rmw_index = k then
          bank[b].held[k].valid := false;
        end;
      end;
      if !bank[b].held[k].valid then
        undefine bank[b].held[k];
        bank[b].held[k].valid := false;
      end;
    end;

    -- turns, read-modify-write and the next operation
    bank[b].urgent := requested[b] & (pop_valid[b] | full[b]);
    if rmw_start[b] then
      bank[b].rmw_index := rmw_candidate[b];
      bank[b].rmw_needed := rmw_first[b];
    else
      undefine bank[b].rmw_index;
      undefine bank[b].rmw_needed;
    end;
    bank[b].rmw_valid := rmw_start[b];
    undefine bank[b].operation;
    bank[b].operation.valid := pop_valid[b] | ingest_ready[b];
    if pop_valid[b] then
      bank[b].operation.pop := true;
      bank[b].operation.class := r.class;
    elsif ingest_ready[b] then
      bank[b].operation.pop := false;
      bank[b].operation.class := skid[0].class;
      bank[b].operation.flow := skid[0].flow;
    end;
    bank[b].pop_waiting := waiting_next[b];
    bank[b].pop_cancel := r.valid & !r_keep & r.slot = b;
    bank[b].ingest_waiting := head_valid & !granted & skid[0].slot = b;
  end;

  -- Link macro and write buffer
  old_buffer := buffer;
  undefine next_read;
  if read_valid then
    next_read := link_memory[p5.head];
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
  end;

  new_valid := e5_accept;
  tail_valid := e5_accept & e5.count != 0;
  new_found := false;
  tail_found := false;
  for i: buffer_t do
    new_match[i] := new_valid & old_buffer[i].valid & old_buffer[i].flow = e5.flow;
    tail_match[i] := tail_valid & old_buffer[i].valid & old_buffer[i].flow = e5.tail;
    if new_match[i] then new_found := true; end;
    if tail_match[i] then tail_found := true; end;
  end;
  for i: buffer_t do
    new_alloc[i] := false;
    tail_alloc[i] := false;
    if !old_buffer[i].valid then
      if new_valid & !new_found then
        new_alloc[i] := true;
        new_found := true;
      elsif tail_valid & !tail_found then
        tail_alloc[i] := true;
        tail_found := true;
      end;
    end;
  end;
  if new_valid then assert new_found "link write buffer overflow"; end;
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
      buffer[i].flow := e5.flow;
      undefine buffer[i].next;
      buffer[i].handle := e5.handle;
    elsif tail_match[i] | tail_alloc[i] then
      buffer[i].flow := e5.tail;
      buffer[i].next := e5.flow;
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
  starved := blocked = 3;
  fill_pending := issue_fill;
  if issue_fill then
    fill_entry := read_entry;
  else
    undefine fill_entry;
  end;
  link_read := next_read;
  if read_valid then
    link_pending := p5.head;
  else
    undefine link_pending;
  end;

  -- Pop stages
  undefine p7;
  p7.valid := p6.valid;
  if p6.valid then
    p7.slot := p6.slot;
    p7.class := p6.class;
    p7.chain := p6.chain;
    p7.flow := p6.flow;
    if !isundefined(forwarded.handle) then
      p7.handle := forwarded.handle;
    end;
    if p6.chain then
      p7.next := forwarded.next;
    end;
  end;

  undefine p6;
  p6.valid := p5.valid;
  if p5.valid then
    p6.slot := p5.slot;
    p6.class := p5.class;
    p6.chain := !p5.empties;
    p6.flow := p5.head;
  end;

  undefine p5;
  p5.valid := p4.valid;
  if p4.valid then
    p5.slot := p4.slot;
    p5.class := p4.class;
    p5.empties := p4_empties;
    p5.head := picked[p4.slot].head;
  end;

  for e: entry_t do
    clear_entry[e] := p4.valid & p4_empties & p4.entry = e;
  end;

  if r.valid then
    p4_bank := r.slot;
  else
    undefine p4_bank;
  end;
  undefine p4;
  p4.valid := r.valid & r_keep;
  if p4.valid then
    p4.entry := r.entry;
    p4.slot := r.slot;
    p4.class := r.class;
  end;

  undefine r;
  r.valid := found;
  if found then
    r.after := r_first;
    r.entry := find_entry;
    r.slot := find_slot;
    r.class := find_class;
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

  -- Ingest stages
  undefine e6;
  e6.accept := e5_accept;
  if e5_accept then
    e6.append := e5.count != 0;
    e6.flow := e5.flow;
    if e5.count != 0 then
      e6.tail := e5.tail;
    end;
  end;
  if e5.valid & !e5_accept then
    -- full-bucket reject leaves through the reject queue
    where[e5.flow] := IDLE;
    if watching & watch = e5.flow then
      watching := false;
      undefine watch;
      undefine watch_class;
      undefine watch_slot;
      watch_age := 0;
    end;
  end;

  undefine e5;
  e5.valid := e4.valid;
  if e4.valid then
    e5.flow := e4.flow;
    e5.class := e4.class;
    e5.slot := e4.slot;
    e5.handle := e4.handle;
    e5.count := picked[e4.slot].count;
    if picked[e4.slot].count != 0 then
      e5.tail := picked[e4.slot].tail;
    end;
  end;

  undefine e4;
  e4.valid := granted;
  if granted then
    e4.flow := skid[0].flow;
    e4.class := skid[0].class;
    e4.slot := skid[0].slot;
    e4.handle := skid[0].handle;
  end;

  if offered & ing_ready then
    ing_ready := skid_count = 0 & !e1.valid;
  else
    ing_ready := skid_count + (e1.valid ? 1 : 0) <= 1;
  end;

  if granted then
    for i: skid_t do
      if i + 1 < skid_count then
        skid[i] := skid[i + 1];
      end;
    end;
    skid_count := skid_count - 1;
    undefine skid[skid_count];
  end;
  if e1.valid then
    assert skid_count < SKID_ENTRIES "skid buffer overflow";
    skid[skid_count] := e1;
    skid_count := skid_count + 1;
  end;
  undefine e1;
  e1.valid := false;
  link_free_q := link_free;

  -- Request queue
  if take then
    queued := queued - 1;
  end;
  if p1_valid then
    queued := queued + 1;
  end;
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
    -- earlier flow of that bucket is still between its pick and response.
    in_bucket := where[watch] = POPPING;
    if where[watch] = LISTED then
      in_bucket := reference[watch_class][watch_slot].item[0] = watch
                   & !(p5.valid & p5.class = watch_class & p5.slot = watch_slot)
                   & !(p6.valid & p6.class = watch_class & p6.slot = watch_slot)
                   & !(p7.valid & p7.class = watch_class & p7.slot = watch_slot);
    end;
    assert !in_bucket "response from a lower bucket after the visibility bound";
  end;

  if popped then
    stalled := 0;
  elsif queued + (p1_valid ? 1 : 0) > 0 & exists f: flow_t do where[f] = LISTED end then
    assert stalled + 1 < PROGRESS_LIMIT "no pop while a request waits beside a listed flow";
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
  queued := 0;
  undefine r;     r.valid := false;
  undefine p4;    p4.valid := false;
  undefine p4_bank;
  undefine p5;    p5.valid := false;
  undefine p6;    p6.valid := false;
  undefine p7;    p7.valid := false;
  for e: entry_t do clear_entry[e] := false; end;

  ing_ready := true;
  undefine e1;    e1.valid := false;
  undefine skid;
  skid_count := 0;
  undefine e4;    e4.valid := false;
  undefine e5;    e5.valid := false;
  undefine e6;    e6.accept := false;
  link_free_q := LINK_ENTRIES;

  undefine bank;
  for b: slot_t do
    for c: class_t do
      bank[b].word[c].count := 0;
    end;
    bank[b].operation.valid := false;
    for k: held_t do
      bank[b].held[k].valid := false;
    end;
    bank[b].urgent := false;
    bank[b].rmw_valid := false;
    bank[b].pop_waiting := false;
    bank[b].pop_cancel := false;
    bank[b].ingest_waiting := false;
  end;

  undefine link_memory;
  undefine link_read;
  undefine link_pending;
  undefine buffer;
  for i: buffer_t do buffer[i].valid := false; end;
  fill_pending := false;
  undefine fill_entry;
  blocked := 0;
  starved := false;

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
    where[flow] = IDLE & ing_ready & (!request | outstanding() < REQUEST_LIMIT) & (!watched | WATCHING & !watching)
  ==>
  begin
    edge(request, true);
    e1.valid := true;
    e1.flow := flow;
    e1.class := class;
    e1.slot := slot;
    e1.handle := true;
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

invariant "popped flows are in exactly one pop stage"
  forall f: flow_t do
    (where[f] = POPPING) =
      ((p5.valid & p5.head = f) | (p6.valid & p6.flow = f) | (p7.valid & p7.flow = f))
  end;

invariant "one write buffer entry per link word"
  forall i: buffer_t do forall j: buffer_t do
    (i != j & buffer[i].valid & buffer[j].valid) -> buffer[i].flow != buffer[j].flow
  end end;
