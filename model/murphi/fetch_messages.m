-- Fetch-order messages

const
  SLOT_COUNT: 2;
  RAY_COUNT: 2;
  NODE_COUNT: 3;
  FLIGHT_COUNT: 2;

  -- Environment rules. Clearing either one is expected to fail.
  BOUND_KEPT: true;
  NO_END_IN_FLIGHT: true;

type
  slot_t: 0..SLOT_COUNT-1;
  ray_t: 0..RAY_COUNT-1;
  node_t: 0..NODE_COUNT-1;
  flight_t: 0..FLIGHT_COUNT-1;
  epoch_t: 0..3;
  age_t: 0..4;

  phase_t: enum { FREE, LIVE, SAVING, RESTORING };
  place_t: enum { IDLE, RUNNING, BEING_SAVED, IN_MEMORY, BEING_RESTORED };

  tracker_t: record
    pending: boolean;
    epoch: epoch_t;
  end;

  slot_state_t: record
    phase: phase_t;
    owner: ray_t;
  end;

  -- node is the current node while in a slot, the record's node in memory
  ray_state_t: record
    place: place_t;
    slot: slot_t;
    node: node_t;
    waiting: boolean;
  end;

  -- live: no save, restore or end of its ray since the issue
  -- age: saves and restores of its slot since the issue
  flight_state_t: record
    valid: boolean;
    slot: slot_t;
    epoch: epoch_t;
    node: node_t;
    ray: ray_t;
    live: boolean;
    age: age_t;
  end;

var
  tracker: array [slot_t] of tracker_t;
  slots: array [slot_t] of slot_state_t;
  rays: array [ray_t] of ray_state_t;
  flights: array [flight_t] of flight_state_t;

-- Free a crossbar entry
procedure free_flight(f: flight_t);
begin
  undefine flights[f];
  flights[f].valid := false;
end;

-- Advance a slot's epoch for a save or restore
procedure advance(s: slot_t);
begin
  tracker[s].pending := false;
  tracker[s].epoch := (tracker[s].epoch + 1) % 4;
  for f: flight_t do
    if flights[f].valid then
      if flights[f].slot = s then
        flights[f].live := false;
        if flights[f].age < 4 then
          flights[f].age := flights[f].age + 1;
        end;
      end;
    end;
  end;
end;

-- Epoch bound: a return must reach the port before its slot's fourth save or restore
function command_allowed(s: slot_t): boolean;
begin
  if !BOUND_KEPT then
    return true;
  end;
  for f: flight_t do
    if flights[f].valid then
      if flights[f].slot = s & flights[f].age >= 3 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Put a ray out of its slot
procedure leave_slot(r: ray_t; p: place_t);
begin
  rays[r].place := p;
  undefine rays[r].slot;
  undefine rays[r].waiting;
  if p = IDLE then
    undefine rays[r].node;
  end;
end;

startstate
begin
  for s: slot_t do
    tracker[s].pending := false;
    tracker[s].epoch := 0;
    slots[s].phase := FREE;
    undefine slots[s].owner;
  end;
  for r: ray_t do
    undefine rays[r];
    rays[r].place := IDLE;
  end;
  for f: flight_t do
    free_flight(f);
  end;
end;

-- Traversal pipeline

ruleset r: ray_t; s: slot_t do
  rule "clear the slot and start a new ray"
    rays[r].place = IDLE & slots[s].phase = FREE
  ==>
  begin
    slots[s].phase := LIVE;
    slots[s].owner := r;
    rays[r].place := RUNNING;
    rays[r].slot := s;
    rays[r].node := 0;
    rays[r].waiting := false;
  end;
end;

ruleset s: slot_t; f: flight_t do
  rule "issue a node fetch"
    slots[s].phase = LIVE
    & !rays[slots[s].owner].waiting
    & rays[slots[s].owner].node < NODE_COUNT - 1
    & !flights[f].valid
  ==>
  var r: ray_t;
  begin
    r := slots[s].owner;
    tracker[s].pending := true;
    flights[f].valid := true;
    flights[f].slot := s;
    flights[f].epoch := tracker[s].epoch;
    flights[f].node := rays[r].node + 1;
    flights[f].ray := r;
    flights[f].live := true;
    flights[f].age := 0;
    rays[r].waiting := true;
  end;
end;

