`timescale 1ns/1ps

// Gated registers across a core reset alone, in two runs. The default run sets
// IRQ_MASK, raises the corrected, uncorrectable and reclaim counters, leaves a
// cell on a queue of port 5 and resets the core while allocations and frees
// run, and each of those registers must then read zero. The run with
// +case=sweep_reset resets the core while reclaim is part way through the
// sweep's orphan candidates, and the passes after it must reclaim and flag
// nothing.
module gate_reset_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int INIT_LIMIT = 2600;
  localparam int RING_LIMIT = 4000;
  localparam int RING_RETURN = 7;
  localparam int PORT = 5;
  localparam int ABANDONED = 512;
  localparam int RECLAIM_SEEN = 64;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FLAGS = 8'h04;
  localparam logic [7:0] REG_IRQ_MASK = 8'h05;
  localparam logic [7:0] REG_CORRECTED = 8'h09;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h0A;
  localparam logic [7:0] REG_RECLAIM = 8'h0B;
  localparam logic [7:0] REG_INJECT = 8'h0C;
  localparam logic [7:0] REG_ADMIT = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h484C_0001;
  localparam logic [7:0] MASK_VALUE = 8'hA5;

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

  // Register ring: the bench is the previous and the next node, and keeps one
  // request outstanding
  logic [31:0] ring_received [$];

  always @(posedge ring_clk)
    if (ring_out_valid && ring_out_ready)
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

  task automatic read_field(input logic [7:0] address, input string name, output int value);
    logic [31:0] data;
    ring_read(address, data);
    value = address == REG_IRQ_MASK ? int'(data[7:0]) : (address >= REG_ADMIT ? int'(data[13:0]) : int'(data[15:0]));
    $display("%s reads %0d", name, value);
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
    while (!free_ready && core_rst_n)
      @(posedge core_clk);
    @(negedge core_clk);
    free_valid = 1'b0;
  endtask

  // Error injection on the next old-tail link that an enqueue posts
  task automatic inject_on_tail(input int queue, input bit double_error);
    int head;
    int tail;
    logic [31:0] data;
    allocate(head);
    allocate(tail);
    enqueue(queue, head);
    wait_edges(12);
    ring_write(REG_INJECT, {26'd0, 4'd3, double_error, 1'b1});
    enqueue(queue, tail);
    data = 32'd1;
    for (int i = 0; i < 50 && data[0]; i++)
      ring_read(REG_INJECT, data);
    if (data[0])
      fail("INJECT.arm did not clear after the tail write");
  endtask

  // Allocations and frees that run through the core reset. A cell allocated
  // before the reset is on a free stack again after it, so it is dropped.
  bit churn_on = 1'b0;
  int churn_cells = 0;
  int core_resets = 0;

  always @(negedge core_rst_n)
    core_resets++;

  task automatic churn();
    int cell_id;
    int resets;
    while (churn_on) begin
      allocate(cell_id);
      churn_cells++;
      resets = core_resets;
      wait_edges(3);
      if (core_resets == resets)
        free(cell_id);
    end
  endtask

  // Registers after a core reset
  task automatic check_zero(input logic [7:0] address, input string name);
    int value;
    read_field(address, name, value);
    if (value != 0)
      fail($sformatf("%s reads %0d after a core reset, expected 0", name, value));
  endtask

  // Core reset pulse, off the clock edges
  task automatic pulse_core_reset(output realtime reset_time);
    @(posedge core_clk);
    #0.4;
    core_rst_n = 1'b0;
    reset_time = $realtime;
    repeat (6)
      @(posedge core_clk);
    #0.7;
    core_rst_n = 1'b1;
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

  // Registers with a reset value, loaded before a reset in mid-traffic
  task automatic registers_case();
    logic [31:0] data;
    logic [1:0] status;
    int cell_id;
    int value;
    int unsigned start;
    realtime reset_time;

    // Interrupt mask
    ring_write(REG_IRQ_MASK, 32'(MASK_VALUE));
    read_field(REG_IRQ_MASK, "IRQ_MASK", value);
    if (value != int'(MASK_VALUE))
      fail("IRQ_MASK does not hold its write");

    // A corrected next pointer, read back by the dequeues
    inject_on_tail(100, 1'b0);
    for (int k = 0; k < 2; k++) begin
      dequeue(100, status, cell_id);
      if (status != ST_OK)
        fail($sformatf("dequeue across a single error answered status %0d", status));
      free(cell_id);
    end
    read_field(REG_CORRECTED, "CORRECTED_COUNT", value);
    if (value == 0)
      fail("no corrected word counted");

    // An uncorrectable next pointer breaks its queue, so both cells are later
    // reclaimed as orphans
    inject_on_tail(200, 1'b1);
    dequeue(200, status, cell_id);
    read_field(REG_UNCORRECTABLE, "UNCORRECTABLE_COUNT", value);
    if (value == 0)
      fail("no uncorrectable word counted");

    // One cell on a queue of the port, one cell abandoned
    allocate(cell_id);
    enqueue(8 * PORT, cell_id);
    allocate(cell_id);
    read_field(REG_ADMIT + 8'(PORT), $sformatf("ADMIT[%0d]", PORT), value);
    if (value != 1)
      fail($sformatf("ADMIT[%0d] reads %0d after one enqueue", PORT, value));

    // Reclaim starts after two whole passes
    start = core_edges;
    value = 0;
    while (value == 0) begin
      if (core_edges - start > 5 * pass_period)
        fail("nothing reclaimed within five passes");
      wait_edges(2000);
      ring_read(REG_RECLAIM, data);
      value = int'(data[15:0]);
    end
    $display("RECLAIM_COUNT reads %0d after %0d cycles", value, core_edges - start);

    // Core reset alone, with allocations and frees running
    churn_on = 1'b1;
    fork
      churn();
    join_none
    wait_edges(200);
    pulse_core_reset(reset_time);
    wait_init();
    churn_on = 1'b0;
    $display("core reset at %0t, initialized again at core edge %0d, %0d cells allocated around it",
             reset_time, core_edges, churn_cells);

    check_zero(REG_IRQ_MASK, "IRQ_MASK");
    check_zero(REG_CORRECTED, "CORRECTED_COUNT");
    check_zero(REG_UNCORRECTABLE, "UNCORRECTABLE_COUNT");
    check_zero(REG_RECLAIM, "RECLAIM_COUNT");
    check_zero(REG_ADMIT + 8'(PORT), $sformatf("ADMIT[%0d]", PORT));
  endtask

  // Core reset while reclaim works through the sweep's candidates
  task automatic sweep_reset_case();
    logic [31:0] data;
    int cell_id;
    int reclaimed;
    int unsigned start;
    realtime reset_time;

    // Abandoned cells, which the sweep after the second pass hands to reclaim
    repeat (ABANDONED)
      allocate(cell_id);
    $display("%0d cells abandoned", ABANDONED);

    // The sweep holds a word's candidates until reclaim has taken the last of
    // them, one at a time, so a reset while RECLAIM_COUNT climbs nearly always
    // finds candidates held.
    start = core_edges;
    reclaimed = 0;
    while (reclaimed < RECLAIM_SEEN) begin
      if (core_edges - start > 5 * pass_period)
        fail($sformatf("RECLAIM_COUNT reads %0d after five passes", reclaimed));
      ring_read(REG_RECLAIM, data);
      reclaimed = int'(data[15:0]);
    end
    if (reclaimed > ABANDONED - RECLAIM_SEEN)
      fail($sformatf("RECLAIM_COUNT reads %0d, so reclaim had nearly ended before the reset", reclaimed));
    pulse_core_reset(reset_time);
    wait_init();
    $display("core reset at %0t with RECLAIM_COUNT at %0d of %0d, initialized again at core edge %0d",
             reset_time, reclaimed, ABANDONED, core_edges);

    check_zero(REG_RECLAIM, "RECLAIM_COUNT");
    check_zero(REG_FLAGS, "FLAGS");
    ring_read(REG_STATUS, data);
    if (data[1])
      fail("STATUS.reclaim_armed reads 1 after a core reset");

    // Every cell is free again, so the passes and the sweep after the reset
    // have nothing to reclaim or flag
    start = core_edges;
    data = '0;
    while (data[31:16] < 16'd2) begin
      if (core_edges - start > 3 * pass_period)
        fail("no two passes within three periods after the reset");
      wait_edges(2000);
      ring_read(REG_STATUS, data);
    end
    $display("STATUS reads %08h after %0d cycles", data, core_edges - start);
    check_zero(REG_RECLAIM, "RECLAIM_COUNT");
    check_zero(REG_FLAGS, "FLAGS");
  endtask

  initial begin : main
    string test_case;

    $timeformat(-9, 3, " ns", 0);
    fork
      begin
        #400us;
        fail("watchdog");
      end
    join_none

    if (!$value$plusargs("case=%s", test_case))
      test_case = "registers";
    bring_up();
    case (test_case)
      "registers": registers_case();
      "sweep_reset": sweep_reset_case();
      default: fail($sformatf("unknown case %s", test_case));
    endcase

    $display("%0d core cycles", core_edges);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
