-- Fetch-order tracker pipeline

const
  SLOT_COUNT: 2;
  FETCH_COUNT: 2;

  -- Environment rule. Clearing it is expected to fail with a wrong accept.
  BOUND_KEPT: true;

type
  slot_t: 0..SLOT_COUNT-1;
  fetch_t: 0..FETCH_COUNT-1;
  epoch_t: 0..3;
  age_t: 0..4;
  wait_t: 0..1;
  stage_t: enum { FREE, ISSUED, FLYING, RETURNED };

  issue_reg_t: record
    valid: boolean;
    slot: slot_t;
    fetch: fetch_t;
  end;

  return_reg_t: record
    valid: boolean;
    slot: slot_t;
    epoch: epoch_t;
    fetch: fetch_t;
  end;

  command_reg_t: record
    valid: boolean;
    slot: slot_t;
  end;

  epoch_out_t: record
    valid: boolean;
    epoch: epoch_t;
    fetch: fetch_t;
  end;

  verdict_out_t: record
    valid: boolean;
    accept: boolean;
    fetch: fetch_t;
  end;

  -- Environment's view of one node fetch, with reference values taken in
  -- acceptance order: expected_epoch from the saves and restores accepted up
  -- to its issue, live while none is ordered after the issue, age their count.
  fetch_state_t: record
    stage: stage_t;
    slot: slot_t;
    epoch: epoch_t;
    expected_epoch: epoch_t;
    live: boolean;
    age: age_t;
    expected_accept: boolean;
    wait: wait_t;
  end;

var
  -- port registers, loaded at the accepting edge and read with the table
  issue_port: issue_reg_t;
  return_port: return_reg_t;
  command_port: command_reg_t;

  -- tracker table
  pending: array [slot_t] of boolean;
  epoch: array [slot_t] of epoch_t;

  -- output registers
  epoch_out: epoch_out_t;
  verdict_out: verdict_out_t;

  -- environment and reference
  fetches: array [fetch_t] of fetch_state_t;
  reference_epoch: array [slot_t] of epoch_t;

