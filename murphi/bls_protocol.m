-- Hollyford-BLS link memory: commands, walker, marker, sweeper and reclaim

const
  CELLS: 3;
  QUEUES: 2;

  -- The egress may drop one held cell, so reclaim has a real orphan to return.
  LEAK: true;

  -- The pass count moves when the walks start, after the sweep. False moves it
  -- at the start of the period, ahead of the sweep.
  PASS_AT_WALK: true;

  -- The free-stack walk marks the prefetch cells when it ends. False marks
  -- them at its snapshot.
  PREFETCH_MARK_AT_END: true;

  -- Marking a prefetch cell whose bit is already set raises the bitmap check.
  PREFETCH_MARK_CHECKS: false;

type
  cell: scalarset(CELLS);
  queue: 1..QUEUES;
  list: 0..QUEUES;
  amount: 0..CELLS;
  pass: 0..3;
  place: enum { ON_LIST, IN_PREFETCH, AT_INGRESS, AT_EGRESS, LOST };
  phase_kind: enum { SWEEP, WALK, WAIT };

  entry: record
    next: cell;
    owner: queue;
    queued: boolean;
    since: pass;
  end;

  descriptor: record
    head: cell;
    tail: cell;
    count: amount;
    empty: boolean;
  end;

  walk_state: record
    active: boolean;
    target: list;
    tail: cell;
    count: amount;
    cur: cell;
    done: amount;
    removed: amount;
    pushed: amount;
    resume: cell;
    overtaken: boolean;
  end;

var
  link: array [cell] of entry;
  lists: array [list] of descriptor;
  prefetch: cell;

  marked: array [cell] of boolean;
  marked_last: array [cell] of boolean;
  walker: walk_state;
  walked: array [list] of boolean;
  phase: phase_kind;
  passes_done: 0..2;
  candidate: array [cell] of boolean;
  reclaim_busy: boolean;
  reclaim_cell: cell;
  reclaim_abort: boolean;

  where: array [cell] of place;
  home: array [cell] of list;
  age: array [cell] of 0..1;
  leaked: boolean;

-- Helpers

function any_lost(): boolean;
begin
  return exists c: cell do where[c] = LOST endexists;
end;

procedure touch(c: cell);
begin
  if reclaim_busy & reclaim_cell = c then
    reclaim_abort := true;
  end;
end;

procedure mark(c: cell; check: boolean);
begin
  if check & marked[c] then
    assert link[c].since = 0 "false cross-link flag from the bitmap";
  end;
  marked[c] := true;
end;

-- Pass count moves on. The entries keep their arrival pass, held here as
-- its distance from the current pass, modulo four.
procedure next_pass();
begin
  for c: cell do
    link[c].since := (link[c].since + 1) % 4;
    marked_last[c] := marked[c];
    marked[c] := false;
  endfor;
end;

procedure end_walk();
begin
  if walker.target = 0 & PREFETCH_MARK_AT_END & !isundefined(prefetch) then
    mark(prefetch, PREFETCH_MARK_CHECKS);
  end;
  walked[walker.target] := true;
  undefine walker;
  walker.active := false;
  if forall l: list do walked[l] endforall then
    phase := WAIT;
    if passes_done < 2 then passes_done := passes_done + 1; end;
  end;
end;

-- A removal ahead of the walker: a dequeue, or a pop below the cells
-- pushed since the snapshot. The command's own link read gives the resume point.
procedure removal(l: list; next: cell);
begin
  if walker.active & walker.target = l then
    if l = 0 & walker.pushed > 0 then
      walker.pushed := walker.pushed - 1;
    else
      walker.removed := walker.removed + 1;
      walker.resume := next;
      if walker.removed = walker.count then
        end_walk();
      end;
    end;
  end;
end;

procedure push(c: cell);
begin
  touch(c);
  if lists[0].empty then
    link[c].next := c;
    lists[0].tail := c;
    lists[0].empty := false;
  else
    touch(lists[0].head);
    link[c].next := lists[0].head;
  end;
  undefine link[c].owner;
  link[c].queued := false;
  link[c].since := 0;
  lists[0].head := c;
  lists[0].count := lists[0].count + 1;
  where[c] := ON_LIST;
  home[c] := 0;
  if walker.active & walker.target = 0 then
    walker.pushed := walker.pushed + 1;
  end;
