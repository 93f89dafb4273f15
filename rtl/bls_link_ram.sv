// Link bank wrapper; the BIST multiplexer is the last logic before the macro pins
module bls_link_ram
  import hollyford_bls_pkg::*;
(
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [ROW_W-1:0]  addr,
  input  logic [CODE_W-1:0] wdata,
  output logic [CODE_W-1:0] rdata,
  input  logic              bist_sel,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [ROW_W-1:0]  bist_addr,
  input  logic [CODE_W-1:0] bist_wdata
);

  logic              ram_ce;
  logic              ram_we;
  logic [ROW_W-1:0]  ram_addr;
  logic [CODE_W-1:0] ram_wdata;

  assign ram_ce = bist_sel ? bist_ce : ce;
  assign ram_we = bist_sel ? bist_we : we;
  assign ram_addr = bist_sel ? bist_addr : addr;
  assign ram_wdata = bist_sel ? bist_wdata : wdata;

  // The bank clock runs only on an access, in every mode
  logic ram_clk;

  bls_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (1'b0),
    .gated_clk   (ram_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
