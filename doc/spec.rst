Hollyford-BLS specification
===========================

Hollyford-BLS keeps the link memory of one switch pipe and audits it while
traffic runs. It holds the next-pointer chains of 8,192 buffer cells, the
heads, tails and counts of 512 queues, and four free stacks, and it walks all
of them once every pass period to find cross-linked, broken and orphaned lists
and to check the admission counters. The chip places it four times, once per
pipe. It is a flat ASAP7 block of about 53,000 cells and ten SRAM macros,
clocked at 850 MHz (1,176 ps). What the neighbors see is in the interface
description; this page is the design behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Job
   * - ``bls_cmd``
     - Enqueue and dequeue descriptor pipelines with their forwarding, the
       ``empty``, ``snap_parity``, ``severed`` and ``word_error`` flops,
       queue snapshots,
       command events.
   * - ``bls_link_array``
     - Four link banks, an arbiter and write buffer per bank, SEC-DED encode,
       decode, replay and write-back, initialization of the free threads.
   * - ``bls_freelist``
     - Four free stacks, push and pop, the choice of stack to pop, the
       eight-cell allocation prefetch buffer, stack snapshots.
   * - ``bls_walk_sched``
     - Pass period, pass number, sweep start, walker assignment.
   * - ``bls_walker``
     - One walker: snapshot, chase, count, mark, flag.
   * - ``bls_marker``
     - Pass bitmaps, marks, cross-link check, sweep for orphan candidates.
   * - ``bls_reclaim``
     - Checks orphan candidates and returns them to the free list.
   * - ``bls_accounting``
     - 64 admission counters and their rebuilt totals.
   * - ``bls_ring``
     - Ring node on ``ring_clk``, control and status registers in the core
       domain, and the crossing between them.
   * - ``bls_tap``
     - IEEE 1149.1 TAP on ``tap_tck``.
   * - ``bls_mbist``
     - March C- on all ten macros.
   * - ``bls_link_ram``, ``bls_regfile_ram``, ``bls_sync``,
       ``bls_reset_sync``
     - Wrappers for macros, synchronizers and reset synchronizers. Nothing
       else instantiates a kit cell or macro.
   * - ``bls_clock_gate``
     - Wrapper for the kit's integrated clock gate (``ICGx1_ASAP7_75t_R``).
       Every clock gate of the block is an instance of it (see Clock gating).

The walker count is ``WALKERS`` in ``hollyford_bls_pkg``, four in this build.
Only four walkers keep the pass bounds that the interface gives. With more, a
pass over one long queue, under one or two saturated banks, or with many
orphans can run past them (see Throughput and pass time).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instances
     - Macro
     - Organization
   * - link bank 0 to 3
     - ``fakeram7_2048x39``
     - bank = cell[1:0], row = cell[12:2]; one (39,32) SEC-DED word a cell
   * - descriptor 0, 1
     - ``fakeregfile_128x64``
     - enqueue words; macro = queue[0], row = queue[8:2], half = queue[1]
   * - descriptor 2, 3
     - ``fakeregfile_128x64``
     - dequeue words; macro = 2 + queue[0], same row and half
   * - bitmap 0, 1
     - ``fakeregfile_128x64``
     - marks of even and odd passes; word = cell[12:6], bit = cell[5:0]

A link entry holds 32 data bits under a (39,32) SEC-DED code:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - next
     - Next cell of the list. A next equal to the cell itself ends the list.
   * - 13
     - eop
     - End-of-packet bit of this cell.
   * - 22:14
     - owner
     - Queue that holds the cell (0 on a free stack).
   * - 23
     - state
     - 0 free, 1 queued.
   * - 25:24
     - arrival_pass
     - Pass number modulo four when an enqueue, free or reclaim last wrote the
       entry.
   * - 31:26
     - spare
     - Zero.

A descriptor half-row is 32 bits. The enqueue word holds ``tail`` (13),
``tail_eop`` (1) and ``enq_total`` (14), and the dequeue word ``head`` (13),
``deq_total`` (14) and ``broken`` (1). Each field group that is written alone
carries its own parity bit, so a masked write of one group never needs a read:
the enqueue word has one parity bit over the whole word, and the dequeue word
one over ``head`` and one over ``deq_total`` and ``broken``. The count of a
queue is ``enq_total - deq_total`` modulo 2^14. ``empty``, ``snap_parity``,
``severed`` and ``word_error`` for every queue are flops (2,048 in all).

Our own behavioral models of both macros stand in for the kit's, whose
regfile model has the wrong ports and whose RAM model ORs writes. A read and a
write of one regfile address at one edge return the old data. Both models take
a seeded fault from plusargs for the BIST tests.

Cycles and parity
-----------------

``even_cycle`` is high in the first cycle after the core reset releases and
every second cycle after. All four command links transfer at the edge that
ends an even cycle. A command accepted at the edge ending cycle ``a`` is in
stage 0 (its port register) in cycle ``a+1``, which is odd.

Command pipeline
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Stage
     - Cycle
     - Enqueue
     - Dequeue
   * - 1
     - a+1, odd
     - Enqueue word read, ``empty`` and ``snap_parity`` sampled, queue
       compared with the commands of the previous edge.
     - Dequeue word read, ``empty`` and ``snap_parity`` sampled, queue
       compared likewise.
   * - 2
     - a+2, even
     - Tail, ``tail_eop`` and ``enq_total`` from the word or the previous
       enqueue; ``enq_total`` + 1; parity check.
     - Head H from registered selects; H issues its link read (``deq_lr``)
       to bank H[1:0].
   * - 3
     - a+3, odd
     - Enqueue word written; link writes posted (new cell on ``enq_lw[0]``,
       old tail on ``enq_lw[1]``).
     - SEC-DED corrected entry into the response register and the dequeue
       word write (head = corrected next, ``deq_total`` + 1).
   * - 4
     - a+4, even
     - Head write for a queue that was empty, or a broken mark; ``enq_ev``;
       ``empty`` cleared.
     - ``deq_rsp_valid``, ``deq_ev``; ``empty`` written.

The response register is loaded at the edge ending a+3, so ``deq_rsp_valid``
is high in cycle a+4. A dequeue whose corrected next equals H took the last
cell and sets ``empty``. Each stage keeps the whole state of its queue after
the command (head, totals, broken, empty), so a command needs forwarding only
from the command of the previous edge: older ones have reached the macros and
flops by the time it reads them. The stage-2 head comes from, in order of
priority: a pending head write of an enqueue to the empty queue, the stage-3
result of the previous dequeue of the queue (corrected next), and the
descriptor read. The first two meet only when that dequeue took the last cell
and an enqueue at the same edge refilled the queue, and the head write is then
the newer. All selects are registered in stage 1, so stage 2 is the regfile
output, a half-row select and one 3:1 multiplexer to ``deq_lr_cell``.

When an enqueue in stage 2 finds a dequeue of the same queue in stage 2 whose
head is the enqueue's old tail, the dequeue is removing the last cell, so the
enqueue treats the queue as empty: it writes the head and posts no old-tail
link. At one edge an enqueue's clear of ``empty`` wins over a dequeue's set.

