module rld_ring_node #(
  parameter bit MASTER = 1'b0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [3:0]  in_data,
  output logic        out_valid,
  output logic [3:0]  out_data,
  input  logic        core_free_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  output logic        wake
);

  import rld_pkg::*;

  typedef enum logic [1:0] {
    RING_RECEIVE,
    RING_ACCESS,
    RING_SEND
  } ring_state_t;

  localparam logic [3:0] OWN_NODE = MASTER ? 4'd0 : 4'd1;
  localparam logic [3:0] LAST_NIBBLE = 4'd7;
  localparam logic [3:0] NIBBLES_LOST = 4'd8;
  localparam logic [2:0] ISSUE_COUNT = 3'd4;

  // link input register
  logic in_valid_q;
  logic [3:0] in_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= 4'd0;
    end else begin
      in_valid_q <= in_valid;
      in_data_q <= in_data;
    end
  end

  // packet decode on the last nibble
  ring_state_t ring_state_q;
  logic [3:0] receive_count_q;
  logic [PACKET_BITS-1:0] packet_q;
  logic [PACKET_BITS-1:0] received_packet;
  logic packet_done;
  logic [3:0] packet_node;
  logic [3:0] packet_op;
  logic execute;
  logic [3:0] forward_node;

  assign received_packet = {packet_q[PACKET_BITS-5:0], in_data_q};
  assign packet_done = in_valid_q && receive_count_q == LAST_NIBBLE && ring_state_q == RING_RECEIVE;
  assign packet_node = received_packet[31:28];
  assign packet_op = received_packet[27:24];
  assign execute = packet_node == OWN_NODE && (packet_op == OP_WRITE || packet_op == OP_READ);
  assign forward_node = (MASTER || packet_node == 4'd0) ? packet_node : packet_node - 4'd1;

  // nibble count within a packet
  // a packet that starts while the node is busy counts as lost up to its gap,
  // so the node never takes the tail of a packet for a new one
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      receive_count_q <= 4'd0;
    else if (!in_valid_q)
      receive_count_q <= 4'd0;
    else if (ring_state_q != RING_RECEIVE)
      receive_count_q <= NIBBLES_LOST;
    else if (!receive_count_q[3])
      receive_count_q <= receive_count_q + 4'd1;
  end

  // receive, access and send
  logic [2:0] send_count_q;
  logic request_q;
  logic request_write_q;
  logic acknowledge_q;
  logic acknowledge_sync;

  rld_sync u_acknowledge_sync (
    .clk(ring_clk),
    .async_in(acknowledge_q),
    .sync_out(acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state_q <= RING_RECEIVE;
      packet_q <= '0;
      send_count_q <= 3'd0;
      request_q <= 1'b0;
      request_write_q <= 1'b0;
      out_valid <= 1'b0;
      out_data <= 4'd0;
    end else begin
      out_valid <= 1'b0;

      case (ring_state_q)
        RING_RECEIVE: begin
          if (packet_done && !execute)
            packet_q <= {forward_node, received_packet[27:0]};
          else if (in_valid_q)
            packet_q <= received_packet;

          if (packet_done && execute) begin
            request_write_q <= packet_op == OP_WRITE;
            ring_state_q <= RING_ACCESS;
          end else if (packet_done) begin
            ring_state_q <= RING_SEND;
          end
        end

        // the core side returns read data in its write-data register
        RING_ACCESS: begin
          if (!request_q && !acknowledge_sync)
            request_q <= 1'b1;

          if (request_q && acknowledge_sync) begin
            request_q <= 1'b0;
            packet_q <= {4'd0, packet_q[27:24] | 4'h8, packet_q[23:16], reg_wdata};
            ring_state_q <= RING_SEND;
          end
        end

        RING_SEND: begin
          out_valid <= 1'b1;
          out_data <= packet_q[31:28];
          packet_q <= {packet_q[27:0], 4'd0};
          send_count_q <= send_count_q + 3'd1;
          if (send_count_q == 3'd7)
            ring_state_q <= RING_RECEIVE;
        end

        default: begin
          ring_state_q <= RING_RECEIVE;
        end
      endcase
    end
  end

  // core side
  logic request_sync;
  logic [2:0] wait_count_q;
  logic capture_q;

  rld_sync u_request_sync (
    .clk(core_free_clk),
    .async_in(request_q),
    .sync_out(request_sync)
  );

  // copy the request fields when the request is first seen, while the ring
  // side still holds them, because a ring reset clears them before the
  // synchronized request falls
  // A core reset clears an access that has not raised the acknowledge, which
  // is then executed again after the reset. A raised acknowledge may already
  // be on its way through u_acknowledge_sync, so the reset keeps it and the
  // response in reg_wdata until the request falls, and no access starts while
  // it is high.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wait_count_q <= 3'd0;
      reg_valid <= 1'b0;
      capture_q <= 1'b0;
      acknowledge_q <= acknowledge_q & request_sync;
      reg_write <= 1'b0;
      reg_addr <= 8'd0;
      if (!acknowledge_q)
        reg_wdata <= 16'd0;
    end else begin
      reg_valid <= request_sync && !acknowledge_q && wait_count_q == ISSUE_COUNT;
      capture_q <= reg_valid;

      if (!request_sync)
        wait_count_q <= 3'd0;
      else if (wait_count_q <= ISSUE_COUNT)
        wait_count_q <= wait_count_q + 3'd1;

      if (request_sync && !acknowledge_q && wait_count_q == 3'd0) begin
        reg_write <= request_write_q;
        reg_addr <= packet_q[23:16];
        reg_wdata <= packet_q[15:0];
      end else if (capture_q && !reg_write) begin
        reg_wdata <= reg_rdata;
      end

      if (capture_q)
        acknowledge_q <= 1'b1;
      else if (!request_sync)
        acknowledge_q <= 1'b0;
    end
  end

  // a raised acknowledge keeps the region awake until the core side has seen
  // the request fall, or a shut gate would leave it high and block the ring
  assign wake = request_sync | acknowledge_q;

endmodule
