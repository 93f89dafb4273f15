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
``BENCH PASS`` or stops at the first ``BENCH FAIL``; a watchdog ends a run that
is still going after 200 us of simulated time.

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
  is asserted, including 1 ps after the reset falls;
* the ring output flit by flit: forwarded flits with the hop decremented and
  every other bit unchanged, and for each request one response with the
  return field as hop and the address echoed, in arrival order;
* registers, flags and counters read over the ring at the end of each case.

Injected errors follow the INJECT register. A single error changes nothing
that is seen. A double error in an old tail's next makes the dequeue that reads
it answer ERROR, and the queue answers ERROR until the next core reset.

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
``--binary --timing``. Times are wall-clock seconds on one thread for the RTL
as it stood when the runs were measured, where most runs stop at their first
failure; the cycle count is the run's length when it passes.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 10 8

   * - Run
     - What it checks
     - Review finding
     - Core cycles
     - Time (s)
   * - workload
     - All four links at full rate for 3 P + 1,000 cycles over random
       queues, cells held by the neighbors for up to 4,000 cycles. Full rate
       on every link, no flag, at least three passes, admission counters.
       Prints ``pass_cycles``, ``walkers_credited``, ``min_command_rate``.
       This run gives the activity for power.
     - R3, R5
     - 46,000
     - 1.6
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
     - 29,000
     - 0.9
   * - hot_class
     - Full rate with every queue 8 x port (one descriptor macro and half)
       for 2 P + 2,000 cycles. ``pass_cycles`` within P, no flag.
     - R1
     - 34,000
     - 1.2
   * - hot_queue
     - One queue grown to 7,700 cells, then full rate on it for 2 P + 1,000
       cycles. The growth pops every free stack with no pushes, so the stack
       walks are overtaken. ``pass_cycles`` within P, no flag.
     - R1, R3
     - 45,000
     - 1.6
   * - overtake
     - 96 short queues emptied in back-to-back bursts and refilled, with
       allocation bursts without frees, for two passes. No flag.
     - R3
     - 30,000
     - 1.1
   * - reclaim
     - Light load. Cells held for 9,000 and for 12,000 cycles after they were
       allocated or dequeued, started every 700 cycles, and two cells never
       returned. RECLAIM_COUNT equals exactly the two, only orphan is flagged,
       and FLAG_LOG names one of them; no live cell is ever offered.
     - R2
     - 66,000
     - 2.1
   * - inject
     - Single errors on four old tails, each followed by back-to-back
       dequeues through it, and on one freed cell, followed by allocation of
       every free cell back to back, which must offer each free cell once.
       Double errors on an old tail (ERROR from then on, also for a later
       enqueue) and on a freed cell (no live cell offered). Checked against
       the model.
     - R4
     - 31,000
     - 0.7
   * - resets
     - Full-rate traffic, ring flits and TAP scans, with each reset alone at
       a random phase, twice: ``core_rst_n`` (a STATUS read waits and is
       answered after initialization, flags and registers clear, the first
       access after initialization), ``ring_rst_n`` (registers kept, a read in
       the first ring cycle after the release) and ``tap_trst_n`` in the middle
       of a scan (IDCODE at the first scan after the release).
     - R6
     - 25,000
     - 0.8
   * - bank_hot
     - Full rate on port 0's queues only. Prints accesses per bank, the
       largest bank share of circulating cells (at most 40%),
       ``min_command_rate`` and ``pass_cycles``.
     - R7
     - 34,000
     - 1.2
   * - neighbors
     - A cell enqueued on two queues raises cross_link and FLAG_LOG names the
       cell. A cell freed twice, with allocation held off, raises
       broken_list on its bank's free stack and no cross_link. FLAG_LOG clears
       with FLAGS. A cell never returned is the reclaim run's case.
     - flags
     - 50,000
     - 0.5
   * - ring_mbist
     - Register reset values, read-only registers ignoring writes, RW
       registers, 754 flits for other nodes forwarded among register accesses
       under random gaps and back-pressure, ``ring_irq`` from a corrected word,
       FLAG_LOG. TAP: IR capture, IDCODE, BYPASS, an unused code. MBIST on
       clean models (done, no fail), then a core reset and traffic.
     - test
     - 60,000
     - 1.2
   * - mbist_fault
     - Stuck-at faults seeded in link bank 2 (address 1234) and bitmap 1
       (address 5) through the models' ``+bist_fault``. MBIST reports bank 2 at
       1234, then bitmap 1 at 5 with bank 2 masked out, then no fail with both
       masked out.
     - test
     - 70,000
     - 0.9

Figures
-------

Measured on the RTL with eight walkers, in the runs above.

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
     - 8,801
     - ``pass_cycles`` x ``walkers_credited`` at most 98,304
   * - ``walkers_credited``
     - workload
     - 8
     -
   * - ``min_command_rate``
     - workload
     - 0.366
     - at least 0.5
   * - ``pass_cycles``
     - hot_class, hot_queue, bank_hot
     - 8,849, 11,033 to 14,159, 8,820
     - within P
   * - ``min_command_rate``
     - hot_class, hot_queue, bank_hot
     - 0.349, 0.367, 0.346
     - at least 0.5

Open failures
-------------

The runs stand as written and every one fails on the RTL measured here. The
causes found so far are in the design:

* A walk of free stack 2 raises count_mismatch (FLAG_LOG list 0x1FE, cell
  8190) in the first pass after reset even with no command traffic at all.
  Every run that reads FLAGS stops on it.
* ``free_ready`` is low in about 27% of the free slots and ``enq_ready`` in
  about 9% at full rate, with no bank above 27% of the circulating cells, so
  no full-rate run reaches one transfer every two cycles.
* ``pass_cycles`` of the hot queue run was 14,159 in one measurement, over P.
* An assertion in the free-list unit stops the simulation during MBIST with
  the command links idle.

What is not checked
-------------------

The bench does not check SCAN and ``test_mode``, the scan chains (the scan
shift simulation covers them), a descriptor parity error, or an MBIST stopped
by ``tap_trst_n``. The cell that FLAG_LOG gives for broken_list and
count_mismatch is not checked, because the interface does not say which cell
it is.