The link writes are posted in stage 3 from registers, so the regfile output
and the tail compare stay out of the write-buffer logic.

Descriptor writes of the dequeue words use the write port in odd cycles for
dequeues and in even cycles for head writes and broken marks, so they never
collide.

Descriptor words
~~~~~~~~~~~~~~~~

Parity is odd, so an all-zero word reads as an error. Initialization writes
0x1000_0000 to every enqueue word and 0x2000_2000 to every dequeue word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Word
     - Bits
     - Field
   * - enqueue
     - 12:0
     - ``tail``
   * -
     - 13
     - ``tail_eop``
   * -
     - 27:14
     - ``enq_total``
   * -
     - 28
     - parity over 27:0
   * - dequeue
     - 12:0
     - ``head``
   * -
     - 13
     - parity over 12:0
   * -
     - 27:14
     - ``deq_total``
   * -
     - 28
     - ``broken``
   * -
     - 29
     - parity over 28:14

A parity error in a field group that a command uses makes the queue broken,
and a dequeue then answers ERROR, which wins over EMPTY. An enqueue that meets
a parity error still writes its new cell's link and the enqueue word and
raises ``enq_ev``, but posts no old-tail link, because the tail is unknown. It
then marks the queue broken in the even slot, with ``deq_total`` set to the new
``enq_total`` so that the count reads 0. An uncorrectable next answers ERROR
for that dequeue, loses the cell (no ``deq_ev``, ``deq_total`` unchanged) and
sets ``broken``. A broken queue issues no link read, and enqueues to it link
normally. Snapshots report ``broken`` but never write the dequeue word.

A snapshot can find the enqueue word in error while no enqueue comes to read
it. Dequeues never read that word, so the queue would go on serving its
cells, while the snapshot reports it broken, its walk is skipped and its tail
is not marked (``tail_live`` low). Reclaim then returns the cells two passes
later, and a cell would be offered by allocation and served by the queue. So
such a snapshot breaks the queue. It sets the queue's ``word_error`` flop at
the edge ending s+2 (s is the even cycle of the snapshot's reads, described
below), and a dequeue that finds the flop set in stage 1, which
is every dequeue taken at that edge or later, answers ERROR, issues no link
read and sets ``broken`` as for a parity error in its own word (``deq_total``
unchanged). The find also raises the uncorrectable flag with the queue and
cell 0 in the even cycle s+2, as a broken mark does, and does so in every pass
until an enqueue rewrites the word. It shares the flag event with the
dequeues' broken marks, and a mark in the same cycle wins the log, which then
names the other queue. The first dequeue after the find raises the flag once
more, unless an enqueue has already marked the queue broken, in which case the
dequeue finds ``broken`` set and raises nothing. A snapshot whose queue had an
enqueue at the edge ending s-2 takes the tail from that enqueue and sets no
flop, because that enqueue rewrites the word at the edge ending s+1, so the
word in error is never used. ``word_error`` clears only at a core reset.

We keep the find in a flop rather than write ``broken`` into the dequeue word
because the dequeue word's write port is taken in both slots at full rate
(dequeues in odd cycles, head writes in even cycles), and a queued write would
need its own forwarding to the younger commands. The flop needs none. A
dequeue taken at the edge ending s still reads the flop clear and can answer
OK, but it ends in cycle s+4, and reclaim cannot return the queue's cells
before the sweep that follows the next pass, more than P cycles later.

A walker can meet an uncorrectable next before any dequeue does. Its walk ends
at that cell, so the cells behind it go unmarked and reclaim returns them two
passes later, the tail among them. That is right for them, since no pointer
that a command reads leads to them any more. The tail, however, is still in the
enqueue word, and an enqueue that rewrote it would send a free stack into the
queue, or corrupt the list that the cell has joined since. So the walker's
uncorrectable flag on a queue sets that queue's ``severed`` flop two edges
later, and an enqueue that finds it set in stage 1 posts no old-tail link. It
still writes its own cell's link and the enqueue word and raises ``enq_ev``,
and its cell is lost to the queue like those behind the bad word. Dequeues go
on returning the cells ahead of it, and the dequeue that reads it answers
ERROR and sets ``broken``. ``severed`` clears only at a core reset. An enqueue
taken before the flop is set links the tail normally, which is safe because
reclaim cannot take the tail until the sweep after the next pass.

The cell whose word is uncorrectable is never reclaimed, because reclaim
cannot trust its ``arrival_pass``. It stays out of circulation until the next
core reset.

Snapshots read both words of the queue in even cycle s, keep the head write
that lands at the same edge, merge the commands of the edge ending s-2 in
s+2, and answer in s+3. ``snap_parity`` resets to 0, and the scheduler walks
pass 1 first.

Link array
----------

Per bank and cycle the arbiter grants one access in this order: dequeue read,
free-list pop, due reclaim read, due walker reads, urgent drain, aged scrub
write-back, walker reads (rotating), write-buffer drain, reclaim, scrub
write-back. A drain is urgent once its
buffer holds three of its 20 writes, and a scrub write-back is aged once it has
waited 15 cycles. Dequeue reads come in even cycles and pops in odd cycles, so
neither ever waits. ``wbuf_busy`` rises in the cycle after any buffer holds 14
writes. The commands taken before the ready falls can post at most six more
(two enqueues and a free, or a reclaim push in place of the free), so a buffer
never holds more than 20. Reclaim pushes are gated by ``wbuf_busy`` like frees.

The due reads keep the commands from starving the walkers. A bank whose cells
carry a steady share of the commands keeps three or more writes buffered, and
without the turns its drains would hold the walkers off for as long as the
load lasts, so that no pass would end. A bank's walker wait counts
the cycles in which a waiting walker lost the bank, and a reclaim read counts
the cycles it has been up. After eight such cycles the read is due and goes
ahead of drains and scrub write-backs, so only dequeue reads and pops can
still hold it off. They leave a bank free at least one cycle in four, because
dequeue reads take even cycles and the pop planner never pops one stack in two
plans running, so a due read is served within 12 cycles of its first loss.
A walker's chase that loses to an urgent drain in the cycle after its grant
does not count toward the wait, so two grants can be 13 cycles apart. A
reclaim read is due whenever it has waited. The walkers are due only while
``pass_late`` is high, which ``bls_walk_sched`` raises once half of P has gone
with the sweep or the walks still running. A pass that ends within P/2
therefore leaves the whole bank to the commands. A pass still running at P/2
takes turns from then on, also while it keeps its time, and its turns can
displace the drains of a bank that carries a burst. The turns do not change the
write-buffer bound above, which already holds with no drain at all between
the rise of ``wbuf_busy`` and the last write of the commands taken before it.

A scrub write-back is cancelled when any write to its entry is posted after
the read that found the error, so it never restores a stale word over a newer
one. A late grant that the walker does not take is a wasted read and is not
checked. Each bank gives its late grant to one chasing slot at most, since two
slots granted together would OR their rows into one read.

Every link read returns data that includes every write posted before the read
was issued, from the write buffer when the bank does not hold it yet. A pop
also sees a write posted in its own cycle, because the only such write to its
row is the push of the cell that it pops (see ``pop_lr_*``). An error injected
into that push is therefore found by the pop.

