-- ACU bank slice and commit-group tracker, cycle by cycle

const
  -- stands for the 32-cycle wait before a copy write reserves the bank
  THRESHOLD: 3;
  PROGRESS_BOUND: THRESHOLD + 2;
  RELEASE_BOUND: 4;
  ENTRIES: 2;
  OTHER_ENTRIES: 2;
  GROUPS: 3;

type
  Byte: 0..3;
  Lane: 0..1;
  Row: array[Lane] of Byte;
  Group: 0..GROUPS-1;
  Kind: enum { FULL, LOW, HIGH };
  Mask: enum { MASK_LOW, MASK_HIGH, MASK_BOTH };

  CopyWrite: record
    kind: Kind;
    group: Group;
  end;

  Counts: array[Group] of 0..ENTRIES+OTHER_ENTRIES;

  Event: record
    valid: boolean;
    group: Group;
  end;

var
  -- bank row 0, the only row the copy writes touch
  bank: Row;
  expected: Row;

  -- LSU write in its second bank cycle
  lsu_pending: boolean;
  lsu_same_row: boolean;
  lsu_mask: Mask;
  lsu_data: Byte;

  -- copy writes of the slice, head at index 0
  queue: array[0..ENTRIES-1] of CopyWrite;
  queue_length: 0..ENTRIES;
  merge_valid: boolean;
  merge: Row;
  waited: 0..PROGRESS_BOUND;
  reserve: 0..2;

  -- completions of the other source (another bank slice), in order
  other: array[0..OTHER_ENTRIES-1] of Group;
  other_length: 0..OTHER_ENTRIES;

  -- tracker for one warp, group 0 oldest
  slice_event: Event;
  other_event: Event;
  count: Counts;
  waiting: boolean;
  depth: 0..GROUPS-1;
  release: boolean;

  -- ghost view of the tracker with no pipeline delay
  truth: Counts;
  since_allowed: 0..RELEASE_BOUND;
  released: boolean;

function copy_data(i: 0..ENTRIES-1): Byte;
begin
  return i + 1;
end;

function incomplete(c: Counts): 0..GROUPS;
begin
  for g: Group do
    if c[g] != 0 then return GROUPS - g; end;
  end;
  return 0;
end;

function covers(m: Mask; l: Lane): boolean;
begin
  return m = MASK_BOTH | (m = MASK_LOW & l = 0) | (m = MASK_HIGH & l = 1);
end;

function writes(k: Kind; l: Lane): boolean;
begin
  return k = FULL | (k = LOW & l = 0) | (k = HIGH & l = 1);
end;

-- Each copy write gets its own data (1 for the first, 2 for the second), so
-- any lost byte shows up against the LSU's values.
procedure retire_head(merged: Row);
begin
  for l: Lane do
    if writes(queue[0].kind, l) then
      bank[l] := copy_data(ENTRIES - queue_length);
      expected[l] := copy_data(ENTRIES - queue_length);
    else
      bank[l] := merged[l];
    end;
  end;

  slice_event.valid := true;
  slice_event.group := queue[0].group;
  truth[queue[0].group] := truth[queue[0].group] - 1;

  for i: 0..ENTRIES-2 do
    if i + 1 < queue_length then queue[i] := queue[i + 1]; end;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
  merge_valid := false;
  undefine merge;
  waited := 0;
  reserve := 0;
end;

-- start states: the slice's queue, the other source and the wait

ruleset
  k0: Kind; g0: Group; k1: Kind; g1: Group; n: 1..ENTRIES;
  o0: Group; o1: Group; m: 0..OTHER_ENTRIES; d: 0..GROUPS-1
do
  startstate "queued writes and a wait"
  begin
    undefine queue;
    queue[0].kind := k0;
    queue[0].group := g0;
    if n = 2 then
      queue[1].kind := k1;
      queue[1].group := g1;
    end;
    queue_length := n;

    undefine other;
    if m >= 1 then other[0] := o0; end;
    if m = 2 then other[1] := o1; end;
    other_length := m;

    for g: Group do count[g] := 0; end;
    for i: 0..ENTRIES-1 do
      if i < n then count[queue[i].group] := count[queue[i].group] + 1; end;
    end;
    for i: 0..OTHER_ENTRIES-1 do
      if i < m then count[other[i]] := count[other[i]] + 1; end;
    end;
    truth := count;

    for l: Lane do
      bank[l] := 0;
      expected[l] := 0;
    end;
    lsu_pending := false;
    undefine lsu_same_row;
    undefine lsu_mask;
    undefine lsu_data;
    merge_valid := false;
    undefine merge;
    waited := 0;
    reserve := 0;

    slice_event.valid := false;
    undefine slice_event.group;
    other_event.valid := false;
    undefine other_event.group;
    waiting := true;
    depth := d;
    release := false;
    since_allowed := 0;
    released := false;
  end;
