-- read issue, in-flight tables and retry port of one partition, one cycle per step

const
  DEPTH : 4;
  RETRY_QUEUE : 2;

  -- a burst may come any time after this, so every longer round trip is covered
  ROUND_TRIP : 3;

  -- cycles from a burst's first half to the loading of its verdict registers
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
  queue_slot_t : 0..RETRY_QUEUE - 1;
  queue_fill_t : 0..RETRY_QUEUE;
  count_t : 0..2 * DEPTH;
  issue_t : enum { no_issue, new_a, new_b, reissue };

  side_t : record
    -- slot offsets from the release pointer, scan <= verdict <= head <= read <= written <= used
    used : fill_t;
    written : fill_t;
    read : fill_t;
    head : fill_t;
    verdict : fill_t;
    scan : fill_t;
    head_count : 0..2;
    ahead_pending : boolean;
    retried : array [slot_t] of boolean;
    pending : array [slot_t] of boolean;
    request_owed : array [slot_t] of boolean;
    age : array [slot_t] of age_t;
    stage : array [stage_t] of boolean;
    waiting : fill_t;
    issued_last : boolean;
  end;

  -- the issue and write registers of the read-issue port
  transfer_t : record
    valid : boolean;
    sub : sub_t;
  end;

  request_t : record
    valid : boolean;
    sub : sub_t;
    slot : slot_t;
  end;

  retry_queue_t : record
    entry : array [queue_slot_t] of request_t;
    fill : queue_fill_t;
  end;

  reissue_queue_t : record
    sub : array [0..2 * DEPTH - 1] of sub_t;
    fill : count_t;
  end;

var
  side : array [sub_t] of side_t;
  issue_stage : transfer_t;
  write_stage : transfer_t;
  verdict_b_held : boolean;
  retry_register : request_t;
  taken_last : request_t;
  readback : request_t;
  retry_queue : retry_queue_t;
  outstanding : count_t;
  taken : count_t;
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
  if side[s].stage[1] | side[s].head >= side[s].used then
    return false;
  end;
  return side[s].age[side[s].head] = ROUND_TRIP;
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

function room_next(issue : issue_t) : boolean;
var
  used : fill_t;
begin
  for x : sub_t do
    used := side[x].used;
    if issue != no_issue & issue_sub(issue) = x then
      if used + 1 > DEPTH - 2 then
        return false;
      end;
    elsif used > DEPTH - 2 then
      return false;
    end;
  end;
  return true;
end;

function scan_pending(s : sub_t) : boolean;
begin
  return side[s].scan < side[s].verdict & side[s].pending[side[s].scan];
end;

function readback_wanted(s : sub_t) : boolean;
begin
  return FAULT != 4 & side[s].waiting > 0 & scan_pending(s);
end;

function oldest_request(s : sub_t; slot : slot_t) : boolean;
begin
  return forall i : slot_t do
    i >= slot | i >= side[s].verdict | !side[s].request_owed[i]
  end;
end;

procedure move_slot(var request : request_t; s : sub_t);
begin
  if request.valid & request.sub = s then
    request.slot := request.slot - 1;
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
      if i + 1 >= side[s].head then
        side[s].age[i] := side[s].age[i + 1];
      else
        undefine side[s].age[i];
      end;
    end;
  end;
  side[s].used := side[s].used - 1;
  undefine side[s].retried[side[s].used];
  undefine side[s].pending[side[s].used];
  undefine side[s].request_owed[side[s].used];
  undefine side[s].age[side[s].used];
  side[s].written := side[s].written - 1;
  side[s].read := side[s].read - 1;
  side[s].head := side[s].head - 1;
  side[s].verdict := side[s].verdict - 1;
  if side[s].scan > 0 then
    side[s].scan := side[s].scan - 1;
  end;
  move_slot(retry_register, s);
  move_slot(taken_last, s);
  move_slot(readback, s);
  for i : queue_slot_t do
    if i < retry_queue.fill then
      move_slot(retry_queue.entry[i], s);
    end;
  end;
