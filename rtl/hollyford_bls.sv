// Hollyford-BLS: link memory and ledger scrubber of one switch pipe
module hollyford_bls
  import hollyford_bls_pkg::*;
(
  // Clocks and resets
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,

  // Enqueue, west
  input  logic                enq_valid,
  output logic                enq_ready,
  input  logic [QUEUE_W-1:0]  enq_queue,
  input  logic [CELL_W-1:0]   enq_cell,
  input  logic                enq_eop,

  // Allocate, west
  output logic                alloc_valid,
  input  logic                alloc_ready,
  output logic [CELL_W-1:0]   alloc_cell,

  // Dequeue, east
  input  logic                deq_valid,
  output logic                deq_ready,
  input  logic [QUEUE_W-1:0]  deq_queue,
  output logic                deq_rsp_valid,
  output logic [CELL_W-1:0]   deq_rsp_cell,
  output logic                deq_rsp_eop,
  output logic [1:0]          deq_rsp_status,

  // Free, east
  input  logic                free_valid,
  output logic                free_ready,
  input  logic [CELL_W-1:0]   free_cell,

  // Register ring, south
  input  logic                ring_in_valid,
  output logic                ring_in_ready,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  input  logic                ring_out_ready,
  output logic [31:0]         ring_out_data,
  output logic                ring_irq,

  // TAP, south
  input  logic                tap_tck,
  input  logic                tap_tms,
  input  logic                tap_tdi,
  output logic                tap_tdo,
  input  logic                tap_trst_n,

  // Scan, south; the chains are stitched after placement
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,
  input  logic                scan_en
);

  // Scan outputs stay low until the chains are stitched
  assign scan_out = '0;

  // Test controls from the TAP
  logic test_mode;
  logic mbist_start;
  logic [NUM_MACROS-1:0] mbist_mask;
  logic mbist_done;
  logic mbist_fail;
  logic [3:0] mbist_fail_macro;
  logic [ROW_W-1:0] mbist_fail_addr;
  logic bist_sel;

  // Core reset synchronizer, one output a unit; each falls asynchronously
  localparam int RST_CMD = 0;
  localparam int RST_FREELIST = 1;
  localparam int RST_LINK = 2;
  localparam int RST_SCHED = 3;
  localparam int RST_WALKERS = 4;
  localparam int RST_MARKER = 5;
  localparam int RST_RECLAIM = 6;
  localparam int RST_ACCOUNTING = 7;
  localparam int RST_TEST = 8;
  localparam int RST_COPIES = 9;

  logic [RST_COPIES-1:0] core_rst_copy_n;
  logic rst_n;

  bls_reset_sync #(
    .COPIES (RST_COPIES)
  ) u_core_rst_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_copy_n)
  );

  assign rst_n = core_rst_copy_n[RST_TEST];

  // Functional units stay in reset while MBIST owns the macros, because their
  // reads would return test patterns. Only a core reset ends MBIST.
  logic [RST_COPIES-1:0] func_rst_n;

  assign func_rst_n = core_rst_copy_n & {RST_COPIES{~bist_sel}};

  // Initialization
  logic init_done;
  logic cmd_init_done;
  logic link_init_done;
  logic marker_init_done;
  logic init_done_q;

  always_ff @(posedge core_clk) begin
    if (!func_rst_n[RST_SCHED]) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= cmd_init_done & link_init_done & marker_init_done;
    end
  end

  assign init_done = init_done_q;

  // Pass state
  logic even_cycle;
  logic [1:0] pass_num;
  logic [15:0] pass_count;
  logic reclaim_armed;
  logic sweep_start;
  logic sweep_done;
  logic pass_end;

  // Register controls
  logic reclaim_enable;
  logic inject_arm;
  logic inject_double;
  logic [3:0] inject_bit;
  logic inject_target;
  logic inject_done;

  // Descriptor macros, functional side
  logic [NUM_DESC-1:0]                       desc_ren;
  logic [NUM_DESC-1:0][DESC_ADDR_W-1:0]      desc_raddr;
  logic [NUM_DESC-1:0][DESC_DATA_W-1:0]      desc_rdata;
  logic [NUM_DESC-1:0]                       desc_wen;
  logic [NUM_DESC-1:0][DESC_ADDR_W-1:0]      desc_waddr;
  logic [NUM_DESC-1:0][DESC_DATA_W-1:0]      desc_wdata;
  logic [NUM_DESC-1:0][DESC_DATA_W-1:0]      desc_wmask;

  // Bitmap macros, functional side
  logic [NUM_BITMAPS-1:0]                    bmp_ren;
  logic [NUM_BITMAPS-1:0][DESC_ADDR_W-1:0]   bmp_raddr;
  logic [NUM_BITMAPS-1:0][DESC_DATA_W-1:0]   bmp_rdata;
  logic [NUM_BITMAPS-1:0]                    bmp_wen;
  logic [NUM_BITMAPS-1:0][DESC_ADDR_W-1:0]   bmp_waddr;
  logic [NUM_BITMAPS-1:0][DESC_DATA_W-1:0]   bmp_wdata;
  logic [NUM_BITMAPS-1:0][DESC_DATA_W-1:0]   bmp_wmask;

  // Link banks, functional side
  logic [NUM_BANKS-1:0]                      bank_ce;
  logic [NUM_BANKS-1:0]                      bank_we;
  logic [NUM_BANKS-1:0][ROW_W-1:0]           bank_addr;
  logic [NUM_BANKS-1:0][CODE_W-1:0]          bank_wdata;
  logic [NUM_BANKS-1:0][CODE_W-1:0]          bank_rdata;

  // Macro BIST side
  logic [NUM_BANKS-1:0]                      bist_bank_ce;
  logic [NUM_BANKS-1:0]                      bist_bank_we;
  logic [NUM_BANKS-1:0][ROW_W-1:0]           bist_bank_addr;
  logic [NUM_BANKS-1:0][CODE_W-1:0]          bist_bank_wdata;
  logic [NUM_DESC+NUM_BITMAPS-1:0]                    bist_rf_ren;
  logic [NUM_DESC+NUM_BITMAPS-1:0][DESC_ADDR_W-1:0]   bist_rf_raddr;
  logic [NUM_DESC+NUM_BITMAPS-1:0]                    bist_rf_wen;
  logic [NUM_DESC+NUM_BITMAPS-1:0][DESC_ADDR_W-1:0]   bist_rf_waddr;
  logic [NUM_DESC+NUM_BITMAPS-1:0][DESC_DATA_W-1:0]   bist_rf_wdata;
  logic [NUM_DESC+NUM_BITMAPS-1:0][DESC_DATA_W-1:0]   rf_rdata;

  // Enqueue link writes and the dequeue link read
  logic [1:0]                  enq_lw_valid;
  logic [1:0][CELL_W-1:0]      enq_lw_cell;
  logic [1:0][ENTRY_W-1:0]     enq_lw_data;
  logic                        deq_lr_valid;
  logic [CELL_W-1:0]           deq_lr_cell;
  logic [ENTRY_W-1:0]          deq_lr_entry;
  logic                        deq_lr_uncorrectable;
  logic                        link_wbuf_busy;

  // Free-list link accesses
  logic                        pop_lr_valid;
  logic [CELL_W-1:0]           pop_lr_cell;
  logic [ENTRY_W-1:0]          pop_lr_entry;
  logic                        pop_lr_uncorrectable;
  logic                        push_lw_valid;
  logic [CELL_W-1:0]           push_lw_cell;
  logic [ENTRY_W-1:0]          push_lw_data;

  // Walker link reads
  logic [WALKERS-1:0]                  wk_rd_valid;
  logic [WALKERS-1:0][CELL_W-1:0]      wk_rd_cell;
  logic [WALKERS-1:0]                  wk_rd_grant;
  logic [WALKERS-1:0]                  wk_raw_valid;
  logic [WALKERS-1:0][ENTRY_W-1:0]     wk_raw_entry;
  logic [WALKERS-1:0]                  wk_chk_valid;
  logic [WALKERS-1:0][ENTRY_W-1:0]     wk_chk_entry;
  logic [WALKERS-1:0]                  wk_chk_replay;
  logic [WALKERS-1:0]                  wk_chk_uncorrectable;

  // Reclaim link read
  logic                        rc_rd_valid;
  logic [CELL_W-1:0]           rc_rd_cell;
  logic                        rc_rd_grant;
  logic                        rc_rd_rsp_valid;
  logic [ENTRY_W-1:0]          rc_rd_entry;
  logic                        rc_rd_uncorrectable;

  // Link array events
  logic                        link_corrected;
  logic                        link_uncorrectable;
  logic [CELL_W-1:0]           link_error_cell;

  // Queue snapshots
  logic                        qsnap_req_valid;
  logic [QUEUE_W-1:0]          qsnap_req_queue;
  logic                        qsnap_rsp_valid;
  logic [QUEUE_W-1:0]          qsnap_rsp_queue;
  logic [CELL_W-1:0]           qsnap_rsp_head;
  logic [CELL_W-1:0]           qsnap_rsp_tail;
  logic [COUNT_W-1:0]          qsnap_rsp_count;
  logic                        qsnap_rsp_broken;
  logic                        qsnap_rsp_tail_live;

  // Free-stack snapshots
  logic                        fsnap_req_valid;
  logic [BANK_W-1:0]           fsnap_req_stack;
  logic                        fsnap_rsp_valid;
  logic [BANK_W-1:0]           fsnap_rsp_stack;
  logic [CELL_W-1:0]           fsnap_rsp_head;
  logic [CELL_W-1:0]           fsnap_rsp_tail;
  logic [COUNT_W-1:0]          fsnap_rsp_count;

  // Command events
  logic                        enq_ev_valid;
  logic [QUEUE_W-1:0]          enq_ev_queue;
  logic [CELL_W-1:0]           enq_ev_cell;
  logic                        enq_ev_followed;
  logic                        deq_ev_valid;
  logic [QUEUE_W-1:0]          deq_ev_queue;
  logic [CELL_W-1:0]           deq_ev_cell;
  logic [CELL_W-1:0]           deq_ev_next;
  logic                        deq_ev_followed;
  logic                        pop_ev_valid;
  logic [BANK_W-1:0]           pop_ev_stack;
  logic [CELL_W-1:0]           pop_ev_cell;
  logic [CELL_W-1:0]           pop_ev_next;
  logic                        pop_ev_followed;
  logic                        push_ev_valid;
  logic [BANK_W-1:0]           push_ev_stack;
  logic [CELL_W-1:0]           push_ev_cell;
  logic                        push_ev_followed;
  logic                        stack_cut_valid;
  logic [BANK_W-1:0]           stack_cut_stack;
  logic                        broken_ev_valid;
  logic [QUEUE_W-1:0]          broken_ev_queue;

  // Prefetch buffer contents, marked by the free-list walks
  logic [7:0]                  prefetch_valid;
  logic [7:0][CELL_W-1:0]      prefetch_cell;

  // Walker control
  logic [WALKERS-1:0]                  wk_start;
  logic                                wk_start_is_stack;
  logic [QUEUE_W-1:0]                  wk_start_list;
  logic [WALKERS-1:0]                  wk_busy;
  logic [WALKERS-1:0]                  wk_done;
  logic [WALKERS-1:0]                  wk_flag_valid;
  logic [WALKERS-1:0][2:0]             wk_flag_kind;
  logic [WALKERS-1:0][CELL_W-1:0]      wk_flag_cell;
  logic [WALKERS-1:0][QUEUE_W-1:0]     wk_flag_list;
  logic [WALKERS-1:0]                  wk_flag_stack;

  // Marks
  logic [WALKERS-1:0]                  mark_valid;
  logic [WALKERS-1:0][CELL_W-1:0]      mark_cell;
  logic [WALKERS-1:0][1:0]             mark_arrival;
  logic [WALKERS-1:0]                  mark_ready;
  logic                                marker_flag_valid;
  logic [CELL_W-1:0]                   marker_flag_cell;

  // Orphan candidates and reclaim
  logic                        cand_valid;
  logic [CELL_W-1:0]           cand_cell;
  logic                        cand_ready;
  logic                        reclaim_push_valid;
  logic [CELL_W-1:0]           reclaim_push_cell;
  logic                        reclaim_push_ready;
  logic                        reclaim_ev_valid;
  logic [CELL_W-1:0]           reclaim_ev_cell;

  // Accounting
  logic                        acct_flag_valid;
  logic [PORT_W-1:0]           acct_flag_port;
  logic [PORT_W-1:0]           acct_rd_port;
  logic [COUNT_W-1:0]          acct_rd_value;

  // Pass timing
  logic [15:0]                 pass_busy_last;
  logic [15:0]                 pass_busy_max;
  logic                        pass_overrun;
  logic                        pass_late;

  // Command front end
  bls_cmd u_cmd (
    .clk                (core_clk),
    .rst_n              (func_rst_n[RST_CMD]),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .cmd_init_done      (cmd_init_done),
    .even_cycle         (even_cycle),
    .pass_num           (pass_num),
    .enq_valid          (enq_valid),
    .enq_ready          (enq_ready),
    .enq_queue          (enq_queue),
    .enq_cell           (enq_cell),
    .enq_eop            (enq_eop),
    .deq_valid          (deq_valid),
    .deq_ready          (deq_ready),
    .deq_queue          (deq_queue),
    .deq_rsp_valid      (deq_rsp_valid),
    .deq_rsp_cell       (deq_rsp_cell),
    .deq_rsp_eop        (deq_rsp_eop),
    .deq_rsp_status     (deq_rsp_status),
    .desc_ren           (desc_ren),
    .desc_raddr         (desc_raddr),
    .desc_rdata         (desc_rdata),
    .desc_wen           (desc_wen),
    .desc_waddr         (desc_waddr),
    .desc_wdata         (desc_wdata),
    .desc_wmask         (desc_wmask),
    .enq_lw_valid       (enq_lw_valid),
    .enq_lw_cell        (enq_lw_cell),
    .enq_lw_data        (enq_lw_data),
    .link_wbuf_busy     (link_wbuf_busy),
    .deq_lr_valid       (deq_lr_valid),
    .deq_lr_cell        (deq_lr_cell),
    .deq_lr_entry       (deq_lr_entry),
    .deq_lr_uncorrectable (deq_lr_uncorrectable),
    .snap_req_valid     (qsnap_req_valid),
    .snap_req_queue     (qsnap_req_queue),
    .snap_rsp_valid     (qsnap_rsp_valid),
    .snap_rsp_queue     (qsnap_rsp_queue),
    .snap_rsp_head      (qsnap_rsp_head),
    .snap_rsp_tail      (qsnap_rsp_tail),
    .snap_rsp_count     (qsnap_rsp_count),
    .snap_rsp_broken    (qsnap_rsp_broken),
    .snap_rsp_tail_live (qsnap_rsp_tail_live),
    .enq_ev_valid       (enq_ev_valid),
    .enq_ev_queue       (enq_ev_queue),
    .enq_ev_cell        (enq_ev_cell),
    .enq_ev_followed    (enq_ev_followed),
    .deq_ev_valid       (deq_ev_valid),
    .deq_ev_queue       (deq_ev_queue),
    .deq_ev_cell        (deq_ev_cell),
    .deq_ev_next        (deq_ev_next),
    .deq_ev_followed    (deq_ev_followed),
    .broken_ev_valid    (broken_ev_valid),
    .broken_ev_queue    (broken_ev_queue),
    .wk_flag_valid      (wk_flag_valid),
    .wk_flag_kind       (wk_flag_kind),
    .wk_flag_list       (wk_flag_list),
    .wk_flag_stack      (wk_flag_stack)
  );

  // Free stacks and allocation prefetch
  bls_freelist u_freelist (
    .clk                (core_clk),
    .rst_n              (func_rst_n[RST_FREELIST]),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .even_cycle         (even_cycle),
    .pass_num           (pass_num),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_cell         (alloc_cell),
    .free_valid         (free_valid),
    .free_ready         (free_ready),
    .free_cell          (free_cell),
    .reclaim_push_valid (reclaim_push_valid),
    .reclaim_push_cell  (reclaim_push_cell),
    .reclaim_push_ready (reclaim_push_ready),
    .link_wbuf_busy     (link_wbuf_busy),
    .pop_lr_valid       (pop_lr_valid),
    .pop_lr_cell        (pop_lr_cell),
    .pop_lr_entry       (pop_lr_entry),
    .pop_lr_uncorrectable (pop_lr_uncorrectable),
    .push_lw_valid      (push_lw_valid),
    .push_lw_cell       (push_lw_cell),
    .push_lw_data       (push_lw_data),
    .snap_req_valid     (fsnap_req_valid),
    .snap_req_stack     (fsnap_req_stack),
    .snap_rsp_valid     (fsnap_rsp_valid),
    .snap_rsp_stack     (fsnap_rsp_stack),
    .snap_rsp_head      (fsnap_rsp_head),
    .snap_rsp_tail      (fsnap_rsp_tail),
    .snap_rsp_count     (fsnap_rsp_count),
    .pop_ev_valid       (pop_ev_valid),
    .pop_ev_stack       (pop_ev_stack),
    .pop_ev_cell        (pop_ev_cell),
    .pop_ev_next        (pop_ev_next),
    .pop_ev_followed    (pop_ev_followed),
    .push_ev_valid      (push_ev_valid),
    .push_ev_stack      (push_ev_stack),
    .push_ev_cell       (push_ev_cell),
    .push_ev_followed   (push_ev_followed),
    .cut_valid          (stack_cut_valid),
    .cut_stack          (stack_cut_stack),
    .prefetch_valid     (prefetch_valid),
    .prefetch_cell      (prefetch_cell)
  );

  // Link banks, arbiters, write buffers and SEC-DED
  bls_link_array u_link_array (
    .clk                (core_clk),
    .rst_n              (func_rst_n[RST_LINK]),
    .scan_en            (scan_en),
    .link_init_done     (link_init_done),
    .deq_lr_valid       (deq_lr_valid),
    .deq_lr_cell        (deq_lr_cell),
    .deq_lr_entry       (deq_lr_entry),
    .deq_lr_uncorrectable (deq_lr_uncorrectable),
    .pop_lr_valid       (pop_lr_valid),
    .pop_lr_cell        (pop_lr_cell),
    .pop_lr_entry       (pop_lr_entry),
    .pop_lr_uncorrectable (pop_lr_uncorrectable),
    .wk_rd_valid        (wk_rd_valid),
    .wk_rd_cell         (wk_rd_cell),
    .wk_rd_grant        (wk_rd_grant),
    .wk_raw_valid       (wk_raw_valid),
    .wk_raw_entry       (wk_raw_entry),
    .wk_chk_valid       (wk_chk_valid),
    .wk_chk_entry       (wk_chk_entry),
    .wk_chk_replay      (wk_chk_replay),
    .wk_chk_uncorrectable (wk_chk_uncorrectable),
    .enq_lw_valid       (enq_lw_valid),
    .enq_lw_cell        (enq_lw_cell),
    .enq_lw_data        (enq_lw_data),
    .push_lw_valid      (push_lw_valid),
    .push_lw_cell       (push_lw_cell),
    .push_lw_data       (push_lw_data),
    .wbuf_busy          (link_wbuf_busy),
    .rc_rd_valid        (rc_rd_valid),
    .rc_rd_cell         (rc_rd_cell),
    .rc_rd_grant        (rc_rd_grant),
    .rc_rd_rsp_valid    (rc_rd_rsp_valid),
    .rc_rd_entry        (rc_rd_entry),
    .rc_rd_uncorrectable (rc_rd_uncorrectable),
    .pass_late          (pass_late),
    .inject_arm         (inject_arm),
    .inject_double      (inject_double),
    .inject_bit         (inject_bit),
    .inject_target      (inject_target),
    .inject_done        (inject_done),
    .corrected_ev       (link_corrected),
    .uncorrectable_ev   (link_uncorrectable),
    .error_cell         (link_error_cell),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata)
  );

  // Pass scheduler
  bls_walk_sched u_walk_sched (
    .clk                (core_clk),
    .rst_n              (func_rst_n[RST_SCHED]),
    .init_done          (init_done),
    .even_cycle         (even_cycle),
    .pass_num           (pass_num),
    .pass_count         (pass_count),
    .reclaim_armed      (reclaim_armed),
    .sweep_start        (sweep_start),
    .sweep_done         (sweep_done),
    .pass_end           (pass_end),
    .qsnap_req_valid    (qsnap_req_valid),
    .qsnap_req_queue    (qsnap_req_queue),
    .fsnap_req_valid    (fsnap_req_valid),
    .fsnap_req_stack    (fsnap_req_stack),
    .wk_start           (wk_start),
    .wk_start_is_stack  (wk_start_is_stack),
    .wk_start_list      (wk_start_list),
    .wk_busy            (wk_busy),
    .wk_done            (wk_done),
    .pass_busy_last     (pass_busy_last),
    .pass_busy_max      (pass_busy_max),
    .pass_overrun       (pass_overrun),
    .pass_late          (pass_late)
  );

  // Walkers
  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    bls_walker u_walker (
      .clk              (core_clk),
      .rst_n            (func_rst_n[RST_WALKERS]),
      .scan_en          (scan_en),
      .pass_num         (pass_num),
      .start            (wk_start[w]),
      .start_is_stack   (wk_start_is_stack),
      .start_list       (wk_start_list),
      .busy             (wk_busy[w]),
      .done             (wk_done[w]),
      .qsnap_rsp_valid  (qsnap_rsp_valid),
      .qsnap_rsp_queue  (qsnap_rsp_queue),
      .qsnap_rsp_head   (qsnap_rsp_head),
      .qsnap_rsp_tail   (qsnap_rsp_tail),
      .qsnap_rsp_count  (qsnap_rsp_count),
      .qsnap_rsp_broken (qsnap_rsp_broken),
      .qsnap_rsp_tail_live (qsnap_rsp_tail_live),
      .fsnap_rsp_valid  (fsnap_rsp_valid),
      .fsnap_rsp_stack  (fsnap_rsp_stack),
      .fsnap_rsp_head   (fsnap_rsp_head),
      .fsnap_rsp_tail   (fsnap_rsp_tail),
      .fsnap_rsp_count  (fsnap_rsp_count),
      .deq_ev_valid     (deq_ev_valid),
      .deq_ev_queue     (deq_ev_queue),
      .deq_ev_cell      (deq_ev_cell),
      .deq_ev_next      (deq_ev_next),
      .deq_ev_followed  (deq_ev_followed),
      .pop_ev_valid     (pop_ev_valid),
      .pop_ev_stack     (pop_ev_stack),
      .pop_ev_cell      (pop_ev_cell),
      .pop_ev_next      (pop_ev_next),
      .pop_ev_followed  (pop_ev_followed),
      .push_ev_valid    (push_ev_valid),
      .push_ev_stack    (push_ev_stack),
      .push_ev_followed (push_ev_followed),
      .rd_valid         (wk_rd_valid[w]),
      .rd_cell          (wk_rd_cell[w]),
      .rd_grant         (wk_rd_grant[w]),
      .raw_valid        (wk_raw_valid[w]),
      .raw_entry        (wk_raw_entry[w]),
      .chk_valid        (wk_chk_valid[w]),
      .chk_entry        (wk_chk_entry[w]),
      .chk_replay       (wk_chk_replay[w]),
      .chk_uncorrectable (wk_chk_uncorrectable[w]),
      .mark_valid       (mark_valid[w]),
      .mark_cell        (mark_cell[w]),
      .mark_arrival     (mark_arrival[w]),
      .mark_ready       (mark_ready[w]),
      .prefetch_valid   (prefetch_valid),
      .prefetch_cell    (prefetch_cell),
      .flag_valid       (wk_flag_valid[w]),
      .flag_kind        (wk_flag_kind[w]),
      .flag_cell        (wk_flag_cell[w]),
      .flag_list        (wk_flag_list[w]),
      .flag_stack       (wk_flag_stack[w])
    );
  end

  // Marker and sweeper
  bls_marker u_marker (
    .clk                (core_clk),
    .rst_n              (func_rst_n[RST_MARKER]),
    .scan_en            (scan_en),
    .marker_init_done   (marker_init_done),
    .pass_num           (pass_num),
    .sweep_start        (sweep_start),
    .sweep_done         (sweep_done),
    .mark_valid         (mark_valid),
    .mark_cell          (mark_cell),
    .mark_arrival       (mark_arrival),
    .mark_ready         (mark_ready),
    .flag_valid         (marker_flag_valid),
    .flag_cell          (marker_flag_cell),
    .cand_valid         (cand_valid),
    .cand_cell          (cand_cell),
    .cand_ready         (cand_ready),
    .bmp_ren            (bmp_ren),
    .bmp_raddr          (bmp_raddr),
    .bmp_rdata          (bmp_rdata),
    .bmp_wen            (bmp_wen),
    .bmp_waddr          (bmp_waddr),
    .bmp_wdata          (bmp_wdata),
    .bmp_wmask          (bmp_wmask)
  );

  // Reclaim
  bls_reclaim u_reclaim (
    .clk                (core_clk),
    .rst_n              (func_rst_n[RST_RECLAIM]),
    .pass_num           (pass_num),
    .enable             (reclaim_enable & reclaim_armed),
    .cand_valid         (cand_valid),
    .cand_cell          (cand_cell),
    .cand_ready         (cand_ready),
    .rc_rd_valid        (rc_rd_valid),
    .rc_rd_cell         (rc_rd_cell),
    .rc_rd_grant        (rc_rd_grant),
    .rc_rd_rsp_valid    (rc_rd_rsp_valid),
    .rc_rd_entry        (rc_rd_entry),
    .rc_rd_uncorrectable (rc_rd_uncorrectable),
    .enq_lw_valid       (enq_lw_valid),
    .enq_lw_cell        (enq_lw_cell),
    .enq_lw_data        (enq_lw_data),
    .push_lw_valid      (push_lw_valid),
    .push_lw_cell       (push_lw_cell),
    .wk_flag_valid      (wk_flag_valid),
    .wk_flag_kind       (wk_flag_kind),
    .wk_flag_list       (wk_flag_list),
    .wk_flag_stack      (wk_flag_stack),
    .fsnap_req_valid    (fsnap_req_valid),
    .fsnap_req_stack    (fsnap_req_stack),
    .cut_valid          (stack_cut_valid),
    .cut_stack          (stack_cut_stack),
    .push_valid         (reclaim_push_valid),
    .push_cell          (reclaim_push_cell),
    .push_ready         (reclaim_push_ready),
    .reclaim_ev_valid   (reclaim_ev_valid),
    .reclaim_ev_cell    (reclaim_ev_cell)
  );

  // Admission counters and rebuilt totals
  bls_accounting u_accounting (
    .clk                (core_clk),
    .rst_n              (func_rst_n[RST_ACCOUNTING]),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .pass_end           (pass_end),
    .enq_ev_valid       (enq_ev_valid),
    .enq_ev_queue       (enq_ev_queue),
    .enq_ev_followed    (enq_ev_followed),
    .deq_ev_valid       (deq_ev_valid),
    .deq_ev_queue       (deq_ev_queue),
    .deq_ev_followed    (deq_ev_followed),
    .snap_valid         (qsnap_rsp_valid),
    .snap_queue         (qsnap_rsp_queue),
    .snap_count         (qsnap_rsp_count),
    .flag_valid         (acct_flag_valid),
    .flag_port          (acct_flag_port),
    .rd_port            (acct_rd_port),
    .rd_value           (acct_rd_value)
  );

  // Ring node and registers
  bls_ring u_ring (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .ring_irq           (ring_irq),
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

  // TAP
  bls_tap u_tap (
    .tck                (tap_tck),
    .tms                (tap_tms),
    .tdi                (tap_tdi),
    .tdo                (tap_tdo),
    .trst_n             (tap_trst_n),
    .core_clk           (core_clk),
    .core_rst_n         (rst_n),
    .test_mode          (test_mode),
    .mbist_start        (mbist_start),
    .mbist_mask         (mbist_mask),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_fail_macro   (mbist_fail_macro),
    .mbist_fail_addr    (mbist_fail_addr)
  );

  // Memory BIST
  bls_mbist u_mbist (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .start              (mbist_start),
    .mask               (mbist_mask),
    .done               (mbist_done),
    .fail               (mbist_fail),
    .fail_macro         (mbist_fail_macro),
    .fail_addr          (mbist_fail_addr),
    .bist_sel           (bist_sel),
    .bank_ce            (bist_bank_ce),
    .bank_we            (bist_bank_we),
    .bank_addr          (bist_bank_addr),
    .bank_wdata         (bist_bank_wdata),
    .bank_rdata         (bank_rdata),
    .rf_ren             (bist_rf_ren),
    .rf_raddr           (bist_rf_raddr),
    .rf_wen             (bist_rf_wen),
    .rf_waddr           (bist_rf_waddr),
    .rf_wdata           (bist_rf_wdata),
    .rf_rdata           (rf_rdata)
  );

  // Link banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    bls_link_ram u_ram (
      .clk        (core_clk),
      .ce         (bank_ce[b]),
      .we         (bank_we[b]),
      .addr       (bank_addr[b]),
      .wdata      (bank_wdata[b]),
      .rdata      (bank_rdata[b]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_bank_ce[b]),
      .bist_we    (bist_bank_we[b]),
      .bist_addr  (bist_bank_addr[b]),
      .bist_wdata (bist_bank_wdata[b])
    );
  end

  // Descriptor regfiles
  for (genvar d = 0; d < NUM_DESC; d++) begin : g_desc
    bls_regfile_ram u_ram (
      .clk        (core_clk),
      .ren        (desc_ren[d]),
      .raddr      (desc_raddr[d]),
      .rdata      (rf_rdata[d]),
      .wen        (desc_wen[d]),
      .waddr      (desc_waddr[d]),
      .wdata      (desc_wdata[d]),
      .wmask      (desc_wmask[d]),
      .bist_sel   (bist_sel),
      .bist_ren   (bist_rf_ren[d]),
      .bist_raddr (bist_rf_raddr[d]),
      .bist_wen   (bist_rf_wen[d]),
      .bist_waddr (bist_rf_waddr[d]),
      .bist_wdata (bist_rf_wdata[d])
    );
    assign desc_rdata[d] = rf_rdata[d];
  end

  // Bitmap regfiles
  for (genvar m = 0; m < NUM_BITMAPS; m++) begin : g_bitmap
    bls_regfile_ram u_ram (
      .clk        (core_clk),
      .ren        (bmp_ren[m]),
      .raddr      (bmp_raddr[m]),
      .rdata      (rf_rdata[NUM_DESC+m]),
      .wen        (bmp_wen[m]),
      .waddr      (bmp_waddr[m]),
      .wdata      (bmp_wdata[m]),
      .wmask      (bmp_wmask[m]),
      .bist_sel   (bist_sel),
      .bist_ren   (bist_rf_ren[NUM_DESC+m]),
      .bist_raddr (bist_rf_raddr[NUM_DESC+m]),
      .bist_wen   (bist_rf_wen[NUM_DESC+m]),
      .bist_waddr (bist_rf_waddr[NUM_DESC+m]),
      .bist_wdata (bist_rf_wdata[NUM_DESC+m])
    );
    assign bmp_rdata[m] = rf_rdata[NUM_DESC+m];
  end

endmodule