The walker loop is the block's critical path: a walker's next address comes
from the bank output in the cycle after its read. The bank output's raw next
pointer goes through the bank decode, a four-way late grant, the address
multiplexer and the BIST multiplexer to the bank address. SEC-DED and the
write-buffer compare run off the loop. When the checked entry differs from
the raw one (a corrected word, or a read that hit a pending write), the check
in the following cycle squashes the read that used the raw pointer and the
walker replays it with the checked next. A corrected word is also written
back.

Unit interfaces
---------------

These are the signals between units in ``hollyford_bls``. Cycle numbers are
relative to the request.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signals
     - Timing and meaning
   * - ``deq_lr_*``
     - ``bls_cmd`` raises ``deq_lr_valid`` with a cell in an even cycle k; it
       is always granted. In cycle k+1 ``deq_lr_entry`` is the corrected entry
       (buffered write data where one is pending) and
       ``deq_lr_uncorrectable`` its status.
   * - ``pop_lr_*``
     - The same for ``bls_freelist`` pops, which come in odd cycles. A pop is
       planned in even cycle e, issued from registers in e+1, its checked
       entry registered in e+2. The pop comes off the stack's count at the
       issue edge, the one ending e+1, and the stack's top follows at the
       edge ending e+3 (a cut sets the count to 0 there). ``pop_ev`` leaves
       in e+5. The planner skips a stack that is empty or was popped by the
       previous plan, so the fullest stack gives at most every other pop, and
       with one non-empty stack pops come every fourth cycle. It also skips a
       stack that was pushed in e-1, is the bank of a free that
       ``free_ready`` can take at the edge ending e, or takes a reclaimed
       cell there, unless that stack holds at least 64 cells more than every
       other non-empty stack. When that skips every stack that could be
       popped, the pushed stacks are planned again, so a lone non-empty
       stack, or two that take frees in turn, are still popped. Of the stacks left it pops the one with the most cells, and
       equal counts go to the first stack counted from an LFSR offset. The counts and the 64-cell lead are
       compared from registers loaded at the edge ending e-1 with that edge's
       push added.
       This is exact for every stack the planner may take, because counts
       change only at the edges ending odd cycles, and a pop issued or
       completing there is on a stack that the planner skips or finds empty.
       Such a pop can only make the lead seen by the planner smaller than
       the true one.
       The one exception is a stack cut by a pop at the edge ending e-1,
       whose count still stands before the cut, so the planner can take it
       as the fullest. That costs balance for one plan and no cell.
       A free or reclaim push to the planned stack that lands in e+1 comes
       after the top was registered, so the pop takes the pushed cell
       instead. The push still links to the old top, and the pop's
       completion makes that top current again. A push may also land in the
       cycle in which a pop of its stack completes, and links to the top that
       pop leaves. A snapshot taken in that cycle sees the pop applied.
       A popped cell that was pushed in e+1 waits two offer slots in the
       prefetch buffer, and one pushed in e-1 waits one, so that no freed
       cell is offered within eight cycles of its free. The cells behind it
       wait too.
   * - ``wk_rd_*``, ``wk_raw_*``, ``wk_chk_*``
     - A walker raises ``wk_rd_valid`` with a cell in cycle k and sees
       ``wk_rd_grant`` in the same cycle. A walker granted in k-1 is granted
       in k only for the raw next of that read, and any other request waits
       at least a cycle, as does a request that differs from the walker's
       request in k-1. When granted, ``wk_raw_valid`` and
       the raw bank data (uncorrected, unforwarded) follow in k+1, and
       ``wk_chk_valid`` with the checked entry and ``wk_chk_uncorrectable``
       in k+2. ``wk_chk_replay`` comes in k+3 and means that the raw next
       differed from the checked next; no other field causes a replay. The
       walker then drops the check of k+3 and every read issued since k+1,
       and reissues from the checked next in k+3, granted in k+4 at the
       earliest. A walker may issue one read in the cycle in which its walk
       meets an end of list; that read is dropped and costs one bank
       access.
   * - ``enq_lw_*``, ``push_lw_*``
     - Posted writes, taken unconditionally into the write buffers. Up to two
       enqueue writes and one push a cycle.
   * - ``wbuf_busy``
     - High in the cycle after any write buffer holds 14 of its 20 writes.
       Command links that post writes are not ready while it is high.
   * - ``rc_rd_*``
     - Reclaim raises ``rc_rd_valid`` and holds it until ``rc_rd_grant``. The
       checked entry comes in ``rc_rd_entry`` with ``rc_rd_rsp_valid`` in the
       cycle after the grant.
   * - ``inject_*``
     - While ``inject_arm`` is high, the next write on ``enq_lw[1]``
       (``inject_target`` 0) or ``push_lw`` (1) has bit ``inject_bit`` of its
       codeword flipped after encoding, and bit ``inject_bit`` + 1 too when
       ``inject_double`` is high. ``inject_done`` pulses when it is written.
   * - ``qsnap_*``
     - ``bls_walk_sched`` requests a queue snapshot in an even cycle s.
       ``bls_cmd`` answers in cycle s+3 with one cycle of
       ``snap_rsp_valid``, the queue, head, tail, count (0 when empty),
       broken and ``tail_live``. The snapshot sees every command accepted
       before cycle s and none accepted at the edge ending s or later, and it
       sets the queue's ``snap_parity`` to the pass parity at the edge ending
       s. ``tail_live`` is high when the queue is not severed and the tail
       was read without a parity error. ``severed`` is read in cycle s
       through the enqueue read port of the queue flags, which no enqueue
       uses in an even cycle. A snapshot that reads the enqueue word with a
       parity error sets the queue's ``word_error`` flop at the edge ending
       s+2 and raises the uncorrectable flag in cycle s+2 (see Descriptor
       words).
   * - ``fsnap_*``
     - The same for a free stack, answered by ``bls_freelist``: head is the
       top of the stack, tail its bottom.
   * - ``enq_ev_*``, ``deq_ev_*``
     - One cycle per committed enqueue and successful dequeue, in the cycle
       of the dequeue response (a+4). ``deq_ev_next`` is the corrected next
       of the removed cell. ``*_followed`` is high when the queue's
       ``snap_parity`` equalled the pass parity in stage 1, that is when the
       command came after the queue's snapshot in this pass.
   * - ``pop_ev_*``, ``push_ev_*``
     - One cycle per completed pop (with the popped cell's corrected next)
       and per push, with ``*_followed`` as for queues.
   * - ``prefetch_*``
     - The cells in the allocation prefetch buffer. The walker of free stack 0
       marks them at the end of its walk.
   * - ``wk_start``, ``wk_start_is_stack``, ``wk_start_list``
     - The scheduler starts walker w in the cycle in which it requests the
       snapshot. The walker takes the snapshot response whose queue or stack
       matches its list.
   * - ``wk_flag_*``
     - A walker raises ``wk_flag_valid`` for one cycle with the flag's kind,
       cell, list and ``wk_flag_stack``. The registers log it. An
       uncorrectable flag of a queue walk sets that queue's ``severed`` flop
       in ``bls_cmd`` at the second edge after it, and one of a stack walk
       sets that stack's ``held`` flop in ``bls_reclaim`` at the next edge.
   * - ``cut_valid``, ``cut_stack``
     - ``bls_freelist`` raises ``cut_valid`` for one cycle with the stack when
       a pop completion cuts the stack (the edge ending e+3 in the
       ``pop_lr_*`` timing). It clears that stack's ``held`` flop.
   * - ``mark_*``
     - A walker holds ``mark_valid`` with the cell and the entry's
       ``arrival_pass`` until ``mark_ready``. The marker takes one mark a
       cycle.
   * - ``sweep_start``, ``sweep_done``
     - The scheduler starts the sweep at the beginning of a period; walks of
       the new pass start after ``sweep_done``.
   * - ``cand_*``
     - Orphan candidates from the sweep, valid and ready.
   * - ``pass_late``
     - Registered in ``bls_walk_sched``: high from P/2 cycles after the start
       of a period while its sweep or walks still run. The link array makes
       walker reads due only while it is high.
   * - ``pass_end``
     - One cycle after the last walk of the pass ends. The accounting unit
       then compares every rebuilt total with its counter.

Walk, mark, sweep and reclaim
-----------------------------

A pass walks all 512 queues and the four free stacks. Passes start every
P = 12,288 x 8 / min(``WALKERS``, 8) cycles, 24,576 cycles (28.9 us) with the
four walkers of this build. A period begins with the sweep of
the pass before and then walks its own pass.

A walker chases from the snapshot head, one cell a cycle when its bank is
granted, and marks each cell it walks. It counts the removals from its list
that follow the snapshot: followed dequeues of its queue, or, for a free stack,
followed pops once they reach below the cells pushed since the snapshot. The
walk is complete when the cells walked plus the removals reach the snapshot
count. When the removals pass the walker's position, it has been overtaken: it
resumes at the next of the last removed snapshot cell (``deq_ev_next`` or
``pop_ev_next``) and walks exactly count minus removals more cells. The walker
decides whether it has been overtaken when it reads a cell, and skips the owner
and state check only from then on. A free stack records its bottom cell, which
serves as the snapshot tail. Before it
is overtaken, an entry whose owner or state does not match the list raises
cross_link. Reaching an end of list before the snapshot tail, or passing the
count without reaching the tail, raises broken_list. An uncorrectable word
ends the walk and raises uncorrectable. On a queue it also sets
``severed`` (see Descriptor words), and on a free stack it holds that stack's
bank back from reclaim, as described below.

The marker reads the cell's word in the bitmap of the pass parity, and one
cycle later checks the bit and sets it with a masked write. No design relies on
a read and a write of one regfile word at one edge. When the mark ahead writes
the same word, the read is skipped and the word is forwarded. A bit already
set, on a cell whose ``arrival_pass`` is not the current pass, raises
cross_link. Prefetch marks and the mark of an uncorrectable cell carry the
current pass, so they never raise it.

The scheduler hands out free stacks 1 to 3 first, then the queues in order,
and starts stack 0 only when the walks of stacks 1 to 3 have ended, ahead of
the queues still waiting. Stack 0's walker then marks the prefetch buffer, so a
cell popped from any stack before that point is marked either on its stack or
in the buffer. The first period after reset has no sweep, because the bitmaps
were cleared at reset, and pass 1 is the first pass walked. A period is
exactly P cycles from ``sweep_start``. When its work does not end inside it,
``pass_overrun`` pulses in its last cycle and the next sweep starts in the
cycle after ``pass_end``.

A walker raises at most one flag a cycle, in the order uncorrectable,
cross_link, broken_list, count_mismatch. After a cross_link the walk goes on so
that live cells are still marked, with at most one cross_link per walk. An
uncorrectable word, broken_list, count_mismatch or completion by removals ends
the walk. A broken or zero-count snapshot is skipped with no flag, but the
snapshot tail of a broken queue is marked when the answer's ``tail_live`` is
high, because the next enqueue to the queue still rewrites that cell's link and
reclaim must not give it away. ``tail_live`` is low for a severed queue, whose
enqueues post no old-tail link and whose tail reclaim may already have
returned, and for a tail read from an enqueue word with a parity error, which
the next enqueue does not link. Such a tail is not marked. The cell may sit on
another list by then, and a mark from the broken queue would make that list's
mark of it a false cross_link. The walk
ends at the snapshot tail when the walker has reached position count, or
earlier when the removals reach the count. Removals of cells the walker has
already passed only move the point at which it would be overtaken; they are
not added to the cells walked. A cell on a
free stack must be free with owner 0. ``flag_kind`` is the FLAGS bit number,
and ``flag_stack`` is high when the walk is of a free stack, which FLAG_LOG
reports as its stack bit.

The free-stack walk marks the cells in the prefetch buffer when it ends, in
every pass and also when the stack was empty, and these marks skip the
cross-link check. Marking them at the snapshot instead would let a cell popped
before the walk reaches it, and then allocated, be reclaimed while the ingress
holds it.

A pop still in flight when the buffer is read (issued but not yet in the
buffer) needs no mark of its own. Every stack walk has ended by then, and a
walk ends only after it has walked each of its snapshot cells or counted its
removal, whose event comes two cycles after the popped cell appears in the
buffer. A cell that such a pop takes was therefore walked on its stack, or
pushed after the snapshot with the current pass as its ``arrival_pass``.

The pass number that ``arrival_pass`` records moves when the sweep ends and
the walks of the new pass start. During the sweep it still names the pass
being swept. An enqueue that links an old tail rewrites that entry whole, with
the current pass as its ``arrival_pass``.

At the start of a period the sweeper reads both bitmaps word by word. A cell
unmarked in both is an orphan candidate. Reclaim reads its link entry and
pushes it on its free stack only when ``arrival_pass`` is neither this pass nor
the last, and abandons it when an enqueue or free writes the entry or links to
it between the read and the push. The sweeper then clears the older bitmap,
which the new pass marks. Reclaim stays off until two whole passes have run
since reset (``reclaim_armed`` rises at the end of pass 2). The pass number in
its test is the one held when the candidate is taken, and posted writes are
watched from then until the push is accepted. The two passes refused are
therefore exactly the two swept ones. A write during the sweep still carries
the swept pass, and a write after the candidate is taken abandons it, so no
live cell reaches the test with the number of the pass that follows. A
candidate that the ``arrival_pass`` test stops is live (a neighbor holds it),
so the orphan flag is raised only for a cell that reclaim returns.

For example, the sweep at the start of period 6 tests against pass 5 and
refuses stamps 5 and 4. A cell enqueued in pass 4 after its queue's snapshot
and dequeued in pass 5 before the next one is unmarked in both passes but keeps
stamp 4, so it stays. It can be reclaimed in period 7 at the earliest, more
than P after the dequeue. A cell freed in pass 4 after its stack's snapshot,
allocated in pass 5 before the next one and enqueued while period 6 sweeps is
written with stamp 5, or abandoned when the enqueue comes after the candidate
was taken. Two bits of ``arrival_pass`` are enough for this. An orphan whose
old stamp equals a refused number modulo four is returned one or two sweeps
later.

A free stack needs its own guard against an uncorrectable word. When a walk of
a stack meets one, the walk ends there and the cells below the word go
unmarked, but they are still on the stack, and only a pop that reads the word
cuts them off. Reclaim must not push them onto the stack that holds them. So
``bls_reclaim`` keeps a ``held`` flop for each stack, set by the uncorrectable
flag of a walk of that stack and cleared when a pop cuts the stack, when the
next walk of the stack requests its snapshot, and at a core reset. While it is
set, reclaim drops every candidate of the stack's bank, because a stack holds
only cells of its own bank, and a candidate taken before the flop rose is
dropped before its read or its push. Every other bank is reclaimed as usual.
No sweep falls between a walk's snapshot and its find, because walks start
after the sweep ends and the next sweep starts after every walk has ended. At
every sweep the flop therefore says whether the stack's last walk stopped at
such a word with no cut of the stack since.

For example, a freed cell X whose push carries a double error is the top of
stack 1, and no allocation comes for several periods. Each walk of stack 1
stops at X and raises uncorrectable, and reclaim takes none of the 2,046
cells below X. The first allocation pops X and cuts the stack, and the cells
below X are then returned at the first sweep whose stamp test lets them pass.
Orphans of bank 1 from elsewhere wait for the cut as well, so a bad word that
stays buried under a busy stack holds them back for as long. A find that
lands after the pop's cut (a walk and the pop read X together) leaves the flop
set until the next walk of the stack starts, which delays bank 1 by one sweep.

The accounting unit moves each port's admission counter (port = queue[8:3])
by enqueue and dequeue. A rebuilt total adds each queue snapshot's count once,
at the snapshot, and from then follows every followed enqueue and dequeue of
the port's queues. At ``pass_end`` each rebuilt total must equal its counter.
The totals start again from zero with the next pass. From ``pass_end`` until
the first snapshot answer of the next pass the totals ignore events, because a
command that was followed under the old parity and is still in flight is
counted again by its queue's new snapshot.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1,176 ps (10 ns in scan shift)
     - Everything but the ring node and the TAP.
   * - ``ring_clk``
     - 10 ns
     - Ring node and its side of the register crossing.
   * - ``tap_tck``
     - 40 ns
     - TAP controller and its data registers.

The clocks are asynchronous to each other in every mode but scan shift, where
the tester drives ``core_clk`` and ``ring_clk`` in phase. Crossings use
two-flop synchronizers (``bls_sync``) or a request and acknowledge handshake
with held data. Each reset is asserted asynchronously and released through a
``bls_reset_sync`` in its own domain. Flops take a synchronous reset from that
synchronizer, because ASAP7 has no scan flop with an asynchronous reset. The
TAP's own flops are the exception. They are off the scan chains and take the
output of the ``tap_trst_n`` synchronizer as an asynchronous reset, so that
test mode and the MBIST start and mask are cleared while ``tap_trst_n`` is low
even when ``tap_tck`` is stopped, as it may be at power-up. The release still
comes on the third rising edge of ``tap_tck``. The
synchronizer output falls asynchronously, and every handshake output is also
gated by it. The core synchronizer ends in one output flop per unit, each
cleared asynchronously, so every unit leaves reset at the same edge, the third
after the release, and no reset net spans the block. While ``bist_sel`` is
high the functional units are held in reset. In scan test mode each output
passes the reset pin straight through.

.. list-table::
   :header-rows: 1
   :widths: 18 18 34 30

   * - Mode
     - ``core_clk``
     - Set by
     - Held
   * - ``func``
     - 1,176 ps
     - reset values
     - test_mode 0, ``scan_en`` 0
   * - ``scan_shift``
     - 10 ns
     - TAP SCAN, ``scan_en`` 1
     - test_mode 1
   * - ``scan_capture``
     - 1,176 ps
     - TAP SCAN, ``scan_en`` 0
     - test_mode 1
   * - ``mbist``
     - 1,176 ps
     - TAP MBIST
     - ``bist_sel`` 1

The MBIST engine takes the macro mask with the start pulse and keeps it for
the run. A start that comes during a run changes nothing unless its mask is
zero. The mask from the TAP then reads zero, and the engine stops with done
left at 0. Test-Logic-Reset clears that mask as well, so it stops a run the
same way. The next start after a stop runs a whole test.

Clock gating
------------

The core clock is gated at 179 places in the RTL, each a ``bls_clock_gate``
instance, so that synthesis, equivalence and gate-level simulation all see
the same gates. Sixteen of them sit in the macro wrappers, one on each macro
clock pin, and each of the other 163 gates a register group whose load enable
is low in most cycles. All of them are on ``core_clk``, and nothing else gates
a clock.

.. list-table::
   :header-rows: 1
   :widths: 26 20 8 34 12

   * - Macro clock pin
     - Unit
     - Gates
     - Enable
     - Test enable
   * - regfile read clock (``rclk``)
     - ``bls_regfile_ram``
     - 6
     - ``ram_ren``, after the BIST multiplexer
     - 0
   * - regfile write clock (``wclk``)
     - ``bls_regfile_ram``
     - 6
     - ``ram_wen``, after the BIST multiplexer
     - 0
   * - link bank clock (``clk``)
     - ``bls_link_ram``
     - 4
     - ``ram_ce``, after the BIST multiplexer
     - 0

A macro gate takes the same enable that reaches the macro's pins, so a macro
is clocked exactly in the cycles in which it is accessed, in every mode. In
MBIST the engine's enables pass the multiplexer, so the march clocks each
macro on its own reads and writes, and a macro outside the mask gets no edge
at all. The test enable is tied low because the macros are off the scan
chains and need no clock while the chains shift.

.. list-table::
   :header-rows: 1
   :widths: 30 16 10 10 34

   * - Register group
     - Unit
     - Gates
     - Flops each
     - Enable
   * - write-buffer entry (``g_wbuf[b].g_entry[i]``)
     - ``bls_link_array``
     - 80
     - 49
     - a post to the entry (``post_here[i]``)
   * - admission counter and rebuilt total of a port (``g_port[p]``)
     - ``bls_accounting``
     - 64
     - 28
     - a write of the port from lane A or lane B
   * - snapshot stage 1 (``snap_s1_*``)
     - ``bls_cmd``
     - 1
     - 38
     - ``snap_req_valid``
   * - snapshot stage 2 (``snap_s2_*``)
     - ``bls_cmd``
     - 1
     - 68
     - ``snap_s1_valid``
   * - queue snapshot response (``snap_rsp_*``)
     - ``bls_cmd``
     - 1
     - 50
     - ``snap_s2_valid``
   * - free-stack snapshot response (``snap_rsp_*``)
     - ``bls_freelist``
     - 1
     - 40
     - ``snap_req_q``
   * - pending candidate word (``pend_q``)
     - ``bls_marker``
     - 1
     - 64
     - ``unmarked_any`` or ``cand_take``
   * - mark queue (``mq_cell_q``, ``mq_arrival_q``), one per walker
     - ``bls_walker``
     - 4
     - 60
     - ``mq_push``
   * - scrub write-back (``scrub_row_q``, ``scrub_code_q``), one per bank
     - ``bls_link_array``
     - 4
     - 50
     - ``scrub_new``
   * - register read data (``rdata_q``)
     - ``bls_ring_regs``
     - 1
     - 32
     - a register access (``state_q`` in ACCESS)
   * - FLAG_LOG (``log_flag_q``, ``log_cell_q``, ``log_list_q``)
     - ``bls_ring_regs``
     - 1
     - 26
     - a flag raised while none is kept (``log_load``)
   * - IRQ_MASK (``irq_mask_q``)
     - ``bls_ring_regs``
     - 1
     - 8
     - a write to IRQ_MASK
   * - CORRECTED_COUNT, UNCORRECTABLE_COUNT, RECLAIM_COUNT, one gate each
     - ``bls_ring_regs``
     - 3
     - 16
     - the counter's event (``link_corrected``, ``link_uncorrectable``,
       ``reclaim_ev_valid``)

