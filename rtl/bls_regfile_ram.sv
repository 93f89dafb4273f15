// Descriptor and bitmap regfile wrapper; the BIST multiplexer is the last logic before the macro pins
module bls_regfile_ram
  import hollyford_bls_pkg::*;
(
  input  logic                   clk,
  input  logic                   ren,
  input  logic [DESC_ADDR_W-1:0] raddr,
  output logic [DESC_DATA_W-1:0] rdata,
  input  logic                   wen,
  input  logic [DESC_ADDR_W-1:0] waddr,
  input  logic [DESC_DATA_W-1:0] wdata,
  input  logic [DESC_DATA_W-1:0] wmask,
  input  logic                   bist_sel,
  input  logic                   bist_ren,
  input  logic [DESC_ADDR_W-1:0] bist_raddr,
  input  logic                   bist_wen,
  input  logic [DESC_ADDR_W-1:0] bist_waddr,
  input  logic [DESC_DATA_W-1:0] bist_wdata
);

  logic                   ram_ren;
  logic [DESC_ADDR_W-1:0] ram_raddr;
  logic                   ram_wen;
  logic [DESC_ADDR_W-1:0] ram_waddr;
  logic [DESC_DATA_W-1:0] ram_wdata;
  logic [DESC_DATA_W-1:0] ram_wmask;

  assign ram_ren = bist_sel ? bist_ren : ren;
  assign ram_raddr = bist_sel ? bist_raddr : raddr;
  assign ram_wen = bist_sel ? bist_wen : wen;
  assign ram_waddr = bist_sel ? bist_waddr : waddr;
  assign ram_wdata = bist_sel ? bist_wdata : wdata;
  assign ram_wmask = bist_sel ? '1 : wmask;

  // Each macro clock runs only on an access, in every mode
  logic read_clk;
  logic write_clk;

  bls_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ram_ren),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  bls_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (ram_wen),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ram_ren),
    .raddr_in  (ram_raddr),
    .rdata_out (rdata),
    .wen_in    (ram_wen),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask)
  );

endmodule
