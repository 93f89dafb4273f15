`timescale 1ns/1ps

// Walker 2's sever of a queue must leave the other queues of its select row
// alone. In pass 1 the bench gives each queue of row 152 to 159 but 157 a
// double error in its head's next, puts two cells on 157, and shapes the free
// stacks and queue 0 so that in pass 2 walkers 0, 1 and 3 stay busy while
// walker 2 walks queues 1 to 159 on its own. After those walks a third cell is
// enqueued to 157, and the queue must return all three cells.
module sever_neighbor_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int INIT_LIMIT = 2600;
  localparam int RING_LIMIT = 4000;
  localparam int RING_RETURN = 7;

  localparam int ROW_FIRST = 152;
  localparam int CLEAN_QUEUE = 157;
  localparam int LONG_QUEUE = 0;
  localparam int STEER_CELLS = 4096;
  localparam int SETTLE_EDGES = 1000;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FLAGS = 8'h04;
  localparam logic [7:0] REG_INJECT = 8'h0C;

  localparam logic [31:0] ID_VALUE = 32'h484C_0001;
  localparam int FLAG_UNCORRECTABLE = 6;

  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_EMPTY = 2'd1;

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

  // Command links. Allocations and enqueues stream at one transfer every two
  // cycles, and the cells taken go to the queue named by the caller.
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

  int offered [$];

  task automatic allocate_cells(input int count);
    @(negedge core_clk);
    alloc_ready = 1'b1;
    while (count > 0) begin
      @(posedge core_clk);
      if (alloc_valid) begin
        offered.push_back(int'(alloc_cell));
        count--;
      end
    end
    @(negedge core_clk);
    alloc_ready = 1'b0;
  endtask

  task automatic allocate(output int cell_id);
    allocate_cells(1);
    cell_id = offered.pop_back();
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

  // Double error in the next of a queue's head, posted with the link to its
  // second cell
  task automatic build_bad_queue(input int queue);
    int head;
    int tail;
    logic [31:0] data;
    allocate(head);
    allocate(tail);
    enqueue(queue, head);
    wait_edges(12);
    ring_write(REG_INJECT, {26'd0, 4'd3, 1'b1, 1'b1});
    enqueue(queue, tail);
    data = 32'd1;
    for (int i = 0; i < 50 && data[0]; i++)
      ring_read(REG_INJECT, data);
    if (data[0])
      fail($sformatf("INJECT.arm did not clear after the tail write of queue %0d", queue));
  endtask

  // Free stacks and queue 0 for pass 2
  int long_cells [$];
  int held_cells [$];
  bit allocating = 1'b0;
  bit sorting = 1'b0;

  task automatic sort_offers();
    int cell_id;
    int bank;
    while (allocating || offered.size() != 0) begin
      @(negedge core_clk);
      while (offered.size() != 0) begin
        cell_id = offered.pop_front();
        bank = cell_id % 4;
        if (bank == 1 || bank == 2)
          held_cells.push_back(cell_id);
        else
          long_cells.push_back(cell_id);
      end
    end
    sorting = 1'b0;
  endtask

  task automatic enqueue_long();
    while (sorting || long_cells.size() != 0) begin
      @(negedge core_clk);
      if (long_cells.size() == 0) begin
        enq_valid = 1'b0;
        continue;
      end
      enq_valid = 1'b1;
      enq_queue = 9'(LONG_QUEUE);
      enq_cell = 13'(long_cells[0]);
      enq_eop = 1'b1;
      @(posedge core_clk);
      if (enq_ready)
        void'(long_cells.pop_front());
    end
    @(negedge core_clk);
    enq_valid = 1'b0;
  endtask

  task automatic free_held();
    while (held_cells.size() != 0) begin
      @(negedge core_clk);
      free_valid = 1'b1;
      free_cell = 13'(held_cells[0]);
      @(posedge core_clk);
      if (free_ready)
        void'(held_cells.pop_front());
    end
    @(negedge core_clk);
    free_valid = 1'b0;
  endtask

  // Walkers 0 to 2 take free stacks 1 to 3 at the start of a pass, and walker
  // 3 takes queue 0. Every cell is allocated from the fullest stack, so the
  // bench takes 4,096 cells, which leaves about 1,024 on each stack, puts
  // those of banks 0 and 3 on queue 0 and frees those of banks 1 and 2 only
  // after the last allocation. Stacks 1 and 2 then hold 2,048 cells, stack 3
  // about 1,024 and queue 0 about 2,048, so walker 2 is the only idle walker
  // from the end of stack 3 until long after queue 159. The ports do not show
  // which walker took a queue, so a change of the scheduler or of the pop
  // choice needs this steering checked again.
  task automatic steer_walkers();
    int freed;
    allocating = 1'b1;
    sorting = 1'b1;
    fork
      begin
        allocate_cells(STEER_CELLS);
        allocating = 1'b0;
      end
      sort_offers();
      enqueue_long();
    join
    freed = held_cells.size();
    free_held();
    $display("%0d cells on queue %0d and %0d freed to stacks 1 and 2 by core edge %0d",
             STEER_CELLS - freed, LONG_QUEUE, freed, core_edges);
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

  task automatic wait_pass(input int pass);
    logic [31:0] data;
    int unsigned start;
    start = core_edges;
    ring_read(REG_STATUS, data);
    while (int'(data[31:16]) < pass) begin
      if (core_edges - start > 2 * pass_period)
        fail($sformatf("pass %0d did not start within two periods", pass));
      wait_edges(500);
      ring_read(REG_STATUS, data);
    end
  endtask

  task automatic sever_case();
    int clean_cells [3];
    int cell_id;
    logic [1:0] status;
    logic [31:0] data;
    int unsigned start;

    // The row of queue 157, and two cells on 157 itself
    for (int queue = ROW_FIRST; queue < ROW_FIRST + 8; queue++)
      if (queue != CLEAN_QUEUE)
        build_bad_queue(queue);
    foreach (clean_cells[i])
      allocate(clean_cells[i]);
    enqueue(CLEAN_QUEUE, clean_cells[0]);
    enqueue(CLEAN_QUEUE, clean_cells[1]);
    $display("queue %0d holds %0d and %0d, cell %0d follows after the walks",
             CLEAN_QUEUE, clean_cells[0], clean_cells[1], clean_cells[2]);

    steer_walkers();

    // Uncorrectable flags of pass 2
    wait_pass(2);
    ring_write(REG_FLAGS, 32'hFF);
    start = core_edges;
    data = '0;
    while (!data[FLAG_UNCORRECTABLE]) begin
      if (core_edges - start > pass_period)
        fail("no uncorrectable flag in pass 2");
      wait_edges(200);
      ring_read(REG_FLAGS, data);
    end
    $display("uncorrectable flag of pass 2 seen at core edge %0d", core_edges);

    // The first flag is that of queue 152, and the rest of the row follows
    // within about a hundred cycles
    wait_edges(SETTLE_EDGES);

    // Queue 157 links its third cell and returns all three
    enqueue(CLEAN_QUEUE, clean_cells[2]);
    foreach (clean_cells[i]) begin
      dequeue(CLEAN_QUEUE, status, cell_id);
      if (status != ST_OK || cell_id != clean_cells[i])
        fail($sformatf("dequeue %0d of queue %0d answered status %0d cell %0d, expected cell %0d",
                       i + 1, CLEAN_QUEUE, status, cell_id, clean_cells[i]));
    end
    dequeue(CLEAN_QUEUE, status, cell_id);
    if (status != ST_EMPTY)
      fail($sformatf("queue %0d answered status %0d after its three cells", CLEAN_QUEUE, status));
    $display("queue %0d returned its three cells", CLEAN_QUEUE);
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    fork
      begin
        #100us;
        fail("watchdog");
      end
    join_none

    bring_up();
    sever_case();

    $display("%0d core cycles", core_edges);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