Flops are counted in the synthesized netlist, where the two top bits of the
free-stack count are constant and removed. Every register gate has
``scan_en`` as its test enable, so every gated flop shifts in scan shift, and
scan capture clocks it through its functional enable, which the capture then
tests. Each gated register still tests its own load enable, so a gate only
removes edges at which its register would hold, and the logic behaves the
same with any gate held open. The scrub write-back makes use of this. Its
gate opens on a new write-back alone, because ``scrub_free`` comes from the
bank grant late in the cycle and a gate checks its enable at its own clock
pin, ahead of its flops. The register loads only when both are high.

Every register gate's enable also has its unit's reset term ORed in. Flops
take their reset synchronously, so a gate must pass edges while its unit is
in reset. Without the term a gate whose load enable stays low through a reset
would pass no edge, and a register with a reset value would keep its old
value, or stay unknown in a four-state simulation (design review row G1). The
term is ``gate_reset_q``, a flop in each unit loaded with ``!rst_n`` at every
edge. We take it from a flop and not from ``rst_n`` itself, because
``rst_n`` can change between edges. It is asserted with the reset pin, and in
scan test, where the synchronizers pass the pin straight through, it is
released with the pin as well. Through the flop no gate enable falls
asynchronously, and the term is timed like any other enable. A gate
therefore opens from the second edge of a reset and closes one edge after
its unit leaves reset. Among the gated groups only the marker's pending word,
IRQ_MASK and the three event counters have a reset value. The admission
counters take no reset, because after a core reset lane B clears every port
with writes of its own, which open the gates anyway. The write-buffer entries
take none either, since an entry is read only while its valid flop is set.
For these and the other groups without a reset value, the term only keeps
the rule the same for every gate.

