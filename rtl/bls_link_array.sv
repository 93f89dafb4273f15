// Link array: four link banks, each with its own arbiter, write buffer and
// SEC-DED check.
//
// Dequeue reads, pops, drains, reclaim, scrub and walker reads that waited a
// cycle are decided from registered state. A walker that read in the previous
// cycle is chased from the raw bank output it read: the next pointer goes
// straight from that bank's output through the bank decode and a four-way
// grant to the address pins, and the walker learns from wk_rd_grant whether
// the read was the one it asked for. Writes wait in the buffers as clean data,
// so a read that hits one is served without the decoder, and the bank output
// is checked a cycle later. A walker whose checked next differs from the raw
// one is told a cycle after the checked entry, and replays.
module bls_link_array
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic link_init_done,
  input  logic deq_lr_valid,
  input  logic [CELL_W-1:0] deq_lr_cell,
  output logic [ENTRY_W-1:0] deq_lr_entry,
  output logic deq_lr_uncorrectable,
  input  logic pop_lr_valid,
  input  logic [CELL_W-1:0] pop_lr_cell,
  output logic [ENTRY_W-1:0] pop_lr_entry,
  output logic pop_lr_uncorrectable,
  input  logic [WALKERS-1:0] wk_rd_valid,
  input  logic [WALKERS-1:0][CELL_W-1:0] wk_rd_cell,
  output logic [WALKERS-1:0] wk_rd_grant,
  output logic [WALKERS-1:0] wk_raw_valid,
  output logic [WALKERS-1:0][ENTRY_W-1:0] wk_raw_entry,
  output logic [WALKERS-1:0] wk_chk_valid,
  output logic [WALKERS-1:0][ENTRY_W-1:0] wk_chk_entry,
  output logic [WALKERS-1:0] wk_chk_replay,
  output logic [WALKERS-1:0] wk_chk_uncorrectable,
  input  logic [1:0] enq_lw_valid,
  input  logic [1:0][CELL_W-1:0] enq_lw_cell,
  input  logic [1:0][ENTRY_W-1:0] enq_lw_data,
  input  logic push_lw_valid,
  input  logic [CELL_W-1:0] push_lw_cell,
  input  logic [ENTRY_W-1:0] push_lw_data,
  output logic wbuf_busy,
  input  logic rc_rd_valid,
  input  logic [CELL_W-1:0] rc_rd_cell,
  output logic rc_rd_grant,
  output logic rc_rd_rsp_valid,
  output logic [ENTRY_W-1:0] rc_rd_entry,
  output logic rc_rd_uncorrectable,
  input  logic pass_late,
  input  logic inject_arm,
  input  logic inject_double,
  input  logic [3:0] inject_bit,
  input  logic inject_target,
  output logic inject_done,
  output logic corrected_ev,
  output logic uncorrectable_ev,
  output logic [CELL_W-1:0] error_cell,
  output logic [NUM_BANKS-1:0] bank_ce,
  output logic [NUM_BANKS-1:0] bank_we,
  output logic [NUM_BANKS-1:0][ROW_W-1:0] bank_addr,
  output logic [NUM_BANKS-1:0][CODE_W-1:0] bank_wdata,
  input  logic [NUM_BANKS-1:0][CODE_W-1:0] bank_rdata
);

  // Write buffer sizing
  localparam int WBUF_DEPTH = 20;
  localparam int WBUF_PTR_W = $clog2(WBUF_DEPTH);
  localparam int WBUF_CNT_W = $clog2(WBUF_DEPTH + 1);
  localparam int NUM_POSTS = 3;

  // Busy leaves room for six writes: once a buffer reaches the level, the
  // enqueues taken at the next two edges (ready is registered a cycle early)
  // and the one before still post two writes each.
  localparam int WBUF_BUSY_LEVEL = WBUF_DEPTH - 6;

  // Drains go ahead of the walkers from here on, well before busy
  localparam int WBUF_URGENT_LEVEL = 3;

  // A walker or reclaim read held off this many cycles goes ahead of drains
  // and scrub write-backs. Busy leaves room for six writes with no drain at
  // all, so no write is lost while such a read takes its turn.
  localparam int READ_WAIT = 8;
  localparam int READ_WAIT_W = $clog2(READ_WAIT);

  // Rotating priority: the walker after the last one granted comes first
  function automatic logic [WALKER_ID_W-1:0] walker_rank(
    input logic [WALKER_ID_W-1:0] walker,
    input logic [WALKER_ID_W-1:0] last
  );
    logic [WALKER_ID_W:0] distance;
    distance = {1'b0, walker} + (WALKER_ID_W + 1)'(WALKERS - 1) - {1'b0, last};
    if (distance >= (WALKER_ID_W + 1)'(WALKERS)) begin
      distance = distance - (WALKER_ID_W + 1)'(WALKERS);
    end
    return distance[WALKER_ID_W-1:0];
  endfunction

  function automatic logic walker_before(
    input int first,
    input int second,
    input logic [WALKER_ID_W-1:0] last
  );
    if (first < second) begin
      return !(int'(last) >= first && int'(last) < second);
    end
    return int'(last) >= second && int'(last) < first;
  endfunction

  function automatic logic [WBUF_PTR_W-1:0] wbuf_step(
    input logic [WBUF_PTR_W-1:0] pointer,
    input logic [1:0] steps
  );
    logic [WBUF_PTR_W:0] sum;
    sum = {1'b0, pointer} + (WBUF_PTR_W + 1)'(steps);
    if (sum >= (WBUF_PTR_W + 1)'(WBUF_DEPTH)) begin
      sum = sum - (WBUF_PTR_W + 1)'(WBUF_DEPTH);
    end
    return sum[WBUF_PTR_W-1:0];
  endfunction

  // Initialization of the free threads
  logic [ROW_W-1:0] init_row_q;
  logic init_busy;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0] init_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row_q <= '0;
      link_init_done <= 1'b0;
    end else if (!link_init_done) begin
      init_row_q <= init_row_q + 1'b1;
      if (init_row_q == ROW_W'(ROWS - 1)) begin
        link_init_done <= 1'b1;
      end
    end
  end

  assign init_busy = ~link_init_done;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_init
    logic [ROW_W-1:0] next_row;

    assign next_row = (init_row_q == ROW_W'(ROWS - 1)) ? init_row_q : init_row_q + 1'b1;
    assign init_entry[b] = make_entry({next_row, BANK_W'(b)}, 1'b0, '0, STATE_FREE, 2'd0);
  end

  // Posted writes
  logic [NUM_POSTS-1:0] post_valid;
  logic [NUM_POSTS-1:0][CELL_W-1:0] post_cell;
  logic [NUM_POSTS-1:0][ENTRY_W-1:0] post_data;
  logic [NUM_POSTS-1:0] post_inject;

  assign post_valid = {push_lw_valid, enq_lw_valid[1], enq_lw_valid[0]};
  assign post_cell = {push_lw_cell, enq_lw_cell[1], enq_lw_cell[0]};
  assign post_data = {push_lw_data, enq_lw_data[1], enq_lw_data[0]};

  // Error injection. The buffered write keeps its clean data and a flag, and
  // the bits are flipped as it drains, so forwarding needs no decoder.
  logic inject_taken_q;
  logic inject_enq;
  logic inject_push;

  assign inject_enq = inject_arm & ~inject_taken_q & ~inject_target & enq_lw_valid[1];
  assign inject_push = inject_arm & ~inject_taken_q & inject_target & push_lw_valid;
  assign post_inject = {inject_push, inject_enq, 1'b0};

  // The arm bit may still read high in the cycle after inject_done, so one
  // injection is taken per arming.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_taken_q <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_enq | inject_push;
      if (!inject_arm) begin
        inject_taken_q <= 1'b0;
      end else if (inject_enq || inject_push) begin
        inject_taken_q <= 1'b1;
      end
    end
  end

  // Write buffer state
  logic [NUM_BANKS-1:0][WBUF_DEPTH-1:0] wb_valid_q;
  logic [NUM_BANKS-1:0][WBUF_DEPTH-1:0] wb_fresh_q;
  logic [NUM_BANKS-1:0][WBUF_DEPTH-1:0][ROW_W-1:0] wb_row_q;
  logic [NUM_BANKS-1:0][WBUF_DEPTH-1:0][ENTRY_W-1:0] wb_data_q;
  logic [NUM_BANKS-1:0][WBUF_DEPTH-1:0] wb_inject_q;
  logic [NUM_BANKS-1:0][WBUF_DEPTH-1:0] wb_double_q;
  logic [NUM_BANKS-1:0][WBUF_DEPTH-1:0][3:0] wb_bit_q;
  logic [NUM_BANKS-1:0][WBUF_PTR_W-1:0] wb_head_q;
  logic [NUM_BANKS-1:0][WBUF_PTR_W-1:0] wb_tail_q;
  logic [NUM_BANKS-1:0][WBUF_CNT_W-1:0] wb_count_q;
  logic [NUM_BANKS-1:0][WBUF_CNT_W-1:0] wb_count_next;
  logic [NUM_BANKS-1:0] wb_nonempty;
  logic [NUM_BANKS-1:0] wb_urgent;
  logic [NUM_BANKS-1:0][ROW_W-1:0] wb_head_row;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0] wb_head_data;
  logic [NUM_BANKS-1:0][CODE_W-1:0] wb_head_flip;
  logic [NUM_BANKS-1:0][NUM_POSTS-1:0] post_hit;

  // Walker state
  logic [WALKERS-1:0] wk_granted_q;
  logic [WALKERS-1:0][NUM_BANKS-1:0] wk_src_q;
  logic [WALKERS-1:0] pend_valid_q;
  logic [WALKERS-1:0][CELL_W-1:0] pend_cell_q;
  logic [NUM_BANKS-1:0][WALKER_ID_W-1:0] last_q;

  // Slots: bank j was read last cycle by walker slot_id_q[j], which chases
  // from bank j's output now
  logic [NUM_BANKS-1:0] slot_live_q;
  logic [NUM_BANKS-1:0][WALKER_ID_W-1:0] slot_id_q;
  logic [NUM_BANKS-1:0][WALKERS-1:0] slot_walker_q;

  // Read tags for the check cycle
  logic [NUM_BANKS-1:0] rd_valid_q;
  logic [NUM_BANKS-1:0][ROW_W-1:0] rd_row_q;
  logic [NUM_BANKS-1:0] rd_deq_q;
  logic [NUM_BANKS-1:0] rd_pop_q;
  logic [NUM_BANKS-1:0] rd_rc_q;

  // Scrub write-back
  logic [NUM_BANKS-1:0] scrub_valid_q;
  logic [NUM_BANKS-1:0][ROW_W-1:0] scrub_row_q;
  logic [NUM_BANKS-1:0][CODE_W-1:0] scrub_code_q;
  logic [NUM_BANKS-1:0][3:0] scrub_wait_q;
  logic [NUM_BANKS-1:0] scrub_aged;
  logic [NUM_BANKS-1:0] scrub_ahead;

  // Early requests
  logic [NUM_BANKS-1:0] deq_hit;
  logic [NUM_BANKS-1:0] pop_hit;
  logic [NUM_BANKS-1:0] rc_hit;
  logic [NUM_BANKS-1:0] walkers_held;
  logic [NUM_BANKS-1:0] walker_due_q;
  logic rc_due_q;
  logic [NUM_BANKS-1:0] rc_first;
  logic [NUM_BANKS-1:0] drain_first;
  logic [NUM_BANKS-1:0] scrub_first;
  logic [NUM_BANKS-1:0][WALKERS-1:0] early_req;
  logic [NUM_BANKS-1:0][WALKERS-1:0] early_sel;
  logic [NUM_BANKS-1:0] early_valid;
  logic [NUM_BANKS-1:0][WALKER_ID_W-1:0] early_rank;
  logic [NUM_BANKS-1:0][WALKER_ID_W-1:0] early_id;
  logic [NUM_BANKS-1:0][ROW_W-1:0] early_row;
  logic [NUM_BANKS-1:0][ROW_W-1:0] base_row;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0][WALKER_ID_W-1:0] slot_rank;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] slot_enable;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0][NUM_BANKS-1:0] slot_yields;

  // Late requests and grants
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] late_req;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] late_grant;
  logic [NUM_BANKS-1:0] late_wins;
  logic [NUM_BANKS-1:0][ROW_W-1:0] late_row;
  logic [NUM_BANKS-1:0] early_grant;
  logic [NUM_BANKS-1:0] walker_any;
  logic [NUM_BANKS-1:0] drain_grant;
  logic [NUM_BANKS-1:0] rc_grant;
  logic [NUM_BANKS-1:0] scrub_grant;
  logic [NUM_BANKS-1:0] slot_served;
  logic [WALKERS-1:0] live_match;
  logic [WALKERS-1:0] chase_match;
  logic [NUM_BANKS-1:0] bank_walker_valid;
  logic [NUM_BANKS-1:0][WALKER_ID_W-1:0] bank_walker_id;
  logic [NUM_BANKS-1:0] bank_walker_read;

  // Command and reclaim requests
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_cmd_req
    assign deq_hit[b] = deq_lr_valid & link_init_done & (deq_lr_cell[BANK_W-1:0] == BANK_W'(b));
    assign pop_hit[b] = pop_lr_valid & link_init_done & (pop_lr_cell[BANK_W-1:0] == BANK_W'(b));
    assign rc_hit[b] = rc_rd_valid & link_init_done & (rc_rd_cell[BANK_W-1:0] == BANK_W'(b));
    assign wb_nonempty[b] = wb_count_q[b] != '0;
    assign wb_urgent[b] = wb_count_q[b] >= WBUF_CNT_W'(WBUF_URGENT_LEVEL);
    assign scrub_aged[b] = scrub_valid_q[b] & (&scrub_wait_q[b]);
    assign rc_first[b] = rc_hit[b] & rc_due_q;
    assign drain_first[b] = wb_urgent[b] & ~walker_due_q[b] & ~rc_first[b];
    assign scrub_first[b] = scrub_aged[b] & ~walker_due_q[b] & ~rc_first[b];
    assign scrub_ahead[b] = scrub_first[b] & ~drain_first[b];
    assign walkers_held[b] = init_busy | pop_hit[b] | rc_first[b] | drain_first[b] | scrub_first[b];
  end

  // Oldest buffered write of each bank, with its injected error
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic inject;
      logic double;
      logic [3:0] position;
      wb_head_row[b] = '0;
      wb_head_data[b] = '0;
      inject = 1'b0;
      double = 1'b0;
      position = '0;
      for (int i = 0; i < WBUF_DEPTH; i++) begin
        if (wb_head_q[b] == WBUF_PTR_W'(i)) begin
          wb_head_row[b] = wb_row_q[b][i];
          wb_head_data[b] = wb_data_q[b][i];
          inject = wb_inject_q[b][i];
          double = wb_double_q[b][i];
          position = wb_bit_q[b][i];
        end
      end
      wb_head_flip[b] = '0;
      if (inject) begin
        wb_head_flip[b] = CODE_W'(1) << position;
        if (double) begin
          wb_head_flip[b] = wb_head_flip[b] | (CODE_W'(1) << ({1'b0, position} + 5'd1));
        end
      end
    end
  end

  // Waiting walkers, from the request registered last cycle. A replay is left
  // out of both kinds of request because its compare is too deep for this
  // cycle; the rare read it spoils is simply not taken by the walker.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int w = 0; w < WALKERS; w++) begin
        early_req[b][w] = pend_valid_q[w] & (pend_cell_q[w][BANK_W-1:0] == BANK_W'(b));
      end
    end
  end

  // Rotating priority among the waiting walkers
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      early_rank[b] = '0;
      early_id[b] = '0;
      early_row[b] = '0;
      for (int w = 0; w < WALKERS; w++) begin
        logic beaten;
        beaten = 1'b0;
        for (int v = 0; v < WALKERS; v++) begin
          if (v != w && early_req[b][v] && walker_before(v, w, last_q[b])) begin
            beaten = 1'b1;
          end
        end
        early_sel[b][w] = early_req[b][w] & ~beaten;
        early_rank[b] = early_rank[b] | (early_sel[b][w] ? walker_rank(WALKER_ID_W'(w), last_q[b]) : '0);
        early_id[b] = early_id[b] | (early_sel[b][w] ? WALKER_ID_W'(w) : '0);
        early_row[b] = early_row[b] | (early_sel[b][w] ? pend_cell_q[w][CELL_W-1:BANK_W] : '0);
      end
      early_valid[b] = |early_req[b];
    end
  end

  // Slot order, from registered state. Slot j may take bank b when it is
  // chasing, nothing above the walkers holds b, and it ranks above the
  // waiting walker; slot_yields[b][j][t] says slot j loses to slot t.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < NUM_BANKS; s++) begin
        slot_rank[b][s] = walker_rank(slot_id_q[s], last_q[b]);
      end
      for (int s = 0; s < NUM_BANKS; s++) begin
        slot_enable[b][s] = slot_live_q[s] & ~walkers_held[b] & (~early_valid[b] | (slot_rank[b][s] < early_rank[b]));
      end
      for (int s = 0; s < NUM_BANKS; s++) begin
        for (int t = 0; t < NUM_BANKS; t++) begin
          slot_yields[b][s][t] = (t != s) & slot_enable[b][t] & (slot_rank[b][t] < slot_rank[b][s]);
        end
      end
    end
  end

  // Address the bank gets when no slot wins
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (init_busy) begin
        base_row[b] = init_row_q;
      end else if (pop_hit[b]) begin
        base_row[b] = pop_lr_cell[CELL_W-1:BANK_W];
      end else if (rc_first[b]) begin
        base_row[b] = rc_rd_cell[CELL_W-1:BANK_W];
      end else if (drain_first[b]) begin
        base_row[b] = wb_head_row[b];
      end else if (scrub_first[b]) begin
        base_row[b] = scrub_row_q[b];
      end else if (early_valid[b]) begin
        base_row[b] = early_row[b];
      end else if (wb_nonempty[b]) begin
        base_row[b] = wb_head_row[b];
      end else if (rc_hit[b]) begin
        base_row[b] = rc_rd_cell[CELL_W-1:BANK_W];
      end else begin
        base_row[b] = scrub_row_q[b];
      end
    end
  end

  // Walker loop: bank decode of each raw next pointer, four-way grant.
  // Nothing from the walkers themselves is on this path.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < NUM_BANKS; s++) begin
        late_req[b][s] = bank_rdata[s][E_NEXT_LSB +: BANK_W] == BANK_W'(b);
      end
      for (int s = 0; s < NUM_BANKS; s++) begin
        late_grant[b][s] = late_req[b][s] & slot_enable[b][s] & ~deq_hit[b] & ~|(late_req[b] & slot_yields[b][s]);
      end
      late_wins[b] = |(late_req[b] & slot_enable[b]) & ~deq_hit[b];
      late_row[b] = '0;
      for (int s = 0; s < NUM_BANKS; s++) begin
        late_row[b] = late_row[b] | (late_grant[b][s] ? bank_rdata[s][E_NEXT_LSB + BANK_W +: ROW_W] : '0);
      end
    end
  end

  // Everything below the walkers
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      early_grant[b] = early_valid[b] & ~deq_hit[b] & ~walkers_held[b] & ~late_wins[b];
      walker_any[b] = early_valid[b] | (|(late_req[b] & slot_enable[b]));
      drain_grant[b] = link_init_done & wb_nonempty[b] & ~deq_hit[b] & ~pop_hit[b] & ~rc_first[b] & (drain_first[b] | (~walker_any[b] & ~scrub_first[b]));
      rc_grant[b] = rc_hit[b] & ~deq_hit[b] & ~pop_hit[b] & (rc_first[b] | (~walker_any[b] & ~wb_nonempty[b] & ~scrub_first[b]));
      scrub_grant[b] = link_init_done & scrub_valid_q[b] & ~deq_hit[b] & ~pop_hit[b] & (scrub_ahead[b] | (~walker_any[b] & ~wb_nonempty[b] & ~rc_hit[b]));
    end
  end

  // Bank pins
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (deq_hit[b]) begin
        bank_addr[b] = deq_lr_cell[CELL_W-1:BANK_W];
      end else if (late_wins[b]) begin
        bank_addr[b] = late_row[b];
      end else begin
        bank_addr[b] = base_row[b];
      end
      bank_ce[b] = init_busy | deq_hit[b] | pop_hit[b] | walker_any[b] | wb_nonempty[b] | rc_hit[b] | scrub_valid_q[b];
      bank_we[b] = init_busy | drain_grant[b] | scrub_grant[b];
    end
  end

  // Write data, encoded as it leaves the buffer
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_write
    logic [ENTRY_W-1:0] write_entry;
    logic [CODE_W-1:0] write_code;

    assign write_entry = init_busy ? init_entry[b] : wb_head_data[b];

    bls_secded_enc u_enc (
      .data (write_entry),
      .code (write_code)
    );

    always_comb begin
      if (init_busy) begin
        bank_wdata[b] = write_code;
      end else if (wb_nonempty[b] && !scrub_ahead[b]) begin
        bank_wdata[b] = write_code ^ wb_head_flip[b];
      end else begin
        bank_wdata[b] = scrub_code_q[b];
      end
    end
  end

  // Walker grants. A chasing walker is granted when it asks for the cell its
  // slot read; any other request of it waits a cycle and goes early. A waiting
  // walker is granted only if it still asks for the cell it asked for.
  always_comb begin
    for (int j = 0; j < NUM_BANKS; j++) begin
      slot_served[j] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        slot_served[j] = slot_served[j] | late_grant[b][j];
      end
    end
    for (int w = 0; w < WALKERS; w++) begin
      live_match[w] = wk_rd_valid[w] & (wk_rd_cell[w] == pend_cell_q[w]);
      chase_match[w] = 1'b0;
      for (int j = 0; j < NUM_BANKS; j++) begin
        chase_match[w] = chase_match[w] | (slot_walker_q[j][w] & slot_served[j] & (wk_rd_cell[w] == bank_rdata[j][E_NEXT_LSB +: CELL_W]));
      end
      wk_rd_grant[w] = wk_rd_valid[w] & chase_match[w];
      for (int b = 0; b < NUM_BANKS; b++) begin
        wk_rd_grant[w] = wk_rd_grant[w] | (early_grant[b] & early_sel[b][w] & live_match[w]);
      end
    end
  end

  // The walker each bank reads for, and whether it took the read
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_walker_valid[b] = late_wins[b] | early_grant[b];
      bank_walker_id[b] = early_id[b];
      for (int s = 0; s < NUM_BANKS; s++) begin
        if (late_grant[b][s]) begin
          bank_walker_id[b] = slot_id_q[s];
        end
      end
      bank_walker_read[b] = 1'b0;
      for (int w = 0; w < WALKERS; w++) begin
        bank_walker_read[b] = bank_walker_read[b] | ((bank_walker_id[b] == WALKER_ID_W'(w)) & wk_rd_grant[w]);
      end
      bank_walker_read[b] = bank_walker_read[b] & bank_walker_valid[b];
    end
  end

  assign rc_rd_grant = |rc_grant;

  // Walker and read tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wk_granted_q <= '0;
      pend_valid_q <= '0;
      slot_live_q <= '0;
      last_q <= '0;
      rd_valid_q <= '0;
      rd_deq_q <= '0;
      rd_pop_q <= '0;
      rd_rc_q <= '0;
    end else begin
      wk_granted_q <= wk_rd_grant;
      pend_valid_q <= wk_rd_valid & ~wk_rd_grant;
      slot_live_q <= bank_walker_read;
      // A read that no walker took goes unchecked
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_walker_valid[b]) begin
          last_q[b] <= bank_walker_id[b];
        end
        rd_valid_q[b] <= link_init_done & bank_ce[b] & ~bank_we[b] & ~(bank_walker_valid[b] & ~bank_walker_read[b]);
      end
      rd_deq_q <= deq_hit;
      rd_pop_q <= pop_hit & ~deq_hit;
      rd_rc_q <= rc_grant;
    end
  end

  always_ff @(posedge clk) begin
    pend_cell_q <= wk_rd_cell;
    rd_row_q <= bank_addr;
    slot_id_q <= bank_walker_id;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int w = 0; w < WALKERS; w++) begin
        slot_walker_q[b][w] <= bank_walker_read[b] & (bank_walker_id[b] == WALKER_ID_W'(w));
        wk_src_q[w][b] <= bank_walker_read[b] & (bank_walker_id[b] == WALKER_ID_W'(w));
      end
    end
  end

  // Turns of the walkers and reclaim. A bank's walker wait counts the cycles
  // in which a waiting walker lost the bank, and clears when the walkers get
  // it or stop asking. Reclaim's wait counts the cycles its read has been up.
  // Only dequeue reads and pops go ahead of a read that is due, and they leave
  // a bank free at least one cycle in four. Walkers become due only once half
  // the period has gone with the pass still running, so that while passes are
  // on time a burst of commands keeps the whole bank.
  logic [NUM_BANKS-1:0][READ_WAIT_W-1:0] walker_wait_q;
  logic [NUM_BANKS-1:0] walker_blocked;
  logic [READ_WAIT_W-1:0] rc_wait_q;

  assign walker_blocked = early_valid & (deq_hit | walkers_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_wait_q <= '0;
      walker_due_q <= '0;
      rc_wait_q <= '0;
      rc_due_q <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (!walker_blocked[b]) begin
          walker_wait_q[b] <= '0;
          walker_due_q[b] <= 1'b0;
        end else if (walker_wait_q[b] == READ_WAIT_W'(READ_WAIT - 1)) begin
          walker_due_q[b] <= pass_late;
        end else begin
          walker_wait_q[b] <= walker_wait_q[b] + 1'b1;
        end
      end
      if (!rc_rd_valid) begin
        rc_wait_q <= '0;
        rc_due_q <= 1'b0;
      end else if (rc_wait_q == READ_WAIT_W'(READ_WAIT - 1)) begin
        rc_due_q <= 1'b1;
      end else begin
        rc_wait_q <= rc_wait_q + 1'b1;
      end
    end
  end

  // Clock gates pass every edge while the unit is in reset. The term is
  // registered, so that no gate enable falls asynchronously.
  logic gate_reset_q;

  always_ff @(posedge clk) begin
    gate_reset_q <= !rst_n;
  end

  // Write buffers: posted writes enter at the tail, the head drains
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_wbuf
    logic [NUM_POSTS-1:0][WBUF_PTR_W-1:0] post_slot;
    logic [1:0] post_count;
    logic [WBUF_DEPTH-1:0][NUM_POSTS-1:0] post_select;
    logic [WBUF_DEPTH-1:0] post_here;

    always_comb begin
      post_count = '0;
      for (int m = 0; m < NUM_POSTS; m++) begin
        post_hit[b][m] = post_valid[m] & (post_cell[m][BANK_W-1:0] == BANK_W'(b));
        post_slot[m] = wbuf_step(wb_tail_q[b], post_count);
        post_count = post_count + 2'(post_hit[b][m]);
      end
      wb_count_next[b] = wb_count_q[b] - WBUF_CNT_W'(drain_grant[b]) + WBUF_CNT_W'(post_count);
      for (int i = 0; i < WBUF_DEPTH; i++) begin
        for (int m = 0; m < NUM_POSTS; m++) begin
          post_select[i][m] = post_hit[b][m] & (post_slot[m] == WBUF_PTR_W'(i));
        end
        post_here[i] = |post_select[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_valid_q[b] <= '0;
        wb_fresh_q[b] <= '0;
        wb_head_q[b] <= '0;
        wb_tail_q[b] <= '0;
        wb_count_q[b] <= '0;
      end else begin
        for (int i = 0; i < WBUF_DEPTH; i++) begin
          wb_valid_q[b][i] <= (wb_valid_q[b][i] & ~(drain_grant[b] & (wb_head_q[b] == WBUF_PTR_W'(i)))) | post_here[i];
          wb_fresh_q[b][i] <= post_here[i];
        end
        if (drain_grant[b]) begin
          wb_head_q[b] <= wbuf_step(wb_head_q[b], 2'd1);
        end
        wb_tail_q[b] <= wbuf_step(wb_tail_q[b], post_count);
        wb_count_q[b] <= wb_count_next[b];
      end
    end

    // Entries, each on a clock that runs only when a post lands in it
    for (genvar i = 0; i < WBUF_DEPTH; i++) begin : g_entry
      logic entry_clk;
      logic [ROW_W-1:0] row_q;
      logic [ENTRY_W-1:0] data_q;
      logic inject_q;
      logic double_q;
      logic [3:0] bit_q;

      bls_clock_gate u_gate (
        .clk         (clk),
        .enable      (post_here[i] | gate_reset_q),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        for (int m = 0; m < NUM_POSTS; m++) begin
          if (post_select[i][m]) begin
            row_q <= post_cell[m][CELL_W-1:BANK_W];
            data_q <= post_data[m];
            inject_q <= post_inject[m];
            double_q <= inject_double;
            bit_q <= inject_bit;
          end
        end
      end

      assign wb_row_q[b][i] = row_q;
      assign wb_data_q[b][i] = data_q;
      assign wb_inject_q[b][i] = inject_q;
      assign wb_double_q[b][i] = double_q;
      assign wb_bit_q[b][i] = bit_q;
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (wb_count_next[b] <= WBUF_CNT_W'(WBUF_DEPTH));
        assert (!(deq_hit[b] && pop_hit[b]));
        assert ((late_grant[b] & (late_grant[b] - 1'b1)) == '0);
      end
    end
  end

  // Busy from the registered counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_busy <= 1'b0;
    end else begin
      wbuf_busy <= 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (wb_count_next[b] >= WBUF_CNT_W'(WBUF_BUSY_LEVEL)) begin
          wbuf_busy <= 1'b1;
        end
      end
    end
  end

  // Check cycle: the decoder works on the bank output while the buffer is
  // searched, and a hit replaces the decoded entry
  logic [NUM_BANKS-1:0][WBUF_DEPTH-1:0] match_any;
  logic [NUM_BANKS-1:0] fwd_hit;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0] fwd_data;
  logic [NUM_BANKS-1:0] fwd_single;
  logic [NUM_BANKS-1:0] fwd_double;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0] dec_data;
  logic [NUM_BANKS-1:0][CODE_W-1:0] dec_code;
  logic [NUM_BANKS-1:0] dec_corrected;
  logic [NUM_BANKS-1:0] dec_uncorrectable;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0] chk_data;
  logic [NUM_BANKS-1:0] chk_uncorrectable;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    logic [WBUF_DEPTH-1:0] match_old;
    logic [WBUF_DEPTH-1:0] wrapped;
    logic [WBUF_DEPTH-1:0] match_wrapped;
    logic [WBUF_DEPTH-1:0] match_upper;
    logic [WBUF_DEPTH-1:0] youngest;
    logic wrapped_hit;

    // Writes posted in the read's own cycle are still marked fresh and are
    // left out, so a read sees exactly the writes posted before it. A pop is
    // the exception: the only fresh write to its row is the push of the cell
    // it pops, which it must see.
    always_comb begin
      for (int i = 0; i < WBUF_DEPTH; i++) begin
        match_any[b][i] = wb_valid_q[b][i] & (wb_row_q[b][i] == rd_row_q[b]);
        match_old[i] = match_any[b][i] & ~(wb_fresh_q[b][i] & ~rd_pop_q[b]);
        wrapped[i] = WBUF_PTR_W'(i) < wb_head_q[b];
      end

      // Youngest match: entries below the head have wrapped and are younger
      // than those at or above it, and within each part the higher one is
      // younger. Each entry ORs the matches above it on its own, because a
      // shared running OR becomes a ripple chain on the dequeue's stage 3.
      match_wrapped = match_old & wrapped;
      match_upper = match_old & ~wrapped;
      wrapped_hit = |match_wrapped;
      for (int i = 0; i < WBUF_DEPTH; i++) begin
        logic [WBUF_DEPTH-1:0] above;
        above = ~((WBUF_DEPTH'(2) << i) - WBUF_DEPTH'(1));
        if (wrapped[i]) begin
          youngest[i] = match_old[i] & ~|(match_wrapped & above);
        end else begin
          youngest[i] = match_old[i] & ~|(match_upper & above) & ~wrapped_hit;
        end
      end

      fwd_data[b] = '0;
      fwd_single[b] = 1'b0;
      fwd_double[b] = 1'b0;
      for (int i = 0; i < WBUF_DEPTH; i++) begin
        fwd_data[b] = fwd_data[b] | (youngest[i] ? wb_data_q[b][i] : '0);
        fwd_single[b] = fwd_single[b] | (youngest[i] & wb_inject_q[b][i] & ~wb_double_q[b][i]);
        fwd_double[b] = fwd_double[b] | (youngest[i] & wb_inject_q[b][i] & wb_double_q[b][i]);
      end
      fwd_hit[b] = |match_old;
    end

    bls_secded_dec u_dec (
      .code           (bank_rdata[b]),
      .data           (dec_data[b]),
      .corrected_code (dec_code[b]),
      .corrected      (dec_corrected[b]),
      .uncorrectable  (dec_uncorrectable[b])
    );

    assign chk_data[b] = fwd_hit[b] ? fwd_data[b] : dec_data[b];
    // A forwarded write that carries an injected error reports it as the
    // stored word will, so the error is seen whether or not it has drained.
    assign chk_uncorrectable[b] = fwd_hit[b] ? fwd_double[b] : dec_uncorrectable[b];
  end

  // Checked entries for commands and reclaim, in the cycle after the read
  always_comb begin
    deq_lr_entry = '0;
    pop_lr_entry = '0;
    rc_rd_entry = '0;
    deq_lr_uncorrectable = 1'b0;
    pop_lr_uncorrectable = 1'b0;
    rc_rd_uncorrectable = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      deq_lr_entry = deq_lr_entry | (rd_deq_q[b] ? chk_data[b] : '0);
      pop_lr_entry = pop_lr_entry | (rd_pop_q[b] ? chk_data[b] : '0);
      rc_rd_entry = rc_rd_entry | (rd_rc_q[b] ? chk_data[b] : '0);
      deq_lr_uncorrectable = deq_lr_uncorrectable | (rd_deq_q[b] & chk_uncorrectable[b]);
      pop_lr_uncorrectable = pop_lr_uncorrectable | (rd_pop_q[b] & chk_uncorrectable[b]);
      rc_rd_uncorrectable = rc_rd_uncorrectable | (rd_rc_q[b] & chk_uncorrectable[b]);
    end
  end

  assign rc_rd_rsp_valid = |rd_rc_q;

  // Raw data straight to the walkers
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      wk_raw_entry[w] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        wk_raw_entry[w] = wk_raw_entry[w] | (wk_src_q[w][b] ? bank_rdata[b][ENTRY_W-1:0] : '0);
      end
    end
  end

  assign wk_raw_valid = wk_granted_q;

  // Checked entries to the walkers, one cycle after the raw data
  logic [NUM_BANKS-1:0][ENTRY_W-1:0] chk_data_q;
  logic [NUM_BANKS-1:0][CELL_W-1:0] chk_raw_next_q;
  logic [NUM_BANKS-1:0] chk_uncorrectable_q;
  logic [WALKERS-1:0][NUM_BANKS-1:0] chk_src_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wk_chk_valid <= '0;
    end else begin
      wk_chk_valid <= wk_granted_q;
    end
  end

  always_ff @(posedge clk) begin
    chk_src_q <= wk_src_q;
    for (int b = 0; b < NUM_BANKS; b++) begin
      chk_data_q[b] <= chk_data[b];
      chk_raw_next_q[b] <= bank_rdata[b][E_NEXT_LSB +: CELL_W];
      chk_uncorrectable_q[b] <= chk_uncorrectable[b];
    end
  end

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      wk_chk_entry[w] = '0;
      wk_chk_uncorrectable[w] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        wk_chk_entry[w] = wk_chk_entry[w] | (chk_src_q[w][b] ? chk_data_q[b] : '0);
        wk_chk_uncorrectable[w] = wk_chk_uncorrectable[w] | (wk_chk_valid[w] & chk_src_q[w][b] & chk_uncorrectable_q[b]);
      end
    end
  end

  // Replay. Only the next pointer steers the walk, so only it is compared,
  // and the compare gets a cycle of its own to keep it off the walkers' issue
  // and grant logic.
  logic [NUM_BANKS-1:0] replay_differs_q;
  logic [WALKERS-1:0][NUM_BANKS-1:0] replay_src_q;
  logic [WALKERS-1:0] replay_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid_q <= '0;
    end else begin
      replay_valid_q <= wk_chk_valid;
    end
  end

  always_ff @(posedge clk) begin
    replay_src_q <= chk_src_q;
    for (int b = 0; b < NUM_BANKS; b++) begin
      replay_differs_q[b] <= chk_data_q[b][E_NEXT_LSB +: CELL_W] != chk_raw_next_q[b];
    end
  end

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      wk_chk_replay[w] = replay_valid_q[w] & (|(replay_src_q[w] & replay_differs_q));
    end
  end

  // Check results kept a cycle for the scrub and the error events, which
  // decide from registers, away from the bank output
  logic [NUM_BANKS-1:0] chk_read_q;
  logic [NUM_BANKS-1:0] chk_corrected_q;
  logic [NUM_BANKS-1:0] chk_pending_q;
  logic [NUM_BANKS-1:0][ROW_W-1:0] chk_row_q;
  logic [NUM_BANKS-1:0][CODE_W-1:0] chk_code_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_read_q <= '0;
    end else begin
      chk_read_q <= rd_valid_q;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check_hold
    logic posted_to_read_row;

    always_comb begin
      posted_to_read_row = 1'b0;
      for (int m = 0; m < NUM_POSTS; m++) begin
        posted_to_read_row = posted_to_read_row | (post_hit[b][m] & (post_cell[m][CELL_W-1:BANK_W] == rd_row_q[b]));
      end
    end

    always_ff @(posedge clk) begin
      chk_corrected_q[b] <= fwd_hit[b] ? fwd_single[b] : dec_corrected[b];
      chk_pending_q[b] <= (|match_any[b]) | posted_to_read_row;
      chk_row_q[b] <= rd_row_q[b];
      chk_code_q[b] <= dec_code[b];
    end
  end

  // Scrub write-back of corrected words. A word with a write pending or posted
  // since its read is left alone, because that write replaces it. A write-back
  // that has waited 15 cycles goes ahead of the walkers, which could otherwise
  // hold a bank for as long as a walk lasts.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_scrub
    logic posted_to_check_row;
    logic posted_to_scrub_row;
    logic scrub_new;
    logic scrub_free;

    always_comb begin
      posted_to_check_row = 1'b0;
      posted_to_scrub_row = 1'b0;
      for (int m = 0; m < NUM_POSTS; m++) begin
        posted_to_check_row = posted_to_check_row | (post_hit[b][m] & (post_cell[m][CELL_W-1:BANK_W] == chk_row_q[b]));
        posted_to_scrub_row = posted_to_scrub_row | (post_hit[b][m] & (post_cell[m][CELL_W-1:BANK_W] == scrub_row_q[b]));
      end
    end

    assign scrub_new = chk_read_q[b] & chk_corrected_q[b] & ~chk_pending_q[b] & ~posted_to_check_row;
    assign scrub_free = ~scrub_valid_q[b] | scrub_grant[b] | posted_to_scrub_row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scrub_valid_q[b] <= 1'b0;
        scrub_wait_q[b] <= '0;
      end else if (scrub_free) begin
        scrub_valid_q[b] <= scrub_new;
        scrub_wait_q[b] <= '0;
      end else if (!scrub_aged[b]) begin
        scrub_wait_q[b] <= scrub_wait_q[b] + 1'b1;
      end
    end

    // The gate opens on a new write-back alone, because scrub_free comes
    // from the bank grant late in the cycle
    logic scrub_clk;

    bls_clock_gate u_scrub_gate (
      .clk         (clk),
      .enable      (scrub_new | gate_reset_q),
      .test_enable (scan_en),
      .gated_clk   (scrub_clk)
    );

    always_ff @(posedge scrub_clk) begin
      if (scrub_free && scrub_new) begin
        scrub_row_q[b] <= chk_row_q[b];
        scrub_code_q[b] <= chk_code_q[b];
      end
    end
  end

  // Error events, one a cycle, lowest bank first; a second error on a bank
  // whose event still waits is not reported
  logic [NUM_BANKS-1:0] ev_pending_q;
  logic [NUM_BANKS-1:0] ev_uncorrectable_q;
  logic [NUM_BANKS-1:0][ROW_W-1:0] ev_row_q;
  logic [NUM_BANKS-1:0] ev_serve;
  logic [NUM_BANKS-1:0] ev_load;

  always_comb begin
    ev_serve = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (ev_pending_q[b]) begin
        ev_serve = '0;
        ev_serve[b] = 1'b1;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      ev_load[b] = ~ev_pending_q[b] | ev_serve[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_pending_q <= '0;
      corrected_ev <= 1'b0;
      uncorrectable_ev <= 1'b0;
    end else begin
      corrected_ev <= |(ev_serve & ~ev_uncorrectable_q);
      uncorrectable_ev <= |(ev_serve & ev_uncorrectable_q);
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (ev_load[b]) begin
          ev_pending_q[b] <= chk_read_q[b] & (chk_corrected_q[b] | chk_uncorrectable_q[b]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (ev_serve[b]) begin
        error_cell <= {ev_row_q[b], BANK_W'(b)};
      end
      if (ev_load[b]) begin
        ev_uncorrectable_q[b] <= chk_uncorrectable_q[b];
        ev_row_q[b] <= chk_row_q[b];
      end
    end
  end

endmodule
