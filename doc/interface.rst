Hollyford-BLS interface
=======================

Hollyford-BLS keeps the link memory of one switch pipe: the next pointers of
8,192 buffer cells, the heads, tails and counts of 512 queues, and four free
stacks. The ingress writer enqueues and allocates on the west edge, the egress
scheduler dequeues and frees on the east edge, and the register ring and the
TAP reach the block from the south. This page gives what is seen at the ports
and registers, which is enough to build a testbench from. The design behind it
is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - Core clock, 1,176 ps (850 MHz); 10 ns in scan shift.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       synchronizer.
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 10 ns.
   * - ``ring_rst_n``
     - in
     - async
     - Ring node reset, active low.
   * - ``enq_valid``, ``enq_ready``
     - in, out
     - core
     - Enqueue handshake.
   * - ``enq_queue[8:0]``, ``enq_cell[12:0]``, ``enq_eop``
     - in
     - core
     - Queue, cell and end-of-packet bit of the enqueue.
   * - ``alloc_valid``, ``alloc_ready``
     - out, in
     - core
     - Allocation handshake. The block offers a free cell.
   * - ``alloc_cell[12:0]``
     - out
     - core
     - The offered cell.
   * - ``deq_valid``, ``deq_ready``
     - in, out
     - core
     - Dequeue request handshake.
   * - ``deq_queue[8:0]``
     - in
     - core
     - Queue to dequeue from.
   * - ``deq_rsp_valid``
     - out
     - core
     - Dequeue response, one cycle wide. There is no ready, because the egress
       scheduler reserves room for each response before it asks.
   * - ``deq_rsp_cell[12:0]``, ``deq_rsp_eop``
     - out
     - core
     - The dequeued cell and its end-of-packet bit.
   * - ``deq_rsp_status[1:0]``
     - out
     - core
     - 0 OK, 1 EMPTY, 2 ERROR. The cell and eop are 0 unless the status is OK.
   * - ``free_valid``, ``free_ready``
     - in, out
     - core
     - Free handshake.
   * - ``free_cell[12:0]``
     - in
     - core
     - The returned cell.
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[31:0]``
     - in, out, in
     - ring
     - Flits arriving from the previous node.
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[31:0]``
     - out, in, out
     - ring
     - Flits leaving for the next node.
   * - ``ring_irq``
     - out
     - ring
     - Level interrupt: ``CTRL.irq_enable`` and any flag that is set and not
       masked.
   * - ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_trst_n``
     - in, in, in, out, in
     - tck
     - IEEE 1149.1 TAP, 25 MHz. ``tap_tdo`` changes on the falling edge.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - in, out, in
     - core
     - Sixteen scan chains. ``scan_out`` is low in the RTL; the chains are
       stitched after placement.

Every data port is registered at the boundary. A transfer on a valid and ready
link happens at a rising edge of ``core_clk`` where both are high.

Command links
-------------

Each of the four command links (enqueue, dequeue, allocate, free) transfers at
most once every two cycles. The block raises ``enq_ready``, ``deq_ready`` and
``free_ready``, and offers ``alloc_valid``, only in even cycles, so every
transfer falls on the edge that ends an even cycle. The first cycle after the
core reset synchronizer releases is even. A neighbor needs no knowledge of the
parity: it holds its valid and waits for the ready.

The links are ready when these hold:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - High in an even cycle when
   * - ``enq_ready``
     - Initialization is done and no link bank's write buffer is near full.
   * - ``deq_ready``
     - Initialization is done.
   * - ``free_ready``
     - Initialization is done, no write buffer is near full, ``free_valid``
       was high in the cycle before, and the push slot is not given to
       reclaim. It never depends on ``free_cell``. A neighbor that holds
       ``free_valid`` high, or raises it in the odd cycle after a transfer,
       gets one free every two cycles.
   * - ``alloc_valid``
     - Initialization is done and the prefetch buffer holds a cell. A cell
       freed less than eight cycles before waits in the buffer, and the
       cells behind it wait too.

