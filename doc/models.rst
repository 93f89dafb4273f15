Link-memory models
==================

The ordering rules of the link memory are checked with two Murphi models before
the RTL is written. ``murphi/bls_protocol.m`` holds the ledger protocol: the four
commands, one walker, the marker, the sweeper and reclaim, with every command and
walker step taken as one atomic event. ``murphi/bls_pipeline.m`` holds the
enqueue and dequeue descriptor pipelines, one link bank with its write buffer and
one free stack, cycle by cycle. Both are checked with rumur by
``murphi/run_models.sh``, which compiles each verifier with ``cc -O2 -mcx16``,
runs it on four threads with a limit of five minutes and fails on any error,
violated invariant or liveness property, unhit cover, deadlock, time-out or
missing tool. The models run outside CI.

Protocol model
--------------

The model has three cells, two queues, one free stack, a prefetch buffer of one
cell, an ingress that allocates and enqueues and an egress that dequeues and
frees. A link entry holds ``next``, ``owner``, the free or queued state and
``arrival_pass``. Descriptors hold head, tail, count and ``empty``, and the free
stack keeps its head, its bottom cell and a count. At reset every cell is on the
free stack.

Time is kept as periods. A period starts with the sweep of the pass before, then
the walker snapshots and walks the two queues and the free stack in turn, and
commands run at any point in between. The two bitmaps hold the marks of the
current and the last pass. ``arrival_pass`` is kept modulo four as in the RTL.
Reclaim is enabled once two whole passes have run since reset. It reads a
candidate's entry, returns it only when ``arrival_pass`` is neither the current
pass nor the one before, and aborts when an enqueue or free writes that entry or
writes a ``next`` that names it between the read and the write.

The walker follows the rule from design review finding R3. It counts removals
after its snapshot (dequeues, and pops below the cells pushed since), completes
when they reach the snapshot count, and when overtaken resumes at the ``next``
of the last removed snapshot cell, taken from the removing command's link read.

Neighbors are bounded as the specification requires: a cell taken by the
ingress or the egress must be returned before the second period boundary after
it was taken, which is the pass-counter form of "returned within ``P``". The
egress may also drop one held cell, so reclaim has a true orphan to return.

The checks are:

.. list-table::
   :header-rows: 1

   * - property
     - kind
   * - Each list, followed from its head, reaches its tail (``next`` equals the
       cell) after exactly ``count`` cells, all of its own owner and state, and
       every cell is on exactly one list or in the prefetch buffer, at a
       neighbor, or lost
     - invariant
   * - No live cell is reclaimed
     - assertion in reclaim
   * - No cross-link flag (entry or bitmap), broken-list flag or count flag on
       the healthy ledger
     - assertions in the walker and marker
   * - A dequeue or pop reads an entry of its own list
     - assertions
   * - A pass end is reachable from every state, and so is the return of a lost
       cell
     - liveness
   * - No state without an enabled rule
     - deadlock
   * - A queue walk is overtaken while newer cells are queued, a stack walk is
       overtaken while newer cells are pushed (the R3 cases), and an orphan is
       reclaimed
     - cover

Pipeline model
--------------

The model has three cells, two queues, one link bank, a write buffer of three
entries and one free stack with a one-cell prefetch buffer. Every table of the
command path is present: the enqueue words (``tail``), the dequeue words
(``head``), the ``empty`` flags, the link entries (``next``) and the write
buffer. One rule is one clock edge. Transfers are accepted only at the edge
ending an even cycle, and at one edge the dequeue is ordered before the
enqueue.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - enqueue
     - dequeue
   * - 0
     - accept edge
     - port register
     - port register
   * - 1
     - odd
     - enqueue word read
     - dequeue word read
   * - 2
     - even
     - ``empty`` read, tail forward, same-edge check, link writes posted
     - ``empty`` read, head forward, link read issued
   * - 3
     - odd
     - enqueue word write, ``empty`` cleared for an empty queue
     - response, dequeue word write or ``empty`` set
   * - 4
     - even
     - dequeue word (head) write for an empty queue
     -

A descriptor word read in the cycle in which the same word is written reads as
unknown, and the verifier stops on any use of an unknown value. Per cycle the
bank serves the dequeue read first, then a pop, then a write-buffer drain. A
free is pushed in one write in the cycle after its accept edge, and is never
held off for a pop. A pop is planned in an even cycle when the prefetch buffer
is empty and no pop is in flight, and takes the top as it stands at that
cycle's edge. It reads the bank in the odd cycle after and completes two
cycles later, when the popped cell enters the buffer. A free pushed in the
pop's issue cycle is the cell popped (``POP_FORWARD``), and the pop's read
sees that push. A free pushed in the completion cycle links to the top that
the pop leaves. An enqueue or free is accepted only when the write buffer has
room for the writes it will post.

