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
  output logic push_valid,
  output logic [CELL_W-1:0] push_cell,
  input  logic push_ready,
  output logic reclaim_ev_valid,
  output logic [CELL_W-1:0] reclaim_ev_cell
);

endmodule