At full rate, with all four links busy, the block accepts one transfer on each
link every two cycles (425 million a second each way), and every pass ends
within the pass period P. Both hold while every link bank carries less than
30% of the cells that the neighbors move (allocate, enqueue, dequeue and free),
counted over every window of 2,048 cycles, with that bank's cells spread at
random over the window. The block keeps up to eight free cells ready to offer
and refills them, one a slot, from the free stack that holds the most cells,
with ties broken at random. The refill skips an empty stack, the stack that it
took a cell from in the slot before, and a stack that took a free or a
reclaimed cell in the slot before or may take one in this slot (the bank of
the offered ``free_cell`` while ``free_ready`` is high), unless that stack
holds at least 64 cells more than every other stack that holds cells. When
that leaves no stack, the refill takes the fullest of the skipped pushed
stacks. The fullest stack therefore gives at most every other cell, and
while only one stack holds cells an allocation is offered every fourth
cycle. The free
stacks stay level and the allocated cells spread evenly over the banks
whatever order the neighbors use them in. This also holds when one
queue holds nearly every cell, because its cells were spread the same way as
they were allocated. A burst of
one bank's cells inside a window can fill that bank's write buffer and hold
the enqueue and free links off. With the cells of one bank recirculated at
random in packets of up to 16 cells, at a 27 to 30% share, up to 64 of the
1,024 transfers asked on the enqueue or the free link in a 2,048-cycle window
can be refused. A heavier load on one bank costs full rate but never stops the
scrubber. Once half of P has gone with a pass still running, the walkers get
every bank at least once in 13 cycles. With the four walkers of this build, a
pass ends within 2P of the start of its period when the commands saturate one
bank, and within 3P whatever they do. Such a pass raises pass_overrun. The bounds leave out the sweep after
a free stack is cut, whose reclaim of about 2,000 cells can itself take more
than P while frees run at full rate. Each cell that reclaim returns may
take one push slot from the free link, at most one slot in eight.

Enqueue
~~~~~~~

An enqueue appends ``enq_cell`` to the tail of ``enq_queue``, with ``enq_eop``
as its end-of-packet bit. The cell must be one that the block allocated and
that no queue holds. The block does not check this, but the scrubber flags a
cell that is on two lists (see `Flags`_).

Dequeue
~~~~~~~

A dequeue removes the head of ``deq_queue``. Its response is registered three
edges after the request is taken, so ``deq_rsp_valid`` is high in the cycle
that ends four edges after the request edge, and the egress samples it there.
Responses come in request order, one for each request, with no contention and
no variation in latency.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Status
     - When
   * - OK
     - The queue held a cell. ``deq_rsp_cell`` is the old head and
       ``deq_rsp_eop`` its end-of-packet bit.
   * - EMPTY
     - The queue was empty in command order.
   * - ERROR
     - The queue is broken: the next pointer read for this or an earlier
       dequeue of the queue was uncorrectable, or a descriptor word had a
       parity error. A broken queue answers ERROR until the next core reset.
       Cells enqueued to it are lost to it and are later reclaimed as orphans.

The scrubber may find an uncorrectable next pointer before any dequeue reads
it. The cells behind that pointer are then lost to the queue and reclaimed as
orphans, although the queue still counts them. Every cell enqueued to the
queue from then on is lost and reclaimed in the same way. Dequeues go on
returning the cells ahead of the pointer, and the dequeue that reads it
answers ERROR, after which the queue is broken.

The scrubber may also find the queue's tail and enqueue count (the enqueue
word of its descriptor) with a parity error while no enqueue comes. The queue
is then broken from the scrubber's find on, although dequeues do not read
that word. The find raises the uncorrectable flag with the queue at a core
edge, and every dequeue of the queue taken at that edge or later answers
ERROR. A dequeue taken before it can still answer OK. The first dequeue that
answers ERROR because of the find raises the uncorrectable flag once more,
unless an enqueue has marked the queue broken first. The queue's cells are
later reclaimed as orphans. The flag is raised again in every pass until an
enqueue to the queue rewrites the word. When the find and a command's broken
mark of another queue come in one cycle, both raise the flag and FLAG_LOG
names the command's queue. Once an enqueue has marked such a queue broken, its
count reads 0 while the admission counter keeps its lost cells, so the
accounting flag is raised in every pass until a core reset.

Allocate and free
~~~~~~~~~~~~~~~~~

``alloc_cell`` is a free cell. It leaves the free list at the allocation edge
and belongs to the ingress until it is enqueued. A freed cell goes back to the
free stack of its bank (``free_cell[1:0]``). The block never offers a cell
twice without a free, enqueue and dequeue, or reclaim in between.