A reference queue per queue is updated at the accept edge. Each response is
checked against it (the right cell, in order, once, and EMPTY only when the
reference is empty). With every pipeline idle and the write buffer drained,
the head and tail words, the ``empty`` flags and the link chains must match the
reference, and the free stack must link exactly the free cells. From every
state an idle pipeline must be reachable. Covers show that the same-edge
cases, back-to-back commands on one queue, and frees pushed in a pop's issue
and completion cycles occur.

Size and run time
-----------------

Last runs, rumur 2025.02.02, the protocol model on three threads and the
pipeline model on two:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - ``bls_protocol``
     - 13,127,667
     - 224 s
     - pass
   * - ``bls_pipeline``
     - 854,302
     - 29 s
     - pass

Findings
--------

Each case below was found by the model with the named rule changed back to the
form first read from the plan or from the ordering rules. With the fix in
place both models pass. Each case is a directed testbench case. Edges A1, A2
and so on are successive accept edges.

.. list-table:: Protocol model
   :header-rows: 1

   * - case
     - steps
     - expected
     - seen without the fix
     - fix
   * - Pass count moved at the period start
     - Pass 0: c1 is enqueued to q1 and walked. c2 is popped before the stack
       walk reaches it, allocated and enqueued to q1 after q1's snapshot.
       Period 1: c1 and c2 are dequeued before q1's snapshot and the egress
       holds them. Period 2 sweep: c2 is unmarked in passes 0 and 1, and its
       ``arrival_pass`` is 0.
     - c2 stays with the egress, which returns it within ``P``.
     - Reclaim sees arrival 0 as neither pass 2 nor pass 1 and returns c2 to
       the free list while the egress holds it.
     - The pass count moves when the sweep ends and the walks start, so the
       guard compares against the pass just swept and the one before.
   * - Prefetch cells marked at the stack snapshot
     - Pass 1: c2 is popped into the prefetch buffer before the stack walk
       reaches it. Period 2: c2 is allocated before the stack snapshot and
       held by the ingress. Period 3 sweep: c2 is unmarked in passes 1 and 2.
     - c2 stays with the ingress.
     - c2 still has its ``arrival_pass`` from reset and is reclaimed while
       held.
     - The stack walk marks the prefetch cells when it ends, also when the
       stack was empty or the walk completed by pops.
   * - Prefetch marks raising the bitmap check
     - The stack walk walks c1, then c1 is popped into the prefetch buffer, and
       the walk ends.
     - No flag.
     - Marking the prefetch buffer finds c1's bit set with an old
       ``arrival_pass`` and flags a cross-link.
     - Prefetch marks set the bit without the cross-link check.

.. list-table:: Pipeline model
   :header-rows: 1

   * - case
     - steps
     - expected
     - seen without the fix
     - fix
   * - Same-edge dequeue takes the last cell
     - A1: enqueue q2 c1. A2: enqueue q2 c2 and dequeue q2.
     - The dequeue returns c1, and q2 holds c2.
     - The enqueue links c1 to c2, the dequeue sets ``empty``, and c2 is lost.
     - The stage-2 detection of rule 2.
   * - Same-edge set and clear of ``empty``
     - A1: enqueue q1 c1 and dequeue q1 (EMPTY). A3: enqueue q1 c2 and dequeue
       q1.
     - The A3 dequeue returns c1, and q1 holds c2.
     - The dequeue's set of ``empty`` in stage 3 lands with the enqueue's
       clear, and q1 shows empty while holding c2.
     - The enqueue's clear wins.
   * - EMPTY decided in stage 1
     - A1: enqueue q1 c1 to the empty q1. A2: dequeue q1.
     - c1.
     - The dequeue reads ``empty`` in the cycle that clears it and answers
       EMPTY.
     - The dequeue decides EMPTY in stage 2.
   * - Head written in the next even slot
     - A1: enqueue q1 c1 and dequeue q1 (EMPTY). A2: dequeue q1.
     - c1.
     - The A2 dequeue uses the head word before the head write lands.
     - Forward the head from the stage-4 head write.
   * - Back-to-back dequeues
     - A1: enqueue q1 c1. A3: enqueue q1 c2. A4 and A5: dequeue q1.
     - c1, then c2.
     - The second dequeue's head read meets the first's head write (unknown).
     - Rule 3, the corrected next from the stage-3 register.
   * - Back-to-back enqueues
     - A1: enqueue q1 c1. A2: enqueue q1 c2.
     - q1 holds c1, c2.
     - The second enqueue's tail read meets the first's tail write (unknown).
     - Forward the tail from the older enqueue's stage 3.
   * - Link read behind a buffered write
     - q1 holds c2, whose own entry (``next`` = c2) is still in the write
       buffer, while the bank still holds c2's free-stack link to c3. Dequeue
       q1.
     - c2, and q1 becomes empty.
     - The dequeue reads ``next`` = c3 from the bank and makes the free cell
       c3 the head of q1.
     - Rule 3, the buffered data.
   * - Free pushed as a pop issues
     - The stack holds c2 and c3, the prefetch buffer is empty and the egress
       holds c1. A1: a pop is planned on the stack, and c1 is freed.
     - The pop takes c1, and the stack still holds c2 and c3.
     - The pop takes c2, the push links c1 to c2, and the pop's completion
       sets the top to c3 over c1, so c1 is lost.
     - The pop takes the cell pushed in its issue cycle.

