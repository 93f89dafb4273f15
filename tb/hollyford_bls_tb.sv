`timescale 1ns/1ps

// Self-checking top-level testbench of Hollyford-BLS
module hollyford_bls_tb;

  // Sizes and timing from the interface description
  localparam int CELLS = 8192;
  localparam int QUEUES = 512;
  localparam int PORTS = 64;
  localparam int BANKS = 4;
  localparam int DEQ_LATENCY = 4;
  localparam int INIT_CYCLES = 2048;
  localparam int INIT_LIMIT = 2600;
  localparam int REOFFER_GAP = 8;
  localparam int RING_RETURN = 7;
  localparam int FREE_STACK_LIST = 'h1FC;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_CTRL = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FLAGS = 8'h04;
  localparam logic [7:0] REG_IRQ_MASK = 8'h05;
  localparam logic [7:0] REG_FLAG_LOG = 8'h06;
  localparam logic [7:0] REG_PASS_BUSY_MAX = 8'h07;
  localparam logic [7:0] REG_PASS_BUSY_LAST = 8'h08;
  localparam logic [7:0] REG_CORRECTED = 8'h09;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h0A;
  localparam logic [7:0] REG_RECLAIM = 8'h0B;
  localparam logic [7:0] REG_INJECT = 8'h0C;
  localparam logic [7:0] REG_ACCT_LOG = 8'h0D;
  localparam logic [7:0] REG_ADMIT = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h484C_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B15_0A63;

  // Flag bits
  localparam int F_CROSS_LINK = 0;
  localparam int F_BROKEN_LIST = 1;
  localparam int F_COUNT_MISMATCH = 2;
  localparam int F_ACCOUNTING = 3;
  localparam int F_ORPHAN = 4;
  localparam int F_CORRECTED = 5;
  localparam int F_UNCORRECTABLE = 6;
  localparam int F_PASS_OVERRUN = 7;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // Dequeue status
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_EMPTY = 2'd1;
  localparam logic [1:0] ST_ERROR = 2'd2;

  // Bench view of a cell
  localparam int CS_FREE = 0;
  localparam int CS_INGRESS = 1;
  localparam int CS_QUEUED = 2;
  localparam int CS_EGRESS = 3;
  localparam int CS_LOST = 4;
  localparam int CS_ABANDONED = 5;

  // Queue choice of the random traffic
  localparam int QM_ALL = 0;
  localparam int QM_CLASS = 1;
  localparam int QM_HOT = 2;
  localparam int QM_PORT0 = 3;
  localparam int QM_LIST = 4;

  // Ports of the design
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [8:0] enq_queue = '0;
  logic [12:0] enq_cell = '0;
  logic enq_eop = 1'b0;
  logic alloc_valid;
  logic alloc_ready = 1'b0;
  logic [12:0] alloc_cell;
  logic deq_valid = 1'b0;
  logic deq_ready;
  logic [8:0] deq_queue = '0;
  logic deq_rsp_valid;
  logic [12:0] deq_rsp_cell;
  logic deq_rsp_eop;
  logic [1:0] deq_rsp_status;
  logic free_valid = 1'b0;
  logic free_ready;
  logic [12:0] free_cell = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic [31:0] ring_out_data;
  logic ring_irq;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic tap_trst_n = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_en = 1'b0;

  hollyford_bls dut (.*);

  // Clocks
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #7.3;
    forever #20.0 tap_tck = ~tap_tck;
  end

  // Reporting
  int unsigned edge_no = 0;

  bit failed = 1'b0;

  // The first failure ends the run; the delay keeps the caller from going on
  // within the time step that $finish still completes.
  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL at %0t, core edge %0d: %s", $time, edge_no, message);
    failed = 1'b1;
    $finish;
    #1000;
  endtask

  function automatic bit roll(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic real rand_phase(input real period);
    return real'($urandom_range(int'(period * 1000.0) - 1, 1)) / 1000.0;
  endfunction

  // Configuration read from CONFIG
  int walkers = 8;
  int pass_period = 12288;

  // Scoreboard state
  int cell_state [CELLS];
  int unsigned cell_since [CELLS];
  int cell_free_edge [CELLS];
  int cell_fault [CELLS];
  int unsigned queue_cells [QUEUES][$];
  bit queue_broken [QUEUES];
  int admit [PORTS];
  bit admit_known = 1'b1;
  int circ_bank [BANKS];
  int bank_writes [BANKS];

  typedef struct {
    int unsigned taken_edge;
    int queue;
    logic [1:0] status;
    int cell_id;
    bit eop;
    bit directed;
  } deq_expect_t;

  deq_expect_t deq_pending [$];

  // Neighbor state
  int unsigned ingress_pool [$];
  int unsigned egress_pool [$];
  int unsigned test_cells [$];
  int unsigned test_egress [$];

  typedef struct {
    int queue;
    int cell_id;
    bit eop;
  } enq_request_t;

  enq_request_t enq_directed [$];
  int deq_directed [$];
  int free_directed [$];
  bit deq_is_directed = 1'b0;

  // Traffic knobs, set by the tests
  bit traffic_alloc = 1'b0;
  bit traffic_enq = 1'b0;
  bit traffic_deq = 1'b0;
  bit traffic_free = 1'b0;
  int alloc_pct = 100;
  int enq_pct = 100;
  int deq_pct = 100;
  int free_pct = 100;
  int deq_empty_pct = 0;
  int reenqueue_pct = 0;
  int queue_mode = QM_ALL;
  int hot_queue = 0;
  int queue_list [$];
  int ingress_hold = 100;
  int egress_hold = 100;
  int hold_limit = 4000;
  int ingress_cap = 1000;
  int egress_cap = 600;
  int grab_alloc = 0;
  bit flush_pools = 1'b0;
  bit keep_deq_valid = 1'b0;
  bit directed_to_test = 1'b1;
  bit misuse = 1'b0;
  bit txn_log = 1'b1;

  // Error injection as the bench models it
  bit inject_armed = 1'b0;
  bit inject_target = 1'b0;
  bit inject_double = 1'b0;
  int inject_cell = -1;

  // Reset and initialization tracking
  bit in_reset = 1'b1;
  bit init_seen = 1'b0;
  int unsigned release_edge = 0;
  int unsigned first_ready_edge = 0;
  int unsigned first_deq_ready = 0;
  int unsigned first_alloc_offer = 0;
  int unsigned first_deq_fire = 0;
  int unsigned first_alloc_fire = 0;
  bit seen_deq_ready = 1'b0;
  bit seen_alloc_offer = 1'b0;
  bit seen_deq_fire = 1'b0;
  bit seen_alloc_fire = 1'b0;
  bit parity_known = 1'b0;
  int unsigned parity_edge = 0;
  int core_resets = 0;
  bit mbist_hold = 1'b0;

  // Counters
  int unsigned last_enq_edge = 0;
  int unsigned last_deq_edge = 0;
  int unsigned last_free_edge = 0;
  int unsigned last_alloc_edge = 0;
  int enq_done = 0;
  int deq_done = 0;
  int free_done = 0;
  int alloc_done = 0;
  int deq_rsp_done = 0;
  int latency_max = 0;
  int latency_min = 1000;
  bit window_on = 1'b0;
  int window_len = 0;
  int window_edges = 0;
  int window_count [4];
  int window_stall [4];
  int window_idle [4];
  longint bank_access [BANKS];
  real share_max = 0.0;

  function automatic int bank_of(input int cell_id);
    return cell_id % BANKS;
  endfunction

  function automatic string status_name(input logic [1:0] status);
    case (status)
      ST_OK: return "OK";
      ST_EMPTY: return "EMPTY";
      ST_ERROR: return "ERROR";
      default: return "BAD";
    endcase
  endfunction

  // Scoreboard reset, at time 0 and at every core reset
  task automatic clear_ledger(input int unsigned now);
    for (int c = 0; c < CELLS; c++) begin
      cell_state[c] = CS_FREE;
      cell_since[c] = now;
      cell_free_edge[c] = -100;
      cell_fault[c] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_cells[q].delete();
      queue_broken[q] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++)
      admit[p] = 0;
    for (int b = 0; b < BANKS; b++) begin
      circ_bank[b] = 0;
      bank_writes[b] = 0;
    end
    admit_known = 1'b1;
    ingress_pool.delete();
    egress_pool.delete();
    test_cells.delete();
    test_egress.delete();
    enq_directed.delete();
    free_directed.delete();
    inject_armed = 1'b0;
    inject_cell = -1;
    misuse = 1'b0;
  endtask

  initial
    clear_ledger(0);

  // Cell hand-over checks
  task automatic check_release(input int unsigned now, input int cell_id, input string what);
    if (misuse)
      return;
    if (cell_state[cell_id] != CS_INGRESS && cell_state[cell_id] != CS_EGRESS)
      fail($sformatf("bench %s of cell %0d that no neighbor holds", what, cell_id));
    if (now - cell_since[cell_id] >= pass_period)
      fail($sformatf("bench held cell %0d for %0d cycles before its %s", cell_id, now - cell_since[cell_id], what));
  endtask

  task automatic lose_cell(input int cell_id);
    cell_state[cell_id] = CS_LOST;
    cell_fault[cell_id] = 0;
  endtask

  // Dequeue, predicted in command order at its acceptance edge
  task automatic accept_deq(input int unsigned now, input int queue);
    deq_expect_t expect_rsp;
    int unsigned entry;
    int cell_id;
    expect_rsp.taken_edge = now;
    expect_rsp.queue = queue;
    expect_rsp.status = ST_EMPTY;
    expect_rsp.cell_id = 0;
    expect_rsp.eop = 1'b0;
    expect_rsp.directed = deq_is_directed && directed_to_test;
    last_deq_edge = now;
    deq_done++;
    if (queue_broken[queue]) begin
      expect_rsp.status = ST_ERROR;
    end else if (queue_cells[queue].size() != 0) begin
      entry = queue_cells[queue].pop_front();
      cell_id = int'(entry & 13'h1FFF);
      bank_access[bank_of(cell_id)]++;
      if (cell_fault[cell_id] == 2) begin
        expect_rsp.status = ST_ERROR;
        queue_broken[queue] = 1'b1;
        admit_known = 1'b0;
        lose_cell(cell_id);
        while (queue_cells[queue].size() != 0) begin
          entry = queue_cells[queue].pop_front();
          lose_cell(int'(entry & 13'h1FFF));
        end
      end else begin
        expect_rsp.status = ST_OK;
        expect_rsp.cell_id = cell_id;
        expect_rsp.eop = entry[13];
        cell_state[cell_id] = CS_EGRESS;
        cell_since[cell_id] = now;
        admit[queue / 8]--;
      end
    end
    deq_pending.push_back(expect_rsp);
  endtask

  task automatic accept_enq(input int unsigned now, input int queue, input int cell_id, input bit eop);
    int tail;
    check_release(now, cell_id, "enqueue");
    if (txn_log)
      $display("TXN %0d ENQ %0d %0d %0d", now, queue, cell_id, eop);
    last_enq_edge = now;
    enq_done++;
    bank_access[bank_of(cell_id)]++;
    bank_writes[bank_of(cell_id)]++;
    cell_fault[cell_id] = 0;
    if (queue_broken[queue]) begin
      lose_cell(cell_id);
      admit_known = 1'b0;
      return;
    end
    if (queue_cells[queue].size() != 0) begin
      tail = int'(queue_cells[queue][$] & 13'h1FFF);
      bank_access[bank_of(tail)]++;
      bank_writes[bank_of(tail)]++;
      cell_fault[tail] = 0;
      if (inject_armed && !inject_target) begin
        cell_fault[tail] = inject_double ? 2 : 1;
        inject_armed = 1'b0;
        inject_cell = tail;
      end
    end
    queue_cells[queue].push_back({18'd0, eop, cell_id[12:0]});
    cell_state[cell_id] = CS_QUEUED;
    cell_since[cell_id] = now;
    admit[queue / 8]++;
  endtask

  task automatic accept_free(input int unsigned now, input int cell_id);
    check_release(now, cell_id, "free");
    if (txn_log)
      $display("TXN %0d FREE %0d", now, cell_id);
    last_free_edge = now;
    free_done++;
    bank_access[bank_of(cell_id)]++;
    bank_writes[bank_of(cell_id)]++;
    circ_bank[bank_of(cell_id)]--;
    cell_state[cell_id] = CS_FREE;
    cell_free_edge[cell_id] = int'(now);
    cell_fault[cell_id] = 0;
    if (inject_armed && inject_target) begin
      cell_fault[cell_id] = inject_double ? 2 : 1;
      inject_armed = 1'b0;
      inject_cell = cell_id;
    end
  endtask

  task automatic check_offer(input int unsigned now, input int cell_id);
    if (misuse)
      return;
    case (cell_state[cell_id])
      CS_FREE:
        if (int'(now) - cell_free_edge[cell_id] < REOFFER_GAP)
          fail($sformatf("cell %0d offered %0d cycles after its free", cell_id, int'(now) - cell_free_edge[cell_id]));
      CS_LOST: ;
      CS_ABANDONED:
        if (now - cell_since[cell_id] <= pass_period)
          fail($sformatf("cell %0d reclaimed and offered after %0d cycles, inside P", cell_id, now - cell_since[cell_id]));
      default:
        fail($sformatf("alloc offers cell %0d, which is live (state %0d)", cell_id, cell_state[cell_id]));
    endcase
  endtask

  task automatic accept_alloc(input int unsigned now, input int cell_id);
    if (txn_log)
      $display("TXN %0d ALLOC %0d", now, cell_id);
    last_alloc_edge = now;
    alloc_done++;
    bank_access[bank_of(cell_id)]++;
    circ_bank[bank_of(cell_id)]++;
    cell_state[cell_id] = CS_INGRESS;
    cell_since[cell_id] = now;
    cell_fault[cell_id] = 0;
    if (grab_alloc > 0) begin
      grab_alloc--;
      test_cells.push_back(cell_id);
    end else begin
      ingress_pool.push_back(cell_id);
    end
  endtask

  // Dequeue responses, exactly four edges after the request
  task automatic check_response(input int unsigned now);
    deq_expect_t expect_rsp;
    int latency;
    if (deq_rsp_valid) begin
      if (deq_pending.size() == 0)
        fail("dequeue response without a request");
      expect_rsp = deq_pending.pop_front();
      latency = int'(now - expect_rsp.taken_edge);
      if (latency != DEQ_LATENCY)
        fail($sformatf("dequeue of queue %0d taken at edge %0d answered after %0d edges", expect_rsp.queue, expect_rsp.taken_edge, latency));
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (txn_log)
        $display("TXN %0d DEQ %0d -> %s %0d %0d", expect_rsp.taken_edge, expect_rsp.queue, status_name(deq_rsp_status), deq_rsp_cell, deq_rsp_eop);
      if (deq_rsp_status != expect_rsp.status)
        fail($sformatf("dequeue of queue %0d at edge %0d: status %s, expected %s", expect_rsp.queue, expect_rsp.taken_edge, status_name(deq_rsp_status), status_name(expect_rsp.status)));
      if (expect_rsp.status == ST_OK && (deq_rsp_cell != expect_rsp.cell_id[12:0] || deq_rsp_eop != expect_rsp.eop))
        fail($sformatf("dequeue of queue %0d at edge %0d: cell %0d eop %0d, expected cell %0d eop %0d", expect_rsp.queue, expect_rsp.taken_edge, deq_rsp_cell, deq_rsp_eop, expect_rsp.cell_id, expect_rsp.eop));
      if (expect_rsp.status != ST_OK && (deq_rsp_cell != 0 || deq_rsp_eop != 0))
        fail($sformatf("dequeue of queue %0d answered %s with a nonzero cell or eop", expect_rsp.queue, status_name(deq_rsp_status)));
      deq_rsp_done++;
      if (expect_rsp.status == ST_OK) begin
        if (expect_rsp.directed)
          test_egress.push_back(expect_rsp.cell_id);
        else if (roll(reenqueue_pct))
          ingress_pool.push_back(expect_rsp.cell_id);
        else
          egress_pool.push_back(expect_rsp.cell_id);
      end
    end
    if (deq_pending.size() != 0 && now - deq_pending[0].taken_edge > DEQ_LATENCY)
      fail($sformatf("dequeue of queue %0d taken at edge %0d got no response", deq_pending[0].queue, deq_pending[0].taken_edge));
  endtask

  // Random choices of the neighbors
  function automatic int pick_queue();
    case (queue_mode)
      QM_CLASS: return 8 * $urandom_range(PORTS - 1, 0);
      QM_HOT: return hot_queue;
      QM_PORT0: return $urandom_range(7, 0);
      QM_LIST: return queue_list[$urandom_range(queue_list.size() - 1, 0)];
      default: return $urandom_range(QUEUES - 1, 0);
    endcase
  endfunction

  function automatic bit queue_usable(input int queue);
    return queue_cells[queue].size() != 0 && !queue_broken[queue];
  endfunction

  function automatic int pick_deq_queue();
    int queue;
    if (roll(deq_empty_pct))
      return pick_queue();
    for (int i = 0; i < 12; i++) begin
      queue = pick_queue();
      if (queue_usable(queue))
        return queue;
    end
    if (queue_mode == QM_ALL) begin
      queue = $urandom_range(QUEUES - 1, 0);
      for (int i = 0; i < QUEUES; i++)
        if (queue_usable((queue + i) % QUEUES))
          return (queue + i) % QUEUES;
    end
    return -1;
  endfunction

  // Picks from a pool whose front is oldest; the oldest goes first once it
  // nears the hold limit, so the bench keeps the neighbor rule by itself.
  function automatic int pick_pool(ref int unsigned pool [$], input int unsigned now, input int hold);
    int eligible;
    int index;
    int cell_id;
    if (pool.size() == 0)
      return -1;
    if (flush_pools || now - cell_since[pool[0]] >= hold_limit)
      index = 0;
    else begin
      eligible = 0;
      while (eligible < pool.size() && eligible < 32 && now - cell_since[pool[eligible]] >= hold)
        eligible++;
      if (eligible == 0)
        return -1;
      index = $urandom_range(eligible - 1, 0);
    end
    cell_id = int'(pool[index]);
    pool.delete(index);
    return cell_id;
  endfunction

  // Core side: monitors, scoreboard and both command neighbors
  always @(posedge core_clk) begin : core_side
    int unsigned now;
    bit enq_fire;
    bit deq_fire;
    bit free_fire;
    bit alloc_fire;
    int cell_id;
    int queue;
    now = edge_no;
    edge_no = edge_no + 1;
    enq_fire = enq_valid && enq_ready;
    deq_fire = deq_valid && deq_ready;
    free_fire = free_valid && free_ready;
    alloc_fire = alloc_valid && alloc_ready;

    if (!core_rst_n) begin
      if (enq_ready || deq_ready || free_ready || alloc_valid || deq_rsp_valid)
        fail("a core handshake output is high while core_rst_n is asserted");
      mbist_hold = 1'b0;
      if (!in_reset) begin
        in_reset = 1'b1;
        init_seen = 1'b0;
        parity_known = 1'b0;
        if (txn_log) begin
          foreach (deq_pending[i])
            $display("TXN %0d DEQ %0d -> LOST", deq_pending[i].taken_edge, deq_pending[i].queue);
          $display("TXN %0d RESET", now);
        end
        deq_pending.delete();
        clear_ledger(now);
        enq_valid <= 1'b0;
        free_valid <= 1'b0;
        deq_valid <= 1'b0;
        if (keep_deq_valid) begin
          deq_valid <= 1'b1;
          deq_queue <= 9'($urandom_range(QUEUES - 1, 0));
          deq_is_directed = 1'b0;
        end
        seen_deq_ready = 1'b0;
        seen_alloc_offer = 1'b0;
        seen_deq_fire = 1'b0;
        seen_alloc_fire = 1'b0;
      end
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_edge = now;
      end

      // Initialization
      if (!init_seen) begin
        if (deq_rsp_valid)
          fail("dequeue response during initialization");
        if (enq_ready || deq_ready || free_ready || alloc_valid) begin
          init_seen = 1'b1;
          first_ready_edge = now;
          if (now - release_edge < INIT_CYCLES)
            fail($sformatf("a command link was ready %0d cycles after the core reset release", now - release_edge));
        end else if (now - release_edge > INIT_LIMIT) begin
          fail("no command link ready after initialization");
        end
      end

      if (deq_ready && !seen_deq_ready) begin
        seen_deq_ready = 1'b1;
        first_deq_ready = now;
      end
      if (alloc_valid && !seen_alloc_offer) begin
        seen_alloc_offer = 1'b1;
        first_alloc_offer = now;
      end
      if (deq_fire && !seen_deq_fire) begin
        seen_deq_fire = 1'b1;
        first_deq_fire = now;
      end
      if (alloc_fire && !seen_alloc_fire) begin
        seen_alloc_fire = 1'b1;
        first_alloc_fire = now;
      end

      if (mbist_hold && (enq_ready || deq_ready || free_ready || alloc_valid || deq_rsp_valid))
        fail("a command link is ready while MBIST holds the core");

      if (alloc_valid)
        check_offer(now, int'(alloc_cell));
      check_response(now);

      // Transfers, all in the same slot parity
      if (enq_fire || deq_fire || free_fire || alloc_fire) begin
        if (!parity_known) begin
          parity_known = 1'b1;
          parity_edge = now;
        end else if ((now - parity_edge) % 2 != 0) begin
          fail("a command transfer fell on the other cycle parity");
        end
      end
      if (deq_fire)
        accept_deq(now, int'(deq_queue));
      if (enq_fire)
        accept_enq(now, int'(enq_queue), int'(enq_cell), enq_eop);
      if (free_fire)
        accept_free(now, int'(free_cell));
      if (alloc_fire)
        accept_alloc(now, int'(alloc_cell));

      // Measured window
      if (window_on) begin
        window_count[0] += int'(enq_fire);
        window_count[1] += int'(deq_fire);
        window_count[2] += int'(alloc_fire);
        window_count[3] += int'(free_fire);
        if (parity_known && (now - parity_edge) % 2 == 0) begin
          window_stall[0] += int'(enq_valid && !enq_ready);
          window_stall[1] += int'(deq_valid && !deq_ready);
          window_stall[2] += int'(alloc_ready && !alloc_valid);
          window_stall[3] += int'(free_valid && !free_ready);
          window_idle[0] += int'(!enq_valid);
          window_idle[1] += int'(!deq_valid);
          window_idle[2] += int'(!alloc_ready);
          window_idle[3] += int'(!free_valid);
        end
        window_edges++;
        if (window_edges % 64 == 0) begin
          automatic int total = circ_bank[0] + circ_bank[1] + circ_bank[2] + circ_bank[3];
          for (int b = 0; b < BANKS; b++)
            if (total > 0 && real'(circ_bank[b]) / real'(total) > share_max)
              share_max = real'(circ_bank[b]) / real'(total);
        end
        if (window_edges == window_len)
          window_on = 1'b0;
      end

      // Next enqueue
      if (!enq_valid || enq_fire) begin
        enq_valid <= 1'b0;
        if (enq_directed.size() != 0) begin
          enq_request_t request;
          request = enq_directed.pop_front();
          enq_valid <= 1'b1;
          enq_queue <= request.queue[8:0];
          enq_cell <= request.cell_id[12:0];
          enq_eop <= request.eop;
        end else if (traffic_enq && roll(enq_pct)) begin
          cell_id = pick_pool(ingress_pool, now, ingress_hold);
          if (cell_id >= 0) begin
            enq_valid <= 1'b1;
            enq_queue <= pick_queue();
            enq_cell <= cell_id[12:0];
            enq_eop <= roll(30);
          end
        end
      end

      // Next dequeue
      if (!deq_valid || deq_fire) begin
        deq_valid <= 1'b0;
        deq_is_directed = 1'b0;
        if (deq_directed.size() != 0) begin
          deq_valid <= 1'b1;
          deq_queue <= deq_directed.pop_front();
          deq_is_directed = 1'b1;
        end else if (traffic_deq && egress_pool.size() < egress_cap && roll(deq_pct)) begin
          queue = pick_deq_queue();
          if (queue >= 0) begin
            deq_valid <= 1'b1;
            deq_queue <= queue[8:0];
          end
        end
      end

      // Next free
      if (!free_valid || free_fire) begin
        free_valid <= 1'b0;
        if (free_directed.size() != 0) begin
          free_valid <= 1'b1;
          free_cell <= free_directed.pop_front();
        end else if ((traffic_free && roll(free_pct)) || flush_pools) begin
          cell_id = pick_pool(egress_pool, now, egress_hold);
          if (cell_id < 0 && flush_pools)
            cell_id = pick_pool(ingress_pool, now, 0);
          if (cell_id >= 0) begin
            free_valid <= 1'b1;
            free_cell <= cell_id[12:0];
          end
        end
      end

      alloc_ready <= grab_alloc > 0 || (traffic_alloc && ingress_pool.size() < ingress_cap && roll(alloc_pct));
    end
  end

  // Register ring neighbors: the bench is the previous and the next node
  typedef struct {
    logic [31:0] header;
    bit has_data;
    logic [31:0] data;
    bit is_response;
    int tag;
  } ring_expect_t;

  logic [31:0] ring_send [$];
  bit ring_send_first [$];
  ring_expect_t ring_expect [$];
  bit ring_out_data_next = 1'b0;
  logic [31:0] ring_result [int];
  int ring_next_tag = 0;
  int ring_epoch = 0;
  int ring_gap_pct = 0;
  int ring_ready_pct = 100;
  int ring_forwarded = 0;
  int ring_edges = 0;

  always @(posedge ring_clk) begin : ring_side
    ring_expect_t expect_flit;
    ring_edges++;
    if (!ring_rst_n) begin
      if (ring_in_ready || ring_out_valid)
        fail("a ring handshake output is high while ring_rst_n is asserted");
      ring_in_valid <= 1'b0;
    end else begin
      if (ring_in_valid && ring_in_ready) begin
        void'(ring_send.pop_front());
        void'(ring_send_first.pop_front());
      end

      if (ring_out_valid && ring_out_ready) begin
        if (ring_expect.size() == 0)
          fail($sformatf("unexpected ring flit %08h", ring_out_data));
        expect_flit = ring_expect[0];
        if (!ring_out_data_next) begin
          if (expect_flit.is_response) begin
            if (ring_out_data[31:28] != RING_RETURN || ring_out_data[27:26] != expect_flit.header[27:26] || ring_out_data[7:0] != expect_flit.header[7:0])
              fail($sformatf("ring response header %08h, expected hop %0d op %0d address %02h", ring_out_data, RING_RETURN, expect_flit.header[27:26], expect_flit.header[7:0]));
          end else if (ring_out_data != expect_flit.header) begin
            fail($sformatf("forwarded ring header %08h, expected %08h", ring_out_data, expect_flit.header));
          end
          if (expect_flit.has_data) begin
            ring_out_data_next = 1'b1;
          end else begin
            ring_result[expect_flit.tag] = 32'd0;
            void'(ring_expect.pop_front());
            ring_forwarded += int'(!expect_flit.is_response);
          end
        end else begin
          if (!expect_flit.is_response && ring_out_data != expect_flit.data)
            fail($sformatf("forwarded ring data %08h, expected %08h", ring_out_data, expect_flit.data));
          ring_result[expect_flit.tag] = ring_out_data;
          ring_out_data_next = 1'b0;
          void'(ring_expect.pop_front());
          ring_forwarded += int'(!expect_flit.is_response);
        end
      end

      if (!ring_in_valid || ring_in_ready) begin
        ring_in_valid <= 1'b0;
        if (ring_send.size() != 0 && !(ring_send_first[0] && roll(ring_gap_pct))) begin
          ring_in_valid <= 1'b1;
          ring_in_data <= ring_send[0];
        end
      end
      ring_out_ready <= roll(ring_ready_pct);
    end
  end

  // Sends a packet and queues what must leave the node for it
  function automatic int ring_packet(input logic [31:0] header, input bit has_data, input logic [31:0] data);
    ring_expect_t expect_flit;
    bit for_node;
    for_node = header[31:28] == 0 && header[27:26] <= 2'd1;
    ring_send.push_back(header);
    ring_send_first.push_back(1'b1);
    if (has_data) begin
      ring_send.push_back(data);
      ring_send_first.push_back(1'b0);
    end
    expect_flit.tag = ring_next_tag++;
    expect_flit.is_response = for_node;
    if (for_node) begin
      expect_flit.header = {4'(RING_RETURN), header[27:26] + 2'd2, 18'd0, header[7:0]};
      expect_flit.has_data = header[27:26] == 2'd0;
      expect_flit.data = '0;
    end else begin
      expect_flit.header = header;
      if (header[31:28] != 0)
        expect_flit.header[31:28] = header[31:28] - 4'd1;
      expect_flit.has_data = has_data;
      expect_flit.data = data;
    end
    ring_expect.push_back(expect_flit);
    return expect_flit.tag;
  endfunction

  task automatic ring_wait(input int tag, output logic [31:0] data, output bit dropped);
    int epoch;
    int start;
    epoch = ring_epoch;
    start = ring_edges;
    dropped = 1'b0;
    data = '0;
    while (!ring_result.exists(tag)) begin
      @(negedge ring_clk);
      if (ring_epoch != epoch) begin
        dropped = 1'b1;
        return;
      end
      if (ring_edges - start > 4000)
        fail($sformatf("ring request %0d not answered", tag));
    end
    data = ring_result[tag];
    ring_result.delete(tag);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    int tag;
    bit dropped;
    @(negedge ring_clk);
    tag = ring_packet({4'd0, 2'd0, 4'(RING_RETURN), 14'd0, address}, 1'b0, '0);
    ring_wait(tag, data, dropped);
    if (dropped)
      fail("ring read dropped by a ring reset");
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    int tag;
    bit dropped;
    logic [31:0] ack;
    @(negedge ring_clk);
    tag = ring_packet({4'd0, 2'd1, 4'(RING_RETURN), 14'd0, address}, 1'b1, data);
    ring_wait(tag, ack, dropped);
    if (dropped)
      fail("ring write dropped by a ring reset");
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) != value)
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  // Flits for other nodes, and responses of other nodes passing through
  bit ring_stream_on = 1'b0;

  task automatic ring_stream();
    logic [31:0] header;
    logic [1:0] op;
    while (ring_stream_on) begin
      @(negedge ring_clk);
      if (ring_rst_n && ring_send.size() < 8 && roll(40)) begin
        op = 2'($urandom_range(3, 0));
        header = $urandom;
        header[27:26] = op;
        if (op <= 2'd1 && header[31:28] == 0)
          header[31:28] = 4'($urandom_range(15, 1));
        void'(ring_packet(header, op == 2'd1 || op == 2'd2, $urandom));
      end
    end
  endtask

  task automatic ring_drop_all();
    ring_send.delete();
    ring_send_first.delete();
    ring_expect.delete();
    ring_out_data_next = 1'b0;
    ring_epoch++;
  endtask

  // TAP driver: TMS and TDI change on the falling edge, TDO is taken on the rising one
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    logic [31:0] data_out;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shift({28'd0, code}, 4, data_out);
    captured = data_out[3:0];
  endtask

  task automatic tap_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shift(data_in, length, data_out);
  endtask

  task automatic tap_check_idcode();
    logic [31:0] data;
    tap_dr(32'd0, 32, data);
    if (data != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h", data));
  endtask

  bit tap_busy = 1'b0;

  // Core helpers for the tests, all acting at the falling edge
  task automatic wait_edges(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic wait_until_edge(input int unsigned target);
    while (edge_no < target)
      @(negedge core_clk);
  endtask

  task automatic wait_init();
    @(negedge core_clk);
    while (in_reset || !init_seen)
      @(negedge core_clk);
  endtask

  task automatic read_config();
    logic [31:0] data;
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ring_read(REG_CONFIG, data);
    walkers = int'(data[3:0]);
    pass_period = int'(data[31:8]);
    if (walkers < 4 || walkers > 12)
      fail($sformatf("CONFIG gives %0d walkers", walkers));
    if (pass_period != 98304 / (walkers < 8 ? walkers : 8))
      fail($sformatf("CONFIG gives P = %0d for %0d walkers", pass_period, walkers));
    if (txn_log)
      $display("TXN 0 CONFIG %0d %0d", walkers, pass_period);
  endtask

  task automatic bring_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #(23.7);
    ring_rst_n = 1'b1;
    #(41.3);
    tap_trst_n = 1'b1;
    repeat (3)
      @(posedge core_clk);
    #(rand_phase(period_ns));
    core_rst_n = 1'b1;
    wait_init();
    read_config();
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.init_done");
  endtask

  task automatic stop_traffic();
    traffic_alloc = 1'b0;
    traffic_enq = 1'b0;
    traffic_deq = 1'b0;
    traffic_free = 1'b0;
    @(negedge core_clk);
    while (enq_valid || deq_valid || free_valid || deq_pending.size() != 0 || enq_directed.size() != 0 || deq_directed.size() != 0 || free_directed.size() != 0)
      @(negedge core_clk);
    wait_edges(4);
  endtask

  // Returns every cell the neighbors hold, so that a long quiet stretch
  // cannot look like a cell held past P.
  task automatic return_all();
    stop_traffic();
    while (test_cells.size() != 0)
      ingress_pool.push_back(test_cells.pop_front());
    while (test_egress.size() != 0)
      egress_pool.push_back(test_egress.pop_front());
    flush_pools = 1'b1;
    @(negedge core_clk);
    while (ingress_pool.size() != 0 || egress_pool.size() != 0 || free_valid)
      @(negedge core_clk);
    flush_pools = 1'b0;
    wait_edges(4);
  endtask

  // Traffic knobs back to their declared values
  task automatic default_knobs();
    alloc_pct = 100;
    enq_pct = 100;
    deq_pct = 100;
    free_pct = 100;
    deq_empty_pct = 0;
    reenqueue_pct = 0;
    queue_mode = QM_ALL;
    hot_queue = 0;
    queue_list.delete();
    ingress_hold = 100;
    egress_hold = 100;
    hold_limit = 4000;
    ingress_cap = 1000;
    egress_cap = 600;
    grab_alloc = 0;
    flush_pools = 1'b0;
    keep_deq_valid = 1'b0;
    directed_to_test = 1'b1;
    ring_gap_pct = 0;
    ring_ready_pct = 100;
    txn_log = !$test$plusargs("quiet");
  endtask

  // Between the cases of a merged run: links and ring quiet, then the next
  // case's bring_up resets every domain
  task automatic end_case();
    busy_watch_on = 1'b0;
    ring_stream_on = 1'b0;
    stop_traffic();
    while (ring_expect.size() != 0)
      @(negedge ring_clk);
    default_knobs();
  endtask

  task automatic start_traffic(input int queue_choice);
    queue_mode = queue_choice;
    traffic_alloc = 1'b1;
    traffic_enq = 1'b1;
    traffic_deq = 1'b1;
    traffic_free = 1'b1;
  endtask

  task automatic grab_cells(input int count);
    grab_alloc += count;
    @(negedge core_clk);
    while (grab_alloc > 0)
      @(negedge core_clk);
  endtask

  task automatic enq_now(input int queue, input int cell_id, input bit eop);
    enq_request_t request;
    int target;
    request.queue = queue;
    request.cell_id = cell_id;
    request.eop = eop;
    target = enq_done + enq_directed.size() + 1;
    enq_directed.push_back(request);
    while (enq_done < target)
      @(negedge core_clk);
  endtask

  task automatic deq_now(input int queue);
    int target;
    target = deq_done + deq_directed.size() + 1;
    deq_directed.push_back(queue);
    while (deq_done < target)
      @(negedge core_clk);
  endtask

  task automatic free_now(input int cell_id);
    int target;
    target = free_done + free_directed.size() + 1;
    free_directed.push_back(cell_id);
    while (free_done < target)
      @(negedge core_clk);
  endtask

  task automatic wait_responses();
    @(negedge core_clk);
    while (deq_pending.size() != 0 || deq_valid || enq_valid || free_valid)
      @(negedge core_clk);
  endtask

  function automatic int take_test_cell();
    return int'(test_cells.pop_front());
  endfunction

  // The neighbors wait through a reset with a dequeue and an allocation, which
  // must both complete at the first edge their link is ready
  task automatic check_first_access(input string which);
    wait_edges(12);
    if (!seen_deq_fire || first_deq_fire != first_deq_ready)
      fail($sformatf("the dequeue waiting through %s was not taken at the first ready edge", which));
    if (!seen_alloc_fire || first_alloc_fire != first_alloc_offer)
      fail($sformatf("the allocation waiting through %s was not taken at the first offer", which));
  endtask

  task automatic read_flags(output logic [31:0] flags);
    ring_read(REG_FLAGS, flags);
  endtask

  task automatic expect_flags(input logic [7:0] value, input string when);
    logic [31:0] flags;
    logic [31:0] flag_log;
    ring_read(REG_FLAGS, flags);
    if (flags[7:0] != value) begin
      ring_read(REG_FLAG_LOG, flag_log);
      fail($sformatf("FLAGS %02h %s, expected %02h (FLAG_LOG %08h: flag %0d, list %0d, cell %0d)", flags[7:0], when, value, flag_log, flag_log[24:22], flag_log[21:13], flag_log[12:0]));
    end
  endtask

  task automatic pass_count(output int passes);
    logic [31:0] data;
    ring_read(REG_STATUS, data);
    passes = int'(data[31:16]);
  endtask

  task automatic check_admit_all();
    logic [31:0] data;
    if (!admit_known)
      return;
    for (int p = 0; p < PORTS; p++) begin
      ring_read(REG_ADMIT + 8'(p), data);
      if (data[13:0] != 14'(admit[p]))
        fail($sformatf("ADMIT[%0d] reads %0d, expected %0d", p, data[13:0], 14'(admit[p])));
    end
  endtask

  // Full-rate window: every link must take a transfer every two cycles
  task automatic measure_window(input int length, output real min_rate);
    for (int k = 0; k < 4; k++) begin
      window_count[k] = 0;
      window_stall[k] = 0;
      window_idle[k] = 0;
    end
    for (int b = 0; b < BANKS; b++)
      bank_access[b] = 0;
    share_max = 0.0;
    window_edges = 0;
    window_len = length;
    @(negedge core_clk);
    window_on = 1'b1;
    while (window_on)
      @(negedge core_clk);
    min_rate = 1.0;
    for (int k = 0; k < 4; k++)
      if (real'(window_count[k]) / real'(length) < min_rate)
        min_rate = real'(window_count[k]) / real'(length);
    $display("window of %0d cycles: enqueue %0d, dequeue %0d, allocate %0d, free %0d transfers", length, window_count[0], window_count[1], window_count[2], window_count[3]);
    $display("slots the block refused: enqueue %0d, dequeue %0d, allocate %0d, free %0d", window_stall[0], window_stall[1], window_stall[2], window_stall[3]);
    $display("slots the bench left idle: enqueue %0d, dequeue %0d, allocate %0d, free %0d", window_idle[0], window_idle[1], window_idle[2], window_idle[3]);
  endtask

  // Window length that takes in one whole period and the start of the next,
  // which is the shortest span that shows a complete pass under this traffic
  function automatic int period_window();
    int unsigned next_start;
    next_start = first_ready_edge + ((edge_no - first_ready_edge) / pass_period + 2) * pass_period;
    return int'(next_start - edge_no) + 1000;
  endfunction

  task automatic check_full_rate(input int length);
    for (int k = 0; k < 4; k++)
      if (window_count[k] * 2 < length)
        fail($sformatf("link %0d took %0d transfers in %0d cycles, below one every two cycles", k, window_count[k], length));
  endtask

  // PASS_BUSY_LAST is sampled every 1,500 cycles from the first pass on, far
  // more often than periods end, so every value it takes is seen
  bit busy_watch_on = 1'b0;
  int busy_seen_max = 0;
  int busy_seen_count = 0;

  task automatic busy_watch();
    logic [31:0] data;
    busy_seen_max = 0;
    busy_seen_count = 0;
    while (busy_watch_on) begin
      ring_read(REG_PASS_BUSY_LAST, data);
      if (int'(data[15:0]) > busy_seen_max)
        busy_seen_max = int'(data[15:0]);
      busy_seen_count++;
      wait_edges(1500);
    end
  endtask

  task automatic start_busy_watch();
    busy_watch_on = 1'b1;
    fork
      busy_watch();
    join_none
  endtask

  task automatic report_pass_figures();
    logic [31:0] busy;
    logic [31:0] last_before;
    logic [31:0] last_after;
    if (busy_watch_on) begin
      busy_watch_on = 1'b0;
      do begin
        ring_read(REG_PASS_BUSY_LAST, last_before);
        ring_read(REG_PASS_BUSY_MAX, busy);
        ring_read(REG_PASS_BUSY_LAST, last_after);
      end while (last_before != last_after);
      if (int'(last_after[15:0]) > busy_seen_max)
        busy_seen_max = int'(last_after[15:0]);
      $display("PASS_BUSY_LAST read %0d times, largest %0d; PASS_BUSY_MAX %0d", busy_seen_count, busy_seen_max, busy[15:0]);
      if (int'(busy[15:0]) != busy_seen_max)
        fail($sformatf("PASS_BUSY_MAX %0d differs from the largest PASS_BUSY_LAST seen, %0d", busy[15:0], busy_seen_max));
    end else begin
      ring_read(REG_PASS_BUSY_MAX, busy);
    end
    $display("FIGURE pass_cycles %0d", busy[15:0]);
    $display("FIGURE walkers_credited %0d", walkers < 8 ? walkers : 8);
    if (int'(busy[15:0]) > pass_period)
      fail($sformatf("PASS_BUSY_MAX %0d is over P = %0d", busy[15:0], pass_period));
    if (busy[15:0] == 0)
      fail("PASS_BUSY_MAX reads zero after full passes");
  endtask

  task automatic wait_passes(input int count);
    int start;
    int passes;
    pass_count(start);
    passes = start;
    while (passes - start < count) begin
      wait_edges(2000);
      pass_count(passes);
    end
  endtask

  // Waits for a flag, reading FLAGS every 2,000 cycles
  task automatic wait_flag(input int bit_number, input int limit_cycles, output logic [31:0] flags);
    int unsigned start;
    start = edge_no;
    flags = '0;
    while (!flags[bit_number]) begin
      if (edge_no - start > limit_cycles)
        fail($sformatf("flag %0d not raised within %0d cycles (FLAGS %02h)", bit_number, limit_cycles, flags[7:0]));
      wait_edges(2000);
      read_flags(flags);
    end
  endtask

  // Error injection, armed while no enqueue or free is in flight
  task automatic arm_inject(input bit target, input bit double_error, input int bit_number);
    logic [31:0] data;
    ring_write(REG_INJECT, {25'd0, target, 4'(bit_number), double_error, 1'b1});
    ring_read(REG_INJECT, data);
    if (!data[0])
      fail("INJECT.arm reads 0 right after it was written");
    @(negedge core_clk);
    inject_armed = 1'b1;
    inject_target = target;
    inject_double = double_error;
    inject_cell = -1;
    if (txn_log)
      $display("TXN %0d INJECT %0d %0d", edge_no, target, double_error);
  endtask

  task automatic wait_inject_written();
    logic [31:0] data;
    data = 32'd1;
    for (int i = 0; i < 50 && data[0]; i++)
      ring_read(REG_INJECT, data);
    if (data[0])
      fail("INJECT.arm did not clear after the target write");
    if (inject_armed)
      fail("the bench still holds an armed injection after INJECT.arm cleared");
  endtask

  // Core reset at a random phase; the handshake outputs must fall at once
  task automatic pulse_core_reset(input int low_cycles);
    @(posedge core_clk);
    #(rand_phase(period_ns));
    core_rst_n = 1'b0;
    core_resets++;
    #0.001;
    if (enq_ready || deq_ready || free_ready || alloc_valid || deq_rsp_valid)
      fail("core handshake outputs did not fall with core_rst_n");
    repeat (low_cycles)
      @(posedge core_clk);
    #(rand_phase(period_ns));
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int low_cycles);
    @(posedge ring_clk);
    #(rand_phase(10.0));
    ring_rst_n = 1'b0;
    #0.001;
    if (ring_in_ready || ring_out_valid)
      fail("ring handshake outputs did not fall with ring_rst_n");
    ring_drop_all();
    repeat (low_cycles)
      @(posedge ring_clk);
    #(rand_phase(10.0));
    ring_rst_n = 1'b1;
  endtask

  // MBIST through the TAP
  task automatic run_mbist(input logic [9:0] mask, output logic [16:0] status);
    logic [3:0] captured;
    logic [31:0] data;
    int polls;
    tap_reset();
    tap_ir(IR_MBIST, captured);
    $display("MBIST mask %03h starts at %0t, core edge %0d", mask, $time, edge_no);
    tap_dr({21'd0, mask, 1'b1}, 11, data);
    tap_ir(IR_MBIST_STATUS, captured);
    data = '0;
    polls = 0;
    while (!data[0]) begin
      if (polls > 100)
        fail("MBIST did not finish");
      wait_edges(2000);
      // The registers answer while MBIST holds the functional units
      mbist_hold = 1'b1;
      expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during MBIST");
      ring_write(REG_IRQ_MASK, 32'(polls + 1));
      expect_reg(REG_IRQ_MASK, 32'hFF, 32'(polls + 1), "IRQ_MASK during MBIST");
      tap_dr(32'd0, 17, data);
      polls++;
    end
    expect_reg(REG_CONFIG, 32'hFFFF_FF0F, (32'(pass_period) << 8) | 32'(walkers), "CONFIG after MBIST, core held");
    ring_write(REG_IRQ_MASK, 32'h0);
    status = data[16:0];
    $display("MBIST mask %03h at %0t: done %0d, fail %0d, macro %0d, address %0d", mask, $time, status[0], status[1], status[5:2], status[16:6]);
  endtask

  // Runs

  // Sustained full rate over random queues
  task automatic run_workload();
    real min_rate;
    int passes;
    int length;
    bring_up();
    start_busy_watch();
    ingress_hold = 150;
    egress_hold = 150;
    ingress_cap = 2000;
    queue_mode = QM_ALL;
    traffic_alloc = 1'b1;
    wait_edges(300);
    traffic_enq = 1'b1;
    wait_edges(4000);
    traffic_deq = 1'b1;
    wait_edges(300);
    traffic_free = 1'b1;
    wait_edges(1000);
    length = 3 * pass_period + 1000;
    measure_window(length, min_rate);
    $display("FIGURE min_command_rate %0.4f", min_rate);
    $display("bank accesses per cycle: %0.3f %0.3f %0.3f %0.3f, largest bank share of circulating cells %0.3f",
             real'(bank_access[0]) / length, real'(bank_access[1]) / length, real'(bank_access[2]) / length, real'(bank_access[3]) / length, share_max);
    report_pass_figures();
    pass_count(passes);
    if (passes < 3)
      fail($sformatf("only %0d passes ran", passes));
    check_full_rate(length);
    stop_traffic();
    expect_flags(8'h00, "after the workload");
    check_admit_all();
    if (ring_irq)
      fail("ring_irq is high with irq_enable 0");
  endtask

  // Uncontended latency, the meeting cases of the interface, and accounting
  task automatic run_latency();
    int unsigned edge_a;
    int cell_a;
    int cell_b;
    int cell_c;
    int cell_d;
    deq_directed.push_back(5);
    grab_alloc = 16;
    bring_up();
    check_first_access("initialization");
    wait_responses();
    while (grab_alloc > 0)
      @(negedge core_clk);

    // Latency without contention
    cell_a = take_test_cell();
    enq_now(9, cell_a, 1'b1);
    wait_edges(20);
    deq_now(9);
    wait_responses();
    deq_now(9);
    wait_responses();
    $display("FIGURE deq_latency_cycles %0d", latency_max);

    // Enqueue and dequeue at one edge, queue empty, then queue holding one cell
    cell_a = take_test_cell();
    cell_b = take_test_cell();
    wait_edges(7);
    enq_directed.push_back('{queue: 20, cell_id: cell_a, eop: 1'b0});
    deq_directed.push_back(20);
    wait_responses();
    if (last_enq_edge != last_deq_edge)
      fail("meeting case on an empty queue did not meet at one edge");
    wait_edges(5);
    enq_directed.push_back('{queue: 20, cell_id: cell_b, eop: 1'b1});
    deq_directed.push_back(20);
    wait_responses();
    if (last_enq_edge != last_deq_edge)
      fail("meeting case on a one-cell queue did not meet at one edge");
    deq_now(20);
    deq_now(20);
    wait_responses();

    // Enqueue to an empty queue and dequeue at the next edge
    cell_c = take_test_cell();
    enq_now(33, cell_c, 1'b1);
    deq_directed.push_back(33);
    wait_responses();
    if (last_deq_edge != last_enq_edge + 2)
      fail("dequeue after an enqueue to an empty queue was not at the next edge");

    // Back-to-back enqueues, then back-to-back dequeues
    for (int i = 0; i < 4; i++)
      enq_directed.push_back('{queue: 40, cell_id: take_test_cell(), eop: i[0]});
    for (int i = 0; i < 5; i++)
      deq_directed.push_back(40);
    wait_responses();

    // Dequeue of the last cell while an enqueue is in flight
    cell_d = take_test_cell();
    enq_now(51, cell_d, 1'b0);
    wait_edges(10);
    deq_now(51);
    edge_a = last_deq_edge;
    enq_now(51, take_test_cell(), 1'b1);
    deq_now(51);
    if (last_deq_edge != edge_a + 4 || last_enq_edge != edge_a + 2)
      fail("dequeue of the last cell did not overlap the enqueue");
    enq_directed.push_back('{queue: 51, cell_id: take_test_cell(), eop: 1'b0});
    deq_directed.push_back(51);
    deq_directed.push_back(51);
    wait_responses();

    // Back to the ingress and the free link, some re-enqueued
    while (test_egress.size() > 2)
      free_now(test_egress.pop_front());
    while (test_egress.size() != 0)
      ingress_pool.push_back(test_egress.pop_front());
    while (test_cells.size() != 0)
      ingress_pool.push_back(test_cells.pop_front());

    // Accounting: 4-cell queues on every port, dequeued and refilled while
    // the walkers run, so walks see removals after their snapshots
    queue_list.delete();
    for (int p = 0; p < PORTS; p++)
      queue_list.push_back(8 * p + p % 8);
    queue_mode = QM_LIST;
    ingress_hold = 0;
    egress_hold = 50;
    traffic_alloc = 1'b1;
    traffic_enq = 1'b1;
    wait_until_edge(edge_no + 600);
    traffic_enq = 1'b0;
    reenqueue_pct = 30;
    alloc_pct = 10;
    enq_pct = 10;
    deq_pct = 10;
    free_pct = 20;
    deq_empty_pct = 3;
    traffic_enq = 1'b1;
    traffic_deq = 1'b1;
    traffic_free = 1'b1;
    wait_passes(2);
    stop_traffic();
    expect_flags(8'h00, "after the accounting case");
    check_admit_all();
    expect_reg(REG_ACCT_LOG, 32'h8000_0000, 32'h0, "ACCT_LOG.valid");
  endtask

  // One hot class: every queue is 8 x port
  task automatic run_hot_class();
    real min_rate;
    int length;
    bring_up();
    start_busy_watch();
    ingress_hold = 150;
    egress_hold = 150;
    ingress_cap = 2000;
    queue_mode = QM_CLASS;
    traffic_alloc = 1'b1;
    wait_edges(300);
    traffic_enq = 1'b1;
    wait_edges(3000);
    traffic_deq = 1'b1;
    wait_edges(300);
    traffic_free = 1'b1;
    wait_edges(1000);
    length = period_window();
    measure_window(length, min_rate);
    $display("FIGURE min_command_rate %0.4f", min_rate);
    report_pass_figures();
    check_full_rate(length);
    stop_traffic();
    expect_flags(8'h00, "after the hot class");
  endtask

  // One hot queue holding nearly every cell, which is the longest walk. Its
  // port's counters run through every bit up to 7,700.
  task automatic run_hot_queue();
    real min_rate;
    int length;
    bring_up();
    start_busy_watch();
    ingress_hold = 20;
    egress_hold = 100;
    ingress_cap = 200;
    queue_mode = QM_HOT;
    hot_queue = 54;
    traffic_alloc = 1'b1;
    traffic_enq = 1'b1;
    while (queue_cells[hot_queue].size() < 7700)
      wait_edges(100);
    traffic_deq = 1'b1;
    wait_edges(300);
    traffic_free = 1'b1;
    wait_edges(600);
    length = period_window();
    measure_window(length, min_rate);
    $display("FIGURE min_command_rate %0.4f", min_rate);
    $display("hot queue holds %0d cells", queue_cells[hot_queue].size());
    report_pass_figures();
    check_full_rate(length);
    stop_traffic();
    expect_flags(8'h00, "after the hot queue");
    check_admit_all();
    expect_reg(REG_ACCT_LOG, 32'h8000_0000, 32'h0, "ACCT_LOG.valid after the hot queue");
  endtask

  // Walks overtaken on queues and on free stacks
  task automatic run_overtake();
    int queue;
    int passes;
    int unsigned stop_edge;
    bring_up();
    directed_to_test = 1'b0;
    reenqueue_pct = 20;
    ingress_hold = 0;
    egress_hold = 30;
    ingress_cap = 64;
    queue_list.delete();
    for (int i = 0; i < 96; i++)
      queue_list.push_back(5 * i + 1);
    queue_mode = QM_LIST;
    traffic_alloc = 1'b1;
    traffic_enq = 1'b1;
    traffic_free = 1'b1;
    pass_count(passes);
    stop_edge = edge_no + 2 * pass_period + 3000;
    while (edge_no < stop_edge) begin
      // short lists emptied in bursts and refilled
      for (int i = 0; i < 6 && egress_pool.size() < egress_cap && deq_directed.size() < 40; i++) begin
        queue = queue_list[$urandom_range(queue_list.size() - 1, 0)];
        for (int k = 0; k < queue_cells[queue].size() + 1; k++)
          deq_directed.push_back(queue);
      end
      wait_edges(60);
      // allocation bursts without frees pop below the walkers of the stacks
      if ($urandom_range(7, 0) == 0) begin
        traffic_free = 1'b0;
        ingress_cap = 600;
        wait_edges(800);
        ingress_cap = 64;
        traffic_free = 1'b1;
      end
    end
    stop_traffic();
    expect_flags(8'h00, "after overtaken walks");
    begin
      int now_passes;
      pass_count(now_passes);
      if (now_passes - passes < 2)
        fail("fewer than two passes ran over the overtaken walks");
    end
  endtask

  // Cells held 9,000 and 12,000 cycles are kept; cells never returned are reclaimed
  task automatic run_reclaim();
    int unsigned stop_edge;
    int held_cell [$];
    int unsigned held_until [$];
    bit held_free [$];
    int abandoned [$];
    int cell_id;
    int queue;
    logic [31:0] data;
    int round;
    bring_up();
    ingress_hold = 50;
    egress_hold = 50;
    alloc_pct = 8;
    enq_pct = 8;
    deq_pct = 8;
    free_pct = 20;
    start_traffic(QM_ALL);
    wait_edges(1500);

    // Cells never returned: 299 allocated and one dequeued, so that
    // RECLAIM_COUNT runs past eight bits
    grab_cells(299);
    while (test_cells.size() != 0) begin
      cell_id = take_test_cell();
      cell_state[cell_id] = CS_ABANDONED;
      abandoned.push_back(cell_id);
      if (txn_log)
        $display("TXN %0d ABANDON %0d", edge_no, cell_id);
    end
    while (test_egress.size() == 0) begin
      queue = pick_deq_queue();
      deq_now(queue < 0 ? 0 : queue);
      wait_responses();
    end
    cell_id = int'(test_egress.pop_front());
    cell_state[cell_id] = CS_ABANDONED;
    abandoned.push_back(cell_id);
    if (txn_log)
      $display("TXN %0d ABANDON %0d", edge_no, cell_id);

    // Long holds, one started every 700 cycles over the first periods; each
    // is released exactly 9,000 or 12,000 cycles after it left the block
    stop_edge = edge_no + 4 * pass_period;
    round = 0;
    while (edge_no < stop_edge || held_cell.size() != 0) begin
      if (edge_no + 12500 < stop_edge && round % 35 == 0) begin
        grab_cells(1);
        cell_id = take_test_cell();
        held_cell.push_back(cell_id);
        held_until.push_back(cell_since[cell_id] + ((round / 35) % 2 ? 11990 : 8990));
        held_free.push_back((round / 70) % 2);
      end
      if (edge_no + 12500 < stop_edge && round % 35 == 17) begin
        queue = pick_deq_queue();
        if (queue >= 0) begin
          deq_now(queue);
          wait_responses();
          if (test_egress.size() != 0) begin
            cell_id = int'(test_egress.pop_front());
            held_cell.push_back(cell_id);
            held_until.push_back(cell_since[cell_id] + ((round / 35) % 2 ? 8990 : 11990));
            held_free.push_back(1'b1);
          end
        end
      end
      for (int i = 0; i < held_cell.size(); i++) begin
        if (edge_no >= held_until[i]) begin
          if (held_free[i])
            free_directed.push_back(held_cell[i]);
          else
            enq_directed.push_back('{queue: $urandom_range(QUEUES - 1, 0), cell_id: held_cell[i], eop: 1'b1});
          held_cell.delete(i);
          held_until.delete(i);
          held_free.delete(i);
          break;
        end
      end
      round++;
      wait_edges(20);
    end
    stop_traffic();
    ring_read(REG_RECLAIM, data);
    $display("RECLAIM_COUNT %0d after %0d cycles", data[15:0], edge_no - release_edge);
    if (data[15:0] != abandoned.size())
      fail($sformatf("RECLAIM_COUNT %0d, expected exactly the %0d cells never returned", data[15:0], abandoned.size()));
    expect_flags(8'h10, "after reclaim");
    ring_read(REG_FLAG_LOG, data);
    if (!data[31] || data[24:22] != F_ORPHAN || !(int'(data[12:0]) inside {abandoned}))
      fail($sformatf("FLAG_LOG %08h does not name an abandoned cell as orphan", data));
  endtask

  // Error sweeps over the write buffers. A bank's buffer holds 20 writes and
  // takes them in order, so the bench steers each injected write to the next
  // buffer position by counting the writes it posts to that bank.
  localparam int WBUF_WRITES = 20;

  function automatic int take_bank_cell(input int bank);
    int cell_id;
    foreach (test_cells[i]) begin
      if (bank_of(int'(test_cells[i])) == bank) begin
        cell_id = int'(test_cells[i]);
        test_cells.delete(i);
        return cell_id;
      end
    end
    return -1;
  endfunction

  // Grabs cells until the ingress holds the count asked for of each bank,
  // and frees the rest
  task automatic grab_banks(input int need [BANKS]);
    int have [BANKS];
    int keep [$];
    bit short;
    short = 1'b1;
    while (short) begin
      for (int b = 0; b < BANKS; b++)
        have[b] = 0;
      foreach (test_cells[i])
        have[bank_of(int'(test_cells[i]))]++;
      short = 1'b0;
      for (int b = 0; b < BANKS; b++)
        short |= have[b] < need[b];
      if (short)
        grab_cells(8);
    end
    for (int b = 0; b < BANKS; b++)
      have[b] = 0;
    while (test_cells.size() != 0) begin
      int cell_id;
      cell_id = take_test_cell();
      if (have[bank_of(cell_id)] < need[bank_of(cell_id)]) begin
        have[bank_of(cell_id)]++;
        keep.push_back(cell_id);
      end else begin
        free_now(cell_id);
      end
    end
    foreach (keep[i])
      test_cells.push_back(keep[i]);
  endtask

  // One write to the bank of the pad cell: an enqueue to an empty queue
  // posts only the new cell's link
  task automatic pad_write(inout int pad_cell);
    int queue;
    queue = QUEUES - 1;
    while (queue > 0 && (queue_cells[queue].size() != 0 || queue_broken[queue]))
      queue--;
    while (queue_cells[queue].size() != 0) begin
      deq_now(queue);
      wait_responses();
      free_now(int'(test_egress.pop_back()));
    end
    enq_now(queue, pad_cell, 1'b0);
    deq_now(queue);
    wait_responses();
    pad_cell = int'(test_egress.pop_back());
  endtask

  task automatic pad_until(inout int pad_cell, input int offset, input int position);
    while ((bank_writes[bank_of(pad_cell)] + offset) % WBUF_WRITES != position)
      pad_write(pad_cell);
  endtask

  task automatic release_test_cells();
    while (test_cells.size() != 0)
      free_now(take_test_cell());
    while (test_egress.size() != 0)
      free_now(int'(test_egress.pop_front()));
  endtask

  // Single and double errors in next fields, under back-to-back dequeues and pops
  task automatic run_inject();
    int cells [$];
    int queue;
    int offered;
    logic [31:0] data;
    bring_up();
    grab_cells(24);

    // Single error on an old tail, then back-to-back dequeues through it
    for (int round = 0; round < 4; round++) begin
      queue = 100 + round;
      enq_now(queue, take_test_cell(), 1'b0);
      wait_edges(12);
      arm_inject(1'b0, 1'b0, $urandom_range(12, 0));
      enq_now(queue, take_test_cell(), 1'b1);
      enq_directed.push_back('{queue: queue, cell_id: take_test_cell(), eop: 1'b0});
      for (int k = 0; k < 4; k++)
        deq_directed.push_back(queue);
      wait_responses();
      wait_inject_written();
    end

    // Single errors on old tails of every bank, one at each write-buffer
    // position and next bit, left on their queues until a walker has read
    // them and replayed from the corrected next
    begin
      int pad;
      int need [BANKS];
      int sweep_queue [$];
      int tail_cell;
      release_test_cells();
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < BANKS; k++)
          need[k] = k == b ? WBUF_WRITES + 1 : (k == (b + 1) % BANKS ? WBUF_WRITES : 0);
        grab_banks(need);
        pad = take_bank_cell(b);
        for (int r = 0; r < WBUF_WRITES; r++) begin
          queue = 160 + WBUF_WRITES * b + r;
          sweep_queue.push_back(queue);
          pad_until(pad, 1, (3 * r) % WBUF_WRITES);
          tail_cell = take_bank_cell(b);
          enq_now(queue, tail_cell, 1'b0);
          wait_edges(12);
          arm_inject(1'b0, 1'b0, r % 13);
          enq_now(queue, take_bank_cell((b + 1) % BANKS), 1'b1);
          wait_inject_written();
          if (inject_cell != tail_cell)
            fail("the bench did not place the injected error on the old tail");
        end
        free_now(pad);
      end
      release_test_cells();
      wait_passes(2);
      expect_flags(8'h20, "after walks over corrected words");
      ring_read(REG_CORRECTED, data);
      if (data[15:0] < 16'(BANKS * WBUF_WRITES))
        fail($sformatf("CORRECTED_COUNT %0d after %0d single errors", data[15:0], BANKS * WBUF_WRITES));
      @(negedge core_clk);
      foreach (sweep_queue[i]) begin
        deq_directed.push_back(sweep_queue[i]);
        deq_directed.push_back(sweep_queue[i]);
      end
      wait_responses();
      release_test_cells();
    end

    // A corrected word freed while its scrub write-back waits behind a burst
    // of writes to the same bank. The write-back must be dropped, or the
    // free stack would lead back into the queue that still holds the next.
    begin
      int tail_cell;
      int next_cell;
      int need [BANKS];
      for (int b = 0; b < BANKS; b++)
        need[b] = 24;
      grab_banks(need);
      for (int round = 0; round < 2 * BANKS; round++) begin
        int bank;
        bank = round % BANKS;
        queue = 240 + round;
        tail_cell = take_bank_cell(bank);
        next_cell = take_bank_cell(bank);
        enq_now(queue, tail_cell, 1'b0);
        wait_edges(12);
        arm_inject(1'b0, 1'b0, $urandom_range(12, 0));
        enq_now(queue, next_cell, 1'b0);
        wait_inject_written();
        wait_edges(20);
        for (int i = 0; i < 10; i++)
          enq_directed.push_back('{queue: 250 + round, cell_id: take_bank_cell(bank), eop: 1'b0});
        deq_directed.push_back(queue);
        while (!(tail_cell inside {test_egress}))
          @(negedge core_clk);
        foreach (test_egress[i])
          if (int'(test_egress[i]) == tail_cell)
            test_egress.delete(i);
        free_directed.push_back(tail_cell);
        wait_responses();
      end
      release_test_cells();
      grab_cells(4);
    end

    // Single error on a freed cell, then every free cell allocated back to back
    while (test_egress.size() != 0)
      ingress_pool.push_back(test_egress.pop_front());
    while (test_cells.size() != 0)
      ingress_pool.push_back(test_cells.pop_front());
    arm_inject(1'b1, 1'b0, $urandom_range(12, 0));
    free_now(ingress_pool.pop_front());
    wait_inject_written();
    ingress_hold = 0;
    ingress_cap = 4000;
    queue_mode = QM_ALL;
    traffic_alloc = 1'b1;
    traffic_enq = 1'b1;
    offered = alloc_done;
    begin
      int unsigned idle_since;
      idle_since = edge_no;
      while (edge_no - idle_since < 400) begin
        wait_edges(50);
        if (alloc_done != offered) begin
          offered = alloc_done;
          idle_since = edge_no;
        end
      end
    end
    traffic_alloc = 1'b0;
    stop_traffic();
    begin
      int free_cells;
      free_cells = 0;
      for (int c = 0; c < CELLS; c++)
        free_cells += int'(cell_state[c] == CS_FREE);
      $display("drained the free stacks, %0d cells left free in the bench's view", free_cells);
      if (free_cells != 0)
        fail($sformatf("allocation stopped with %0d free cells never offered", free_cells));
    end
    expect_flags(8'h20, "after single errors");
    ring_read(REG_CORRECTED, data);
    if (data[15:0] < 5)
      fail($sformatf("CORRECTED_COUNT %0d after five single errors", data[15:0]));

    // Double errors on an old tail: the queue answers ERROR from then on
    traffic_deq = 1'b1;
    traffic_free = 1'b1;
    egress_hold = 0;
    deq_pct = 100;
    wait_edges(3000);
    stop_traffic();

    // Double errors on frees at every write-buffer position of bank 0, each
    // popped back at once. Reclaim is off, so the bench posts every write to
    // the bank, and INJECT.double is 0 for every write but the injected ones.
    begin
      int pad;
      int victim;
      int need [BANKS];
      logic [31:0] count_before;
      ring_write(REG_CTRL, 32'h0);
      ring_write(REG_INJECT, 32'h0);
      need = '{2, 0, 0, 0};
      grab_banks(need);
      pad = take_bank_cell(0);
      victim = take_bank_cell(0);
      repeat (WBUF_WRITES)
        pad_write(pad);
      for (int r = 0; r < WBUF_WRITES; r++) begin
        pad_until(pad, 0, (3 * r) % WBUF_WRITES);
        ring_read(REG_UNCORRECTABLE, count_before);
        arm_inject(1'b1, 1'b1, r % 12);
        free_now(victim);
        wait_inject_written();
        ring_write(REG_INJECT, 32'h0);
        for (int k = 0; k < CELLS && !(victim inside {test_cells}); k++)
          grab_cells(1);
        if (!(victim inside {test_cells}))
          fail($sformatf("cell %0d with a double error was never offered", victim));
        foreach (test_cells[i])
          if (int'(test_cells[i]) == victim)
            test_cells.delete(i);
        ring_read(REG_UNCORRECTABLE, data);
        if (data[15:0] == count_before[15:0])
          fail($sformatf("the pop of cell %0d found no uncorrectable word after a double error", victim));
      end
      free_now(pad);
      free_now(victim);
      release_test_cells();
      ring_write(REG_CTRL, 32'h1);
    end
    grab_cells(8);
    queue = 0;
    for (int q = 1; q < QUEUES; q++)
      if (queue_cells[q].size() < queue_cells[queue].size())
        queue = q;
    while (queue_cells[queue].size() != 0) begin
      deq_now(queue);
      wait_responses();
    end
    while (test_egress.size() != 0)
      egress_pool.push_back(test_egress.pop_front());
    enq_now(queue, take_test_cell(), 1'b1);
    wait_edges(12);
    arm_inject(1'b0, 1'b1, $urandom_range(12, 0));
    enq_now(queue, take_test_cell(), 1'b0);
    enq_directed.push_back('{queue: queue, cell_id: take_test_cell(), eop: 1'b1});
    for (int k = 0; k < 4; k++)
      deq_directed.push_back(queue);
    wait_responses();
    wait_inject_written();
    enq_now(queue, take_test_cell(), 1'b0);
    deq_now(queue);
    wait_responses();
    if (!queue_broken[queue])
      fail("bench did not expect the double error to break the queue");

    // Double error on a freed cell, then allocation: no live cell may come out
    arm_inject(1'b1, 1'b1, $urandom_range(12, 0));
    free_now(take_test_cell());
    wait_inject_written();
    while (test_egress.size() != 0)
      egress_pool.push_back(test_egress.pop_front());
    while (test_cells.size() != 0)
      ingress_pool.push_back(test_cells.pop_front());
    egress_hold = 50;
    start_traffic(QM_ALL);
    wait_edges(6000);
    stop_traffic();
    read_flags(data);
    if (!data[F_CORRECTED] || !data[F_UNCORRECTABLE])
      fail($sformatf("FLAGS %02h after double errors, expected corrected and uncorrectable", data[7:0]));
    ring_read(REG_UNCORRECTABLE, data);
    if (data[15:0] < 1)
      fail("UNCORRECTABLE_COUNT is zero after double errors");
  endtask

  // Each reset alone, at random phases in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    logic [3:0] captured;
    bit tdo;
    int tag;
    bit dropped;
    bring_up();
    ring_write(REG_IRQ_MASK, 32'h5A);
    ring_write(REG_CTRL, 32'h1);
    ingress_hold = 100;
    egress_hold = 100;
    ingress_cap = 2000;
    queue_list.delete();
    for (int q = 0; q < QUEUES; q++)
      if (q / 8 != 3)
        queue_list.push_back(q);
    start_traffic(QM_LIST);
    ring_gap_pct = 30;
    ring_ready_pct = 70;
    ring_stream_on = 1'b1;
    fork
      ring_stream();
    join_none

    for (int round = 0; round < 2; round++) begin
      // core_rst_n alone, with a register read waiting for the core
      wait_edges($urandom_range(3000, 1500));
      keep_deq_valid = 1'b1;
      fork
        pulse_core_reset($urandom_range(20, 3));
        begin
          wait (!core_rst_n);
          @(negedge ring_clk);
          tag = ring_packet({4'd0, 2'd0, 4'(RING_RETURN), 14'd0, REG_STATUS}, 1'b0, '0);
        end
      join
      wait_init();
      keep_deq_valid = 1'b0;
      ring_wait(tag, data, dropped);
      // Answered once the reset is released, before or after initialization
      if (dropped || data[1])
        fail($sformatf("STATUS read during core reset answered %08h", data));
      check_first_access("a core reset");
      expect_flags(8'h00, "after a core reset");
      expect_reg(REG_IRQ_MASK, 32'hFF, 32'h00, "IRQ_MASK after a core reset");
      // Port 3 carries no traffic in this run, so its counter stays at zero
      expect_reg(REG_ADMIT + 8'd3, 32'h3FFF, 32'h0, "ADMIT[3] after a core reset");
      ring_write(REG_IRQ_MASK, 32'h5A);

      // ring_rst_n alone; registers and core traffic carry on
      wait_edges($urandom_range(1500, 500));
      pulse_ring_reset($urandom_range(8, 2));
      tag = ring_packet({4'd0, 2'd0, 4'(RING_RETURN), 14'd0, REG_IRQ_MASK}, 1'b0, '0);
      ring_wait(tag, data, dropped);
      if (dropped || data[7:0] != 8'h5A)
        fail($sformatf("IRQ_MASK after a ring reset reads %08h", data));

      // tap_trst_n alone, in the middle of a scan; the scan runs on into the
      // reset and ends before the reset is released
      tap_busy = 1'b1;
      fork
        begin
          logic [31:0] ignored;
          tap_reset();
          tap_ir(IR_BYPASS, captured);
          tap_dr(32'hFFFF_FFFF, 32, ignored);
          tap_busy = 1'b0;
        end
      join_none
      repeat ($urandom_range(30, 8))
        @(posedge tap_tck);
      #(rand_phase(40.0));
      tap_trst_n = 1'b0;
      while (tap_busy)
        @(posedge tap_tck);
      #(rand_phase(40.0));
      tap_trst_n = 1'b1;
      repeat (4)
        tap_step(1'b0, 1'b0, tdo);
      tap_check_idcode();
      tap_ir(IR_IDCODE, captured);
      if (captured != 4'b0001)
        fail($sformatf("IR captured %04b", captured));
      tap_check_idcode();
    end

    ring_stream_on = 1'b0;
    stop_traffic();
    expect_flags(8'h00, "after the resets");
    check_admit_all();
  endtask

  // Only egress port 0 running: queues 0 to 7
  task automatic run_bank_hot();
    real min_rate;
    int length;
    bring_up();
    start_busy_watch();
    ingress_hold = 150;
    egress_hold = 150;
    ingress_cap = 2000;
    queue_mode = QM_PORT0;
    traffic_alloc = 1'b1;
    wait_edges(300);
    traffic_enq = 1'b1;
    wait_edges(3000);
    traffic_deq = 1'b1;
    wait_edges(300);
    traffic_free = 1'b1;
    wait_edges(1000);
    length = period_window();
    measure_window(length, min_rate);
    $display("FIGURE min_command_rate %0.4f", min_rate);
    $display("bank accesses per cycle: %0.3f %0.3f %0.3f %0.3f", real'(bank_access[0]) / length, real'(bank_access[1]) / length, real'(bank_access[2]) / length, real'(bank_access[3]) / length);
    $display("largest bank share of circulating cells %0.3f", share_max);
    report_pass_figures();
    if (share_max > 0.40)
      fail($sformatf("one bank carried %0.3f of the circulating cells", share_max));
    check_full_rate(length);
    stop_traffic();
    expect_flags(8'h00, "after the bank hot spot");
  endtask

  // Neighbors that break the rules: double enqueue, double free
  task automatic run_neighbors();
    int cell_a;
    int cell_b;
    int cell_c;
    logic [31:0] flags;
    logic [31:0] data;
    int passes;
    int now_passes;
    bring_up();
    ingress_hold = 50;
    egress_hold = 50;
    alloc_pct = 10;
    enq_pct = 10;
    deq_pct = 10;
    free_pct = 20;
    queue_list.delete();
    for (int q = 64; q < 512; q++)
      queue_list.push_back(q);
    start_traffic(QM_LIST);

    // Cells read on queue 0 at the start of pass 2, while the full free
    // stacks keep the other walkers marking, then moved to queue 1 and walked
    // again in the same pass. Their entries were written in this pass, so no
    // cross_link may come, whichever walker's mark reaches the marker first.
    grab_cells(8);
    pass_count(passes);
    for (int i = 0; i < 7; i++)
      enq_directed.push_back('{queue: 0, cell_id: take_test_cell(), eop: 1'b0});
    enq_now(0, take_test_cell(), 1'b1);
    now_passes = passes;
    while (now_passes == passes)
      pass_count(now_passes);
    @(negedge core_clk);
    repeat (4)
      deq_directed.push_back(0);
    wait_responses();
    while (test_egress.size() != 0)
      enq_directed.push_back('{queue: 1, cell_id: int'(test_egress.pop_front()), eop: 1'b1});
    wait_responses();
    wait_passes(1);
    expect_flags(8'h00, "after cells moved between queues during their walks");
    @(negedge core_clk);
    repeat (4)
      deq_directed.push_back(0);
    repeat (4)
      deq_directed.push_back(1);
    wait_responses();
    while (test_egress.size() != 0)
      free_now(int'(test_egress.pop_front()));

    // Double enqueue: c sits on queues 1 and 2 at once
    grab_cells(3);
    cell_a = take_test_cell();
    cell_b = take_test_cell();
    cell_c = take_test_cell();
    enq_now(1, cell_a, 1'b0);
    enq_now(2, cell_b, 1'b0);
    enq_now(1, cell_c, 1'b1);
    ring_write(REG_FLAGS, 32'hFF);
    if (txn_log)
      $display("TXN %0d UNTRACKED", edge_no);
    misuse = 1'b1;
    cell_state[cell_c] = CS_INGRESS;
    enq_now(2, cell_c, 1'b1);
    wait_flag(F_CROSS_LINK, 3 * pass_period, flags);
    ring_read(REG_FLAG_LOG, data);
    $display("double enqueue: FLAGS %02h, FLAG_LOG %08h", flags[7:0], data);
    if (flags[7:0] != 8'h01)
      fail($sformatf("FLAGS %02h after a double enqueue, expected cross_link alone", flags[7:0]));
    if (!data[31] || data[24:22] != F_CROSS_LINK || int'(data[12:0]) != cell_c || (data[21:13] != 1 && data[21:13] != 2))
      fail($sformatf("FLAG_LOG %08h does not name cell %0d on queue 1 or 2 as cross-linked", data, cell_c));

    // Back to a clean ledger
    stop_traffic();
    pulse_core_reset(5);
    wait_init();

    // Double free with allocation held off, so that no pop runs in between
    grab_cells(1);
    cell_a = take_test_cell();
    enq_now(7, cell_a, 1'b1);
    deq_now(7);
    wait_responses();
    cell_a = int'(test_egress.pop_front());
    wait_edges(200);
    ring_write(REG_FLAGS, 32'hFF);
    free_now(cell_a);
    if (txn_log)
      $display("TXN %0d UNTRACKED", edge_no);
    misuse = 1'b1;
    free_now(cell_a);
    wait_flag(F_BROKEN_LIST, 3 * pass_period, flags);
    ring_read(REG_FLAG_LOG, data);
    $display("double free: FLAGS %02h, FLAG_LOG %08h", flags[7:0], data);
    if (!data[31] || data[24:22] != F_BROKEN_LIST || int'(data[21:13]) != FREE_STACK_LIST + bank_of(cell_a))
      fail($sformatf("FLAG_LOG %08h does not name free stack %0d as broken", data, bank_of(cell_a)));
    if (flags[7:0] != 8'h02)
      fail($sformatf("FLAGS %02h after a double free, expected broken_list alone", flags[7:0]));

    // Flags clear with a write of ones, and the log with them
    ring_write(REG_FLAGS, 32'hFF);
    ring_read(REG_FLAG_LOG, data);
    read_flags(flags);
    if (flags[7:0] == 0 && data[31])
      fail("FLAG_LOG still valid after FLAGS was written to zero");
    pulse_core_reset(4);
    wait_init();

    // A queue whose count wraps below its length. Two linked cells, then
    // 16,383 enqueues of the tail to itself, which link nothing new and leave
    // a count of one modulo 2^14. The walk passes its count at the head,
    // before the snapshot tail.
    grab_cells(2);
    cell_a = take_test_cell();
    cell_b = take_test_cell();
    enq_now(1, cell_a, 1'b0);
    enq_now(1, cell_b, 1'b1);
    if (txn_log)
      $display("TXN %0d UNTRACKED", edge_no);
    misuse = 1'b1;
    txn_log = 1'b0;
    for (int k = 0; k < 16383; k++)
      enq_directed.push_back('{queue: 1, cell_id: cell_b, eop: 1'b1});
    wait_responses();
    txn_log = !$test$plusargs("quiet");
    ring_write(REG_FLAGS, 32'hFF);
    wait_flag(F_BROKEN_LIST, 2 * pass_period + 4000, flags);
    ring_read(REG_FLAG_LOG, data);
    $display("count wrapped below the length: FLAGS %02h, FLAG_LOG %08h", flags[7:0], data);
    if (flags[7:0] != 8'h02 || !data[31] || data[24:22] != F_BROKEN_LIST || data[21:13] != 9'd1)
      fail($sformatf("FLAGS %02h, FLAG_LOG %08h after a walk past its count, expected broken_list alone on queue 1", flags[7:0], data));
    pulse_core_reset(4);
    wait_init();
  endtask

  // Register ring, forwarding, interrupt, TAP and a clean MBIST
  task automatic run_ring_mbist();
    logic [31:0] data;
    logic [3:0] captured;
    logic [16:0] status;
    int cell_a;
    bring_up();

    // Registers
    expect_reg(REG_CTRL, 32'h3, 32'h1, "CTRL reset value");
    expect_reg(REG_IRQ_MASK, 32'hFF, 32'h0, "IRQ_MASK reset value");
    expect_reg(REG_FLAG_LOG, 32'h8000_0000, 32'h0, "FLAG_LOG.valid");
    ring_write(REG_ID, 32'h1234_5678);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    ring_write(REG_CONFIG, 32'h0);
    expect_reg(REG_CONFIG, 32'hFFFF_FF0F, (32'(pass_period) << 8) | 32'(walkers), "CONFIG after a write");
    ring_write(REG_IRQ_MASK, 32'hA5);
    expect_reg(REG_IRQ_MASK, 32'hFF, 32'hA5, "IRQ_MASK");
    ring_write(REG_CTRL, 32'h0);
    expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL");
    ring_write(REG_CTRL, 32'h1);

    // Flits for other nodes mixed with requests for this one, under back-pressure
    ring_gap_pct = 25;
    ring_ready_pct = 60;
    ring_stream_on = 1'b1;
    fork
      ring_stream();
    join_none
    for (int i = 0; i < 16; i++) begin
      expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID under forwarding");
      ring_write(REG_IRQ_MASK, 32'(i));
      expect_reg(REG_IRQ_MASK, 32'hFF, 32'(i), "IRQ_MASK under forwarding");
    end
    ring_stream_on = 1'b0;
    while (ring_expect.size() != 0)
      @(negedge ring_clk);
    $display("%0d flits for other nodes forwarded", ring_forwarded);
    if (ring_forwarded < 50)
      fail("too few forwarded flits");

    // Interrupt from a corrected word
    ring_write(REG_IRQ_MASK, 32'h20);
    ring_write(REG_CTRL, 32'h3);
    grab_cells(3);
    enq_now(77, take_test_cell(), 1'b0);
    ring_write(REG_FLAGS, 32'hFF);
    wait_edges(12);
    arm_inject(1'b0, 1'b0, 5);
    enq_now(77, take_test_cell(), 1'b0);
    enq_now(77, take_test_cell(), 1'b1);
    repeat (3)
      deq_now(77);
    wait_responses();
    wait_inject_written();
    repeat (20)
      @(posedge ring_clk);
    if (!ring_irq)
      fail("ring_irq low with corrected set, masked in and irq_enable 1");
    ring_read(REG_FLAG_LOG, data);
    if (!data[31] || data[24:22] != F_CORRECTED)
      fail($sformatf("FLAG_LOG %08h after a corrected word", data));
    ring_write(REG_FLAGS, 32'h20);
    expect_flags(8'h00, "after clearing corrected");
    expect_reg(REG_FLAG_LOG, 32'h8000_0000, 32'h0, "FLAG_LOG.valid after FLAGS cleared");
    repeat (20)
      @(posedge ring_clk);
    if (ring_irq)
      fail("ring_irq high after FLAGS was cleared");
    return_all();

    // TAP
    tap_reset();
    tap_check_idcode();
    tap_ir(IR_BYPASS, captured);
    if (captured != 4'b0001)
      fail($sformatf("IR captured %04b", captured));
    tap_dr(32'hA5C3_0F96, 32, data);
    if (data[31:1] != 31'(32'hA5C3_0F96) || data[0] != 1'b0)
      fail($sformatf("BYPASS returned %08h", data));
    tap_ir(4'h9, captured);
    tap_dr(32'h0000_0003, 2, data);
    if (data[1:0] != 2'b10)
      fail("an unused instruction does not select BYPASS");

    // Clean MBIST, then the core must be reset
    run_mbist(10'h3FF, status);
    if (!status[0] || status[1])
      fail("MBIST failed on clean macros");
    tap_reset();
    pulse_core_reset(4);

    // A register read in the first cycles of initialization is answered
    // before it ends
    ring_read(REG_STATUS, data);
    if (data[0] || init_seen)
      fail($sformatf("STATUS read at the start of initialization answered %08h after the initialization", data));
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during initialization");
    wait_init();
    start_traffic(QM_ALL);
    wait_edges(3000);
    stop_traffic();
    expect_flags(8'h00, "after MBIST and a core reset");
  endtask

  // MBIST with faults seeded in two macro models: the lower-numbered macro is
  // reported first, and the other once the first is masked out
  task automatic run_mbist_fault();
    logic [16:0] status;
    int first_macro;
    int first_address;
    int second_macro;
    int second_address;
    bring_up();
    if (!$value$plusargs("fault_macro=%d", first_macro) || !$value$plusargs("fault_addr=%d", first_address) ||
        !$value$plusargs("fault_macro2=%d", second_macro) || !$value$plusargs("fault_addr2=%d", second_address))
      fail("mbist_fault needs fault_macro, fault_addr, fault_macro2 and fault_addr2");
    run_mbist(10'h3FF, status);
    if (!status[0] || !status[1] || int'(status[5:2]) != first_macro || int'(status[16:6]) != first_address)
      fail($sformatf("MBIST status %05h, expected a fail on macro %0d at %0d", status, first_macro, first_address));
    run_mbist(10'h3FF & ~(10'd1 << first_macro), status);
    if (!status[0] || !status[1] || int'(status[5:2]) != second_macro || int'(status[16:6]) != second_address)
      fail($sformatf("MBIST status %05h, expected a fail on macro %0d at %0d", status, second_macro, second_address));
    run_mbist(10'h3FF & ~(10'd1 << first_macro) & ~(10'd1 << second_macro), status);
    if (!status[0] || status[1])
      fail("MBIST failed with both faulty macros masked out");
    tap_reset();
    pulse_core_reset(4);
    wait_init();
  endtask

  `include "review_walk.svh"
  `include "review_cmd.svh"
  `include "review_free.svh"
  `include "review_sever.svh"

  // Main

  initial begin : main
    string test;
    string cases [$];
    int seed;
    real limit_us;
    int start;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    txn_log = !$test$plusargs("quiet");

    // A run may chain cases, separated by commas
    start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        cases.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
    end

    limit_us = 400.0 * cases.size();
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test, limit_us));
      end
    join_none
    $display("test %s, core period %0.3f ns", test, period_ns);
    foreach (cases[i]) begin
      if (i != 0)
        end_case();
      $display("case %s at core edge %0d", cases[i], edge_no);
      case (cases[i])
        "workload": run_workload();
        "latency": run_latency();
        "hot_class": run_hot_class();
        "hot_queue": run_hot_queue();
        "overtake": run_overtake();
        "reclaim": run_reclaim();
        "inject": run_inject();
        "resets": run_resets();
        "bank_hot": run_bank_hot();
        "neighbors": run_neighbors();
        "ring_mbist": run_ring_mbist();
        "mbist_fault": run_mbist_fault();
        "review_stamp": run_review_stamp();
        "review_flag_list": run_review_flag_list();
        "review_walk": run_review_walk();
        "review_severed_tail": run_review_severed_tail();
        "review_nearly_full": run_review_nearly_full();
        "review_mbist_stop": run_review_mbist_stop();
        "review_free": run_review_free();
        "review_sever_select": run_review_sever_select();
        "review_pop_order": run_review_pop_order();
        "review_stack_order": run_review_stack_order();
        "review_stack_overtake": run_review_stack_overtake();
        "review_mark_arrival": run_review_mark_arrival();
        default: fail($sformatf("unknown test %s", cases[i]));
      endcase
      if (deq_pending.size() != 0)
        fail($sformatf("dequeues still waiting for responses at the end of %s", cases[i]));
    end
    $display("%0d enqueues, %0d dequeues, %0d allocations, %0d frees, %0d core cycles", enq_done, deq_done, alloc_done, free_done, edge_no);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
