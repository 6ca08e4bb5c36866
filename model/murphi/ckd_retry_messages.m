-- messages between scheduler, partition, DRAM and fabric for one channel

const
  TAGS : 3;
  DEPTH : 3;

  -- 0 checks the design; other values select a known-bad variant that must fail
  FAULT : 0;

type
  tag_t : scalarset(TAGS);
  sub_t : 0..1;
  slot_t : 0..DEPTH - 1;
  fill_t : 0..DEPTH;
  dram_slot_t : 0..2 * DEPTH - 1;
  dram_fill_t : 0..2 * DEPTH;
  position_t : 0..TAGS - 1;
  count_t : 0..TAGS;
  value_t : 0..1;

  -- line is bank 0 of subchannel A, the only line that is written, and a
  -- correctable burst stands for a clean one too
  target_t : enum { line, other_bank, other_sub };
  burst_t : enum { correctable, uncorrectable, lone_half };
  fabric_state_t : enum { free, queued, issued };
  entry_state_t : enum { awaiting_data, request_waiting, request_presented, finished };

  read_request_t : record
    state : fabric_state_t;
    target : target_t;
    expect : value_t;
    retrying : boolean;
  end;

  entry_t : record
    tag : tag_t;
    retried : boolean;
    state : entry_state_t;
  end;

  table_t : record
    entry : array [slot_t] of entry_t;
    fill : fill_t;
  end;

  dram_read_t : record
    tag : tag_t;
    value : value_t;
    stale : boolean;
  end;

  dram_t : record
    read : array [dram_slot_t] of dram_read_t;
    fill : dram_fill_t;
  end;

  retry_port_t : record
    valid : boolean;
    sub : sub_t;
    tag : tag_t;
  end;

  reissue_queue_t : record
    tag : array [position_t] of tag_t;
    fill : count_t;
  end;

var
  fabric : array [tag_t] of read_request_t;
  line_value : value_t;
  table : array [sub_t] of table_t;
  dram : array [sub_t] of dram_t;
  retry_port : retry_port_t;
  taken_requests : count_t;
  reissue_queue : reissue_queue_t;
  clearing : boolean;
  reset_left : boolean;

function target_sub(target : target_t) : sub_t;
begin
  if target = other_sub then
    return 1;
  end;
  return 0;
end;

-- readies

function retry_outstanding() : boolean;
begin
  if taken_requests > 0 then
    return true;
  end;
  for s : sub_t do
    for i : slot_t do
      if i < table[s].fill then
        if table[s].entry[i].state = request_presented then
          return true;
        end;
        if FAULT != 1 & table[s].entry[i].state = request_waiting then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function rdi_ready() : boolean;
begin
  if clearing then
    return false;
  end;
  for s : sub_t do
    if DEPTH - table[s].fill < 2 then
      return false;
    end;
  end;
  return !retry_outstanding();
end;

function rdi_retry_ready() : boolean;
begin
  return !clearing & taken_requests > 0;
end;

-- scheduler policy

function new_read_waiting() : boolean;
begin
  return exists t : tag_t do fabric[t].state = queued end;
end;

function scheduler_takes_request() : boolean;
begin
  return FAULT != 2 | !new_read_waiting();
end;

function scheduler_reissues() : boolean;
begin
  return FAULT != 3 | rdi_ready();
end;

-- table and dram

procedure release(s : sub_t);
begin
  -- slots are freed in issue order, so a finished entry waits behind an older one
  while table[s].fill > 0 & table[s].entry[0].state = finished do
    for i : slot_t do
      if i + 1 < table[s].fill then
        table[s].entry[i] := table[s].entry[i + 1];
      end;
    end;
    table[s].fill := table[s].fill - 1;
    undefine table[s].entry[table[s].fill];
  end;
end;

procedure take_read(t : tag_t; retried : boolean);
var
  s : sub_t;
