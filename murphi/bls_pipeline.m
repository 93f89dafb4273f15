-- Hollyford-BLS descriptor pipelines and one link bank, cycle by cycle

const
  CELLS: 3;
  QUEUES: 2;
  WB_DEPTH: 3;

  -- Same-edge enqueue and dequeue: the enqueue in stage 2 takes the queue as
  -- empty when the dequeue beside it holds the old tail as its head.
  SAME_EDGE_DETECT: true;

  -- A dequeue decides EMPTY from the empty flag as it stands in stage 2.
  -- False uses the flag read in stage 1.
  EMPTY_AT_STAGE2: true;

  -- A dequeue in stage 2 takes its head from an enqueue-to-empty head write
  -- in the same cycle.
  HEAD_WRITE_FORWARD: true;

  -- A dequeue in stage 2 takes the corrected next of the older dequeue from
  -- its stage-3 register.
  NEXT_FORWARD: true;

  -- An enqueue in stage 2 takes the tail written by the older enqueue.
  TAIL_FORWARD: true;

  -- A link read that meets a write in the write buffer takes the buffered data.
  BUFFER_FORWARD: true;

  -- A dequeue that takes the last cell and an enqueue to the empty queue
  -- write the empty flag in the same stage-3 cycle: the enqueue's clear wins.
  CLEAR_WINS: true;

  -- A pop planned on the stack that a free is pushed onto in the pop's issue
  -- cycle takes the freed cell. False pops the top registered at the plan.
  POP_FORWARD: true;

type
  cell: 1..CELLS;
  queue: 1..QUEUES;
  length: 0..CELLS;
  slot: 0..WB_DEPTH - 1;
  fill: 0..WB_DEPTH;
  place: enum { ON_QUEUE, ON_STACK, IN_PREFETCH, AT_INGRESS, AT_EGRESS };
  pop_phase: enum { POP_IDLE, POP_PLANNED, POP_ISSUED, POP_READ };

  enq_stage: record
    valid: boolean;
    q: queue;
    c: cell;
    tail: cell;
    to_empty: boolean;
  end;

  deq_stage: record
    valid: boolean;
    q: queue;
    head: cell;
    empty_seen: boolean;
    empty: boolean;
    next: cell;
    expect_empty: boolean;
    expect: cell;
  end;

  buffered_write: record
    addr: cell;
    next: cell;
  end;

  reference: record
    len: length;
    cells: array [0..CELLS - 1] of cell;
  end;

var
  even: boolean;

  tail_word: array [queue] of cell;
  head_word: array [queue] of cell;
  empty: array [queue] of boolean;
  link: array [cell] of cell;
  buffer: array [slot] of buffered_write;
  buffer_fill: fill;
  stack_head: cell;
  stack_empty: boolean;
  prefetch: cell;

  e1, e2, e3, e4: enq_stage;
  d1, d2, d3: deq_stage;
  enq_done: enq_stage;
  deq_done: deq_stage;
  push_cell: cell;
  pop: pop_phase;
  pop_cell: cell;
  pop_next: cell;

  ref: array [queue] of reference;
  where: array [cell] of place;

-- Link reads and the write buffer

function read_link(a: cell): cell;
var n: cell;
begin
  n := link[a];
  if BUFFER_FORWARD then
    for i: slot do
      if i < buffer_fill then
        if buffer[i].addr = a then n := buffer[i].next; end;
      end;
    endfor;
  end;
  return n;
end;

procedure post(a: cell; n: cell);
begin
  assert buffer_fill < WB_DEPTH "write buffer overflow";
  buffer[buffer_fill].addr := a;
  buffer[buffer_fill].next := n;
  buffer_fill := buffer_fill + 1;
end;

procedure drain();
begin
  link[buffer[0].addr] := buffer[0].next;
  for i: slot do
    if i + 1 < buffer_fill then
      buffer[i] := buffer[i + 1];
    end;
  endfor;
  buffer_fill := buffer_fill - 1;
  undefine buffer[buffer_fill];
end;

-- Reference queues in command order

procedure ref_push(q: queue; c: cell);
begin
  ref[q].cells[ref[q].len] := c;
  ref[q].len := ref[q].len + 1;
end;

procedure ref_pop(q: queue);
begin
  for i: 0..CELLS - 2 do
    if i + 1 < ref[q].len then
      ref[q].cells[i] := ref[q].cells[i + 1];
    end;
  endfor;
  ref[q].len := ref[q].len - 1;
  undefine ref[q].cells[ref[q].len];
end;

function quiet(): boolean;
begin
  return !e1.valid & !e2.valid & !e3.valid & !e4.valid
       & !d1.valid & !d2.valid & !d3.valid
       & buffer_fill = 0 & isundefined(push_cell) & pop = POP_IDLE;
end;

