`timescale 1ns/1ps

// Full rate at an ordinary bank share. All four links are asked in every
// slot, and no link may refuse a transfer in any 2,048-cycle window. The
// uniform_rate case spreads the cells over 64 random queues, and the
// bank_share case keeps each bank's cells on a queue of their own and gives
// bank 0's queue 27% of the dequeues. The nearly_full_share case does the
// same with 8,100 cells queued and 28%, so that the stacks run short. The
// uniform_reclaim case leaks 150 cells before the uniform traffic, and each
// cell that reclaim returns may take one slot from the free link.
module full_rate_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int CELLS = 8192;
  localparam int BANKS = 4;
  localparam int QUEUES = 512;
  localparam int INIT_LIMIT = 2600;
  localparam int RING_LIMIT = 4000;
  localparam int RING_RETURN = 7;
  localparam int REOFFER_GAP = 8;
  localparam int WINDOW = 2048;

  localparam int UNIFORM_QUEUES = 64;
  localparam int UNIFORM_FILL = 600;
  localparam int UNIFORM_EXTRA = 3000;
  localparam int UNIFORM_EOP_PERCENT = 30;
  localparam int EGRESS_RESERVE = 3;

  localparam int LEAKED_CELLS = 150;
  localparam int RECLAIM_PERIODS = 5;

  int share_fill = 6000;
  int share_percent = 27;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_FLAGS = 8'h04;
  localparam logic [7:0] REG_RECLAIM = 8'h0B;

  localparam logic [31:0] ID_VALUE = 32'h484C_0001;
  localparam logic [7:0] FLAG_ORPHAN = 8'h10;
  localparam logic [7:0] FLAG_OVERRUN = 8'h80;

  localparam logic [1:0] ST_OK = 2'd0;

  localparam int CS_FREE = 0;
  localparam int CS_HELD = 1;
  localparam int CS_LEAKED = 2;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [8:0] enq_queue = '0;
  logic [12:0] enq_cell = '0;
  logic enq_eop = 1'b0;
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

  always @(posedge core_clk)
    core_edges++;

  task automatic wait_edges(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  function automatic int bank_of(input int cell_id);
    return cell_id % BANKS;
  endfunction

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

  // Command links. One process drives all four links from the bench's pools,
  // so that the queue model follows the block's command order: at one edge
  // the dequeue comes before the enqueue. A request once raised is held
  // unchanged until it is taken.
  int queue_model [int][$];
  int active_queues [$];
  int cell_state [CELLS];
  int cell_free_edge [CELLS];
  int alloc_pool [$];
  int enq_pool [$];
  int enq_pool_queue [$];
  int free_pool [$];
  int expect_queue [$];
  int expect_cell [$];

  bit links_on = 1'b0;
  bit alloc_on = 1'b0;
  bit deq_on = 1'b0;
  bit free_on = 1'b0;
  int share_queue = -1;
  int leak_left = 0;

  initial
    for (int c = 0; c < CELLS; c++) begin
      cell_state[c] = CS_FREE;
      cell_free_edge[c] = -100;
    end

  // Asked is a slot in which valid (alloc_ready for the allocate link) was
  // high, refused one of those in which the transfer was not taken
  int asked [4];
  int refused [4];
  int taken [4];
  int bank_moved [BANKS];
  int moved = 0;

  task automatic count_move(input int cell_id);
    bank_moved[bank_of(cell_id)]++;
    moved++;
  endtask

  // Dequeues go to a random non-empty queue of the case's set. With
  // share_queue set, that queue is picked in share_percent of the slots.
  function automatic int pick_deq_queue();
    int candidates [$];
    if (share_queue >= 0 && queue_model[share_queue].size() != 0 && $urandom_range(99) < share_percent)
      return share_queue;
    foreach (active_queues[i])
      if (active_queues[i] != share_queue && queue_model[active_queues[i]].size() != 0)
        candidates.push_back(active_queues[i]);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  int enq_pick = -1;
  int enq_pick_queue;
  int deq_pick = -1;

  task automatic drive_links();
    bit enq_take;
    bit deq_take;
    bit free_take;
    bit alloc_take;
    bit free_valid_before;
    int cell_id;
    free_valid_before = 1'b0;
    forever begin
      @(negedge core_clk);
      if (enq_pick < 0 && links_on && enq_pool.size() != 0) begin
        enq_pick = enq_pool.pop_front();
        enq_pick_queue = enq_pool_queue.pop_front();
        enq_eop = $urandom_range(99) < UNIFORM_EOP_PERCENT;
      end
      enq_valid = enq_pick >= 0;
      if (enq_valid) begin
        enq_cell = 13'(enq_pick);
        enq_queue = 9'(enq_pick_queue);
      end
      if (deq_pick < 0 && links_on && deq_on)
        deq_pick = pick_deq_queue();
      deq_valid = deq_pick >= 0;
      if (deq_valid)
        deq_queue = 9'(deq_pick);
      free_valid = links_on && free_on && free_pool.size() != 0;
      if (free_valid)
        free_cell = 13'(free_pool[0]);
      alloc_ready = links_on && alloc_on;

      @(posedge core_clk);
      enq_take = enq_valid && enq_ready;
      deq_take = deq_valid && deq_ready;
      free_take = free_valid && free_ready;
      alloc_take = alloc_valid && alloc_ready;

      // A slot is an edge that ends an even cycle, where deq_ready is always
      // high. A free counts as asked when its valid was also high in the
      // cycle before, as the free link requires.
      if (deq_ready) begin
        if (enq_valid) begin
          asked[0]++;
          refused[0] += int'(!enq_ready);
        end
        if (deq_valid) begin
          asked[1]++;
          refused[1] += int'(!deq_ready);
        end
        if (alloc_ready) begin
          asked[2]++;
          refused[2] += int'(!alloc_valid);
        end
        if (free_valid && free_valid_before) begin
          asked[3]++;
          refused[3] += int'(!free_ready);
        end
      end
      free_valid_before = free_valid;

      if (alloc_valid) begin
        cell_id = int'(alloc_cell);
        if (cell_state[cell_id] != CS_FREE && cell_state[cell_id] != CS_LEAKED)
          fail($sformatf("alloc offers cell %0d, which is not free", cell_id));
        if (int'(core_edges) - cell_free_edge[cell_id] < REOFFER_GAP)
          fail($sformatf("cell %0d offered %0d cycles after its free", cell_id, int'(core_edges) - cell_free_edge[cell_id]));
      end
      if (deq_take) begin
        expect_queue.push_back(deq_pick);
        expect_cell.push_back(queue_model[deq_pick].pop_front());
        taken[1]++;
        count_move(expect_cell[$]);
        deq_pick = -1;
      end
      if (enq_take) begin
        queue_model[enq_pick_queue].push_back(enq_pick);
        count_move(enq_pick);
        taken[0]++;
        enq_pick = -1;
      end
      if (free_take) begin
        cell_state[free_pool[0]] = CS_FREE;
        cell_free_edge[free_pool[0]] = int'(core_edges);
        count_move(free_pool[0]);
        void'(free_pool.pop_front());
        taken[3]++;
      end
      if (alloc_take) begin
        cell_state[int'(alloc_cell)] = CS_HELD;
        alloc_pool.push_back(int'(alloc_cell));
        count_move(int'(alloc_cell));
        taken[2]++;
      end
    end
  endtask

  // Dequeue responses, checked against the queue model, and every dequeued
  // cell freed
  always @(posedge core_clk) begin
    if (core_rst_n && deq_rsp_valid) begin
      int queue;
      int cell_id;
      if (expect_cell.size() == 0)
        fail("dequeue response with no dequeue outstanding");
      queue = expect_queue.pop_front();
      cell_id = expect_cell.pop_front();
      if (deq_rsp_status != ST_OK || int'(deq_rsp_cell) != cell_id)
        fail($sformatf("dequeue of queue %0d answered status %0d cell %0d, expected cell %0d",
                       queue, deq_rsp_status, deq_rsp_cell, cell_id));
      free_pool.push_back(cell_id);
      if (free_pool.size() >= EGRESS_RESERVE)
        free_on = 1'b1;
    end
  end

  // Allocated cells go to a random queue of the set, or with share_queue set
  // to the queue of their bank
  task automatic place_cells();
    int cell_id;
    forever begin
      @(negedge core_clk);
      while (alloc_pool.size() != 0) begin
        cell_id = alloc_pool.pop_front();
        if (leak_left > 0) begin
          cell_state[cell_id] = CS_LEAKED;
          leak_left--;
          continue;
        end
        enq_pool.push_back(cell_id);
        if (share_queue >= 0)
          enq_pool_queue.push_back(active_queues[bank_of(cell_id)]);
        else
          enq_pool_queue.push_back(active_queues[$urandom_range(UNIFORM_QUEUES - 1)]);
      end
    end
  endtask

  function automatic int queued();
    int total;
    total = 0;
    foreach (active_queues[i])
      total += queue_model[active_queues[i]].size();
    return total;
  endfunction

  // Bring-up
  int pass_period;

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
    ring_read(REG_CONFIG, data);
    pass_period = int'(data[31:8]);
    foreach (active_queues[i])
      queue_model[active_queues[i]] = {};
    fork
      drive_links();
      place_cells();
    join_none
    links_on = 1'b1;
  endtask

  // Refusals counted per window over the whole run; any refusal fails
  task automatic run_windows(input int windows, input string which);
    int worst [4] = '{default: 0};
    int start_asked [4];
    int start_refused [4];
    int start_bank [BANKS];
    int start_moved;
    int window_refused;
    int bad_windows;
    int share;
    int share_high [BANKS] = '{default: 0};
    int share_low [BANKS] = '{default: 1000};
    logic [31:0] data;

    bad_windows = 0;
    for (int w = 0; w < windows; w++) begin
      start_asked = asked;
      start_refused = refused;
      start_bank = bank_moved;
      start_moved = moved;
      wait_edges(WINDOW);
      window_refused = 0;
      for (int k = 0; k < 4; k++) begin
        window_refused += refused[k] - start_refused[k];
        if (refused[k] - start_refused[k] > worst[k])
          worst[k] = refused[k] - start_refused[k];
      end
      for (int b = 0; b < BANKS; b++) begin
        share = (1000 * (bank_moved[b] - start_bank[b])) / (moved - start_moved);
        if (share > share_high[b])
          share_high[b] = share;
        if (share < share_low[b])
          share_low[b] = share;
      end
      if (window_refused != 0) begin
        bad_windows++;
        $display("window %0d: refused enqueue %0d of %0d, dequeue %0d, allocate %0d of %0d, free %0d of %0d", w,
                 refused[0] - start_refused[0], asked[0] - start_asked[0], refused[1] - start_refused[1],
                 refused[2] - start_refused[2], asked[2] - start_asked[2],
                 refused[3] - start_refused[3], asked[3] - start_asked[3]);
      end
    end
    $display("%s: %0d windows, %0d with refusals; most refused in a window: enqueue %0d, dequeue %0d, allocate %0d, free %0d",
             which, windows, bad_windows, worst[0], worst[1], worst[2], worst[3]);
    $display("%s: asked enqueue %0d, dequeue %0d, allocate %0d, free %0d; refused %0d, %0d, %0d, %0d", which,
             asked[0], asked[1], asked[2], asked[3], refused[0], refused[1], refused[2], refused[3]);
    for (int b = 0; b < BANKS; b++)
      $display("%s: bank %0d share per window %0d.%0d to %0d.%0d%%", which, b,
               share_low[b] / 10, share_low[b] % 10, share_high[b] / 10, share_high[b] % 10);
    if (bad_windows != 0)
      fail($sformatf("%0d of %0d windows refused transfers", bad_windows, windows));

    ring_read(REG_FLAGS, data);
    if ((data[7:0] & ~FLAG_OVERRUN) != 8'h00)
      fail($sformatf("FLAGS %02h after %s", data[7:0], which));
  endtask

  task automatic start_traffic();
    asked = '{default: 0};
    refused = '{default: 0};
    deq_on = 1'b1;
    alloc_on = 1'b1;
  endtask

  // 64 random queues, 600 cells queued on them and, for uniform_reclaim,
  // 150 more leaked
  task automatic uniform_fill(input int leaked);
    int queue;
    bit chosen [QUEUES];
    while (active_queues.size() < UNIFORM_QUEUES) begin
      queue = $urandom_range(QUEUES - 1);
      if (!chosen[queue]) begin
        chosen[queue] = 1'b1;
        active_queues.push_back(queue);
      end
    end
    bring_up();
    leak_left = leaked;
    alloc_on = 1'b1;
    while (taken[2] < UNIFORM_FILL + leaked)
      @(negedge core_clk);
    alloc_on = 1'b0;
    while (queued() < UNIFORM_FILL)
      @(negedge core_clk);
    wait_edges(8);
    $display("%0d cells on %0d queues and %0d leaked by core edge %0d, P = %0d", queued(), UNIFORM_QUEUES,
             leaked, core_edges, pass_period);
  endtask

  // Every link in every slot for 2P plus 3,000 cycles
  task automatic uniform_rate();
    uniform_fill(0);
    start_traffic();
    run_windows((2 * pass_period + UNIFORM_EXTRA + WINDOW - 1) / WINDOW, "uniform_rate");
  endtask

  // The same traffic until reclaim has returned the leaked cells. Only the
  // free link may refuse, once for each returned cell.
  task automatic uniform_reclaim();
    logic [31:0] data;
    int reclaimed;
    int windows;
    uniform_fill(LEAKED_CELLS);
    start_traffic();
    reclaimed = 0;
    windows = 0;
    while (reclaimed < LEAKED_CELLS) begin
      wait_edges(WINDOW);
      ring_read(REG_RECLAIM, data);
      reclaimed = int'(data[15:0]);
      if (++windows > RECLAIM_PERIODS * pass_period / WINDOW)
        fail($sformatf("RECLAIM_COUNT %0d after %0d windows", reclaimed, windows));
    end
    wait_edges(WINDOW);
    $display("uniform_reclaim: RECLAIM_COUNT %0d after %0d windows; asked enqueue %0d, dequeue %0d, allocate %0d, free %0d; refused %0d, %0d, %0d, %0d",
             reclaimed, windows, asked[0], asked[1], asked[2], asked[3], refused[0], refused[1], refused[2], refused[3]);
    if (reclaimed != LEAKED_CELLS)
      fail($sformatf("RECLAIM_COUNT %0d, expected the %0d leaked cells", reclaimed, LEAKED_CELLS));
    if (refused[0] != 0 || refused[1] != 0 || refused[2] != 0)
      fail("the enqueue, dequeue or allocate link refused a transfer");
    if (refused[3] > reclaimed)
      fail($sformatf("the free link refused %0d transfers for %0d returned cells", refused[3], reclaimed));
    ring_read(REG_FLAGS, data);
    if ((data[7:0] & ~(FLAG_ORPHAN | FLAG_OVERRUN)) != 8'h00 || (data[7:0] & FLAG_ORPHAN) == 8'h00)
      fail($sformatf("FLAGS %02h after uniform_reclaim, expected orphan and at most pass_overrun", data[7:0]));
  endtask

  // 6,000 cells on queues 0 to 3 by bank, then every link in every slot for
  // 2P with queue 0 given 27% of the dequeues
  task automatic bank_share();
    for (int b = 0; b < BANKS; b++)
      active_queues.push_back(b);
    share_queue = 0;
    bring_up();
    alloc_on = 1'b1;
    while (taken[2] < share_fill)
      @(negedge core_clk);
    alloc_on = 1'b0;
    while (queued() < share_fill)
      @(negedge core_clk);
    wait_edges(8);
    $display("%0d cells on queues 0 to 3 (%0d, %0d, %0d, %0d) by core edge %0d, P = %0d", queued(),
             queue_model[0].size(), queue_model[1].size(), queue_model[2].size(), queue_model[3].size(),
             core_edges, pass_period);
    start_traffic();
    run_windows(2 * pass_period / WINDOW, "bank_share");
  endtask

  initial begin : main
    string which;
    $timeformat(-9, 3, " ns", 0);
    fork
      begin
        #400us;
        fail("watchdog");
      end
    join_none

    if (!$value$plusargs("case=%s", which))
      which = "uniform_rate";
    case (which)
      "uniform_rate": uniform_rate();
      "uniform_reclaim": uniform_reclaim();
      "bank_share": bank_share();
      "nearly_full_share": begin
        share_fill = 8100;
        share_percent = 28;
        bank_share();
      end
      default: fail($sformatf("no case %s", which));
    endcase

    $display("%0d core cycles", core_edges);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
