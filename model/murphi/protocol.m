-- ACU commit-group protocol at message level

const
  WARPS: 2;
  GROUPS: 4;
  BUFFERS: 2;
  TAGS: 2;
  BANKS: 2;
  QUEUE_DEPTH: 1;
  COPIES: 2;
  MAX_REQUESTS: 2;
  MAX_BEATS: 2;
  MAX_ROWS: 2;
  COUNT_MAX: 15;

type
  Warp: scalarset(WARPS);
  Copy: scalarset(COPIES);
  Tag: scalarset(TAGS);
  Group: 0..GROUPS-1;
  Bank: 0..BANKS-1;
  Count: 0..COUNT_MAX;

  -- The copy table is ghost state. It only lets the checks see whether a
  -- copy still has data to land, and how many commits of its warp have
  -- passed since it was stamped (its age, 0 for the open group).
  CopyRecord: record
    live: boolean;
    warp: Warp;
    group: Group;
    age: 0..GROUPS;
  end;

  BufferEntry: record
    full: boolean;
    copy: Copy;
    requests: 0..MAX_REQUESTS;
  end;

  Request: record
    busy: boolean;
    copy: Copy;
    beats: 0..MAX_BEATS;
  end;

  BankQueue: record
    length: 0..QUEUE_DEPTH;
    entries: array[0..QUEUE_DEPTH-1] of Copy;
  end;

  WarpState: record
    open: Group;
    oldest: Group;
    count: array[Group] of Count;
    waiting: boolean;
    depth: 0..GROUPS-1;
  end;

var
  warps: array[Warp] of WarpState;
  copies: array[Copy] of CopyRecord;
  buffers: array[0..BUFFERS-1] of BufferEntry;
  requests: array[Tag] of Request;
  queues: array[Bank] of BankQueue;
  slot_held: boolean;
  slot_warp: Warp;

-- ring arithmetic

function committed(w: Warp): 0..GROUPS-1;
begin
  return (warps[w].open + GROUPS - warps[w].oldest) % GROUPS;
end;

function in_use(w: Warp): 1..GROUPS;
begin
  return committed(w) + 1;
end;

-- ghost queries

function copy_busy(c: Copy): boolean;
begin
  for i: 0..BUFFERS-1 do
    if buffers[i].full & buffers[i].copy = c then return true; end;
  end;
  for t: Tag do
    if requests[t].busy & requests[t].copy = c then return true; end;
  end;
  for b: Bank do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queues[b].length & queues[b].entries[i] = c then return true; end;
    end;
  end;
  return false;
end;

function oldest_live_age(w: Warp): 0..GROUPS;
var age: 0..GROUPS;
begin
  age := 0;
  for c: Copy do
    if copies[c].live & copies[c].warp = w & copies[c].age > age then
      age := copies[c].age;
    end;
  end;
  return age;
end;

-- The counters rebuilt from the work in flight: one token for every copy
-- still in a warp buffer, one for every request at the L1 and one for every
-- queued row write.
procedure tally(var total: array[Warp] of array[Group] of Count; c: Copy);
begin
  total[copies[c].warp][copies[c].group] := total[copies[c].warp][copies[c].group] + 1;
end;

function counters_match(): boolean;
var total: array[Warp] of array[Group] of Count;
begin
  for w: Warp do for g: Group do total[w][g] := 0; end; end;
  for i: 0..BUFFERS-1 do
    if buffers[i].full then tally(total, buffers[i].copy); end;
  end;
  for t: Tag do
    if requests[t].busy then tally(total, requests[t].copy); end;
  end;
  for b: Bank do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queues[b].length then tally(total, queues[b].entries[i]); end;
    end;
  end;
  for w: Warp do for g: Group do
    if total[w][g] != warps[w].count[g] then return false; end;
  end; end;
  return true;
end;

-- counter updates