end;

-- one clock cycle
--
-- access: 0 idle, 1 read, 2 write. same: the LSU access is to row 0.
-- drain: the other source retires its head completion in this cycle.

ruleset access: 0..2; same: boolean; m: Mask; v: Byte; drain: boolean do
  rule "cycle"
    (!(access = 2 & same) -> (m = MASK_LOW & v = 0))
    & (access = 0 -> !same)
    & (drain -> other_length > 0)
    & (access != 0 -> (!lsu_pending & reserve = 0))
  ==>
  var
    bank_free: boolean;
    reserved: boolean;
    allowed: boolean;
    next_count: Counts;
    judged: boolean;
  begin
    -- release output and its check
    allowed := incomplete(truth) <= depth;
    if release then
      if !allowed then error "wait released early"; end;
      released := true;
    elsif !released & allowed & since_allowed >= RELEASE_BOUND then
      error "release later than the bound";
    end;

    -- counter update from the registered events, then judge
    next_count := count;
    if slice_event.valid then
      if next_count[slice_event.group] = 0 then error "counter underflow"; end;
      next_count[slice_event.group] := next_count[slice_event.group] - 1;
    end;
    if other_event.valid then
      if next_count[other_event.group] = 0 then error "counter underflow"; end;
      next_count[other_event.group] := next_count[other_event.group] - 1;
    end;
    judged := waiting & incomplete(count) <= depth;

    -- bank access, LSU first
    reserved := !lsu_pending & reserve > 0;
    bank_free := !lsu_pending & access = 0;
    slice_event.valid := false;
    undefine slice_event.group;

    if lsu_pending then
      if lsu_same_row then
        for l: Lane do
          if covers(lsu_mask, l) then
            bank[l] := lsu_data;
            expected[l] := lsu_data;
          end;
        end;
        -- A merge register read before this write is stale. Drop it so the
        -- copy reads the row again.
        merge_valid := false;
        undefine merge;
      end;
      lsu_pending := false;
      undefine lsu_same_row;
      undefine lsu_mask;
      undefine lsu_data;
    elsif access = 2 then
      lsu_pending := true;
      lsu_same_row := same;
      lsu_mask := m;
      lsu_data := v;
    end;

    if reserved then reserve := reserve - 1; end;

    if bank_free & queue_length > 0 then
      if queue[0].kind = FULL then
        retire_head(bank);
      elsif merge_valid then
        retire_head(merge);
      else
        merge_valid := true;
        merge := bank;
      end;
    end;

    -- progress counter and reservation
    if queue_length > 0 & !slice_event.valid then
      if waited = PROGRESS_BOUND then error "copy write starved"; end;
      waited := waited + 1;
      if waited >= THRESHOLD & reserve = 0 then
        if queue[0].kind = FULL then reserve := 1; else reserve := 2; end;
      end;
    end;

    -- other source
    other_event.valid := false;
    undefine other_event.group;
    if drain then
      other_event.valid := true;
      other_event.group := other[0];
      truth[other[0]] := truth[other[0]] - 1;
      for i: 0..OTHER_ENTRIES-2 do
        if i + 1 < other_length then other[i] := other[i + 1]; end;
      end;
      other_length := other_length - 1;
      undefine other[other_length];
    end;

    -- tracker registers
    count := next_count;
    release := judged;
    if judged then
      waiting := false;
    end;

    -- ghost release timer
    if released | incomplete(truth) > depth then
      since_allowed := 0;
    elsif allowed then
      since_allowed := since_allowed + 1;
    else
      since_allowed := 1;
    end;
  end;
end;

invariant "row holds the writes in bank order"
  bank = expected;

invariant "merge register matches the row when valid"
  merge_valid -> merge = bank;
