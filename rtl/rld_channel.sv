module rld_channel #(
  parameter int COMBINE_ENTRIES = 16
) (
  input  logic        ev_clk,
  input  logic        ev_rst_n,
  input  logic [63:0] ev_data,
  input  logic        ev_valid,
  output logic        ev_credit,

  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic        evict0_valid,
  output logic [9:0]  evict0_addr,
  output logic [63:0] evict0_data,
  input  logic        evict0_credit,
  output logic        evict1_valid,
  output logic [9:0]  evict1_addr,
  output logic [63:0] evict1_data,
  input  logic        evict1_credit,

  input  logic        ctl_flush,
  output logic        ctl_flushed,
  output logic        ctl_wake,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [3:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [3:0]  ring_out_data
);

  import rld_pkg::*;

  // scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // clocks
  // In shift, scan_clk reaches the partition through its core_clk pin alone,
  // and these muxes feed the ev_clk and ring_clk trees from that pin, so the
  // skew between the three trees in shift lies inside the partition's own
  // timing (doc/plan.rst, Clocks resets and modes).
  logic ev_clk_root;
  logic ring_clk_root;
  logic core_gated_clk;
  logic wake_request;

  rld_clock_mux u_ev_clk_mux (
    .functional_clk(ev_clk),
    .scan_clk(core_clk),
    .select_scan(scan_mode),
    .clk_out(ev_clk_root)
  );

  rld_clock_mux u_ring_clk_mux (
    .functional_clk(ring_clk),
    .scan_clk(core_clk),
    .select_scan(scan_mode),
    .clk_out(ring_clk_root)
  );

  // resets
  logic core_rst_q;
  logic ev_write_rst_n;
  logic ev_read_rst_n;
  logic ring_rst_sync_n;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    assert (COMBINE_ENTRIES >= 16 && COMBINE_ENTRIES <= 64);
  end

  rld_reset_sync u_ev_write_reset_sync (
    .clk(ev_clk_root),
    .async_rst_n(ev_rst_n),
    .test_mode(scan_mode),
    .rst_n(ev_write_rst_n)
  );

  rld_reset_sync u_ev_read_reset_sync (
    .clk(core_clk),
    .async_rst_n(ev_rst_n),
    .test_mode(scan_mode),
    .rst_n(ev_read_rst_n)
  );

  rld_reset_sync u_ring_reset_sync (
    .clk(ring_clk_root),
    .async_rst_n(ring_rst_n),
    .test_mode(scan_mode),
    .rst_n(ring_rst_sync_n)
  );

  // regional gate
  rld_clock_gate u_core_gate (
    .clk(core_clk),
    .rst_n(core_rst_q),
    .enable_next(wake_request),
    .test_enable(scan_mode | scan_en),
    .gated_clk(core_gated_clk)
  );

  // boundary registers on the ungated clock, so a sleeping partition sees them
  logic flush_pin_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      flush_pin_q <= 1'b0;
      ctl_wake <= 1'b1;
    end else begin
      flush_pin_q <= ctl_flush;
      ctl_wake <= wake_request;
    end
  end

  // ingest FIFO
  logic read;
  logic [24:0] read_event;
  logic read_ready;
  logic fifo_not_empty;
  logic discard_pending;

  rld_ingest_fifo u_ingest (
    .ev_clk(ev_clk_root),
    .ev_rst_n(ev_write_rst_n),
    .ev_data(ev_data),
    .ev_valid(ev_valid),
    .ev_credit(ev_credit),
    .core_free_clk(core_clk),
    .core_clk(core_gated_clk),
    .core_rst_n(core_rst_q),
    .read_rst_n(ev_read_rst_n),
    .read(read),
    .read_event(read_event),
    .read_ready(read_ready),
    .not_empty(fifo_not_empty),
    .discard_pending(discard_pending)
  );

  // register ring
  logic reg_valid;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic ring_wake;

  rld_ring_node #(
    .MASTER(1'b0)
  ) u_ring_node (
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_sync_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .core_free_clk(core_clk),
    .core_clk(core_gated_clk),
    .core_rst_n(core_rst_q),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .wake(ring_wake)
  );

  // partition registers
  logic reject;
  logic any_valid;
  logic flushing;
  logic [63:0][TDC_BITS-1:0] offset;
  logic [TDC_BITS-1:0] a_start;
  logic [TDC_BITS-1:0] a_end;
  logic [TDC_BITS-1:0] b_start;
  logic [TDC_BITS-1:0] b_end;
  logic [TDC_BITS-1:0] background_start;
  logic [TDC_BITS-1:0] background_end;

  rld_channel_registers u_registers (
    .clk(core_gated_clk),
    .rst_n(core_rst_q),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reject(reject),
    .entry_valid(any_valid),
    .flushing(flushing),
    .fifo_not_empty(fifo_not_empty),
    .offset(offset),
    .a_start(a_start),
    .a_end(a_end),
    .b_start(b_start),
    .b_end(b_end),
    .background_start(background_start),
    .background_end(background_end)
  );

  // unpack, offset and classify
  logic stall;
  logic front_hold;
  logic advance;
  logic event_valid;
  logic [PIXEL_BITS-1:0] event_pixel;
  logic event_gate_a;
  logic event_gate_b;
  logic event_background;
  logic [TDC_BITS-1:0] event_moment;
  logic classify_busy;

  assign advance = !stall && !front_hold;
  assign read = read_ready && advance;

  rld_channel_classify u_classify (
    .clk(core_gated_clk),
    .rst_n(core_rst_q),
    .advance(advance),
    .read(read),
    .read_event(read_event),
    .offset(offset),
    .a_start(a_start),
    .a_end(a_end),
    .b_start(b_start),
    .b_end(b_end),
    .background_start(background_start),
    .background_end(background_end),
    .event_valid(event_valid),
    .event_pixel(event_pixel),
    .event_gate_a(event_gate_a),
    .event_gate_b(event_gate_b),
    .event_background(event_background),
    .event_moment(event_moment),
    .reject(reject),
    .busy(classify_busy)
  );

  // combining buffer
  logic flush_request_q;
  logic push0;
  logic push1;
  logic [RECORD_ADDR_BITS-1:0] push_address;
  logic [RECORD_BITS-1:0] push_data;
  logic combine_busy;

  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_q)
      flush_request_q <= 1'b0;
    else
      flush_request_q <= flush_pin_q;
  end

  rld_combine #(
    .ENTRIES(COMBINE_ENTRIES)
  ) u_combine (
    .clk(core_gated_clk),
    .rst_n(core_rst_q),
    .stall(stall),
    .event_valid(event_valid),
    .event_pixel(event_pixel),
    .event_gate_a(event_gate_a),
    .event_gate_b(event_gate_b),
    .event_background(event_background),
    .event_moment(event_moment),
    .front_hold(front_hold),
    .flush_request(flush_request_q),
    .flushed(ctl_flushed),
    .push0(push0),
    .push1(push1),
    .push_address(push_address),
    .push_data(push_data),
    .any_valid(any_valid),
    .flushing(flushing),
    .busy(combine_busy)
  );

  // eviction queues, one per bank
  logic almost_full0;
  logic almost_full1;
  logic queue0_busy;
  logic queue1_busy;

  assign stall = almost_full0 || almost_full1;

  rld_evict_queue u_queue0 (
    .clk(core_gated_clk),
    .rst_n(core_rst_q),
    .push(push0),
    .push_address(push_address),
    .push_data(push_data),
    .almost_full(almost_full0),
    .evict_valid(evict0_valid),
    .evict_addr(evict0_addr),
    .evict_data(evict0_data),
    .evict_credit(evict0_credit),
    .busy(queue0_busy)
  );

  rld_evict_queue u_queue1 (
    .clk(core_gated_clk),
    .rst_n(core_rst_q),
    .push(push1),
    .push_address(push_address),
    .push_data(push_data),
    .almost_full(almost_full1),
    .evict_valid(evict1_valid),
    .evict_addr(evict1_addr),
    .evict_data(evict1_data),
    .evict_credit(evict1_credit),
    .busy(queue1_busy)
  );

  // wake request, from flops only
  logic read_reset_q;

  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_q)
      read_reset_q <= 1'b0;
    else
      read_reset_q <= !ev_read_rst_n;
  end

  assign wake_request = fifo_not_empty || !ev_read_rst_n || read_reset_q || discard_pending
                     || flush_pin_q || flush_request_q || ring_wake || classify_busy || combine_busy
                     || queue0_busy || queue1_busy;

endmodule