ruleset s: slot_t do
  rule "end the ray"
    slots[s].phase = LIVE
    & (!NO_END_IN_FLIGHT | !rays[slots[s].owner].waiting)
  ==>
  var r: ray_t;
  begin
    r := slots[s].owner;
    for f: flight_t do
      if flights[f].valid then
        if flights[f].ray = r then
          flights[f].live := false;
        end;
      end;
    end;
    leave_slot(r, IDLE);
    slots[s].phase := FREE;
    undefine slots[s].owner;
  end;
end;

-- Crossbar return and tracker verdict

ruleset f: flight_t do
  rule "return a node fetch"
    flights[f].valid
  ==>
  var s: slot_t; r: ray_t; accept: boolean;
  begin
    s := flights[f].slot;
    accept := tracker[s].pending & tracker[s].epoch = flights[f].epoch;
    if accept then
      tracker[s].pending := false;
      assert slots[s].phase = LIVE "accept for a slot with no running ray";
      r := slots[s].owner;
      assert rays[r].waiting "accept for a ray with no fetch in flight";
      assert flights[f].live "accept of a fetch from before a save, restore or new ray";
      assert flights[f].ray = r & flights[f].node = rays[r].node + 1 "accepted data of another ray or node";
      rays[r].node := flights[f].node;
      rays[r].waiting := false;
    else
      assert !flights[f].live "drop of the running ray's own fetch";
    end;
    free_flight(f);
  end;
end;

-- Warp scheduler and save and restore completions

ruleset s: slot_t do
  rule "save command"
    slots[s].phase = LIVE & command_allowed(s)
  ==>
  var r: ray_t;
  begin
    advance(s);
    r := slots[s].owner;
    rays[r].place := BEING_SAVED;
    rays[r].waiting := false;
    slots[s].phase := SAVING;
  end;

  rule "save completes"
    slots[s].phase = SAVING
  ==>
  var r: ray_t;
  begin
    r := slots[s].owner;
    assert rays[r].place = BEING_SAVED "save completion for a ray not being saved";
    leave_slot(r, IN_MEMORY);
    slots[s].phase := FREE;
    undefine slots[s].owner;
  end;

  rule "restore completes"
    slots[s].phase = RESTORING
  ==>
  var r: ray_t;
  begin
    r := slots[s].owner;
    assert rays[r].place = BEING_RESTORED "restore completion for a ray not being restored";
    rays[r].place := RUNNING;
    rays[r].waiting := false;
    slots[s].phase := LIVE;
  end;
end;

ruleset r: ray_t; s: slot_t do
  rule "restore command"
    rays[r].place = IN_MEMORY & slots[s].phase = FREE & command_allowed(s)
  ==>
  begin
    advance(s);
    rays[r].place := BEING_RESTORED;
    rays[r].slot := s;
    slots[s].phase := RESTORING;
    slots[s].owner := r;
  end;
end;

-- Core reset with the traversal pipeline and the crossbar port

rule "core reset"
  true
==>
begin
  for s: slot_t do
    tracker[s].pending := false;
    tracker[s].epoch := 0;
    slots[s].phase := FREE;
    undefine slots[s].owner;
  end;
  for r: ray_t do
    if rays[r].place = BEING_RESTORED then
      leave_slot(r, IN_MEMORY);
    elsif rays[r].place = RUNNING | rays[r].place = BEING_SAVED then
      leave_slot(r, IDLE);
    end;
  end;
  for f: flight_t do
    free_flight(f);
  end;
end;

-- Properties of every state

invariant "a live fetch carries its slot's epoch and pending bit"
  forall f: flight_t do
    flights[f].valid ->
      (flights[f].live ->
        tracker[flights[f].slot].pending & tracker[flights[f].slot].epoch = flights[f].epoch)
  end;

invariant "a late fetch's epoch lags by its age"
  forall f: flight_t do
    flights[f].valid ->
      (flights[f].age < 4 ->
        (flights[f].epoch + flights[f].age) % 4 = tracker[flights[f].slot].epoch)
  end;

invariant "a waiting ray has exactly one live fetch"
  forall r: ray_t do
    rays[r].place = RUNNING ->
      (rays[r].waiting =
        exists f: flight_t do
          flights[f].valid & flights[f].ray = r & flights[f].live
        end)
  end;

invariant "slot and ray agree"
  forall s: slot_t do
    slots[s].phase != FREE -> rays[slots[s].owner].slot = s
  end;
