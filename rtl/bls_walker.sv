// Walker: chases one queue or free stack from its snapshot
module bls_walker
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] pass_num,
  input  logic start,
  input  logic start_is_stack,
  input  logic [QUEUE_W-1:0] start_list,
  output logic busy,
  output logic done,
  input  logic qsnap_rsp_valid,
  input  logic [QUEUE_W-1:0] qsnap_rsp_queue,
  input  logic [CELL_W-1:0] qsnap_rsp_head,
  input  logic [CELL_W-1:0] qsnap_rsp_tail,
  input  logic [COUNT_W-1:0] qsnap_rsp_count,
  input  logic qsnap_rsp_broken,
  input  logic qsnap_rsp_tail_live,
  input  logic fsnap_rsp_valid,
  input  logic [BANK_W-1:0] fsnap_rsp_stack,
  input  logic [CELL_W-1:0] fsnap_rsp_head,
  input  logic [CELL_W-1:0] fsnap_rsp_tail,
  input  logic [COUNT_W-1:0] fsnap_rsp_count,
  input  logic deq_ev_valid,
  input  logic [QUEUE_W-1:0] deq_ev_queue,
  input  logic [CELL_W-1:0] deq_ev_cell,
  input  logic [CELL_W-1:0] deq_ev_next,
  input  logic deq_ev_followed,
  input  logic pop_ev_valid,
  input  logic [BANK_W-1:0] pop_ev_stack,
  input  logic [CELL_W-1:0] pop_ev_cell,
  input  logic [CELL_W-1:0] pop_ev_next,
  input  logic pop_ev_followed,
  input  logic push_ev_valid,
  input  logic [BANK_W-1:0] push_ev_stack,
  input  logic push_ev_followed,
  output logic rd_valid,
  output logic [CELL_W-1:0] rd_cell,
  input  logic rd_grant,
  input  logic raw_valid,
  input  logic [ENTRY_W-1:0] raw_entry,
  input  logic chk_valid,
  input  logic [ENTRY_W-1:0] chk_entry,
  input  logic chk_replay,
  input  logic chk_uncorrectable,
  output logic mark_valid,
  output logic [CELL_W-1:0] mark_cell,
  output logic [1:0] mark_arrival,
  input  logic mark_ready,
  input  logic [7:0] prefetch_valid,
  input  logic [7:0][CELL_W-1:0] prefetch_cell,
  output logic flag_valid,
  output logic [2:0] flag_kind,
  output logic [CELL_W-1:0] flag_cell,
  output logic [QUEUE_W-1:0] flag_list,
  output logic flag_stack
);

  // A walker takes the snapshot of its list and follows the next pointers from
  // the head, one read a cycle while its bank is granted. The next address is
  // taken from the raw bank output in the cycle after the read, and the checked
  // entry one cycle later confirms the cell (mark, owner, end and count checks).
  // When the checked next differs from the raw one, the replay comes a cycle
  // after the checked entry: we drop every read issued since and read again
  // from the checked next. We count the followed removals from the list; one
  // that passes our position squashes the reads in flight and we resume at the
  // next of the removed cell.

  // Room for the marks of two reads in flight, one being issued and one waiting
  localparam int MARK_DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    SNAP,
    WALK,
    DRAIN,
    PREFETCH,
    FLUSH
  } state_t;

  state_t state_q;

  // List and snapshot
  logic                 is_stack_q;
  logic [QUEUE_W-1:0]   list_q;
  logic [CELL_W-1:0]    tail_q;
  logic [COUNT_W-1:0]   count_q;

  // Position and removals
  logic [COUNT_W-1:0]   pos_q;
  logic [COUNT_W-1:0]   removed_q;
  logic [COUNT_W-1:0]   above_q;
  logic                 at_removed_q;
  logic                 removed_last_q;
  logic                 last1_q;
  logic                 last2_q;
  logic                 above_zero_q;
  logic                 overtaken_q;
  logic                 xlink_seen_q;

  // Reads: pending issue, raw stage, checked stage
  logic                 iss_pend_q;
  logic [CELL_W-1:0]    iss_cell_q;
  logic                 raw_live_q;
  logic [CELL_W-1:0]    raw_cell_q;
  logic                 raw_out_q;
  logic                 chk_live_q;
  logic [CELL_W-1:0]    chk_cell_q;
  logic                 chk_at_tail_q;
  logic                 chk_out_q;
  logic                 replay_armed_q;
  logic [CELL_W-1:0]    replay_cell_q;

  // Mark queue
  logic [MARK_DEPTH-1:0][CELL_W-1:0] mq_cell_q;
  logic [MARK_DEPTH-1:0][1:0]        mq_arrival_q;
  logic [1:0]                        mq_wr_q;
  logic [1:0]                        mq_rd_q;
  logic [2:0]                        mq_count_q;

  // Prefetch slots still to mark
  logic [7:0]           pf_mask_q;

  // Snapshot response for our list
  logic                 snap_hit;
  logic [CELL_W-1:0]    snap_head;
  logic [CELL_W-1:0]    snap_tail;
  logic [COUNT_W-1:0]   snap_count;
  logic                 snap_skip;
  logic                 is_stack0;

  assign snap_hit = (state_q == SNAP) &&
                    (is_stack_q ? (fsnap_rsp_valid && fsnap_rsp_stack == list_q[BANK_W-1:0])
                                : (qsnap_rsp_valid && qsnap_rsp_queue == list_q));
  assign snap_head = is_stack_q ? fsnap_rsp_head : qsnap_rsp_head;
  assign snap_tail = is_stack_q ? fsnap_rsp_tail : qsnap_rsp_tail;
  assign snap_count = is_stack_q ? fsnap_rsp_count : qsnap_rsp_count;
  assign snap_skip = (snap_count == '0) || (!is_stack_q && qsnap_rsp_broken);
  assign is_stack0 = is_stack_q && (list_q[BANK_W-1:0] == '0);

  // Followed removals and pushes on our list
  logic                 walking;
  logic                 deq_hit;
  logic                 pop_hit;
  logic                 push_hit;
  logic                 removal;
  logic [CELL_W-1:0]    removal_next;

  assign walking = (state_q == WALK);
  assign deq_hit = walking && !is_stack_q && deq_ev_valid && deq_ev_followed && (deq_ev_queue == list_q);
  assign pop_hit = walking && is_stack_q && pop_ev_valid && pop_ev_followed && (pop_ev_stack == list_q[BANK_W-1:0]);
  assign push_hit = walking && is_stack_q && push_ev_valid && push_ev_followed && (push_ev_stack == list_q[BANK_W-1:0]);

  // A pop removes a snapshot cell only once the cells pushed since are gone
  assign removal = deq_hit || (pop_hit && above_zero_q);
  assign removal_next = is_stack_q ? pop_ev_next : deq_ev_next;

  // Replay of the read checked in the last cycle. The cell being checked now
  // was read from that read's raw next, so its check is dropped too.
  logic                 replay;

  assign replay = walking && replay_armed_q && chk_replay;

  // Checked stage: confirm the cell at position pos_q + 1
  logic                 chk_here;
  logic [CELL_W-1:0]    chk_next;
  logic                 chk_at_end;
  logic                 owner_ok;
  logic                 chk_bad;
  logic                 chk_stop;
  logic                 issue_stop;
  logic                 flag_xlink;
  logic                 flag_broken;
  logic                 flag_mismatch;

  assign chk_here = walking && chk_live_q && chk_valid && !replay;
  assign chk_next = chk_entry[E_NEXT_LSB +: CELL_W];
  assign chk_at_end = (chk_next == chk_cell_q);
  assign owner_ok = is_stack_q ? (chk_entry[E_STATE] == STATE_FREE && chk_entry[E_OWNER_LSB +: QUEUE_W] == '0)
                               : (chk_entry[E_STATE] == STATE_QUEUED && chk_entry[E_OWNER_LSB +: QUEUE_W] == list_q);
  assign chk_bad = chk_here && chk_uncorrectable;
  assign chk_stop = chk_here && (chk_uncorrectable || chk_at_tail_q || chk_at_end || last1_q);

  // Reads are stopped without the end-of-list compare, which is too deep for
  // the grant. A read issued in the cycle in which a walk meets an end of list
  // is dropped in DRAIN.
  assign issue_stop = chk_here && (chk_uncorrectable || chk_at_tail_q || last1_q);

  assign flag_xlink = chk_here && !chk_uncorrectable && !owner_ok && !overtaken_q && !xlink_seen_q;
  assign flag_mismatch = chk_here && !chk_uncorrectable && chk_at_tail_q && !last1_q;
  assign flag_broken = chk_here && !chk_uncorrectable && !chk_at_tail_q && (chk_at_end || last1_q);

  // Walk end and overtaking
  logic                 complete;
  logic                 end_now;
  logic                 overtake;

  assign complete = removal && removed_last_q;
  assign end_now = chk_stop || complete;
  assign overtake = removal && !removed_last_q && !chk_here && at_removed_q;

  // Read issue. The raw next goes through one multiplexer to rd_cell; every
  // select below comes from flops, so the bank output sees only that mux.
  logic                 raw_here;
  logic [CELL_W-1:0]    raw_next;
  logic                 raw_is_tail;
  logic                 raw_is_last;
  logic                 room;
  logic                 want_raw;
  logic                 want_chk;
  logic                 want_iss;
  logic                 want;
  logic                 granted;

  assign raw_here = walking && raw_live_q && raw_valid;
  assign raw_next = raw_entry[E_NEXT_LSB +: CELL_W];
  assign raw_is_tail = (raw_cell_q == tail_q);
  assign raw_is_last = chk_live_q ? last2_q : last1_q;
  assign room = ({1'b0, mq_count_q} + {3'b0, chk_live_q} + {3'b0, raw_live_q}) < 4'(MARK_DEPTH);

  assign want_raw = raw_here && !raw_is_tail && !raw_is_last && !replay && !issue_stop && !complete && !overtake;
  assign want_chk = replay && !complete && !overtake;
  assign want_iss = walking && iss_pend_q && !replay && !issue_stop && !complete && !overtake;
  assign want = want_raw || want_chk || want_iss;

  assign rd_valid = want && room;
  assign rd_cell = want_raw ? raw_next : (want_chk ? replay_cell_q : iss_cell_q);
  assign granted = rd_valid && rd_grant;

  // Mark sources
  logic                 pf_pick_any;
  logic [2:0]           pf_pick;
  logic                 pf_push;
  logic                 mq_push;
  logic [CELL_W-1:0]    mq_push_cell;
  logic [1:0]           mq_push_arrival;
  logic                 mq_pop;

  // Highest slot first: the buffer shifts its cells toward slot 0 on an
  // allocation, so a cell not yet marked can only move to a slot still ahead.
  always_comb begin
    pf_pick = '0;
    for (int i = 0; i < 8; i++) begin
      if (pf_mask_q[i]) begin
        pf_pick = 3'(i);
      end
    end
  end

  assign pf_pick_any = |pf_mask_q;
  assign pf_push = (state_q == PREFETCH) && pf_pick_any && prefetch_valid[pf_pick] && (mq_count_q < 3'(MARK_DEPTH));

  // A broken queue is not walked, but its tail is marked, because the next
  // enqueue to it still rewrites the tail's link and reclaim must not hand
  // that cell to another list meanwhile. A severed queue's enqueues link no
  // old tail, and a tail read with a parity error is not linked either, so
  // neither is marked. Such a cell may be on another list by now.
  logic                 tail_push;

  assign tail_push = snap_hit && !is_stack_q && qsnap_rsp_broken && qsnap_rsp_tail_live;

  // Prefetch, tail and uncorrectable marks carry the current pass, so the marker skips its check
  assign mq_push = chk_here || pf_push || tail_push;
  assign mq_push_cell = chk_here ? chk_cell_q : (tail_push ? snap_tail : prefetch_cell[pf_pick]);
  assign mq_push_arrival = (chk_here && !chk_uncorrectable) ? chk_entry[E_PASS_LSB +: 2] : pass_num;
  assign mq_pop = mark_valid && mark_ready;

  assign mark_valid = (mq_count_q != '0);
  assign mark_cell = mq_cell_q[mq_rd_q];
  assign mark_arrival = mq_arrival_q[mq_rd_q];

  // Clock gates pass every edge while the unit is in reset. The term is
  // registered, so that no gate enable falls asynchronously.
  logic gate_reset_q;

  always_ff @(posedge clk) begin
    gate_reset_q <= !rst_n;
  end

  logic mark_queue_clk;

  bls_clock_gate u_mark_queue_gate (
    .clk         (clk),
    .enable      (mq_push | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (mark_queue_clk)
  );

  always_ff @(posedge mark_queue_clk) begin
    if (mq_push) begin
      mq_cell_q[mq_wr_q] <= mq_push_cell;
      mq_arrival_q[mq_wr_q] <= mq_push_arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_wr_q <= '0;
      mq_rd_q <= '0;
      mq_count_q <= '0;
    end else begin
      if (mq_push) begin
        mq_wr_q <= mq_wr_q + 2'd1;
      end
      if (mq_pop) begin
        mq_rd_q <= mq_rd_q + 2'd1;
      end
      mq_count_q <= mq_count_q + {2'b0, mq_push} - {2'b0, mq_pop};
    end
  end

  // Position bookkeeping
  logic [COUNT_W-1:0]   count_next;
  logic [COUNT_W-1:0]   pos_next;
  logic [COUNT_W-1:0]   removed_next;
  logic [COUNT_W-1:0]   above_next;

  always_comb begin
    count_next = count_q;
    pos_next = pos_q;
    removed_next = removed_q;
    above_next = above_q;
    if (snap_hit) begin
      count_next = snap_count;
      pos_next = '0;
      removed_next = '0;
      above_next = '0;
    end else begin
      if (removal) begin
        removed_next = removed_q + COUNT_W'(1);
      end
      if (overtake) begin
        pos_next = removed_q + COUNT_W'(1);
      end else if (chk_here) begin
        pos_next = pos_q + COUNT_W'(1);
      end
      if (push_hit) begin
        above_next = above_q + COUNT_W'(1);
      end else if (pop_hit && !above_zero_q) begin
        above_next = above_q - COUNT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    count_q <= count_next;
    pos_q <= pos_next;
    removed_q <= removed_next;
    above_q <= above_next;
    at_removed_q <= (removed_next == pos_next);
    removed_last_q <= ({1'b0, removed_next} + 15'd1 == {1'b0, count_next});
    last1_q <= ({1'b0, pos_next} + 15'd1 == {1'b0, count_next});
    last2_q <= ({1'b0, pos_next} + 15'd2 == {1'b0, count_next});
    above_zero_q <= (above_next == '0);
  end

  // List, snapshot and read cells
  always_ff @(posedge clk) begin
    if (start && state_q == IDLE) begin
      is_stack_q <= start_is_stack;
      list_q <= start_list;
    end
    if (snap_hit) begin
      tail_q <= snap_tail;
    end

    if (snap_hit) begin
      iss_cell_q <= snap_head;
    end else if (overtake) begin
      iss_cell_q <= removal_next;
    end else if (want) begin
      iss_cell_q <= rd_cell;
    end

    raw_cell_q <= rd_cell;
    chk_cell_q <= raw_cell_q;
    chk_at_tail_q <= raw_is_tail;
    if (chk_here) begin
      replay_cell_q <= chk_next;
    end
  end

  // Walk control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      iss_pend_q <= 1'b0;
      raw_live_q <= 1'b0;
      chk_live_q <= 1'b0;
      raw_out_q <= 1'b0;
      chk_out_q <= 1'b0;
      replay_armed_q <= 1'b0;
      overtaken_q <= 1'b0;
      xlink_seen_q <= 1'b0;
      pf_mask_q <= '0;
    end else begin
      raw_out_q <= granted;
      chk_out_q <= raw_out_q;
      raw_live_q <= granted;
      chk_live_q <= walking && raw_live_q && !replay && !end_now && !overtake;
      replay_armed_q <= chk_here && !chk_stop;

      if (overtake) begin
        iss_pend_q <= 1'b1;
      end else if (end_now || !walking) begin
        iss_pend_q <= 1'b0;
      end else if (want) begin
        iss_pend_q <= !granted;
      end

      if (overtake) begin
        overtaken_q <= 1'b1;
      end
      if (flag_xlink) begin
        xlink_seen_q <= 1'b1;
      end

      if (pf_push || (state_q == PREFETCH && pf_pick_any && !prefetch_valid[pf_pick])) begin
        pf_mask_q[pf_pick] <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SNAP;
          end
        end
        SNAP: begin
          if (snap_hit) begin
            overtaken_q <= 1'b0;
            xlink_seen_q <= 1'b0;
            if (!snap_skip) begin
              state_q <= WALK;
              iss_pend_q <= 1'b1;
            end else if (is_stack0) begin
              state_q <= PREFETCH;
              pf_mask_q <= prefetch_valid;
            end else begin
              state_q <= FLUSH;
            end
          end
        end
        WALK: begin
          if (end_now) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (!raw_out_q && !chk_out_q) begin
            if (is_stack0) begin
              state_q <= PREFETCH;
              pf_mask_q <= prefetch_valid;
            end else begin
              state_q <= FLUSH;
            end
          end
        end
        PREFETCH: begin
          if (!pf_pick_any) begin
            state_q <= FLUSH;
          end
        end
        FLUSH: begin
          if (mq_count_q == '0) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);
  assign done = (state_q == FLUSH) && (mq_count_q == '0);

  // Flags, one a cycle
  logic                 flag_now;
  logic [2:0]           flag_kind_now;

  // The kind is the flag's bit number in FLAGS
  always_comb begin
    flag_now = 1'b1;
    if (chk_bad) begin
      flag_kind_now = 3'(FLAG_UNCORRECTABLE);
    end else if (flag_xlink) begin
      flag_kind_now = 3'(FLAG_CROSS_LINK);
    end else if (flag_broken) begin
      flag_kind_now = 3'(FLAG_BROKEN_LIST);
    end else if (flag_mismatch) begin
      flag_kind_now = 3'(FLAG_COUNT_MISMATCH);
    end else begin
      flag_now = 1'b0;
      flag_kind_now = 3'(FLAG_CROSS_LINK);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= flag_now;
    end
  end

  always_ff @(posedge clk) begin
    if (flag_now) begin
      flag_kind <= flag_kind_now;
      flag_cell <= chk_cell_q;
      flag_list <= is_stack_q ? {7'h7F, list_q[BANK_W-1:0]} : list_q;
      flag_stack <= is_stack_q;
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(chk_live_q && !chk_valid))
        else $error("walker: checked entry missing for a live read");
      assert (!(raw_live_q && !raw_valid))
        else $error("walker: raw entry missing for a live read");
      assert (!(pop_hit && push_hit))
        else $error("walker: push and pop of one stack in one cycle");
      assert (!(start && state_q != IDLE))
        else $error("walker: start while busy");
      assert (!(mq_push && mq_count_q == 3'(MARK_DEPTH)))
        else $error("walker: mark queue overflow");
      assert (!(removed_q > pos_q && walking))
        else $error("walker: removals ahead of the walk position");
    end
  end

endmodule
