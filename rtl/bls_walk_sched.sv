// Pass scheduler: period timing, sweep start and walker assignment
module bls_walk_sched
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic even_cycle,
  output logic [1:0] pass_num,
  output logic [15:0] pass_count,
  output logic reclaim_armed,
  output logic sweep_start,
  input  logic sweep_done,
  output logic pass_end,
  output logic qsnap_req_valid,
  output logic [QUEUE_W-1:0] qsnap_req_queue,
  output logic fsnap_req_valid,
  output logic [BANK_W-1:0] fsnap_req_stack,
  output logic [WALKERS-1:0] wk_start,
  output logic wk_start_is_stack,
  output logic [QUEUE_W-1:0] wk_start_list,
  input  logic [WALKERS-1:0] wk_busy,
  input  logic [WALKERS-1:0] wk_done,
  output logic [15:0] pass_busy_last,
  output logic [15:0] pass_busy_max,
  output logic pass_overrun,
  output logic pass_late
);

  // A period of PASS_PERIOD cycles starts with the sweep of the last pass and
  // then walks the new one. The pass number steps when the sweep is done, so the
  // sweep and reclaim still see the swept pass as current. Lists go to idle
  // walkers one per even cycle: stacks 1 to 3 first, then the queues, and stack
  // 0 once stacks 1 to 3 are walked, because its walker marks the prefetch
  // buffer and must see every cell popped during the other stack walks.

  typedef enum logic [1:0] {
    INIT,
    SWEEP,
    WALK,
    WAIT
  } phase_t;

  phase_t phase_q;

  logic [15:0]          pass_count_q;
  logic [15:0]          elapsed_q;
  logic [QUEUE_W:0]     next_queue_q;
  logic [NUM_BANKS-1:0] stack_started_q;
  logic [WALKERS-1:0]   stack_walker_q;

  // Period timing. An overrun period is followed at once by the next one.
  logic expired;
  logic period_start;

  assign expired = (elapsed_q >= 16'(PASS_PERIOD - 1));
  assign period_start = (phase_q == WAIT) && expired;

  // What to hand out next
  logic                 queues_left;
  logic                 upper_stacks_left;
  logic [BANK_W-1:0]    upper_stack;
  logic                 upper_stacks_walked;
  logic                 stack0_ready;
  logic                 all_assigned;
  logic                 any_idle;
  logic [WALKER_ID_W-1:0] idle_walker;
  logic                 assign_now;
  logic                 assign_stack;
  logic [BANK_W-1:0]    assign_stack_id;

  assign queues_left = !next_queue_q[QUEUE_W];
  assign upper_stacks_left = (stack_started_q[NUM_BANKS-1:1] != '1);
  assign upper_stacks_walked = !upper_stacks_left && ((stack_walker_q & wk_busy) == '0);
  assign stack0_ready = !stack_started_q[0] && upper_stacks_walked;
  assign all_assigned = !queues_left && (stack_started_q == '1);

  always_comb begin
    upper_stack = '0;
    for (int s = NUM_BANKS - 1; s >= 1; s--) begin
      if (!stack_started_q[s]) begin
        upper_stack = BANK_W'(s);
      end
    end
  end

  always_comb begin
    idle_walker = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (!wk_busy[w]) begin
        idle_walker = WALKER_ID_W'(w);
      end
    end
  end

  assign any_idle = (wk_busy != '1);
  assign assign_stack = upper_stacks_left || stack0_ready;
  assign assign_stack_id = upper_stacks_left ? upper_stack : '0;
  assign assign_now = (phase_q == WALK) && even_cycle && any_idle && (assign_stack || queues_left);

  // Snapshot request and walker start in the same cycle
  assign qsnap_req_valid = assign_now && !assign_stack;
  assign qsnap_req_queue = next_queue_q[QUEUE_W-1:0];
  assign fsnap_req_valid = assign_now && assign_stack;
  assign fsnap_req_stack = assign_stack_id;
  assign wk_start_is_stack = assign_stack;
  assign wk_start_list = assign_stack ? QUEUE_W'(assign_stack_id) : next_queue_q[QUEUE_W-1:0];

  always_comb begin
    wk_start = '0;
    if (assign_now) begin
      wk_start[idle_walker] = 1'b1;
    end
  end

  // The last walk has ended when every list is handed out and every walker is idle
  assign pass_end = (phase_q == WALK) && all_assigned && (wk_busy == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= INIT;
      pass_count_q <= '0;
      elapsed_q <= '0;
      next_queue_q <= '0;
      stack_started_q <= '0;
      stack_walker_q <= '0;
      sweep_start <= 1'b0;
      pass_overrun <= 1'b0;
      pass_late <= 1'b0;
      reclaim_armed <= 1'b0;
      pass_busy_last <= '0;
      pass_busy_max <= '0;
    end else begin
      sweep_start <= 1'b0;
      pass_overrun <= 1'b0;

      // Half the period gone and the pass still running
      pass_late <= (phase_q == SWEEP || phase_q == WALK) && elapsed_q >= 16'(PASS_PERIOD / 2);

      if (elapsed_q != '1) begin
        elapsed_q <= elapsed_q + 16'd1;
      end

      // Work still running when the period runs out
      if ((phase_q == SWEEP || phase_q == WALK) && elapsed_q == 16'(PASS_PERIOD - 1) && !pass_end) begin
        pass_overrun <= 1'b1;
      end

      if (assign_now) begin
        if (assign_stack) begin
          stack_started_q[assign_stack_id] <= 1'b1;
        end else begin
          next_queue_q <= next_queue_q + (QUEUE_W+1)'(1);
        end
        stack_walker_q[idle_walker] <= assign_stack && (assign_stack_id != '0);
      end

      case (phase_q)
        INIT: begin
          // No sweep in the first period: the bitmaps were cleared at reset
          if (init_done) begin
            phase_q <= WALK;
            elapsed_q <= '0;
            pass_count_q <= pass_count_q + 16'd1;
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            phase_q <= WALK;
            pass_count_q <= pass_count_q + 16'd1;
          end
        end
        WALK: begin
          if (pass_end) begin
            if (expired) begin
              phase_q <= SWEEP;
            end else begin
              phase_q <= WAIT;
            end
            sweep_start <= expired;
            if (expired) begin
              elapsed_q <= '0;
            end
            next_queue_q <= '0;
            stack_started_q <= '0;
            pass_busy_last <= elapsed_q;
            if (elapsed_q > pass_busy_max) begin
              pass_busy_max <= elapsed_q;
            end
            if (pass_count_q >= 16'd2) begin
              reclaim_armed <= 1'b1;
            end
          end
        end
        WAIT: begin
          if (period_start) begin
            phase_q <= SWEEP;
            sweep_start <= 1'b1;
            elapsed_q <= '0;
          end
        end
        default: begin
          phase_q <= INIT;
        end
      endcase
    end
  end

  assign pass_count = pass_count_q;
  assign pass_num = pass_count_q[1:0];

endmodule
