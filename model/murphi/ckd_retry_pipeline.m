-- read issue, in-flight tables and retry port of one partition, one cycle per step

const
  DEPTH : 4;

  -- a burst may come any time after this, so every longer round trip is covered
  ROUND_TRIP : 3;

  -- cycles after a burst's first half at which the lanes use the entry, the
  -- agreement uses the marked device, and the verdict registers load
  ENTRY_NEEDED : 2;
  DEVICE_NEEDED : 4;
  VERDICT_STAGE : 5;

  DRAIN_LIMIT : 64;

  -- 0 checks the design; other values select a known-bad variant that must fail
  FAULT : 0;

type
  sub_t : 0..1;
  slot_t : 0..DEPTH - 1;
  fill_t : 0..DEPTH;
  age_t : 1..ROUND_TRIP;
  stage_t : 1..VERDICT_STAGE;
  queue_slot_t : 0..2 * DEPTH - 1;
  queue_fill_t : 0..2 * DEPTH;
  issue_t : enum { no_issue, new_a, new_b, reissue };

  -- reading: sram read under way; map_wait: a retried entry waits for the map port
  fetch_t : enum { reading, map_wait, map_reading, usable };

  side_t : record
    -- slot offsets from the release pointer, verdict <= data <= ahead <= used
    used : fill_t;
    ahead : fill_t;
    data : fill_t;
    verdict : fill_t;
    unwritten : boolean;
    retried : array [slot_t] of boolean;
    pending : array [slot_t] of boolean;
    request_owed : array [slot_t] of boolean;
    age : array [slot_t] of age_t;
    fetch : array [slot_t] of fetch_t;
    stage : array [stage_t] of boolean;
    stage_fetch : array [stage_t] of fetch_t;
    stage_retried : array [stage_t] of boolean;
    waiting : fill_t;
    issued_last : boolean;
  end;

  request_t : record
    valid : boolean;
    sub : sub_t;
    slot : slot_t;
  end;

  readback_t : record
    valid : boolean;
    sub : sub_t;
  end;

  reissue_queue_t : record
    sub : array [queue_slot_t] of sub_t;
    fill : queue_fill_t;
  end;

var
  side : array [sub_t] of side_t;
  verdict_b_held : boolean;
  retry_register : request_t;
  readback : readback_t;
  outstanding : queue_fill_t;
  taken : queue_fill_t;
  rdi_ready : boolean;
  rdi_retry_ready : boolean;
  reissue_queue : reissue_queue_t;

-- scheduler and dram

function issue_sub(issue : issue_t) : sub_t;
begin
  if issue = new_b then
    return 1;
  end;
  if issue = reissue then
    return reissue_queue.sub[0];
  end;
  return 0;
end;

function issue_legal(issue : issue_t) : boolean;
begin
  switch issue
  case no_issue:
    return true;
  case new_a:
    return rdi_ready & !side[0].issued_last;
  case new_b:
    return rdi_ready & !side[1].issued_last;
  case reissue:
    return rdi_retry_ready & reissue_queue.fill > 0 & !side[issue_sub(issue)].issued_last;
  end;
end;

function start_legal(s : sub_t) : boolean;
begin
  -- a cycle after a first half carries its second half
  if side[s].stage[1] | side[s].data >= side[s].used then
    return false;
  end;
  return side[s].age[side[s].data] = ROUND_TRIP;
end;

function verdict_now(s : sub_t) : boolean;
begin
  if s = 0 then
    return side[0].stage[VERDICT_STAGE];
  end;
  return verdict_b_held | (side[1].stage[VERDICT_STAGE] & !side[0].stage[VERDICT_STAGE]);
end;

function fail_legal(s : sub_t) : boolean;
begin
  return verdict_now(s) & !side[s].retried[side[s].verdict];
end;

-- partition

function buffered(s : sub_t) : fill_t;
begin
  return side[s].ahead - side[s].data;
end;

function reads_ahead_now(s : sub_t) : boolean;
begin
  return !side[s].unwritten & side[s].ahead < side[s].used & buffered(s) < 2;
end;

function presented(s : sub_t; slot : slot_t) : boolean;
begin
  return retry_register.valid & retry_register.sub = s & retry_register.slot = slot;
end;

-- the oldest waiting request sits at the release pointer, which stops at pending slots
function readback_wanted(s : sub_t) : boolean;
begin
  if side[s].waiting = 0 | side[s].verdict = 0 then
    return false;
  end;
  if !side[s].pending[0] | presented(s, 0) then
    return false;
  end;
  return !side[s].unwritten & !reads_ahead_now(s);
end;

function releases_now(s : sub_t) : boolean;
begin
  return side[s].verdict > 0 & !side[s].pending[0];
end;