begin
  s := target_sub(fabric[t].target);
  assert table[s].fill < DEPTH "table slot overwritten";
  table[s].entry[table[s].fill].tag := t;
  table[s].entry[table[s].fill].retried := retried;
  table[s].entry[table[s].fill].state := awaiting_data;
  table[s].fill := table[s].fill + 1;

  -- the dram sees reads in the order they are taken, and captures the line then
  assert dram[s].fill < 2 * DEPTH "dram queue bound";
  dram[s].read[dram[s].fill].tag := t;
  dram[s].read[dram[s].fill].stale := false;
  if fabric[t].target = line then
    dram[s].read[dram[s].fill].value := line_value;
  else
    dram[s].read[dram[s].fill].value := 0;
  end;
  dram[s].fill := dram[s].fill + 1;
end;

procedure finish(t : tag_t);
begin
  fabric[t].state := free;
  undefine fabric[t].target;
  undefine fabric[t].expect;
  undefine fabric[t].retrying;
end;

-- the port shows a request in the cycle of its verdict when it holds no other
procedure present_request(s : sub_t);
var
  oldest : fill_t;
begin
  if !retry_port.valid then
    oldest := table[s].fill;
    for i : slot_t do
      if oldest = table[s].fill & i < table[s].fill then
        if table[s].entry[i].state = request_waiting then
          oldest := i;
        end;
      end;
    end;
    table[s].entry[oldest].state := request_presented;
    retry_port.valid := true;
    retry_port.sub := s;
    retry_port.tag := table[s].entry[oldest].tag;
  end;
end;

-- fabric

ruleset t : tag_t; target : target_t do
  rule "fabric sends read"
    fabric[t].state = free
  ==>
  begin
    fabric[t].state := queued;
    fabric[t].target := target;
    fabric[t].expect := line_value;
    fabric[t].retrying := false;
  end;
end;

rule "fabric writes line"
  forall t : tag_t do
    fabric[t].state = free | fabric[t].target != line | (FAULT = 4 & fabric[t].retrying)
  end
==>
begin
  line_value := 1 - line_value;
end;

-- read-issue port

ruleset t : tag_t do
  rule "new read taken"
    fabric[t].state = queued & rdi_ready()
  ==>
  begin
    assert !exists u : tag_t do
      fabric[u].state = issued & fabric[u].retrying & fabric[u].target = fabric[t].target
    end "new read taken ahead of a retried read to its bank";
    take_read(t, false);
    fabric[t].state := issued;
  end;
end;

rule "retried read taken"
  reissue_queue.fill > 0 & rdi_retry_ready() & scheduler_reissues()
==>
var
  t : tag_t;
begin
  t := reissue_queue.tag[0];
  for i : position_t do
    if i + 1 < reissue_queue.fill then
      reissue_queue.tag[i] := reissue_queue.tag[i + 1];
    end;
  end;
  reissue_queue.fill := reissue_queue.fill - 1;
  undefine reissue_queue.tag[reissue_queue.fill];

  assert fabric[t].state = issued & fabric[t].retrying "re-issue of a read with no retry";
  taken_requests := taken_requests - 1;
  take_read(t, true);
  fabric[t].retrying := false;
end;

-- dfi

ruleset s : sub_t; kind : burst_t do
  rule "burst"
    dram[s].fill > 0
  ==>
  var
    read : dram_read_t;
    head : fill_t;
    t : tag_t;
  begin
    read := dram[s].read[0];
    for i : dram_slot_t do
      if i + 1 < dram[s].fill then
        dram[s].read[i] := dram[s].read[i + 1];
      end;
    end;
    dram[s].fill := dram[s].fill - 1;
    undefine dram[s].read[dram[s].fill];

    if !clearing then
      head := table[s].fill;
      for i : slot_t do
        if head = table[s].fill & i < table[s].fill then
          if table[s].entry[i].state = awaiting_data then
            head := i;
          end;
        end;
      end;

      if head = table[s].fill then
        -- dropped and reported
        assert read.stale "burst of a live read found no read in flight";
      else
        t := table[s].entry[head].tag;
        assert !read.stale & read.tag = t "burst taken by a read that does not own it";
        assert fabric[t].state = issued "verdict for a tag that is not in flight";
        if kind = uncorrectable & !table[s].entry[head].retried then
          table[s].entry[head].state := request_waiting;
          fabric[t].retrying := true;
          present_request(s);
        else
          if kind = correctable & fabric[t].target = line then
            assert read.value = fabric[t].expect "read returned a line the fabric does not expect";
          end;
          table[s].entry[head].state := finished;
          finish(t);
          release(s);
        end;
      end;
    end;
  end;