Decisions for the specification
-------------------------------

The models rest on these choices, which the specification must state:

#. The pass count that ``arrival_pass`` records moves when the sweep ends and
   the walks of the new pass start. During the sweep it still names the pass
   being swept, and reclaim returns a cell only when ``arrival_pass`` is
   neither that pass nor the one before.
#. The enqueue that links an old tail rewrites that entry whole, with the
   current pass as its ``arrival_pass``, because the enqueue word does not
   hold the old value.
#. The free-stack walk marks the prefetch cells when it ends, in every pass,
   without the cross-link check.
#. An orphan candidate whose ``arrival_pass`` stops reclaim is live (the model
   reaches such candidates held by a neighbor), so the orphan flag is raised
   only for a cell that reclaim returns.
#. Each free stack records its bottom cell, which serves as the snapshot tail.
   Pops of cells pushed after the snapshot are not removals.
#. A walker decides whether it has been overtaken when it reads a cell, and
   skips the owner and state check only from then on.
#. Both pipelines read ``empty`` in stage 2, after the stage-3 updates of the
   commands accepted one edge earlier. The dequeue decides EMPTY there, not in
   stage 1.
#. The same-edge case of rule 2 is detected in the enqueue's stage 2: the
   dequeue of the same queue in stage 2, not answering EMPTY, holds as its head
   (after forwarding) the enqueue's old tail (after forwarding). The enqueue
   then posts only its own entry, clears ``empty`` in stage 3 and writes the
   head in stage 4. The detection is needed (first pipeline case) but not
   sufficient alone: the enqueue's clear must also win over the dequeue's set
   in the same stage-3 cycle.
#. A dequeue in stage 2 takes its head from, in order: an enqueue-to-empty
   head write of the same queue in the same cycle, the stage-3 register of the
   older dequeue of the same queue when that dequeue did not take the last
   cell, and otherwise its stage-1 read.
#. An enqueue in stage 2 takes its tail from the older enqueue of the same
   queue when that one was in stage 3 during the read.
#. A link read (dequeue or pop) takes the youngest matching write-buffer entry
   over the bank. This includes a pop that follows a push in the next cycle,
   and a pop of the cell pushed in the pop's own cycle.
#. A free is never held off for a pop. A pop takes the top registered at its
   plan, or the freed cell when that cell is pushed onto the stack in the
   pop's issue cycle. A push in the pop's completion cycle links to the top
   that the pop leaves.
#. A descriptor word read in the cycle it is written is treated as unknown,
   so no design may rely on the macro's read-during-write behavior.
#. An enqueue (two writes, one for an empty queue) or free (one write) is
   accepted only when the write buffer has room for its writes.

Rule 4 holds in the protocol model, where a snapshot is one atomic event
between commands. Rule 5 is assumed in the pipeline model, not derived.

What the models leave out
-------------------------

Both models leave out SEC-DED (the corrected ``next`` equals the bank output),
the ``broken`` bit, the totals ``enq_total`` and ``deq_total``, ``eop``, the
admission counters and rebuilt port totals, more than one walker, bank or free
stack, the choice of stack to pop, the LFSR refill, a prefetch buffer deeper
than one cell and its hold of freshly freed cells. The protocol model checks
that a lost cell can still be returned, not how many periods it waits. It
sweeps by deciding the candidates in one step, which is exact because no walk
runs during the sweep. The pipeline model has no walker reads, snapshots,
reclaim or scrub accesses on the bank, and keeps the two queues of a
descriptor row as separate words. Cross-link and broken-list detection on a
damaged ledger is not checked, only the absence of false flags.
