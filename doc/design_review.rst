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
     - passes: bench runs hot_class and hot_queue, pass_cycles 11,111 and 16,605 against P = 24,576 with four walkers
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
     - passes: bench run reclaim (cells held 9,000 and 12,000 cycles, only the two never returned are reclaimed)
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
     - passes: protocol model with both cases covered, bench runs overtake and workload with no flag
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
     - passes: bench run inject, every response agreeing with the reference model
   * - R5
     - A walk added walked plus removed cells to the rebuilt total, which also
       followed each later dequeue. A 4-cell snapshot with one dequeue during
       the walk gave 4 against a counter of 3.
     - major
     - The rebuilt total adds each snapshot's count once, at the snapshot,
       and then follows later commands. The walk's own check compares walked
       plus removed with the count.
     - Directed bench case, and the workload run raising no accounting flag.
     - passes: bench run latency (accounting case over two passes, all 64 counters read)
   * - R6
     - ``core_rst_n`` fell between two edges; the port flops reset
       synchronously, so ready stayed high to the next edge, where an enqueue
       and an allocate completed and were lost. The cell was then handed out
       twice. ``ring_rst_n`` dropped a read the same way.
     - critical
     - Every handshake output is gated by the reset synchronizer's
       asynchronously falling output. Sign-off bounds the core outputs from
       the pin, with a written reason, and ``make reset-handshake-final``
       bounds the ring outputs. The interface states what each reset does
       alone.
     - Bench runs asserting each reset alone at random phases in mid-traffic
       with a handshake monitor, and an access in the first cycle after each
       reset and after initialization.
     - passes: bench run resets (each reset alone twice, handshake monitor, first-cycle accesses)
   * - R7
     - The single free stack handed out cells in bank order. With only egress
       port 0 running, every circulating cell stayed in bank 0, which needed
       2.0 to 2.5 accesses a cycle. The block ran at 40 to 50% of the rate.
     - critical
     - One free stack per bank, and the prefetch buffer pops a stack picked by
       an LFSR among the non-empty ones. The interface states the bank share
       up to which full rate holds.
     - Bench run of this case printing min_command_rate, pass_cycles and
       accesses per bank.
     - passes: bench run bank_hot, min_command_rate 0.5000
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
     - passes in flow runs 17 and 18 (+184.4 ps against 117.6 ps); run 18 is the run of release 1.1. Before it: the loop has +63.5 ps at SS in flow run 06 before the clock tree and +2.3 ps after the first tree and hold repair (run 07). Routed and extracted on the frozen RTL (run 09a) it missed by 44.5 ps, from ``g_bank[3]`` to ``u_link_array.rd_valid_q[1]``. ``make walker-loop`` (``scripts/walker_loop.tcl``) now times the loop alone, from every bank's ``rd_out`` to every bank's ``addr_in`` at SS in the functional mode, on the final database with sign-off's slow-corner parasitics. On flow runs 14 and 15 (the same database) it has +94.0 ps, against the 117.6 ps (10% of the period) that this row asks, so the check fails. The worst loop runs from ``g_bank[2]`` to ``g_bank[0]`` through 16 cells (730 ps from the read output to the address pin). The capturing bank's clock comes 39.0 ps before the launching bank's in that path (250.7 against 289.7 ps), but the report with its clock paths expanded (run 15's record) shows that most of this is the on-chip variation derate on the parts of the two clock paths that the banks do not share: without it the two clocks lie about 12 ps apart, and 12.0 ps of pessimism is given back on the shared part. Balancing the banks' clocks, which this row had proposed after run 14, would give about 12 ps and was dropped. Instead the flow's repair stages now require the loop to end 125 ps before its clock edge (``flow/walker_margin.tcl``, a tighter constraint for the flow alone). Flow run 16, one ``make signoff`` from an empty build with that margin, gives the loop +160.7 ps with sign-off's parasitics and SIGNOFF PASS, but its own clock report fails on 80.4 ps of skew. Run 17 adds the fix of that skew's cause in the tree stage and passes: SIGNOFF PASS, all nine steps of ``make signoff``, 61.8 ps of skew and the loop at +184.4 ps with sign-off's parasitics. The check failed once on a missing parasitics file, as intended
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
     - passes: deq_latency_cycles is 4 (bench run latency); stage 2 +127.7 ps and stage 3 +5.3 ps at SS in flow run 06

Review of the changed plan
--------------------------