procedure charge(c: Copy; n: Count);
begin
  alias count: warps[copies[c].warp].count[copies[c].group] do
    if count + n > COUNT_MAX then error "counter overflow"; end;
    count := count + n;
  end;
end;

procedure discharge(c: Copy);
begin
  alias count: warps[copies[c].warp].count[copies[c].group] do
    if count = 0 then error "counter underflow"; end;
    count := count - 1;
  end;
end;

procedure retire_copy(c: Copy);
begin
  if !copy_busy(c) then
    undefine copies[c];
    copies[c].live := false;
  end;
end;

procedure execute_commit(w: Warp);
var next: Group;
begin
  next := (warps[w].open + 1) % GROUPS;
  if next = warps[w].oldest then error "commit overwrites the oldest group"; end;
  if warps[w].count[next] != 0 then error "commit reuses a live counter"; end;
  for c: Copy do
    if copies[c].live & copies[c].warp = w then
      if copies[c].age >= GROUPS - 1 then error "commit reuses the group of a live copy"; end;
      copies[c].age := copies[c].age + 1;
    end;
  end;
  warps[w].open := next;
end;

-- Renumber a warp's groups so that its oldest group is group 0 again. The
-- protocol does not depend on where the ring starts, and this keeps states
-- that differ only by ring rotation from being counted separately.
procedure rotate(w: Warp);
var first: Count;
begin
  first := warps[w].count[0];
  for g: Group do
    if g < GROUPS - 1 then warps[w].count[g] := warps[w].count[g + 1]; end;
  end;
  warps[w].count[GROUPS - 1] := first;
  warps[w].open := (warps[w].open + GROUPS - 1) % GROUPS;
  warps[w].oldest := (warps[w].oldest + GROUPS - 1) % GROUPS;
  for c: Copy do
    if copies[c].live & copies[c].warp = w then
      copies[c].group := (copies[c].group + GROUPS - 1) % GROUPS;
    end;
  end;
end;

startstate "reset"
begin
  for w: Warp do
    warps[w].open := 0;
    warps[w].oldest := 0;
    for g: Group do warps[w].count[g] := 0; end;
    warps[w].waiting := false;
    undefine warps[w].depth;
  end;
  for c: Copy do
    undefine copies[c];
    copies[c].live := false;
  end;
  for i: 0..BUFFERS-1 do
    undefine buffers[i];
    buffers[i].full := false;
  end;
  for t: Tag do
    undefine requests[t];
    requests[t].busy := false;
  end;
  for b: Bank do
    undefine queues[b];
    queues[b].length := 0;
  end;
  slot_held := false;
  undefine slot_warp;
end;

-- command port

ruleset w: Warp; c: Copy; n: 0..MAX_REQUESTS do
  rule "copy"
    !slot_held & !buffers[BUFFERS-1].full & !copies[c].live
  ==>
  var i: 0..BUFFERS-1;
  begin
    copies[c].live := true;
    copies[c].warp := w;
    copies[c].group := warps[w].open;
    copies[c].age := 0;
    charge(c, 1);

    i := 0;
    while buffers[i].full do i := i + 1; end;
    buffers[i].full := true;
    buffers[i].copy := c;
    buffers[i].requests := n;
  end;
end;

ruleset w: Warp do
  rule "commit"
    !slot_held
  ==>
  begin
    if in_use(w) = GROUPS then
      slot_held := true;
      slot_warp := w;
    else
      execute_commit(w);
    end;
  end;
end;

ruleset w: Warp; n: 0..GROUPS-1 do
  rule "wait"
    !slot_held & !warps[w].waiting
  ==>
  begin
    if warps[w].waiting then error "unexpected message: second wait"; end;
    warps[w].waiting := true;
    warps[w].depth := n;
  end;
end;

rule "held commit"
  slot_held & in_use(slot_warp) < GROUPS
==>
begin
  execute_commit(slot_warp);
  slot_held := false;
  undefine slot_warp;
