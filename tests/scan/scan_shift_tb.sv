`timescale 1ns/1ps

// Scan shift of all sixteen chains on the netlist, vectors from scan_shift_sim.py
module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;
  localparam logic [3:0] IR_SCAN = 4'h2;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_trst_n = 1'b0;
  logic [15:0] scan_in = '0;
  logic scan_en = 1'b0;
  wire [15:0] scan_out;
  wire tap_tdo;

  // Functional inputs held idle
  hollyford_bls dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .enq_valid      (1'b0),
    .enq_ready      (),
    .enq_queue      (9'd0),
    .enq_cell       (13'd0),
    .enq_eop        (1'b0),
    .alloc_valid    (),
    .alloc_ready    (1'b0),
    .alloc_cell     (),
    .deq_valid      (1'b0),
    .deq_ready      (),
    .deq_queue      (9'd0),
    .deq_rsp_valid  (),
    .deq_rsp_cell   (),
    .deq_rsp_eop    (),
    .deq_rsp_status (),
    .free_valid     (1'b0),
    .free_ready     (),
    .free_cell      (13'd0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .ring_out_data  (),
    .ring_irq       (),
    .tap_tck        (tap_tck),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .tap_trst_n     (tap_trst_n),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en)
  );

  // One vector a shift cycle: {care mask, expected scan_out, scan_in}
  logic [47:0] vectors [0:MAX_CYCLES-1];
  int cycles;
  string vector_file;

  // TAP: TMS and TDI change on the falling edge, TDO is taken on the rising one
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    #(TCK_PERIOD / 2) tap_tck = 1'b0;
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD / 2) tap_tck = 1'b1;
    tdo = tap_tdo;
  endtask

  // From Run-Test/Idle through Shift to Update and back to Idle
  task automatic tap_scan(input logic ir, input logic [3:0] data_in, input int length, output logic [3:0] data_out);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (ir) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  int errors = 0;
  int chain_errors [16];
  logic [15:0] care;
  logic [15:0] expected;
  logic [3:0] captured;
  logic tdo;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "scan_shift_tb: no +vectors=FILE");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: no valid +cycles=N");
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);
    foreach (chain_errors[i]) begin
      chain_errors[i] = 0;
    end

    // TAP reset, which its synchronizer needs tck for
    repeat (3) tap_step(1'b1, 1'b0, tdo);
    tap_trst_n = 1'b1;
    repeat (3) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    // SCAN instruction, test_mode 1, then read it back
    tap_scan(1'b1, IR_SCAN, 4, captured);
    if (captured !== 4'b0001) begin
      $fatal(1, "scan_shift_tb: Capture-IR read %b", captured);
    end
    tap_scan(1'b0, 4'b0001, 1, captured);
    tap_scan(1'b0, 4'b0001, 1, captured);
    if (captured[0] !== 1'b1) begin
      $fatal(1, "scan_shift_tb: test_mode reads %b after the update", captured[0]);
    end

    // Resets released, since test mode passes the pins straight through
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD);

    // Shift with both clocks in phase; inputs change after the falling edge
    // and outputs are compared just before the rising one
    for (int t = 0; t < cycles; t++) begin
      scan_in = vectors[t][15:0];
      #(SHIFT_PERIOD / 2 - 1.0);
      care = vectors[t][47:32];
      expected = vectors[t][31:16];
      for (int c = 0; c < 16; c++) begin
        if (care[c] && scan_out[c] !== expected[c]) begin
          if (errors < REPORT_LIMIT) begin
            $display("scan_shift_tb: chain %0d, cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected[c]);
          end
          errors++;
          chain_errors[c]++;
        end
      end
      #1.0;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end

    for (int c = 0; c < 16; c++) begin
      $display("scan_shift_tb: chain %0d, %0d mismatches", c, chain_errors[c]);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: 16 chains, %0d shift cycles", cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
