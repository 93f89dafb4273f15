// Review cases on walk, mark, sweep and reclaim

  // Period k begins P cycles after period k-1; period 1 at the first ready edge
  function automatic int unsigned period_start(input int k);
    return first_ready_edge + int'(k - 1) * pass_period;
  endfunction

  // The tests below place their commands by period, so they first check
  // that the pass count steps where P says
  task automatic check_period_start(input int k);
    int passes;
    wait_until_edge(period_start(k) - 400);
    pass_count(passes);
    if (passes != k - 1)
      fail($sformatf("pass count %0d just before period %0d, expected %0d", passes, k, k - 1));
    wait_until_edge(period_start(k) + 700);
    pass_count(passes);
    if (passes != k)
      fail($sformatf("pass count %0d early in period %0d, expected %0d", passes, k, k));
  endtask

  // One cell the bench never returns, taken in pass 1, so that reclaim is
  // seen to run in the same test
  task automatic abandon_control(output int control);
    grab_cells(1);
    control = take_test_cell();
    cell_state[control] = CS_ABANDONED;
    if (txn_log)
      $display("TXN %0d ABANDON %0d", edge_no, control);
  endtask

  task automatic expect_control_reclaimed(input int control, input string when);
    logic [31:0] data;
    ring_read(REG_RECLAIM, data);
    $display("RECLAIM_COUNT %0d %s", data[15:0], when);
    if (data[15:0] != 1)
      fail($sformatf("RECLAIM_COUNT %0d %s, expected 1 (the abandoned cell alone)", data[15:0], when));
    expect_flags(8'h10, when);
    ring_read(REG_FLAG_LOG, data);
    if (int'(data[12:0]) != control)
      fail($sformatf("FLAG_LOG %08h names cell %0d as orphan, expected the abandoned cell %0d", data, data[12:0], control));
  endtask

  // Live cells that are unmarked in both swept passes must keep their
  // stamps, and cells left in the prefetch buffer from one pass into the next
  // must be marked. Each step grabs cells at a fixed point of a period and
  // then enqueues, frees or holds them. A held cell is enqueued P - 60 cycles
  // after its allocation, so it is still held when the next sweep runs.
  localparam int GRAB_ENQUEUE = 0;
  localparam int GRAB_FREE = 1;
  localparam int GRAB_HOLD = 2;
  localparam int GRAB_BURST = 3;
  localparam int DRAIN_FREE = 4;

  task automatic review_stamp_and_prefetch();
    int queues [6] = '{100, 200, 300, 400, 500, 511};
    int unsigned step_at [10];
    int step_count [10];
    int step_action [10];
    int step_queue [10];
    int steps;
    int step;
    bit grabbing;
    int deq_round;
    int unsigned held [$];
    int held_queue [$];
    int cell_id;
    int unsigned start3;
    int unsigned finish;
    int egress_keep;

    // Cells enqueued late in pass 2 and dequeued early in pass 3, some
    // before their queue's snapshot
    steps = 0;
    start3 = period_start(3);
    step_at[steps] = period_start(2) + 14000; step_count[steps] = 72;  step_action[steps] = GRAB_ENQUEUE; step_queue[steps] = 0;   steps++;

    // Stack tops written late in pass 3, then allocated before the stack
    // snapshots of pass 4 and enqueued while period 5 sweeps
    step_at[steps] = start3 + 15000;          step_count[steps] = 300; step_action[steps] = GRAB_FREE;    step_queue[steps] = 0;   steps++;
    step_at[steps] = period_start(4) - 400;   step_count[steps] = 300; step_action[steps] = GRAB_HOLD;    step_queue[steps] = 320; steps++;

    // Bursts of allocations that stop 60 and 1,500 cycles into periods 5 and
    // 6, and the cells they leave in the buffer, taken a period
    // later. The stack tops are rewritten in the period before each burst, so
    // that its cells carry a stamp that the later test does not refuse. After
    // the first burst they are rewritten by dequeues and frees, because an
    // allocation would take the cells left in the buffer.
    step_at[steps] = period_start(4) + 19000; step_count[steps] = 80;  step_action[steps] = GRAB_FREE;    step_queue[steps] = 0;   steps++;
    step_at[steps] = period_start(5) - 40;    step_count[steps] = 48;  step_action[steps] = GRAB_BURST;   step_queue[steps] = 420; steps++;
    step_at[steps] = period_start(5) + 19000; step_count[steps] = 80;  step_action[steps] = DRAIN_FREE;   step_queue[steps] = 320; steps++;
    step_at[steps] = period_start(6) + 200;   step_count[steps] = 16;  step_action[steps] = GRAB_HOLD;    step_queue[steps] = 430; steps++;
    step_at[steps] = period_start(6) + 1400;  step_count[steps] = 48;  step_action[steps] = GRAB_BURST;   step_queue[steps] = 421; steps++;
    step_at[steps] = period_start(7) + 200;   step_count[steps] = 16;  step_action[steps] = GRAB_HOLD;    step_queue[steps] = 431; steps++;
    finish = period_start(8) + 1000;

    step = 0;
    grabbing = 1'b0;
    deq_round = 0;
    egress_keep = pass_period - 40;
    while (edge_no < finish) begin
      // Dequeued cells freed at once
      if (!grabbing && step < steps && edge_no >= step_at[step] && step_action[step] == DRAIN_FREE) begin
        for (int k = 0; k < step_count[step]; k++)
          deq_directed.push_back(step_queue[step] + k % 8);
        egress_keep = 0;
        step++;
      end

      // Next grab
      if (!grabbing && step < steps && edge_no >= step_at[step]) begin
        if (test_cells.size() != 0)
          fail("cells of an earlier grab were left over");
        grab_alloc += step_count[step];
        grabbing = 1'b1;
      end

      // Grab done
      if (grabbing && grab_alloc == 0) begin
        if (test_cells.size() != step_count[step])
          fail($sformatf("grab of %0d cells gave %0d", step_count[step], test_cells.size()));
        case (step_action[step])
          GRAB_ENQUEUE: begin
            for (int k = 0; test_cells.size() != 0; k++)
              enq_directed.push_back('{queue: queues[k % 6], cell_id: take_test_cell(), eop: 1'b1});
          end
          GRAB_FREE: begin
            while (test_cells.size() != 0)
              free_directed.push_back(take_test_cell());
          end
          GRAB_HOLD: begin
            for (int k = 0; test_cells.size() != 0; k++) begin
              held.push_back(take_test_cell());
              held_queue.push_back(step_queue[step] + k % 8);
            end
          end
          default: begin
            $display("allocation burst stops at edge %0d, %0d cycles into period %0d", edge_no, edge_no - period_start(5 + (step - 4) / 3), 5 + (step - 4) / 3);
            while (test_cells.size() != 0)
              enq_directed.push_back('{queue: step_queue[step], cell_id: take_test_cell(), eop: 1'b1});
          end
        endcase
        grabbing = 1'b0;
        step++;
      end

      // Dequeues every 350 cycles from just before period 3
      if (deq_round < 12 && edge_no >= start3 - 200 + 350 * deq_round) begin
        foreach (queues[i])
          deq_directed.push_back(queues[i]);
        deq_round++;
      end
      while (test_egress.size() != 0 && edge_no >= cell_since[test_egress[0]] + egress_keep)
        free_directed.push_front(test_egress.pop_front());

      // Held cells go ahead of the bursts, so that each is enqueued inside P
      while (held.size() != 0 && edge_no >= cell_since[held[0]] + pass_period - 60) begin
        cell_id = int'(held.pop_front());
        enq_directed.push_front('{queue: held_queue.pop_front(), cell_id: cell_id, eop: 1'b1});
      end
      wait_edges(2);
    end
    if (step != steps || deq_round != 12 || test_egress.size() != 0 || held.size() != 0)
      fail($sformatf("review schedule incomplete: %0d of %0d grabs, %0d dequeue rounds, %0d cells still held", step, steps, deq_round, test_egress.size() + held.size()));
    wait_responses();
  endtask

  // A flag from queue 0x1FC + s and one from free stack s carry the same list
  // number and differ in FLAG_LOG[25]
  task automatic review_flag_list();
    int cell_a;
    int cell_b;
    int cell_c;
    int stack;
    int queue;
    logic [31:0] flags;
    logic [31:0] data;

    // Double free on stack s
    grab_cells(1);
    cell_a = take_test_cell();
    stack = bank_of(cell_a);
    queue = FREE_STACK_LIST + stack;
    enq_now(7, cell_a, 1'b1);
    deq_now(7);
    wait_responses();
    cell_a = int'(test_egress.pop_front());
    wait_edges(200);
    ring_write(REG_FLAGS, 32'hFF);
    free_now(cell_a);
    if (txn_log)
      $display("TXN %0d UNTRACKED", edge_no);
    misuse = 1'b1;
    free_now(cell_a);
    wait_flag(F_BROKEN_LIST, 3 * pass_period, flags);
    ring_read(REG_FLAG_LOG, data);
    $display("double free on stack %0d: FLAGS %02h, FLAG_LOG %08h", stack, flags[7:0], data);
    if (!data[31] || data[24:22] != F_BROKEN_LIST || int'(data[21:13]) != queue || !data[25])
      fail($sformatf("FLAG_LOG %08h does not name free stack %0d (list %0d, stack bit 1)", data, stack, queue));
    if (data[30:26] != 0)
      fail($sformatf("FLAG_LOG %08h has reserved bits set", data));
    stop_traffic();
    pulse_core_reset(5);
    wait_init();

    // Double enqueue: c sits on queue 0x1FC + s and on queue 5
    grab_cells(3);
    cell_a = take_test_cell();
    cell_b = take_test_cell();
    cell_c = take_test_cell();
    enq_now(queue, cell_a, 1'b0);
    enq_now(5, cell_b, 1'b0);
    enq_now(queue, cell_c, 1'b1);
    ring_write(REG_FLAGS, 32'hFF);
    if (txn_log)
      $display("TXN %0d UNTRACKED", edge_no);
    misuse = 1'b1;
    cell_state[cell_c] = CS_INGRESS;
    enq_now(5, cell_c, 1'b1);
    wait_flag(F_CROSS_LINK, 3 * pass_period, flags);
    ring_read(REG_FLAG_LOG, data);
    $display("double enqueue on queue %0d: FLAGS %02h, FLAG_LOG %08h", queue, flags[7:0], data);
    if (!data[31] || data[24:22] != F_CROSS_LINK || int'(data[12:0]) != cell_c || int'(data[21:13]) != queue || data[25])
      fail($sformatf("FLAG_LOG %08h does not name cell %0d on queue %0d (stack bit 0)", data, cell_c, queue));
    pulse_core_reset(4);
    wait_init();
  endtask

  task automatic run_review_stamp();
    int control;
    bring_up();
    abandon_control(control);
    check_period_start(2);
    review_stamp_and_prefetch();
    expect_control_reclaimed(control, "after the stamp and prefetch cases");
  endtask

  task automatic run_review_flag_list();
    bring_up();
    review_flag_list();
  endtask

  task automatic run_review_walk();
    run_review_stamp();
    pulse_core_reset(4);
    wait_init();
    review_flag_list();
  endtask

  // Stack 0 is walked only after the walks of stacks 1 to 3 have ended, also
  // when every walker is busy, because its walk ends by marking the prefetch
  // buffer. In pass 2 we keep bank 1 full of writes from a queue of bank 1
  // cells, so the walker of stack 1 is granted no read while the other stacks
  // are walked. A burst of allocations then pops stack 1 past that walker and
  // leaves eight cells in the buffer. The ingress takes them early in pass 3
  // and holds them through the sweep of period 4, which must not reclaim them.
  // They are marked in pass 2 only if stack 0 was walked after stack 1.
  localparam int CHURN_QUEUE = 200;
  localparam int PARK_QUEUE = 201;
  localparam int CHURN_STOCK = 24;

  // Stacks 2 and 3 share the marker and take about 4,100 cycles, and a stack
  // 0 walk started right after them about 2,100 more, so the burst comes
  // 8,500 cycles into period 2. A change of walk rate needs it moved.
  localparam int BURST_AT = 8500;
  localparam int BURST_CELLS = 24;
  localparam int BUFFER_CELLS = 8;

  task automatic park_test_cells();
    int cell_id;
    while (test_cells.size() != 0) begin
      cell_id = take_test_cell();
      enq_directed.push_back('{queue: bank_of(cell_id) == 1 ? CHURN_QUEUE : PARK_QUEUE, cell_id: cell_id, eop: 1'b1});
    end
  endtask

  task automatic run_review_stack_order();
    int unsigned churn_end;
    int unsigned held_since;
    int held [$];
    bit burst_done;
    logic [31:0] data;
    bring_up();

    // Stock of bank 1 cells on the churn queue
    while (queue_cells[CHURN_QUEUE].size() + enq_directed.size() < CHURN_STOCK) begin
      grab_cells(8);
      park_test_cells();
      wait_responses();
    end
    wait_responses();

    // Dequeue and enqueue again on the churn queue from just before pass 2
    // until the burst has refilled the buffer
    wait_until_edge(period_start(2) - 300);
    churn_end = period_start(2) + BURST_AT + 200;
    burst_done = 1'b0;
    while (edge_no < churn_end) begin
      if (!burst_done && edge_no >= period_start(2) + BURST_AT) begin
        grab_alloc += BURST_CELLS;
        burst_done = 1'b1;
      end
      park_test_cells();
      while (test_egress.size() != 0)
        enq_directed.push_back('{queue: CHURN_QUEUE, cell_id: int'(test_egress.pop_front()), eop: 1'b1});
      if (deq_directed.size() == 0 && queue_cells[CHURN_QUEUE].size() > 2)
        deq_directed.push_back(CHURN_QUEUE);
      @(negedge core_clk);
    end
    if (grab_alloc != 0)
      fail($sformatf("%0d cells of the allocation burst were never offered", grab_alloc));
    park_test_cells();
    wait_responses();
    while (test_egress.size() != 0)
      enq_directed.push_back('{queue: CHURN_QUEUE, cell_id: int'(test_egress.pop_front()), eop: 1'b1});
    wait_responses();

    // The buffer's cells, taken well after the sweep of period 3 and held
    // until shortly before P has passed
    wait_until_edge(period_start(3) + 1000);
    grab_cells(BUFFER_CELLS);
    held_since = edge_no;
    while (test_cells.size() != 0)
      held.push_back(take_test_cell());
    $display("cells left in the buffer since pass 2: %p", held);
    wait_until_edge(held_since + pass_period - 600);
    ring_read(REG_RECLAIM, data);
    if (data[15:0] != 0)
      fail($sformatf("RECLAIM_COUNT %0d while the ingress holds the cells left in the buffer", data[15:0]));
    expect_flags(8'h00, "while the ingress holds the cells left in the buffer");
    foreach (held[i])
      enq_directed.push_front('{queue: PARK_QUEUE, cell_id: held[i], eop: 1'b1});
    wait_responses();
    expect_flags(8'h00, "after the stack order case");
    check_admit_all();
  endtask

  // Pops that pass the walker of a free stack are removals from its walk, also
  // after a push to that stack, so the walker resumes below them and never
  // reads their entries, which the enqueues that follow rewrite. We keep the
  // walker of stack 3 off bank 3 in pass 2 with a queue of bank 3 cells, free
  // one bank 3 cell, and enqueue every cell of a burst of allocations while
  // the walker still waits. The pass must still end without a flag.
  localparam int STACK3_CHURN_QUEUE = 202;
  localparam int STACK3_BURST = 200;

  task automatic park_bank3_cells();
    int cell_id;
    while (test_cells.size() != 0) begin
      cell_id = take_test_cell();
      enq_directed.push_back('{queue: bank_of(cell_id) == 3 ? STACK3_CHURN_QUEUE : PARK_QUEUE, cell_id: cell_id, eop: 1'b1});
    end
  endtask

  task automatic run_review_stack_overtake();
    bit pushed;
    int unsigned churn_end;
    bit burst_done;
    bring_up();

    // Stock of bank 3 cells
    while (queue_cells[STACK3_CHURN_QUEUE].size() + enq_directed.size() < CHURN_STOCK) begin
      grab_cells(8);
      park_bank3_cells();
      wait_responses();
    end

    // Churn on bank 3 from just before pass 2, the push of one churn cell,
    // then the burst
    wait_until_edge(period_start(2) - 300);
    churn_end = period_start(2) + 3000;
    burst_done = 1'b0;
    pushed = 1'b0;
    while (edge_no < churn_end || !burst_done || grab_alloc != 0 || test_cells.size() != 0) begin
      if (!pushed && test_egress.size() != 0 && edge_no >= period_start(2) + 300) begin
        free_directed.push_back(int'(test_egress.pop_front()));
        pushed = 1'b1;
      end
      if (!burst_done && edge_no >= period_start(2) + 400) begin
        grab_alloc += STACK3_BURST;
        burst_done = 1'b1;
      end
      park_bank3_cells();
      while (test_egress.size() != 0)
        enq_directed.push_back('{queue: STACK3_CHURN_QUEUE, cell_id: int'(test_egress.pop_front()), eop: 1'b1});
      if (deq_directed.size() == 0 && queue_cells[STACK3_CHURN_QUEUE].size() > 2)
        deq_directed.push_back(STACK3_CHURN_QUEUE);
      @(negedge core_clk);
    end
    wait_responses();
    while (test_egress.size() != 0)
      enq_directed.push_back('{queue: STACK3_CHURN_QUEUE, cell_id: int'(test_egress.pop_front()), eop: 1'b1});
    wait_responses();

    // Pass 2 ends with no flag
    wait_until_edge(period_start(3) + 700);
    expect_flags(8'h00, "after a walk of stack 3 overtaken by pops after a push");
    check_admit_all();
  endtask

  // A second mark of a cell in one pass is legal only for a cell rewritten
  // in that pass, and the marker tells the two apart by the pass that the
  // walker read from the cell's entry, which waits in the walker's mark queue
  // until the marker takes it. Cell c(i) sits alone on queue 5 + i and, by a
  // second enqueue in an even pass s, on queue 200 + 100 * i, which owns it.
  // Cell x(i) follows it there in pass s and y(i) early in pass s + 1, so
  // that c(i) keeps pass s and x(i) takes pass s + 1. In pass s + 1 the walk
  // of queue 5 + i flags c(i) as cross-linked and marks it, and the walk of
  // its owner marks it again with pass s, which the marker must flag, while
  // the mark of x(i), with the other low bit, is queued behind it. One walker
  // walks the queues in turn while the others walk the free stacks, and the
  // owners hold 1, 2, 2 and 2 cells ahead of c(i), so that the marks of the
  // four cells c(i) are held in the four entries of that walker's mark queue.
  localparam int ARRIVAL_CELLS = 4;
  localparam int ARRIVAL_LOW_QUEUE = 5;
  localparam int ARRIVAL_OWNER_QUEUE = 200;
  localparam int ARRIVAL_OWNER_STEP = 100;

  // Queue q is walked about 6 * q cycles after the stack walks start, which
  // is about 150 cycles into the period
  localparam int ARRIVAL_SETUP_AT = 6000;
  localparam int ARRIVAL_PASS_BY = 600;
  localparam int ARRIVAL_LOW_BY = 1000;
  localparam int ARRIVAL_OWNERS_BY = 6000;

  task automatic run_review_mark_arrival();
    int cells [ARRIVAL_CELLS];
    int last [ARRIVAL_CELLS];
    int ahead;
    int owner;
    int stamp;
    int passes;
    int seen;
    logic [31:0] flags;
    logic [31:0] data;
    bring_up();

    // Set up in pass 2, after its walks of the queues
    wait_until_edge(period_start(2) + ARRIVAL_SETUP_AT);
    pass_count(stamp);
    if (stamp % 2 != 0)
      fail($sformatf("pass %0d at the set-up, expected an even pass", stamp));
    for (int i = 0; i < ARRIVAL_CELLS; i++) begin
      owner = ARRIVAL_OWNER_QUEUE + ARRIVAL_OWNER_STEP * i;
      ahead = (i == 0) ? 1 : 2;
      grab_cells(ahead + 3);
      for (int k = 0; k < ahead; k++)
        enq_now(owner, take_test_cell(), 1'b1);
      cells[i] = take_test_cell();
      enq_now(ARRIVAL_LOW_QUEUE + i, cells[i], 1'b1);
      if (txn_log)
        $display("TXN %0d UNTRACKED", edge_no);
      misuse = 1'b1;
      cell_state[cells[i]] = CS_INGRESS;
      enq_now(owner, cells[i], 1'b1);
      enq_now(owner, take_test_cell(), 1'b1);
      last[i] = take_test_cell();
    end
    pass_count(passes);
    if (passes != stamp)
      fail($sformatf("the set-up spans passes %0d to %0d", stamp, passes));
    $display("cells on two queues, stamped in pass %0d: %p", stamp, cells);

    // The last cells once the pass has stepped, before the owners' walks
    wait_until_edge(period_start(stamp + 1) - 300);
    ring_write(REG_FLAGS, 32'hFF);
    passes = stamp;
    while (passes == stamp) begin
      if (edge_no > period_start(stamp + 1) + ARRIVAL_PASS_BY)
        fail($sformatf("pass %0d had not begun %0d cycles into its period", stamp + 1, ARRIVAL_PASS_BY));
      pass_count(passes);
    end
    for (int i = 0; i < ARRIVAL_CELLS; i++)
      enq_now(ARRIVAL_OWNER_QUEUE + ARRIVAL_OWNER_STEP * i, last[i], 1'b1);

    // The walkers' own flags from queues 5 to 8, cleared before the walks of
    // the owners
    flags = '0;
    while (!flags[F_CROSS_LINK]) begin
      if (edge_no > period_start(stamp + 1) + ARRIVAL_LOW_BY)
        fail($sformatf("no cross-link flag from queue %0d in pass %0d", ARRIVAL_LOW_QUEUE, stamp + 1));
      read_flags(flags);
    end
    ring_read(REG_FLAG_LOG, data);
    ring_write(REG_FLAGS, 32'hFF);
    if (!data[31] || data[24:22] != F_CROSS_LINK || int'(data[12:0]) != cells[0] || int'(data[21:13]) != ARRIVAL_LOW_QUEUE || data[25])
      fail($sformatf("FLAG_LOG %08h does not name cell %0d on queue %0d", data, cells[0], ARRIVAL_LOW_QUEUE));

    // The marker's flags from the owners' walks, one for each cell in turn,
    // each with no list
    seen = 0;
    while (edge_no < period_start(stamp + 1) + ARRIVAL_OWNERS_BY) begin
      read_flags(flags);
      if (flags[7:0] != 0) begin
        ring_read(REG_FLAG_LOG, data);
        ring_write(REG_FLAGS, 32'hFF);
        $display("pass %0d: FLAGS %02h, FLAG_LOG %08h", stamp + 1, flags[7:0], data);
        if (seen == ARRIVAL_CELLS)
          fail($sformatf("FLAGS %02h after the second marks of all %0d cells", flags[7:0], ARRIVAL_CELLS));
        else if (flags[7:0] != 8'h01 || !data[31] || data[24:22] != F_CROSS_LINK || int'(data[12:0]) != cells[seen] || data[21:13] != 0 || data[25])
          fail($sformatf("FLAGS %02h, FLAG_LOG %08h, expected the marker's cross-link flag on cell %0d from queue %0d", flags[7:0], data, cells[seen], ARRIVAL_OWNER_QUEUE + ARRIVAL_OWNER_STEP * seen));
        seen++;
      end
    end
    if (seen != ARRIVAL_CELLS)
      fail($sformatf("%0d of %0d cells marked twice in pass %0d were flagged by the marker", seen, ARRIVAL_CELLS, stamp + 1));

    // Back to a clean ledger
    stop_traffic();
    pulse_core_reset(4);
    wait_init();
  endtask
