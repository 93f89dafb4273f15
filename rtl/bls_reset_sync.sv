// Reset synchronizer: asserts asynchronously, releases on the third edge
module bls_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              arst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // One output flop per group of loads, so that no reset net spans the block.
  // They are kept apart, because merged they would drive every flop again.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic release_q;

    (* keep *) always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        release_q <= 1'b0;
      end else begin
        release_q <= stage2;
      end
    end

    // Scan drives the reset straight from the pin
    assign rst_n[i] = test_mode ? arst_n : release_q;
  end

endmodule