The RTL gives every gate the wrapper's ``ICGx1``. In the clock tree stage the
flow swaps each macro gate to SLVT ``ICGx5`` (link banks) or ``ICGx4``
(regfiles) and places it beside its macro's clock pin. An ``ICGx1`` would
drive the pin, about 27 fF with its wire, with an edge of about 300 ps at SS,
beyond the 227 ps that the macro's tables cover, and would take about 158 ps
from the walker loop (design review row G2). Each register gate is placed at
the centre of its flops. A gate whose flops number more than 20 or spread
over more than 40 um of half-perimeter is split into copies on the same
enables, so the layout holds more register gates than the RTL. Each is sized
by its load from SLVT ``ICGx3``, ``ICGx4``, ``ICGx5`` and ``ICGx8DC``. Every
gate then stands on the core tree in place of a leaf buffer, a register gate
so that its flops are clocked at the mean arrival of the core flops, and a
macro gate so that its macro is clocked about 10 ps ahead of that mean.

The groups were chosen from the workload profile (``make enable-profile``) on
release 1.1's RTL. It simulates the bench's workload run, counts how often
each register group's load enable is high after initialization, and
estimates what gating the group would save from the kit's flop and gate
energies. Of 11,401 flops, 7,654 fall in 223 groups of 8 or more on one
enable, and 216 of those groups would save power, 11.8 mW in all after the
gates' own 0.36 mW. The 163 groups gated here hold 6,526 flops and account for
10.6 mW of that estimate, most of it in the write-buffer entries and the
admission counters, whose enables are high in under 2% of cycles. The 53
candidates left ungated would save about 1.1 mW together. Among them are the
port and stage registers of the command pipeline. They load about every
other cycle (their enables are high in 0.44 to 0.46 of cycles), so a gate
would remove only about half of their edges, and the profile gives each at
most 64 uW. The ring node's groups would save 1 to 13 uW each and the TAP's
one group 1.5 uW, so the ``ring_clk`` and ``tap_tck`` domains have no gates.