end;

-- coalescer

rule "take up copy without lanes"
  buffers[0].full & buffers[0].requests = 0
==>
var c: Copy;
begin
  c := buffers[0].copy;
  discharge(c);
  buffers[0] := buffers[1];
  undefine buffers[1];
  buffers[1].full := false;
  retire_copy(c);
end;

-- The token is discharged in the same update as the last request charge,
-- so the group count never passes through zero here.
ruleset t: Tag; b: 1..MAX_BEATS do
  rule "issue request"
    buffers[0].full & buffers[0].requests > 0 & !requests[t].busy
  ==>
  var c: Copy;
  begin
    c := buffers[0].copy;
    requests[t].busy := true;
    requests[t].copy := c;
    requests[t].beats := b;
    charge(c, 1);

    buffers[0].requests := buffers[0].requests - 1;
    if buffers[0].requests = 0 then
      discharge(c);
      buffers[0] := buffers[1];
      undefine buffers[1];
      buffers[1].full := false;
    end;
  end;
end;

-- return unit

ruleset t: Tag; first: Bank; second: Bank; k: 1..MAX_ROWS do
  rule "return beat"
    requests[t].busy
    & (k = 1 -> queues[first].length < QUEUE_DEPTH)
    & (k = 2 -> (first = second -> queues[first].length + 2 <= QUEUE_DEPTH))
    & (k = 2 -> (first != second -> queues[first].length < QUEUE_DEPTH & queues[second].length < QUEUE_DEPTH))
    & (k = 1 -> second = 0)
  ==>
  var c: Copy;
  begin
    c := requests[t].copy;
    if requests[t].beats = 0 then error "unexpected message: beat for a finished request"; end;

    queues[first].entries[queues[first].length] := c;
    queues[first].length := queues[first].length + 1;
    if k = 2 then
      queues[second].entries[queues[second].length] := c;
      queues[second].length := queues[second].length + 1;
    end;
    charge(c, k);

    requests[t].beats := requests[t].beats - 1;
    if requests[t].beats = 0 then
      discharge(c);
      undefine requests[t];
      requests[t].busy := false;
    end;
  end;
end;

-- bank slices

-- The LSU can hold a bank for any time, so this rule is simply not taken.
ruleset b: Bank do
  rule "retire row write"
    queues[b].length > 0
  ==>
  var c: Copy;
  begin
    c := queues[b].entries[0];
    discharge(c);
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queues[b].length then
        queues[b].entries[i] := queues[b].entries[i + 1];
      end;
    end;
    queues[b].length := queues[b].length - 1;
    undefine queues[b].entries[queues[b].length];
    retire_copy(c);
  end;
end;

-- tracker

ruleset w: Warp do
  rule "retire oldest group"
    warps[w].oldest != warps[w].open & warps[w].count[warps[w].oldest] = 0
  ==>
  begin
    if oldest_live_age(w) >= committed(w) then
      error "group retired before its data landed";
    end;
    warps[w].oldest := (warps[w].oldest + 1) % GROUPS;
    rotate(w);
  end;
end;

ruleset w: Warp do
  rule "release wait"
    warps[w].waiting & committed(w) <= warps[w].depth
  ==>
  begin
    if oldest_live_age(w) > warps[w].depth then
      error "wait released before its data landed";
    end;
    warps[w].waiting := false;
    undefine warps[w].depth;
  end;
end;

-- properties

invariant "counters match the work in flight"
  counters_match();

invariant "copy groups follow the ring"
  forall c: Copy do
    copies[c].live -> copies[c].group = (warps[copies[c].warp].open + GROUPS - copies[c].age) % GROUPS
  end;

-- From every reachable state some run, which may have to let the LSU
-- release its banks, ends with no wait and no held commit.
liveness "every wait and held commit can drain"
  !slot_held & forall w: Warp do !warps[w].waiting end;
