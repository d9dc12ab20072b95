-- -----------------------------------------------------------------------------
-- ring_handshake.m  Register crossing between ring node and core
-- -----------------------------------------------------------------------------

const
  GUARD_CYCLES : 4;
  HOLD_CYCLES  : 16;
  RATIO_MIN    : 3;
  RATIO_MAX    : 4;

type
  node_t    : enum { IDLE, BUSY, RELEASE, GUARD };
  frame_t   : enum { NONE, READ, WRITE };
  reset_t   : enum { RUNNING, ASSERTED };

  held_t : record
    valid   : boolean;
    aborted : boolean;
    fresh   : boolean;
  end;

var
  -- ring domain
  ring_reset : boolean;
  req        : boolean;
  write      : boolean;
  node       : node_t;
  guard      : 0..GUARD_CYCLES;
  held       : held_t;
  ack_sync   : array [0..1] of boolean;
  busy_sync  : array [0..1] of boolean;
  ack_late   : boolean;
  busy_late  : boolean;

  -- core domain
  core_reset : boolean;
  ack        : boolean;
  read_ok    : boolean;
  read_fresh : boolean;
  req_sync   : array [0..1] of boolean;
  req_late   : boolean;
  busy       : boolean;
  hold       : 0..HOLD_CYCLES;

  -- clock ratio and reference
  core_edges : 0..RATIO_MAX;
  performed  : boolean;
  quiet      : boolean;

-- -----------------------------------------------------------------------------
-- Ring edge
-- -----------------------------------------------------------------------------

procedure ring_edge(frame: frame_t; reset: reset_t;
                    ack_settles: boolean; busy_settles: boolean; ok_sample: boolean);
var
  ack_seen  : boolean;
  busy_seen : boolean;
  ok_seen   : boolean;
begin
  ack_seen := ack_sync[1];
  busy_seen := busy_sync[1];
  core_edges := 0;

  -- Synchronizers, first stage may resolve one edge late
  ack_sync[1] := ack_sync[0];
  if ack != ack_sync[0] & !ack_settles & !ack_late then
    ack_late := true;
  else
    ack_sync[0] := ack;
    ack_late := false;
  end;
  busy_sync[1] := busy_sync[0];
  if busy != busy_sync[0] & !busy_settles & !busy_late then
    busy_late := true;
  else
    busy_sync[0] := busy;
    busy_late := false;
  end;

  if ring_reset then
    req := false;
    node := GUARD;
    guard := 0;
    undefine held;
    held.valid := false;
    ring_reset := reset = ASSERTED;
    return;
  end;
  ring_reset := reset = ASSERTED;

  -- Core in reset
  if busy_seen then
    if node = BUSY then
      if !write then
        held.valid := true;
        held.aborted := true;
        undefine held.fresh;
      end;
      req := false;
      node := RELEASE;
    end;
    return;
  end;

  -- Handshake
  if node = BUSY & ack_seen then
    if !write then
      -- The outcome bit is sampled without a synchronizer. When the core has
      -- already dropped ack for a reset, the sample may resolve either way.
      ok_seen := read_ok;
      if !ack then ok_seen := ok_sample; end;
      held.valid := true;
      held.aborted := !ok_seen;
      held.fresh := read_fresh;
      if !ok_seen then undefine held.fresh; end;
    end;
    req := false;
    node := RELEASE;
  elsif node = RELEASE & !ack_seen then
    node := IDLE;
  elsif node = GUARD then
    if ack_seen then
      guard := 0;
    elsif guard + 1 = GUARD_CYCLES then
      node := IDLE;
      guard := 0;
    else
      guard := guard + 1;
    end;
  end;

  -- Frame for this node
  if frame != NONE & node = IDLE then
    if frame = READ & held.valid then
      if !held.aborted then
        assert held.fresh "read answered done with data of another access";
      end;
      undefine held;
      held.valid := false;
    else
      undefine held;
      held.valid := false;
      performed := false;
      read_fresh := false;
      write := frame = WRITE;
      req := true;
      node := BUSY;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Core edge
-- -----------------------------------------------------------------------------

procedure core_edge(reset: reset_t; req_settles: boolean);
var
  req_seen : boolean;
begin
  req_seen := req_sync[1];
  core_edges := core_edges + 1;
  req_sync[1] := req_sync[0];
  if req != req_sync[0] & !req_settles & !req_late then
    req_late := true;
  else
    req_sync[0] := req;
    req_late := false;
  end;

  if core_reset then
    ack := false;
    read_ok := false;
    busy := true;
    hold := 0;
    core_reset := reset = ASSERTED;
    return;
  end;
  core_reset := reset = ASSERTED;

  -- In-reset indication held until req is seen low
  if busy then
    if hold < HOLD_CYCLES then
      hold := hold + 1;
    elsif !req_seen then
      busy := false;
    end;
    return;
  end;

  if req_seen & !ack then
    assert !performed "access performed twice, or never started";
    performed := true;
    read_fresh := true;
    read_ok := true;
    ack := true;
  elsif !req_seen & ack then
    ack := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state: both domains in reset
-- -----------------------------------------------------------------------------

startstate
begin
  ring_reset := true;
  req := false;
  write := false;
  node := GUARD;
  guard := 0;
  undefine held;
  held.valid := false;
  ack_sync[0] := false;
  ack_sync[1] := false;
  busy_sync[0] := true;
  busy_sync[1] := true;
  ack_late := false;
  busy_late := false;
  req_late := false;
  core_reset := true;
  ack := false;
  read_ok := false;
  read_fresh := false;
  req_sync[0] := false;
  req_sync[1] := false;
  busy := true;
  hold := 0;
  core_edges := RATIO_MIN;
  performed := true;
  quiet := false;
end;

-- -----------------------------------------------------------------------------
-- Rules: the core runs 3 to 4 edges per ring edge
-- -----------------------------------------------------------------------------

ruleset frame: frame_t; reset: reset_t;
        ack_settles: boolean; busy_settles: boolean; ok_sample: boolean do
  rule "ring edge"
    core_edges >= RATIO_MIN & !(quiet & reset = ASSERTED)
  ==>
  begin
    ring_edge(frame, reset, ack_settles, busy_settles, ok_sample);
  end;
end;

ruleset reset: reset_t; req_settles: boolean do
  rule "core edge"
    core_edges < RATIO_MAX & !(quiet & reset = ASSERTED)
  ==>
  begin
    core_edge(reset, req_settles);
  end;
end;

-- Resets stop for good, so progress is judged without them
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "ack only for the current access"
  (ack & req) -> performed;

liveness "node returns to idle without a reset"
  quiet & node = IDLE & !ring_reset & !core_reset & !busy;
