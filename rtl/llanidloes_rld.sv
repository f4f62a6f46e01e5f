module llanidloes_rld (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  input  logic        ev_clk0,
  input  logic        ev_rst_n0,
  input  logic [63:0] ev_data0,
  input  logic        ev_valid0,
  output logic        ev_credit0,
  input  logic        ev_clk1,
  input  logic        ev_rst_n1,
  input  logic [63:0] ev_data1,
  input  logic        ev_valid1,
  output logic        ev_credit1,
  input  logic        ev_clk2,
  input  logic        ev_rst_n2,
  input  logic [63:0] ev_data2,
  input  logic        ev_valid2,
  output logic        ev_credit2,
  input  logic        ev_clk3,
  input  logic        ev_rst_n3,
  input  logic [63:0] ev_data3,
  input  logic        ev_valid3,
  output logic        ev_credit3,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [47:0] res_data,
  output logic        res_frame,
  output logic        res_line,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [3:0]  ring_out_data,
  output logic        ring_out_valid
);

  localparam int CHANNELS = 4;
  localparam int BANKS = 8;

  // clock roots
  logic core_clk_root;
  logic ring_clk_root;
  logic test_enable;

  assign test_enable = scan_mode | scan_en;

  rld_clock_mux u_core_clk_mux (
    .functional_clk(core_clk),
    .scan_clk(scan_clk),
    .select_scan(scan_mode),
    .clk_out(core_clk_root)
  );

  rld_clock_mux u_ring_clk_mux (
    .functional_clk(ring_clk),
    .scan_clk(scan_clk),
    .select_scan(scan_mode),
    .clk_out(ring_clk_root)
  );

  // core reset: one synchronizer, then two distribution stages to every
  // core_clk register, the second inside each partition or top region
  logic core_rst_sync_n;
  logic core_rst_dist_n;
  logic [BANKS-1:0] bank_rst_n;
  logic sequencer_rst_n;
  logic solver_rst_n;
  logic gate_rst_n;

  rld_reset_sync u_core_reset_sync (
    .clk(core_clk_root),
    .async_rst_n(core_rst_n),
    .test_mode(scan_mode),
    .rst_n(core_rst_sync_n)
  );

  always_ff @(posedge core_clk_root) begin
    core_rst_dist_n <= core_rst_sync_n;
    bank_rst_n <= {BANKS{core_rst_dist_n}};
    sequencer_rst_n <= core_rst_dist_n;
    solver_rst_n <= core_rst_dist_n;
    gate_rst_n <= core_rst_dist_n;
  end

  // partitions
  logic [CHANNELS-1:0] ev_clk;
  logic [CHANNELS-1:0] ev_rst_n;
  logic [CHANNELS-1:0][63:0] ev_data;
  logic [CHANNELS-1:0] ev_valid;
  logic [CHANNELS-1:0] ev_credit;

  assign ev_clk = {ev_clk3, ev_clk2, ev_clk1, ev_clk0};
  assign ev_rst_n = {ev_rst_n3, ev_rst_n2, ev_rst_n1, ev_rst_n0};
  assign ev_data = {ev_data3, ev_data2, ev_data1, ev_data0};
  assign ev_valid = {ev_valid3, ev_valid2, ev_valid1, ev_valid0};
  assign {ev_credit3, ev_credit2, ev_credit1, ev_credit0} = ev_credit;

  logic [BANKS-1:0] evict_valid;
  logic [BANKS-1:0][9:0] evict_addr;
  logic [BANKS-1:0][63:0] evict_data;
  logic [BANKS-1:0] evict_credit;
  logic [CHANNELS-1:0] ctl_flush;
  logic [CHANNELS-1:0] ctl_flushed;
  logic [CHANNELS-1:0] ctl_wake;
  logic [CHANNELS:0] chain_valid;
  logic [CHANNELS:0][3:0] chain_data;

  rld_channel u_channel0 (
    .ev_clk(ev_clk[0]),
    .ev_rst_n(ev_rst_n[0]),
    .ev_data(ev_data[0]),
    .ev_valid(ev_valid[0]),
    .ev_credit(ev_credit[0]),
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_dist_n),
    .evict0_valid(evict_valid[0]),
    .evict0_addr(evict_addr[0]),
    .evict0_data(evict_data[0]),
    .evict0_credit(evict_credit[0]),
    .evict1_valid(evict_valid[1]),
    .evict1_addr(evict_addr[1]),
    .evict1_data(evict_data[1]),
    .evict1_credit(evict_credit[1]),
    .ctl_flush(ctl_flush[0]),
    .ctl_flushed(ctl_flushed[0]),
    .ctl_wake(ctl_wake[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(chain_valid[0]),
    .ring_in_data(chain_data[0]),
    .ring_out_valid(chain_valid[1]),
    .ring_out_data(chain_data[1])
  );

  rld_channel u_channel1 (
    .ev_clk(ev_clk[1]),
    .ev_rst_n(ev_rst_n[1]),
    .ev_data(ev_data[1]),
    .ev_valid(ev_valid[1]),
    .ev_credit(ev_credit[1]),
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_dist_n),
    .evict0_valid(evict_valid[2]),
    .evict0_addr(evict_addr[2]),
    .evict0_data(evict_data[2]),
    .evict0_credit(evict_credit[2]),
    .evict1_valid(evict_valid[3]),
    .evict1_addr(evict_addr[3]),
    .evict1_data(evict_data[3]),
    .evict1_credit(evict_credit[3]),
    .ctl_flush(ctl_flush[1]),
    .ctl_flushed(ctl_flushed[1]),
    .ctl_wake(ctl_wake[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(chain_valid[1]),
    .ring_in_data(chain_data[1]),
    .ring_out_valid(chain_valid[2]),
    .ring_out_data(chain_data[2])
  );

  rld_channel u_channel2 (
    .ev_clk(ev_clk[2]),
    .ev_rst_n(ev_rst_n[2]),
    .ev_data(ev_data[2]),
    .ev_valid(ev_valid[2]),
    .ev_credit(ev_credit[2]),
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_dist_n),
    .evict0_valid(evict_valid[4]),
    .evict0_addr(evict_addr[4]),
    .evict0_data(evict_data[4]),
    .evict0_credit(evict_credit[4]),
    .evict1_valid(evict_valid[5]),
    .evict1_addr(evict_addr[5]),
    .evict1_data(evict_data[5]),
    .evict1_credit(evict_credit[5]),
    .ctl_flush(ctl_flush[2]),
    .ctl_flushed(ctl_flushed[2]),
    .ctl_wake(ctl_wake[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(chain_valid[2]),
    .ring_in_data(chain_data[2]),
    .ring_out_valid(chain_valid[3]),
    .ring_out_data(chain_data[3])
  );

  rld_channel u_channel3 (
    .ev_clk(ev_clk[3]),
    .ev_rst_n(ev_rst_n[3]),
    .ev_data(ev_data[3]),
    .ev_valid(ev_valid[3]),
    .ev_credit(ev_credit[3]),
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_dist_n),
    .evict0_valid(evict_valid[6]),
    .evict0_addr(evict_addr[6]),
    .evict0_data(evict_data[6]),
    .evict0_credit(evict_credit[6]),
    .evict1_valid(evict_valid[7]),
    .evict1_addr(evict_addr[7]),
    .evict1_data(evict_data[7]),
    .evict1_credit(evict_credit[7]),
    .ctl_flush(ctl_flush[3]),
    .ctl_flushed(ctl_flushed[3]),
    .ctl_wake(ctl_wake[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(chain_valid[3]),
    .ring_in_data(chain_data[3]),
    .ring_out_valid(chain_valid[4]),
    .ring_out_data(chain_data[4])
  );

  // top scan chains are stitched after placement
  assign scan_out[23:16] = 8'b00000000;

  // regional gates of the top
  logic [BANKS-1:0] bank_enable;
  logic sequencer_enable;
  logic solver_enable;
  logic [BANKS-1:0] bank_clk;
  logic sequencer_clk;
  logic solver_clk;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_gate
    rld_clock_gate u_gate (
      .clk(core_clk_root),
      .rst_n(gate_rst_n),
      .enable_next(bank_enable[bank]),
      .test_enable(test_enable),
      .gated_clk(bank_clk[bank])
    );
  end

  rld_clock_gate u_sequencer_gate (
    .clk(core_clk_root),
    .rst_n(gate_rst_n),
    .enable_next(sequencer_enable),
    .test_enable(test_enable),
    .gated_clk(sequencer_clk)
  );

  rld_clock_gate u_solver_gate (
    .clk(core_clk_root),
    .rst_n(gate_rst_n),
    .enable_next(solver_enable),
    .test_enable(test_enable),
    .gated_clk(solver_clk)
  );

  // register bus from the ring master
  logic reg_valid;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] sequencer_rdata;
  logic [15:0] solver_rdata;
  logic ring_wake;

  // banks
  logic [BANKS-1:0] clear_valid;
  logic [9:0] clear_addr;
  logic [2:0] clear_tag;
  logic [BANKS-1:0] read_valid;
  logic [BANKS-1:0][63:0] read_record;
  logic [BANKS-1:0][2:0] read_tag;
  logic [BANKS-1:0] token_applied;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_init_done;

  rld_bank u_bank0 (
    .clk(bank_clk[0]),
    .rst_n(bank_rst_n[0]),
    .evict_valid(evict_valid[0]),
    .evict_addr(evict_addr[0]),
    .evict_data(evict_data[0]),
    .evict_credit(evict_credit[0]),
    .clear_valid(clear_valid[0]),
    .clear_addr(clear_addr),
    .clear_tag(clear_tag),
    .read_valid(read_valid[0]),
    .read_record(read_record[0]),
    .read_tag(read_tag[0]),
    .token_applied(token_applied[0]),
    .busy(bank_busy[0]),
    .init_done(bank_init_done[0])
  );

  rld_bank u_bank1 (
    .clk(bank_clk[1]),
    .rst_n(bank_rst_n[1]),
    .evict_valid(evict_valid[1]),
    .evict_addr(evict_addr[1]),
    .evict_data(evict_data[1]),
    .evict_credit(evict_credit[1]),
    .clear_valid(clear_valid[1]),
    .clear_addr(clear_addr),
    .clear_tag(clear_tag),
    .read_valid(read_valid[1]),
    .read_record(read_record[1]),
    .read_tag(read_tag[1]),
    .token_applied(token_applied[1]),
    .busy(bank_busy[1]),
    .init_done(bank_init_done[1])
  );

  rld_bank u_bank2 (
    .clk(bank_clk[2]),
    .rst_n(bank_rst_n[2]),
    .evict_valid(evict_valid[2]),
    .evict_addr(evict_addr[2]),
    .evict_data(evict_data[2]),
    .evict_credit(evict_credit[2]),
    .clear_valid(clear_valid[2]),
    .clear_addr(clear_addr),
    .clear_tag(clear_tag),
    .read_valid(read_valid[2]),
    .read_record(read_record[2]),
    .read_tag(read_tag[2]),
    .token_applied(token_applied[2]),
    .busy(bank_busy[2]),
    .init_done(bank_init_done[2])
  );

  rld_bank u_bank3 (
    .clk(bank_clk[3]),
    .rst_n(bank_rst_n[3]),
    .evict_valid(evict_valid[3]),
    .evict_addr(evict_addr[3]),
    .evict_data(evict_data[3]),
    .evict_credit(evict_credit[3]),
    .clear_valid(clear_valid[3]),
    .clear_addr(clear_addr),
    .clear_tag(clear_tag),
    .read_valid(read_valid[3]),
    .read_record(read_record[3]),
    .read_tag(read_tag[3]),
    .token_applied(token_applied[3]),
    .busy(bank_busy[3]),
    .init_done(bank_init_done[3])
  );

  rld_bank u_bank4 (
    .clk(bank_clk[4]),
    .rst_n(bank_rst_n[4]),
    .evict_valid(evict_valid[4]),
    .evict_addr(evict_addr[4]),
    .evict_data(evict_data[4]),
    .evict_credit(evict_credit[4]),
    .clear_valid(clear_valid[4]),
    .clear_addr(clear_addr),
    .clear_tag(clear_tag),
    .read_valid(read_valid[4]),
    .read_record(read_record[4]),
    .read_tag(read_tag[4]),
    .token_applied(token_applied[4]),
    .busy(bank_busy[4]),
    .init_done(bank_init_done[4])
  );

  rld_bank u_bank5 (
    .clk(bank_clk[5]),
    .rst_n(bank_rst_n[5]),
    .evict_valid(evict_valid[5]),
    .evict_addr(evict_addr[5]),
    .evict_data(evict_data[5]),
    .evict_credit(evict_credit[5]),
    .clear_valid(clear_valid[5]),
    .clear_addr(clear_addr),
    .clear_tag(clear_tag),
    .read_valid(read_valid[5]),
    .read_record(read_record[5]),
    .read_tag(read_tag[5]),
    .token_applied(token_applied[5]),
    .busy(bank_busy[5]),
    .init_done(bank_init_done[5])
  );

  rld_bank u_bank6 (
    .clk(bank_clk[6]),
    .rst_n(bank_rst_n[6]),
    .evict_valid(evict_valid[6]),
    .evict_addr(evict_addr[6]),
    .evict_data(evict_data[6]),
    .evict_credit(evict_credit[6]),
    .clear_valid(clear_valid[6]),
    .clear_addr(clear_addr),
    .clear_tag(clear_tag),
    .read_valid(read_valid[6]),
    .read_record(read_record[6]),
    .read_tag(read_tag[6]),
    .token_applied(token_applied[6]),
    .busy(bank_busy[6]),
    .init_done(bank_init_done[6])
  );

  rld_bank u_bank7 (
    .clk(bank_clk[7]),
    .rst_n(bank_rst_n[7]),
    .evict_valid(evict_valid[7]),
    .evict_addr(evict_addr[7]),
    .evict_data(evict_data[7]),
    .evict_credit(evict_credit[7]),
    .clear_valid(clear_valid[7]),
    .clear_addr(clear_addr),
    .clear_tag(clear_tag),
    .read_valid(read_valid[7]),
    .read_record(read_record[7]),
    .read_tag(read_tag[7]),
    .token_applied(token_applied[7]),
    .busy(bank_busy[7]),
    .init_done(bank_init_done[7])
  );

  // sequencer, solver and result stream
  logic pixel_valid;
  logic [63:0] pixel_record;
  logic pixel_first;
  logic pixel_line_end;
  logic pixel_ready;
  logic sequencer_busy;
  logic result_valid;
  logic [47:0] result_data;
  logic result_first;
  logic result_line_end;
  logic result_ready;
  logic solver_busy;
  logic solver_computing;
  logic result_busy;

  rld_sequencer u_sequencer (
    .clk(sequencer_clk),
    .rst_n(sequencer_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(sequencer_rdata),
    .flush(ctl_flush),
    .flushed(ctl_flushed),
    .token_applied(token_applied),
    .bank_init_done(bank_init_done),
    .clear_valid(clear_valid),
    .clear_addr(clear_addr),
    .clear_tag(clear_tag),
    .read_valid(read_valid),
    .read_record(read_record),
    .read_tag(read_tag),
    .pixel_valid(pixel_valid),
    .pixel_record(pixel_record),
    .pixel_first(pixel_first),
    .pixel_line_end(pixel_line_end),
    .pixel_ready(pixel_ready),
    .solver_computing(solver_computing),
    .busy(sequencer_busy)
  );

  rld_solver u_solver (
    .clk(solver_clk),
    .rst_n(solver_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(solver_rdata),
    .in_valid(pixel_valid),
    .in_record(pixel_record),
    .in_first(pixel_first),
    .in_line_end(pixel_line_end),
    .in_ready(pixel_ready),
    .out_valid(result_valid),
    .out_data(result_data),
    .out_first(result_first),
    .out_line_end(result_line_end),
    .out_ready(result_ready),
    .computing(solver_computing),
    .busy(solver_busy)
  );

  rld_result u_result (
    .clk(solver_clk),
    .rst_n(solver_rst_n),
    .in_valid(result_valid),
    .in_data(result_data),
    .in_first(result_first),
    .in_line_end(result_line_end),
    .in_ready(result_ready),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_frame(res_frame),
    .res_line(res_line),
    .busy(result_busy)
  );

  // ring master and top registers
  rld_ring u_ring (
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .test_mode(scan_mode),
    .core_free_clk(core_clk_root),
    .core_clk(sequencer_clk),
    .core_rst_n(sequencer_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .chain_out_valid(chain_valid[0]),
    .chain_out_data(chain_data[0]),
    .chain_in_valid(chain_valid[CHANNELS]),
    .chain_in_data(chain_data[CHANNELS]),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(sequencer_rdata | solver_rdata),
    .wake(ring_wake)
  );

  // regional gate enables
  rld_gate_ctrl u_gate_ctrl (
    .clk(core_clk_root),
    .rst_n(gate_rst_n),
    .channel_wake(ctl_wake),
    .bank_busy(bank_busy),
    .bank_init_done(bank_init_done),
    .sequencer_busy(sequencer_busy),
    .solver_busy(solver_busy | result_busy),
    .ring_wake(ring_wake),
    .bank_enable(bank_enable),
    .sequencer_enable(sequencer_enable),
    .solver_enable(solver_enable)
  );

endmodule