A pop whose link word is uncorrectable, or whose next pointer cannot belong to
the stack (another bank, or an end of list while the count says more), cuts
that stack to empty. The popped cell is still offered, and the rest of the
stack's cells become orphans that reclaim returns two passes later. An
uncorrectable word raises the uncorrectable flag; an inconsistent next raises
none of its own.

The scrubber may reach an uncorrectable word on a free stack before any pop
does. The cells below it are then still on the stack, so reclaim returns no
cell of that stack's bank until a pop reads the word and cuts the stack, or
until the stack's next walk no longer meets the word. The walks raise only the
uncorrectable flag meanwhile. After the cut the cells below the word are
orphans like the rest of any cut stack. Orphans of that bank from elsewhere
wait with them.

Neighbor requirements
~~~~~~~~~~~~~~~~~~~~~

The block relies on these rules, which the neighbors must keep:

* A cell that is allocated is enqueued or freed, and a cell that is dequeued
  is freed or enqueued again, within P cycles (24,576 cycles, 28.9 us, with
  the four walkers of this build). A cell held longer may be reclaimed as an orphan and handed
  out again.
* A cell is freed once for each allocation or dequeue, and enqueued only while
  the ingress holds it.
* Full rate needs the bank share given under Command links: less than 30% of
  the moved cells in every 2,048-cycle window.
* While ``free_valid`` is high, ``free_cell`` holds until the block takes the
  free. The block plans its pops on the bank of the offered cell one cycle
  ahead of the transfer, and a cell changed in that cycle can be lost from
  its stack.

When requests meet
------------------

Commands are ordered by the edge at which they are accepted. At one edge, a
dequeue is ordered before an enqueue of the same queue. The following table
gives the outcome wherever two requests can meet on one queue, cell, bank or
free stack.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Enqueue and dequeue of one queue at one edge, queue empty
     - The dequeue answers EMPTY. The enqueued cell becomes the head.
   * - Enqueue and dequeue of one queue at one edge, queue holds one cell
     - The dequeue returns that cell. The enqueued cell becomes the only cell
       of the queue, and the next dequeue returns it.
   * - Enqueue to an empty queue, then a dequeue at a later edge
     - The dequeue returns the enqueued cell, even at the next edge (two
       cycles later).
   * - Back-to-back dequeues of one queue
     - The second returns the next cell of the first. The next pointer is the
       corrected one when the first read was corrected.
   * - Back-to-back enqueues of one queue
     - The second cell is linked behind the first.
   * - Dequeue of the last cell while an enqueue to the queue is in flight
     - Ordered by edges as above. No cell is lost or returned twice.
   * - Free of a cell and allocation from its stack
     - The order is free. A freed cell can be offered again at the earliest
       eight cycles after its free edge.
   * - Free and a free-list pop of one stack
     - The free is never held off for a pop. A pop issued as the freed cell
       is pushed onto its stack takes that cell, and a push that lands as a
       pop of its stack completes links to the top that the pop leaves.
   * - Reclaim and an enqueue or free of the same cell
     - The command wins. Reclaim abandons the cell when an enqueue or free
       writes its link entry, or links to it, between reclaim's read and
       write.
   * - Walker and a dequeue or pop of its list
     - The walk counts the removal and never flags it. A walker that is
       overtaken resumes at the next cell of the last removed one.
   * - Corrected link word
     - The command that read it gets the corrected data. The word is written
       back once, unless a newer write to it is pending.
   * - Link read and a write of that entry still in a write buffer
     - The read returns the buffered data.
   * - Two walkers or a walker and a command on one bank
     - Served in the order dequeue read, free-list pop, walker reads
       (rotating), write-buffer drain, reclaim, scrub write-back. A drain
       moves ahead of the walkers once its buffer holds three writes, and a
       scrub write-back once it has waited 15 cycles. A reclaim read that has
       waited eight cycles moves ahead of everything but dequeue reads and
       pops, and so does a walker read held off for eight cycles once half of
       P has gone with the pass still running. Command latency never
       changes.

Register ring
-------------

The ring carries 32-bit flits from node to node. A flit is a header, which may
be followed by one data flit.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - hop
     - Nodes still to pass. A request with hop 0 is for this node.
   * - 27:26
     - op
     - 0 read request, 1 write request (a data flit follows), 2 read
       response (a data flit follows), 3 write acknowledge.
   * - 25:22
     - return
     - Hop count for the response.
   * - 21:8
     - reserved
     - Zero; forwarded unchanged.
   * - 7:0
     - address
     - Register address. Echoed in the response.

