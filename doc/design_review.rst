Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. They worked concrete cases through
it by hand; nothing was simulated. The plan was then fixed, and the
specification holds the fixed version. Later changes to the architecture get
the same review, and their findings are added below.

The state column says what the covering test or run shows today. "Open" means
the test or run exists in the plan of work but has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - With queue = 8 x port, all active queues mapped to one descriptor
       macro, whose read and write ports full-rate traffic kept busy every
       cycle. Its queues were never snapshotted and no pass ended. One hot
       queue did the same.
     - critical
     - Descriptors split by stream: enqueue words in two macros, dequeue words
       in the other two, both read in odd cycles, so every macro has a free
       read slot in every even cycle for snapshots. ``empty`` and
       ``snap_parity`` in flops.
     - Bench runs with all traffic on one class and on one hot queue at full
       rate, printing pass_cycles within the bound.
     - open
   * - R2
     - Passes were not paced. At light load a pass took about 8,400 cycles, so
       a cell dequeued just before its queue's snapshot and held 9,000 cycles
       was unmarked in two passes and reclaimed while the egress held it.
     - critical
     - Passes start every P cycles and each period begins with the sweep of
       the pass before, so a reclaimed cell has been off every list for more
       than P. The neighbor limit is stated as P (14.5 us).
     - Light-load bench case holding cells 9,000 and 12,000 cycles: no cell
       live twice, only cells held past P reclaimed.
     - open
   * - R3
     - Queue q held c1, c2. After the snapshot both were dequeued and c3
       enqueued; the walker resumed at c3, counted three cells against two
       and flagged a healthy list. Free stacks failed alike.
     - critical
     - The walk ends when removals reach the snapshot count, and otherwise
       resumes at the next of the last removed snapshot cell and walks count
       minus removals more cells.
     - Protocol model (walker against enqueue, dequeue, push and pop), its
       counterexamples as bench cases, and the workload run raising no flag.
     - open
   * - R4
     - Head = raw next was written at stage 3 with SEC-DED at stage 4. A
       one-bit upset in c1's next was forwarded to the next dequeue, which
       returned a cell of another list.
     - critical
     - SEC-DED corrects the bank output in stage 3, before the response, the
       descriptor write and any forward. An uncorrectable next sets
       ``broken``. Pops follow the same rule.
     - Bench run injecting single and double errors into next fields under
       back-to-back dequeues and pops, checked against the reference model.
     - open
   * - R5
     - A walk added walked plus removed cells to the rebuilt total, which also
       followed each later dequeue. A 4-cell snapshot with one dequeue during
       the walk gave 4 against a counter of 3.
     - major
     - The rebuilt total adds each snapshot's count once, at the snapshot,
       and then follows later commands. The walk's own check compares walked
       plus removed with the count.
     - Directed bench case, and the workload run raising no accounting flag.
     - open
   * - R6
     - ``core_rst_n`` fell between two edges; the port flops reset
       synchronously, so ready stayed high to the next edge, where an enqueue
       and an allocate completed and were lost. The cell was then handed out
       twice. ``ring_rst_n`` dropped a read the same way.
     - critical
     - Every handshake output is gated by the reset synchronizer's
       asynchronously falling output, under a bounded constraint with a
       written reason. The interface states what each reset does alone.
     - Bench runs asserting each reset alone at random phases in mid-traffic
       with a handshake monitor, and an access in the first cycle after each
       reset and after initialization.
     - open
   * - R7
     - The single free stack handed out cells in bank order. With only egress
       port 0 running, every circulating cell stayed in bank 0, which needed
       2.0 to 2.5 accesses a cycle. The block ran at 40 to 50% of the rate.
     - critical
     - One free stack per bank, and the prefetch buffer pops a stack picked by
       an LFSR among the non-empty ones. The interface states that full rate
       holds while no bank carries more than 40% of circulating cells.
     - Bench run of this case printing min_command_rate, pass_cycles and
       accesses per bank.
     - open
   * - R8
     - The walker loop was budgeted at 90 ps of wire and 210 ps of logic. With
       the LEF pin positions, a full arbiter on the late path and hold buffers
       on the shared address nets it came to 1,140 to 1,240 ps against
       1,176 ps.
     - major
     - Only the bank decode and a four-way late grant sit on the loop; other
       grants come from registered state, and hits and corrections are
       replayed off the loop. The macros are clocked up to 40 ps early so the
       address nets need no hold buffers. Budget about 815 ps.
     - First placement timing at SS and FF, reporting the worst bank-to-bank
       loop after hold repair, which must keep 10% of the period.
     - open
   * - R9
     - With SEC-DED in a fourth stage the dequeue response was sampled five
       cycles after the request, exactly the limit, and the stage-2 wire was
       about 250 um.
     - minor
     - SEC-DED on the bank output in stage 3, so the response is sampled four
       cycles after the request. The banks are flipped so their address pins
       face the descriptor macros, about 100 um away.
     - Uncontended bench run printing deq_latency_cycles, and stage-2 and
       stage-3 timing at the first placement.
     - open