The same profile counts the macros' idle clock edges. On the workload, 9.43
of the twelve regfile clock pins and 1.37 of the four link bank clock pins
are idle in an average core cycle. At the views' 2.69 pJ a pin cycle, these
idle edges cost 21.6 mW in the regfiles and 3.1 mW in the link banks, 24.7 mW
in all. The
macro views charge a full access on every clock edge whatever the enables
do, so this saving is an estimate that rests on the views and not on a real
macro.

Throughput and pass time
------------------------

Each command link carries one transfer every two cycles, so at 850 MHz each
way moves 425 million cells a second. At that rate the commands use 2.5 of
the 4 bank accesses a cycle:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Access
     - Per cycle
     - Why
   * - Enqueue writes
     - 1.0
     - Two link writes (new cell, old tail) per enqueue.
   * - Free pushes
     - 0.5
     - One write per free.
   * - Dequeue reads
     - 0.5
     - One read per dequeue, in even cycles.
   * - Free-list pops
     - 0.5
     - One read per allocation, in odd cycles.

A bank sees the accesses of the cells that move through it. With a share s of
those cells, it needs about 2.5 s accesses a cycle from commands. That is 0.75
at 30%, which leaves a quarter of the bank for the walkers and for the
short-term excess of a random load, which the buffer must absorb within the
14 writes it takes before ``wbuf_busy`` rises. The interface therefore gives
less than 30% of the moved cells, counted over each 2,048-cycle window, as the
condition for full rate. The walker-share bench of the verification document
measured this with one bank's cells spread at random (burst case with
``+hot_pct=12`` and ``+hot_pct=15``, ``+packet=1 +held=300``, eight seeds
each). None of the 140 windows below 30% refused a transfer, 2 of the 124
windows at 30 to 31% lost one free each, and windows at 31 to 34% lost up to
three enqueues and four frees. The full-rate bench of the same document
checks that no transfer is refused at ordinary shares, with cells spread over
64 queues and with one bank at 27% of the dequeues.