function stack_match(): boolean;
var c: cell; n: 0..CELLS + 1; on_stack: length;
begin
  on_stack := 0;
  for d: cell do
    if where[d] = ON_STACK then on_stack := on_stack + 1; end;
  endfor;
  if stack_empty then return on_stack = 0; end;
  c := stack_head;
  n := 1;
  while link[c] != c & n <= on_stack do
    if where[c] != ON_STACK then return false; end;
    c := link[c];
    n := n + 1;
  end;
  return where[c] = ON_STACK & n = on_stack;
end;

function queues_match(): boolean;
var c: cell;
begin
  for q: queue do
    if empty[q] != (ref[q].len = 0) then return false; end;
    if ref[q].len > 0 then
      if head_word[q] != ref[q].cells[0] then return false; end;
      if tail_word[q] != ref[q].cells[ref[q].len - 1] then return false; end;
      for i: 0..CELLS - 1 do
        if i < ref[q].len then
          c := ref[q].cells[i];
          if i + 1 < ref[q].len then
            if link[c] != ref[q].cells[i + 1] then return false; end;
          else
            if link[c] != c then return false; end;
          end;
        end;
      endfor;
    end;
  endfor;
  return true;
end;

-- Reset

startstate "reset"
begin
  undefine tail_word;
  undefine head_word;
  undefine buffer;
  undefine prefetch;
  undefine e1; undefine e2; undefine e3; undefine e4;
  undefine d1; undefine d2; undefine d3;
  undefine enq_done;
  undefine deq_done;
  undefine push_cell;
  undefine pop_cell;
  undefine pop_next;
  pop := POP_IDLE;
  undefine ref;
  e1.valid := false; e2.valid := false; e3.valid := false; e4.valid := false;
  d1.valid := false; d2.valid := false; d3.valid := false;
  enq_done.valid := false;
  deq_done.valid := false;

  even := true;
  for q: queue do
    empty[q] := true;
    ref[q].len := 0;
  endfor;
  for c: cell do
    if c < CELLS then link[c] := c + 1; else link[c] := c; end;
    where[c] := ON_STACK;
  endfor;
  stack_head := 1;
  stack_empty := false;
  buffer_fill := 0;
end;

-- Odd cycle: descriptor reads in stage 1, stage 3 of both pipelines, pop
-- completion, push, pop issue

rule "odd cycle"
  !even
==>
var ed: enq_stage; dd: deq_stage; bank_busy: boolean; n: cell;
begin
  undefine ed; ed.valid := false;
  undefine dd; dd.valid := false;
  bank_busy := false;

  -- stage 1 reads; a word written in this cycle reads as unknown
  if d1.valid then
    if !(d3.valid & !d3.empty & d3.next != d3.head & d3.q = d1.q) then
      if !isundefined(head_word[d1.q]) then
        d1.head := head_word[d1.q];
      end;
    end;
    d1.empty_seen := empty[d1.q];
  end;
  if e1.valid then
    if !(e3.valid & e3.q = e1.q) then
      if !isundefined(tail_word[e1.q]) then
        e1.tail := tail_word[e1.q];
      end;
    end;
  end;

  -- dequeue stage 3: response, head write or empty
  if d3.valid then
    if d3.empty then
      assert d3.expect_empty "EMPTY answered for a queue that holds cells";
    else
      assert !d3.expect_empty "cell returned from an empty queue";
      assert d3.head = d3.expect "dequeue returned the wrong cell";
      where[d3.head] := AT_EGRESS;
      dd.valid := true;
      dd.q := d3.q;
      dd.head := d3.head;
      dd.next := d3.next;
      if d3.next = d3.head then
        empty[d3.q] := true;
      else
        head_word[d3.q] := d3.next;
      end;
    end;
  end;

  -- enqueue stage 3: tail write, empty cleared
  if e3.valid then
    tail_word[e3.q] := e3.c;
    if e3.to_empty then
      if CLEAR_WINS | !(d3.valid & d3.q = e3.q & !d3.empty & d3.next = d3.head) then
        empty[e3.q] := false;
      end;
    end;
    ed := e3;
  end;

  -- pop completion with the checked entry read two cycles before
  if pop = POP_READ then
    if pop_next = pop_cell then
      stack_empty := true;
      undefine stack_head;
    else
      stack_head := pop_next;
    end;
    prefetch := pop_cell;
    where[pop_cell] := IN_PREFETCH;
    undefine pop_cell;
    undefine pop_next;
    pop := POP_IDLE;
  end;

  -- push of a freed cell, one write, on the top the completion leaves
  if !isundefined(push_cell) then
    if stack_empty then
      post(push_cell, push_cell);
    else
      post(push_cell, stack_head);
    end;
    stack_head := push_cell;
    stack_empty := false;
    where[push_cell] := ON_STACK;
    undefine push_cell;
  end;

  -- pop issue; the read sees the push posted just above
  if pop = POP_PLANNED then
    assert where[pop_cell] = ON_STACK "pop of a cell that is not on the stack";
    pop_next := read_link(pop_cell);
    bank_busy := true;
    pop := POP_ISSUED;
  end;

  if !bank_busy & buffer_fill > 0 then drain(); end;

  -- shift
  undefine d3; d3.valid := false;
  undefine e3; e3.valid := false;
  if ed.valid & ed.to_empty then e4 := ed; else undefine e4; e4.valid := false; end;
  d2 := d1;
  e2 := e1;
  undefine d1; d1.valid := false;
  undefine e1; e1.valid := false;
  enq_done := ed;
  deq_done := dd;
  even := true;