function free_slots(s : sub_t) : fill_t;
begin
  return DEPTH - side[s].used;
end;

function oldest_request(s : sub_t; slot : slot_t) : boolean;
begin
  return forall i : slot_t do
    i >= slot | i >= side[s].verdict | !side[s].request_owed[i]
  end;
end;

procedure advance_fetch(var state : fetch_t; retried : boolean; granted : boolean);
begin
  switch state
  case reading:
    if retried then
      state := map_wait;
    else
      state := usable;
    end;
  case map_wait:
    if granted then
      state := map_reading;
    end;
  case map_reading:
    state := usable;
  case usable:
  end;
end;

procedure release(s : sub_t);
begin
  for i : slot_t do
    if i + 1 < side[s].used then
      side[s].retried[i] := side[s].retried[i + 1];
      if i + 1 < side[s].verdict then
        side[s].pending[i] := side[s].pending[i + 1];
        side[s].request_owed[i] := side[s].request_owed[i + 1];
      else
        undefine side[s].pending[i];
        undefine side[s].request_owed[i];
      end;
      if i + 1 >= side[s].data then
        side[s].age[i] := side[s].age[i + 1];
      else
        undefine side[s].age[i];
      end;
      if i + 1 >= side[s].data & i + 1 < side[s].ahead then
        side[s].fetch[i] := side[s].fetch[i + 1];
      else
        undefine side[s].fetch[i];
      end;
    end;
  end;
  side[s].used := side[s].used - 1;
  undefine side[s].retried[side[s].used];
  undefine side[s].pending[side[s].used];
  undefine side[s].request_owed[side[s].used];
  undefine side[s].age[side[s].used];
  undefine side[s].fetch[side[s].used];
  side[s].ahead := side[s].ahead - 1;
  side[s].data := side[s].data - 1;
  side[s].verdict := side[s].verdict - 1;
  if retry_register.valid & retry_register.sub = s then
    retry_register.slot := retry_register.slot - 1;
  end;
end;

procedure cycle(issue : issue_t; rty_ready : boolean; start_a : boolean; start_b : boolean;
                fail_a : boolean; fail_b : boolean);
var
  take : boolean;
  hold_b : boolean;
  outstanding_before : queue_fill_t;
  verdict : array [sub_t] of boolean;
  fail : array [sub_t] of boolean;
  start : array [sub_t] of boolean;
  write : array [sub_t] of boolean;
  read_ahead : array [sub_t] of boolean;
  release_now : array [sub_t] of boolean;
  fast : boolean;
  fast_sub : sub_t;
  readback_issue : boolean;
  readback_sub : sub_t;
  granted : boolean;
  grant_sub : sub_t;
  grant_stage : 0..VERDICT_STAGE;
  grant_slot : slot_t;
  s : sub_t;
  v : slot_t;
  head : fetch_t;