procedure clear_issue(var r: issue_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_return(var r: return_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_command(var r: command_reg_t);
begin
  undefine r;
  r.valid := false;
end;

procedure free_fetch(f: fetch_t);
begin
  undefine fetches[f];
  fetches[f].stage := FREE;
end;

procedure clear_all();
begin
  clear_issue(issue_port);
  clear_return(return_port);
  clear_command(command_port);
  for s: slot_t do
    pending[s] := false;
    epoch[s] := 0;
    reference_epoch[s] := 0;
  end;
  undefine epoch_out;
  epoch_out.valid := false;
  undefine verdict_out;
  verdict_out.valid := false;
  for f: fetch_t do
    free_fetch(f);
  end;
end;

-- The traversal pipeline keeps one live fetch per slot
function live_fetch_on(s: slot_t): boolean;
begin
  for f: fetch_t do
    if fetches[f].stage != FREE then
      if fetches[f].slot = s & fetches[f].live then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Epoch bound: a return is accepted at the port no later than the edge that
-- accepts its slot's fourth save or restore after the issue
function command_allowed(s: slot_t; return_valid: boolean; return_fetch: fetch_t): boolean;
begin
  if !BOUND_KEPT then
    return true;
  end;
  for f: fetch_t do
    if fetches[f].stage = ISSUED | fetches[f].stage = FLYING then
      if fetches[f].slot = s & fetches[f].age >= 3 & !(return_valid & return_fetch = f) then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate
begin
  clear_all();
end;

ruleset issue_valid: boolean; issue_slot: slot_t; issue_fetch: fetch_t;
        return_valid: boolean; return_fetch: fetch_t;
        command_valid: boolean; command_slot: slot_t do
  rule "clock edge"
    (issue_valid ->
      (fetches[issue_fetch].stage = FREE & !live_fetch_on(issue_slot)))
    & (return_valid -> fetches[return_fetch].stage = FLYING)
    & (command_valid -> command_allowed(command_slot, return_valid, return_fetch))
  ==>
  var s: slot_t; f: fetch_t; accept: boolean;
  begin
    -- Take the outputs shown in the ending cycle
    if verdict_out.valid then
      f := verdict_out.fetch;
      assert fetches[f].stage = RETURNED "verdict for a fetch that has not returned";
      assert fetches[f].wait = 1 "verdict out of order";
      assert !(verdict_out.accept & !fetches[f].expected_accept) "wrong accept";
      assert !(!verdict_out.accept & fetches[f].expected_accept) "wrong drop";
      free_fetch(f);
    end;
    if epoch_out.valid then
      f := epoch_out.fetch;
      assert fetches[f].stage = ISSUED "epoch for a fetch that was not issued";
      assert fetches[f].wait = 1 "epoch out of order";
      assert epoch_out.epoch = fetches[f].expected_epoch "epoch differs from acceptance order";
      fetches[f].epoch := epoch_out.epoch;
      fetches[f].stage := FLYING;
      undefine fetches[f].wait;
    end;
    for g: fetch_t do
      if fetches[g].stage = ISSUED | fetches[g].stage = RETURNED then
        assert fetches[g].wait < 1 "issue or return lost in the pipeline";
        fetches[g].wait := fetches[g].wait + 1;
      end;
    end;

    -- Update the table: judge the return, then the command, then the issue
    if return_port.valid then
      s := return_port.slot;
      accept := pending[s] & epoch[s] = return_port.epoch;
      if accept then
        pending[s] := false;
      end;
      verdict_out.valid := true;
      verdict_out.accept := accept;
      verdict_out.fetch := return_port.fetch;
    else
      undefine verdict_out;
      verdict_out.valid := false;
    end;
    if command_port.valid then
      s := command_port.slot;
      pending[s] := false;
      epoch[s] := (epoch[s] + 1) % 4;
    end;
    if issue_port.valid then
      s := issue_port.slot;
      pending[s] := true;
      epoch_out.valid := true;
      epoch_out.epoch := epoch[s];
      epoch_out.fetch := issue_port.fetch;
    else
      undefine epoch_out;
      epoch_out.valid := false;
    end;

    -- Accept new requests, with reference values in the same order
    if return_valid then
      fetches[return_fetch].stage := RETURNED;
      fetches[return_fetch].expected_accept := fetches[return_fetch].live;
      fetches[return_fetch].wait := 0;
      undefine fetches[return_fetch].age;
      return_port.valid := true;
      return_port.slot := fetches[return_fetch].slot;
      return_port.epoch := fetches[return_fetch].epoch;
      return_port.fetch := return_fetch;
    else
      clear_return(return_port);
    end;
    if command_valid then
      for g: fetch_t do
        if fetches[g].stage = ISSUED | fetches[g].stage = FLYING then
          if fetches[g].slot = command_slot then
            fetches[g].live := false;
            if fetches[g].age < 4 then
              fetches[g].age := fetches[g].age + 1;
            end;
          end;
        end;
      end;
      reference_epoch[command_slot] := (reference_epoch[command_slot] + 1) % 4;
      command_port.valid := true;
      command_port.slot := command_slot;
    else
      clear_command(command_port);
    end;
    if issue_valid then
      fetches[issue_fetch].stage := ISSUED;
      fetches[issue_fetch].slot := issue_slot;
      undefine fetches[issue_fetch].epoch;
      fetches[issue_fetch].expected_epoch := reference_epoch[issue_slot];
      fetches[issue_fetch].live := true;
      fetches[issue_fetch].age := 0;
      undefine fetches[issue_fetch].expected_accept;
      fetches[issue_fetch].wait := 0;
      issue_port.valid := true;
      issue_port.slot := issue_slot;
      issue_port.fetch := issue_fetch;
    else
      clear_issue(issue_port);
    end;
  end;
end;

-- Core reset with the traversal pipeline and the crossbar port
rule "core reset"
  true
==>
begin
  clear_all();
end;

invariant "a flying live fetch holds its slot's pending bit and epoch"
  forall f: fetch_t do
    (BOUND_KEPT & fetches[f].stage = FLYING & fetches[f].live) ->
      (pending[fetches[f].slot] & epoch[fetches[f].slot] = fetches[f].epoch)
  end;
