// Control and status registers in the core domain. A request from the ring
// node is taken once the core has initialized, executed two cycles later (the
// admission counter read has a cycle to settle) and acknowledged with the read
// data held until the node drops its request. Flags, the flag log and the
// counters follow the events of the scrubber units every cycle.
module bls_ring_regs
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic req,
  input  logic req_write,
  input  logic [7:0] req_addr,
  input  logic [7:0] req_wdata,
  output logic ack,
  output logic [31:0] rsp_data,
  output logic irq,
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

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_CTRL = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_FLAGS = 8'h04;
  localparam logic [7:0] ADDR_IRQ_MASK = 8'h05;
  localparam logic [7:0] ADDR_FLAG_LOG = 8'h06;
  localparam logic [7:0] ADDR_PASS_BUSY_MAX = 8'h07;
  localparam logic [7:0] ADDR_PASS_BUSY_LAST = 8'h08;
  localparam logic [7:0] ADDR_CORRECTED = 8'h09;
  localparam logic [7:0] ADDR_UNCORRECTABLE = 8'h0A;
  localparam logic [7:0] ADDR_RECLAIM = 8'h0B;
  localparam logic [7:0] ADDR_INJECT = 8'h0C;
  localparam logic [7:0] ADDR_ACCT_LOG = 8'h0D;
  localparam logic [31:0] ID_VALUE = 32'h484C_0001;

  // Access sequence
  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    ACCESS,
    HOLD
  } access_state_t;

  access_state_t state_q;
  logic ack_q;
  logic write_q;
  logic [7:0] addr_q;
  logic [7:0] wdata_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req) begin
            state_q <= SELECT;
          end
        end
        SELECT: begin
          state_q <= ACCESS;
        end
        ACCESS: begin
          ack_q <= 1'b1;
          state_q <= HOLD;
        end
        default: begin
          if (!req) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The node holds these while its request is high
  always_ff @(posedge clk) begin
    if (state_q == IDLE && req) begin
      write_q <= req_write;
      addr_q <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  // Clock gates pass every edge while the core is in reset. The term is
  // registered, so that no gate enable falls asynchronously.
  logic gate_reset_q;

  always_ff @(posedge clk) begin
    gate_reset_q <= !rst_n;
  end

  logic rdata_clk;

  bls_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      ((state_q == ACCESS) | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (state_q == ACCESS) begin
      rdata_q <= read_value;
    end
  end

  assign reg_write = (state_q == ACCESS) && write_q;
  assign acct_rd_port = addr_q[PORT_W-1:0];
  assign ack = ack_q;
  assign rsp_data = rdata_q;

  // Flag events; a walker reports the flag bit number as its kind
  localparam int NUM_SOURCES = WALKERS + 7;

  logic [NUM_SOURCES-1:0] source_valid;
  logic [NUM_SOURCES-1:0][2:0] source_flag;
  logic [NUM_SOURCES-1:0][CELL_W-1:0] source_cell;
  logic [NUM_SOURCES-1:0][LIST_W-1:0] source_list;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      source_valid[w] = wk_flag_valid[w];
      source_flag[w] = wk_flag_kind[w];
      source_cell[w] = wk_flag_cell[w];
      source_list[w] = {wk_flag_stack[w], wk_flag_list[w]};
    end

    source_valid[WALKERS] = marker_flag_valid;
    source_flag[WALKERS] = 3'(FLAG_CROSS_LINK);
    source_cell[WALKERS] = marker_flag_cell;
    source_list[WALKERS] = '0;

    source_valid[WALKERS+1] = link_corrected;
    source_flag[WALKERS+1] = 3'(FLAG_CORRECTED);
    source_cell[WALKERS+1] = link_error_cell;
    source_list[WALKERS+1] = '0;

    source_valid[WALKERS+2] = link_uncorrectable;
    source_flag[WALKERS+2] = 3'(FLAG_UNCORRECTABLE);
    source_cell[WALKERS+2] = link_error_cell;
    source_list[WALKERS+2] = '0;

    source_valid[WALKERS+3] = broken_ev_valid;
    source_flag[WALKERS+3] = 3'(FLAG_UNCORRECTABLE);
    source_cell[WALKERS+3] = '0;
    source_list[WALKERS+3] = LIST_W'(broken_ev_queue);

    source_valid[WALKERS+4] = reclaim_ev_valid;
    source_flag[WALKERS+4] = 3'(FLAG_ORPHAN);
    source_cell[WALKERS+4] = reclaim_ev_cell;
    source_list[WALKERS+4] = '0;

    source_valid[WALKERS+5] = acct_flag_valid;
    source_flag[WALKERS+5] = 3'(FLAG_ACCOUNTING);
    source_cell[WALKERS+5] = '0;
    source_list[WALKERS+5] = '0;

    source_valid[WALKERS+6] = pass_overrun;
    source_flag[WALKERS+6] = 3'(FLAG_PASS_OVERRUN);
    source_cell[WALKERS+6] = '0;
    source_list[WALKERS+6] = '0;
  end

  logic [NUM_FLAGS-1:0] flag_raise;

  always_comb begin
    flag_raise = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      if (source_valid[s]) begin
        flag_raise[source_flag[s]] = 1'b1;
      end
    end
  end

  // Several events in one cycle: the lowest source number goes to the log
  logic [NUM_SOURCES-1:0] source_first;
  logic [2:0] first_flag;
  logic [CELL_W-1:0] first_cell;
  logic [LIST_W-1:0] first_list;

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      source_first[s] = source_valid[s] && !earlier;
      earlier = earlier || source_valid[s];
    end
  end

  always_comb begin
    first_flag = '0;
    first_cell = '0;
    first_list = '0;
    for (int s = 0; s < NUM_SOURCES; s++) begin
      first_flag = first_flag | ({3{source_first[s]}} & source_flag[s]);
      first_cell = first_cell | ({CELL_W{source_first[s]}} & source_cell[s]);
      first_list = first_list | ({LIST_W{source_first[s]}} & source_list[s]);
    end
  end

  // Flags, the flag log and the accounting log. The logs are valid while their
  // flags are set, so they need no valid flops of their own.
  logic [NUM_FLAGS-1:0] flags_q;
  logic [NUM_FLAGS-1:0] flag_clear;
  logic [NUM_FLAGS-1:0] flags_kept;
  logic [2:0] log_flag_q;
  logic [CELL_W-1:0] log_cell_q;
  logic [LIST_W-1:0] log_list_q;
  logic [PORT_W-1:0] acct_port_q;

  assign flag_clear = (reg_write && addr_q == ADDR_FLAGS) ? wdata_q[NUM_FLAGS-1:0] : '0;
  assign flags_kept = flags_q & ~flag_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= flags_kept | flag_raise;
    end
  end

  logic log_load;

  assign log_load = flags_kept == '0 && flag_raise != '0;

  logic log_clk;

  bls_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (log_load | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (log_load) begin
      log_flag_q <= first_flag;
      log_cell_q <= first_cell;
      log_list_q <= first_list;
    end
  end

  always_ff @(posedge clk) begin
    if (!flags_kept[FLAG_ACCOUNTING] && acct_flag_valid) begin
      acct_port_q <= acct_flag_port;
    end
  end

  // Control registers
  logic reclaim_enable_q;
  logic irq_enable_q;
  logic [NUM_FLAGS-1:0] irq_mask_q;
  logic [6:0] inject_q;

  logic mask_write;
  logic mask_clk;

  assign mask_write = reg_write && addr_q == ADDR_IRQ_MASK;

  bls_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_write | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      irq_mask_q <= '0;
    end else if (mask_write) begin
      irq_mask_q <= wdata_q[NUM_FLAGS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_enable_q <= 1'b1;
      irq_enable_q <= 1'b0;
      inject_q <= '0;
    end else begin
      if (reg_write && addr_q == ADDR_CTRL) begin
        reclaim_enable_q <= wdata_q[0];
        irq_enable_q <= wdata_q[1];
      end
      if (reg_write && addr_q == ADDR_INJECT) begin
        inject_q <= wdata_q[6:0];
      end else if (inject_done) begin
        inject_q[0] <= 1'b0;
      end
    end
  end

  assign reclaim_enable = reclaim_enable_q;
  assign inject_arm = inject_q[0];
  assign inject_double = inject_q[1];
  assign inject_bit = inject_q[5:2];
  assign inject_target = inject_q[6];

  // Saturating event counters
  logic [15:0] corrected_count_q;
  logic [15:0] uncorrectable_count_q;
  logic [15:0] reclaim_count_q;

  // Each counter on its own gated clock, live on its event
  logic corrected_clk;
  logic uncorrectable_clk;
  logic reclaim_clk;

  bls_clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (link_corrected | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  bls_clock_gate u_uncorrectable_gate (
    .clk         (clk),
    .enable      (link_uncorrectable | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (uncorrectable_clk)
  );

  bls_clock_gate u_reclaim_gate (
    .clk         (clk),
    .enable      (reclaim_ev_valid | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (reclaim_clk)
  );

  always_ff @(posedge corrected_clk) begin
    if (!rst_n) begin
      corrected_count_q <= '0;
    end else if (link_corrected && corrected_count_q != 16'hFFFF) begin
      corrected_count_q <= corrected_count_q + 16'd1;
    end
  end

  always_ff @(posedge uncorrectable_clk) begin
    if (!rst_n) begin
      uncorrectable_count_q <= '0;
    end else if (link_uncorrectable && uncorrectable_count_q != 16'hFFFF) begin
      uncorrectable_count_q <= uncorrectable_count_q + 16'd1;
    end
  end

  always_ff @(posedge reclaim_clk) begin
    if (!rst_n) begin
      reclaim_count_q <= '0;
    end else if (reclaim_ev_valid && reclaim_count_q != 16'hFFFF) begin
      reclaim_count_q <= reclaim_count_q + 16'd1;
    end
  end

  // Interrupt level
  logic irq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_enable_q && ((flags_q & irq_mask_q) != '0);
    end
  end

  assign irq = irq_q;

  // Read multiplexer
  always_comb begin
    read_value = '0;
    if (addr_q[7:6] == 2'b01) begin
      read_value[COUNT_W-1:0] = acct_rd_value;
    end else begin
      case (addr_q)
        ADDR_ID: begin
          read_value = ID_VALUE;
        end
        ADDR_CONFIG: begin
          read_value[3:0] = 4'(WALKERS);
          read_value[31:8] = 24'(PASS_PERIOD);
        end
        ADDR_CTRL: begin
          read_value[0] = reclaim_enable_q;
          read_value[1] = irq_enable_q;
        end
        ADDR_STATUS: begin
          read_value[0] = init_done;
          read_value[1] = reclaim_armed;
          read_value[31:16] = pass_count;
        end
        ADDR_FLAGS: begin
          read_value[NUM_FLAGS-1:0] = flags_q;
        end
        ADDR_IRQ_MASK: begin
          read_value[NUM_FLAGS-1:0] = irq_mask_q;
        end
        ADDR_FLAG_LOG: begin
          if (flags_q != '0) begin
            read_value[12:0] = log_cell_q;
            read_value[21:13] = log_list_q[QUEUE_W-1:0];
            read_value[24:22] = log_flag_q;
            read_value[25] = log_list_q[QUEUE_W];
            read_value[31] = 1'b1;
          end
        end
        ADDR_PASS_BUSY_MAX: begin
          read_value[15:0] = pass_busy_max;
        end
        ADDR_PASS_BUSY_LAST: begin
          read_value[15:0] = pass_busy_last;
        end
        ADDR_CORRECTED: begin
          read_value[15:0] = corrected_count_q;
        end
        ADDR_UNCORRECTABLE: begin
          read_value[15:0] = uncorrectable_count_q;
        end
        ADDR_RECLAIM: begin
          read_value[15:0] = reclaim_count_q;
        end
        ADDR_INJECT: begin
          read_value[6:0] = inject_q;
        end
        ADDR_ACCT_LOG: begin
          if (flags_q[FLAG_ACCOUNTING]) begin
            read_value[PORT_W-1:0] = acct_port_q;
            read_value[31] = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