begin
  -- decisions from the registers at the start of the cycle
  take := retry_register.valid & rty_ready;
  hold_b := side[1].stage[VERDICT_STAGE] & side[0].stage[VERDICT_STAGE];
  outstanding_before := outstanding;
  fail[0] := fail_a;
  fail[1] := fail_b;
  start[0] := start_a;
  start[1] := start_b;
  for x : sub_t do
    verdict[x] := verdict_now(x);
    write[x] := side[x].unwritten;
    read_ahead[x] := reads_ahead_now(x);
    release_now[x] := releases_now(x);
  end;

  for x : sub_t do
    if side[x].stage[ENTRY_NEEDED] then
      assert side[x].stage_fetch[ENTRY_NEEDED] != reading "entry late for its burst";
    end;
    if side[x].stage[DEVICE_NEEDED] then
      assert side[x].stage_fetch[DEVICE_NEEDED] = usable "marked device late for its burst";
    end;
  end;

  -- a first failure goes straight to the retry register when nothing waits before it
  fast := false;
  for x : sub_t do
    if verdict[x] & fail[x] & side[x].waiting = 0 & !readback.valid
       & (!retry_register.valid | take) then
      fast := true;
      fast_sub := x;
    end;
  end;

  readback_issue := false;
  if !readback.valid & !fast & (!retry_register.valid | take) then
    for x : sub_t do
      if !readback_issue & readback_wanted(x) then
        readback_issue := true;
        readback_sub := x;
      end;
    end;
  end;

  -- map port: bursts under way, oldest first, then the read-ahead heads, a before b
  granted := false;
  for k := DEVICE_NEEDED to 1 by -1 do
    for x : sub_t do
      if !granted & side[x].stage[k] then
        if side[x].stage_fetch[k] = map_wait then
          granted := true;
          grant_sub := x;
          grant_stage := k;
        end;
      end;
    end;
  end;
  for position : 0..1 do
    for x : sub_t do
      if !granted & side[x].data + position < side[x].ahead then
        if side[x].fetch[side[x].data + position] = map_wait then
          granted := true;
          grant_sub := x;
          grant_stage := 0;
          grant_slot := side[x].data + position;
        end;
      end;
    end;
  end;

  -- fetches under way
  for x : sub_t do
    for k := DEVICE_NEEDED to 1 by -1 do
      if side[x].stage[k] then
        advance_fetch(side[x].stage_fetch[k], side[x].stage_retried[k],
                      granted & grant_sub = x & grant_stage = k);
      end;
    end;
    for i : slot_t do
      if i >= side[x].data & i < side[x].ahead then
        advance_fetch(side[x].fetch[i], side[x].retried[i],
                      granted & grant_sub = x & grant_stage = 0 & grant_slot = i);
      end;
    end;
  end;

  -- sram port: the issue write, else read-ahead, else read-back
  for x : sub_t do
    if write[x] then
      side[x].unwritten := false;
      if side[x].ahead = side[x].used - 1 & buffered(x) < 2 then
        -- bypass: the write also loads the read-ahead buffer
        if side[x].retried[side[x].ahead] then
          side[x].fetch[side[x].ahead] := map_wait;
        else
          side[x].fetch[side[x].ahead] := usable;
        end;
        side[x].ahead := side[x].ahead + 1;
      end;
    elsif read_ahead[x] then
      side[x].fetch[side[x].ahead] := reading;
      side[x].ahead := side[x].ahead + 1;
    end;
  end;

  for x : sub_t do
    for i : slot_t do
      if i >= side[x].data & i < side[x].used then
        if side[x].age[i] < ROUND_TRIP then
          side[x].age[i] := side[x].age[i] + 1;
        end;
      end;
    end;
  end;

  -- bursts: the head entry leaves the read-ahead buffer at the first half
  for x : sub_t do
    for k := VERDICT_STAGE to 2 by -1 do
      side[x].stage[k] := side[x].stage[k - 1];
      if k <= DEVICE_NEEDED & side[x].stage[k - 1] then
        side[x].stage_fetch[k] := side[x].stage_fetch[k - 1];
        side[x].stage_retried[k] := side[x].stage_retried[k - 1];
      else
        undefine side[x].stage_fetch[k];
        undefine side[x].stage_retried[k];
      end;
    end;
    side[x].stage[1] := start[x];
    undefine side[x].stage_fetch[1];
    undefine side[x].stage_retried[1];
    if start[x] then
      assert side[x].data < side[x].ahead "burst before its entry was read";
      head := side[x].fetch[side[x].data];
      side[x].stage_fetch[1] := head;
      side[x].stage_retried[1] := side[x].retried[side[x].data];
      undefine side[x].fetch[side[x].data];
      undefine side[x].age[side[x].data];
      side[x].data := side[x].data + 1;
    end;
  end;

  -- retry port
  if take then
    s := retry_register.sub;
    assert side[s].request_owed[retry_register.slot] "request for a read that did not fail";
    side[s].pending[retry_register.slot] := false;
    side[s].request_owed[retry_register.slot] := false;
    taken := taken + 1;
    reissue_queue.sub[reissue_queue.fill] := s;
    reissue_queue.fill := reissue_queue.fill + 1;
    retry_register.valid := false;
    undefine retry_register.sub;
    undefine retry_register.slot;
  end;
  if readback.valid then
    assert !retry_register.valid "retry register overwritten by a read-back";
    assert oldest_request(readback.sub, 0) "requests of a subchannel out of issue order";
    retry_register.valid := true;
    retry_register.sub := readback.sub;
    retry_register.slot := 0;
    side[readback.sub].waiting := side[readback.sub].waiting - 1;
    readback.valid := false;
    undefine readback.sub;
  end;

  -- verdicts, b a cycle after a when both come together
  for x : sub_t do
    if verdict[x] then
      v := side[x].verdict;
      assert v < side[x].data "verdict for a slot without data";
      side[x].pending[v] := false;
      side[x].request_owed[v] := fail[x];
      if fail[x] then
        if FAULT = 2 & !(fast & fast_sub = x) then
          -- a retry queue without room poisons the read
        else
          side[x].pending[v] := true;
          outstanding := outstanding + 1;
          if fast & fast_sub = x then
            assert !retry_register.valid "retry register overwritten";
            assert oldest_request(x, v) "requests of a subchannel out of issue order";
            retry_register.valid := true;
            retry_register.sub := x;
            retry_register.slot := v;
          else
            side[x].waiting := side[x].waiting + 1;
          end;
        end;
      end;
      side[x].verdict := v + 1;
    end;
  end;
  verdict_b_held := hold_b;

  if readback_issue then
    readback.valid := true;
    readback.sub := readback_sub;
  end;

  -- release pointers move one slot a cycle over finished slots
  for x : sub_t do
    if release_now[x] then
      assert !side[x].request_owed[0] "failed read released before its request was taken";
      release(x);
    end;
  end;

  -- read-issue transfer
  if issue != no_issue then
    s := issue_sub(issue);
    if issue = reissue then
      for i : queue_slot_t do
        if i + 1 < reissue_queue.fill then
          reissue_queue.sub[i] := reissue_queue.sub[i + 1];
        end;
      end;
      reissue_queue.fill := reissue_queue.fill - 1;
      undefine reissue_queue.sub[reissue_queue.fill];
      taken := taken - 1;
      outstanding := outstanding - 1;
    else
      assert outstanding_before = 0 "new read taken after a retry verdict, ahead of the re-issue";
    end;
    assert side[s].used < DEPTH "table slot overwritten";
    side[s].retried[side[s].used] := issue = reissue;
    side[s].age[side[s].used] := 1;
    side[s].used := side[s].used + 1;
    side[s].unwritten := true;
  end;
  for x : sub_t do
    side[x].issued_last := issue != no_issue & s = x;
  end;

  -- ready registers from the next state
  if FAULT = 1 then
    rdi_ready := free_slots(0) >= 2 & free_slots(1) >= 2 & !retry_register.valid & taken = 0;
  else
    rdi_ready := free_slots(0) >= 2 & free_slots(1) >= 2 & outstanding = 0;
  end;
  rdi_retry_ready := taken > 0;
