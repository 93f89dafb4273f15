`timescale 1ns/1ps

// A free stack whose walk stops at an uncorrectable word still holds the
// cells below it, so reclaim must leave them alone. The bench frees one cell
// X with a double error in its push, so X is the top of its stack and every
// walk of the stack ends there, and then allocates nothing for three and a
// half periods. Only the uncorrectable flag may rise meanwhile. Allocations
// then pop X, which cuts the stack, and the cells below X must come back
// through reclaim, each offered once.
module stack_cut_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int INIT_LIMIT = 2600;
  localparam int RING_LIMIT = 4000;
  localparam int RING_RETURN = 7;

  localparam int CELLS = 8192;
  localparam int BANKS = 4;
  localparam int ROWS = 2048;
  localparam int IDLE_HALF_PERIODS = 7;
  localparam int POLL_EDGES = 2000;
  localparam int OFFER_LIMIT = 64;
  localparam int OFFER_GAP = 400;
  localparam int RETURN_PERIODS = 4;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FLAGS = 8'h04;
  localparam logic [7:0] REG_RECLAIM_COUNT = 8'h0B;
  localparam logic [7:0] REG_INJECT = 8'h0C;

  localparam logic [31:0] ID_VALUE = 32'h484C_0001;
  localparam logic [7:0] FLAGS_HELD = 8'h40;
  localparam logic [7:0] FLAGS_CUT = 8'h50;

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

  // Register ring: the bench is the previous and the next node, and keeps one
  // request outstanding. Flits are taken only once the bench has released the
  // ring reset, because the node's random initial state can show a valid
  // flit before its first reset edge.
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

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] header;
    ring_send({4'd0, 2'd1, 4'(RING_RETURN), 14'd0, address});
    ring_send(data);
    ring_take(1);
    header = ring_received.pop_front();
    if (header[31:28] != RING_RETURN || header[27:26] != 2'd3 || header[7:0] != address)
      fail($sformatf("write acknowledge header %08h for address %02h", header, address));
  endtask

  // Command links, one transfer at a time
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

  task automatic allocate(output int cell_id);
    @(negedge core_clk);
    alloc_ready = 1'b1;
    @(posedge core_clk);
    while (!alloc_valid)
      @(posedge core_clk);
    cell_id = int'(alloc_cell);
    @(negedge core_clk);
    alloc_ready = 1'b0;
  endtask

  task automatic free(input int cell_id);
    @(negedge core_clk);
    free_valid = 1'b1;
    free_cell = 13'(cell_id);
    @(posedge core_clk);
    while (!free_ready)
      @(posedge core_clk);
    @(negedge core_clk);
    free_valid = 1'b0;
  endtask

  // Bring-up
  int pass_period;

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
  endtask

  task automatic read_pass(output int pass);
    logic [31:0] data;
    ring_read(REG_STATUS, data);
    pass = int'(data[31:16]);
  endtask

  task automatic wait_pass(input int pass, input int periods);
    int now;
    int unsigned start;
    start = core_edges;
    read_pass(now);
    while (now < pass) begin
      if (core_edges - start > periods * pass_period)
        fail($sformatf("pass %0d did not start within %0d periods", pass, periods));
      wait_edges(500);
      read_pass(now);
    end
  endtask

  task automatic read_counts(output logic [7:0] flags, output int reclaimed);
    logic [31:0] data;
    ring_read(REG_FLAGS, data);
    flags = data[7:0];
    ring_read(REG_RECLAIM_COUNT, data);
    reclaimed = int'(data[15:0]);
  endtask

  // Allocations: every cell offered is checked against those the bench holds
  bit held [CELLS];

  task automatic take(output int cell_id);
    allocate(cell_id);
    if (held[cell_id])
      fail($sformatf("cell %0d offered while the bench holds it", cell_id));
    held[cell_id] = 1'b1;
  endtask

  task automatic give_back(input int cell_id);
    free(cell_id);
    held[cell_id] = 1'b0;
  endtask

  task automatic stack_cut_case();
    int top_cell;
    int cell_id;
    int pass;
    int reclaimed;
    int below;
    int offers;
    int in_hand;
    int offered [$];
    int unsigned start;
    int unsigned idle_edges;
    logic [7:0] flags;
    logic [31:0] data;
    bit found;

    // X on top of its stack with a double error in its link word
    take(top_cell);
    wait_edges(12);
    ring_write(REG_INJECT, {25'd0, 1'b1, 4'd7, 1'b1, 1'b1});
    give_back(top_cell);
    data = 32'd1;
    for (int i = 0; i < 50 && data[0]; i++)
      ring_read(REG_INJECT, data);
    if (data[0])
      fail("INJECT.arm did not clear after the free");
    read_pass(pass);
    $display("cell %0d freed to stack %0d with a double error in pass %0d", top_cell, top_cell % BANKS, pass);

    // No allocation: only the walks' uncorrectable flag may rise
    start = core_edges;
    while (core_edges - start < IDLE_HALF_PERIODS * pass_period / 2) begin
      wait_edges(POLL_EDGES);
      read_counts(flags, reclaimed);
      if (reclaimed != 0)
        fail($sformatf("RECLAIM_COUNT %0d while stack %0d holds its cells", reclaimed, top_cell % BANKS));
      if ((flags & ~FLAGS_HELD) != '0)
        fail($sformatf("FLAGS %02h while stack %0d holds its cells", flags, top_cell % BANKS));
    end
    read_pass(pass);
    if (flags != FLAGS_HELD)
      fail($sformatf("FLAGS %02h in pass %0d, expected %02h", flags, pass, FLAGS_HELD));
    $display("FLAGS %02h and RECLAIM_COUNT 0 in pass %0d at core edge %0d", flags, pass, core_edges);

    // Allocations pop X and cut its stack. The cells of X's bank offered
    // ahead of it were popped before it, and the rest are below it.
    found = 1'b0;
    below = ROWS - 1;
    for (int i = 0; i < OFFER_LIMIT && !found; i++) begin
      take(cell_id);
      offered.push_back(cell_id);
      if (cell_id == top_cell)
        found = 1'b1;
      else if (cell_id % BANKS == top_cell % BANKS)
        below--;
    end
    if (!found)
      fail($sformatf("cell %0d not offered within %0d allocations", top_cell, OFFER_LIMIT));
    foreach (offered[i])
      give_back(offered[i]);
    read_pass(pass);
    $display("cell %0d offered in pass %0d after %0d others, %0d cells below it", top_cell, pass, offered.size() - 1, below);

    // Reclaim returns the cells below X. Their stamps are those of the
    // initialization, so a sweep that refuses that stamp modulo four leaves
    // them for the next.
    start = core_edges;
    reclaimed = 0;
    while (reclaimed < below) begin
      if (core_edges - start > RETURN_PERIODS * pass_period)
        fail($sformatf("RECLAIM_COUNT %0d within %0d periods of the cut, expected %0d", reclaimed, RETURN_PERIODS, below));
      wait_edges(POLL_EDGES);
      read_counts(flags, reclaimed);
    end
    wait_edges(pass_period / 2);
    read_counts(flags, reclaimed);
    read_pass(pass);
    if (flags != FLAGS_CUT)
      fail($sformatf("FLAGS %02h after the cut, expected %02h", flags, FLAGS_CUT));
    if (reclaimed != below)
      fail($sformatf("RECLAIM_COUNT %0d after the cut, expected %0d", reclaimed, below));
    $display("FLAGS %02h and RECLAIM_COUNT %0d in pass %0d", flags, reclaimed, pass);

    // Every cell offered once
    offers = 0;
    idle_edges = 0;
    while (idle_edges < OFFER_GAP) begin
      @(negedge core_clk);
      alloc_ready = 1'b1;
      @(posedge core_clk);
      if (alloc_valid) begin
        cell_id = int'(alloc_cell);
        if (held[cell_id])
          fail($sformatf("cell %0d offered twice", cell_id));
        held[cell_id] = 1'b1;
        offers++;
        idle_edges = 0;
      end else begin
        idle_edges++;
      end
    end
    @(negedge core_clk);
    alloc_ready = 1'b0;
    in_hand = 0;
    foreach (held[c])
      in_hand += int'(held[c]);
    if (in_hand != CELLS)
      fail($sformatf("%0d cells offered after the reclaim, %0d of %0d held", offers, in_hand, CELLS));
    $display("%0d cells offered after the reclaim, every cell once", offers);
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    fork
      begin
        #400us;
        fail("watchdog");
      end
    join_none

    bring_up();
    stack_cut_case();

    $display("%0d core cycles", core_edges);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
