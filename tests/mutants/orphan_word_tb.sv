`timescale 1ns/1ps

// A word of the pass bitmaps whose 64 cells are all orphans must come back
// whole. With reclaim off, the bench takes allocations until it holds every
// cell of one bitmap word, frees the other cells it took, and keeps the 64
// without enqueueing or freeing them. Once two whole passes have run with
// the word off every list, the word is unmarked in both bitmaps in every
// cell, and reclaim is turned on. Reclaim must then return all 64 within a
// few periods, each once, with only the orphan flag raised. A sweep that
// takes the candidates of a word only while some of its cells are marked
// never returns them.
module orphan_word_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int INIT_LIMIT = 2600;
  localparam int RING_LIMIT = 4000;
  localparam int RING_RETURN = 7;

  localparam int CELLS = 8192;
  localparam int WORD_CELLS = 64;
  localparam int TAKE_LIMIT = 1024;
  localparam int POLL_EDGES = 2000;
  localparam int OFFER_GAP = 400;
  localparam int RETURN_PERIODS = 4;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_CTRL = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FLAGS = 8'h04;
  localparam logic [7:0] REG_FLAG_LOG = 8'h06;
  localparam logic [7:0] REG_RECLAIM_COUNT = 8'h0B;

  localparam logic [31:0] ID_VALUE = 32'h484C_0001;
  localparam logic [7:0] FLAGS_ORPHAN = 8'h10;
  localparam int FLAG_ORPHAN = 4;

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

  // Allocations with alloc_ready held high, one offer an edge at most
  bit held [CELLS];

  task automatic take_offer(output bit taken, output int cell_id);
    @(negedge core_clk);
    alloc_ready = 1'b1;
    @(posedge core_clk);
    taken = alloc_valid;
    cell_id = int'(alloc_cell);
    if (taken) begin
      if (held[cell_id])
        fail($sformatf("cell %0d offered while the bench holds it", cell_id));
      held[cell_id] = 1'b1;
    end
  endtask

  task automatic give_back(input int cell_id);
    free(cell_id);
    held[cell_id] = 1'b0;
  endtask

  task automatic orphan_word_case();
    int word_count [CELLS / WORD_CELLS];
    int taken_cells [$];
    int word;
    int cell_id;
    int pass;
    int reclaimed;
    int offers;
    int returned;
    int in_hand;
    int unsigned start;
    int unsigned idle_edges;
    bit taken;
    logic [7:0] flags;
    logic [31:0] data;

    // With reclaim off, take cells until one bitmap word is held whole
    ring_write(REG_CTRL, 32'h0);
    word = -1;
    foreach (word_count[w])
      word_count[w] = 0;
    while (word < 0) begin
      if (taken_cells.size() >= TAKE_LIMIT)
        fail($sformatf("no bitmap word held whole after %0d allocations", TAKE_LIMIT));
      take_offer(taken, cell_id);
      if (taken) begin
        taken_cells.push_back(cell_id);
        if (++word_count[cell_id / WORD_CELLS] == WORD_CELLS)
          word = cell_id / WORD_CELLS;
      end
    end
    @(negedge core_clk);
    alloc_ready = 1'b0;
    foreach (taken_cells[i])
      if (taken_cells[i] / WORD_CELLS != word)
        give_back(taken_cells[i]);
    read_pass(pass);
    $display("cells %0d to %0d held as orphans from pass %0d, after %0d allocations",
             word * WORD_CELLS, word * WORD_CELLS + WORD_CELLS - 1, pass, taken_cells.size());

    // Two whole passes with the word off every list, then reclaim on
    wait_pass(pass + 2, 3);
    read_counts(flags, reclaimed);
    if (flags != '0 || reclaimed != 0)
      fail($sformatf("FLAGS %02h and RECLAIM_COUNT %0d with reclaim off", flags, reclaimed));
    ring_write(REG_CTRL, 32'h1);
    read_pass(pass);
    $display("reclaim on in pass %0d at core edge %0d", pass, core_edges);

    // Reclaim returns the whole word, with only the orphan flag raised
    start = core_edges;
    reclaimed = 0;
    while (reclaimed < WORD_CELLS) begin
      if (core_edges - start > RETURN_PERIODS * pass_period)
        fail($sformatf("RECLAIM_COUNT %0d within %0d periods, expected %0d", reclaimed, RETURN_PERIODS, WORD_CELLS));
      wait_edges(POLL_EDGES);
      read_counts(flags, reclaimed);
      if ((flags & ~FLAGS_ORPHAN) != '0)
        fail($sformatf("FLAGS %02h while the orphans come back", flags));
    end
    wait_edges(pass_period / 2);
    read_counts(flags, reclaimed);
    read_pass(pass);
    if (reclaimed != WORD_CELLS)
      fail($sformatf("RECLAIM_COUNT %0d, expected %0d", reclaimed, WORD_CELLS));
    if (flags != FLAGS_ORPHAN)
      fail($sformatf("FLAGS %02h after the reclaim, expected %02h", flags, FLAGS_ORPHAN));
    ring_read(REG_FLAG_LOG, data);
    if (!data[31] || data[24:22] != 3'(FLAG_ORPHAN) || data[25] || data[21:13] != '0
        || int'(data[12:0]) / WORD_CELLS != word)
      fail($sformatf("FLAG_LOG %08h does not name a cell of word %0d as orphan", data, word));
    $display("FLAGS %02h, RECLAIM_COUNT %0d and FLAG_LOG %08h in pass %0d at core edge %0d",
             flags, reclaimed, data, pass, core_edges);

    // The block owns the word again: every cell is offered once
    for (int c = word * WORD_CELLS; c < word * WORD_CELLS + WORD_CELLS; c++)
      held[c] = 1'b0;
    offers = 0;
    idle_edges = 0;
    while (idle_edges < OFFER_GAP) begin
      take_offer(taken, cell_id);
      if (taken) begin
        offers++;
        idle_edges = 0;
      end else begin
        idle_edges++;
      end
    end
    @(negedge core_clk);
    alloc_ready = 1'b0;
    in_hand = 0;
    returned = 0;
    foreach (held[c])
      in_hand += int'(held[c]);
    for (int c = word * WORD_CELLS; c < word * WORD_CELLS + WORD_CELLS; c++)
      returned += int'(held[c]);
    if (in_hand != CELLS || returned != WORD_CELLS)
      fail($sformatf("%0d cells offered after the reclaim, %0d of %0d held, %0d of the word's %0d",
                     offers, in_hand, CELLS, returned, WORD_CELLS));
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
    orphan_word_case();

    $display("%0d core cycles", core_edges);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