end;

-- List structure

function list_ok(l: list): boolean;
var c: cell; n: amount; members: amount;
begin
  members := 0;
  for x: cell do
    if where[x] = ON_LIST & home[x] = l then members := members + 1; end;
  endfor;
  if lists[l].empty then
    return lists[l].count = 0 & members = 0;
  end;
  if lists[l].count = 0 | members != lists[l].count then return false; end;
  c := lists[l].head;
  n := 1;
  while true do
    if where[c] != ON_LIST | home[c] != l then return false; end;
    if l = 0 then
      if link[c].queued then return false; end;
    else
      if !link[c].queued | link[c].owner != l then return false; end;
    end;
    if c = lists[l].tail then
      return link[c].next = c & n = lists[l].count;
    end;
    if link[c].next = c | n = lists[l].count then return false; end;
    c := link[c].next;
    n := n + 1;
  endwhile;
end;

function holders_ok(): boolean;
begin
  for c: cell do
    if where[c] = IN_PREFETCH & (isundefined(prefetch) | prefetch != c) then return false; end;
    if (where[c] = AT_INGRESS | where[c] = AT_EGRESS) = isundefined(age[c]) then return false; end;
  endfor;
  if !isundefined(prefetch) then
    if where[prefetch] != IN_PREFETCH then return false; end;
  end;
  return true;
end;

-- Reset: every cell on the free stack, bitmaps clear

startstate "reset"
var prior: cell;
begin
  undefine link;
  undefine lists;
  undefine prefetch;
  undefine walker;
  undefine reclaim_cell;
  undefine home;
  undefine age;
  undefine prior;

  for q: queue do
    lists[q].empty := true;
    lists[q].count := 0;
  endfor;
  lists[0].empty := false;
  lists[0].count := CELLS;
  for c: cell do
    link[c].next := c;
    link[c].queued := false;
    link[c].since := 0;
    if isundefined(prior) then
      lists[0].head := c;
    else
      link[prior].next := c;
    end;
    lists[0].tail := c;
    prior := c;
    where[c] := ON_LIST;
    home[c] := 0;
    candidate[c] := false;
    marked[c] := false;
    marked_last[c] := false;
  endfor;

  walker.active := false;
  for l: list do walked[l] := false; endfor;
  phase := WALK;
  passes_done := 0;
  reclaim_busy := false;
  reclaim_abort := false;
  leaked := false;
end;

-- Commands

ruleset q: queue; c: cell do
  rule "enqueue"
    where[c] = AT_INGRESS
  ==>
  begin
    touch(c);
    if lists[q].empty then
      lists[q].head := c;
      lists[q].empty := false;
    else
      touch(lists[q].tail);
      link[lists[q].tail].next := c;
      link[lists[q].tail].since := 0;
    end;
    link[c].next := c;
    link[c].owner := q;
    link[c].queued := true;
    link[c].since := 0;
    lists[q].tail := c;
    lists[q].count := lists[q].count + 1;
    where[c] := ON_LIST;
    home[c] := q;
    undefine age[c];
  end;
endruleset;

ruleset q: queue do
  rule "dequeue"
    !lists[q].empty
  ==>
  var c: cell; next: cell;
  begin
    c := lists[q].head;
    assert link[c].queued & link[c].owner = q "dequeue read an entry of another list";
    next := link[c].next;
    if next = c then
      lists[q].empty := true;
      undefine lists[q].head;
      undefine lists[q].tail;
    else
      lists[q].head := next;
    end;
    lists[q].count := lists[q].count - 1;
    where[c] := AT_EGRESS;
    undefine home[c];
    age[c] := 0;
    removal(q, next);
  end;
endruleset;

rule "pop to prefetch"
  isundefined(prefetch) & !lists[0].empty
==>
var c: cell; next: cell;
begin
  c := lists[0].head;
  assert !link[c].queued "pop read a queued entry";
  next := link[c].next;
  if next = c then
    lists[0].empty := true;
    undefine lists[0].head;
    undefine lists[0].tail;
  else
    lists[0].head := next;
  end;
  lists[0].count := lists[0].count - 1;
  prefetch := c;
  where[c] := IN_PREFETCH;
  undefine home[c];
  removal(0, next);
