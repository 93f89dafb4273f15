// Per-queue empty, snapshot-parity, severed and word-error flops of the command front end
module bls_cmd_flags
  import hollyford_bls_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Stage-1 samples
  input  logic [QUEUE_W-1:0] enq_queue,
  output logic               enq_empty,
  output logic               enq_snap_parity,
  output logic               enq_severed,
  input  logic [QUEUE_W-1:0] deq_queue,
  output logic               deq_empty,
  output logic               deq_snap_parity,
  output logic               deq_word_error,

  // Dequeue commit, then enqueue commit of the same edge
  input  logic               deq_commit_valid,
  input  logic [QUEUE_W-1:0] deq_commit_queue,
  input  logic               deq_commit_empty,
  input  logic               enq_commit_valid,
  input  logic [QUEUE_W-1:0] enq_commit_queue,

  // Snapshot
  input  logic               snap_valid,
  input  logic [QUEUE_W-1:0] snap_queue,
  input  logic               snap_parity,

  // Snapshots that read the enqueue word with a parity error
  input  logic               word_error_valid,
  input  logic [QUEUE_W-1:0] word_error_queue,

  // Walks that met an uncorrectable link
  input  logic [WALKERS-1:0]              sever_valid,
  input  logic [WALKERS-1:0][QUEUE_W-1:0] sever_queue
);

  // Predecoded one-hot select: 8 x 8 x 8
  function automatic logic [NUM_QUEUES-1:0] decode(
    input logic               valid,
    input logic [QUEUE_W-1:0] queue
  );
    logic [7:0] low;
    logic [7:0] middle;
    logic [7:0] high;
    logic [63:0] upper;
    logic [NUM_QUEUES-1:0] select;
    low = 8'(1) << queue[2:0];
    middle = 8'(1) << queue[5:3];
    high = valid ? 8'(1) << queue[8:6] : 8'(0);
    for (int i = 0; i < 64; i++) begin
      upper[i] = high[i / 8] & middle[i % 8];
    end
    for (int i = 0; i < NUM_QUEUES; i++) begin
      select[i] = upper[i / 8] & low[i % 8];
    end
    return select;
  endfunction

  // Binary multiplexer tree; an indexed read becomes a wide shifter
  function automatic logic [3:0] read_flags(
    input logic [NUM_QUEUES-1:0][3:0] all,
    input logic [QUEUE_W-1:0]         queue
  );
    logic [NUM_QUEUES-1:0][3:0] level;
    level = all;
    for (int s = 0; s < QUEUE_W; s++) begin
      for (int i = 0; i < (NUM_QUEUES >> (s + 1)); i++) begin
        level[i] = queue[s] ? level[2 * i + 1] : level[2 * i];
      end
    end
    return level[0];
  endfunction

  // Flags: [3] word error, [2] severed, [1] snapshot parity, [0] empty
  logic [NUM_QUEUES-1:0][3:0] flags;
  logic [NUM_QUEUES-1:0] enq_select;
  logic [NUM_QUEUES-1:0] deq_select;
  logic [NUM_QUEUES-1:0] snap_select;
  logic [NUM_QUEUES-1:0] sever_select;
  logic [NUM_QUEUES-1:0] word_error_select;
  logic [3:0] enq_flags;
  logic [3:0] deq_flags;

  // Reads
  assign enq_flags = read_flags(flags, enq_queue);
  assign {enq_severed, enq_snap_parity, enq_empty} = enq_flags[2:0];
  assign deq_flags = read_flags(flags, deq_queue);
  assign {deq_word_error, deq_snap_parity, deq_empty} = {deq_flags[3], deq_flags[1:0]};

  assign enq_select = decode(enq_commit_valid, enq_commit_queue);
  assign deq_select = decode(deq_commit_valid, deq_commit_queue);
  assign snap_select = decode(snap_valid, snap_queue);
  assign word_error_select = decode(word_error_valid, word_error_queue);

  always_comb begin
    sever_select = '0;
    for (int w = 0; w < WALKERS; w++) begin
      sever_select = sever_select | decode(sever_valid[w], sever_queue[w]);
    end
  end

  // Updates. An enqueue at the same edge as a dequeue comes after it. Every
  // queue starts as snapshotted in pass 0, the initialization period, so that
  // no command of pass 1 is followed before its queue's snapshot. Severed
  // and word error stay set until reset.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flags[q] <= 4'b0001;
      end else begin
        if (enq_select[q] | deq_select[q]) begin
          flags[q][0] <= ~enq_select[q] & deq_commit_empty;
        end
        if (snap_select[q]) begin
          flags[q][1] <= snap_parity;
        end
        if (sever_select[q]) begin
          flags[q][2] <= 1'b1;
        end
        if (word_error_select[q]) begin
          flags[q][3] <= 1'b1;
        end
      end
    end
  end

endmodule
