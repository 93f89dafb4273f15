// Command front end: enqueue and dequeue descriptor pipelines, queue snapshots
//
// Commands are taken at the edge that ends an even cycle and read their
// descriptor word in the odd cycle after, which leaves every descriptor
// macro's even read slot to snapshots. Each stage keeps the descriptor state
// it computed, and younger commands and snapshots of the same queue take it
// from there rather than from the macro. A dequeue issues its link read in
// stage 2 and registers its response in stage 3, and the empty flags and an
// enqueue's head write commit in stage 4.
module bls_cmd
  import hollyford_bls_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_done,
  output logic cmd_init_done,
  output logic even_cycle,
  input  logic [1:0] pass_num,
  input  logic enq_valid,
  output logic enq_ready,
  input  logic [QUEUE_W-1:0] enq_queue,
  input  logic [CELL_W-1:0] enq_cell,
  input  logic enq_eop,
  input  logic deq_valid,
  output logic deq_ready,
  input  logic [QUEUE_W-1:0] deq_queue,
  output logic deq_rsp_valid,
  output logic [CELL_W-1:0] deq_rsp_cell,
  output logic deq_rsp_eop,
  output logic [1:0] deq_rsp_status,
  output logic [NUM_DESC-1:0] desc_ren,
  output logic [NUM_DESC-1:0][DESC_ADDR_W-1:0] desc_raddr,
  input  logic [NUM_DESC-1:0][DESC_DATA_W-1:0] desc_rdata,
  output logic [NUM_DESC-1:0] desc_wen,
  output logic [NUM_DESC-1:0][DESC_ADDR_W-1:0] desc_waddr,
  output logic [NUM_DESC-1:0][DESC_DATA_W-1:0] desc_wdata,
  output logic [NUM_DESC-1:0][DESC_DATA_W-1:0] desc_wmask,
  output logic [1:0] enq_lw_valid,
  output logic [1:0][CELL_W-1:0] enq_lw_cell,
  output logic [1:0][ENTRY_W-1:0] enq_lw_data,
  input  logic link_wbuf_busy,
  output logic deq_lr_valid,
  output logic [CELL_W-1:0] deq_lr_cell,
  input  logic [ENTRY_W-1:0] deq_lr_entry,
  input  logic deq_lr_uncorrectable,
  input  logic snap_req_valid,
  input  logic [QUEUE_W-1:0] snap_req_queue,
  output logic snap_rsp_valid,
  output logic [QUEUE_W-1:0] snap_rsp_queue,
  output logic [CELL_W-1:0] snap_rsp_head,
  output logic [CELL_W-1:0] snap_rsp_tail,
  output logic [COUNT_W-1:0] snap_rsp_count,
  output logic snap_rsp_broken,
  output logic snap_rsp_tail_live,
  output logic enq_ev_valid,
  output logic [QUEUE_W-1:0] enq_ev_queue,
  output logic [CELL_W-1:0] enq_ev_cell,
  output logic enq_ev_followed,
  output logic deq_ev_valid,
  output logic [QUEUE_W-1:0] deq_ev_queue,
  output logic [CELL_W-1:0] deq_ev_cell,
  output logic [CELL_W-1:0] deq_ev_next,
  output logic deq_ev_followed,
  output logic broken_ev_valid,
  output logic [QUEUE_W-1:0] broken_ev_queue,
  input  logic [WALKERS-1:0] wk_flag_valid,
  input  logic [WALKERS-1:0][2:0] wk_flag_kind,
  input  logic [WALKERS-1:0][QUEUE_W-1:0] wk_flag_list,
  input  logic [WALKERS-1:0] wk_flag_stack
);

  // Descriptor half-row layout
  localparam int HALF_W = 32;
  localparam int TAIL_LSB = 0;
  localparam int TAIL_EOP = 13;
  localparam int ENQ_TOTAL_LSB = 14;
  localparam int ENQ_PARITY = 28;
  localparam int HEAD_LSB = 0;
  localparam int HEAD_PARITY = 13;
  localparam int DEQ_TOTAL_LSB = 14;
  localparam int BROKEN = 28;
  localparam int TOTAL_PARITY = 29;
  localparam logic [HALF_W-1:0] ENQ_WORD_MASK = 32'h1FFF_FFFF;
  localparam logic [HALF_W-1:0] HEAD_GROUP_MASK = 32'h0000_3FFF;
  localparam logic [HALF_W-1:0] TOTAL_GROUP_MASK = 32'h3FFF_C000;

  // Parity is odd, so an all-zero word from a dead macro reads as an error
  localparam logic [HALF_W-1:0] INIT_ENQ_WORD = 32'h1000_0000;
  localparam logic [HALF_W-1:0] INIT_DEQ_WORD = 32'h2000_2000;

  function automatic logic [HALF_W-1:0] half_of(
    input logic [DESC_DATA_W-1:0] row,
    input logic upper
  );
    return upper ? row[DESC_DATA_W-1:HALF_W] : row[HALF_W-1:0];
  endfunction

  function automatic logic [DESC_DATA_W-1:0] half_mask(
    input logic [HALF_W-1:0] mask,
    input logic upper
  );
    return upper ? {mask, {HALF_W{1'b0}}} : {{HALF_W{1'b0}}, mask};
  endfunction

  function automatic logic [HALF_W-1:0] enq_word(
    input logic [CELL_W-1:0] tail,
    input logic tail_eop,
    input logic [COUNT_W-1:0] total
  );
    logic [HALF_W-1:0] word;
    word = '0;
    word[TAIL_LSB +: CELL_W] = tail;
    word[TAIL_EOP] = tail_eop;
    word[ENQ_TOTAL_LSB +: COUNT_W] = total;
    word[ENQ_PARITY] = ~^{total, tail_eop, tail};
    return word;
  endfunction

  function automatic logic [HALF_W-1:0] deq_word(
    input logic [CELL_W-1:0] head,
    input logic [COUNT_W-1:0] total,
    input logic broken
  );
    logic [HALF_W-1:0] word;
    word = '0;
    word[HEAD_LSB +: CELL_W] = head;
    word[HEAD_PARITY] = ~^head;
    word[DEQ_TOTAL_LSB +: COUNT_W] = total;
    word[BROKEN] = broken;
    word[TOTAL_PARITY] = ~^{broken, total};
    return word;
  endfunction

  // Cycle parity
  logic even_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_q <= 1'b1;
    end else begin
      even_q <= ~even_q;
    end
  end

  assign even_cycle = even_q;

  // Descriptor initialization
  logic init_busy;
  logic [DESC_ADDR_W-1:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_row <= init_row + DESC_ADDR_W'(1);
      init_busy <= (init_row != '1);
    end
  end

  assign cmd_init_done = ~init_busy;

  // Port handshakes; ready is raised for even cycles only
  logic enq_ready_q;
  logic deq_ready_q;
  logic enq_take;
  logic deq_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_ready_q <= 1'b0;
      deq_ready_q <= 1'b0;
    end else begin
      enq_ready_q <= init_done & ~even_q & ~link_wbuf_busy;
      deq_ready_q <= init_done & ~even_q;
    end
  end

  // Ready falls with the asynchronous reset, so no transfer completes in reset
  assign enq_ready = enq_ready_q & rst_n;
  assign deq_ready = deq_ready_q & rst_n;
  assign enq_take = enq_valid & enq_ready_q;
  assign deq_take = deq_valid & deq_ready_q;

  // Pipeline registers
  logic                  enq_s1_valid;
  logic [QUEUE_W-1:0]    enq_s1_queue;
  logic [CELL_W-1:0]     enq_s1_cell;
  logic                  enq_s1_eop;
  logic                  deq_s1_valid;
  logic [QUEUE_W-1:0]    deq_s1_queue;

  logic                  enq_s2_valid;
  logic [QUEUE_W-1:0]    enq_s2_queue;
  logic [CELL_W-1:0]     enq_s2_cell;
  logic                  enq_s2_eop;
  logic                  enq_s2_empty;
  logic                  enq_s2_followed;
  logic                  enq_s2_hit_enq;
  logic                  enq_s2_hit_deq;
  logic                  enq_s2_same_deq;
  logic                  enq_s2_severed;

  logic                  deq_s2_valid;
  logic [QUEUE_W-1:0]    deq_s2_queue;
  logic                  deq_s2_empty;
  logic                  deq_s2_followed;
  logic                  deq_s2_hit_enq;
  logic                  deq_s2_hit_deq;
  logic                  deq_s2_hit_head;
  logic                  deq_s2_hit_mark;
  logic                  deq_s2_word_error;

  logic                  enq_s3_valid;
  logic [QUEUE_W-1:0]    enq_s3_queue;
  logic [CELL_W-1:0]     enq_s3_cell;
  logic                  enq_s3_eop;
  logic [CELL_W-1:0]     enq_s3_tail;
  logic                  enq_s3_tail_eop;
  logic [COUNT_W-1:0]    enq_s3_total;
  logic                  enq_s3_to_empty;
  logic                  enq_s3_mark;
  logic                  enq_s3_followed;
  logic                  enq_s3_severed;

  logic                  deq_s3_valid;
  logic [QUEUE_W-1:0]    deq_s3_queue;
  logic [CELL_W-1:0]     deq_s3_head;
  logic [COUNT_W-1:0]    deq_s3_total;
  logic [COUNT_W-1:0]    deq_s3_good_total;
  logic                  deq_s3_good_broken;
  logic                  deq_s3_good_parity;
  logic                  deq_s3_lost_parity;
  logic                  deq_s3_ok;
  logic                  deq_s3_error;
  logic                  deq_s3_newly_broken;
  logic                  deq_s3_empty;
  logic                  deq_s3_followed;

  logic                  enq_s4_valid;
  logic [QUEUE_W-1:0]    enq_s4_queue;
  logic [CELL_W-1:0]     enq_s4_cell;
  logic                  enq_s4_eop;
  logic [COUNT_W-1:0]    enq_s4_total;
  logic                  enq_s4_to_empty;
  logic                  enq_s4_mark;
  logic                  enq_s4_followed;

  logic                  deq_s4_valid;
  logic [QUEUE_W-1:0]    deq_s4_queue;
  logic [CELL_W-1:0]     deq_s4_head;
  logic [COUNT_W-1:0]    deq_s4_total;
  logic [COUNT_W-1:0]    deq_s4_good_total;
  logic [COUNT_W-1:0]    deq_s4_held_total;
  logic                  deq_s4_lost_read;
  logic                  deq_s4_last;
  logic                  deq_s4_held_empty;
  logic                  deq_s4_broken;
  logic                  deq_s4_empty;
  logic                  deq_s4_taken;
  logic [CELL_W-1:0]     deq_s4_cell;
  logic [CELL_W-1:0]     deq_s4_next;
  logic                  deq_s4_followed;
  logic                  deq_s4_newly_broken;
  logic                  rsp_eop_q;
  logic [CELL_W-1:0]     rsp_cell_q;
  logic [1:0]            rsp_status_q;

  // Severed queues. A walk that meets an uncorrectable link stops there, so
  // the cells behind it go unmarked and reclaim takes them, the tail too. From
  // then on an enqueue to the queue must not rewrite its old tail.
  logic [WALKERS-1:0] sever_valid_q;
  logic [WALKERS-1:0][QUEUE_W-1:0] sever_queue_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sever_valid_q <= '0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        sever_valid_q[w] <= wk_flag_valid[w] & (wk_flag_kind[w] == 3'(FLAG_UNCORRECTABLE)) & ~wk_flag_stack[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    sever_queue_q <= wk_flag_list;
  end

  // Queue flags. No enqueue is in stage 1 in an even cycle, so the enqueue
  // read port then serves the snapshot request.
  logic [QUEUE_W-1:0] flag_enq_queue;
  logic enq_s1_empty;
  logic enq_s1_snap_parity;
  logic enq_s1_severed;
  logic deq_s1_empty;
  logic deq_s1_snap_parity;
  logic deq_s1_word_error;
  logic snap_word_error;
  logic [QUEUE_W-1:0] snap_s2_queue;

  assign flag_enq_queue = even_q ? snap_req_queue : enq_s1_queue;

  bls_cmd_flags u_flags (
    .clk              (clk),
    .rst_n            (rst_n),
    .enq_queue        (flag_enq_queue),
    .enq_empty        (enq_s1_empty),
    .enq_snap_parity  (enq_s1_snap_parity),
    .enq_severed      (enq_s1_severed),
    .deq_queue        (deq_s1_queue),
    .deq_empty        (deq_s1_empty),
    .deq_snap_parity  (deq_s1_snap_parity),
    .deq_word_error   (deq_s1_word_error),
    .deq_commit_valid (deq_s4_valid),
    .deq_commit_queue (deq_s4_queue),
    .deq_commit_empty (deq_s4_empty),
    .enq_commit_valid (enq_s4_valid),
    .enq_commit_queue (enq_s4_queue),
    .snap_valid       (snap_req_valid),
    .snap_queue       (snap_req_queue),
    .snap_parity      (pass_num[0]),
    .word_error_valid (snap_word_error),
    .word_error_queue (snap_s2_queue),
    .sever_valid      (sever_valid_q),
    .sever_queue      (sever_queue_q)
  );

  // Stage 1: port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_s1_valid <= 1'b0;
      deq_s1_valid <= 1'b0;
    end else begin
      enq_s1_valid <= enq_take;
      deq_s1_valid <= deq_take;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_take) begin
      enq_s1_queue <= enq_queue;
      enq_s1_cell <= enq_cell;
      enq_s1_eop <= enq_eop;
    end
    if (deq_take) begin
      deq_s1_queue <= deq_queue;
    end
  end

  // Stage 1: forwarding selects against the commands of the previous edge,
  // which are in stage 3 now and will be in stage 4 when these reach stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_s2_valid <= 1'b0;
      deq_s2_valid <= 1'b0;
    end else begin
      enq_s2_valid <= enq_s1_valid;
      deq_s2_valid <= deq_s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_s1_valid) begin
      enq_s2_queue <= enq_s1_queue;
      enq_s2_cell <= enq_s1_cell;
      enq_s2_eop <= enq_s1_eop;
      enq_s2_empty <= enq_s1_empty;
      enq_s2_followed <= (enq_s1_snap_parity == pass_num[0]);
      enq_s2_hit_enq <= enq_s3_valid & (enq_s3_queue == enq_s1_queue);
      enq_s2_hit_deq <= deq_s3_valid & (deq_s3_queue == enq_s1_queue);
      enq_s2_same_deq <= deq_s1_valid & (deq_s1_queue == enq_s1_queue);
      enq_s2_severed <= enq_s1_severed;
    end
    if (deq_s1_valid) begin
      deq_s2_queue <= deq_s1_queue;
      deq_s2_empty <= deq_s1_empty;
      deq_s2_followed <= (deq_s1_snap_parity == pass_num[0]);
      deq_s2_hit_enq <= enq_s3_valid & (enq_s3_queue == deq_s1_queue);
      deq_s2_hit_deq <= deq_s3_valid & (deq_s3_queue == deq_s1_queue);
      deq_s2_hit_head <= enq_s3_valid & enq_s3_to_empty & (enq_s3_queue == deq_s1_queue);
      deq_s2_hit_mark <= enq_s3_valid & enq_s3_mark & (enq_s3_queue == deq_s1_queue);
      deq_s2_word_error <= deq_s1_word_error;
    end
  end

  // Stage 2 dequeue: merge the word with the previous edge's dequeue and the
  // pending head write of its enqueue, which is newer
  logic [HALF_W-1:0]  deq_word_read;
  logic [CELL_W-1:0]  deq_head;
  logic [COUNT_W-1:0] deq_total;
  logic               deq_broken;
  logic               deq_head_parity_error;
  logic               deq_total_parity_error;
  logic               deq_empty_before;
  logic               deq_error;
  logic               deq_ok;

  assign deq_word_read = half_of(deq_s2_queue[0] ? desc_rdata[3] : desc_rdata[2], deq_s2_queue[1]);

  always_comb begin
    if (deq_s2_hit_head) begin
      deq_head = enq_s4_cell;
    end else if (deq_s2_hit_deq) begin
      deq_head = deq_s4_head;
    end else begin
      deq_head = deq_word_read[HEAD_LSB +: CELL_W];
    end

    if (deq_s2_hit_mark) begin
      deq_total = enq_s4_total;
      deq_broken = 1'b1;
    end else if (deq_s2_hit_deq) begin
      deq_total = deq_s4_total;
      deq_broken = deq_s4_broken;
    end else begin
      deq_total = deq_word_read[DEQ_TOTAL_LSB +: COUNT_W];
      deq_broken = deq_word_read[BROKEN];
    end
  end

  assign deq_head_parity_error = ~deq_s2_hit_head & ~deq_s2_hit_deq & ~(^deq_word_read[HEAD_PARITY:HEAD_LSB]);
  assign deq_total_parity_error = ~deq_s2_hit_mark & ~deq_s2_hit_deq & ~(^deq_word_read[TOTAL_PARITY:DEQ_TOTAL_LSB]);
  assign deq_empty_before = deq_s2_hit_enq ? 1'b0 : (deq_s2_hit_deq ? deq_s4_empty : deq_s2_empty);
  assign deq_error = deq_broken | deq_s2_word_error | deq_head_parity_error | deq_total_parity_error;
  assign deq_ok = ~deq_error & ~deq_empty_before;

  // Link read; parity is left off this path and only drops the result
  assign deq_lr_valid = deq_s2_valid & ~deq_empty_before & ~deq_broken & ~deq_s2_word_error;
  assign deq_lr_cell = deq_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_s3_valid <= 1'b0;
    end else begin
      deq_s3_valid <= deq_s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (deq_s2_valid) begin
      deq_s3_queue <= deq_s2_queue;
      deq_s3_head <= deq_head;
      deq_s3_total <= deq_total;
      deq_s3_good_total <= deq_ok ? deq_total + COUNT_W'(1) : deq_total;
      deq_s3_good_broken <= ~deq_ok;
      deq_s3_good_parity <= deq_ok ? ~^(deq_total + COUNT_W'(1)) : ~^{1'b1, deq_total};
      deq_s3_lost_parity <= ~^{1'b1, deq_total};
      deq_s3_ok <= deq_ok;
      deq_s3_error <= deq_error;
      deq_s3_newly_broken <= deq_error & ~deq_broken;
      deq_s3_empty <= deq_empty_before;
      deq_s3_followed <= deq_s2_followed;
    end
  end

  // Stage 2 enqueue: a same-edge dequeue that takes the old tail leaves the
  // queue empty for this enqueue
  logic [HALF_W-1:0]  enq_word_read;
  logic [CELL_W-1:0]  enq_tail;
  logic               enq_tail_eop;
  logic [COUNT_W-1:0] enq_total;
  logic               enq_parity_error;
  logic               enq_empty_before;
  logic               enq_meets_last;

  assign enq_word_read = half_of(enq_s2_queue[0] ? desc_rdata[1] : desc_rdata[0], enq_s2_queue[1]);
  assign enq_tail = enq_s2_hit_enq ? enq_s4_cell : enq_word_read[TAIL_LSB +: CELL_W];
  assign enq_tail_eop = enq_s2_hit_enq ? enq_s4_eop : enq_word_read[TAIL_EOP];
  assign enq_total = enq_s2_hit_enq ? enq_s4_total : enq_word_read[ENQ_TOTAL_LSB +: COUNT_W];
  assign enq_parity_error = ~enq_s2_hit_enq & ~(^enq_word_read[ENQ_PARITY:0]);
  assign enq_empty_before = enq_s2_hit_enq ? 1'b0 : (enq_s2_hit_deq ? deq_s4_empty : enq_s2_empty);
  assign enq_meets_last = enq_s2_same_deq & deq_ok & (deq_head == enq_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_s3_valid <= 1'b0;
    end else begin
      enq_s3_valid <= enq_s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_s2_valid) begin
      enq_s3_queue <= enq_s2_queue;
      enq_s3_cell <= enq_s2_cell;
      enq_s3_eop <= enq_s2_eop;
      enq_s3_tail <= enq_tail;
      enq_s3_tail_eop <= enq_tail_eop;
      enq_s3_total <= enq_total + COUNT_W'(1);
      enq_s3_to_empty <= enq_empty_before | enq_meets_last;
      enq_s3_mark <= enq_parity_error;
      enq_s3_followed <= enq_s2_followed;
      enq_s3_severed <= enq_s2_severed;
    end
  end

  // Stage 3 enqueue: posted link writes. With a parity error the old tail is
  // unknown, so we write only the new cell and mark the queue broken. A
  // severed queue's old tail may already be on a free stack, so it gets no
  // link either, and the new cell is lost to the queue.
  assign enq_lw_valid[0] = enq_s3_valid;
  assign enq_lw_cell[0] = enq_s3_cell;
  assign enq_lw_data[0] = make_entry(enq_s3_cell, enq_s3_eop, enq_s3_queue, STATE_QUEUED, pass_num);
  assign enq_lw_valid[1] = enq_s3_valid & ~enq_s3_to_empty & ~enq_s3_mark & ~enq_s3_severed;
  assign enq_lw_cell[1] = enq_s3_tail;
  assign enq_lw_data[1] = make_entry(enq_s3_cell, enq_s3_tail_eop, enq_s3_queue, STATE_QUEUED, pass_num);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_s4_valid <= 1'b0;
    end else begin
      enq_s4_valid <= enq_s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_s3_valid) begin
      enq_s4_queue <= enq_s3_queue;
      enq_s4_cell <= enq_s3_cell;
      enq_s4_eop <= enq_s3_eop;
      enq_s4_total <= enq_s3_total;
      enq_s4_to_empty <= enq_s3_to_empty;
      enq_s4_mark <= enq_s3_mark;
      enq_s4_followed <= enq_s3_followed;
    end
  end

  // Stage 3 dequeue: corrected next from the link array
  logic [CELL_W-1:0]  deq_next;
  logic               deq_taken;
  logic               deq_lost;
  logic               deq_broken_after;
  logic               deq_write;

  assign deq_next = deq_lr_entry[E_NEXT_LSB +: CELL_W];
  assign deq_taken = deq_s3_ok & ~deq_lr_uncorrectable;
  assign deq_lost = deq_s3_ok & deq_lr_uncorrectable;
  assign deq_broken_after = deq_s3_error | deq_lost;
  assign deq_write = deq_s3_valid & (deq_s3_ok | deq_s3_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_s4_valid <= 1'b0;
      rsp_cell_q <= '0;
      rsp_eop_q <= 1'b0;
      rsp_status_q <= RSP_OK;
    end else begin
      deq_s4_valid <= deq_s3_valid;
      if (deq_s3_valid) begin
        rsp_cell_q <= deq_taken ? deq_s3_head : '0;
        rsp_eop_q <= deq_taken & deq_lr_entry[E_EOP];
        rsp_status_q <= deq_taken ? RSP_OK : (deq_broken_after ? RSP_ERROR : RSP_EMPTY);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (deq_s3_valid) begin
      deq_s4_queue <= deq_s3_queue;
      deq_s4_head <= deq_s3_ok ? deq_next : deq_s3_head;
      deq_s4_good_total <= deq_s3_good_total;
      deq_s4_held_total <= deq_s3_total;
      deq_s4_lost_read <= deq_lr_uncorrectable;
      deq_s4_broken <= deq_broken_after;
      deq_s4_last <= (deq_next == deq_s3_head);
      deq_s4_held_empty <= deq_s3_empty;
      deq_s4_taken <= deq_taken;
      deq_s4_cell <= deq_s3_head;
      deq_s4_next <= deq_next;
      deq_s4_followed <= deq_s3_followed;
      deq_s4_newly_broken <= deq_s3_newly_broken | deq_lost;
    end
  end

  // The total and empty are selected after the stage-4 register, to keep
  // the late uncorrectable flag off their flops
  assign deq_s4_total = deq_s4_lost_read ? deq_s4_held_total : deq_s4_good_total;
  assign deq_s4_empty = deq_s4_taken ? deq_s4_last : deq_s4_held_empty;

  // Stage 4: response and events
  assign deq_rsp_valid = deq_s4_valid & rst_n;
  assign deq_rsp_cell = rsp_cell_q;
  assign deq_rsp_eop = rsp_eop_q;
  assign deq_rsp_status = rsp_status_q;

  assign enq_ev_valid = enq_s4_valid;
  assign enq_ev_queue = enq_s4_queue;
  assign enq_ev_cell = enq_s4_cell;
  assign enq_ev_followed = enq_s4_followed;

  assign deq_ev_valid = deq_s4_valid & deq_s4_taken;
  assign deq_ev_queue = deq_s4_queue;
  assign deq_ev_cell = deq_s4_cell;
  assign deq_ev_next = deq_s4_next;
  assign deq_ev_followed = deq_s4_followed;

  // Enqueue marks come in odd cycles, dequeue marks and snapshot finds in
  // even ones. A find that meets a dequeue mark is not logged, which costs
  // only the FLAG_LOG entry: both raise the same flag, and the next pass's
  // snapshot finds the word again.
  logic deq_mark_event;

  assign deq_mark_event = deq_s4_valid & deq_s4_newly_broken;
  assign broken_ev_valid = (enq_s3_valid & enq_s3_mark) | deq_mark_event | snap_word_error;
  assign broken_ev_queue = enq_s3_valid ? enq_s3_queue : (deq_mark_event ? deq_s4_queue : snap_s2_queue);

  // Descriptor reads: commands in odd cycles, snapshots in even cycles
  for (genvar d = 0; d < NUM_DESC; d++) begin : g_desc_read
    logic command_read;
    logic snap_read;

    if (d < 2) begin : g_enqueue_word
      assign command_read = enq_s1_valid & (enq_s1_queue[0] == 1'(d % 2));
    end else begin : g_dequeue_word
      assign command_read = deq_s1_valid & (deq_s1_queue[0] == 1'(d % 2));
    end

    assign snap_read = snap_req_valid & (snap_req_queue[0] == 1'(d % 2));
    assign desc_ren[d] = even_q ? snap_read : command_read;

    if (d < 2) begin : g_enqueue_addr
      assign desc_raddr[d] = even_q ? snap_req_queue[8:2] : enq_s1_queue[8:2];
    end else begin : g_dequeue_addr
      assign desc_raddr[d] = even_q ? snap_req_queue[8:2] : deq_s1_queue[8:2];
    end
  end

  // Enqueue word writes in stage 3
  logic [HALF_W-1:0] enq_write_word;

  assign enq_write_word = enq_word(enq_s3_cell, enq_s3_eop, enq_s3_total);

  for (genvar d = 0; d < 2; d++) begin : g_enq_write
    always_comb begin
      if (init_busy) begin
        desc_wen[d] = 1'b1;
        desc_waddr[d] = init_row;
        desc_wdata[d] = {INIT_ENQ_WORD, INIT_ENQ_WORD};
        desc_wmask[d] = '1;
      end else begin
        desc_wen[d] = enq_s3_valid & (enq_s3_queue[0] == 1'(d % 2));
        desc_waddr[d] = enq_s3_queue[8:2];
        desc_wdata[d] = {enq_write_word, enq_write_word};
        desc_wmask[d] = half_mask(ENQ_WORD_MASK, enq_s3_queue[1]);
      end
    end
  end

  // Dequeue word writes: dequeues in odd cycles (stage 3), head writes and
  // broken marks of enqueues in even cycles (stage 4)
  logic              head_write;
  logic [HALF_W-1:0] head_write_mask;
  logic [HALF_W-1:0] head_write_word;
  logic [HALF_W-1:0] deq_write_mask;
  logic              deq_slot;
  logic [HALF_W-1:0] slot_word;
  logic [HALF_W-1:0] good_word;
  logic [HALF_W-1:0] lost_word;
  logic [HALF_W-1:0] write_word;

  assign head_write = enq_s4_valid & (enq_s4_to_empty | enq_s4_mark);
  assign head_write_mask = (enq_s4_to_empty ? HEAD_GROUP_MASK : '0) | (enq_s4_mark ? TOTAL_GROUP_MASK : '0);
  assign head_write_word = deq_word(enq_s4_cell, enq_s4_total, 1'b1);
  assign deq_write_mask = deq_s3_ok ? (HEAD_GROUP_MASK | TOTAL_GROUP_MASK) : TOTAL_GROUP_MASK;

  // Every odd cycle after initialization belongs to the dequeue. Its two
  // candidate words are merged with the other writers from registers, so
  // the uncorrectable flag meets only the last select on the way to the
  // macro. The good total group already holds the error case, where the
  // flag is low.
  assign deq_slot = ~even_q & ~init_busy;
  assign slot_word = init_busy ? INIT_DEQ_WORD : head_write_word;

  always_comb begin
    good_word = slot_word;
    lost_word = slot_word;
    if (deq_slot) begin
      good_word[HEAD_LSB +: CELL_W] = deq_next;
      good_word[HEAD_PARITY] = ~^deq_next;
      good_word[DEQ_TOTAL_LSB +: COUNT_W] = deq_s3_good_total;
      good_word[BROKEN] = deq_s3_good_broken;
      good_word[TOTAL_PARITY] = deq_s3_good_parity;
      lost_word[HEAD_LSB +: CELL_W] = deq_next;
      lost_word[HEAD_PARITY] = ~^deq_next;
      lost_word[DEQ_TOTAL_LSB +: COUNT_W] = deq_s3_total;
      lost_word[BROKEN] = 1'b1;
      lost_word[TOTAL_PARITY] = deq_s3_lost_parity;
    end
  end

  assign write_word = deq_lr_uncorrectable ? lost_word : good_word;

  for (genvar d = 2; d < NUM_DESC; d++) begin : g_deq_write
    assign desc_wdata[d] = {write_word, write_word};

    always_comb begin
      if (init_busy) begin
        desc_wen[d] = 1'b1;
        desc_waddr[d] = init_row;
        desc_wmask[d] = '1;
      end else if (head_write) begin
        desc_wen[d] = (enq_s4_queue[0] == 1'(d % 2));
        desc_waddr[d] = enq_s4_queue[8:2];
        desc_wmask[d] = half_mask(head_write_mask, enq_s4_queue[1]);
      end else begin
        desc_wen[d] = deq_write & (deq_s3_queue[0] == 1'(d % 2));
        desc_waddr[d] = deq_s3_queue[8:2];
        desc_wmask[d] = half_mask(deq_write_mask, deq_s3_queue[1]);
      end
    end
  end

  // Clock gates pass every edge while the unit is in reset. The term is
  // registered, so that no gate enable falls asynchronously.
  logic gate_reset_q;

  always_ff @(posedge clk) begin
    gate_reset_q <= !rst_n;
  end

  // Snapshot stage 1: request in an even cycle; the head write of the enqueue
  // two edges back lands at the same edge as the read, so it is kept here
  logic                  snap_s1_valid;
  logic [QUEUE_W-1:0]    snap_s1_queue;
  logic                  snap_s1_hit_head;
  logic                  snap_s1_hit_mark;
  logic [CELL_W-1:0]     snap_s1_cell;
  logic [COUNT_W-1:0]    snap_s1_total;
  logic                  snap_s1_severed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_s1_valid <= 1'b0;
    end else begin
      snap_s1_valid <= snap_req_valid;
    end
  end

  logic snap_s1_clk;

  bls_clock_gate u_snap_s1_gate (
    .clk         (clk),
    .enable      (snap_req_valid | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (snap_s1_clk)
  );

  always_ff @(posedge snap_s1_clk) begin
    if (snap_req_valid) begin
      snap_s1_queue <= snap_req_queue;
      snap_s1_hit_head <= enq_s4_valid & enq_s4_to_empty & (enq_s4_queue == snap_req_queue);
      snap_s1_hit_mark <= enq_s4_valid & enq_s4_mark & (enq_s4_queue == snap_req_queue);
      snap_s1_cell <= enq_s4_cell;
      snap_s1_total <= enq_s4_total;
      snap_s1_severed <= enq_s1_severed;
    end
  end

  // Snapshot stage 2: both words, checked where they are used
  logic [HALF_W-1:0]     snap_enq_read;
  logic [HALF_W-1:0]     snap_deq_read;
  logic                  snap_s2_valid;
  logic [CELL_W-1:0]     snap_s2_head;
  logic [CELL_W-1:0]     snap_s2_tail;
  logic [COUNT_W-1:0]    snap_s2_enq_total;
  logic [COUNT_W-1:0]    snap_s2_deq_total;
  logic                  snap_s2_broken;
  logic                  snap_s2_enq_error;
  logic                  snap_s2_deq_error;
  logic                  snap_s2_hit_enq;
  logic                  snap_s2_hit_deq;
  logic                  snap_s2_severed;

  assign snap_enq_read = half_of(snap_s1_queue[0] ? desc_rdata[1] : desc_rdata[0], snap_s1_queue[1]);
  assign snap_deq_read = half_of(snap_s1_queue[0] ? desc_rdata[3] : desc_rdata[2], snap_s1_queue[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_s2_valid <= 1'b0;
    end else begin
      snap_s2_valid <= snap_s1_valid;
    end
  end

  logic snap_s2_clk;

  bls_clock_gate u_snap_s2_gate (
    .clk         (clk),
    .enable      (snap_s1_valid | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (snap_s2_clk)
  );

  always_ff @(posedge snap_s2_clk) begin
    if (snap_s1_valid) begin
      snap_s2_queue <= snap_s1_queue;
      snap_s2_head <= snap_s1_hit_head ? snap_s1_cell : snap_deq_read[HEAD_LSB +: CELL_W];
      snap_s2_tail <= snap_enq_read[TAIL_LSB +: CELL_W];
      snap_s2_enq_total <= snap_enq_read[ENQ_TOTAL_LSB +: COUNT_W];
      snap_s2_deq_total <= snap_s1_hit_mark ? snap_s1_total : snap_deq_read[DEQ_TOTAL_LSB +: COUNT_W];
      snap_s2_broken <= snap_s1_hit_mark | snap_deq_read[BROKEN];
      snap_s2_enq_error <= ~(^snap_enq_read[ENQ_PARITY:0]);
      snap_s2_deq_error <= (~snap_s1_hit_head & ~(^snap_deq_read[HEAD_PARITY:HEAD_LSB]))
                         | (~snap_s1_hit_mark & ~(^snap_deq_read[TOTAL_PARITY:DEQ_TOTAL_LSB]));
      snap_s2_hit_enq <= enq_s3_valid & (enq_s3_queue == snap_s1_queue);
      snap_s2_hit_deq <= deq_s3_valid & (deq_s3_queue == snap_s1_queue);
      snap_s2_severed <= snap_s1_severed;
    end
  end

  // Snapshot stage 3: the commands of the edge before the request are in
  // stage 4 now; the dequeue comes first, then the enqueue
  logic [CELL_W-1:0]  snap_head;
  logic [CELL_W-1:0]  snap_tail;
  logic [COUNT_W-1:0] snap_enq_total;
  logic [COUNT_W-1:0] snap_deq_total;
  logic               snap_broken;
  logic               snap_error;
  logic               snap_tail_live;

  // A word that a command of the previous edge rewrites is not used
  assign snap_error = (snap_s2_enq_error & ~snap_s2_hit_enq) | (snap_s2_deq_error & ~snap_s2_hit_deq);

  // An enqueue word in error breaks the queue from the next edge on. Its
  // walk is skipped, so reclaim will take the cells, and dequeues must stop
  // serving them before then.
  assign snap_word_error = snap_s2_valid & snap_s2_enq_error & ~snap_s2_hit_enq;

  // The next enqueue links the tail only when the queue is not severed and
  // the tail was read without a parity error
  assign snap_tail_live = ~snap_s2_severed & ~(snap_s2_enq_error & ~snap_s2_hit_enq);

  always_comb begin
    snap_head = snap_s2_head;
    snap_tail = snap_s2_tail;
    snap_enq_total = snap_s2_enq_total;
    snap_deq_total = snap_s2_deq_total;
    snap_broken = snap_s2_broken;

    if (snap_s2_hit_deq) begin
      snap_head = deq_s4_head;
      snap_deq_total = deq_s4_total;
      snap_broken = deq_s4_broken;
    end

    if (snap_s2_hit_enq) begin
      snap_tail = enq_s4_cell;
      snap_enq_total = enq_s4_total;
      if (enq_s4_to_empty) begin
        snap_head = enq_s4_cell;
      end
      if (enq_s4_mark) begin
        snap_deq_total = enq_s4_total;
        snap_broken = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_rsp_valid <= 1'b0;
    end else begin
      snap_rsp_valid <= snap_s2_valid;
    end
  end

  logic snap_rsp_clk;

  bls_clock_gate u_snap_rsp_gate (
    .clk         (clk),
    .enable      (snap_s2_valid | gate_reset_q),
    .test_enable (scan_en),
    .gated_clk   (snap_rsp_clk)
  );

  always_ff @(posedge snap_rsp_clk) begin
    if (snap_s2_valid) begin
      snap_rsp_queue <= snap_s2_queue;
      snap_rsp_head <= snap_head;
      snap_rsp_tail <= snap_tail;
      snap_rsp_count <= snap_enq_total - snap_deq_total;
      snap_rsp_broken <= snap_broken | snap_error;
      snap_rsp_tail_live <= snap_tail_live;
    end
  end

  // Slot discipline
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!snap_req_valid || even_q);
      assert (!deq_lr_valid || even_q);
      assert (!(deq_write && head_write));
      assert (!head_write || even_q);
    end
  end

endmodule