A request header with hop 0 is taken by the node, with its data flit. Every
other flit is forwarded to ``ring_out`` in order, its hop decremented when it
is not zero; a data flit follows its header unchanged. For each request taken,
the node sends one response header with hop set to the request's return field,
return 0, reserved 0, the address echoed and op 2 or 3, followed for a read by
the data flit. A write uses data bits [7:0]; unmapped addresses read 0 and
ignore writes. Forwarded flits and
responses leave in arrival order of their requests. Flits behind a request for
this node wait until its response has left. The node takes at most two of them
meanwhile. Registers live in the core
domain, so a request reaches them over a handshake crossing and takes a few
core and ring cycles. While the core reset is asserted, a request for this
node waits, and with it the ring. During initialization and MBIST the
registers answer as usual, and ADMIT reads during initialization are
undefined. The ring reset must be asserted for the whole ring at once, because
flits carry no header marker and a node reset alone can take a data flit held
in its neighbor for a header.

Registers
~~~~~~~~~

Word addresses. RO registers ignore writes. Flags are sticky until written
with a one (RW1C).

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Addr
     - Name
     - Access
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x484C_0001.
   * - 0x01
     - CONFIG
     - RO
     - [3:0] walker count, [31:8] pass period P in cycles.
   * - 0x02
     - CTRL
     - RW
     - [0] reclaim_enable (reset 1), [1] irq_enable (reset 0).
   * - 0x03
     - STATUS
     - RO
     - [0] init_done, [1] reclaim_armed (two whole passes have run),
       [31:16] pass count modulo 65,536.
   * - 0x04
     - FLAGS
     - RW1C
     - [0] cross_link, [1] broken_list, [2] count_mismatch, [3] accounting,
       [4] orphan, [5] corrected, [6] uncorrectable, [7] pass_overrun.
   * - 0x05
     - IRQ_MASK
     - RW
     - [7:0] one enables the flag of the same bit to ``ring_irq``. Reset 0.
   * - 0x06
     - FLAG_LOG
     - RO
     - First flag raised since FLAGS was last zero: [12:0] cell, [21:13] list
       (queue, or 0x1FC plus the stack number for a free stack), [24:22] flag
       bit number, [25] stack (1 when the list is a free stack, so that queues
       508 to 511 and the four stacks are told apart), [31] valid. Bits 30:26
       read 0. Cleared when FLAGS is written to zero. A walker's flag gives
       the cell it checked and its list. A command that breaks its queue, or
       a scrubber's find of a parity error in a queue's enqueue word, gives
       the queue with cell 0. The marker's cross_link, corrected, orphan, and
       an uncorrectable word that no walker or dequeue reports first (one that
       a pop or reclaim reads) give the cell with list 0. Accounting and
       pass_overrun give 0 for both.
   * - 0x07
     - PASS_BUSY_MAX
     - RO
     - [15:0] longest busy time of a period since reset, in cycles (sweep plus
       walks).
   * - 0x08
     - PASS_BUSY_LAST
     - RO
     - [15:0] busy time of the last finished period.
   * - 0x09
     - CORRECTED_COUNT
     - RO
     - [15:0] link reads that found a correctable word, saturating. A word
       read again before its write-back counts again. Link errors of both
       kinds are counted one a cycle, lowest bank first, and an error read on
       a bank whose previous one still waits is not counted.
   * - 0x0A
     - UNCORRECTABLE_COUNT
     - RO
     - [15:0] uncorrectable link words, saturating.
   * - 0x0B
     - RECLAIM_COUNT
     - RO
     - [15:0] cells returned by reclaim, saturating.
   * - 0x0C
     - INJECT
     - RW
     - [0] arm, [1] double, [5:2] bit of the next field (0 to 12), [6] target:
       0 for the next old-tail link that an enqueue posts (an enqueue that
       finds its queue empty in command order posts none), 1 for the next
       push of a free or a reclaim. One error is taken per arm, when
       the write is posted, and the arm bit then clears. A read that takes the entry from a write buffer before it
       drains reports the error as the stored word will.
   * - 0x0D
     - ACCT_LOG
     - RO
     - [5:0] first port whose rebuilt total differed from its counter,
       [31] valid. Cleared with FLAGS.accounting.
   * - 0x40 to 0x7F
     - ADMIT[port]
     - RO
     - [13:0] admission counter of port = address - 0x40 (port = queue[8:3]):
       every enqueue, to a broken queue too, minus every dequeue answered OK.