end;

-- retry port

ruleset s : sub_t do
  rule "retry request presented"
    !retry_port.valid & exists i : slot_t do
      i < table[s].fill & table[s].entry[i].state = request_waiting
    end
  ==>
  begin
    present_request(s);
  end;
end;

rule "retry request taken"
  retry_port.valid & scheduler_takes_request()
==>
var
  s : sub_t;
  found : boolean;
begin
  s := retry_port.sub;
  found := false;
  for i : slot_t do
    if i < table[s].fill then
      if table[s].entry[i].state = request_presented then
        assert table[s].entry[i].tag = retry_port.tag "retry port payload differs from its entry";
        table[s].entry[i].state := finished;
        found := true;
      end;
    end;
  end;
  assert found "retry request without an entry";

  reissue_queue.tag[reissue_queue.fill] := retry_port.tag;
  reissue_queue.fill := reissue_queue.fill + 1;
  taken_requests := taken_requests + 1;
  retry_port.valid := false;
  undefine retry_port.sub;
  undefine retry_port.tag;
  release(s);
end;

-- core reset and clear

-- one reset at most, so that a reset never hides a deadlock
rule "core reset"
  reset_left
==>
begin
  reset_left := false;
  for s : sub_t do
    undefine table[s].entry;
    table[s].fill := 0;
    for i : dram_slot_t do
      if i < dram[s].fill then
        dram[s].read[i].stale := true;
      end;
    end;
  end;
  retry_port.valid := false;
  undefine retry_port.sub;
  undefine retry_port.tag;
  taken_requests := 0;
  clearing := true;

  -- the scheduler discards the requests it took, since they are never re-issued
  if FAULT != 6 then
    undefine reissue_queue.tag;
    reissue_queue.fill := 0;
  end;
  for t : tag_t do
    if fabric[t].state = issued then
      if FAULT != 6 | !exists i : position_t do
        i < reissue_queue.fill & reissue_queue.tag[i] = t
      end then
        finish(t);
      end;
    end;
  end;
end;

rule "clear done"
  clearing & (FAULT = 5 | forall s : sub_t do dram[s].fill = 0 end)
==>
begin
  clearing := false;
end;

ruleset with_reset : boolean do
startstate
begin
  reset_left := with_reset;
  for t : tag_t do
    fabric[t].state := free;
  end;
  line_value := 0;
  for s : sub_t do
    table[s].fill := 0;
    dram[s].fill := 0;
  end;
  retry_port.valid := false;
  taken_requests := 0;
  reissue_queue.fill := 0;
  clearing := false;
end;
end;

-- properties

function dram_matches_table(s : sub_t) : boolean;
var
  k : dram_fill_t;
begin
  k := 0;
  for i : dram_slot_t do
    if i < dram[s].fill then
      if dram[s].read[i].stale then
        k := k + 1;
      end;
    end;
  end;
  for i : slot_t do
    if i < table[s].fill then
      if table[s].entry[i].state = awaiting_data then
        if k >= dram[s].fill then
          return false;
        end;
        if dram[s].read[k].tag != table[s].entry[i].tag then
          return false;
        end;
        k := k + 1;
      end;
    end;
  end;
  return k = dram[s].fill;
end;

invariant "the dram and the table agree on the reads without data"
  clearing | FAULT = 5 | forall s : sub_t do dram_matches_table(s) end;

invariant "every taken read is held in one place"
  forall t : tag_t do
    (fabric[t].state = issued)
    = (exists s : sub_t do exists i : slot_t do
         i < table[s].fill & table[s].entry[i].state != finished & table[s].entry[i].tag = t
       end end
       | exists i : position_t do
         i < reissue_queue.fill & reissue_queue.tag[i] = t
       end)
  end;

invariant "retry port shows a presented entry"
  retry_port.valid
  -> exists i : slot_t do
       i < table[retry_port.sub].fill
       & table[retry_port.sub].entry[i].state = request_presented
       & table[retry_port.sub].entry[i].tag = retry_port.tag
     end;

invariant "scheduler and partition count the same taken requests"
  FAULT = 6 | taken_requests = reissue_queue.fill;

liveness "every read gets its final verdict"
  forall t : tag_t do fabric[t].state = free end;