end;

function drained() : boolean;
begin
  return side[0].used = 0 & side[1].used = 0 & !retry_register.valid & !readback.valid
         & reissue_queue.fill = 0;
end;

ruleset issue : issue_t; rty_ready : boolean; start_a : boolean; start_b : boolean;
        fail_a : boolean; fail_b : boolean do
  rule "cycle"
    issue_legal(issue)
    & (!start_a | start_legal(0)) & (!start_b | start_legal(1))
    & (!fail_a | fail_legal(0)) & (!fail_b | fail_legal(1))
  ==>
  begin
    cycle(issue, rty_ready, start_a, start_b, fail_a, fail_b);
  end;
end;

-- from every state, a scheduler that takes every request and re-issues at once,
-- with no new reads and no new failures, must see the channel drain
rule "drain"
  !drained()
==>
var
  saved_side : array [sub_t] of side_t;
  saved_held : boolean;
  saved_register : request_t;
  saved_readback : readback_t;
  saved_outstanding : queue_fill_t;
  saved_taken : queue_fill_t;
  saved_ready : boolean;
  saved_retry_ready : boolean;
  saved_queue : reissue_queue_t;
  issue : issue_t;
begin
  saved_side := side;
  saved_held := verdict_b_held;
  saved_register := retry_register;
  saved_readback := readback;
  saved_outstanding := outstanding;
  saved_taken := taken;
  saved_ready := rdi_ready;
  saved_retry_ready := rdi_retry_ready;
  saved_queue := reissue_queue;

  for step := 1 to DRAIN_LIMIT do
    if !drained() then
      if issue_legal(reissue) then
        issue := reissue;
      else
        issue := no_issue;
      end;
      cycle(issue, true, start_legal(0), start_legal(1), false, false);
    end;
  end;
  assert drained() "channel does not drain";

  side := saved_side;
  verdict_b_held := saved_held;
  retry_register := saved_register;
  readback := saved_readback;
  outstanding := saved_outstanding;
  taken := saved_taken;
  rdi_ready := saved_ready;
  rdi_retry_ready := saved_retry_ready;
  reissue_queue := saved_queue;
end;

startstate
begin
  for x : sub_t do
    side[x].used := 0;
    side[x].ahead := 0;
    side[x].data := 0;
    side[x].verdict := 0;
    side[x].unwritten := false;
    for k : stage_t do
      side[x].stage[k] := false;
    end;
    side[x].waiting := 0;
    side[x].issued_last := false;
  end;
  verdict_b_held := false;
  retry_register.valid := false;
  readback.valid := false;
  outstanding := 0;
  taken := 0;
  rdi_ready := true;
  rdi_retry_ready := false;
  reissue_queue.fill := 0;
end;

invariant "rdi_retry_ready is high exactly while a taken request waits"
  rdi_retry_ready = (taken > 0);

invariant "rdi_ready is low exactly while a table is nearly full or a retry is outstanding"
  FAULT = 1 | rdi_ready = (free_slots(0) >= 2 & free_slots(1) >= 2 & outstanding = 0);

invariant "pointers in order"
  forall x : sub_t do
    side[x].verdict <= side[x].data & side[x].data <= side[x].ahead & side[x].ahead <= side[x].used
    & buffered(x) <= 2
  end;