end;

-- Even cycle: stage 2 of both pipelines, head write, accept edge

ruleset eq: 0..QUEUES; ec: cell; dq: 0..QUEUES; fc: 0..CELLS; take: boolean do
  rule "even cycle"
    even
    & (eq = 0 -> ec = 1)
    & (eq != 0 -> where[ec] = AT_INGRESS)
    & (fc = 0 | where[fc] = AT_EGRESS)
    & (take -> !isundefined(prefetch))
  ==>
  var bank_busy: boolean; writes: 0..WB_DEPTH + 3;
  begin
    bank_busy := false;

    -- dequeue stage 2: empty decision, head, link read
    if d2.valid then
      if EMPTY_AT_STAGE2 then
        d2.empty := empty[d2.q];
      else
        d2.empty := d2.empty_seen;
      end;
      if HEAD_WRITE_FORWARD & e4.valid & e4.q = d2.q then
        d2.head := e4.c;
      elsif NEXT_FORWARD & deq_done.valid & deq_done.q = d2.q & deq_done.next != deq_done.head then
        d2.head := deq_done.next;
      end;
      if !d2.empty then
        d2.next := read_link(d2.head);
        bank_busy := true;
      end;
    end;

    -- enqueue stage 2: empty or linked, link writes posted
    if e2.valid then
      if TAIL_FORWARD & enq_done.valid & enq_done.q = e2.q then
        e2.tail := enq_done.c;
      end;
      e2.to_empty := empty[e2.q];
      if SAME_EDGE_DETECT & d2.valid & d2.q = e2.q & !d2.empty then
        if d2.head = e2.tail then e2.to_empty := true; end;
      end;
      if !e2.to_empty then
        post(e2.tail, e2.c);
      end;
      post(e2.c, e2.c);
    end;

    -- head write of an enqueue to an empty queue
    if e4.valid then
      head_word[e4.q] := e4.c;
    end;

    if !bank_busy & buffer_fill > 0 then drain(); end;

    -- pop plan: the top as registered at this edge
    if pop = POP_ISSUED then
      pop := POP_READ;
    elsif pop = POP_IDLE & isundefined(prefetch) & !stack_empty then
      pop := POP_PLANNED;
      pop_cell := stack_head;
    end;

    -- accept edge, dequeue ordered before enqueue
    writes := buffer_fill;
    if eq != 0 then writes := writes + 2; end;
    if fc != 0 then writes := writes + 1; end;
    if writes <= WB_DEPTH then
      if dq != 0 then
        d1.valid := true;
        d1.q := dq;
        if ref[dq].len = 0 then
          d1.expect_empty := true;
        else
          d1.expect_empty := false;
          d1.expect := ref[dq].cells[0];
          ref_pop(dq);
        end;
      end;
      if eq != 0 then
        e1.valid := true;
        e1.q := eq;
        e1.c := ec;
        where[ec] := ON_QUEUE;
        ref_push(eq, ec);
      end;
      if fc != 0 then
        push_cell := fc;
        if POP_FORWARD & pop = POP_PLANNED then
          pop_cell := fc;
        end;
      end;
      if take then
        where[prefetch] := AT_INGRESS;
        undefine prefetch;
      end;
    end;

    -- shift
    d3 := d2;
    e3 := e2;
    undefine d2; d2.valid := false;
    undefine e2; e2.valid := false;
    undefine e4; e4.valid := false;
    undefine enq_done; enq_done.valid := false;
    undefine deq_done; deq_done.valid := false;
    even := false;
  end;
endruleset;

-- Properties

invariant "descriptors, empty flags and links match the reference when idle"
  !quiet() | queues_match();

invariant "the free stack links exactly the free cells when idle"
  !quiet() | stack_match();

liveness "pipelines drain" quiet();

cover "same-edge enqueue finds the last cell taken"
  d3.valid & e3.valid & d3.q = e3.q & !d3.empty & e3.to_empty;
cover "EMPTY beside a same-edge enqueue"
  d3.valid & e3.valid & d3.q = e3.q & d3.empty;
cover "dequeue behind a dequeue of the same queue"
  d1.valid & d3.valid & d1.q = d3.q & !d3.empty;
cover "dequeue behind an enqueue to the empty queue"
  d1.valid & e3.valid & d1.q = e3.q & e3.to_empty;
cover "enqueue behind an enqueue of the same queue"
  e1.valid & e3.valid & e1.q = e3.q;
cover "pop issued as a free is pushed"
  pop = POP_PLANNED & !isundefined(push_cell);
cover "free pushed as a pop completes"
  pop = POP_READ & !even & !isundefined(push_cell);
