`timescale 1ns/1ps

// A broken queue's walk must not mark a tail that no enqueue will link.
//
// +case=severed_tail: queues 20 and 21 each hold A, B and T with a double
// error in A's next, so every walk ends at A and reclaim takes B and T. T of
// queue 20 is then allocated again and enqueued on queue 300, T of queue 21
// stays on its free stack, and two dequeues break each queue. Two more passes
// must raise nothing beyond uncorrectable and orphan, and queue 300 must
// return its cell.
//
// +case=tail_parity, run with bit 12 of queue 4's enqueue word stuck at 1 in
// the descriptor macro (+bist_fault=g_desc[0].u_ram:1:12:1): every snapshot
// of queue 4 reads tail 4096, a cell deep in free stack 0, with a parity
// error. No command touches queue 4. Two passes must raise uncorrectable
// alone, from the snapshots' finds, and no cross_link from a mark of that
// tail, and the find leaves queue 4 broken.
module severed_tail_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int INIT_LIMIT = 2600;
  localparam int RING_LIMIT = 4000;
  localparam int RING_RETURN = 7;

  localparam int MOVE_QUEUE = 20;
  localparam int STAY_QUEUE = 21;
  localparam int NEW_QUEUE = 300;
  localparam int OFFER_LIMIT = 64;
  localparam int PASSES_AFTER = 2;
  localparam int PARITY_QUEUE = 4;
  localparam int PARITY_PASSES = 2;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FLAGS = 8'h04;
  localparam logic [7:0] REG_RECLAIM_COUNT = 8'h0B;
  localparam logic [7:0] REG_INJECT = 8'h0C;

  localparam logic [31:0] ID_VALUE = 32'h484C_0001;
  localparam logic [7:0] FLAGS_EXPECTED = 8'h50;

  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_EMPTY = 2'd1;
  localparam logic [1:0] ST_ERROR = 2'd2;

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

  task automatic enqueue(input int queue, input int cell_id);
    @(negedge core_clk);
    enq_valid = 1'b1;
    enq_queue = 9'(queue);
    enq_cell = 13'(cell_id);
    enq_eop = 1'b1;
    @(posedge core_clk);
    while (!enq_ready)
      @(posedge core_clk);
    @(negedge core_clk);
    enq_valid = 1'b0;
  endtask

  task automatic dequeue(input int queue, output logic [1:0] status, output int cell_id);
    @(negedge core_clk);
    deq_valid = 1'b1;
    deq_queue = 9'(queue);
    @(posedge core_clk);
    while (!deq_ready)
      @(posedge core_clk);
    @(negedge core_clk);
    deq_valid = 1'b0;
    while (!deq_rsp_valid)
      @(negedge core_clk);
    status = deq_rsp_status;
    cell_id = int'(deq_rsp_cell);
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

  // Queue A, B, T with a double error in A's next, posted with the link to B
  task automatic build_severed_queue(input int queue, output int cells [3]);
    logic [31:0] data;
    foreach (cells[i])
      allocate(cells[i]);
    enqueue(queue, cells[0]);
    wait_edges(12);
    ring_write(REG_INJECT, {26'd0, 4'd5, 1'b1, 1'b1});
    enqueue(queue, cells[1]);
    data = 32'd1;
    for (int i = 0; i < 50 && data[0]; i++)
      ring_read(REG_INJECT, data);
    if (data[0])
      fail($sformatf("INJECT.arm did not clear after the link of queue %0d's head", queue));
    enqueue(queue, cells[2]);
    $display("queue %0d: A %0d, B %0d, T %0d", queue, cells[0], cells[1], cells[2]);
  endtask

  task automatic expect_counts(input string when, input logic [7:0] flags, input int reclaimed);
    logic [31:0] data;
    ring_read(REG_FLAGS, data);
    if (data[7:0] != flags)
      fail($sformatf("FLAGS %02h %s, expected %02h", data[7:0], when, flags));
    ring_read(REG_RECLAIM_COUNT, data);
    if (int'(data[15:0]) != reclaimed)
      fail($sformatf("RECLAIM_COUNT %0d %s, expected %0d", data[15:0], when, reclaimed));
  endtask

  task automatic severed_tail_case();
    int move_cells [3];
    int stay_cells [3];
    int offered [$];
    int cell_id;
    int pass;
    logic [1:0] status;
    logic [31:0] data;
    int unsigned start;
    bit found;

    build_severed_queue(MOVE_QUEUE, move_cells);
    build_severed_queue(STAY_QUEUE, stay_cells);

    // Reclaim takes B and T of both queues once two passes have left them
    // unmarked and their stamps are old
    start = core_edges;
    data = '0;
    while (int'(data[15:0]) < 4) begin
      if (core_edges - start > 5 * pass_period)
        fail($sformatf("RECLAIM_COUNT %0d after five periods, expected 4", data[15:0]));
      wait_edges(500);
      ring_read(REG_RECLAIM_COUNT, data);
    end
    read_pass(pass);
    $display("B and T of both queues reclaimed in pass %0d at core edge %0d", pass, core_edges);
    wait_edges(2000);
    expect_counts("after reclaim", FLAGS_EXPECTED, 4);

    // T of queue 20 to queue 300; every other cell offered goes back
    found = 1'b0;
    for (int i = 0; i < OFFER_LIMIT && !found; i++) begin
      allocate(cell_id);
      if (cell_id == move_cells[2])
        found = 1'b1;
      else
        offered.push_back(cell_id);
    end
    if (!found)
      fail($sformatf("cell %0d not offered again within %0d allocations", move_cells[2], OFFER_LIMIT));
    enqueue(NEW_QUEUE, move_cells[2]);
    foreach (offered[i])
      free(offered[i]);
    $display("cell %0d on queue %0d after %0d other offers", move_cells[2], NEW_QUEUE, offered.size());

    // Both queues broken by their dequeues
    for (int i = 0; i < 2; i++) begin
      dequeue(MOVE_QUEUE, status, cell_id);
      if (status != ST_ERROR)
        fail($sformatf("dequeue %0d of queue %0d answered status %0d", i + 1, MOVE_QUEUE, status));
      dequeue(STAY_QUEUE, status, cell_id);
      if (status != ST_ERROR)
        fail($sformatf("dequeue %0d of queue %0d answered status %0d", i + 1, STAY_QUEUE, status));
    end
    read_pass(pass);
    $display("queues %0d and %0d broken in pass %0d", MOVE_QUEUE, STAY_QUEUE, pass);

    // The tail's new list is walked in two whole passes after the dequeues
    wait_pass(pass + PASSES_AFTER + 1, PASSES_AFTER + 2);
    expect_counts($sformatf("%0d passes after the dequeues", PASSES_AFTER), FLAGS_EXPECTED, 4);

    dequeue(NEW_QUEUE, status, cell_id);
    if (status != ST_OK || cell_id != move_cells[2])
      fail($sformatf("queue %0d answered status %0d cell %0d, expected cell %0d",
                     NEW_QUEUE, status, cell_id, move_cells[2]));
    dequeue(NEW_QUEUE, status, cell_id);
    if (status != ST_EMPTY)
      fail($sformatf("queue %0d answered status %0d after its cell", NEW_QUEUE, status));
    $display("FLAGS %02h and RECLAIM_COUNT 4 after pass %0d", FLAGS_EXPECTED, pass + PASSES_AFTER);
  endtask

  // Queue 4's enqueue word reads with a parity error from initialization on
  task automatic tail_parity_case();
    logic [1:0] status;
    logic [31:0] data;
    int cell_id;
    int pass;

    wait_pass(PARITY_PASSES + 1, PARITY_PASSES + 2);
    ring_read(REG_FLAGS, data);
    read_pass(pass);
    if (data[7:0] != 8'h40)
      fail($sformatf("FLAGS %02h in pass %0d with a parity error in queue %0d's enqueue word, expected 40",
                     data[7:0], pass, PARITY_QUEUE));
    dequeue(PARITY_QUEUE, status, cell_id);
    if (status != ST_ERROR)
      fail($sformatf("queue %0d answered status %0d, expected ERROR", PARITY_QUEUE, status));
    $display("FLAGS 40 in pass %0d, queue %0d broken", pass, PARITY_QUEUE);
  endtask

  initial begin : main
    string name;
    $timeformat(-9, 3, " ns", 0);
    fork
      begin
        #400us;
        fail("watchdog");
      end
    join_none

    if (!$value$plusargs("case=%s", name))
      name = "severed_tail";
    bring_up();
    case (name)
      "severed_tail": severed_tail_case();
      "tail_parity": tail_parity_case();
      default: fail($sformatf("no case %s", name));
    endcase

    $display("%0d core cycles", core_edges);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
