module bls_mbist
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [NUM_MACROS-1:0] mask,
  output logic done,
  output logic fail,
  output logic [3:0] fail_macro,
  output logic [ROW_W-1:0] fail_addr,
  output logic bist_sel,
  output logic [NUM_BANKS-1:0] bank_ce,
  output logic [NUM_BANKS-1:0] bank_we,
  output logic [NUM_BANKS-1:0][ROW_W-1:0] bank_addr,
  output logic [NUM_BANKS-1:0][CODE_W-1:0] bank_wdata,
  input  logic [NUM_BANKS-1:0][CODE_W-1:0] bank_rdata,
  output logic [NUM_DESC+NUM_BITMAPS-1:0] rf_ren,
  output logic [NUM_DESC+NUM_BITMAPS-1:0][DESC_ADDR_W-1:0] rf_raddr,
  output logic [NUM_DESC+NUM_BITMAPS-1:0] rf_wen,
  output logic [NUM_DESC+NUM_BITMAPS-1:0][DESC_ADDR_W-1:0] rf_waddr,
  output logic [NUM_DESC+NUM_BITMAPS-1:0][DESC_DATA_W-1:0] rf_wdata,
  input  logic [NUM_DESC+NUM_BITMAPS-1:0][DESC_DATA_W-1:0] rf_rdata
);

endmodule
