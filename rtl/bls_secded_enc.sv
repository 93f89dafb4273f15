// SEC-DED (39,32) encoder
module bls_secded_enc
  import hollyford_bls_pkg::*;
(
  input  logic [ENTRY_W-1:0] data,
  output logic [CODE_W-1:0]  code
);

  logic [CHECK_W-1:0] check;

  always_comb begin
    for (int r = 0; r < CHECK_W; r++) begin
      check[r] = ^(data & SECDED_MASK[r*ENTRY_W +: ENTRY_W]);
    end
  end

  assign code = {check, data};

endmodule
