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

  // Weight-three syndromes that match no column
  function automatic logic [2**CHECK_W-1:0] unused_table();
    logic [2**CHECK_W-1:0] table_bits;
    table_bits = '0;
    for (int v = 0; v < 2**CHECK_W; v++) begin
      int weight;
      weight = 0;
      for (int r = 0; r < CHECK_W; r++) begin
        weight += (v >> r) & 1;
      end
      table_bits[v] = (weight == 3);
    end
    for (int j = 0; j < ENTRY_W; j++) begin
      logic [CHECK_W-1:0] column;
      for (int r = 0; r < CHECK_W; r++) begin
        column[r] = SECDED_MASK[r*ENTRY_W + j];
      end
      table_bits[column] = 1'b0;
    end
    return table_bits;
  endfunction

  localparam logic [2**CHECK_W-1:0] UNUSED = unused_table();

  logic [CHECK_W-1:0] syndrome;
  logic [CODE_W-1:0]  flip;

  // Syndrome
  always_comb begin
    for (int r = 0; r < CHECK_W; r++) begin
      syndrome[r] = ^(code[ENTRY_W-1:0] & SECDED_MASK[r*ENTRY_W +: ENTRY_W]) ^ code[ENTRY_W+r];
    end
  end

  // Error position, one 7-input match per bit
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

  // Status from weight classes of the syndrome, in parallel with the
  // correction, rather than from an OR over all 39 matches. Every column has
  // odd weight, so the syndrome's parity is that of the whole word and is
  // taken from the code beside the syndrome tree.
  logic odd;
  logic low_any;
  logic low_two;
  logic low_all;
  logic high_any;
  logic high_two;
  logic high_three;
  logic high_all;
  logic at_least_four;
  logic unused_column;

  assign odd = ^code;

  assign low_any = |syndrome[2:0];
  assign low_two = (syndrome[0] & syndrome[1]) | (syndrome[0] & syndrome[2]) | (syndrome[1] & syndrome[2]);
  assign low_all = &syndrome[2:0];
  assign high_any = |syndrome[6:3];
  assign high_two = (syndrome[3] & syndrome[4]) | (syndrome[3] & syndrome[5]) | (syndrome[3] & syndrome[6])
                  | (syndrome[4] & syndrome[5]) | (syndrome[4] & syndrome[6]) | (syndrome[5] & syndrome[6]);
  assign high_three = (syndrome[3] & syndrome[4] & syndrome[5]) | (syndrome[3] & syndrome[4] & syndrome[6])
                    | (syndrome[3] & syndrome[5] & syndrome[6]) | (syndrome[4] & syndrome[5] & syndrome[6]);
  assign high_all = &syndrome[6:3];
  assign at_least_four = (low_any & high_three) | (low_two & high_two) | (low_all & high_any) | high_all;

  // An odd syndrome of weight three or more has all of an unused column's
  // bits only when it is that column or uncorrectable anyway
  always_comb begin
    unused_column = 1'b0;
    for (int v = 0; v < 2**CHECK_W; v++) begin
      if (UNUSED[v]) begin
        unused_column = unused_column | ((syndrome & CHECK_W'(v)) == CHECK_W'(v));
      end
    end
  end

  assign corrected = odd & ~at_least_four & ~unused_column;
  assign uncorrectable = odd ? (at_least_four | unused_column) : (syndrome != '0);

endmodule