The plan changed during the trial netlist (four walkers, deeper write buffers
with drains ahead of the walkers, parity groups, the pass number moving at the
end of the sweep, stack 0 walked last, delayed free-stack events, MBIST holding
the functional units, injection at drain). A second review with the
requirements and the changed specification and interface alone found the
faults below. Its cases came from hand analysis and a small cycle model of the
bank arbitration; nothing else was simulated.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F1
     - The specification said a walk ends when cells walked plus removals
       reach the count. Queue A1 to A6 with three dequeues of cells already
       walked ends the walk two cells short, or raises count_mismatch on a
       full walk (6 + 3 against 6).
     - critical
     - The specification now says what the RTL does: the walk ends at the
       tail at position count, or when removals reach the count; removals of
       passed cells only move the overtaking point.
     - Bench runs overtake and workload (no flag over three passes).
     - passes
   * - F2
     - A corrected head C is queued for write-back, C is freed and its push
       drains first, then the write-back restores C's queued entry, so a later
       pop can link a cell that is still on a queue.
     - critical
     - A queued write-back is cancelled when any write to its entry is posted
       after the read (the RTL's rule, now stated).
     - Bench run inject: eight rounds of a corrected word dequeued during an
       enqueue burst on its bank and freed at once; the next cell is never
       offered.
     - passes
   * - F3
     - Busy at 10 of 16 entries lay below the drain-priority level of 12, so a
       long walk on one bank kept the command links stalled for about 2,400
       cycles a pass.
     - major
     - Drains move ahead of the walkers from three entries of 20, busy at 14.
     - Bench runs workload, hot_class, hot_queue and bank_hot:
       min_command_rate 0.5000; hot_queue pass 16,605 against P = 24,576.
     - passes
   * - F4
     - An enqueue followed under the old parity and still in flight when the
       pass number moves is added to the new total and counted again by its
       queue's new snapshot, so a false accounting flag fires.
     - major
     - The totals ignore events from ``pass_end`` until the first snapshot
       answer of the next pass (the RTL's rule, now stated).
     - Workload run over three passes with no accounting flag; the accounting
       unit's pass-boundary case.
     - passes
   * - F5
     - A broken queue's tail is never walked, so after two passes it is
       reclaimed and reused; the next enqueue to the broken queue rewrites it
       and cuts the chain of the queue that now holds it.
     - major
     - The walker marks the snapshot tail of a broken queue each pass, so
       the tail stays owned while the queue is broken.
     - Bench case review_severed_tail (run ``inject,review_severed_tail``):
       a queue broken at once keeps its tail over two passes while a cell
       is linked behind it. With the walker change taken out, the case
       fails (four cells reclaimed, three expected).
     - passes
   * - F6
     - One node in reset or MBIST held every ring request for it, and so the
       whole ring, until the chip reset its core.
     - major
     - The registers answer during initialization and MBIST; only an asserted
       core reset holds the ring.
     - Bench runs ring_mbist and mbist_fault read and write registers while
       MBIST runs and while it holds the core, and read STATUS during
       initialization.
     - passes
   * - F7
     - A ring reset of one node alone can take a data flit held in its
       neighbor for a header and write a register.
     - major
     - The interface requires the whole ring to be reset together.
     - Requirement on the chip; no test.
     - stated
   * - F8
     - Reclaim pushes seemed not to be gated by ``wbuf_busy``, so a buffer
       could overflow.
     - minor
     - They are gated; the specification now states the worst fill (busy at
       14 plus six writes in flight, 20 entries).
     - Bench runs at full rate and the reclaim run.
     - passes
   * - F9
     - FLAG_LOG's 9-bit list field logs queue 510 and free stack 2 alike.
     - minor
     - The walker passes a stack bit, logged in FLAG_LOG[25]; the list field
       keeps its layout.
     - Bench case review_flag_list (run ``neighbors,review_flag_list``)
       raises a flag on free stack s and on queue 508 + s and tells them
       apart. It failed before the change.
     - passes
   * - F10
     - A start with mask zero during a run was both ignored and a stop.
     - minor
     - A mask of zero stops the engine; any other start during a run is
       ignored, and the engine keeps the mask it started with.
     - Bench case review_mbist_stop (run ``ring_mbist,review_mbist_stop``).
       A start with a new mask in mid-run changed the mask before the fix
       and made macros fail falsely.
     - passes
   * - F11
     - ``free_ready`` was said to depend on the freed cell's bank and not on
       ``free_cell``.
     - minor
     - The interface states the actual condition.
     - Bench workload run (free at full rate).
     - passes
   * - F12
     - An arm could inject a second old-tail write posted before the first
       drained.
     - minor
     - One error per arm, taken when the write is posted.
     - Bench run inject.
     - passes
   * - F13
     - Figures were given for eight walkers while the build has four.
     - minor
     - P = 24,576 cycles (28.9 us) is stated for this build.
     - Bench reads CONFIG and checks P.
     - passes
   * - F14
     - A wrong-bank pop was said to raise uncorrectable; "full rate for any
       neighbor order" overstated; the bank data-in pins were placed in the
       top 28 um.
     - minor
     - Wording fixed in the specification and the interface.
     - Documents only.
     - fixed

Review of the plan's hazards
----------------------------

A further review of the plan and the requirements worked five cases by hand;
nothing was run. Each case got a directed test on the design as it stood. Two
of them held for the design, which was left alone; the other three failed and
were fixed at their cause.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - H1
     - A cell enqueued after its queue's snapshot and dequeued before the
       next one, or enqueued during the sweep, seemed to carry a stamp that
       reclaim accepts, so a live cell could be reclaimed.
     - critical (claimed)
     - None needed. The pass number steps at the end of the sweep, reclaim
       tests against the pass being swept, which refuses both swept passes,
       and a write posted after the candidate is taken abandons it.
     - Bench case review_stamp (run ``reclaim,review_stamp``). Reclaim
       variants that refuse only one pass, or the pass after, fail it.
     - passes
   * - H2
     - With TCK parked and TRST low, the TAP's flops had only a synchronous
       reset, so test mode or an MBIST start could come up set at power-up.
     - critical
     - The TAP's own flops take the TRST synchronizer's output as an
       asynchronous reset, and still release on a TCK edge.
     - Four-state reset check (``make reset-xcheck``), power-up with TCK
       held still. It failed on the earlier placed netlist.
     - passes
   * - H3
     - A walk that stops at an uncorrectable link leaves the rest of the
       queue unmarked. Reclaim frees the tail, and the next enqueue rewrites
       it, so a free stack runs into a live queue.
     - critical
     - A severed flag per queue, set by a walker's uncorrectable find, stops
       enqueues from linking the old tail; the queue breaks when a dequeue
       reaches the bad link, and the flag clears at core reset.
     - Bench case review_severed_tail (run ``inject,review_severed_tail``).
       It failed before the fix with 2,043 free cells never offered.
     - passes
   * - H4
     - A cell popped into the prefetch buffer could miss both its stack's
       mark and the buffer's, or be marked twice, whichever came first.
     - critical (claimed)
     - None needed. Stack 0's walker marks the buffer after all four stack
       walks, a pop in flight takes a cell already walked, and these marks
       skip the cross-link check.
     - Bench case review_stamp. A variant that never marks the buffer fails
       it.
     - passes
   * - H5
     - With one queue holding about 8,110 cells, random stack choice left the
       last free cells in one or two banks, and the command rate fell.
     - major
     - Pops take the fullest eligible stack; the LFSR only breaks ties.
     - Bench case review_nearly_full (run ``hot_queue,review_nearly_full``).
       Before the fix the rate was 0.46 with 4, 0, 60 and 19 free cells per
       bank; after it 0.5000 and pass_cycles 12,430.
     - passes
   * - G1
     - A register gate opened only on its load enable passes no edge while a
       core reset stops all commands, so a gated register with a reset value
       keeps its old contents through the reset (IRQ_MASK, the event
       counters), and in the four-state check it stays unknown.
     - critical
     - Every register gate's enable is its load enable ORed with its unit's
       ``gate_reset_q``, a flop loaded with ``!rst_n`` on every edge.
     - ``make gate-reset-faults`` removes the term from one gate at a time in
       a copy of the RTL and runs the locked bench and the gate bench
       (``tests/gating/gate_reset_tb.sv``). The four-state reset check on the
       gated netlist.
     - passes: without the term the IRQ_MASK gate fails the resets run and
       the gate bench, and the three counter gates fail the gate bench (the
       reclaim counter also the reclaim run). Two gates are shown redundant:
       the admission counters take no reset and initialization clears them
       through their own enable, and the marker's pending word is cleared at
       the second reset edge through its own enable, with every run's output
       equal to the unchanged RTL's. The four-state check passes on the first
       placed gated netlist of flow run 19 and on its final netlist, and
       sign-off's equiv and rtl checks prove every gate as an enable on
       both. No ring_clk register is gated, so the
       review's ring reset case does not arise.
   * - G2
     - An ICGx1 at a link bank's clock pin (about 27 fF) drives it in about
       154 ps at SS with a 300 ps edge, past the macro's tables, and the
       walker loop keeps 26 ps against 117.6 ps.
     - major
     - The tree stage swaps the link-bank gates to SLVT ICGx5 and the regfile
       gates to SLVT ICGx4 and places each beside its macro's clock pin. The
       loop's loss is budgeted at 40 to 55 ps.
     - The walker loop at the tree stage and on the final database (``make
       walker-loop``, which now also ends at the bank gates' enables), at
       least 117.6 ps; the macro pins' slew in sign-off's electrical check.
     - passes on flow run 19's final database: ``make walker-loop`` with
       sign-off's SS parasitics gives 169.5 ps to the bank address and
       206.9 ps to the bank gates' enables, a loss of 14.9 ps against run
       18's 184.4 ps, and sign-off's electrical check finds no macro clock
       pin over its slew limit. At the tree stage (placement estimates) the
       loop kept 127.4 ps. Run 19 is not a release (its die is over the
       specification's area), so the release run repeats both checks.

Review of the repairs after run 21
----------------------------------

Four repairs changed the architecture after flow run 21: the pop plan takes
the fullest stack while it takes frees, walkers and reclaim take turns at a
busy link bank once a pass is late, a snapshot's tail is marked only when it
is live, and reclaim holds back the bank of a free stack whose walk stopped at
an uncorrectable word. A reviewer who got only the requirements and the
changed plan hunted faults in them, with probe benches in Verilator on the
RTL where a case could be driven and by reasoning elsewhere. The probes are
not part of the tree, except the first, which became the bench of V1.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - V1
     - A bit of queue 4's enqueue word stuck at 0, cell 4 enqueued and no
       later enqueue to queue 4. Dequeues never read the enqueue word, so the
       queue stays live, but every snapshot reports it broken and its walk
       is skipped. Two passes later reclaim returns cell 4, allocation offers
       it, and a dequeue of queue 4 then returns the same cell with OK. The
       RTL before the repairs does the same and also marks the corrupt tail.
     - critical
     - A snapshot that finds the enqueue word in error sets the queue's
       ``word_error`` flop and raises the uncorrectable flag with the queue.
       Every dequeue taken from the edge that sets the flop answers ERROR and
       sets ``broken``, so the walker's skip and the reclaim of the cells are
       right, more than P cycles after the last dequeue that could still
       answer OK.
     - ``make parity-live`` (``tests/cases/parity_live_tb.sv``, runs single
       and pair), an extra bench of the signoff configuration.
     - passes (failed before the mend with ``dequeue of queue 4 answered
       status 0 cell 4``)
   * - V2
     - The specification said that an on-time pass leaves the whole bank to
       the commands, but the turns start at P/2. A pass of about 18,000
       cycles beside bursts on one bank took 197 due walker grants and
       displaced 185 drains, within P.
     - minor
     - The specification says that a pass still running at P/2 takes turns
       and can displace a bursting bank's drains.
     - Documents only.
     - fixed
   * - V3
     - The interface promised every pass within 3P, while the specification
       left the sweep after a cut stack out of its sums. About 2,047 reclaims
       at one push slot in eight take about 32,700 cycles while frees run at
       full rate (reasoning only).
     - minor
     - The interface names the exception.
     - Documents only.
     - fixed
   * - V4
     - The full-rate condition (less than 30% of the moved cells over each
       2,048-cycle window, spread at random) is not exact: random loads at
       28.9 and 29.4% in an aligned window refused a few transfers, and about
       ten consecutive slots of one bank's cells inside a window under 30%
       reach the write buffer's busy level (reasoning only).
     - minor
     - The interface says that such a window can still lose a transfer now
       and then, with the bench's rate.
     - Walker-share bench, burst case (at most 64 refusals a window). The
       deterministic burst is not simulated.
     - fixed in the wording; the deterministic case is not run
   * - V5
     - A walker's chase that loses to an urgent drain in the cycle after its
       grant does not count toward the wait, so two grants at a saturated
       bank can be 13 cycles apart, not 12 (reasoning only; the starve run
       saw at most 11).
     - minor
     - The pass-bound sums use 13 cycles: 26,624 cycles for a bank's walks
       after P/2 (within 2P) and 65,536 for two banks (within 3P).
     - Walker-share bench, starve case (passes of about 31,500 cycles).
     - fixed
   * - V6
     - A stack cut by a pop at the edge ending e-1 keeps its count from
       before the cut in the plan of cycle e, so the planner can take it as
       the fullest (reasoning only).
     - minor
     - The specification states the exception. It costs balance for one
       plan and loses no cell.
     - Documents only.
     - fixed

The mend of V1 adds a flop per queue and a new way for a queue to break, so it
got the same review: a reviewer with only the requirements and the changed
plan, and probe benches in Verilator with a stuck bit in queue 4's enqueue
word. A window probe with 36 back-to-back dequeues across the find saw every
dequeue taken at or after the edge that sets the flop answer ERROR, and
reclaim return no cell that had been served, and a core reset clear the flop.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - W1
     - ``make synth`` stopped at the mend: slang rejects ``snap_s2_queue``
       used before its declaration in ``bls_cmd``, which Verilator and the
       benches accept.
     - critical
     - The declaration moved ahead of its first use.
     - ``make synth`` (flow run 23).
     - fixed
   * - W2
     - After the find and a clear of FLAGS, the first dequeue of the queue
       raises uncorrectable again, which the interface did not say.
     - minor
     - The interface states it.
     - Documents only.
     - fixed
   * - W3
     - When an enqueue has marked the queue broken after the find, the next
       dequeue finds ``broken`` set and raises nothing, against the
       specification's "raises the flag once more".
     - minor
     - The specification and the interface give the exception.
     - Documents only.
     - fixed
   * - W4
     - The interface gave no FLAG_LOG order for a find and another queue's
       broken mark in one cycle (reasoning only).
     - minor
     - The interface states that the command's queue is logged.
     - Documents only.
     - fixed
   * - W5
     - The specification's reason for setting no flop after an enqueue at
       s-2 was wrong for back-to-back enqueues, which forward the tail and
       read no word (reasoning only; the outcome is right).
     - minor
     - The reason now given is that the enqueue rewrites the word at the
       edge ending s+1, so the word in error is never used.
     - Documents only.
     - fixed
   * - W6
     - Once an enqueue has marked such a queue broken, its count reads 0
       while the admission counter keeps its lost cells, so the accounting
       flag comes back in every pass until a core reset. The RTL before the
       mend does the same.
     - minor
     - None. The interface states it.
     - Documents only.
     - stated, not changed

The lead rule of the pop plan, which came with the full-rate bench, changed
the plan again and got the same review: a reviewer with only the requirements
and the changed plan, and probe benches in Verilator built from the own
benches with the traffic made adjustable. The forward path and the prefetch
holds were taken up to 215 times in one run with no assertion firing and no
cell offered twice or within eight cycles of its free.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - L1
     - With stacks 2 and 3 empty and frees to banks 0 and 1 in turn in every
       slot, both stacks are skipped as pushed at every plan, neither leads
       the other by 64, and the allocate link gave 11 cells in 1,996 frees.
     - major
     - When the lead rule leaves no stack, the pushed stacks are planned
       again. 1,999 allocations in the same case.
     - ``make pop-plan``, case ``two_stacks``
     - fixed
   * - L2
     - With 8,100 cells queued and bank 0 at a 28 to 29% share, stack 0
       held 70 cells, was skipped as pushed, and no other stack could be
       popped, so allocations were refused in windows under 30% (5 in one
       window). The plan before the lead rule refused frees and enqueues in
       the same runs.
     - major
     - The same fix as L1. The case passes at seeds 1 to 3.
     - ``make full-rate``, case ``nearly_full_share``
     - fixed
   * - L3
     - A neighbor that changes ``free_cell`` in the cycle before the
       transfer while ``free_valid`` is high makes the plan use the wrong
       bank, and cells are lost from their stacks. No neighbor rule forbade
       it. Older than the lead rule.
     - major
     - The interface's neighbor requirements state that ``free_cell`` holds
       while ``free_valid`` is high.
     - The assertion in ``bls_freelist`` that a taken free is on the bank
       planned for, which fired in the review's probe, runs in every
       bench.
     - stated, not changed
   * - L4
     - The specification's ``pop_lr_*`` row put the count update at the
       edge ending e+3, where the RTL takes the pop off the count at the
       issue edge.
     - minor
     - The row gives the issue edge for the count and e+3 for the top.
     - Documents only.
     - fixed
   * - L5
     - The interface said the refill skips a stack that takes a free in this
       slot, where the RTL skips the bank of a free that ``free_ready`` can
       take.
     - minor
     - The interface names the offered cell's bank while ``free_ready`` is
       high.
     - Documents only.
     - fixed
