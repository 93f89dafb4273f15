Hollyford-BLS verification
==========================

The block is verified at its ports by one self-checking testbench,
``hollyford_bls_tb``, written from the interface description and the
specification. The bench plays every neighbor: the ingress writer on the west
(enqueue, allocate), the egress scheduler on the east (dequeue, free), the
previous and next nodes of the register ring, and the TAP controller of the
chip. It never looks inside the design, so the same runs serve the RTL, the
synthesized netlist and the final netlist.

Testbench
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` takes its period from ``+period_ns`` (1.176 ns), ``ring_clk``
runs at 10 ns and ``tap_tck`` at 40 ns, with unrelated phases. All three
resets are held low from time zero and released at random phases, and nothing
the design drives is judged before its reset has acted. Every run ends with
``BENCH PASS`` or stops at the first ``BENCH FAIL``. A watchdog ends a run that
is still going after 400 us of simulated time for each case it chains.

Neighbors
~~~~~~~~~

The command neighbors hold a valid until it is taken, as the interface
requires, and know nothing of the even-cycle slots. Random traffic picks
queues from a set that each run chooses (all queues, one class, one queue,
port 0, or a list), dequeues only queues that hold cells unless a run asks
for empty ones, and hands dequeued cells to the free link or back to the
ingress. Directed requests go ahead of random ones. The neighbors keep the
rule that no cell is held for P cycles or more: a cell is released first once
it has been held 4,000 cycles, the egress stops dequeuing while it holds 600
cells, and the bench fails if it ever breaks the rule itself.

Scoreboard
~~~~~~~~~~

Commands are ordered by the edge at which they are taken, with a dequeue ahead
of an enqueue of the same queue at one edge. The scoreboard keeps each queue's
cells in that order and the holder of every cell (free, ingress, queued,
egress, lost to a broken queue, or abandoned by the bench). It checks:

* every dequeue response: status, cell and eop, with cell and eop zero unless
  the status is OK, exactly four edges after the request, in request order;
* every offered cell: never a live one, never within eight cycles of its free,
  and an abandoned cell only after it has been held for more than P;
* that all transfers of the four links fall on one cycle parity, that no link
  is ready within 2,048 cycles of the core reset release and that one is
  ready within 2,600;
* that no handshake output is high at or after a reset edge while that reset
  is asserted, including 1 ps after the reset falls, and that no command link
  is ready while MBIST holds the core;
* the ring output flit by flit: forwarded flits with the hop decremented and
  every other bit unchanged, and for each request one response with the
  return field as hop and the address echoed, in arrival order;
* registers, flags and counters read over the ring at the end of each case,
  with the exact set of flags and the FLAG_LOG flag number wherever a case
  raises one;
* in the runs that report ``pass_cycles``, that PASS_BUSY_MAX equals the
  largest PASS_BUSY_LAST, which is read every 1,500 cycles from the release
  on, far more often than periods end.

Injected errors follow the INJECT register. A single error changes nothing
that is seen but the corrected flag and count. A double error in an old tail's
next makes the dequeue that reads it answer ERROR, and the queue answers ERROR
until the next core reset. A double error in a pushed cell's next is found
uncorrectable when the cell is popped.

A link bank's write buffer holds 20 writes and takes them in order, so the
bench counts the link writes it causes in each bank (the new cell of every
enqueue, the old tail of an enqueue to a queue that holds cells, and every
free). The error sweeps of the inject run use this count to place one injected
write at each buffer position, padding with enqueues of one cell to an empty
queue, each of which posts exactly one write.

Reference model and transaction log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every traffic run prints one line per transaction::

    TXN 0 CONFIG 8 12288
    TXN 4521 ALLOC 1207
    TXN 4689 ENQ 220 1207 1
    TXN 6884 DEQ 220 -> OK 1207 1
    TXN 7050 FREE 1207
    TXN 9100 INJECT 0 1
    TXN 9120 ABANDON 532
    TXN 12002 RESET

The number is the acceptance edge, so a dequeue is printed when its response
arrives but carries the edge of its request. ``model/check_log.py`` sorts the
lines into command order and replays them through ``model/bls_model.py``, a
transaction-level model of the ledger, which must agree with every response
and every allocation. A dequeue cut off by a core reset is printed as
``LOST``, and a run that breaks the neighbor rules on purpose prints
``UNTRACKED`` until its next reset. To check a run::

    build/tb/obj/Vhollyford_bls_tb +test=workload +period_ns=1.176 > workload.log
    python3 model/check_log.py workload.log

``tests/test_model.py`` (pytest) runs the model through the meeting cases of
the interface, injected errors, the re-offer rules, random scenarios against
a replayed log, and a log with two responses swapped, on which
``check_log.py`` must fail.

Runs
----

Each run is one ``+test=`` entry of the bench, built by Verilator with
``--binary --timing``. A run may chain cases separated by commas, and each
case starts with a fresh bring-up of every reset, so that it checks exactly
what it checks alone. Cycles and wall-clock seconds on one thread are from
the bench check of flow run 25's sign-off (each run's log), where the twelve
runs took 94 s together with the other checks of that sign-off running
beside them. That is over the 40 s that the signoff command asks for, mainly
because the reclaim, inject and neighbor cases and their review cases wait
for whole passes of 24,576 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 50 10 10 8

   * - Run
     - What it checks
     - Review finding
     - Core cycles
     - Time (s)
   * - workload
     - All four links at full rate for 3 P + 1,000 cycles over random
       queues, cells held by the neighbors for up to 4,000 cycles. Full rate
       on every link, no flag, at least three passes, admission counters,
       PASS_BUSY_MAX against every PASS_BUSY_LAST. Prints ``pass_cycles``,
       ``walkers_credited``, ``min_command_rate``. This run gives the
       activity for power.
     - R3, R5
     - 89,178
     - 6.4
   * - latency
     - A dequeue and an allocation waiting through initialization are taken
       at the first ready edge. Uncontended latency (``deq_latency_cycles``).
       Every meeting case on one queue: enqueue and dequeue at one edge on an
       empty and on a one-cell queue, dequeue at the edge after an enqueue to
       an empty queue, back-to-back enqueues and dequeues, and a dequeue of
       the last cell while an enqueue is in flight. Then 4-cell queues on all
       64 ports dequeued and refilled for two passes, with no flag and every
       ADMIT counter equal to the scoreboard's.
     - R5, R9
     - 59,628
     - 3.6
   * - hot_class
     - Full rate with every queue 8 x port (one descriptor macro and half),
       measured from the first period boundary under traffic until 1,000
       cycles past the next, so that one whole period is inside the window. ``pass_cycles`` within P, no flag.
     - R1
     - 52,639
     - 3.7
   * - hot_queue, review_nearly_full
     - Queue 54 grown to 7,700 cells, then full rate on it over one whole
       period, measured as in hot_class. The growth pops every free stack with no pushes, so the stack
       walks are overtaken. ``pass_cycles`` within P, no flag, every ADMIT
       counter and ACCT_LOG, while port 6's counter and rebuilt total run
       through every bit up to 7,700.
       Then, after a fresh bring-up, queue 300 filled to 8,110 cells and
       paused while queue 301 runs every link at full rate through the 82
       cells left, in 2,048-cycle windows over one whole period. No link is
       refused in any window, the cells stay spread over the banks,
       ``pass_cycles`` (with the walk of queue 300) stays within P, and the
       ledger and ADMIT counters are clean after the drain.
     - R1, R3, R7
     - 117,613
     - 6.9
   * - overtake, review_stack_order, review_stack_overtake
     - 96 short queues emptied in back-to-back bursts and refilled, with
       allocation bursts without frees, for two passes. No flag. Then, after
       a fresh bring-up, the walker of stack 1 is kept off its bank through
       pass 2 while a burst of allocations pops past it, and the eight cells
       left in the prefetch buffer are held by the ingress from early in
       pass 3 until after the sweep of period 4. RECLAIM_COUNT and FLAGS read
       0 while they are held, and no flag is raised after. Then, after a
       fresh bring-up, the walker of stack 3 is kept off its bank in pass 2
       while one cell is pushed and 200 allocations pop past it, and every
       popped cell is enqueued before it resumes. No flag.
     - R3
     - 196,244
     - 12.8
   * - reclaim, review_stamp
     - Light load. Cells held for 9,000 and for 12,000 cycles after they were
       allocated or dequeued, started every 700 cycles, and 300 cells never
       returned (299 allocated, one dequeued). RECLAIM_COUNT equals exactly
       the 300, only orphan is flagged, and FLAG_LOG names one of them; no
       live cell is ever offered. Holds start over four periods. Then, after
       a fresh bring-up, the stamp and prefetch schedule over periods 2 to 8
       (held cells, bursts stopping 60 and 1,500 cycles into a period, cells
       left in the prefetch buffer), with one abandoned cell as the only one
       reclaimed.
     - R2
     - 278,583
     - 11.9
   * - inject, review_severed_tail
     - Single errors on four old tails, each followed by back-to-back
       dequeues. A sweep of 80 single errors on old tails, one at each of the
       20 write-buffer positions of every bank, the next bit stepping through
       0 to 12, left on their queues until a later pass has walked them:
       every walker that reads one replays from the corrected next, the walks
       complete, FLAGS is corrected alone, and every cell then dequeues OK.
       Eight corrected words dequeued during a burst of ten enqueues to the
       same bank and freed at once, so that the scrub write-back is still
       waiting when the free is posted; the next cell stays queued and is
       never offered. Then every free cell allocated back to back, each
       offered once. A sweep of 20 double errors on frees of one bank 0 cell,
       one at each buffer position, each found uncorrectable when popped,
       with reclaim off. Double errors on an old tail (ERROR from then on,
       also for a later enqueue) and on a freed cell (no live cell offered).
       Then, after a fresh bring-up, a queue severed at a double error and
       left idle until reclaim takes its tail, and a queue broken by its
       dequeues: no reclaimed cell is lost, X2 and T2 are never offered, and
       two later passes raise nothing new.
     - R4, F2
     - 254,484
     - 11.3
   * - review_sever_select, resets, review_pop_order
     - First review_sever_select and last review_pop_order, both described
       below. Between them, full-rate traffic, ring flits and TAP scans, with
       each reset alone at a random phase, twice: ``core_rst_n`` (a STATUS read waits and is
       answered after the release, flags and registers clear, the first
       access after initialization), ``ring_rst_n`` (registers kept, a read in
       the first ring cycle after the release) and ``tap_trst_n`` in the middle
       of a scan (IDCODE at the first scan after the release).
     - R6
     - 168,827
     - 9.5
   * - bank_hot
     - Full rate on port 0's queues only. Prints accesses per bank, the
       largest bank share of circulating cells (at most 40%),
       ``min_command_rate`` and ``pass_cycles``.
     - R7
     - 52,639
     - 2.6
   * - neighbors, review_flag_list, review_mark_arrival
     - Cells read on queue 0 at the start of a pass, while the walkers of the
       full free stacks are marking, then moved to queue 1 and walked again in
       that pass: no flag, because their entries were written in the pass. A
       cell enqueued on two queues gives cross_link alone, and FLAG_LOG names
       the cell. A cell freed twice, with allocation held off, gives
       broken_list alone on its bank's free stack. A queue whose count wraps
       below its length (two linked cells, then 16,383 enqueues of the tail to
       itself) gives broken_list alone on that queue. FLAG_LOG clears with
       FLAGS. Then, after a fresh bring-up, a double free and a double
       enqueue on queue 0x1FC + s, whose FLAG_LOG entries differ only in the
       stack bit. Then review_mark_arrival: four cells, each enqueued on a
       second queue, are flagged by the marker on their second mark of the
       next pass.
     - flags
     - 242,415
     - 15.4
   * - ring_mbist, review_mbist_stop
     - Register reset values, read-only registers ignoring writes, RW
       registers, 310 flits for other nodes forwarded among register accesses
       under random gaps and back-pressure, ``ring_irq`` from a corrected word,
       FLAG_LOG. TAP: IR capture, IDCODE, BYPASS, an unused code. MBIST on
       clean models (done, no fail), with ID, IRQ_MASK and CONFIG read and
       written while MBIST runs and while it holds the core, and no command
       link ready. Then a core reset, STATUS and ID read in the first cycles
       of initialization (answered with init_done 0), and traffic. Then,
       after a fresh bring-up, a start with another mask during a run is
       ignored, a start with mask zero stops the engine with done left at 0
       (polled for 3,000 cycles, since the restart that follows fails if the
       engine ran on), and a restart runs a whole test.
     - test
     - 116,406
     - 6.7
   * - mbist_fault
     - Stuck-at faults seeded in link bank 2 (address 1234) and bitmap 1
       (address 5) through the models' ``+bist_fault``. MBIST reports bank 2 at
       1234, then bitmap 1 at 5 with bank 2 masked out, then no fail with both
       masked out. Registers are checked during each MBIST as in ring_mbist.
     - test
     - 73,035
     - 4.6

Pop plan bench
~~~~~~~~~~~~~~

``tests/cases/pop_plan_tb.sv`` (``make pop-plan``) checks that allocation
keeps taking the fullest free stack while that stack takes frees. It is an
extra bench of the signoff configuration, so the coverage and mutants checks
run it too. The bench drives all four links itself, checks every dequeue
response against its own copy of the queues, and fails on an offered cell that
is not free or was freed less than eight cycles before. Each run ends by
reading FLAGS, which must show nothing but pass_overrun.

.. list-table::
   :header-rows: 1
   :widths: 16 64 12 8

   * - Run
     - What it drives and checks
     - Cycles
     - Seconds
   * - skewed_frees
     - 7,700 cells are allocated, each enqueued on queue k for its bank k,
       and 1,300 cells of queue 0 are dequeued and freed, which leaves about
       1,423 cells on stack 0 and 123 on each of the others. All four links
       are then asked in every slot. Queue 0 gets 38% of the dequeues, every
       dequeued cell is freed in the next slot, and every allocated cell is
       enqueued on the queue of its bank. In each of three 2,048-cycle
       windows after 256 cycles the allocate link must take all 1,024 slots,
       and stack 0 must give at least 40% of the cells.
     - 28,421
     - 0.8
   * - single_stack
     - All 8,192 cells are queued by bank. The egress then dequeues queue 0 in
       every slot and frees each cell, so stack 0 is the only stack with
       cells and takes a push in nearly every odd cycle, while the ingress
       asks for a cell in every slot and holds what it gets. During 2,000
       frees at least 400 allocations must come, each from the third on
       exactly four cycles after the one before. Bank 0 carries every access,
       so its write buffer holds the free link off part of the time and the
       frees take about 6,000 cycles.
     - 27,605
     - 0.9
   * - level_pair
     - Stacks 0 and 2 are left level at about 900 cells and 600 ahead of the
       other two, and bank 2's cells are then freed and an allocation asked
       in every slot. Stack 2 may give no cell until it leads every other
       non-empty stack by 64 (54 as the bench counts, since it sees
       prefetched cells as free), and from a lead of 74 on it must give at
       least 40% of the cells.
     - 20,640
     - 0.6
   * - two_stacks
     - All cells are queued by bank and 200 cells each of banks 0 and 1
       freed, so stacks 2 and 3 are empty. Banks 0 and 1 are then freed in
       turn in every slot while the ingress asks for a cell in every slot.
       Each plan finds one of the two stacks pushed in the cycle before and
       the other about to take a free, and during 2,000 frees at least 400
       allocations must come.
     - 27,477
     - 0.8

A pop plan that skips a stack with a free about to be pushed or pushed in the
cycle before fails both runs. skewed_frees then stops in its first window with
``237 of 1024 allocations from stack 0, the fullest``, and single_stack with
``0 allocations while stack 0 took 1996 frees``. A plan that skips every
pushed stack below the 64-cell lead, with no fallback when that leaves no
stack, fails two_stacks with ``11 allocations while stacks 0 and 1 held
cells and took 1996 frees``.

Full-rate bench
~~~~~~~~~~~~~~~

``tests/cases/full_rate_tb.sv`` (``make full-rate``) checks the full-rate
rule of the interface at ordinary bank shares. It asks all four links in
every slot and counts, in each 2,048-cycle window, the slots in which a link
was asked (valid high, or ``alloc_ready`` for the allocate link) and the
transfer was not taken. Any such refusal fails the run. The bench checks
every dequeue response against its own copy of the queues, fails on an
offered cell that is not free or was freed less than eight cycles before,
and ends by reading FLAGS, which must show nothing but pass_overrun. It is
an extra bench of the signoff configuration with one run of each case, and
``make full-rate`` runs uniform_rate with seeds 1 and 3, nearly_full_share
with seed 2 and the other cases with seed 1.

.. list-table::
   :header-rows: 1
   :widths: 16 64 12 8

   * - Run
     - What it drives and checks
     - Cycles
     - Seconds
   * - uniform_rate
     - 64 queues are picked at random and 600 cells allocated onto them.
       For 2P plus 3,000 cycles every allocated cell is then enqueued on one
       of the 64 at random (end of packet on 30%), a random non-empty queue
       of the 64 is dequeued in every slot, and every dequeued cell is freed,
       the egress holding three cells in reserve. Over seeds 1 to 48 no bank
       carries more than 28.6% of the moved cells in a window.
     - 56,797
     - 2
   * - bank_share
     - 6,000 cells are allocated and each enqueued on queue k for its bank
       k. For 2P the egress then dequeues queue 0 in 27% of the slots and
       one of the other three otherwise, frees every dequeued cell, and the
       ingress enqueues every allocated cell on the queue of its bank. Over
       seeds 1 to 48 bank 0 carries 22.4 to 30.1% of the moved cells in a
       window.
     - 63,498
     - 3
   * - nearly_full_share
     - As bank_share, with 8,100 cells queued and queue 0 given 28% of the
       dequeues, so that the free stacks run short and the plan often finds
       only a pushed stack with cells.
     - 67,698
     - 2
   * - uniform_reclaim
     - As uniform_rate, with 150 more cells allocated and kept before the
       traffic starts, which then runs until RECLAIM_COUNT reaches 150. The
       free link may refuse one transfer for each returned cell and the
       other links nothing, and FLAGS must show orphan.
     - 80,300
     - 2

A pop plan that takes the stack just pushed whenever it is the fullest fails
every run of ``make full-rate``. The current plan skips that stack unless it
leads the others by 64 cells:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Run
     - Pushed stack taken when fullest
     - Pushed stack skipped below a 64-cell lead
   * - uniform_rate, seed 1
     - 2 enqueues and 5 frees refused in window 19
     - nothing refused
   * - uniform_rate, seed 3
     - 3 enqueues and 7 frees refused in one window
     - nothing refused
   * - bank_share, seed 1
     - 3 of 24 windows refuse, at most 2 enqueues and 6 frees in one
     - nothing refused
   * - seeds 1 to 16
     - uniform_rate refuses in 12 seeds, bank_share in each of 4
     - nothing refused (seeds 1 to 48 of both cases)
   * - uniform_reclaim, seed 1
     - 157 frees and 2 enqueues refused for 150 returned cells
     - 150 frees refused

With a lead of 32 cells one bank_share seed in 48 refused 3 enqueues and 6
frees, and with 16 three in 16 refused. Without the fallback to pushed stacks,
nearly_full_share at seed 2 refused allocations in 3 of 24 windows.

Walker share bench
~~~~~~~~~~~~~~~~~~

The locked bench never loads one bank for long, so the walkers' turns at a
busy bank have a bench of their own, ``tests/cases/walker_share_tb.sv``
(``make walker-share``). It plays the neighbors and the ring like the locked
bench, checks every dequeue response against its own queue model, and is an
extra bench of the signoff configuration with one run for each case.

The starve case allocates until 300 cells of bank 1 are held, parking the
other banks' cells on queue 300, keeps 40 of them without enqueuing or
freeing them, and puts the other 260 on queue 9. It then dequeues queue 9 in
every even cycle while it holds more than eight cells and enqueues each cell
again as soon as the block takes it, which keeps bank 1 saturated. STATUS
must step at least once in 2P plus 1,000 cycles, PASS_BUSY_LAST must stay
within 2P, RECLAIM_COUNT must reach 40 while the load runs, which lasts at
least three passes, and FLAGS must then hold orphan and nothing else but
pass_overrun. On the RTL without the walker turns the run fails with
``STATUS pass count stayed at 1 for 51667 cycles under load (RECLAIM_COUNT
0)``. On the current RTL the passes end after about 31,500 cycles, with
pass_overrun, and the run takes 96,763 cycles (4 s).

The burst case keeps 210 cells of bank 1 on queue 9, again with the other
banks' cells allocated beside them parked, and runs all four links over 32
further queues. The egress serves packets of 1 to 16 cells and picks queue 9
for one packet in ten, and every cell taken from queue 9 goes back onto it,
so bank 1 carries 27 to 30% of the moved cells. Over 24 windows of 2,048
cycles the dequeue and allocate links must refuse nothing, the enqueue and
free links at most the 64 transfers that the interface allows in a window,
and PASS_BUSY_MAX must stay within P with no flag raised. The run takes
59,382 cycles (2 s) and refuses at most 35 enqueues and 22 frees in a window.
It gives the same figures on the RTL without the turns, because its passes
end before P/2. The options ``+hot_pct``, ``+packet`` and ``+held`` set other
loads and leave the share and the refusals unjudged. The specification's
burst figures come from this case over 24 seeds, and its share figures from
``+hot_pct=12`` and ``+hot_pct=15`` with ``+packet=1 +held=300`` over eight
seeds each.

Figures
-------

Measured on the RTL with four walkers, in the runs above.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Figure
     - Run
     - Value
     - Goal
   * - ``deq_latency_cycles``
     - latency
     - 4
     - at most 5
   * - ``pass_cycles``
     - workload
     - 10,919
     - within P (24,576)
   * - ``walkers_credited``
     - workload
     - 4
     -
   * - ``min_command_rate``
     - workload
     - 0.5
     - at least 0.5
   * - ``pass_cycles``
     - hot_class, hot_queue, bank_hot
     - 11,111, 16,605, 11,288 (12,430 in review_nearly_full)
     - within P
   * - ``min_command_rate``
     - hot_class, hot_queue, bank_hot
     - 0.5, 0.5, 0.5
     - at least 0.5

Mutants
-------

The mutants check of the signoff command draws 30 mutants over all modules
and 20 in control logic. The table gives the two earlier draws with the
bench as it stood before these runs, and the draw on the current RTL with the
runs above.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Draw and bench
     - All modules (bar 26)
     - Control logic (bar 14)
   * - First draw, bench before these runs
     - 20 of 30
     - 14 of 20
   * - Second draw (changed RTL), bench before these runs
     - 18 of 30
     - 14 of 20
   * - Current RTL, before review_pop_order and review_sever_select
     - 23 of 30
     - 16 of 20
   * - Current RTL, the runs above
     - 26 of 30 (the three survivors below rerun one at a time)
     - not rerun
   * - Current RTL, with review_stack_order and review_stack_overtake
     - 26 of 30 (2 more proved equivalent)
     - 18 of 20 (2 more proved equivalent)
   * - Current RTL, with review_mark_arrival
     - 26 of 30 (2 more proved equivalent)
     - 19 of 20 (2 more proved equivalent)
   * - Gated RTL (commit ``59c45df``), the same bench
     - 26 of 30
     - 18 of 20
   * - RTL of flow run 26, with the own benches (run 26's sign-off)
     - 28 of 30 (2 more proved equivalent)
     - 19 of 20 (1 more proved equivalent)
   * - The same RTL, with the orphan-word bench as well (``make ci`` at commit ``a226e01``)
     - 28 of 30 (2 more proved equivalent)
     - 19 of 20 (1 more proved equivalent)

The clock gates moved the draw. On the gated RTL the signoff check with the
locked bench keeps both bars, with lines at 98.3% and branches at 95.4% of
coverage. Its survivors are copy 7 of the core reset synchronizer, the
marker's init done stuck at 1, the inverted parity term and a write-buffer
entry's injection bit position loaded on the wrong condition (the parity
term now has a case of its own, the deq_total run below; the other three are
argued below), and two new ones: a stuck bit in the sever select of
``bls_cmd_flags`` and bit 29 of bank 1's decoder correction stuck at 0. The
locked bench cannot change, so the first gets a bench of its
own, ``tests/mutants/sever_neighbor_tb.sv`` (``make sever-neighbor``). The
mutant makes walker 2's sever of any queue from 152 to 159 also sever queue
157, and no locked run has walker 2 sever one of them. The bench puts a
double error in the head's next of every queue of that row but 157, holds two
cells on 157, and shapes the free stacks and queue 0 so that walker 2 walks
the row alone in pass 2. A third cell enqueued to 157 afterwards must come
back with the other two. On the RTL the run passes in about 3 s, and with the
mutant applied by hand to a copy of the RTL it fails with ``dequeue 3 of
queue 157 answered status 1 cell 0, expected cell 16``. The steering rests on
walk rates seen with a probe on the RTL, so a change of the scheduler or of
the stack choice needs it checked again. The bench is an extra bench of the
signoff configuration. In flow run 19's sign-off the mutants check ran it
and kept three survivors over all modules (27 of 30 with it, 26 of 30 by
the locked bench alone, which is what binds at a release) and two in control
logic (18 of 20).

The second cannot be told apart at the ports. ``flip[29]`` corrects code bit
29, a spare data bit that every write encodes as 0. INJECT flips code bits 0
to 15 and, for a double error, the bit above, and every write stores a freshly
encoded word, so no port sequence gives a bank word whose syndrome is column
29 (a double error's syndrome has even weight and matches no column). Only a
fault inside the macro could show the mutant, as a correction counted again on
every read because the scrub writes the error back.

A mutant outside the draw, ``unmarked != '1`` in place of ``unmarked != '0``
in the term ``unmarked_any`` of ``bls_marker``, passed every check of the
continuous integration. It differs from the RTL in two cases. For a swept
word whose cells are all unmarked in both bitmaps it loads no candidate, so
none of the 64 cells ever comes back. For a word whose cells are all marked
it loads an empty candidate set and holds the sweep for one cycle. No locked
run and no other own bench leaks a whole bitmap word, so the first case gets
a bench of its own, ``tests/mutants/orphan_word_tb.sv`` (``make
orphan-word``). The bench turns reclaim off with CTRL, takes allocations
until it holds every cell of one word (cells 0 to 63, the first 64
allocations after reset), frees the others, and turns reclaim on once the
pass count has moved on twice. It then expects RECLAIM_COUNT 64 within four
periods, FLAGS 0x10 with FLAG_LOG naming a cell of the word as orphan, and
every cell of the block offered once afterwards. Reclaim stays off until
then because the walks of pass 1 mark some of the word's cells before the
bench takes them. With reclaim on from the start, a probe of the sweep on
the mutant showed the word come back in two parts one sweep apart, neither
of them whole, and the run passed. On the RTL the run passes in about 2 s
(107,568 core cycles, seeds 1 to 4), with the 64 cells returned at the sweep
that ends pass 3. With the mutant applied by hand to a copy of the RTL it
fails with ``RECLAIM_COUNT 0 within 4 periods, expected 64``. The bench is
an extra bench of the signoff configuration. The signoff draw does not hold
this mutant; in the mutants check of ``make ci`` at commit ``a226e01`` the
bench ran beside the other own benches, the draw's result was that of run
26's sign-off, and coverage gave 98.4% of lines and 95.8% of branches with
all the benches (98.0% and 95.2% by the locked bench alone). The second case, the stall, is
not checked: it lengthens a sweep by at most 128 cycles, which shows at the
ports only as a later end of the sweep, in PASS_BUSY_LAST, PASS_BUSY_MAX and
the timing of the walks after it, and no bench holds exact figures for
them.

The new cases answer these survivors of the earlier draws: a broken_list
reported under another flag (count wrap in neighbors), fixed priority in the
mark arbiter (queue 0 to queue 1 move in neighbors), RECLAIM_COUNT above
eight bits (reclaim), a decoder term that turns single errors in next bits
2, 6, 8, 10 and 12 of bank 3 into uncorrectable ones, the double-error flag
of a buffered write inverted or left stale, a scrub write-back granted only
beside a dequeue read (all in the inject sweeps), an accounting read fault on
port 6 (hot_queue), and a stuck bit of PASS_BUSY_MAX (the PASS_BUSY_LAST
watch).

The resets run carries two more cases for the survivors of the current
draw, and they add about 5 s to it. In
review_pop_order the first eight allocations after a core reset must be cells
1, 2, 0, 3, 4, 6, 5 and 7. Every free stack then holds 2,048 cells, so the
order comes from the LFSR alone, and it is fixed by its reset value
(16'hACE1). A seed with bit 10 clear starts with cell 0.

In review_sever_select each walker's sever select is reached on its own.
Stacks 2 and 3 are first emptied onto queue 500, so walkers 1 and 2 are idle
soon after each pass starts while walker 0 walks stack 1. With four cells on
queue 430, walker 1 then walks queue 439 and walker 2 walks queue 25, and
both queues hold a double error in X's next as in the severed-tail case. The
select of queue 439 from walker 1 stuck at 0 leaves 439 unsevered, so the
later enqueue of N rewrites the reclaimed tail's link and 22 free cells are
never offered. The select of queue 417 from walker 2 stuck at 1 decodes
whatever list that walker flagged last, which is 25 (low bits 001). Queue 417
is then severed and its second dequeue answers EMPTY. The walker assignment
was found with a probe of ``wk_start`` on the RTL and depends on the cell
counts left on the stacks, so a change of the scheduler or of the steering
needs the queue numbers found again. The case runs first in its run, because
the assignment also shifts with the bench's random choices before it. After
the resets case it no longer reached walker 1 on queue 439.

The overtake run carries review_stack_order for the survivor with
``assign_now`` stuck at 1 for ``stack_walker_q``. With that mutant, walker 0's
stack bit is cleared whenever every walker is busy, so stack 0 can be started
before the walk of stack 1 has ended. From 300 cycles before period 2 the
bench dequeues queue 200, which holds only bank 1 cells, and enqueues each
cell on it again. Bank 1's write buffer then stays above its urgent mark, and
the walker of stack 1 is granted no read while stacks 2 and 3 are walked,
which takes about 4,100 cycles because they share the marker. At 8,500 cycles
into the period a burst of 24 allocations pops stack 1 past that walker and
refills the prefetch buffer, and the churn stops. The ingress takes the eight
buffered cells 1,000 cycles into period 3 and holds them until 600 cycles
before P has passed, which is after the sweep of period 4. On the RTL, stack 0
is walked after stack 1 and marks those cells in pass 2. With the mutant,
stack 0 starts as soon as stacks 2 and 3 end and marks the buffer before the
burst, so the two stack 1 cells among the eight are unmarked in passes 2 and 3
and reclaim returns them while the ingress holds them. We applied the mutant
by hand to a copy of the RTL, with only the enable of ``stack_walker_q``
forced to 1, where the run fails with ``RECLAIM_COUNT 2 while the ingress
holds the cells left in the buffer``. The burst time rests on walk rates seen
with a probe of the walkers on the RTL, so a change of the marker or of the
arbiter needs it checked again. The case adds about 82,500 cycles.

The run ends with review_stack_overtake for the survivor with ``above_next``
bit 6 stuck at 1 in walker 2, which walks free stack 3. With that bit stuck,
the walker's count of cells pushed since its snapshot never returns to zero,
so no pop is taken as a removal and the walker chases through popped cells
as if they were still on the stack. From 300 cycles before period 2 the
bench churns queue 202, which holds only bank 3 cells, in the same way as
above. It frees one of those cells 300 cycles into the period and allocates
200 cells from 400 cycles in, which pops stack 3 past its waiting walker.
Every allocated cell is enqueued before the churn stops 3,000 cycles into
the period, so the popped stack 3 cells hold queued entries when the walker
resumes. On the RTL those pops are removals and pass 2 ends with no flag. We
forced bit 6 of ``above_next`` to 1 in walker 2 alone in a copy of the RTL,
where the run fails with ``FLAGS 03 after a walk of stack 3 overtaken by pops
after a push, expected 00`` and FLAG_LOG names cross_link on list 511 (stack
3). The case adds about 58,000 cycles. The mutants check has not been rerun
with these two cases.

In the signoff bench check with both cases the overtake run took 6.6 s, about
4.4 s more than before, and the twelve runs 57 s.

These survivors change nothing that the interface lets a bench tell apart:

* ``bls_reset_sync`` copy 7 (accounting) never reset: that copy falls at the
  first core edge after ``core_rst_n`` instead of at once and rises at the same
  edge as the others, so the accounting unit, which drives no port, is still
  reset for at least two edges.
* ``marker_init_done`` stuck at 1: the bitmaps clear in 128 cycles and the link
  banks in 2,048, from resets released at the same edge, so init_done never
  waits for the marker.
* A stored injection bit position inverted or stuck (``wb_bit_q``), or an
  entry's position loaded on the inverted select of one post
  (``post_select`` in the logic of ``bit_q``, which then keeps the position
  of the entry's previous post): the injected error moves to another bit of
  the same word and stays single or double, since INJECT's positions and the
  bit above them lie inside the 39-bit code word, every reader corrects or
  rejects it as before, and only the walker's raw chase, which is checked and
  replayed, sees the bit.
* ``state_q == ACCESS`` inverted for the ring read data (earlier draws): the
  read data is taken a core cycle later, still inside the request's
  handshake, and no register has a read side effect.

The neighbors run ends with review_mark_arrival for the survivor in which
the low bit of entry 3 of walker 3's ``mq_arrival_q`` is written on every
push to the mark queue, not only on a push to that entry. The marker flags a
second mark in one pass unless the arrival pass that came with it is the
current one, so the mutant shows only when a cell marked twice waits in entry
3 while a mark whose pass differs in the low bit is pushed behind it. Walker 3
walks every queue while walkers 0 to 2 walk the free stacks, and the stack
walks' marks keep its marks waiting a few cycles. In pass 2 the bench puts
cell c(i) alone on queue 5 + i and then, by a second enqueue, on queue
200 + 100 * i, which then owns it, and enqueues x(i) behind it there. Early
in pass 3 it enqueues y(i) behind x(i), which gives x(i) pass 3 while c(i)
keeps pass 2. In pass 3 the walk of queue 5 + i flags c(i) as cross-linked
(walker 3's own flag, which the bench clears) and marks it, and the walk of
its owner marks it again, so the marker must flag c(i) with no list. The
owners hold 1, 2, 2 and 2 cells ahead of c(i), so the second marks of the four
cells fall in the four entries of the mark queue, which a probe of walker 3 on
the RTL showed. With the signoff mutants check's own mutated netlist and
mutant 103 selected, the case fails with ``expected the marker's cross-link
flag on cell 8 from queue 400``, and with no mutant it passes. The case adds
about 59,400 cycles, and the queue numbers and cell counts rest on the walk
rates seen in that probe.

Benches for walk marks
----------------------

Three rules of the walks need inputs that the locked bench does not give, so
each has a bench of its own in ``tests/cases``, built like the severed-neighbor
bench and run by ``make severed-tail``, ``make stack-cut`` and ``make
parity-live`` (all three by ``make case-walk-marks``, with assertions on) and
as extra benches of the signoff configuration.

``severed_tail_tb`` checks in its first run, severed_tail, that a severed
queue which its dequeues break later does not mark its old tail. Queues 20 and 21 each hold A, B and T with a
double error in A's next, posted by INJECT with the link to B. Every walk ends
at A, and when reclaim has returned B and T of both queues (RECLAIM_COUNT 4,
in pass 4) the bench allocates until queue 20's T is offered again, enqueues
it on queue 300, frees every other cell it took, and breaks both queues with
two dequeues each (ERROR). Two whole passes later FLAGS must read 0x50 and
RECLAIM_COUNT 4, and queue 300 must return T and then answer EMPTY. Before
the walker took ``tail_live`` into account the run failed with ``FLAGS 51 2
passes after the dequeues, expected 50``, because the walk of queue 20 marked
T ahead of queue 300's walk in every pass. The run takes about 150,500
cycles.

The bench's second run, tail_parity, covers a tail read from an enqueue word
with a parity error. It holds bit 12 of queue 4's enqueue word at 1 in the
descriptor macro model (``+bist_fault=g_desc[0].u_ram:1:12:1``), so from
initialization on every snapshot of queue 4 reads tail 4096, a cell deep in
free stack 0, with a parity error. No command touches queue 4, and after two
whole passes FLAGS must read 0x40 (uncorrectable from the snapshots' finds, no
cross_link) and a dequeue of queue 4 must answer ERROR, because the find
breaks the queue. Before the walker took ``tail_live`` into account the run
failed with ``FLAGS 01 in pass 3``, because the walk of queue 4 marked cell
4096 ahead of stack 0's walk. The run takes about 51,700 cycles.

``stack_cut_tb`` checks that reclaim leaves alone the cells below an
uncorrectable word on a free stack. The bench allocates one cell X, arms
INJECT for a double error on the next push and frees X, so X is the top of its
stack and every walk of the stack stops there. It then allocates nothing for
three and a half periods and reads FLAGS and RECLAIM_COUNT every 2,000 cycles,
and only the uncorrectable flag may rise. Allocations then pop X, which cuts
the stack, and X must come within 64 offers. The cells of X's bank offered
ahead of X were popped before it, so the rest of the bank (2,046 cells in the
run) is below X, and RECLAIM_COUNT must reach exactly that within four
periods, with FLAGS 0x50. Their stamps are those of the initialization, which
the sweeps of periods 5 and 6 refuse, so they come back at the sweep of period
7. Finally the bench allocates every cell the block offers, and each of the
8,192 cells must be offered exactly once. Before the ``held`` flops the
freelist's count assertion failed at 89,184 ns (``bls_freelist.sv:455``), when
reclaim pushed the cells below X onto their own stack, and with assertions off
the run stopped with ``RECLAIM_COUNT 62 while stack 1 holds its cells``. The
run takes about 192,500 cycles.

``parity_live_tb`` checks that a queue whose enqueue word reads with a parity
error, and which no enqueue reads afterwards, is broken by its snapshot, so
that it never serves a cell that reclaim has returned. Bit 2 of queue 4's
enqueue word is stuck at 0 in the descriptor macro model
(``+bist_fault=g_desc[0].u_ram:1:2:0``). The single run enqueues one cell with
bit 2 set on queue 4, and the pair run a cell with bit 2 clear and then one
with it set, so the tail reads back with a parity error. No command touches
queue 4 until pass 5. FLAGS must then read 0x50 (uncorrectable from the find,
orphan from the reclaim of the queue's cells), with FLAG_LOG naming
uncorrectable on queue 4 with cell 0, and after 64 allocations, which offer
the reclaimed cells, a dequeue of queue 4 must answer ERROR with cell 0. On the
RTL before the ``word_error`` flops both runs failed: the cells were reclaimed
and offered as now, but the dequeue answered OK (``dequeue of queue 4 answered
status 0 cell 4; expected ERROR with cell 0 from a broken queue``), so one cell
was in two places. Each run takes about 101,500 cycles. In the signoff
coverage and mutants checks with parity_live as an extra bench, both its runs
passed, coverage kept 98.0% of lines and 95.2% of branches by the locked bench
alone, and the mutants check kept 28 of 30 (27 by the locked bench alone) and
18 of 20 in control logic. The survivors are the reset synchronizer copy, the
marker's init done, the inverted parity term and the write-buffer entry named
above, and no mutant of that draw fell in the ``word_error`` logic.

The deq_total run of ``parity_live_tb`` answers the survivor with
``~deq_s2_hit_deq`` inverted in the dequeue word's count parity check, which
no port sequence reaches on good macros. Bit 14 of queue 4's dequeue word
(the low bit of its dequeue count) is stuck at 0 in the descriptor macro
model (``+bist_fault=g_desc[2].u_ram:1:14:0``). The run enqueues three cells
on queue 4 and dequeues it twice, ten cycles apart, so that the second
dequeue reads the macro and not the first one's forwarded word. The first
must answer OK with the first cell; it writes a count of 1, which reads back
as 0 against the word's parity bit, so the second must answer ERROR with cell
0 and FLAGS must show uncorrectable. The run takes about 2,400 cycles and
passes on the RTL. With the mutant applied by hand to a copy of the RTL it
fails with ``second dequeue of queue 4 answered status 0 cell 2; expected
ERROR with cell 0``. In flow run 26's sign-off, with the run as an extra
bench, the mutants check caught 28 of 30 over all modules and 19 of 20 in
control logic (90% of each by the locked bench alone), and of run 25's four
survivors only 16, 19 and 90 were left.

Both benches rest on the default build of four walkers, which is also the
smallest that the parameters allow. In the signoff coverage and mutants checks
on the mended RTL, with the severed_tail and stack_cut runs as extra benches
(tail_parity was added afterwards), both runs passed, coverage kept 98.1% of
lines and 95.2% of branches by the locked bench alone, and the mutants check
kept 27 of 30 over all modules (26 of 30 by the locked bench alone) and 18 of
20 in control logic, with the survivors named above.

What is not checked
-------------------

The three newest cases (review_stack_order, review_stack_overtake and
review_mark_arrival) passed in gate-level simulation in flow run 18's
sign-off, on the synthesized and the final netlist from four starts each.
That run's bench check noted that the twelve runs took 176 s together,
against the 40 s that sign-off notes as slow for gate-level simulation and
mutants, and its gate-level simulation and mutants checks passed within
their time limits. No run was shortened.

The bench does not check SCAN and ``test_mode``, the scan chains (the scan
shift simulation covers them), or an MBIST stopped by ``tap_trst_n``. No input
sequence gives a descriptor parity error, because initialization writes every
descriptor word with good parity and every later write carries its group's
parity. The tail_parity run of ``severed_tail_tb`` and ``parity_live_tb`` read
one from a stuck bit of the macro model and see the ERROR answer of a queue
broken by its snapshot or by a dequeue, but no bench sends an enqueue to such
a queue, so an enqueue's broken mark is not reached. The cell that
FLAG_LOG gives for broken_list and count_mismatch is not checked, because the
interface does not say which cell it is.

No bench holds an exact length for a sweep, so a sweep held for one cycle at
each fully marked word passes (see Mutants).
