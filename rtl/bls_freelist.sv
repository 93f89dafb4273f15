// Free stacks and allocation prefetch.
//
// Each link bank has one free stack threaded through its own entries, held as
// top, bottom and count registers. Frees and reclaimed cells are pushed in odd
// cycles with one link write each. Pops are planned in even cycles on the
// eligible stack with the most free cells, an LFSR breaking ties, and issued
// from registers in the odd cycle that follows. A stack that is being pushed
// is eligible only while it leads the others by LEAD cells or no other stack
// can be popped, and a pop issued in the cycle of a push to its stack takes
// the pushed cell. The popped cell goes into an eight-cell prefetch buffer,
// which offers cells in even cycles once they are old enough, and its
// checked entry is registered and gives the new top one cycle later.
module bls_freelist
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_done,
  input  logic even_cycle,
  input  logic [1:0] pass_num,
  output logic alloc_valid,
  input  logic alloc_ready,
  output logic [CELL_W-1:0] alloc_cell,
  input  logic free_valid,
  output logic free_ready,
  input  logic [CELL_W-1:0] free_cell,
  input  logic reclaim_push_valid,
  input  logic [CELL_W-1:0] reclaim_push_cell,
  output logic reclaim_push_ready,
  input  logic link_wbuf_busy,
  output logic pop_lr_valid,
  output logic [CELL_W-1:0] pop_lr_cell,
  input  logic [ENTRY_W-1:0] pop_lr_entry,
  input  logic pop_lr_uncorrectable,
  output logic push_lw_valid,
  output logic [CELL_W-1:0] push_lw_cell,
  output logic [ENTRY_W-1:0] push_lw_data,
  input  logic snap_req_valid,
  input  logic [BANK_W-1:0] snap_req_stack,
  output logic snap_rsp_valid,
  output logic [BANK_W-1:0] snap_rsp_stack,
  output logic [CELL_W-1:0] snap_rsp_head,
  output logic [CELL_W-1:0] snap_rsp_tail,
  output logic [COUNT_W-1:0] snap_rsp_count,
  output logic pop_ev_valid,
  output logic [BANK_W-1:0] pop_ev_stack,
  output logic [CELL_W-1:0] pop_ev_cell,
  output logic [CELL_W-1:0] pop_ev_next,
  output logic pop_ev_followed,
  output logic push_ev_valid,
  output logic [BANK_W-1:0] push_ev_stack,
  output logic [CELL_W-1:0] push_ev_cell,
  output logic push_ev_followed,
  output logic cut_valid,
  output logic [BANK_W-1:0] cut_stack,
  output logic [7:0] prefetch_valid,
  output logic [7:0][CELL_W-1:0] prefetch_cell
);

  localparam int STACK_W = ROW_W + 1;
  localparam int PREFETCH = 8;
  localparam int PREFETCH_W = $clog2(PREFETCH + 1);
  localparam int LEAD = 64;

  // Stack registers
  logic [NUM_BANKS-1:0][ROW_W-1:0] top_q;
  logic [NUM_BANKS-1:0][ROW_W-1:0] bottom_q;
  logic [NUM_BANKS-1:0][STACK_W-1:0] count_q;
  logic [NUM_BANKS-1:0] snap_parity_q;

  // Push slot
  logic free_seen_q;
  logic [BANK_W-1:0] free_bank_q;
  logic [2:0] reclaim_wait_q;
  logic reclaim_turn;
  logic push_ok;
  logic free_take;
  logic reclaim_take;
  logic push_take;
  logic [CELL_W-1:0] push_take_cell;
  logic push_valid_q;
  logic [CELL_W-1:0] push_cell_q;
  logic [BANK_W-1:0] push_stack;
  logic push_empty;
  logic recent_push_valid_q;
  logic [BANK_W-1:0] recent_push_stack_q;

  // Pop plan, issue, read and completion
  logic [15:0] lfsr_q;
  logic [NUM_BANKS-1:0][STACK_W-1:0] depth;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] fuller_q;
  logic [NUM_BANKS-1:0] leads;
  logic [NUM_BANKS-1:0] leads_q;
  logic [NUM_BANKS-1:0] pushing;
  logic [NUM_BANKS-1:0] available;
  logic [NUM_BANKS-1:0] eligible;
  logic [NUM_BANKS-1:0] chosen;
  logic plan_valid;
  logic [BANK_W-1:0] plan_stack;
  logic plan_forward;
  logic [1:0] plan_hold;
  logic issue_valid_q;
  logic [CELL_W-1:0] issue_cell_q;
  logic [1:0] issue_hold_q;
  logic [BANK_W-1:0] issue_stack;
  logic pop_k_valid_q;
  logic [BANK_W-1:0] pop_k_stack_q;
  logic [CELL_W-1:0] pop_k_cell_q;
  logic [1:0] pop_k_hold_q;
  logic pop_k_followed_q;
  logic done_valid_q;
  logic [BANK_W-1:0] done_stack_q;
  logic [CELL_W-1:0] done_cell_q;
  logic [CELL_W-1:0] done_next_q;
  logic done_uncorrectable_q;
  logic done_followed_q;
  logic [CELL_W-1:0] pop_next;
  logic pop_cut;

  // Stack state with the completing pop applied
  logic [NUM_BANKS-1:0][ROW_W-1:0] top_now;
  logic [NUM_BANKS-1:0][STACK_W-1:0] count_now;

  // Prefetch buffer
  logic [PREFETCH-1:0][CELL_W-1:0] pf_cell_q;
  logic [PREFETCH-1:0][1:0] pf_hold_q;
  logic [PREFETCH_W-1:0] pf_count_q;
  logic alloc_take;

  // Free port register. The bank of a waiting free is known a cycle ahead
  // from it, so free_ready never depends on free_cell.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_seen_q <= 1'b0;
    end else begin
      free_seen_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_bank_q <= free_cell[BANK_W-1:0];
  end

  // One push a cycle pair. Frees come first; a reclaimed cell that has lost
  // seven slots to frees takes the next one, so frees keep most of their rate
  // while orphans are returned.
  assign push_ok = even_cycle & init_done & ~link_wbuf_busy;
  assign reclaim_turn = &reclaim_wait_q;
  assign free_ready = rst_n & push_ok & free_seen_q & ~reclaim_turn;
  assign reclaim_push_ready = rst_n & push_ok & (reclaim_turn | ~free_seen_q);
  assign free_take = free_valid & free_ready;
  assign reclaim_take = reclaim_push_valid & reclaim_push_ready;
  assign push_take = free_take | reclaim_take;
  assign push_take_cell = free_take ? free_cell : reclaim_push_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_wait_q <= '0;
      push_valid_q <= 1'b0;
      recent_push_valid_q <= 1'b0;
    end else begin
      if (push_ok) begin
        if (reclaim_push_valid && !reclaim_push_ready) begin
          reclaim_wait_q <= reclaim_wait_q + 1'b1;
        end else begin
          reclaim_wait_q <= '0;
        end
      end
      push_valid_q <= push_take;
      recent_push_valid_q <= push_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    push_cell_q <= push_take_cell;
    recent_push_stack_q <= push_stack;
  end

  // Push: the freed cell's entry points at the old top. A pop of the same
  // stack may complete in the push's cycle, so the push takes the state with
  // that pop applied.
  assign push_stack = push_cell_q[BANK_W-1:0];
  assign push_empty = count_now[push_stack] == '0;
  assign push_lw_valid = push_valid_q;
  assign push_lw_cell = push_cell_q;
  assign push_lw_data = make_entry(push_empty ? push_cell_q : {top_now[push_stack], push_stack}, 1'b0, '0, STATE_FREE, pass_num);

  // Stack depths compared a cycle early, with the push of this cycle added.
  // Counts change only at the edges that end odd cycles, and a pop issued or
  // completing there is on a stack that the next plan leaves out or finds
  // empty, so the order is exact for every stack it may pick.
  always_comb begin
    for (int s = 0; s < NUM_BANKS; s++) begin
      depth[s] = count_q[s] + STACK_W'(push_valid_q && push_stack == BANK_W'(s));
    end
  end

  // Stacks ahead of every other non-empty stack by LEAD cells
  always_comb begin
    for (int a = 0; a < NUM_BANKS; a++) begin
      leads[a] = 1'b1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (b != a && depth[b] != '0 && depth[a] < depth[b] + STACK_W'(LEAD)) begin
          leads[a] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < NUM_BANKS; a++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        fuller_q[a][b] <= depth[a] > depth[b];
      end
    end
    leads_q <= leads;
  end

  // Pop plan. The stack popped last is left out, because its top is known
  // only when that pop completes, after the next issue. Of the other
  // non-empty stacks, the fullest is popped. A random pick would leave the
  // last free cells in one or two banks when nearly every cell is queued,
  // and those banks could not carry full traffic.
  //
  // A stack pushed in the last cycle, or about to take a free or a reclaimed
  // cell, is left out too unless it leads every other non-empty stack by
  // LEAD cells. Its bank has just taken the push's link write, and a pop
  // read there, which goes ahead of every drain, would let that bank's write
  // buffer fill. Random traffic keeps the stacks within a few dozen cells,
  // so the pops go to other banks. A stack that takes much more than its
  // share of the frees pulls ahead and is then popped while it takes them.
  always_comb begin
    for (int s = 0; s < NUM_BANKS; s++) begin
      pushing[s] = (recent_push_valid_q && recent_push_stack_q == BANK_W'(s))
                 | (free_ready && free_bank_q == BANK_W'(s))
                 | (reclaim_take && reclaim_push_cell[BANK_W-1:0] == BANK_W'(s));
      available[s] = count_q[s] != '0;
      if (pop_k_valid_q && pop_k_stack_q == BANK_W'(s)) begin
        available[s] = 1'b0;
      end
      eligible[s] = available[s] & (~pushing[s] | leads_q[s]);
    end

    // Pushed stacks are popped when no other can be, since two stacks that
    // take frees in turn would otherwise both be skipped for as long as
    // the frees alternate
    if (eligible == '0) begin
      eligible = available;
    end

    // Equal depths go to the first stack counted from the LFSR
    for (int s = 0; s < NUM_BANKS; s++) begin
      chosen[s] = eligible[s];
      for (int j = 0; j < NUM_BANKS; j++) begin
        if (j != s && eligible[j]) begin
          if (fuller_q[j][s]) begin
            chosen[s] = 1'b0;
          end
          if (!fuller_q[s][j] && BANK_W'(BANK_W'(j) - lfsr_q[BANK_W-1:0]) < BANK_W'(BANK_W'(s) - lfsr_q[BANK_W-1:0])) begin
            chosen[s] = 1'b0;
          end
        end
      end
    end
    plan_stack = '0;
    for (int s = 0; s < NUM_BANKS; s++) begin
      if (chosen[s]) begin
        plan_stack = plan_stack | BANK_W'(s);
      end
    end
    plan_valid = even_cycle & init_done & (|eligible) & (pf_count_q + PREFETCH_W'(pop_k_valid_q) < PREFETCH_W'(PREFETCH));
  end

  // A push to the planned stack lands in the issue cycle, after the top was
  // registered. The pop takes the pushed cell instead, so the push links to
  // the top as usual and the pop's completion restores that top. Otherwise
  // the completion would write the old top's next over the pushed cell.
  assign plan_forward = (free_take & (free_bank_q == plan_stack))
                      | (reclaim_take & (reclaim_push_cell[BANK_W-1:0] == plan_stack));

  // Slots the popped cell waits in the prefetch buffer, so that no cell is
  // offered within eight cycles of its free: two when it is freed at this
  // edge, one when it was pushed in the last cycle.
  always_comb begin
    plan_hold = 2'd0;
    if (recent_push_valid_q && recent_push_stack_q == plan_stack) begin
      plan_hold = 2'd1;
    end
    if (plan_forward) begin
      plan_hold = 2'd2;
    end
  end

  // Stack registers change only at the edges that end odd cycles, so the
  // planned stack's top is registered in the even cycle and issued from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr_q <= 16'hACE1;
      issue_valid_q <= 1'b0;
    end else begin
      lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
      issue_valid_q <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_cell_q <= plan_forward ? push_take_cell : {top_q[plan_stack], plan_stack};
    issue_hold_q <= plan_hold;
  end

  // Pop issue, odd cycles
  assign issue_stack = issue_cell_q[BANK_W-1:0];
  assign pop_lr_valid = issue_valid_q;
  assign pop_lr_cell = issue_cell_q;

  // Pop read, even cycles: the checked next is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_k_valid_q <= 1'b0;
      done_valid_q <= 1'b0;
    end else begin
      pop_k_valid_q <= issue_valid_q;
      done_valid_q <= pop_k_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pop_k_stack_q <= issue_stack;
    pop_k_cell_q <= issue_cell_q;
    pop_k_hold_q <= issue_hold_q;
    pop_k_followed_q <= snap_parity_q[issue_stack] == pass_num[0];
    done_stack_q <= pop_k_stack_q;
    done_cell_q <= pop_k_cell_q;
    done_next_q <= pop_lr_entry[E_NEXT_LSB +: CELL_W];
    done_uncorrectable_q <= pop_lr_uncorrectable;
    done_followed_q <= pop_k_followed_q;
  end

  // Pop completion, odd cycles. An uncorrectable or inconsistent next cuts
  // the stack; its remaining cells become orphans for reclaim.
  assign pop_next = done_uncorrectable_q ? done_cell_q : done_next_q;
  assign pop_cut = done_uncorrectable_q
                 | ((count_q[done_stack_q] != '0)
                    & ((pop_next[BANK_W-1:0] != done_stack_q) | (pop_next == done_cell_q)));
  assign cut_valid = done_valid_q & pop_cut;
  assign cut_stack = done_stack_q;

  always_comb begin
    for (int s = 0; s < NUM_BANKS; s++) begin
      top_now[s] = top_q[s];
      count_now[s] = count_q[s];
      if (done_valid_q && done_stack_q == BANK_W'(s)) begin
        if (pop_cut) begin
          count_now[s] = '0;
        end else begin
          top_now[s] = pop_next[CELL_W-1:BANK_W];
        end
      end
    end
  end

  // Stack registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_BANKS; s++) begin
        top_q[s] <= '0;
        bottom_q[s] <= ROW_W'(ROWS - 1);
        count_q[s] <= STACK_W'(ROWS);
      end
    end else begin
      top_q <= top_now;
      for (int s = 0; s < NUM_BANKS; s++) begin
        count_q[s] <= count_now[s]
                    + STACK_W'(push_valid_q && push_stack == BANK_W'(s))
                    - STACK_W'(pop_lr_valid && issue_stack == BANK_W'(s));
      end
      if (push_valid_q) begin
        top_q[push_stack] <= push_cell_q[CELL_W-1:BANK_W];
        if (push_empty) begin
          bottom_q[push_stack] <= push_cell_q[CELL_W-1:BANK_W];
        end
      end
    end
  end

  // Pop and push events. They leave two cycles after the completion, so that
  // an event after a stack's snapshot never reaches its walker before the
  // snapshot answer does.
  logic [1:0]              pop_event_valid_q;
  logic [1:0][BANK_W-1:0]  pop_event_stack_q;
  logic [1:0][CELL_W-1:0]  pop_event_cell_q;
  logic [1:0][CELL_W-1:0]  pop_event_next_q;
  logic [1:0]              pop_event_followed_q;
  logic [2:0]              push_event_valid_q;
  logic [2:0][BANK_W-1:0]  push_event_stack_q;
  logic [2:0][CELL_W-1:0]  push_event_cell_q;
  logic [2:0]              push_event_followed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_event_valid_q <= '0;
      push_event_valid_q <= '0;
    end else begin
      pop_event_valid_q <= {pop_event_valid_q[0], done_valid_q};
      push_event_valid_q <= {push_event_valid_q[1:0], push_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    pop_event_stack_q <= {pop_event_stack_q[0], done_stack_q};
    pop_event_cell_q <= {pop_event_cell_q[0], done_cell_q};
    pop_event_next_q <= {pop_event_next_q[0], pop_next};
    pop_event_followed_q <= {pop_event_followed_q[0], done_followed_q};
    push_event_stack_q <= {push_event_stack_q[1:0], push_stack};
    push_event_cell_q <= {push_event_cell_q[1:0], push_cell_q};
    push_event_followed_q <= {push_event_followed_q[1:0], snap_parity_q[push_stack] == pass_num[0]};
  end

  assign pop_ev_valid = pop_event_valid_q[1];
  assign pop_ev_stack = pop_event_stack_q[1];
  assign pop_ev_cell = pop_event_cell_q[1];
  assign pop_ev_next = pop_event_next_q[1];
  assign pop_ev_followed = pop_event_followed_q[1];
  assign push_ev_valid = push_event_valid_q[2];
  assign push_ev_stack = push_event_stack_q[2];
  assign push_ev_cell = push_event_cell_q[2];
  assign push_ev_followed = push_event_followed_q[2];

  // Prefetch buffer, oldest cell first. A cell's hold counts down at the
  // edges ending even cycles, and the head is offered only at zero.
  assign alloc_valid = rst_n & even_cycle & init_done & (pf_count_q != '0) & (pf_hold_q[0] == 2'd0);
  assign alloc_cell = pf_cell_q[0];
  assign alloc_take = alloc_valid & alloc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_count_q <= '0;
    end else begin
      pf_count_q <= pf_count_q - PREFETCH_W'(alloc_take) + PREFETCH_W'(pop_k_valid_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PREFETCH; i++) begin
      if (pop_k_valid_q && PREFETCH_W'(i) == pf_count_q - PREFETCH_W'(alloc_take)) begin
        pf_cell_q[i] <= pop_k_cell_q;
      end else if (alloc_take && i < PREFETCH - 1) begin
        pf_cell_q[i] <= pf_cell_q[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_hold_q <= '0;
    end else if (even_cycle) begin
      for (int i = 0; i < PREFETCH; i++) begin
        if (pop_k_valid_q && PREFETCH_W'(i) == pf_count_q - PREFETCH_W'(alloc_take)) begin
          pf_hold_q[i] <= pop_k_hold_q;
        end else if (alloc_take && i < PREFETCH - 1) begin
          pf_hold_q[i] <= pf_hold_q[i + 1] - 2'(pf_hold_q[i + 1] != 2'd0);
        end else begin
          pf_hold_q[i] <= pf_hold_q[i] - 2'(pf_hold_q[i] != 2'd0);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PREFETCH; i++) begin
      prefetch_valid[i] = PREFETCH_W'(i) < pf_count_q;
    end
  end

  assign prefetch_cell = pf_cell_q;

  // Stack snapshots: requested in even cycle s, taken in s+1 with the pop
  // that completes there (every push and pop before s has landed), answered
  // in s+3
  logic snap_req_q;
  logic [BANK_W-1:0] snap_stack_q;
  logic snap_taken_q;

  // The first pass walked is pass 1, so every stack starts unfollowed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_parity_q <= '0;
      snap_req_q <= 1'b0;
      snap_taken_q <= 1'b0;
      snap_rsp_valid <= 1'b0;
    end else begin
      if (snap_req_valid) begin
        snap_parity_q[snap_req_stack] <= pass_num[0];
      end
      snap_req_q <= snap_req_valid;
      snap_taken_q <= snap_req_q;
      snap_rsp_valid <= snap_taken_q;
    end
  end

  // Clock gates pass every edge while the unit is in reset. The term is
  // registered, so that no gate enable falls asynchronously.
  logic gate_reset_q;

  always_ff @(posedge clk) begin
    gate_reset_q <= !rst_n;
  end

  always_ff @(posedge clk) begin
    snap_stack_q <= snap_req_stack;
  end

  logic snap_rsp_clk;

  bls_clock_gate u_snap_rsp_gate (
    .clk         (clk),
    .enable      (snap_req_q | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (snap_rsp_clk)
  );

  always_ff @(posedge snap_rsp_clk) begin
    if (snap_req_q) begin
      snap_rsp_stack <= snap_stack_q;
      snap_rsp_count <= COUNT_W'(count_now[snap_stack_q]);
      if (count_now[snap_stack_q] == '0) begin
        snap_rsp_head <= '0;
        snap_rsp_tail <= '0;
      end else begin
        snap_rsp_head <= {top_now[snap_stack_q], snap_stack_q};
        snap_rsp_tail <= {bottom_q[snap_stack_q], snap_stack_q};
      end
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (free_take) begin
        assert (free_cell[BANK_W-1:0] == free_bank_q);
      end
      if (push_valid_q) begin
        assert (count_now[push_stack] < STACK_W'(ROWS));
      end
      if (pop_lr_valid) begin
        assert (!even_cycle);
        assert (count_q[issue_stack] != '0);
        if (push_valid_q && push_stack == issue_stack) begin
          assert (issue_cell_q == push_cell_q);
        end else begin
          assert (issue_cell_q[CELL_W-1:BANK_W] == top_q[issue_stack]);
        end
        assert (!(done_valid_q && done_stack_q == issue_stack));
      end
      assert (!(alloc_take && pf_count_q == '0));
      assert (((chosen & (chosen - 1'b1)) == '0) && ((chosen != '0) == (eligible != '0)));
    end
  end

endmodule
