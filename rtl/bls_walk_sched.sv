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
  output logic pass_overrun
);

endmodule