Pops take the fullest free stack, so the stacks stay level and the
allocations spread evenly over the banks for any neighbor order. A random
choice among the non-empty stacks would not be enough. When one queue is
filled to nearly every cell, random pops empty the stacks at different times (each
bank's share of 8,000 pops varies by about 39 cells), and the last few dozen
free cells end up in one or two banks, which then carry all the traffic.
The bench checks this case in its nearly full case, run after the hot queue
(``+test=hot_queue,review_nearly_full``): queue 300 is filled to 8,110 cells
and paused, and queue 301 then carries all four links through the 82 cells
left for one pass. Every 2,048-cycle window must
keep ``min_command_rate`` at 0.5, and the pass, which walks the 8,110-cell
queue, must end within P (``pass_cycles`` 12,430).

A stack that is being pushed is left out while the stacks are level, because
its bank has just taken the push's link write, and a pop read there goes
ahead of every drain. Without that rule the depth compare, which counts the
push, makes the stack just pushed the fullest, the pops follow the frees onto
one bank, and its write buffer can reach the busy level at an ordinary share.
A stack that takes much more than its share of the frees pulls ahead, and
once it leads the others by 64 cells it is popped while it takes them, so it
cannot grow while the other stacks run empty. Random traffic keeps the stacks
well within that lead. In the full-rate bench's bank_share case, over 48
seeds, a pushed stack was popped at most four times in a run.

The walkers share the 1.5 accesses a cycle left over, and the bitmap's one
write port limits marking to one cell a cycle in all. A pass walks every cell
in circulation and every free cell once, 8,192 in all, so the pass takes at
least 8,192 cycles when the work spreads. When one queue holds nearly every
cell, its walker loses its bank to dequeue and pop reads and to urgent drains,
and the bench measured 16,605 cycles for a 7,700-cell queue. The sweep reads
128 bitmap words in about 130 cycles, and the 516 snapshots at one per even
cycle overlap the walks. Each orphan candidate holds the sweep for its read and
push, a few cycles and about sixteen while frees run at full rate, so a sweep
after a stack is cut can run past P and raise ``pass_overrun``. With four
walkers P is 24,576 cycles, which leaves 32% margin over the hot-queue pass
and 56% over the workload's 10,919 (both ``pass_cycles`` of the bench). One
walker walks each list, so more walkers do not shorten the hot-queue pass. Five
walkers give a P of 19,660 cycles, and six or more give 16,384 cycles or less,
shorter than that pass. The walker count was set from the first synthesis,
which gave 61,465 cells with eight walkers and 53,574 with four; four is the
count nearest the planned 53,000.

A bank's share can be higher for a while, and its accesses come in bursts.
A burst fills the bank's write buffer and holds the enqueue and free links
off, and the interface gives its cost from the walker-share bench: one bank's
cells recirculated at random in packets of 1 to 16 cells at a 27 to 30%
share (burst case, seeds 1 to 24, 24 windows each) lost at most 53 enqueues
and 32 frees of 1,024 in a window, and the interface allows 64. Under a steady load
above the share the walks slow down until the pass is late, and the walker
turns then bound them. A saturated bank serves the walkers at least once in
13 cycles, so the walks of its 2,048 cells need at most 26,624 cycles after
the P/2 at which the turns start, and the other banks' 6,144 cells, the sweep
and the snapshots fit in the 10,240 cycles left of 2P. Commands make at most
2.5 accesses a cycle, so they can saturate two banks at most, and the same sum
with 4,096 cells at 13 cycles gives 65,536 cycles, within 3P. In the bench's starve case, 260 cells
of one bank recirculated on one queue at the highest rate the block takes
(an enqueue about every three cycles) and 1,748 more of that bank on its free
stack, passes end after about 31,500 cycles (1.28P) with pass_overrun, and
40 leaked cells come back while the load runs. The reclaim of a cut stack is
not in these sums: its pushes share the push slot with the frees, one in
eight, whatever the bank load.

Reclaim gives a cell back only after it has been unmarked in two consecutive
passes. Sweeps are P apart and every snapshot of a pass comes before its
sweep, so a reclaimed cell has been off every list for more than P, 24,576
cycles or 28.9 us with four walkers. This is the limit the neighbors must
keep.

Floorplan
---------

The outline is 1.5 times as tall as wide, with the core at 53% utilization of
the synthesized cells and the macros. The four link banks take 4 x 3,387 um2
and the six regfiles 6 x 281 um2, 15,233 um2 in all. The flow reads the cell
area from the synthesized netlist and sizes the core from it. In flow run 03
(four walkers) the cells were 8,548 um2, so the core is

.. math::

   A = (8{,}548 + 15{,}233) / 0.53 = 44{,}870~\mu m^2, \quad
   w = \sqrt{A / 1.5} = 173~\mu m, \quad h = 1.5\,w = 261~\mu m

and the flow placed a core of 172.96 by 260.55 um. The die adds a margin of
about 1 um for the pins.

.. code-block:: text

   north
   +--------------------------------------------------------------+
   | ingress | B0 > | channel | < B1 B2 > | channel | < B3 | egress |
   | enqueue,|      | arbiter |           | arbiter |      | dequeue,|
   | allocate|      | wbuf ECC|           | wbuf ECC|      | free    |
   |  (west) |      | walkers |           | walkers |      | (east)  |
   |--------------------------------------------------------------|
   |  D0 D1 M0 under the west channel   M1 D2 D3 under the east one |
   |  accounting, MBIST, ring node, registers, TAP                   |
   +--------------------------------------------------------------+
   south: ring, TAP, scan, core_clk and resets

The link banks (20.33 by 166.6 um) stand in the upper two thirds as two
mirrored pairs, flush with the top edge. Their pins are on one long edge: the
data outputs in the lower 68 um of the unflipped macro, the data inputs from
70 to 138 um, and the address, enables and clock in its top 28 um. A bank west of its channel is turned R180 and
one east of it MX, so that both pin edges face the channel and the address
pins end up at the southern end, near the descriptor regfiles. B1 and B2 meet
back to back in the middle. The regfiles sit in a row under each channel, with
their pins toward the channel's middle. Every macro has a 2.16 um halo with
the rows cut, and the pins follow the interfaces: ingress west, egress east,
ring, TAP, scan, clocks and resets south, with ``core_clk`` at the middle of
the south edge.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7
straps that join them, and an M8 and M9 mesh whose M9 straps are 50 um apart
per rail, under the bump sites. Macro grids join the macros' M4 pins with M5
straps.

IR drop
-------

The static drop on each rail must stay within 3% of the supply at 1.25 times
the heaviest of three loads. ``make ir-drop`` checks it on the newest database
in ``build/flow`` or on ``IR_INPUT``. It first simulates the RTL bench for the
activity of the workload and of MBIST, then ``scripts/ir_drop.tcl`` works the
three loads out at SS (0.63 V, 100 C) and at FF (0.77 V) and solves VDD and
VSS at each corner, so the limit is 18.9 mV at SS and 23.1 mV at FF. Cell
power comes from the timer, with the extracted parasitics when the final
stage's SPEF lies beside the database and with pin loads alone otherwise.
Each 2048x39 macro is charged 3.0 mW and each 128x64 macro 1.2 mW in every
load, in place of the placeholder figures of the kit's views.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Load
     - Clocks
     - Switching activity
   * - Workload
     - core at 1,176 ps
     - simulated, 4,096 cycles of the sustained workload run
   * - MBIST
     - core at 1,176 ps
     - simulated, 4,096 cycles of MBIST on all ten macros
   * - Scan shift
     - core and ring at 10 ns
     - 0.5 on every net, since half the flops toggle and so does their fan-out

The activity comes from Verilator runs of the top-level testbench under
``tests/ir/activity_window.sv``, which writes a SAIF file over a window of
core cycles. The workload window opens 256 cycles into the second pass
period of the ``workload`` run, when all four links run at full rate and the
walkers scrub. The MBIST window is march element 1 of the ``ring_mbist``
run, which reads and then writes every row with all ten macros selected.
Every register of the netlist keeps the name of its RTL bit with ``_reg``
added (``u_accounting.admit_q[5]`` becomes ``u_accounting.admit_q[5]_reg``),
so the script gives each register output the toggle rate and high time of
its bit, inverted on a QN output. It does the same for the macro outputs and
the input ports, and the timer propagates activity from there through the
logic. Clock nets switch at their clock's rate in every load.
The SAIF files are built in ``IR_OUT`` and never committed.

The timer propagates a transition to an output for every transition at an
input, so the parity and SEC-DED trees on the macro write data come out at
several transitions a cycle. A zero-delay simulation never gives more than
one, so the script caps every output there. Capping can only lower what lies
downstream, so one pass is enough.

On the global-route database of flow run 13, 10,801 of the 10,823 register
outputs find their bit, as do all 540 macro outputs and 108 input ports. The
22 others are the extra bits of state machines that synthesis re-encoded
one-hot and the scan lockup latch. A register toggles 0.038 times a cycle on
average in the workload window and 0.001 times in the MBIST window, where the
functional units are held. The cap holds 1,214 outputs in the workload and
41 in MBIST. On the placed database it took only 0.5 mW off the workload at
SS, but it lowered the worst VDD drop from 0.99% to 0.73%, because those
trees sit together beside the east descriptor regfiles.

The bumps form a staggered array at the 50 um bump pitch. They stand in rows
50 um apart, and each row holds one rail's bumps, one over each of its M9
straps, so the VDD and VSS rows alternate and each is shifted 25 um from the
next. Two bumps are then 50 um apart along a row and 55.9 um apart between
neighbouring rows, and the array has one bump per 2,500 um2, the density of
a square 50 um array. The die takes five rows, centered on its height, with
VDD in the outer ones because VDD has the fewer straps: 9 VDD and 8 VSS bumps
in all. ``make bump-map`` writes this map from the power grid into
``signoff/power_sources.toml``, which sign-off reads as its feed points and
our check reads back as bumps. A bump lands on its strap over a 16 um pad,
so every grid node under the pad is fed. M8 and M9
get the resistance of the kit's extraction rules (8.4 and 8.9 ohm per um at
their 40 nm minimum width), since its technology LEF gives them none. The
script adds a quarter of each cell's power again and sets each macro to 1.25
times its stated power before the solve, so the solved drop is that of the
1.25 load itself. It fails on a drop above 3%, on a missing net, strap or
report line, and on an activity file that is missing, covers fewer than
1,000 core cycles or matches fewer than 95% of the register outputs, macro
outputs or input ports. It also refuses a bump map in which a bump lies off
the M9 straps of its rail, two bumps of either rail are closer than 50 um,
or the die holds more bumps than its area over 2,500 um2 (18).

