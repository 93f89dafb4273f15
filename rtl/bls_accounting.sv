// Admission counters and rebuilt totals of the 64 ports
module bls_accounting
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_done,
  input  logic pass_end,
  input  logic enq_ev_valid,
  input  logic [QUEUE_W-1:0] enq_ev_queue,
  input  logic enq_ev_followed,
  input  logic deq_ev_valid,
  input  logic [QUEUE_W-1:0] deq_ev_queue,
  input  logic deq_ev_followed,
  input  logic snap_valid,
  input  logic [QUEUE_W-1:0] snap_queue,
  input  logic [COUNT_W-1:0] snap_count,
  output logic flag_valid,
  output logic [PORT_W-1:0] flag_port,
  input  logic [PORT_W-1:0] rd_port,
  output logic [COUNT_W-1:0] rd_value
);

  // Each port keeps its admission counter and the counter minus its rebuilt
  // total, so the check at the end of a pass is a test for zero. The ports sit
  // in flops and share two update lanes, each with a read and a write stage:
  // lane A takes enqueue events, lane B dequeue events, snapshot responses and
  // a background scan. At pass_end every port turns stale, and the first update
  // or scan step on a stale port compares its old difference and restarts it
  // from the counter, so the flag comes when the scan has visited all ports.

  logic [NUM_PORTS-1:0][COUNT_W-1:0] admit_q;
  logic [NUM_PORTS-1:0][COUNT_W-1:0] diff_q;
  logic [NUM_PORTS-1:0]              stale_q;
  logic                              tracking_q;
  logic                              clearing_q;
  logic                              scanning_q;
  logic [PORT_W-1:0]                 scan_port_q;
  logic                              pass_end_q;

  // Counter step by one up or down; both or neither leave it
  function automatic logic [COUNT_W-1:0] step(
    input logic [COUNT_W-1:0] value,
    input logic up,
    input logic down
  );
    logic [COUNT_W-1:0] toggle;
    logic               carry;
    logic               borrow;
    carry = up && !down;
    borrow = down && !up;
    for (int i = 0; i < COUNT_W; i++) begin
      toggle[i] = carry || borrow;
      carry = carry && value[i];
      borrow = borrow && !value[i];
    end
    return value ^ toggle;
  endfunction

  // Write stage registers
  logic               wa_valid;
  logic [PORT_W-1:0]  wa_port;
  logic [COUNT_W-1:0] wa_admit;
  logic [COUNT_W-1:0] wa_diff;
  logic               wa_stale;
  logic               wa_with_deq;
  logic               wa_up;
  logic               wa_down;
  logic               wb_write;
  logic               wb_compare;
  logic               wb_clear;
  logic               wb_deq;
  logic               wb_last;
  logic [PORT_W-1:0]  wb_port;
  logic [COUNT_W-1:0] wb_admit;
  logic [COUNT_W-1:0] wb_diff;
  logic               wb_stale;
  logic [COUNT_W-1:0] wb_take;

  logic [COUNT_W-1:0] wa_admit_next;
  logic [COUNT_W-1:0] wa_diff_next;
  logic [COUNT_W-1:0] wb_admit_next;
  logic [COUNT_W-1:0] wb_diff_next;

  // Read stage: commands after pass_end count for the new pass
  logic live;

  assign live = tracking_q && !pass_end;

  // Lane A reads the enqueued port, or rd_port between enqueue events
  logic [PORT_W-1:0]    enq_port;
  logic [PORT_W-1:0]    a_port;
  logic [NUM_PORTS-1:0] a_read;
  logic [COUNT_W-1:0]   a_admit_flop;
  logic [COUNT_W-1:0]   a_diff_flop;
  logic [COUNT_W-1:0]   a_admit;
  logic [COUNT_W-1:0]   a_diff;
  logic                 a_stale;

  assign enq_port = enq_ev_queue[QUEUE_W-1:3];
  assign a_port = enq_ev_valid ? enq_port : rd_port;
  assign a_read = NUM_PORTS'(1) << a_port;

  always_comb begin
    a_admit_flop = '0;
    a_diff_flop = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      a_admit_flop |= admit_q[p] & {COUNT_W{a_read[p]}};
      a_diff_flop |= diff_q[p] & {COUNT_W{a_read[p]}};
    end
  end

  // Lane B reads the dequeued or snapshotted port, or the scan's
  logic [PORT_W-1:0]    deq_port;
  logic [PORT_W-1:0]    snap_port;
  logic                 b_scan;
  logic                 b_active;
  logic [PORT_W-1:0]    b_port;
  logic [NUM_PORTS-1:0] b_read;
  logic [COUNT_W-1:0]   b_admit_flop;
  logic [COUNT_W-1:0]   b_diff_flop;
  logic [COUNT_W-1:0]   b_admit;
  logic [COUNT_W-1:0]   b_diff;
  logic                 b_stale;
  logic                 b_collide;
  logic                 b_down;

  assign deq_port = deq_ev_queue[QUEUE_W-1:3];
  assign snap_port = snap_queue[QUEUE_W-1:3];
  assign b_scan = !deq_ev_valid && !snap_valid && (clearing_q || scanning_q);
  assign b_active = deq_ev_valid || snap_valid || clearing_q || scanning_q;

  always_comb begin
    b_port = scan_port_q;
    if (deq_ev_valid) begin
      b_port = deq_port;
    end else if (snap_valid) begin
      b_port = snap_port;
    end
  end

  assign b_read = NUM_PORTS'(1) << b_port;

  always_comb begin
    b_admit_flop = '0;
    b_diff_flop = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      b_admit_flop |= admit_q[p] & {COUNT_W{b_read[p]}};
      b_diff_flop |= diff_q[p] & {COUNT_W{b_read[p]}};
    end
  end

  // Forward what the write stage writes now. A port it does not write turns
  // stale at this edge when pass_end came in the cycle before.
  always_comb begin
    a_admit = a_admit_flop;
    a_diff = a_diff_flop;
    a_stale = ((stale_q & a_read) != '0) || pass_end_q;
    if (wa_valid && (wa_port == a_port)) begin
      a_admit = wa_admit_next;
      a_diff = wa_diff_next;
      a_stale = 1'b0;
    end else if (wb_write && (wb_port == a_port)) begin
      a_admit = wb_admit_next;
      a_diff = wb_diff_next;
      a_stale = 1'b0;
    end
  end

  always_comb begin
    b_admit = b_admit_flop;
    b_diff = b_diff_flop;
    b_stale = ((stale_q & b_read) != '0) || pass_end_q;
    if (wa_valid && (wa_port == b_port)) begin
      b_admit = wa_admit_next;
      b_diff = wa_diff_next;
      b_stale = 1'b0;
    end else if (wb_write && (wb_port == b_port)) begin
      b_admit = wb_admit_next;
      b_diff = wb_diff_next;
      b_stale = 1'b0;
    end
  end

  // An enqueue and a dequeue of one port meet in lane A. A scan step on the
  // enqueued port is dropped, because lane A restarts that port itself.
  assign b_collide = enq_ev_valid && (enq_port == b_port);
  assign b_down = deq_ev_valid && !(deq_ev_followed && live);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wa_valid <= 1'b0;
      wb_write <= 1'b0;
      wb_compare <= 1'b0;
      wb_last <= 1'b0;
    end else begin
      wa_valid <= enq_ev_valid;
      wb_write <= b_active && !b_collide;
      wb_compare <= b_active;
      wb_last <= b_scan && scanning_q && (scan_port_q == PORT_W'(NUM_PORTS - 1));
    end
  end

  always_ff @(posedge clk) begin
    wa_port <= enq_port;
    wa_admit <= a_admit;
    wa_diff <= a_diff;
    wa_stale <= a_stale || pass_end;
    wa_with_deq <= b_collide && deq_ev_valid;
    wa_up <= !(enq_ev_followed && live);
    wa_down <= b_collide && b_down;
    wb_clear <= clearing_q;
    wb_deq <= deq_ev_valid;
    wb_port <= b_port;
    wb_admit <= b_admit;
    wb_diff <= b_diff;
    wb_stale <= b_stale || pass_end;
    wb_take <= snap_valid ? snap_count : COUNT_W'(b_down);
  end

  // Write stage arithmetic
  logic [COUNT_W-1:0] wa_base;
  logic [COUNT_W-1:0] wb_base;
  logic               a_mismatch;
  logic               b_mismatch;

  assign wa_base = wa_stale ? wa_admit : wa_diff;
  assign wa_admit_next = step(wa_admit, 1'b1, wa_with_deq);
  assign wa_diff_next = step(wa_base, wa_up, wa_down);
  assign a_mismatch = wa_valid && wa_stale && (wa_diff != '0);

  assign wb_base = wb_stale ? wb_admit : wb_diff;

  always_comb begin
    if (wb_clear) begin
      wb_admit_next = '0;
      wb_diff_next = '0;
    end else begin
      wb_admit_next = step(wb_admit, 1'b0, wb_deq);
      wb_diff_next = wb_base - wb_take;
    end
  end

  assign b_mismatch = wb_compare && wb_stale && (wb_diff != '0);

  // Write-back
  logic [NUM_PORTS-1:0] a_select;
  logic [NUM_PORTS-1:0] b_select;

  assign a_select = wa_valid ? (NUM_PORTS'(1) << wa_port) : '0;
  assign b_select = wb_write ? (NUM_PORTS'(1) << wb_port) : '0;

  // Clock gates pass every edge while the unit is in reset. The term is
  // registered, so that no gate enable falls asynchronously.
  logic gate_reset_q;

  always_ff @(posedge clk) begin
    gate_reset_q <= !rst_n;
  end

  // Each port's counters run on a clock of their own, live only on a write
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic port_clk;
    logic [COUNT_W-1:0] admit;
    logic [COUNT_W-1:0] diff;

    bls_clock_gate u_gate (
      .clk         (clk),
      .enable      (a_select[p] | b_select[p] | gate_reset_q),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (a_select[p]) begin
        admit <= wa_admit_next;
        diff <= wa_diff_next;
      end else if (b_select[p]) begin
        admit <= wb_admit_next;
        diff <= wb_diff_next;
      end
    end

    assign admit_q[p] = admit;
    assign diff_q[p] = diff;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_q <= '0;
      pass_end_q <= 1'b0;
    end else begin
      stale_q <= (stale_q | {NUM_PORTS{pass_end_q}}) & ~a_select & ~b_select;
      pass_end_q <= pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking_q <= 1'b0;
    end else if (pass_end) begin
      tracking_q <= 1'b0;
    end else if (snap_valid) begin
      tracking_q <= 1'b1;
    end
  end

  // Scans. After reset lane B writes zeros to every port, so the wide
  // registers need no reset; initialization holds commands off far longer.
  // After pass_end it visits every port once in its idle cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      scanning_q <= 1'b0;
      scan_port_q <= '0;
    end else begin
      if (b_scan) begin
        scan_port_q <= scan_port_q + PORT_W'(1);
      end
      if (b_scan && (scan_port_q == PORT_W'(NUM_PORTS - 1))) begin
        clearing_q <= 1'b0;
        scanning_q <= 1'b0;
      end
      if (pass_end) begin
        scanning_q <= 1'b1;
      end
    end
  end

  // Lowest differing port over the compares of one pass
  logic              found_q;
  logic [PORT_W-1:0] lowest_q;
  logic              done_q;
  logic              found_next;
  logic [PORT_W-1:0] lowest_next;

  always_comb begin
    found_next = found_q && !pass_end_q;
    lowest_next = lowest_q;
    if (a_mismatch && (!found_next || wa_port < lowest_next)) begin
      found_next = 1'b1;
      lowest_next = wa_port;
    end
    if (b_mismatch && (!found_next || wb_port < lowest_next)) begin
      found_next = 1'b1;
      lowest_next = wb_port;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_q <= 1'b0;
      done_q <= 1'b0;
      flag_valid <= 1'b0;
    end else begin
      found_q <= found_next;
      done_q <= wb_last;
      flag_valid <= done_q && found_q;
    end
  end

  always_ff @(posedge clk) begin
    lowest_q <= lowest_next;
  end

  assign flag_port = lowest_q;

  // Register read of ADMIT[port]. Lane A reads rd_port whenever no enqueue
  // event comes, and events never come in two cycles running, so the held
  // copy is never more than one cycle old and no event falls in between.
  logic [COUNT_W-1:0] rd_value_q;

  always_ff @(posedge clk) begin
    if (!enq_ev_valid) begin
      rd_value_q <= a_admit;
    end
  end

  assign rd_value = enq_ev_valid ? rd_value_q : a_admit;

  // Event and snapshot timing the lanes rely on
  logic enq_ev_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_ev_last <= 1'b0;
    end else begin
      enq_ev_last <= enq_ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(snap_valid && (enq_ev_valid || deq_ev_valid)))
        else $error("accounting: snapshot and command event in one cycle");
      assert (!(enq_ev_valid && enq_ev_last))
        else $error("accounting: enqueue events in two cycles running");
      assert (!(clearing_q && (enq_ev_valid || deq_ev_valid || snap_valid || pass_end || init_done)))
        else $error("accounting: traffic before the counters are cleared");
      assert (!(pass_end && (scanning_q || snap_valid)))
        else $error("accounting: pass_end during a compare scan or a snapshot");
    end
  end

endmodule
