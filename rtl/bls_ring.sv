// Register ring node, its crossing to the core and the control and status registers
module bls_ring
  import hollyford_bls_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [31:0] ring_out_data,
  output logic ring_irq,
  input  logic init_done,
  input  logic [15:0] pass_count,
  input  logic reclaim_armed,
  output logic reclaim_enable,
  output logic inject_arm,
  output logic inject_double,
  output logic [3:0] inject_bit,
  output logic inject_target,
  input  logic inject_done,
  input  logic [WALKERS-1:0] wk_flag_valid,
  input  logic [WALKERS-1:0][2:0] wk_flag_kind,
  input  logic [WALKERS-1:0][CELL_W-1:0] wk_flag_cell,
  input  logic [WALKERS-1:0][QUEUE_W-1:0] wk_flag_list,
  input  logic [WALKERS-1:0] wk_flag_stack,
  input  logic marker_flag_valid,
  input  logic [CELL_W-1:0] marker_flag_cell,
  input  logic acct_flag_valid,
  input  logic [PORT_W-1:0] acct_flag_port,
  output logic [PORT_W-1:0] acct_rd_port,
  input  logic [COUNT_W-1:0] acct_rd_value,
  input  logic link_corrected,
  input  logic link_uncorrectable,
  input  logic [CELL_W-1:0] link_error_cell,
  input  logic broken_ev_valid,
  input  logic [QUEUE_W-1:0] broken_ev_queue,
  input  logic reclaim_ev_valid,
  input  logic [CELL_W-1:0] reclaim_ev_cell,
  input  logic [15:0] pass_busy_last,
  input  logic [15:0] pass_busy_max,
  input  logic pass_overrun
);

  // Ring reset; its output falls at once and releases on the third ring edge
  logic ring_reset_n;

  bls_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_reset_n)
  );

  // Ring side
  logic node_req;
  logic node_write;
  logic [7:0] node_addr;
  logic [7:0] node_wdata;
  logic node_ack;
  logic [31:0] core_rdata;

  bls_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .req            (node_req),
    .req_write      (node_write),
    .req_addr       (node_addr),
    .req_wdata      (node_wdata),
    .ack            (node_ack),
    .rsp_data       (core_rdata)
  );

  // Request and acknowledge crossings; address, data and read data are held
  logic core_req;
  logic core_ack;
  logic core_irq;

  bls_sync u_req_sync (
    .clk (core_clk),
    .d   (node_req),
    .q   (core_req)
  );

  bls_sync u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (node_ack)
  );

  bls_sync u_irq_sync (
    .clk (ring_clk),
    .d   (core_irq),
    .q   (ring_irq)
  );

  // Core side
  bls_ring_regs u_regs (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .req                (core_req),
    .req_write          (node_write),
    .req_addr           (node_addr),
    .req_wdata          (node_wdata),
    .ack                (core_ack),
    .rsp_data           (core_rdata),
    .irq                (core_irq),
    .init_done          (init_done),
    .pass_count         (pass_count),
    .reclaim_armed      (reclaim_armed),
    .reclaim_enable     (reclaim_enable),
    .inject_arm         (inject_arm),
    .inject_double      (inject_double),
    .inject_bit         (inject_bit),
    .inject_target      (inject_target),
    .inject_done        (inject_done),
    .wk_flag_valid      (wk_flag_valid),
    .wk_flag_kind       (wk_flag_kind),
    .wk_flag_cell       (wk_flag_cell),
    .wk_flag_list       (wk_flag_list),
    .wk_flag_stack      (wk_flag_stack),
    .marker_flag_valid  (marker_flag_valid),
    .marker_flag_cell   (marker_flag_cell),
    .acct_flag_valid    (acct_flag_valid),
    .acct_flag_port     (acct_flag_port),
    .acct_rd_port       (acct_rd_port),
    .acct_rd_value      (acct_rd_value),
    .link_corrected     (link_corrected),
    .link_uncorrectable (link_uncorrectable),
    .link_error_cell    (link_error_cell),
    .broken_ev_valid    (broken_ev_valid),
    .broken_ev_queue    (broken_ev_queue),
    .reclaim_ev_valid   (reclaim_ev_valid),
    .reclaim_ev_cell    (reclaim_ev_cell),
    .pass_busy_last     (pass_busy_last),
    .pass_busy_max      (pass_busy_max),
    .pass_overrun       (pass_overrun)
  );

endmodule
