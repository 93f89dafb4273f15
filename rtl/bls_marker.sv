module bls_marker
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic marker_init_done,
  input  logic [1:0] pass_num,
  input  logic sweep_start,
  output logic sweep_done,
  input  logic [WALKERS-1:0] mark_valid,
  input  logic [WALKERS-1:0][CELL_W-1:0] mark_cell,
  input  logic [WALKERS-1:0][1:0] mark_arrival,
  output logic [WALKERS-1:0] mark_ready,
  output logic flag_valid,
  output logic [CELL_W-1:0] flag_cell,
  output logic cand_valid,
  output logic [CELL_W-1:0] cand_cell,
  input  logic cand_ready,
  output logic [NUM_BITMAPS-1:0] bmp_ren,
  output logic [NUM_BITMAPS-1:0][DESC_ADDR_W-1:0] bmp_raddr,
  input  logic [NUM_BITMAPS-1:0][DESC_DATA_W-1:0] bmp_rdata,
  output logic [NUM_BITMAPS-1:0] bmp_wen,
  output logic [NUM_BITMAPS-1:0][DESC_ADDR_W-1:0] bmp_waddr,
  output logic [NUM_BITMAPS-1:0][DESC_DATA_W-1:0] bmp_wdata,
  output logic [NUM_BITMAPS-1:0][DESC_DATA_W-1:0] bmp_wmask
);

endmodule
