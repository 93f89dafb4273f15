`timescale 1ns/1ps

// Walkers against a bank that the commands keep busy. The starve case holds
// 300 cells of one bank, leaks 40 of them and recirculates the other 260 on
// one queue at the highest rate the block takes; passes must keep ending and
// the leaked cells must come back while the load runs. The burst case moves
// one bank's cells at random at a 27 to 30% share on all four links and
// counts the transfers the block refuses in each 2,048-cycle window.
module walker_share_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int INIT_LIMIT = 2600;
  localparam int RING_LIMIT = 4000;
  localparam int RING_RETURN = 7;

  localparam int HOT_BANK = 1;
  localparam int HOT_QUEUE = 9;
  localparam int PARK_QUEUE = 300;
  localparam int HELD_CELLS = 300;
  localparam int LEAKED_CELLS = 40;
  localparam int QUEUE_FLOOR = 8;
  localparam int POLL_EDGES = 1500;

  // Burst case
  localparam int BURST_QUEUES = 32;
  localparam int BURST_QUEUE_FIRST = 64;
  localparam int BURST_FILL = 2000;
  localparam int BURST_HELD = 210;
  localparam int BURST_HOT_PCT = 10;
  localparam int BURST_PACKET = 16;
  localparam int WINDOW = 2048;
  localparam int BURST_WINDOWS = 24;
  localparam int REFUSED_LIMIT = 64;

  // Other loads can be measured with +hot_pct, +packet and +held, which also
  // leave the share and the refused transfers unjudged
  int hot_pct = BURST_HOT_PCT;
  int packet = BURST_PACKET;
  int held_target = BURST_HELD;
  bit measure_only = 1'b0;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FLAGS = 8'h04;
  localparam logic [7:0] REG_PASS_BUSY_MAX = 8'h07;
  localparam logic [7:0] REG_PASS_BUSY_LAST = 8'h08;
  localparam logic [7:0] REG_RECLAIM = 8'h0B;

  localparam logic [31:0] ID_VALUE = 32'h484C_0001;
  localparam logic [7:0] FLAG_ORPHAN = 8'h10;
  localparam logic [7:0] FLAG_OVERRUN = 8'h80;

  localparam logic [1:0] ST_OK = 2'd0;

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
    return cell_id % 4;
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

  // Command links. One process drives all four links every cycle from the
  // bench's pools, so that the queue model follows the block's command order:
  // at one edge the dequeue comes before the enqueue. A request once raised
  // is held unchanged until it is taken.
  int queue_model [int][$];
  int alloc_pool [$];
  int enq_pool [$];
  int enq_pool_queue [$];
  int free_pool [$];
  int expect_queue [$];
  int expect_cell [$];

  bit links_on = 1'b0;
  bit alloc_on = 1'b0;
  bit deq_on = 1'b0;
  int deq_target = -1;
  int alloc_cap = 16;

  // Link counters: asked is a slot in which valid was high, refused one of
  // those in which the block was not ready
  int asked [4];
  int refused [4];
  int taken [4];
  int bank_moved [4];
  int moved = 0;

  task automatic count_move(input int cell_id);
    bank_moved[bank_of(cell_id)]++;
    moved++;
  endtask

  // The egress serves a queue for a packet of 1 to 16 cells, and picks the
  // hot queue for one packet in ten
  int run_queue = -1;
  int run_left = 0;

  function automatic bit deq_allowed(input int queue);
    return queue_model.exists(queue) && queue_model[queue].size() > (queue == HOT_QUEUE ? QUEUE_FLOOR : 0);
  endfunction

  function automatic int pick_deq_queue();
    int candidates [$];
    if (deq_target >= 0)
      return deq_allowed(deq_target) ? deq_target : -1;
    if (run_left > 0 && deq_allowed(run_queue))
      return run_queue;
    run_left = $urandom_range(packet, 1);
    if (deq_allowed(HOT_QUEUE) && $urandom_range(99) < hot_pct) begin
      run_queue = HOT_QUEUE;
      return run_queue;
    end
    foreach (queue_model[q])
      if (q != PARK_QUEUE && q != HOT_QUEUE && queue_model[q].size() > 0)
        candidates.push_back(q);
    if (candidates.size() == 0)
      return -1;
    run_queue = candidates[$urandom_range(candidates.size() - 1)];
    return run_queue;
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
    free_valid_before = 1'b0;
    forever begin
      @(negedge core_clk);
      if (enq_pick < 0 && links_on && enq_pool.size() != 0) begin
        enq_pick = enq_pool.pop_front();
        enq_pick_queue = enq_pool_queue.pop_front();
      end
      enq_valid = enq_pick >= 0;
      if (enq_valid) begin
        enq_cell = 13'(enq_pick);
        enq_queue = 9'(enq_pick_queue);
        enq_eop = 1'b1;
      end
      if (deq_pick < 0 && links_on && deq_on)
        deq_pick = pick_deq_queue();
      deq_valid = deq_pick >= 0;
      if (deq_valid)
        deq_queue = 9'(deq_pick);
      free_valid = links_on && free_pool.size() != 0;
      if (free_valid)
        free_cell = 13'(free_pool[0]);
      alloc_ready = links_on && alloc_on && alloc_pool.size() + enq_pool.size() < alloc_cap;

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

      if (deq_take) begin
        run_left--;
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
        count_move(free_pool[0]);
        void'(free_pool.pop_front());
        taken[3]++;
      end
      if (alloc_take) begin
        alloc_pool.push_back(int'(alloc_cell));
        count_move(int'(alloc_cell));
        taken[2]++;
      end
    end
  endtask

  // Dequeue responses, checked against the queue model. What happens to a
  // returned cell is the case's choice.
  int returned [$];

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
      returned.push_back(cell_id);
    end
  end

  // Bring-up
  int pass_period;

  task automatic wait_init();
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (!deq_ready) begin
      @(negedge core_clk);
      if (++waited > INIT_LIMIT)
        fail("no dequeue ready after initialization");
    end
  endtask

  task automatic bring_up();
    logic [31:0] data;
    repeat (4)
      @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8)
      @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    wait_init();
    ring_read(REG_ID, data);
    if (data != ID_VALUE)
      fail($sformatf("ID reads %08h", data));
    ring_read(REG_CONFIG, data);
    pass_period = int'(data[31:8]);
    fork
      drive_links();
    join_none
    links_on = 1'b1;
  endtask

  task automatic read_passes(output int passes);
    logic [31:0] data;
    ring_read(REG_STATUS, data);
    passes = int'(data[31:16]);
  endtask

  // Starve case: 300 cells of the hot bank held, 40 of them leaked, 260
  // recirculated on one queue at the rate the block takes them
  int leaked [$];

  task automatic hold_hot_cells();
    int held;
    int cell_id;
    held = 0;
    alloc_on = 1'b1;
    while (held < HELD_CELLS) begin
      @(negedge core_clk);
      while (alloc_pool.size() != 0 && held < HELD_CELLS) begin
        cell_id = alloc_pool.pop_front();
        if (bank_of(cell_id) != HOT_BANK) begin
          enq_pool.push_back(cell_id);
          enq_pool_queue.push_back(PARK_QUEUE);
        end else begin
          held++;
          if (leaked.size() < LEAKED_CELLS) begin
            leaked.push_back(cell_id);
          end else begin
            enq_pool.push_back(cell_id);
            enq_pool_queue.push_back(HOT_QUEUE);
          end
        end
      end
      if (held == HELD_CELLS)
        alloc_on = 1'b0;
    end
    alloc_on = 1'b0;
    wait_edges(8);

    // Cells offered after the last one kept are parked with the rest
    while (alloc_pool.size() != 0) begin
      enq_pool.push_back(alloc_pool.pop_front());
      enq_pool_queue.push_back(PARK_QUEUE);
    end
    while (enq_pool.size() != 0 || enq_pick >= 0)
      @(negedge core_clk);
    $display("%0d cells of bank %0d held: %0d leaked and %0d on queue %0d; %0d cells parked on queue %0d, by core edge %0d",
             held, HOT_BANK, leaked.size(), queue_model[HOT_QUEUE].size(), HOT_QUEUE,
             queue_model[PARK_QUEUE].size(), PARK_QUEUE, core_edges);
  endtask

  task automatic recirculate();
    forever begin
      @(negedge core_clk);
      while (returned.size() != 0) begin
        enq_pool.push_back(returned.pop_front());
        enq_pool_queue.push_back(HOT_QUEUE);
      end
    end
  endtask

  task automatic run_starve();
    logic [31:0] data;
    int passes;
    int last_passes;
    int unsigned last_change;
    int unsigned load_start;
    int passes_under_load;
    int reclaimed;
    int bound;
    int enq_start;
    int deq_start;

    bring_up();
    hold_hot_cells();

    // With one bank saturated a pass ends within 2P of its period's start,
    // and the next pass starts at once, so STATUS steps within 2P plus a
    // sweep
    bound = 2 * pass_period + 1000;

    fork
      recirculate();
    join_none
    deq_target = HOT_QUEUE;
    deq_on = 1'b1;
    load_start = core_edges;
    enq_start = taken[0];
    deq_start = taken[1];
    read_passes(last_passes);
    last_change = core_edges;
    passes_under_load = 0;
    reclaimed = 0;
    $display("load on queue %0d from core edge %0d, pass %0d, P = %0d", HOT_QUEUE, load_start, last_passes, pass_period);

    while (reclaimed < LEAKED_CELLS || passes_under_load < 3) begin
      wait_edges(POLL_EDGES);
      read_passes(passes);
      if (passes != last_passes) begin
        ring_read(REG_PASS_BUSY_LAST, data);
        $display("pass %0d at core edge %0d, last busy time %0d, enqueue %0d and dequeue %0d taken under load",
                 passes, core_edges, data[15:0], taken[0] - enq_start, taken[1] - deq_start);
        if (int'(data[15:0]) > 2 * pass_period)
          fail($sformatf("PASS_BUSY_LAST %0d is over 2P", data[15:0]));
        passes_under_load += passes - last_passes;
        last_passes = passes;
        last_change = core_edges;
      end else if (core_edges - last_change > bound) begin
        ring_read(REG_RECLAIM, data);
        fail($sformatf("STATUS pass count stayed at %0d for %0d cycles under load (RECLAIM_COUNT %0d)",
                       passes, core_edges - last_change, data[15:0]));
      end
      ring_read(REG_RECLAIM, data);
      reclaimed = int'(data[15:0]);
    end
    $display("RECLAIM_COUNT %0d after %0d cycles of load and %0d passes", reclaimed, core_edges - load_start, passes_under_load);
    if (reclaimed != LEAKED_CELLS)
      fail($sformatf("RECLAIM_COUNT %0d, expected the %0d leaked cells", reclaimed, LEAKED_CELLS));
    if (taken[0] - enq_start < (core_edges - load_start) / 8 || taken[1] - deq_start < (core_edges - load_start) / 8)
      fail($sformatf("only %0d enqueues and %0d dequeues taken in %0d cycles of load",
                     taken[0] - enq_start, taken[1] - deq_start, core_edges - load_start));

    deq_on = 1'b0;
    wait_edges(20);
    ring_read(REG_FLAGS, data);
    $display("FLAGS %02h", data[7:0]);
    if ((data[7:0] & ~(FLAG_ORPHAN | FLAG_OVERRUN)) != 8'h00 || !data[4])
      fail($sformatf("FLAGS %02h after the starve case, expected orphan and at most pass_overrun", data[7:0]));
  endtask

  // Burst case: the ingress keeps 210 cells of the hot bank on the hot queue,
  // with the cells of the other banks allocated beside them parked, so that
  // the free stacks stay level. It enqueues each kept cell on the hot queue
  // again as soon as it comes back, while the other cells, about 2,000 on 32
  // queues, are freed. The egress's packets on the hot queue make the hot
  // bank carry 27 to 30% of the moved cells, in bursts.
  bit recirculating [int];

  task automatic shuffle_cells();
    int cell_id;
    forever begin
      @(negedge core_clk);
      while (returned.size() != 0) begin
        cell_id = returned.pop_front();
        if (recirculating.exists(cell_id)) begin
          enq_pool.push_front(cell_id);
          enq_pool_queue.push_front(HOT_QUEUE);
        end else begin
          free_pool.push_back(cell_id);
        end
      end
      while (alloc_pool.size() != 0) begin
        cell_id = alloc_pool.pop_front();
        enq_pool.push_back(cell_id);
        if (recirculating.num() < held_target && bank_of(cell_id) != HOT_BANK) begin
          enq_pool_queue.push_back(PARK_QUEUE);
        end else begin
          if (recirculating.num() < held_target) begin
            recirculating[cell_id] = 1'b1;
            enq_pool_queue.push_back(HOT_QUEUE);
          end else begin
            enq_pool_queue.push_back(BURST_QUEUE_FIRST + $urandom_range(BURST_QUEUES - 1));
          end
        end
      end
    end
  endtask

  task automatic run_burst();
    logic [31:0] data;
    int worst [4] = '{default: 0};
    int share_low;
    int share_high;
    int start_asked [4];
    int start_refused [4];
    int start_bank;
    int start_moved;
    int total_bank;
    int total_moved;
    real share;

    bring_up();
    fork
      shuffle_cells();
    join_none
    alloc_cap = 4;
    alloc_on = 1'b1;
    while (recirculating.num() < held_target || taken[0] - queue_model[PARK_QUEUE].size() < BURST_FILL + held_target)
      @(negedge core_clk);
    deq_on = 1'b1;
    wait_edges(WINDOW);
    ring_read(REG_FLAGS, data);
    if (data[7:0] != 8'h00)
      fail($sformatf("FLAGS %02h before the burst windows", data[7:0]));

    total_bank = 0;
    total_moved = 0;
    share_low = 100;
    share_high = 0;
    for (int w = 0; w < BURST_WINDOWS; w++) begin
      start_asked = asked;
      start_refused = refused;
      start_bank = bank_moved[HOT_BANK];
      start_moved = moved;
      wait_edges(WINDOW);
      for (int k = 0; k < 4; k++)
        if (refused[k] - start_refused[k] > worst[k])
          worst[k] = refused[k] - start_refused[k];
      share = real'(bank_moved[HOT_BANK] - start_bank) / real'(moved - start_moved);
      if (int'(share * 100.0) < share_low)
        share_low = int'(share * 100.0);
      if (int'(share * 100.0) > share_high)
        share_high = int'(share * 100.0);
      total_bank += bank_moved[HOT_BANK] - start_bank;
      total_moved += moved - start_moved;
      $display("window %0d: bank %0d share %0.3f, refused enqueue %0d of %0d, free %0d of %0d",
               w, HOT_BANK, share, refused[0] - start_refused[0], asked[0] - start_asked[0],
               refused[3] - start_refused[3], asked[3] - start_asked[3]);
    end
    share = real'(total_bank) / real'(total_moved);
    $display("bank %0d share %0.3f over %0d windows (%0d to %0d%% in one); most refused in a window: enqueue %0d, dequeue %0d, allocate %0d, free %0d",
             HOT_BANK, share, BURST_WINDOWS, share_low, share_high, worst[0], worst[1], worst[2], worst[3]);
    if (!measure_only && (share < 0.27 || share > 0.30))
      fail($sformatf("bank %0d carried %0.3f of the moved cells, outside 27 to 30%%", HOT_BANK, share));
    if (worst[1] != 0 || worst[2] != 0)
      fail("the dequeue or allocate link refused a transfer");
    if (!measure_only && (worst[0] > REFUSED_LIMIT || worst[3] > REFUSED_LIMIT))
      fail($sformatf("a window refused %0d enqueues and %0d frees, over %0d", worst[0], worst[3], REFUSED_LIMIT));

    ring_read(REG_PASS_BUSY_MAX, data);
    $display("PASS_BUSY_MAX %0d", data[15:0]);
    if (int'(data[15:0]) > pass_period)
      fail($sformatf("PASS_BUSY_MAX %0d is over P", data[15:0]));
    ring_read(REG_FLAGS, data);
    if (data[7:0] != 8'h00)
      fail($sformatf("FLAGS %02h after the burst windows", data[7:0]));
  endtask

  initial begin : main
    string name;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", name))
      name = "starve";
    measure_only = $value$plusargs("hot_pct=%d", hot_pct) | $value$plusargs("packet=%d", packet)
                 | $value$plusargs("held=%d", held_target);
    fork
      begin
        #400us;
        fail("watchdog");
      end
    join_none

    case (name)
      "starve": run_starve();
      "burst": run_burst();
      default: fail($sformatf("unknown case %s", name));
    endcase

    $display("%0d core cycles", core_edges);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
