// Macro enables and walker reads counted after initialization
module macro_access_link (
  input logic clk,
  input logic ram_ce,
  input logic ram_we
);
  longint cycles = 0;
  longint enables = 0;
  longint writes = 0;

  always @(posedge clk) begin
    if (hollyford_bls_tb.dut.init_done) begin
      cycles++;
      if (ram_ce)
        enables++;
      if (ram_ce && ram_we)
        writes++;
    end
  end

  final
    $display("ACCESS %m cycles %0d enables %0d writes %0d", cycles, enables, writes);
endmodule

module macro_access_regfile (
  input logic clk,
  input logic ram_ren,
  input logic ram_wen
);
  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;

  always @(posedge clk) begin
    if (hollyford_bls_tb.dut.init_done) begin
      cycles++;
      if (ram_ren)
        reads++;
      if (ram_wen)
        writes++;
    end
  end

  final
    $display("ACCESS %m cycles %0d reads %0d writes %0d", cycles, reads, writes);
endmodule

module macro_access_walker (
  input logic clk,
  input logic rd_valid,
  input logic rd_grant,
  input logic mq_push
);
  longint reads = 0;
  longint marks = 0;

  always @(posedge clk) begin
    if (hollyford_bls_tb.dut.init_done) begin
      if (rd_valid && rd_grant)
        reads++;
      if (mq_push)
        marks++;
    end
  end

  final
    $display("WALK %m reads %0d marks %0d", reads, marks);
endmodule

bind bls_link_ram macro_access_link access(.*);
bind bls_regfile_ram macro_access_regfile access(.*);
bind bls_walker macro_access_walker access(.*);