Flags
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Flag
     - Raised when
   * - cross_link
     - A walker finds a cell whose owner or state does not match its list
       before it is overtaken, or the marker finds a cell marked twice in a
       pass whose link entry was not written in that pass.
   * - broken_list
     - A walk passes its count without reaching the snapshot tail, or meets an
       end of list (a next equal to the cell) before the snapshot tail.
   * - count_mismatch
     - A finished walk's cells walked plus cells removed differ from its
       snapshot count.
   * - accounting
     - At the end of a pass a port's rebuilt total differs from its admission
       counter.
   * - orphan
     - Reclaim returns a cell to the free list.
   * - corrected
     - A link word was corrected.
   * - uncorrectable
     - A link word had two bit errors, or a descriptor word a parity error
       that a command or the scrubber read.
   * - pass_overrun
     - A period's sweep and walks did not end inside the period.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0001 and resets to IDCODE. The block has no boundary register; the chip's
boundary scan lies outside it.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 8 42

   * - Instruction
     - Code
     - Data register
     - Length
     - Effect
   * - IDCODE
     - 0x1
     - Identification
     - 32
     - Captures 0x1B15_0A63. Test-Logic-Reset selects it, and Update-DR does
       nothing.
   * - SCAN
     - 0x2
     - [0] test_mode
     - 1
     - Captures test_mode, and Update-DR writes it. While it is 1, the reset
       synchronizers pass the reset pin straight through, and the chains
       shift with ``scan_en``, which also opens every register clock gate.
   * - MBIST
     - 0x3
     - [0] start, [10:1] macro mask (bit 1 + n for macro n)
     - 11
     - Captures the mask with start 0. Update-DR writes the mask, and with
       start 1 it runs March C- on every macro whose mask bit is 1, all at
       once.
   * - MBIST_STATUS
     - 0x4
     - [0] done, [1] fail, [5:2] first failing macro, [16:6] its first
       failing row in march order
     - 17
     - Read only. Capture-DR loads the result once done is seen, and zeros
       before that, so the register reads 0 during a run and after a core
       reset.
   * - BYPASS
     - 0xF and every other code
     - Bypass
     - 1
     - Captures 0.

Macros are numbered 0 to 3 for link banks 0 to 3, 4 to 7 for descriptors 0 to 3
and 8 and 9 for bitmaps 0 and 1. A run takes 20,484 core cycles from the start
pulse to done. From its start until the next core reset the functional units
are held in reset, so no command link is ready, while the registers still
answer over the ring. The
core must be reset after MBIST, because the macros no longer hold the ledger.
A start during a run is ignored unless its mask is zero, which stops the engine
with done left at 0. The next start after a stop runs a whole test. When several macros fail, the lowest-numbered one is
reported, at its first failing address.

Resets
------

Each reset acts on its own domain. Every handshake output of a domain falls
asynchronously when its reset is asserted, so no transfer completes at the edge
after the reset falls.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - All core state is lost: queues, free stacks, counters, flags and
       registers. ``enq_ready``, ``deq_ready``, ``free_ready``,
       ``alloc_valid`` and ``deq_rsp_valid`` fall at once. Dequeues in flight
       get no response. After the release the block initializes the free
       stacks (all 8,192 cells), the descriptors and the bitmaps, which takes
       2,048 cycles and a few more, and no command link is ready until that
       ends. A ring access that reaches the core during the reset waits for
       the release, and one during initialization is answered, with
       init_done at 0 in STATUS. The ring node and the TAP keep working.
   * - ``ring_rst_n``
     - The ring node drops the flits inside it. ``ring_in_ready`` and
       ``ring_out_valid`` fall at once. A register write already handed to the
       core completes; its response is dropped. Core traffic and register
       contents are unaffected. The whole ring must be reset together.
   * - ``tap_trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and test_mode
       and the MBIST start and mask return to 0, at once and whether
       ``tap_tck`` runs or not. Holding ``tap_trst_n`` low with ``tap_tck``
       stopped therefore keeps the block in functional mode from power-up. A
       running MBIST stops, and the core must then be reset. Functional
       traffic is unaffected. The release passes a synchronizer on
       ``tap_tck``, so the TAP stays in Test-Logic-Reset through the third
       rising edge of ``tap_tck`` after it.