end;

procedure cycle(issue : issue_t; rty_ready : boolean; start_a : boolean; start_b : boolean;
                fail_a : boolean; fail_b : boolean);
var
  take : boolean;
  hold_b : boolean;
  outstanding_before : count_t;
  verdict : array [sub_t] of boolean;
  fail : array [sub_t] of boolean;
  start : array [sub_t] of boolean;
  write_here : array [sub_t] of boolean;
  read_ahead : array [sub_t] of boolean;
  bypass : array [sub_t] of boolean;
  push : array [sub_t] of boolean;
  serve : array [sub_t] of boolean;
  release_now : array [sub_t] of boolean;
  readback_request : array [sub_t] of boolean;
  failing : boolean;
  fail_sub : sub_t;
  fail_slot : slot_t;
  eligible : boolean;
  direct : boolean;
  arriving : boolean;
  readback_allowed : boolean;
  candidate : boolean;
  pop : boolean;
  answer : request_t;
  fresh : request_t;
  room : boolean;
  full : array [sub_t] of boolean;
  scan_before : array [sub_t] of fill_t;
  line : array [0..RETRY_QUEUE + 1] of request_t;
  line_fill : 0..RETRY_QUEUE + 2;
  s : sub_t;
  v : slot_t;
begin
  -- decisions from the registers at the start of the cycle
  take := retry_register.valid & rty_ready;
  hold_b := side[1].stage[VERDICT_STAGE] & side[0].stage[VERDICT_STAGE];
  outstanding_before := outstanding;
  room := room_next(issue);
  fail[0] := fail_a;
  fail[1] := fail_b;
  start[0] := start_a;
  start[1] := start_b;
  failing := false;
  for x : sub_t do
    verdict[x] := verdict_now(x);
    if fail[x] then
      failing := true;
      fail_sub := x;
      fail_slot := side[x].verdict;
    end;
    write_here[x] := write_stage.valid & write_stage.sub = x;
    read_ahead[x] := !write_here[x] & side[x].read < side[x].written
                     & side[x].head_count + (side[x].ahead_pending ? 1 : 0) < 2;
    bypass[x] := write_here[x] & side[x].read = side[x].written & !side[x].ahead_pending
                 & side[x].head_count < 2 & FAULT != 6;
    push[x] := side[x].ahead_pending | bypass[x];
    release_now[x] := side[x].verdict > 0 & !side[x].pending[0];
    full[x] := side[x].used = DEPTH;
    scan_before[x] := side[x].scan;
  end;

  -- retry requests: straight from the verdict, or read back from the table
  eligible := failing & (side[fail_sub].waiting = 0 | FAULT = 3);
  arriving := readback.valid;
  direct := eligible & (retry_queue.fill + (arriving ? 1 : 0) < RETRY_QUEUE | FAULT = 2);
  readback_allowed := !arriving & retry_queue.fill + (eligible ? 1 : 0) < RETRY_QUEUE;
  readback_request[0] := readback_allowed & readback_wanted(0);
  readback_request[1] := readback_allowed & readback_wanted(1) & !readback_wanted(0);
  for x : sub_t do
    serve[x] := !write_here[x] & !read_ahead[x] & readback_request[x];
  end;
  candidate := retry_queue.fill > 0 | arriving | direct;
  pop := (!retry_register.valid | rty_ready) & candidate;

  -- a burst takes the entry at its table head with the first half
  for x : sub_t do
    if start[x] then
      assert side[x].head_count > 0 "burst found no entry at the head of its table";
    end;
  end;

  -- table ports: the issue write, else the read-ahead, else the read-back
  for x : sub_t do
    if write_here[x] then
      assert side[x].written < side[x].used "write without a slot";
      side[x].written := side[x].written + 1;
    end;
    if read_ahead[x] | bypass[x] then
      side[x].read := side[x].read + 1;
    end;
    side[x].ahead_pending := read_ahead[x];
    if push[x] & !start[x] then
      side[x].head_count := side[x].head_count + 1;
    elsif start[x] & !push[x] then
      side[x].head_count := side[x].head_count - 1;
    end;
  end;

  for x : sub_t do
    for i : slot_t do
      if i >= side[x].head & i < side[x].used then
        if side[x].age[i] < ROUND_TRIP then
          side[x].age[i] := side[x].age[i] + 1;
        end;
      end;
    end;
    if start[x] then
      undefine side[x].age[side[x].head];
      side[x].head := side[x].head + 1;
    end;
    for k := VERDICT_STAGE to 2 by -1 do
      side[x].stage[k] := side[x].stage[k - 1];
    end;
    side[x].stage[1] := start[x];
  end;

  -- pending flags, cleared a cycle after the take
  if taken_last.valid then
    side[taken_last.sub].pending[taken_last.slot] := false;
  end;
  if take then
    s := retry_register.sub;
    assert side[s].request_owed[retry_register.slot] "request for a read that did not fail";
    side[s].request_owed[retry_register.slot] := false;
    taken := taken + 1;
    reissue_queue.sub[reissue_queue.fill] := s;
    reissue_queue.fill := reissue_queue.fill + 1;
    taken_last := retry_register;
  else
    taken_last.valid := false;
    undefine taken_last.sub;
    undefine taken_last.slot;
  end;

  -- verdicts, b a cycle after a when both come together
  for x : sub_t do
    if verdict[x] then
      v := side[x].verdict;
      assert v < side[x].head "verdict for a slot without data";
      side[x].pending[v] := fail[x] & (FAULT != 1 | direct);
      side[x].request_owed[v] := fail[x];
      if fail[x] then
        outstanding := outstanding + 1;
      end;
      if fail[x] & !direct & FAULT != 1 then
        if side[x].waiting = 0 then
          side[x].scan := v;
        end;
        side[x].waiting := side[x].waiting + 1;
      elsif side[x].waiting = 0 then
        side[x].scan := v + 1;
      end;
      side[x].verdict := v + 1;
    end;
  end;
  verdict_b_held := hold_b;

  -- the scan pointer stops at the oldest request that waits in the table
  for x : sub_t do
    if arriving & readback.sub = x then
      side[x].waiting := side[x].waiting - 1;
      side[x].scan := side[x].scan + 1;
    elsif side[x].waiting > 0 & side[x].scan < side[x].verdict then
      if !side[x].pending[side[x].scan] then
        side[x].scan := side[x].scan + 1;
      end;
    end;
  end;

  -- retry queue and port register, a read-back answer before a new failure
  line_fill := retry_queue.fill;
  for i : queue_slot_t do
    if i < retry_queue.fill then
      line[i] := retry_queue.entry[i];
    end;
  end;
  if readback.valid then
    line[line_fill] := readback;
    line_fill := line_fill + 1;
  end;
  if direct then
    line[line_fill].valid := true;
    line[line_fill].sub := fail_sub;
    line[line_fill].slot := fail_slot;
    line_fill := line_fill + 1;
  end;
  if pop then
    assert oldest_request(line[0].sub, line[0].slot) "requests of a subchannel out of issue order";
    retry_register := line[0];
  elsif take then
    retry_register.valid := false;
    undefine retry_register.sub;
    undefine retry_register.slot;
  end;
  undefine retry_queue.entry;
  retry_queue.fill := 0;
  for i := 0 to RETRY_QUEUE + 1 do
    if i < line_fill & (i > 0 | !pop) then
      assert retry_queue.fill < RETRY_QUEUE "retry queue overflow";
      retry_queue.entry[retry_queue.fill] := line[i];
      retry_queue.fill := retry_queue.fill + 1;
    end;
  end;

  readback.valid := false;
  undefine readback.sub;
  undefine readback.slot;
  for x : sub_t do
    if serve[x] then
      readback.valid := true;
      readback.sub := x;
      readback.slot := scan_before[x];
    end;
  end;

  -- release pointers move one slot a cycle over finished slots
  for x : sub_t do
    if release_now[x] then
      assert !side[x].request_owed[0] "failed read released before its request was taken";
      release(x);
    end;
  end;

  -- read-issue transfer
  write_stage := issue_stage;
  issue_stage.valid := false;
  undefine issue_stage.sub;
  if issue != no_issue then
    s := issue_sub(issue);
    if issue = reissue then
      for i : 0..2 * DEPTH - 1 do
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
    assert !full[s] "table slot overwritten";
    side[s].retried[side[s].used] := issue = reissue;
    side[s].age[side[s].used] := 1;
    side[s].used := side[s].used + 1;
    issue_stage.valid := true;
    issue_stage.sub := s;
  end;
  for x : sub_t do
    side[x].issued_last := issue != no_issue & s = x;
  end;

  -- ready registers from the next state
  rdi_ready := (room | FAULT = 5) & outstanding = 0;
  rdi_retry_ready := taken > 0;
