`timescale 1ns/1ps

// Allocation must keep taking the fullest free stack while that stack takes
// frees. The skewed_frees case leaves stack 0 with most of the free cells and
// then runs all four links at full rate with bank 0 given 38% of the
// dequeues, so stack 0 takes a free in most slots. The single_stack case
// queues every cell, then frees bank 0's cells in every slot while the
// ingress asks for a cell in every slot, so stack 0 is the only stack with
// cells and is pushed in every cycle in which it could be popped.
// The two_stacks case does the same with banks 0 and 1 freed in turn.
module pop_plan_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int CELLS = 8192;
  localparam int BANKS = 4;
  localparam int INIT_LIMIT = 2600;
  localparam int RING_LIMIT = 4000;
  localparam int RING_RETURN = 7;
  localparam int REOFFER_GAP = 8;
  localparam int WINDOW = 2048;
  localparam int PREFETCH = 8;

  localparam int SKEW_CELLS = 7700;
  localparam int SKEW_DRAIN = 1300;
  localparam int SKEW_PERCENT = 38;
  localparam int SKEW_WINDOWS = 3;
  localparam int SKEW_SETTLE = 256;
  localparam int SKEW_MIN_BANK0 = 40;

  localparam int SINGLE_FREES = 2000;
  localparam int SINGLE_MIN_ALLOCS = 400;

  localparam int LEAD = 64;
  localparam int PAIR_CELLS = 7000;
  localparam int PAIR_DRAIN = 600;
  localparam int PAIR_PUSHED = 2;
  localparam int PAIR_LEVEL = 0;
  localparam int PAIR_PRIME = 8;
  localparam int PAIR_SLACK = 10;
  localparam int PAIR_SLOTS = 320;
  localparam int PAIR_MIN_AFTER = 100;
  localparam int PAIR_MIN_PERCENT = 40;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_FLAGS = 8'h04;

  localparam logic [31:0] ID_VALUE = 32'h484C_0001;
  localparam int FLAG_PASS_OVERRUN = 7;

  localparam logic [1:0] ST_OK = 2'd0;

  localparam int CS_FREE = 0;
  localparam int CS_INGRESS = 1;
  localparam int CS_QUEUED = 2;
  localparam int CS_EGRESS = 3;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [8:0] enq_queue = '0;
  logic [12:0] enq_cell = '0;
  logic enq_eop = 1'b1;
  logic alloc_valid;
  logic alloc_ready = 1'b0;
  logic [12:0] alloc_cell;
  logic deq_valid = 1'b0;
  logic deq_ready;
  logic [8:0] deq_queue = '0;
  logic deq_rsp_valid;
  logic [12:0] deq_rsp_cell;
  logic deq_rsp_eop;
  logic [1:0] deq_rsp_status;
  logic free_valid = 1'b0;
  logic free_ready;
  logic [12:0] free_cell = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b1;
  logic [31:0] ring_out_data;
  logic ring_irq;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_trst_n = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;

  // The TAP stays in reset with its clock stopped, which keeps the block in
  // functional mode
  hollyford_bls dut (.*);

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Verdict
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL at %0t: %s", $time, message);
    failed = 1'b1;
    $finish;
    #1000;
  endtask

  int unsigned core_edges = 0;

  task automatic wait_edges(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // Register ring: the bench is the previous and the next node, and keeps one
  // request outstanding
  logic [31:0] ring_received [$];

  always @(posedge ring_clk)
    if (ring_rst_n && ring_out_valid && ring_out_ready)
      ring_received.push_back(ring_out_data);

  task automatic ring_send(input logic [31:0] flit);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = flit;
    @(posedge ring_clk);
    while (!ring_in_ready)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_take(input int count);
    int waited;
    waited = 0;
    while (ring_received.size() < count) begin
      @(negedge ring_clk);
      if (++waited > RING_LIMIT)
        fail("no ring response");
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [31:0] header;
    ring_send({4'd0, 2'd0, 4'(RING_RETURN), 14'd0, address});
    ring_take(2);
    header = ring_received.pop_front();
    data = ring_received.pop_front();
    if (header[31:28] != RING_RETURN || header[27:26] != 2'd2 || header[7:0] != address)
      fail($sformatf("read response header %08h for address %02h", header, address));
  endtask

  // Ledger: where every cell is, and the cells of each queue in order. The
  // queues are plain rings, because Verilator 5.046 mixes up pushes to an
  // array of five queues (one of 512 works).
  int cell_state [CELLS];
  int cell_free_edge [CELLS];
  int queue_ring [BANKS][CELLS];
  int queue_head [BANKS];
  int queue_tail [BANKS];
  int queued [BANKS];

  function automatic int queue_size(input int queue);
    return queue_tail[queue] - queue_head[queue];
  endfunction

  initial begin
    for (int c = 0; c < CELLS; c++) begin
      cell_state[c] = CS_FREE;
      cell_free_edge[c] = -100;
    end
    for (int b = 0; b < BANKS; b++)
      free_by_bank[b] = CELLS / BANKS;
  end

  // Neighbors. Each link is driven from a list of work and holds its valid
  // until the block takes it, so the bench needs no knowledge of the slot
  // parity. Allocated cells go to the queue of their bank, or are held when
  // hold_allocations is set.
  typedef struct {
    int queue;
    int cell_id;
  } enq_request_t;

  enq_request_t enq_work [$];
  int deq_work [$];
  int deq_pending [$];
  int free_work [$];
  int alloc_budget = 0;
  bit hold_allocations = 1'b0;
  int held [$];

  int alloc_taken = 0;
  int alloc_by_bank [BANKS];
  int alloc_edges [$];
  int free_taken = 0;
  int free_last_edge = 0;
  bit free_paused = 1'b0;
  int free_by_bank [BANKS];
  int deq_answered = 0;

  task automatic accept_enq(input int queue, input int cell_id);
    cell_state[cell_id] = CS_QUEUED;
    queue_ring[queue][queue_tail[queue] % CELLS] = cell_id;
    queue_tail[queue]++;
    queued[queue]++;
  endtask

  always @(posedge core_clk) begin : neighbors
    int cell_id;
    int queue;
    int now;
    now = int'(core_edges);
    core_edges++;

    if (core_rst_n) begin
      // Offers
      if (alloc_valid) begin
        cell_id = int'(alloc_cell);
        if (cell_state[cell_id] != CS_FREE)
          fail($sformatf("alloc offers cell %0d, which is not free (state %0d)", cell_id, cell_state[cell_id]));
        if (now - cell_free_edge[cell_id] < REOFFER_GAP)
          fail($sformatf("cell %0d offered %0d cycles after its free", cell_id, now - cell_free_edge[cell_id]));
      end

      // Transfers
      if (alloc_valid && alloc_ready) begin
        cell_id = int'(alloc_cell);
        cell_state[cell_id] = CS_INGRESS;
        alloc_taken++;
        alloc_budget--;
        alloc_by_bank[cell_id % BANKS]++;
        free_by_bank[cell_id % BANKS]--;
        alloc_edges.push_back(now);
        if (hold_allocations)
          held.push_back(cell_id);
        else
          enq_work.push_back('{queue: cell_id % BANKS, cell_id: cell_id});
      end
      if (enq_valid && enq_ready) begin
        accept_enq(int'(enq_queue), int'(enq_cell));
        void'(enq_work.pop_front());
      end
      if (deq_valid && deq_ready) begin
        deq_pending.push_back(int'(deq_queue));
        void'(deq_work.pop_front());
      end
      if (free_valid && free_ready) begin
        cell_id = int'(free_cell);
        cell_state[cell_id] = CS_FREE;
        cell_free_edge[cell_id] = now;
        free_taken++;
        free_last_edge = now;
        free_by_bank[cell_id % BANKS]++;
        void'(free_work.pop_front());
      end

      // Dequeue responses, in request order
      if (deq_rsp_valid) begin
        if (deq_pending.size() == 0)
          fail("dequeue response without a request");
        queue = deq_pending.pop_front();
        if (deq_rsp_status != ST_OK)
          fail($sformatf("dequeue of queue %0d answered status %0d", queue, deq_rsp_status));
        cell_id = queue_ring[queue][queue_head[queue] % CELLS];
        if (queue_size(queue) == 0 || int'(deq_rsp_cell) != cell_id)
          fail($sformatf("dequeue of queue %0d returned cell %0d, expected %0d", queue, deq_rsp_cell, cell_id));
        queue_head[queue]++;
        cell_state[cell_id] = CS_EGRESS;
        queued[queue]--;
        free_work.push_back(cell_id);
        deq_answered++;
      end
    end

    // Next requests
    alloc_ready <= alloc_budget > 0;
    enq_valid <= enq_work.size() != 0;
    if (enq_work.size() != 0) begin
      enq_queue <= 9'(enq_work[0].queue);
      enq_cell <= 13'(enq_work[0].cell_id);
    end
    deq_valid <= deq_work.size() != 0;
    if (deq_work.size() != 0)
      deq_queue <= 9'(deq_work[0]);
    free_valid <= free_work.size() != 0 && !free_paused;
    if (free_work.size() != 0)
      free_cell <= 13'(free_work[0]);
  end

  // Bring-up
  task automatic bring_up();
    logic [31:0] data;
    int waited;
    repeat (4)
      @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8)
      @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    waited = 0;
    @(negedge core_clk);
    while (!deq_ready) begin
      @(negedge core_clk);
      if (++waited > INIT_LIMIT)
        fail("no dequeue ready after initialization");
    end
    ring_read(REG_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %08h", data));
  endtask

  // Cells of every bank, each on the queue of its bank
  task automatic fill_queues(input int count);
    @(negedge core_clk);
    alloc_budget = count;
    while (alloc_budget != 0 || enq_work.size() != 0)
      @(negedge core_clk);
    wait_edges(8);
  endtask

  task automatic wait_egress();
    while (deq_work.size() != 0 || deq_pending.size() != 0 || free_work.size() != 0)
      @(negedge core_clk);
  endtask

  // Dequeues for one slot, bank 0's queue in SKEW_PERCENT of the slots
  task automatic plan_dequeue();
    int queue;
    if ($urandom_range(99, 0) < SKEW_PERCENT)
      queue = 0;
    else
      queue = $urandom_range(BANKS - 1, 1);
    if (queued[queue] == 0)
      fail($sformatf("queue %0d ran empty", queue));
    queued[queue]--;
    deq_work.push_back(queue);
  endtask

  task automatic check_flags(input string which);
    logic [31:0] data;
    ring_read(REG_FLAGS, data);
    data[FLAG_PASS_OVERRUN] = 1'b0;
    if (data[7:0] != 8'h00)
      fail($sformatf("FLAGS %02h after %s", data[7:0], which));
  endtask

  task automatic skewed_frees();
    int taken;
    int bank0;
    int allocations;
    int refused;

    fill_queues(SKEW_CELLS);
    $display("%0d cells on queues 0 to 3 (%0d, %0d, %0d, %0d) by core edge %0d", SKEW_CELLS,
             queued[0], queued[1], queued[2], queued[3], core_edges);
    repeat (SKEW_DRAIN) begin
      queued[0]--;
      deq_work.push_back(0);
    end
    wait_egress();
    wait_edges(8);
    $display("%0d cells of queue 0 freed by core edge %0d", SKEW_DRAIN, core_edges);

    // All four links in every slot
    @(negedge core_clk);
    alloc_budget = CELLS * CELLS;
    for (int window = -1; window < SKEW_WINDOWS; window++) begin
      taken = alloc_taken;
      bank0 = alloc_by_bank[0];
      for (int slot = 0; slot < (window < 0 ? SKEW_SETTLE : WINDOW) / 2; slot++) begin
        while (deq_work.size() > 1)
          @(negedge core_clk);
        plan_dequeue();
        wait_edges(2);
      end
      if (window < 0)
        continue;
      allocations = alloc_taken - taken;
      refused = WINDOW / 2 - allocations;
      $display("window %0d: %0d allocations, %0d refused, %0d from bank 0, queues %0d %0d %0d %0d",
               window, allocations, refused, alloc_by_bank[0] - bank0,
               queue_size(0), queue_size(1), queue_size(2), queue_size(3));
      if (refused > 0)
        fail($sformatf("allocate link refused %0d of %0d slots in window %0d", refused, WINDOW / 2, window));
      if (100 * (alloc_by_bank[0] - bank0) < SKEW_MIN_BANK0 * allocations)
        fail($sformatf("%0d of %0d allocations from stack 0, the fullest, in window %0d",
                       alloc_by_bank[0] - bank0, allocations, window));
    end
    alloc_budget = 0;
    wait_egress();
    while (enq_work.size() != 0)
      @(negedge core_clk);
    check_flags("skewed frees");
  endtask

  task automatic single_stack();
    int first;
    int start;
    int allocations;

    fill_queues(CELLS);
    $display("%0d cells on queues 0 to 3 (%0d, %0d, %0d, %0d) by core edge %0d", CELLS,
             queued[0], queued[1], queued[2], queued[3], core_edges);

    // Bank 0's cells freed in every slot, an allocation asked in every slot
    hold_allocations = 1'b1;
    @(negedge core_clk);
    alloc_budget = CELLS;
    start = alloc_edges.size();
    first = free_taken;
    repeat (SINGLE_FREES) begin
      while (deq_work.size() > 1)
        @(negedge core_clk);
      queued[0]--;
      deq_work.push_back(0);
      wait_edges(2);
    end
    while (free_taken - first < SINGLE_FREES - 4)
      @(negedge core_clk);
    allocations = alloc_edges.size() - start;
    $display("%0d frees to stack 0 by core edge %0d, %0d allocations meanwhile", free_taken - first, core_edges, allocations);
    if (allocations < SINGLE_MIN_ALLOCS)
      fail($sformatf("%0d allocations while stack 0 took %0d frees", allocations, free_taken - first));
    for (int i = start + 2; i < alloc_edges.size(); i++)
      if (alloc_edges[i] - alloc_edges[i - 1] != 4)
        fail($sformatf("allocations at edges %0d and %0d while stack 0 is the only stack with cells",
                       alloc_edges[i - 1], alloc_edges[i]));
    alloc_budget = 0;
    wait_egress();
    while (held.size() != 0)
      free_work.push_back(held.pop_front());
    wait_egress();
    check_flags("single stack");
  endtask

  // Stacks 2 and 3 empty and banks 0 and 1 freed in turn, so that each plan
  // finds one stack pushed in the last cycle and the other about to take a
  // free, neither leading the other; allocations must go on
  task automatic two_stacks();
    int first;
    int start;
    int allocations;
    fill_queues(CELLS);
    hold_allocations = 1'b1;
    for (int i = 0; i < 400; i++) begin
      while (deq_work.size() > 1)
        @(negedge core_clk);
      queued[i % 2]--;
      deq_work.push_back(i % 2);
      wait_edges(2);
    end
    wait_egress();
    wait_edges(16);
    $display("400 cells of banks 0 and 1 freed by core edge %0d", core_edges);
    @(negedge core_clk);
    alloc_budget = CELLS;
    start = alloc_edges.size();
    first = free_taken;
    for (int i = 0; i < SINGLE_FREES; i++) begin
      while (deq_work.size() > 1)
        @(negedge core_clk);
      queued[i % 2]--;
      deq_work.push_back(i % 2);
      wait_edges(2);
    end
    while (free_taken - first < SINGLE_FREES - 4)
      @(negedge core_clk);
    allocations = alloc_edges.size() - start;
    $display("%0d frees to stacks 0 and 1 by core edge %0d, %0d allocations meanwhile",
             free_taken - first, core_edges, allocations);
    if (allocations < SINGLE_MIN_ALLOCS)
      fail($sformatf("%0d allocations while stacks 0 and 1 held cells and took %0d frees", allocations, free_taken - first));
    alloc_budget = 0;
    wait_egress();
    while (held.size() != 0)
      free_work.push_back(held.pop_front());
    wait_egress();
    check_flags("two stacks");
  endtask

  // Lead of one bank's free cells over every other bank that has free cells
  function automatic int free_lead(input int bank);
    int lead;
    lead = CELLS;
    for (int b = 0; b < BANKS; b++)
      if (b != bank && free_by_bank[b] != 0 && free_by_bank[bank] - free_by_bank[b] < lead)
        lead = free_by_bank[bank] - free_by_bank[b];
    return lead;
  endfunction

  task automatic level_pair();
    int pushed;
    int lead;
    int first_lead;
    int after;
    int after_pushed;
    int gap;
    int start;

    fill_queues(PAIR_CELLS);
    $display("%0d cells on queues 0 to 3 (%0d, %0d, %0d, %0d) by core edge %0d", PAIR_CELLS,
             queued[0], queued[1], queued[2], queued[3], core_edges);

    // Stacks 0 and 2 refilled together
    repeat (PAIR_DRAIN) begin
      queued[PAIR_LEVEL]--;
      deq_work.push_back(PAIR_LEVEL);
      queued[PAIR_PUSHED]--;
      deq_work.push_back(PAIR_PUSHED);
    end
    wait_egress();
    wait_edges(8);
    $display("free cells by bank %0d %0d %0d %0d at core edge %0d",
             free_by_bank[0], free_by_bank[1], free_by_bank[2], free_by_bank[3], core_edges);
    gap = free_by_bank[PAIR_PUSHED] - free_by_bank[PAIR_LEVEL];
    if (gap > PREFETCH || -gap > PREFETCH || free_by_bank[1] + 4 * LEAD > free_by_bank[PAIR_PUSHED]
        || free_by_bank[3] + 4 * LEAD > free_by_bank[PAIR_PUSHED])
      fail("stacks 0 and 2 are not level and far ahead");

    // Bank 2's cells are dequeued ahead, so that its bank takes only the frees
    free_paused = 1'b1;
    repeat (PAIR_SLOTS + PAIR_PRIME) begin
      queued[PAIR_PUSHED]--;
      deq_work.push_back(PAIR_PUSHED);
    end
    while (deq_work.size() != 0 || deq_pending.size() != 0)
      @(negedge core_clk);

    // Frees to stack 2 in every slot, an allocation asked in every slot
    hold_allocations = 1'b1;
    free_paused = 1'b0;
    wait_edges(8);
    alloc_budget = CELLS;
    start = alloc_taken;
    pushed = alloc_by_bank[PAIR_PUSHED];
    first_lead = -CELLS;
    after = -1;
    after_pushed = 0;
    for (int slot = 0; slot < PAIR_SLOTS; slot++) begin
      repeat (2) begin
        @(negedge core_clk);
        if (int'(core_edges) - free_last_edge > 2)
          fail($sformatf("free link idle for %0d cycles at core edge %0d", int'(core_edges) - free_last_edge, core_edges));
        lead = free_lead(PAIR_PUSHED);
        // The prefetch buffer's eight cells were popped before the frees began
        if (alloc_by_bank[PAIR_PUSHED] != pushed && alloc_taken - start > PREFETCH) begin
          if (first_lead == -CELLS)
            first_lead = lead + 1;
          // The bench counts prefetched cells as free, so the lead it sees can
          // fall up to ten cells short of the lead that the plan compared
          if (lead + 1 < LEAD - PAIR_SLACK)
            fail($sformatf("stack %0d gave a cell while taking frees %0d cells ahead of the others, below the %0d-cell lead",
                           PAIR_PUSHED, lead + 1, LEAD));
        end
        pushed = alloc_by_bank[PAIR_PUSHED];
        if (after < 0 && lead >= LEAD + PAIR_SLACK) begin
          after = alloc_taken;
          after_pushed = pushed;
        end
      end
    end
    $display("stack %0d gave its first cell at a lead of %0d, and %0d of %0d after the lead reached %0d (lead %0d at core edge %0d)",
             PAIR_PUSHED, first_lead, pushed - after_pushed, after < 0 ? 0 : alloc_taken - after,
             LEAD + PAIR_SLACK, lead, core_edges);
    if (after < 0 || alloc_taken - after < PAIR_MIN_AFTER)
      fail($sformatf("stack %0d reached no lead of %0d cells with %0d allocations to follow", PAIR_PUSHED, LEAD + PAIR_SLACK, PAIR_MIN_AFTER));
    if (100 * (pushed - after_pushed) < PAIR_MIN_PERCENT * (alloc_taken - after))
      fail($sformatf("%0d of %0d allocations from stack %0d while it leads the others", pushed - after_pushed,
                     alloc_taken - after, PAIR_PUSHED));

    alloc_budget = 0;
    wait_egress();
    while (held.size() != 0)
      free_work.push_back(held.pop_front());
    wait_egress();
    check_flags("level pair");
  endtask

  initial begin : main
    string which;
    $timeformat(-9, 3, " ns", 0);
    fork
      begin
        #200us;
        fail("watchdog");
      end
    join_none

    if (!$value$plusargs("case=%s", which))
      which = "skewed_frees";
    bring_up();
    case (which)
      "skewed_frees": skewed_frees();
      "single_stack": single_stack();
      "level_pair": level_pair();
      "two_stacks": two_stacks();
      default: fail($sformatf("no case %s", which));
    endcase

    $display("%0d core cycles", core_edges);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