end;

rule "allocate"
  !isundefined(prefetch)
==>
begin
  where[prefetch] := AT_INGRESS;
  age[prefetch] := 0;
  undefine prefetch;
end;

ruleset c: cell do
  rule "free"
    where[c] = AT_EGRESS
  ==>
  begin
    undefine age[c];
    push(c);
  end;

  rule "egress drops a cell"
    LEAK & !leaked & where[c] = AT_EGRESS
  ==>
  begin
    leaked := true;
    where[c] := LOST;
    undefine age[c];
  end;
endruleset;

-- Walker

-- Queue 1 is walked before queue 2. The queues are interchangeable, so no
-- order of walks is lost.
ruleset l: list do
  rule "snapshot"
    phase = WALK & !walker.active & !walked[l] & (l != 2 | walked[1])
  ==>
  begin
    if l = 0 & !PREFETCH_MARK_AT_END & !isundefined(prefetch) then
      mark(prefetch, PREFETCH_MARK_CHECKS);
    end;
    walker.target := l;
    if lists[l].empty then
      end_walk();
    else
      walker.active := true;
      walker.tail := lists[l].tail;
      walker.count := lists[l].count;
      walker.cur := lists[l].head;
      walker.done := 0;
      walker.removed := 0;
      walker.pushed := 0;
      walker.overtaken := false;
    end;
  end;
endruleset;

rule "walk one cell"
  walker.active
==>
var c: cell;
begin
  if walker.removed > walker.done then
    walker.overtaken := true;
    walker.done := walker.removed;
    walker.cur := walker.resume;
  end;
  c := walker.cur;

  if !walker.overtaken then
    if walker.target = 0 then
      assert !link[c].queued "false cross-link flag on the free stack";
    else
      assert link[c].queued & link[c].owner = walker.target "false cross-link flag on a queue";
    end;
  end;
  mark(c, true);
  walker.done := walker.done + 1;

  if c = walker.tail then
    assert walker.done = walker.count "false count flag";
    end_walk();
  else
    assert walker.done < walker.count "false broken-list flag";
    walker.cur := link[c].next;
  end;
end;

-- Period, sweep and reclaim

rule "next period"
  phase = WAIT & forall c: cell do isundefined(age[c]) | age[c] = 0 endforall
==>
begin
  for c: cell do
    if !isundefined(age[c]) then age[c] := 1; end;
  endfor;
  for c: cell do
    candidate[c] := passes_done = 2 & !marked[c] & !marked_last[c];
  endfor;
  if !PASS_AT_WALK then next_pass(); end;
  for l: list do walked[l] := false; endfor;
  phase := SWEEP;
end;

ruleset c: cell do
  rule "reclaim read"
    phase = SWEEP & candidate[c] & !reclaim_busy
  ==>
  begin
    candidate[c] := false;
    if link[c].since > 1 then
      reclaim_busy := true;
      reclaim_cell := c;
      reclaim_abort := false;
    end;
  end;
endruleset;

rule "reclaim write"
  reclaim_busy
==>
begin
  if !reclaim_abort then
    assert where[reclaim_cell] = LOST "live cell reclaimed";
    push(reclaim_cell);
  end;
  reclaim_busy := false;
  reclaim_abort := false;
  undefine reclaim_cell;
end;

rule "sweep done"
  phase = SWEEP & !reclaim_busy & forall c: cell do !candidate[c] endforall
==>
begin
  if PASS_AT_WALK then next_pass(); end;
  phase := WALK;
end;

-- Properties

invariant "lists hold their cells" forall l: list do list_ok(l) endforall;
invariant "holders agree" holders_ok();
invariant "idle walker is clear" walker.active | isundefined(walker.target);

liveness "pass ends" phase = WAIT;
liveness "orphan returned" !any_lost();

cover "queue walk overtaken, newer cells queued"
  walker.active & walker.target != 0 & walker.removed > 0 & lists[walker.target].tail != walker.tail;
cover "stack walk overtaken, newer cells pushed"
  walker.active & walker.target = 0 & walker.removed > 0 & walker.pushed > 0;
cover "orphan reclaimed" !LEAK | (leaked & !any_lost());