end;

function drained() : boolean;
begin
  return side[0].used = 0 & side[1].used = 0 & !retry_register.valid & retry_queue.fill = 0
         & !readback.valid & reissue_queue.fill = 0;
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
  saved_issue : transfer_t;
  saved_write : transfer_t;
  saved_held : boolean;
  saved_register : request_t;
  saved_taken_last : request_t;
  saved_readback : request_t;
  saved_retry_queue : retry_queue_t;
  saved_outstanding : count_t;
  saved_taken : count_t;
  saved_ready : boolean;
  saved_retry_ready : boolean;
  saved_reissue_queue : reissue_queue_t;
  issue : issue_t;
begin
  saved_side := side;
  saved_issue := issue_stage;
  saved_write := write_stage;
  saved_held := verdict_b_held;
  saved_register := retry_register;
  saved_taken_last := taken_last;
  saved_readback := readback;
  saved_retry_queue := retry_queue;
  saved_outstanding := outstanding;
  saved_taken := taken;
  saved_ready := rdi_ready;
  saved_retry_ready := rdi_retry_ready;
  saved_reissue_queue := reissue_queue;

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
  issue_stage := saved_issue;
  write_stage := saved_write;
  verdict_b_held := saved_held;
  retry_register := saved_register;
  taken_last := saved_taken_last;
  readback := saved_readback;
  retry_queue := saved_retry_queue;
  outstanding := saved_outstanding;
  taken := saved_taken;
  rdi_ready := saved_ready;
  rdi_retry_ready := saved_retry_ready;
  reissue_queue := saved_reissue_queue;