On the global-route database of flow run 13 the workload is the heaviest
load at both corners, and both rails keep well within the limit. The
database has no SPEF, so these figures leave the wire load out.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 22 22

   * - Corner
     - Workload
     - MBIST
     - Scan shift
     - VDD at 1.25 workload
     - VSS at 1.25 workload
   * - SS
     - 42.3 mW
     - 37.2 mW
     - 25.7 mW
     - 6.7 mV (1.07%)
     - 7.8 mV (1.23%)
   * - FF
     - 54.2 mW
     - 45.5 mW
     - 28.2 mW
     - 8.4 mV (1.09%)
     - 8.9 mV (1.16%)

On the placed database of the same run, the former assumption of 0.2
transitions a cycle on every net gave 40.8 mW at SS, with 0.63% on VDD and
0.74% on VSS, where the simulated activity gives 35.6 mW, 0.73% and 0.95%.
The simulated workload draws less in all, but more of it falls in a few
places, so the drop goes up.

The first grid (M7 every 10.8 um, M8 every 25 um, 1.6 um M9) fed at one point
a bump dropped 6.97% on VSS at SS on the clock-tree database of the trial
RTL, worst along the south edge. Given a database without a power grid (the
floorplan stage's), the script stops with ``ir: no net VDD``.

The staggered array feeds the grid at 17 bumps, where the former feed (a bump
of each rail every 50 um along each strap, VDD and VSS bumps 35.4 um apart)
had 35. On the placed database of the present RTL, at 1.25 times the
workload, the drop at SS rose from 0.67% to 1.17% on VDD and from 0.64% to
1.27% on VSS, and at FF from 0.63% to 0.99% and from 0.56% to 1.16%. The
worst VSS node moved to the south edge below the first VSS row. With VSS in
the outer rows instead (6 VDD and 12 VSS bumps), VDD dropped 1.67% at SS,
which is why VDD takes them.

Sign-off's own IR check gives a different figure, because it works from
other sources. It solves the drop at the power of its own ``power`` check,
which simulates the bench's workload run on the final netlist at the typical
corner in the functional mode, with extracted parasitics and without
glitches. It adds the stated macro power to the figures of the macros' views
instead of replacing them, and applies no 1.25 factor. Each bump is fed at
the five points of ``signoff/power_sources.toml``, and the layer resistances
come from the kit's files, whatever ``set_layer_rc`` says. Our check instead
works at SS and FF, takes register activity from the RTL over a window, charges
the stated macro power alone, lands each bump on a 16 um pad and gives M8 and
M9 the extraction rules' resistance. The views' macro figures are the largest
of these differences. On run 26 they come to 15.5 mW at SS in the workload
and 13.3 mW in sign-off's power at TT, against 19.2 mW stated, so sign-off's
power (52.135 mW) is above ours at SS even at 1.0 times its load (42.3 mW).
On run 26 sign-off's check read 1.77% (12.4 mV) on VSS.

Timing budgets
--------------

All budgets are at SS (0.63 V, 100 C) with 35 ps of setup uncertainty, 5%
OCV on cells and nets and 10% on the macros, whose views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - Budget
     - Derivation
   * - West input to first flop
     - 671 ps
     - 1,176 - 470 - 35
   * - East output from last flop
     - 551 ps
     - 1,176 - 590 - 35
   * - Walker loop, bank output to bank address
     - about 815 ps
     - 240 clock to output, 140 wire, 300 logic, 55 setup, 35 uncertainty,
       45 clock OCV and skew
   * - Dequeue stage 2, descriptor output to bank address
     - about 750 ps
     - 240 clock to output, 100 um of wire, forwarding and arbiter
   * - Dequeue stage 3, bank output to response register
     - about 650 ps
     - 240 clock to output, SEC-DED, response select

The macros are clocked up to 40 ps before the flops, inside the 80 ps skew
limit, so that their input nets, which the walker loop shares, need no hold
buffers. Every macro input needs about 55 ps of hold (50 ps plus derate).
