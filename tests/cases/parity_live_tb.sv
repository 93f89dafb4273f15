`timescale 1ns/1ps

// A queue whose enqueue word reads with a parity error and that no enqueue
// touches afterwards. Dequeues do not read that word, yet its snapshot
// reports it broken and its walk is skipped, so reclaim takes its cells. The
// snapshot's find must break the queue, so that no dequeue serves them.
// Case deq_total: a queue whose dequeue word reads its dequeue count with a
// parity error, which the next dequeue of the queue must answer with ERROR.
module parity_live_tb;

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
  localparam logic [7:0] REG_FLAG_LOG = 8'h06;
  localparam logic [7:0] REG_RECLAIM_COUNT = 8'h0B;
  localparam logic [7:0] REG_INJECT = 8'h0C;

  localparam logic [31:0] ID_VALUE = 32'h484C_0001;
  localparam logic [7:0] FLAGS_EXPECTED = 8'h50;
  localparam int FLAG_UNCORRECTABLE = 6;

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

  // A seen fault is logged and the run goes on, so that every outcome shows
  task automatic seen(input string message);
    $display("FAULT at core edge %0d: %s", core_edges, message);
    failed = 1'b1;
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


  // Queue 4's enqueue word has bit 2 (tail bit 2) stuck at 0 in the macro
  // model (+bist_fault=g_desc[0].u_ram:1:2:0). A tail with bit 2 set then
  // reads back with a parity error, while the dequeue word stays good.
  localparam int FAULT_QUEUE = 4;
  localparam int OFFERS = 64;
  localparam int WAIT_PASS = 5;

  task automatic take_cell(input bit bit2, input int keep [$], output int cell_id);
    int spare [$];
    cell_id = -1;
    for (int i = 0; i < OFFERS && cell_id < 0; i++) begin
      int c;
      allocate(c);
      if (((c >> 2) & 1) == int'(bit2))
        cell_id = c;
      else
        spare.push_back(c);
    end
    foreach (spare[i])
      free(spare[i]);
    if (cell_id < 0)
      fail("no suitable cell offered");
  endtask

  task automatic parity_live_case(input bit two_cells);
    int keep [$];
    int head_cell;
    int tail_cell;
    int cell_id;
    int pass;
    int offered [$];
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] flags_seen;
    logic [31:0] log_seen;
    int reclaimed;

    head_cell = -1;
    if (two_cells) begin
      take_cell(1'b0, keep, head_cell);
      enqueue(FAULT_QUEUE, head_cell);
      wait_edges(10);
    end
    take_cell(1'b1, keep, tail_cell);
    enqueue(FAULT_QUEUE, tail_cell);
    read_pass(pass);
    $display("queue %0d holds %s%0d (tail, bit 2 set) from pass %0d; no further command to it",
             FAULT_QUEUE, two_cells ? $sformatf("%0d then ", head_cell) : "", tail_cell, pass);

    // The snapshot's find breaks the queue and raises uncorrectable, which
    // is the first flag since reset. Reclaim then returns the queue's cells.
    wait_pass(WAIT_PASS, WAIT_PASS + 2);
    ring_read(REG_FLAGS, flags_seen);
    ring_read(REG_FLAG_LOG, log_seen);
    ring_read(REG_RECLAIM_COUNT, data);
    reclaimed = int'(data[15:0]);
    read_pass(pass);
    $display("pass %0d: FLAGS %02h, FLAG_LOG %08h, RECLAIM_COUNT %0d", pass, flags_seen[7:0], log_seen, reclaimed);
    if (flags_seen[7:0] != FLAGS_EXPECTED)
      seen($sformatf("FLAGS %02h in pass %0d; expected %02h (uncorrectable from the snapshot's find, orphan from the reclaim)",
                     flags_seen[7:0], pass, FLAGS_EXPECTED));
    if (!log_seen[31] || int'(log_seen[24:22]) != FLAG_UNCORRECTABLE || int'(log_seen[21:13]) != FAULT_QUEUE
        || log_seen[25] || log_seen[12:0] != 13'd0)
      seen($sformatf("FLAG_LOG %08h; expected uncorrectable on queue %0d with cell 0", log_seen, FAULT_QUEUE));

    // A cell of the queue is now offered by allocation, so the queue must
    // never serve it again
    for (int i = 0; i < OFFERS; i++) begin
      allocate(cell_id);
      offered.push_back(cell_id);
      if (cell_id == tail_cell || cell_id == head_cell)
        $display("allocation offered cell %0d of queue %0d", cell_id, FAULT_QUEUE);
    end

    dequeue(FAULT_QUEUE, status, cell_id);
    $display("dequeue of queue %0d: status %0d cell %0d", FAULT_QUEUE, status, cell_id);
    if (status != ST_ERROR || cell_id != 0)
      seen($sformatf("dequeue of queue %0d answered status %0d cell %0d; expected ERROR with cell 0 from a broken queue",
                     FAULT_QUEUE, status, cell_id));
    if (status == ST_OK) begin
      foreach (offered[i])
        if (offered[i] == cell_id)
          seen($sformatf("dequeue of queue %0d returned cell %0d with OK, and the same cell was offered by allocation", FAULT_QUEUE, cell_id));
    end
    foreach (offered[i])
      free(offered[i]);
  endtask

  // Queue 4's dequeue word has bit 14 (dequeue count bit 0) stuck at 0 in
  // the macro model (+bist_fault=g_desc[2].u_ram:1:14:0). Its first dequeue
  // reads a count of 0 and answers OK; it writes a count of 1, which then
  // reads back as 0 against the word's parity bit. The second dequeue, taken
  // apart from the first so that it reads the macro and not the first one's
  // result, must answer ERROR (interface, Dequeue: a descriptor word with a
  // parity error breaks the queue), before any snapshot reads the word.
  localparam int DEQ_GAP = 10;

  task automatic deq_total_case();
    int cells [3];
    int cell_id;
    logic [1:0] status;
    logic [31:0] flags_seen;
    foreach (cells[i]) begin
      allocate(cells[i]);
      enqueue(FAULT_QUEUE, cells[i]);
    end
    wait_edges(DEQ_GAP);
    dequeue(FAULT_QUEUE, status, cell_id);
    $display("first dequeue of queue %0d: status %0d cell %0d", FAULT_QUEUE, status, cell_id);
    if (status != ST_OK || cell_id != cells[0])
      seen($sformatf("first dequeue of queue %0d answered status %0d cell %0d; expected OK with cell %0d",
                     FAULT_QUEUE, status, cell_id, cells[0]));
    wait_edges(DEQ_GAP);
    dequeue(FAULT_QUEUE, status, cell_id);
    $display("second dequeue of queue %0d: status %0d cell %0d", FAULT_QUEUE, status, cell_id);
    if (status != ST_ERROR || cell_id != 0)
      seen($sformatf("second dequeue of queue %0d answered status %0d cell %0d; expected ERROR with cell 0, the count read with a parity error",
                     FAULT_QUEUE, status, cell_id));
    ring_read(REG_FLAGS, flags_seen);
    $display("FLAGS %02h", flags_seen[7:0]);
    if (!flags_seen[FLAG_UNCORRECTABLE])
      seen($sformatf("FLAGS %02h; expected uncorrectable from the dequeue's parity error", flags_seen[7:0]));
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
      name = "single";
    bring_up();
    case (name)
      "single": parity_live_case(1'b0);
      "pair": parity_live_case(1'b1);
      "deq_total": deq_total_case();
      default: fail($sformatf("no case %s", name));
    endcase

    $display("%0d core cycles", core_edges);
    if (!failed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
