module rld_evict_queue
  import rld_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int CREDITS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        push,
  input  logic [RECORD_ADDR_BITS-1:0] push_address,
  input  logic [RECORD_BITS-1:0]      push_data,
  output logic                        almost_full,
  output logic                        evict_valid,
  output logic [RECORD_ADDR_BITS-1:0] evict_addr,
  output logic [RECORD_BITS-1:0]      evict_data,
  input  logic                        evict_credit,
  output logic                        busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int ENTRY_BITS = RECORD_ADDR_BITS + RECORD_BITS;

  // a push may already be on its way from the update stage when the stall
  // reaches it, so the stall rises with one slot still free
  localparam int STALL_LEVEL = DEPTH - 1;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] slot_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic [CREDIT_BITS-1:0] credits_q;
  logic credit_q;
  logic send;

  assign send = count_q != '0 && credits_q != '0;
  assign count_next = count_q + COUNT_BITS'(push) - COUNT_BITS'(send);

  always_ff @(posedge clk) begin
    if (push)
      slot_q[write_pointer_q] <= {push_address, push_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      almost_full <= 1'b0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer_q + POINTER_BITS'(1);
      if (send)
        read_pointer_q <= read_pointer_q == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer_q + POINTER_BITS'(1);
      count_q <= count_next;
      almost_full <= count_next >= COUNT_BITS'(STALL_LEVEL);
    end
  end

  // credit port, no credits until the bank has cleared its memories
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits_q <= '0;
      evict_valid <= 1'b0;
      evict_addr <= '0;
      evict_data <= '0;
    end else begin
      credit_q <= evict_credit;
      credits_q <= credits_q + CREDIT_BITS'(credit_q) - CREDIT_BITS'(send);
      evict_valid <= send;
      if (send)
        {evict_addr, evict_data} <= slot_q[read_pointer_q];
    end
  end

  assign busy = count_q != '0 || credits_q != CREDIT_BITS'(CREDITS) || credit_q || evict_valid;

endmodule
