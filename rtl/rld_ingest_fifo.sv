module rld_ingest_fifo (
  input  logic        ev_clk,
  input  logic        ev_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] ev_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ev_valid,
  output logic        ev_credit,
  input  logic        core_free_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        read_rst_n,
  input  logic        read,
  output logic [24:0] read_event,
  output logic        read_ready,
  output logic        not_empty,
  output logic        discard_pending
);

  localparam int DEPTH = 8;
  localparam int SLOT_BITS = 25;
  localparam int WORD_BITS = 2 * SLOT_BITS;
  localparam logic [3:0] CREDITS = 4'd8;

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // write side boundary register, reserved bits dropped
  logic word_valid_q;
  logic [WORD_BITS-1:0] word_q;

  always_ff @(posedge ev_clk) begin
    if (!ev_rst_n) begin
      word_valid_q <= 1'b0;
      word_q <= '0;
    end else begin
      word_valid_q <= ev_valid;
      word_q <= {ev_data[32+SLOT_BITS-1:32], ev_data[SLOT_BITS-1:0]};
    end
  end

  // core reset as seen by the write side
  logic core_rst_ev_n;

  rld_sync u_core_reset_sync (
    .clk(ev_clk),
    .async_in(core_rst_n),
    .sync_out(core_rst_ev_n)
  );

  // words arriving while the core side is in reset are dropped here and
  // credited after it, so none can slip into the FIFO behind the discard
  logic accept;
  logic drop;

  assign accept = word_valid_q && core_rst_ev_n;
  assign drop = word_valid_q && !core_rst_ev_n;

  // storage and write pointer
  logic [DEPTH-1:0][WORD_BITS-1:0] memory_q;
  logic [3:0] write_binary_q;
  logic [3:0] write_gray_q;

  always_ff @(posedge ev_clk) begin
    if (accept)
      memory_q[write_binary_q[2:0]] <= word_q;
  end

  always_ff @(posedge ev_clk) begin
    if (!ev_rst_n) begin
      write_binary_q <= 4'd0;
      write_gray_q <= 4'd0;
    end else if (accept) begin
      write_binary_q <= write_binary_q + 4'd1;
      write_gray_q <= binary_to_gray(write_binary_q + 4'd1);
    end
  end

  // credit return
  logic [3:0] read_gray_q;
  logic [3:0] read_gray_ev;
  logic [3:0] read_binary_ev;
  logic [3:0] returned_q;
  logic [3:0] spare_q;
  logic zero_seen_q;
  logic credit_allowed;
  logic freed;
  logic spare_credit;

  rld_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk(ev_clk),
    .async_in(read_gray_q),
    .sync_out(read_gray_ev)
  );

  assign read_binary_ev = gray_to_binary(read_gray_ev);
  assign credit_allowed = zero_seen_q && core_rst_ev_n;
  assign freed = returned_q != read_binary_ev;
  assign spare_credit = credit_allowed && !freed && spare_q != 4'd0;

  // the read side's reset synchronizer runs on the faster clock, so the read
  // pointer's jump back to zero arrives here only once this side is in reset
  always_ff @(posedge ev_clk) begin
    if (!ev_rst_n) begin
      returned_q <= 4'd0;
      spare_q <= CREDITS;
      zero_seen_q <= 1'b0;
      ev_credit <= 1'b0;
    end else begin
      if (read_gray_ev == 4'd0)
        zero_seen_q <= 1'b1;

      ev_credit <= credit_allowed && (freed || spare_q != 4'd0);

      if (credit_allowed && freed)
        returned_q <= returned_q + 4'd1;

      spare_q <= spare_q + {3'd0, drop} - {3'd0, spare_credit};
    end
  end

  // read side
  logic [3:0] write_gray_core;
  logic [3:0] read_binary_q;
  logic half_q;
  logic discard_q;
  logic [SLOT_BITS-1:0] second_q;
  logic [WORD_BITS-1:0] read_word;
  logic word_waiting;

  rld_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk(core_free_clk),
    .async_in(write_gray_q),
    .sync_out(write_gray_core)
  );

  assign read_word = memory_q[read_binary_q[2:0]];
  assign word_waiting = write_gray_core != read_gray_q;
  assign not_empty = word_waiting || half_q;
  assign read_ready = (half_q || word_waiting) && !discard_q && read_rst_n;
  assign discard_pending = discard_q;

  // a word is freed when its event 0 is read and event 1 is held aside, which
  // takes one core cycle off the credit round trip
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_binary_q <= 4'd0;
      read_gray_q <= 4'd0;
    end else if (core_rst_n && discard_q) begin
      read_binary_q <= gray_to_binary(write_gray_core);
      read_gray_q <= write_gray_core;
    end else if (read && !half_q) begin
      read_binary_q <= read_binary_q + 4'd1;
      read_gray_q <= binary_to_gray(read_binary_q + 4'd1);
    end
  end

  // the first cycle after a core reset drops every word already in the FIFO
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      half_q <= 1'b0;
      discard_q <= 1'b1;
      second_q <= '0;
    end else begin
      discard_q <= 1'b0;
      if (discard_q || !read_rst_n)
        half_q <= 1'b0;
      else if (read)
        half_q <= !half_q;
      if (read && !half_q)
        second_q <= read_word[WORD_BITS-1:SLOT_BITS];
    end
  end

  assign read_event = half_q ? second_q : read_word[SLOT_BITS-1:0];

endmodule
