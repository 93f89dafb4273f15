// Marker and sweeper on the two pass bitmaps
module bls_marker
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic marker_init_done,
  input  logic [1:0] pass_num,
  input  logic sweep_start,
  output logic sweep_done,
  input  logic [WALKERS-1:0] mark_valid,
  input  logic [WALKERS-1:0][CELL_W-1:0] mark_cell,
  input  logic [WALKERS-1:0][1:0] mark_arrival,
  output logic [WALKERS-1:0] mark_ready,
  output logic flag_valid,
  output logic [CELL_W-1:0] flag_cell,
  output logic cand_valid,
  output logic [CELL_W-1:0] cand_cell,
  input  logic cand_ready,
  output logic [NUM_BITMAPS-1:0] bmp_ren,
  output logic [NUM_BITMAPS-1:0][DESC_ADDR_W-1:0] bmp_raddr,
  input  logic [NUM_BITMAPS-1:0][DESC_DATA_W-1:0] bmp_rdata,
  output logic [NUM_BITMAPS-1:0] bmp_wen,
  output logic [NUM_BITMAPS-1:0][DESC_ADDR_W-1:0] bmp_waddr,
  output logic [NUM_BITMAPS-1:0][DESC_DATA_W-1:0] bmp_wdata,
  output logic [NUM_BITMAPS-1:0][DESC_DATA_W-1:0] bmp_wmask
);

  // Pass p marks bitmap p % 2. A mark reads the cell's word, and one cycle
  // later checks the old bit and sets it with a masked write. We never read a
  // word at the edge that writes it: a mark on the word that the mark ahead of
  // it is writing skips its read and takes the word from a forwarding
  // register. The sweep reads word w of both bitmaps, clears the older one a
  // cycle later, and hands the cells unmarked in both to reclaim one a cycle.

  typedef enum logic [1:0] {
    CLEAR,
    MARK,
    SWEEP_WAIT,
    SWEEP
  } state_t;

  state_t state_q;

  logic [DESC_ADDR_W-1:0] word_q;
  logic                   word_last_q;
  logic                   pass_bmp;
  logic                   old_bmp;

  assign pass_bmp = pass_num[0];
  assign old_bmp = !pass_num[0];

  // Round-robin mark arbiter
  logic [WALKERS-1:0]     rr_mask_q;
  logic [WALKERS-1:0]     req_high;
  logic [WALKERS-1:0]     grant;
  logic                   take;
  logic [CELL_W-1:0]      take_cell;
  logic [1:0]             take_arrival;

  assign req_high = mark_valid & rr_mask_q;

  always_comb begin
    grant = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (mark_valid[w]) begin
        grant = '0;
        grant[w] = 1'b1;
      end
    end
    if (req_high != '0) begin
      grant = '0;
      for (int w = WALKERS - 1; w >= 0; w--) begin
        if (req_high[w]) begin
          grant = '0;
          grant[w] = 1'b1;
        end
      end
    end
  end

  // Walkers above the one granted come first next time
  logic [WALKERS-1:0]     rr_next;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int w = 0; w < WALKERS; w++) begin
      rr_next[w] = below;
      below = below | grant[w];
    end
  end

  assign take = (state_q == MARK) && (mark_valid != '0);
  assign mark_ready = (state_q == MARK) ? grant : '0;

  always_comb begin
    take_cell = '0;
    take_arrival = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (grant[w]) begin
        take_cell = take_cell | mark_cell[w];
        take_arrival = take_arrival | mark_arrival[w];
      end
    end
  end

  // Mark pipeline: taken, word read, old bit checked and set
  logic                   m1_valid_q;
  logic [CELL_W-1:0]      m1_cell_q;
  logic [1:0]             m1_arrival_q;
  logic                   m2_valid_q;
  logic [CELL_W-1:0]      m2_cell_q;
  logic [1:0]             m2_arrival_q;
  logic                   m2_bmp_q;
  logic                   last_valid_q;
  logic [DESC_ADDR_W-1:0] last_word_q;
  logic [DESC_DATA_W-1:0] last_value_q;
  logic                   m1_forward;
  logic                   m2_forward;
  logic [DESC_DATA_W-1:0] m2_word;
  logic [DESC_DATA_W-1:0] m2_bit;

  // The read is skipped when the mark ahead writes the same word, and forwarded
  assign m1_forward = m2_valid_q && (m2_cell_q[CELL_W-1:6] == m1_cell_q[CELL_W-1:6]);
  assign m2_forward = last_valid_q && (last_word_q == m2_cell_q[CELL_W-1:6]);
  assign m2_word = m2_forward ? last_value_q : bmp_rdata[m2_bmp_q];
  assign m2_bit = DESC_DATA_W'(1) << m2_cell_q[5:0];

  always_ff @(posedge clk) begin
    m1_cell_q <= take_cell;
    m1_arrival_q <= take_arrival;
    m2_cell_q <= m1_cell_q;
    m2_arrival_q <= m1_arrival_q;
    m2_bmp_q <= pass_bmp;
    last_word_q <= m2_cell_q[CELL_W-1:6];
    last_value_q <= m2_word | m2_bit;
    flag_cell <= m2_cell_q;
  end

  // A second mark in one pass is legal only for a cell rewritten in this pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid_q <= 1'b0;
      m2_valid_q <= 1'b0;
      last_valid_q <= 1'b0;
      flag_valid <= 1'b0;
      rr_mask_q <= '1;
    end else begin
      m1_valid_q <= take;
      m2_valid_q <= m1_valid_q;
      last_valid_q <= m2_valid_q;
      flag_valid <= m2_valid_q && ((m2_word & m2_bit) != '0) && (m2_arrival_q != pass_num);
      if (take) begin
        rr_mask_q <= rr_next;
      end
    end
  end

  // Sweep candidates: a word's unmarked cells, one a cycle
  logic                   rd_pend_q;
  logic [DESC_ADDR_W-1:0] rd_word_q;
  logic [DESC_DATA_W-1:0] unmarked;
  logic                   unmarked_any;
  logic [DESC_DATA_W-1:0] pend_q;
  logic [DESC_ADDR_W-1:0] pend_word_q;
  logic [7:0]             pend_group;
  logic [2:0]             pick_group;
  logic [2:0]             pick_bit;
  logic [5:0]             pick;
  logic                   pend_single;
  logic                   pend_free;
  logic                   sweep_read;
  logic                   cand_take;

  assign unmarked = ~(bmp_rdata[0] | bmp_rdata[1]);
  assign unmarked_any = rd_pend_q && (unmarked != '0);

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      pend_group[g] = (pend_q[g*8 +: 8] != '0);
    end
    pick_group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (pend_group[g]) begin
        pick_group = 3'(g);
      end
    end
    pick_bit = '0;
    for (int b = 7; b >= 0; b--) begin
      if (pend_q[{pick_group, 3'(b)}]) begin
        pick_bit = 3'(b);
      end
    end
  end

  assign pick = {pick_group, pick_bit};
  assign cand_valid = (pend_q != '0);
  assign cand_cell = {pend_word_q, pick};
  assign cand_take = cand_valid && cand_ready;
  assign pend_single = ((pend_q & ~(DESC_DATA_W'(1) << pick)) == '0);
  assign pend_free = (pend_q == '0) || (pend_single && cand_ready);

  // Issue a word read only when its candidates will find pend_q free
  assign sweep_read = (state_q == SWEEP) && !word_last_q && !unmarked_any && pend_free;

  // Bitmap ports
  always_comb begin
    bmp_ren = '0;
    bmp_raddr = '0;
    bmp_wen = '0;
    bmp_waddr = '0;
    bmp_wdata = '0;
    bmp_wmask = '0;
    case (state_q)
      CLEAR: begin
        bmp_wen = '1;
        bmp_waddr[0] = word_q;
        bmp_waddr[1] = word_q;
        bmp_wmask = '1;
      end
      SWEEP: begin
        if (sweep_read) begin
          bmp_ren = '1;
          bmp_raddr[0] = word_q;
          bmp_raddr[1] = word_q;
        end
        if (rd_pend_q) begin
          bmp_wen[old_bmp] = 1'b1;
          bmp_waddr[old_bmp] = rd_word_q;
          bmp_wmask[old_bmp] = '1;
        end
      end
      default: begin
        if (m1_valid_q && !m1_forward) begin
          bmp_ren[pass_bmp] = 1'b1;
          bmp_raddr[pass_bmp] = m1_cell_q[CELL_W-1:6];
        end
        if (m2_valid_q) begin
          bmp_wen[m2_bmp_q] = 1'b1;
          bmp_waddr[m2_bmp_q] = m2_cell_q[CELL_W-1:6];
          bmp_wdata[m2_bmp_q] = m2_bit;
          bmp_wmask[m2_bmp_q] = m2_bit;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (unmarked_any) begin
      pend_word_q <= rd_word_q;
    end
    if (sweep_read) begin
      rd_word_q <= word_q;
    end
  end

  // Clock gates pass every edge while the unit is in reset. The term is
  // registered, so that no gate enable falls asynchronously.
  logic gate_reset_q;

  always_ff @(posedge clk) begin
    gate_reset_q <= !rst_n;
  end

  // Pending candidates, on a clock live only when they change
  logic pend_clk;

  bls_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (unmarked_any | cand_take | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    if (!rst_n) begin
      pend_q <= '0;
    end else if (unmarked_any) begin
      pend_q <= unmarked;
    end else if (cand_take) begin
      pend_q <= pend_q & ~(DESC_DATA_W'(1) << pick);
    end
  end

  // Clear at reset, marks, sweeps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      word_q <= '0;
      word_last_q <= 1'b0;
      marker_init_done <= 1'b0;
      sweep_done <= 1'b0;
      rd_pend_q <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      rd_pend_q <= sweep_read;

      case (state_q)
        CLEAR: begin
          word_q <= word_q + DESC_ADDR_W'(1);
          if (word_q == '1) begin
            state_q <= MARK;
            marker_init_done <= 1'b1;
          end
        end
        MARK: begin
          if (sweep_start) begin
            state_q <= SWEEP_WAIT;
          end
        end
        SWEEP_WAIT: begin
          if (!m1_valid_q && !m2_valid_q) begin
            state_q <= SWEEP;
            word_q <= '0;
            word_last_q <= 1'b0;
          end
        end
        SWEEP: begin
          if (sweep_read) begin
            word_q <= word_q + DESC_ADDR_W'(1);
            word_last_q <= (word_q == '1);
          end
          if (word_last_q && !rd_pend_q && pend_q == '0) begin
            state_q <= MARK;
            sweep_done <= 1'b1;
          end
        end
        default: begin
          state_q <= MARK;
        end
      endcase
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(unmarked_any && pend_q != '0))
        else $error("marker: sweep word arrived with candidates pending");
      assert (!(sweep_start && state_q != MARK))
        else $error("marker: sweep started while busy");
    end
  end

endmodule
