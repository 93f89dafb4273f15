module bls_accounting
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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

endmodule