end;

startstate
begin
  for x : sub_t do
    side[x].used := 0;
    side[x].written := 0;
    side[x].read := 0;
    side[x].head := 0;
    side[x].verdict := 0;
    side[x].scan := 0;
    side[x].head_count := 0;
    side[x].ahead_pending := false;
    for k : stage_t do
      side[x].stage[k] := false;
    end;
    side[x].waiting := 0;
    side[x].issued_last := false;
  end;
  issue_stage.valid := false;
  write_stage.valid := false;
  verdict_b_held := false;
  retry_register.valid := false;
  taken_last.valid := false;
  readback.valid := false;
  retry_queue.fill := 0;
  outstanding := 0;
  taken := 0;
  rdi_ready := true;
  rdi_retry_ready := false;
  reissue_queue.fill := 0;
end;

invariant "rdi_retry_ready is high exactly while a taken request waits"
  rdi_retry_ready = (taken > 0);

invariant "one verdict a cycle reaches the retry logic"
  verdict_b_held -> !side[0].stage[VERDICT_STAGE];

invariant "pointers in order"
  forall x : sub_t do
    side[x].scan <= side[x].verdict & side[x].verdict <= side[x].head
    & side[x].head <= side[x].read & side[x].read <= side[x].written
    & side[x].written <= side[x].used
    & side[x].head_count + (side[x].ahead_pending ? 1 : 0) = side[x].read - side[x].head
  end;
