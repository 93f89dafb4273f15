module bls_tap
  import hollyford_bls_pkg::*;
(
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic test_mode,
  output logic mbist_start,
  output logic [NUM_MACROS-1:0] mbist_mask,
  input  logic mbist_done,
  input  logic mbist_fail,
  input  logic [3:0] mbist_fail_macro,
  input  logic [ROW_W-1:0] mbist_fail_addr
);

endmodule
