// Register ring node on ring_clk. Flits enter a two-flit buffer and leave
// through one output register, one a cycle. A request header with hop 0 is
// taken together with its data flit and handed to the core over a four-phase
// request and acknowledge with held data. The buffer head waits until the
// response has been sent, so forwarded flits and responses keep arrival order.
module bls_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [7:0]  req_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_data
);

  // Header fields and operations
  localparam int HOP_LSB = 28;
  localparam int OP_LSB = 26;
  localparam int RETURN_LSB = 22;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ_RSP = 2'd2;
  localparam logic [1:0] OP_WRITE_ACK = 2'd3;

  localparam logic [2:0] FLOW = 3'd0;
  localparam logic [2:0] WRITE_DATA = 3'd1;
  localparam logic [2:0] REQUEST = 3'd2;
  localparam logic [2:0] WAIT_ACK = 3'd3;
  localparam logic [2:0] RSP_HEADER = 3'd4;
  localparam logic [2:0] RSP_DATA = 3'd5;

  // Input buffer
  logic [1:0][31:0] buffer_q;
  logic [1:0] count_q;
  logic read_ptr_q;
  logic write_ptr_q;
  logic in_ready_q;
  logic push;
  logic pop;
  logic [1:0] count_next;
  logic [31:0] head;
  logic head_valid;

  assign push = ring_in_valid && ring_in_ready;
  assign head = buffer_q[read_ptr_q];
  assign head_valid = (count_q != '0);
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_q[write_ptr_q] <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      read_ptr_q <= 1'b0;
      write_ptr_q <= 1'b0;
      in_ready_q <= 1'b1;
    end else begin
      count_q <= count_next;
      read_ptr_q <= read_ptr_q ^ pop;
      write_ptr_q <= write_ptr_q ^ push;
      in_ready_q <= (count_next != 2'd2);
    end
  end

  // Handshake outputs fall with the reset, ahead of the clock edge
  assign ring_in_ready = in_ready_q && rst_n;

  // Head decode
  logic data_next_q;
  logic [3:0] head_hop;
  logic [1:0] head_op;
  logic head_local;
  logic [31:0] forward_flit;
  logic out_valid_q;
  logic [31:0] out_data_q;
  logic out_free;

  assign head_hop = head[HOP_LSB +: 4];
  assign head_op = head[OP_LSB +: 2];
  assign head_local = !data_next_q && (head_hop == 4'd0) && !head_op[1];
  assign out_free = !out_valid_q || ring_out_ready;

  always_comb begin
    forward_flit = head;
    if (!data_next_q && head_hop != 4'd0) begin
      forward_flit[HOP_LSB +: 4] = head_hop - 4'd1;
    end
  end

  // Node sequence
  logic [2:0] state_q;
  logic req_q;
  logic write_q;
  logic [3:0] return_q;
  logic [7:0] addr_q;
  logic [7:0] wdata_q;
  logic load_out;
  logic [31:0] load_data;

  always_comb begin
    pop = 1'b0;
    load_out = 1'b0;
    load_data = forward_flit;
    case (state_q)
      FLOW: begin
        if (head_valid && head_local) begin
          pop = 1'b1;
        end else if (head_valid && out_free) begin
          pop = 1'b1;
          load_out = 1'b1;
        end
      end
      WRITE_DATA: begin
        pop = head_valid;
      end
      RSP_HEADER: begin
        load_out = out_free;
        load_data = '0;
        load_data[HOP_LSB +: 4] = return_q;
        load_data[OP_LSB +: 2] = write_q ? OP_WRITE_ACK : OP_READ_RSP;
        load_data[7:0] = addr_q;
      end
      RSP_DATA: begin
        load_out = out_free;
        load_data = rsp_data;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= FLOW;
      data_next_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      case (state_q)
        FLOW: begin
          if (head_valid && head_local) begin
            state_q <= (head_op == OP_WRITE) ? WRITE_DATA : REQUEST;
          end else if (pop) begin
            data_next_q <= !data_next_q && (head_op == OP_WRITE || head_op == OP_READ_RSP);
          end
        end
        WRITE_DATA: begin
          if (head_valid) begin
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (!ack) begin
            req_q <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack) begin
            req_q <= 1'b0;
            state_q <= RSP_HEADER;
          end
        end
        RSP_HEADER: begin
          if (out_free) begin
            state_q <= write_q ? FLOW : RSP_DATA;
          end
        end
        RSP_DATA: begin
          if (out_free) begin
            state_q <= FLOW;
          end
        end
        default: begin
          state_q <= FLOW;
        end
      endcase
    end
  end

  // Request held for the core from the header and data flit
  always_ff @(posedge clk) begin
    if (state_q == FLOW && head_valid && head_local) begin
      write_q <= (head_op == OP_WRITE);
      return_q <= head[RETURN_LSB +: 4];
      addr_q <= head[7:0];
    end
    if (state_q == WRITE_DATA && head_valid) begin
      wdata_q <= head[7:0];
    end
  end

  assign req = req_q;
  assign req_write = write_q;
  assign req_addr = addr_q;
  assign req_wdata = wdata_q;

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load_out) begin
      out_valid_q <= 1'b1;
    end else if (ring_out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data_q <= load_data;
    end
  end

  assign ring_out_valid = out_valid_q && rst_n;
  assign ring_out_data = out_data_q;

endmodule
