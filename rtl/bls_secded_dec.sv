// SEC-DED (39,32) decoder and corrector
//
// The code is a Hsiao code: every data column has weight three and every check
// column weight one, so an odd syndrome that matches a column is one flipped
// bit, and any other nonzero syndrome is uncorrectable. The corrected codeword
// is given as well, for the scrub write-back.
module bls_secded_dec
  import hollyford_bls_pkg::*;
(
  input  logic [CODE_W-1:0]  code,
  output logic [ENTRY_W-1:0] data,
  output logic [CODE_W-1:0]  corrected_code,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [CHECK_W-1:0] syndrome;
  logic [CODE_W-1:0]  flip;

  // Syndrome
  always_comb begin
    for (int r = 0; r < CHECK_W; r++) begin
      syndrome[r] = ^(code[ENTRY_W-1:0] & SECDED_MASK[r*ENTRY_W +: ENTRY_W]) ^ code[ENTRY_W+r];
    end
  end

  // Error position
  always_comb begin
    for (int j = 0; j < ENTRY_W; j++) begin
      logic [CHECK_W-1:0] column;
      for (int r = 0; r < CHECK_W; r++) begin
        column[r] = SECDED_MASK[r*ENTRY_W + j];
      end
      flip[j] = (syndrome == column);
    end
    for (int r = 0; r < CHECK_W; r++) begin
      flip[ENTRY_W+r] = (syndrome == CHECK_W'(1 << r));
    end
  end

  assign corrected_code = code ^ flip;
  assign data = corrected_code[ENTRY_W-1:0];
  assign corrected = |flip;
  assign uncorrectable = (syndrome != '0) & ~(|flip);

endmodule
