// Reclaim: returns checked orphan candidates to their free stacks
module bls_reclaim
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] pass_num,
  input  logic enable,
  input  logic cand_valid,
  input  logic [CELL_W-1:0] cand_cell,
  output logic cand_ready,
  output logic rc_rd_valid,
  output logic [CELL_W-1:0] rc_rd_cell,
  input  logic rc_rd_grant,
  input  logic rc_rd_rsp_valid,
  input  logic [ENTRY_W-1:0] rc_rd_entry,
  input  logic rc_rd_uncorrectable,
  input  logic [1:0] enq_lw_valid,
  input  logic [1:0][CELL_W-1:0] enq_lw_cell,
  input  logic [1:0][ENTRY_W-1:0] enq_lw_data,
  input  logic push_lw_valid,
  input  logic [CELL_W-1:0] push_lw_cell,
  input  logic [WALKERS-1:0] wk_flag_valid,
  input  logic [WALKERS-1:0][2:0] wk_flag_kind,
  input  logic [WALKERS-1:0][QUEUE_W-1:0] wk_flag_list,
  input  logic [WALKERS-1:0] wk_flag_stack,
  input  logic fsnap_req_valid,
  input  logic [BANK_W-1:0] fsnap_req_stack,
  input  logic cut_valid,
  input  logic [BANK_W-1:0] cut_stack,
  output logic push_valid,
  output logic [CELL_W-1:0] push_cell,
  input  logic push_ready,
  output logic reclaim_ev_valid,
  output logic [CELL_W-1:0] reclaim_ev_cell
);

  // One candidate at a time: read its link entry, check that it was last
  // written two or more passes back, then push it on its free stack. We watch
  // every posted enqueue and free write from the moment the candidate is taken
  // until the push is accepted, and drop the candidate if one writes the entry
  // or links to it. A stack whose walk stopped at an uncorrectable word still
  // holds the unmarked cells below that word, so we drop every candidate of
  // its bank until a pop cuts the stack or its next walk starts.

  typedef enum logic [1:0] {
    IDLE,
    READ,
    RESP,
    PUSH
  } state_t;

  state_t state_q;

  // Stacks held back from reclaim
  logic [NUM_BANKS-1:0] held_q;
  logic [NUM_BANKS-1:0] walk_stopped;

  always_comb begin
    walk_stopped = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (wk_flag_valid[w] && wk_flag_stack[w] && wk_flag_kind[w] == 3'(FLAG_UNCORRECTABLE)) begin
        walk_stopped[wk_flag_list[w][BANK_W-1:0]] = 1'b1;
      end
    end
  end

  // A find that lands after the pop's cut holds the stack until its next walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      for (int s = 0; s < NUM_BANKS; s++) begin
        if (walk_stopped[s]) begin
          held_q[s] <= 1'b1;
        end
        if ((fsnap_req_valid && fsnap_req_stack == BANK_W'(s)) || (cut_valid && cut_stack == BANK_W'(s))) begin
          held_q[s] <= 1'b0;
        end
      end
    end
  end

  logic [CELL_W-1:0] cell_q;
  logic [1:0]        pass_q;
  logic              hit_q;
  logic              allowed;

  // Posted writes that touch the candidate
  logic hit_now;

  always_comb begin
    hit_now = push_lw_valid && (push_lw_cell == cell_q);
    for (int i = 0; i < 2; i++) begin
      if (enq_lw_valid[i] && (enq_lw_cell[i] == cell_q || enq_lw_data[i][E_NEXT_LSB +: CELL_W] == cell_q)) begin
        hit_now = 1'b1;
      end
    end
  end

  // Entry age, against the pass that was current when the candidate was taken
  logic [1:0] arrival;
  logic       entry_old;

  assign arrival = rc_rd_entry[E_PASS_LSB +: 2];
  assign entry_old = (arrival != pass_q) && (arrival != pass_q - 2'd1);

  assign allowed = enable && !held_q[cell_q[BANK_W-1:0]];
  assign cand_ready = (state_q == IDLE);
  assign rc_rd_valid = (state_q == READ) && allowed;
  assign rc_rd_cell = cell_q;
  assign push_valid = (state_q == PUSH) && allowed && !hit_q && !hit_now;
  assign push_cell = cell_q;

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      cell_q <= cand_cell;
      pass_q <= pass_num;
    end
    reclaim_ev_cell <= cell_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hit_q <= 1'b0;
      reclaim_ev_valid <= 1'b0;
    end else begin
      reclaim_ev_valid <= push_valid && push_ready;
      hit_q <= (state_q != IDLE) && (hit_q || hit_now);

      case (state_q)
        IDLE: begin
          // With reclaim off a candidate is taken and dropped
          if (cand_valid && enable) begin
            state_q <= READ;
          end
        end
        READ: begin
          if (!allowed) begin
            state_q <= IDLE;
          end else if (rc_rd_grant) begin
            state_q <= RESP;
          end
        end
        RESP: begin
          if (rc_rd_rsp_valid) begin
            if (allowed && entry_old && !rc_rd_uncorrectable && !hit_q && !hit_now) begin
              state_q <= PUSH;
            end else begin
              state_q <= IDLE;
            end
          end
        end
        PUSH: begin
          if (!allowed || hit_q || hit_now || push_ready) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
