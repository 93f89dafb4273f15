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
       ``empty`` and ``snap_parity`` flops, queue snapshots, command events.
   * - ``bls_link_array``
     - Four link banks, an arbiter and write buffer per bank, SEC-DED encode,
       decode, replay and write-back, initialization of the free threads.
   * - ``bls_freelist``
     - Four free stacks, push and pop, the LFSR stack pick and the eight-cell
       allocation prefetch buffer, stack snapshots.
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
   * - ``bls_link_ram``, ``bls_regfile_ram``, ``bls_clock_gate``,
       ``bls_sync``, ``bls_reset_sync``
     - Wrappers for macros, clock gates, synchronizers and reset
       synchronizers. Nothing else instantiates a kit cell or macro.

The walker count is ``WALKERS`` in ``hollyford_bls_pkg``, planned at eight and
allowed from four to twelve.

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
queue is ``enq_total - deq_total`` modulo 2^14. ``empty`` and ``snap_parity``
for every queue are flops (1,024 in all).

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
     - Enqueue word read, ``empty`` and ``snap_parity`` sampled.
     - Dequeue word read, ``empty`` and ``snap_parity`` sampled.
   * - 2
     - a+2, even
     - New tail, ``enq_total`` + 1; link writes posted (new cell on
       ``enq_lw[0]``, old tail on ``enq_lw[1]``).
     - Head H issues its link read (``deq_lr``) to bank H[1:0].
   * - 3
     - a+3, odd
     - Enqueue word written. For a queue that was empty, the head is written
       to the dequeue word in cycle a+4.
     - SEC-DED corrected entry; response register; dequeue word written with
       head = corrected next and ``deq_total`` + 1.

The response register is loaded at the edge ending a+3, so ``deq_rsp_valid``
is high in cycle a+4. A dequeue whose corrected next equals H took the last
cell and sets ``empty``. The stage-2 head comes from, in order of priority: the
stage-3 result of an older dequeue of the same queue (corrected next), a
pending head write of an enqueue to the empty queue, and the descriptor read.
An enqueue takes its tail likewise from an older enqueue of the queue in stage
3. When an enqueue in stage 2 finds a dequeue of the same queue in stage 2
whose head is the enqueue's old tail, the dequeue is removing the last cell,
so the enqueue treats the queue as empty and writes the head. A dequeue in
stage 1 that finds an enqueue of the same queue to an empty queue ahead of it
takes that enqueue's cell as head.

Descriptor writes of the dequeue words use the write port in odd cycles for
dequeues and in even cycles for head writes, so they never collide.

Link array
----------

Per bank and cycle the arbiter grants one access in this order: dequeue read,
free-list pop, walker reads (rotating), write-buffer drain, reclaim, scrub
write-back. A write buffer that is three-quarters full moves ahead of the
walkers. Dequeue reads come in even cycles and pops in odd cycles, so neither
ever waits.

Every link read returns data that includes every write posted before the read
was issued, from the write buffer when the bank does not hold it yet.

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
     - The same for ``bls_freelist`` pops, which come in odd cycles.
   * - ``wk_rd_*``, ``wk_raw_*``, ``wk_chk_*``
     - A walker raises ``wk_rd_valid`` with a cell in cycle k and sees
       ``wk_rd_grant`` in the same cycle. When granted, ``wk_raw_valid`` and
       the raw bank data (uncorrected, unforwarded) follow in k+1, and
       ``wk_chk_valid`` with the checked entry, ``wk_chk_replay`` and
       ``wk_chk_uncorrectable`` in k+2. ``wk_chk_replay`` means the raw data
       differed from the checked entry, and the walker must drop any read it
       issued from the raw data in k+1 and continue from the checked entry.
   * - ``enq_lw_*``, ``push_lw_*``
     - Posted writes, taken unconditionally into the write buffers. Up to two
       enqueue writes and one push a cycle.
   * - ``wbuf_busy``
     - High while any write buffer has fewer than six free slots. Command
       links that post writes are not ready while it is high.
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
       ``snap_rsp_valid``, the queue, head, tail, count (0 when empty) and
       broken. The snapshot sees every command accepted before cycle s and
       none accepted at the edge ending s or later, and it sets the queue's
       ``snap_parity`` to the pass parity at the edge ending s.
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
   * - ``mark_*``
     - A walker holds ``mark_valid`` with the cell and the entry's
       ``arrival_pass`` until ``mark_ready``. The marker takes one mark a
       cycle.
   * - ``sweep_start``, ``sweep_done``
     - The scheduler starts the sweep at the beginning of a period; walks of
       the new pass start after ``sweep_done``.
   * - ``cand_*``
     - Orphan candidates from the sweep, valid and ready.
   * - ``pass_end``
     - One cycle after the last walk of the pass ends. The accounting unit
       then compares every rebuilt total with its counter.

Walk, mark, sweep and reclaim
-----------------------------

A pass walks all 512 queues and the four free stacks. Passes start every
P = 12,288 x 8 / min(``WALKERS``, 8) cycles. A period begins with the sweep of
the pass before and then walks its own pass.

A walker chases from the snapshot head, one cell a cycle when its bank is
granted, and marks each cell it walks. It counts the removals from its list
that follow the snapshot: followed dequeues of its queue, or, for a free stack,
followed pops once they reach below the cells pushed since the snapshot. The
walk is complete when the cells walked plus the removals reach the snapshot
count. When the removals pass the walker's position, it has been overtaken: it
resumes at the next of the last removed snapshot cell (``deq_ev_next`` or
``pop_ev_next``) and walks exactly count minus removals more cells. Before it
is overtaken, an entry whose owner or state does not match the list raises
cross_link. Reaching an end of list before the snapshot tail, or passing the
count without reaching the tail, raises broken_list. An uncorrectable word
ends the walk and raises uncorrectable.

The marker sets the cell's bit in the bitmap of the pass parity with a masked
write, and reads the word in the same cycle. A bit already set, on a cell whose
``arrival_pass`` is not the current pass, raises cross_link.

At the start of a period the sweeper reads both bitmaps word by word. A cell
unmarked in both is an orphan candidate. Reclaim reads its link entry and
pushes it on its free stack only when ``arrival_pass`` is neither this pass nor
the last, and abandons it when an enqueue or free writes the entry or links to
it between the read and the push. The sweeper then clears the older bitmap,
which the new pass marks. Reclaim stays off until two whole passes have run
since reset.

The accounting unit moves each port's admission counter (port = queue[8:3])
by enqueue and dequeue. A rebuilt total adds each queue snapshot's count once,
at the snapshot, and from then follows every followed enqueue and dequeue of
the port's queues. At ``pass_end`` each rebuilt total must equal its counter.
The totals start again from zero with the next pass.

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
synchronizer output falls asynchronously, and every handshake output is also
gated by it.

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
