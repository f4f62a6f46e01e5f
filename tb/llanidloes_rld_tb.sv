`timescale 1ns/1ps

module llanidloes_rld_tb;

  localparam int QUADRANTS = 4;
  localparam int FRAME_PIXELS = 8192;
  localparam int MAX_FRAMES = 2;
  localparam int RING_TIMEOUT_CYCLES = 4000;
  localparam int STATUS_GAP = 38;
  localparam string CASES = "tests/cases/";

  // expected-result tags
  localparam logic [3:0] CHECK_EXACT = 4'h0;
  localparam logic [3:0] CHECK_SPLIT = 4'h1;
  localparam logic [3:0] CHECK_BOUND = 4'h2;
  localparam logic [3:0] CHECK_NONE = 4'h3;
  localparam logic [3:0] CHECK_SENT = 4'h4;

  // register map
  localparam logic [7:0] TOP_ID = 8'h00;
  localparam logic [7:0] TOP_CONTROL = 8'h01;
  localparam logic [7:0] TOP_STATUS = 8'h02;
  localparam logic [7:0] TOP_REFUSED = 8'h03;
  localparam logic [7:0] TOP_FRAME_COUNT = 8'h04;
  localparam logic [7:0] SOLVER_RLD_SCALE = 8'h10;
  localparam logic [7:0] SOLVER_WINDOW = 8'h13;
  localparam logic [7:0] CH_A_START = 8'h40;
  localparam logic [7:0] CH_A_END = 8'h41;
  localparam logic [7:0] CH_B_START = 8'h42;
  localparam logic [7:0] CH_B_END = 8'h43;
  localparam logic [7:0] CH_BG_START = 8'h44;
  localparam logic [7:0] CH_BG_END = 8'h45;
  localparam logic [7:0] CH_REJECT_COUNT = 8'h48;
  localparam logic [7:0] CH_STATUS = 8'h49;
  localparam logic [15:0] ID_VALUE = 16'h52D1;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_WRITE_DONE = 4'h9;
  localparam logic [3:0] OP_READ_DATA = 4'hA;

  // clocks and resets
  logic core_clk;
  logic ring_clk;
  logic ev_clk0;
  logic ev_clk1;
  logic ev_clk2;
  logic ev_clk3;
  logic core_rst_n;
  logic ring_rst_n;
  logic ev_rst_n0;
  logic ev_rst_n1;
  logic ev_rst_n2;
  logic ev_rst_n3;

  logic scan_clk;
  logic scan_en;
  logic scan_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  logic [63:0] ev_data0;
  logic [63:0] ev_data1;
  logic [63:0] ev_data2;
  logic [63:0] ev_data3;
  logic ev_valid0;
  logic ev_valid1;
  logic ev_valid2;
  logic ev_valid3;
  logic ev_credit0;
  logic ev_credit1;
  logic ev_credit2;
  logic ev_credit3;

  logic res_valid;
  logic res_ready;
  logic [47:0] res_data;
  logic res_frame;
  logic res_line;

  logic [3:0] ring_in_data;
  logic ring_in_valid;
  logic [3:0] ring_out_data;
  logic ring_out_valid;

  llanidloes_rld dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ev_clk0(ev_clk0),
    .ev_rst_n0(ev_rst_n0),
    .ev_data0(ev_data0),
    .ev_valid0(ev_valid0),
    .ev_credit0(ev_credit0),
    .ev_clk1(ev_clk1),
    .ev_rst_n1(ev_rst_n1),
    .ev_data1(ev_data1),
    .ev_valid1(ev_valid1),
    .ev_credit1(ev_credit1),
    .ev_clk2(ev_clk2),
    .ev_rst_n2(ev_rst_n2),
    .ev_data2(ev_data2),
    .ev_valid2(ev_valid2),
    .ev_credit2(ev_credit2),
    .ev_clk3(ev_clk3),
    .ev_rst_n3(ev_rst_n3),
    .ev_data3(ev_data3),
    .ev_valid3(ev_valid3),
    .ev_credit3(ev_credit3),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_frame(res_frame),
    .res_line(res_line),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  rld_event_sender #(.QUADRANT(0)) u_sender0 (
    .clk(ev_clk0),
    .rst_n(ev_rst_n0),
    .credit(ev_credit0),
    .valid(ev_valid0),
    .data(ev_data0)
  );

  rld_event_sender #(.QUADRANT(1)) u_sender1 (
    .clk(ev_clk1),
    .rst_n(ev_rst_n1),
    .credit(ev_credit1),
    .valid(ev_valid1),
    .data(ev_data1)
  );

  rld_event_sender #(.QUADRANT(2)) u_sender2 (
    .clk(ev_clk2),
    .rst_n(ev_rst_n2),
    .credit(ev_credit2),
    .valid(ev_valid2),
    .data(ev_data2)
  );

  rld_event_sender #(.QUADRANT(3)) u_sender3 (
    .clk(ev_clk3),
    .rst_n(ev_rst_n3),
    .credit(ev_credit3),
    .valid(ev_valid3),
    .data(ev_data3)
  );

  string test_name;
  real period_ns;
  int core_high_ps;
  int core_low_ps;
  int ev_half_ps [QUADRANTS];
  int ring_half_ps;
  longint core_cycles;
  real watchdog_ns;

  // clock generators
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    ev_clk0 = 1'b0;
    ev_clk1 = 1'b0;
    ev_clk2 = 1'b0;
    ev_clk3 = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 24'd0;
    core_cycles = 0;
    period_ns = 0.941;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    core_high_ps = int'(period_ns * 1000.0) / 2;
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    set_ev_period(2000);
    ring_half_ps = 5000;

    // the generators start only now, because a gate-level run fills unset variables with random values
    fork
      forever begin
        #(core_low_ps / 1000.0);
        core_clk = 1'b1;
        core_cycles = core_cycles + 1;
        #(core_high_ps / 1000.0);
        core_clk = 1'b0;
      end
      begin
        #3.3;
        forever #(ring_half_ps / 1000.0) ring_clk = ~ring_clk;
      end

      // each link clock runs a few ps off nominal and at its own phase
      begin
        #0.13;
        forever #(ev_half_ps[0] / 1000.0) ev_clk0 = ~ev_clk0;
      end
      begin
        #0.61;
        forever #(ev_half_ps[1] / 1000.0) ev_clk1 = ~ev_clk1;
      end
      begin
        #1.07;
        forever #(ev_half_ps[2] / 1000.0) ev_clk2 = ~ev_clk2;
      end
      begin
        #1.53;
        forever #(ev_half_ps[3] / 1000.0) ev_clk3 = ~ev_clk3;
      end
    join_none
  end

  task automatic set_ev_period(input int period_ps);
    ev_half_ps[0] = period_ps / 2;
    ev_half_ps[1] = (period_ps + 6) / 2;
    ev_half_ps[2] = (period_ps - 6) / 2;
    ev_half_ps[3] = (period_ps + 10) / 2;
  endtask

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endtask

  // watchdog
  initial begin
    watchdog_ns = 600000.0;
    forever begin
      #1000;
      if ($realtime > watchdog_ns)
        fail("watchdog: the run did not finish in time");
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // sender access by quadrant number
  function automatic int sender_credits(input int q);
    case (q)
      0: return u_sender0.credits;
      1: return u_sender1.credits;
      2: return u_sender2.credits;
      default: return u_sender3.credits;
    endcase
  endfunction

  function automatic int sender_marks(input int q);
    case (q)
      0: return u_sender0.marks;
      1: return u_sender1.marks;
      2: return u_sender2.marks;
      default: return u_sender3.marks;
    endcase
  endfunction

  function automatic int sender_stops(input int q);
    case (q)
      0: return u_sender0.stops;
      1: return u_sender1.stops;
      2: return u_sender2.stops;
      default: return u_sender3.stops;
    endcase
  endfunction

  function automatic bit sender_finished(input int q);
    case (q)
      0: return u_sender0.finished;
      1: return u_sender1.finished;
      2: return u_sender2.finished;
      default: return u_sender3.finished;
    endcase
  endfunction

  function automatic bit sender_running(input int q);
    case (q)
      0: return u_sender0.running;
      1: return u_sender1.running;
      2: return u_sender2.running;
      default: return u_sender3.running;
    endcase
  endfunction

  function automatic longint sender_words(input int q);
    case (q)
      0: return u_sender0.words_sent;
      1: return u_sender1.words_sent;
      2: return u_sender2.words_sent;
      default: return u_sender3.words_sent;
    endcase
  endfunction

  function automatic longint sender_events(input int q);
    case (q)
      0: return u_sender0.events_sent;
      1: return u_sender1.events_sent;
      2: return u_sender2.events_sent;
      default: return u_sender3.events_sent;
    endcase
  endfunction

  function automatic longint sender_busy(input int q);
    case (q)
      0: return u_sender0.busy_cycles;
      1: return u_sender1.busy_cycles;
      2: return u_sender2.busy_cycles;
      default: return u_sender3.busy_cycles;
    endcase
  endfunction

  function automatic longint sender_cycles(input int q);
    case (q)
      0: return u_sender0.ev_cycles;
      1: return u_sender1.ev_cycles;
      2: return u_sender2.ev_cycles;
      default: return u_sender3.ev_cycles;
    endcase
  endfunction

  function automatic int sender_pixel_events(input int q, input int pixel);
    case (q)
      0: return u_sender0.pixel_events[pixel];
      1: return u_sender1.pixel_events[pixel];
      2: return u_sender2.pixel_events[pixel];
      default: return u_sender3.pixel_events[pixel];
    endcase
  endfunction

  task automatic sender_load(input int q, input string path);
    case (q)
      0: u_sender0.load(path);
      1: u_sender1.load(path);
      2: u_sender2.load(path);
      default: u_sender3.load(path);
    endcase
  endtask

  task automatic sender_go(input int q);
    case (q)
      0: u_sender0.go();
      1: u_sender1.go();
      2: u_sender2.go();
      default: u_sender3.go();
    endcase
  endtask

  task automatic sender_skip(input int q);
    case (q)
      0: u_sender0.skip();
      1: u_sender1.skip();
      2: u_sender2.skip();
      default: u_sender3.skip();
    endcase
  endtask

  task automatic ev_clock_edge(input int q);
    case (q)
      0: @(posedge ev_clk0);
      1: @(posedge ev_clk1);
      2: @(posedge ev_clk2);
      default: @(posedge ev_clk3);
    endcase
  endtask

  task automatic set_ev_reset(input int q, input logic value);
    case (q)
      0: ev_rst_n0 = value;
      1: ev_rst_n1 = value;
      2: ev_rst_n2 = value;
      default: ev_rst_n3 = value;
    endcase
  endtask

  function automatic logic ev_credit_of(input int q);
    case (q)
      0: return ev_credit0;
      1: return ev_credit1;
      2: return ev_credit2;
      default: return ev_credit3;
    endcase
  endfunction

  task automatic load_scripts(input string name);
    for (int q = 0; q < QUADRANTS; q++)
      sender_load(q, {CASES, name, $sformatf("_q%0d.hex", q)});
  endtask

  task automatic go_all();
    for (int q = 0; q < QUADRANTS; q++)
      sender_go(q);
  endtask

  task automatic wait_marks(input int marks, input real timeout_ns);
    real start;
    bit reached;
    start = $realtime;
    reached = 1'b0;
    while (!reached) begin
      core_wait(16);
      reached = 1'b1;
      for (int q = 0; q < QUADRANTS; q++)
        if (sender_marks(q) < marks)
          reached = 1'b0;
      if ($realtime - start > timeout_ns)
        fail($sformatf("senders did not reach mark %0d", marks));
    end
  endtask

  task automatic wait_stopped(input int q, input int stops, input real timeout_ns);
    real start;
    start = $realtime;
    while (sender_stops(q) < stops || sender_running(q)) begin
      core_wait(16);
      if ($realtime - start > timeout_ns)
        fail($sformatf("sender %0d did not reach the end of segment %0d", q, stops));
    end
  endtask

  task automatic wait_finished(input real timeout_ns);
    real start;
    bit reached;
    start = $realtime;
    reached = 1'b0;
    while (!reached) begin
      core_wait(16);
      reached = 1'b1;
      for (int q = 0; q < QUADRANTS; q++)
        if (!sender_finished(q))
          reached = 1'b0;
      if ($realtime - start > timeout_ns)
        fail("senders did not finish their scripts");
    end
  endtask

  // all eight credits are back once traffic stops
  task automatic wait_credits(input real timeout_ns);
    real start;
    bit reached;
    start = $realtime;
    reached = 1'b0;
    while (!reached) begin
      core_wait(16);
      reached = 1'b1;
      for (int q = 0; q < QUADRANTS; q++)
        if (sender_credits(q) != 8)
          reached = 1'b0;
      if ($realtime - start > timeout_ns)
        fail($sformatf("credits not all returned: %0d %0d %0d %0d", sender_credits(0),
                       sender_credits(1), sender_credits(2), sender_credits(3)));
    end
  endtask

  // no credit during a core reset, once the reset has passed its synchronizer
  real core_reset_since;
  initial core_reset_since = 0.0;

  always @(negedge core_rst_n)
    core_reset_since = $realtime;

  always @(posedge ev_clk0) check_credit_in_reset(0, ev_credit0);
  always @(posedge ev_clk1) check_credit_in_reset(1, ev_credit1);
  always @(posedge ev_clk2) check_credit_in_reset(2, ev_credit2);
  always @(posedge ev_clk3) check_credit_in_reset(3, ev_credit3);

  task automatic check_credit_in_reset(input int q, input logic credit);
    if (core_rst_n === 1'b0 && $realtime - core_reset_since > 20.0 && credit === 1'b1 && core_reset_since > 0.0)
      fail($sformatf("ev_credit%0d pulses during a core reset", q));
  endtask

  // ring host
  int ring_edges;
  int ring_first_edge;
  int ring_rx_first_edge;
  int ring_rx_count;
  int ring_rx_nibbles;
  int ring_expected_count;
  logic [31:0] ring_rx_shift;
  logic [31:0] ring_rx_packet;
  logic [31:0] ring_rx_log [0:3];
  real ring_request_time;
  real ring_first_time;
  int ring_latency;
  bit ring_abort;
  bit ring_check_latency;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 4'd0;
    ring_edges = 0;
    ring_first_edge = 0;
    ring_rx_first_edge = 0;
    ring_rx_count = 0;
    ring_rx_nibbles = 0;
    ring_expected_count = 0;
    ring_rx_shift = 32'd0;
    ring_rx_packet = 32'd0;
    ring_request_time = 0.0;
    ring_first_time = 0.0;
    ring_latency = 0;
    ring_abort = 1'b0;
    ring_check_latency = 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_edges = ring_edges + 1;
    if (ring_rst_n !== 1'b1) begin
      ring_rx_nibbles = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_rx_nibbles == 8)
        fail("ring_out holds valid past eight nibbles");
      if (ring_rx_nibbles == 0)
        ring_rx_first_edge = ring_edges;
      ring_rx_shift = {ring_rx_shift[27:0], ring_out_data};
      ring_rx_nibbles = ring_rx_nibbles + 1;
      if (ring_rx_nibbles == 8) begin
        ring_rx_packet = ring_rx_shift;
        ring_rx_log[ring_rx_count % 4] = ring_rx_shift;
        ring_rx_count = ring_rx_count + 1;
      end
    end else begin
      if (ring_rx_nibbles != 0 && ring_rx_nibbles != 8)
        fail($sformatf("ring_out packet of %0d nibbles", ring_rx_nibbles));
      ring_rx_nibbles = 0;
    end
  end

  // ring inputs change 1 ns after the edge
  task automatic ring_send_nibbles(input logic [31:0] packet, input int nibbles);
    for (int i = 7; i >= 8 - nibbles; i--) begin
      @(posedge ring_clk);
      if (i == 7)
        ring_first_time = $realtime;
      #1.0;
      if (i == 7)
        ring_first_edge = ring_edges;
      if (ring_abort || ring_rst_n !== 1'b1) begin
        ring_in_valid = 1'b0;
        ring_in_data = 4'd0;
        return;
      end
      ring_in_valid = 1'b1;
      ring_in_data = packet[i*4 +: 4];
    end
    @(posedge ring_clk);
    ring_request_time = $realtime;
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = 4'd0;
  endtask

  task automatic ring_send(input logic [31:0] packet);
    ring_send_nibbles(packet, 8);
  endtask

  task automatic ring_access(input logic [31:0] request, output logic [31:0] response);
    int waited;
    int latency;
    bit executed;
    if (ring_rx_count != ring_expected_count)
      fail($sformatf("unexpected ring packet %08h", ring_rx_packet));
    ring_send(request);
    ring_expected_count = ring_expected_count + 1;
    waited = 0;
    while (ring_rx_count < ring_expected_count) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > RING_TIMEOUT_CYCLES)
        fail($sformatf("no ring response to %08h", request));
    end
    response = ring_rx_packet;

    // latency from pin to pin, 52 cycles plus 4 or 5 where a node executes the request
    latency = ring_rx_first_edge - ring_first_edge - 1;
    ring_latency = latency;
    executed = (request[27:24] == OP_WRITE || request[27:24] == OP_READ) && request[31:28] <= 4'd4;
    if (ring_check_latency && !executed && latency != 52)
      fail($sformatf("packet %08h passed the ring in %0d cycles, not 52", request, latency));
    if (ring_check_latency && executed && latency != 56 && latency != 57)
      fail($sformatf("request %08h answered in %0d cycles, not 56 or 57", request, latency));
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [15:0] value);
    logic [31:0] response;
    ring_access({4'(node), OP_WRITE, address, value}, response);
    if (response !== {4'h0, OP_WRITE_DONE, address, value})
      fail($sformatf("node %0d write %02h=%04h answered %08h", node, address, value, response));
  endtask

  task automatic ring_read(input int node, input logic [7:0] address, output logic [15:0] value);
    logic [31:0] response;
    ring_access({4'(node), OP_READ, address, 16'h0000}, response);
    if (response[31:16] !== {4'h0, OP_READ_DATA, address})
      fail($sformatf("node %0d read %02h answered %08h", node, address, response));
    value = response[15:0];
  endtask

  task automatic ring_expect(input int node, input logic [7:0] address, input logic [15:0] expected,
                             input string what);
    logic [15:0] value;
    ring_read(node, address, value);
    if (value !== expected)
      fail($sformatf("%s: node %0d register %02h reads %04h, expected %04h", what, node, address,
                     value, expected));
  endtask

  task automatic frame_end(output real command_time);
    ring_write(0, TOP_CONTROL, 16'h0001);
    command_time = ring_request_time;
  endtask

  // A status read of partition 3 sent gap cycles ahead of the frame end
  // reaches its node 40 cycles after the top, so it is executed about
  // 40 - gap ring cycles after the command, during the partition's flush.
  // The two packets stay at least 18 cycles apart on every link.
  task automatic frame_end_with_status(input int gap, output real command_time, output logic [15:0] status);
    int waited;
    logic [31:0] read_response;
    logic [31:0] write_response;
    if (ring_rx_count != ring_expected_count)
      fail($sformatf("unexpected ring packet %08h", ring_rx_packet));
    ring_send({4'h4, OP_READ, CH_STATUS, 16'h0000});
    repeat (gap - 9) @(posedge ring_clk);
    ring_send({4'h0, OP_WRITE, TOP_CONTROL, 16'h0001});
    command_time = ring_request_time;
    ring_expected_count = ring_expected_count + 2;
    waited = 0;
    while (ring_rx_count < ring_expected_count) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > RING_TIMEOUT_CYCLES)
        fail("no ring response to a status read and a frame end sent together");
    end
    read_response = ring_rx_log[(ring_expected_count - 2) % 4];
    write_response = ring_rx_log[(ring_expected_count - 1) % 4];
    if (read_response[31:16] !== {4'h0, OP_READ_DATA, CH_STATUS})
      fail($sformatf("status read ahead of a frame end answered %08h", read_response));
    if (write_response !== {4'h0, OP_WRITE_DONE, TOP_CONTROL, 16'h0001})
      fail($sformatf("frame end behind a status read answered %08h", write_response));
    status = read_response[15:0];
  endtask

  // configuration writes, one packet a line, ending with a zero packet
  logic [31:0] config_packets [0:1023];

  task automatic apply_config(input string name);
    logic [31:0] packet;
    for (int i = 0; i < 1024; i++)
      config_packets[i] = 32'd0;
    $readmemh({CASES, name, "_config.hex"}, config_packets);
    for (int i = 0; i < 1024; i++) begin
      packet = config_packets[i];
      if (^packet === 1'bx)
        fail("unreadable configuration file");
      if (packet == 32'd0)
        break;
      ring_write(int'(packet[31:28]), packet[23:16], packet[15:0]);
    end
  endtask

  // scalar expectations of a case
  logic [63:0] values [0:511];

  task automatic load_values(input string name);
    for (int i = 0; i < 512; i++)
      values[i] = 64'd0;
    $readmemh({CASES, name, "_values.hex"}, values);
  endtask

  task automatic check_reject_counts(input int first_value);
    for (int q = 0; q < QUADRANTS; q++)
      ring_expect(q + 1, CH_REJECT_COUNT, values[first_value + q][15:0], "rejected events");
  endtask

  // result port
  logic [51:0] expected [0:MAX_FRAMES*FRAME_PIXELS-1];
  logic [47:0] received [0:MAX_FRAMES*FRAME_PIXELS-1];
  bit monitor_on;
  int results_seen;
  int results_allowed;
  int mismatches;
  int report_limit;
  int early_reports;
  real last_result_time;
  longint last_transfer_cycle;
  bit hold_valid;
  logic [49:0] hold_result;
  int ready_mode;
  int ready_percent;
  int ready_stop;
  int stall_left;
  logic [31:0] lfsr;
  logic ready_next;

  initial begin
    res_ready = 1'b1;
    monitor_on = 1'b0;
    results_seen = 0;
    results_allowed = 0;
    mismatches = 0;
    if (!$value$plusargs("reports=%d", report_limit))
      report_limit = 10;
    early_reports = 0;
    last_result_time = 0.0;
    last_transfer_cycle = -10;
    hold_valid = 1'b0;
    hold_result = 50'd0;
    ready_mode = 0;
    ready_percent = 100;
    ready_stop = MAX_FRAMES * FRAME_PIXELS;
    stall_left = 0;
    lfsr = 32'h1D87_2B41;
    ready_next = 1'b1;
  end

  function automatic string pixel_name(input int index);
    int line;
    int column;
    line = (index % FRAME_PIXELS) / 128;
    column = index % 128;
    return $sformatf("line %0d column %0d (quadrant %0d pixel %0d)", line, column,
                     (line / 32) * 2 + column / 64, (line % 32) * 64 + column % 64);
  endfunction

  function automatic string result_text(input logic [47:0] value);
    return $sformatf("count %0d com %04h rld %04h", value[47:32], value[31:16], value[15:0]);
  endfunction

  task automatic report_mismatch(input int index, input string what);
    mismatches = mismatches + 1;
    if (mismatches <= report_limit)
      $display("mismatch frame %0d result %0d, %s: %s", index / FRAME_PIXELS, index % FRAME_PIXELS,
               pixel_name(index), what);
  endtask

  // res_ready changes 0.1 ns after the edge
  always @(posedge core_clk) begin
    if (ready_mode == 1) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        ready_next = 1'b0;
      end else if (lfsr[15:4] < 12'd3) begin
        stall_left = 200 + int'(lfsr[27:20]) * 8;
        ready_next = 1'b0;
      end else begin
        ready_next = (int'(lfsr[31:25]) % 100) < ready_percent;
      end
    end else if (ready_mode == 2) begin
      ready_next = 1'b0;
    end else begin
      ready_next = 1'b1;
    end
    if (results_seen >= ready_stop)
      ready_next = 1'b0;
    if (res_ready !== ready_next) begin
      #0.1;
      res_ready = ready_next;
    end
  end

  task automatic sample_result();
    if (hold_valid && res_valid === 1'b1 && {res_frame, res_line, res_data} !== hold_result)
      fail($sformatf("result changed while stalled: %s", result_text(res_data)));
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (results_seen >= results_allowed)
        fail($sformatf("result outside a read-out: %s", result_text(res_data)));
      if (core_cycles - last_transfer_cycle < 2)
        fail("results on consecutive cycles");
      if (res_frame !== (results_seen % FRAME_PIXELS == 0))
        fail($sformatf("res_frame is %b on result %0d", res_frame, results_seen % FRAME_PIXELS));
      if (res_line !== (results_seen % 128 == 127))
        fail($sformatf("res_line is %b on result %0d", res_line, results_seen % FRAME_PIXELS));
      received[results_seen] = res_data;
      if (expected[results_seen][51:48] == CHECK_EXACT && expected[results_seen][47:0] !== res_data
          && early_reports < 5) begin
        early_reports = early_reports + 1;
        $display("at %0.3f ns result %0d of read-out %0d, %s: expected %s, got %s", $realtime,
                 results_seen % FRAME_PIXELS, results_seen / FRAME_PIXELS + 1, pixel_name(results_seen),
                 result_text(expected[results_seen][47:0]), result_text(res_data));
      end
      results_seen = results_seen + 1;
      last_transfer_cycle = core_cycles;
      last_result_time = $realtime;
    end
    hold_valid = res_valid === 1'b1 && res_ready !== 1'b1;
    hold_result = {res_frame, res_line, res_data};
  endtask

  always @(posedge core_clk) begin
    if (monitor_on)
      sample_result();
    else
      hold_valid = 1'b0;
  end

  task automatic load_expected(input int frame, input string path);
    $readmemh(path, expected, frame * FRAME_PIXELS, frame * FRAME_PIXELS + FRAME_PIXELS - 1);
    if (^expected[frame * FRAME_PIXELS] === 1'bx || ^expected[frame * FRAME_PIXELS + FRAME_PIXELS - 1] === 1'bx)
      fail($sformatf("cannot read %s", path));
  endtask

  task automatic expect_readout(input int frame);
    results_allowed = (frame + 1) * FRAME_PIXELS;
  endtask

  task automatic wait_readout(input int frame, input real timeout_ns);
    real start;
    start = $realtime;
    while (results_seen < (frame + 1) * FRAME_PIXELS) begin
      core_wait(64);
      if ($realtime - start > timeout_ns)
        fail($sformatf("read-out %0d delivered %0d of %0d results", frame + 1,
                       results_seen - frame * FRAME_PIXELS, FRAME_PIXELS));
    end
  endtask

  task automatic check_frame(input int frame);
    int index;
    logic [51:0] entry;
    int line;
    int sent;
    for (int i = 0; i < FRAME_PIXELS; i++) begin
      index = frame * FRAME_PIXELS + i;
      entry = expected[index];
      case (entry[51:48])
        CHECK_EXACT: begin
          if (received[index] !== entry[47:0])
            report_mismatch(index, $sformatf("expected %s, got %s", result_text(entry[47:0]),
                                             result_text(received[index])));
        end
        CHECK_BOUND: begin
          if (received[index][47:32] > entry[47:32])
            report_mismatch(index, $sformatf("count %0d above the %0d events sent",
                                             received[index][47:32], entry[47:32]));
        end
        CHECK_SENT: begin
          line = i / 128;
          sent = sender_pixel_events((line / 32) * 2 + (i % 128) / 64, (line % 32) * 64 + i % 64);
          if (int'(received[index][47:32]) > sent)
            report_mismatch(index, $sformatf("count %0d above the %0d events sent", received[index][47:32], sent));
          else if (received[index][47:32] == 16'd0 && received[index] !== entry[47:0])
            report_mismatch(index, $sformatf("no events, expected %s, got %s", result_text(entry[47:0]),
                                             result_text(received[index])));
        end
        CHECK_SPLIT, CHECK_NONE: begin
        end
        default: fail("bad tag in an expected-result file");
      endcase
    end
    if (mismatches != 0)
      fail($sformatf("%0d results of read-out %0d differ from the model", mismatches, frame + 1));
  endtask

  // a pixel whose events straddle a read-out has counts that add up, and a
  // frame that holds all of its events shows the whole record
  task automatic check_split(input int first, input int second, input logic [47:0] empty_result);
    int index;
    logic [47:0] whole;
    logic [47:0] early;
    logic [47:0] late;
    int split_pixels;
    split_pixels = 0;
    for (int i = 0; i < FRAME_PIXELS; i++) begin
      if (expected[first * FRAME_PIXELS + i][51:48] == CHECK_SPLIT) begin
        index = first * FRAME_PIXELS + i;
        whole = expected[index][47:0];
        early = received[index];
        late = received[second * FRAME_PIXELS + i];
        if (int'(early[47:32]) + int'(late[47:32]) != int'(whole[47:32]))
          report_mismatch(index, $sformatf("counts %0d + %0d, expected %0d in total", early[47:32],
                                           late[47:32], whole[47:32]));
        else if (early[47:32] == 16'd0 && (early !== empty_result || late !== whole))
          report_mismatch(index, $sformatf("whole record in frame 2: expected %s, got %s and %s",
                                           result_text(whole), result_text(early), result_text(late)));
        else if (late[47:32] == 16'd0 && (late !== empty_result || early !== whole))
          report_mismatch(index, $sformatf("whole record in frame 1: expected %s, got %s and %s",
                                           result_text(whole), result_text(early), result_text(late)));
        else if (early[47:32] != 16'd0 && late[47:32] != 16'd0)
          split_pixels = split_pixels + 1;
      end
    end
    $display("%0d pixels split between read-outs %0d and %0d", split_pixels, first + 1, second + 1);
    if (mismatches != 0)
      fail($sformatf("%0d pixels differ across read-outs %0d and %0d", mismatches, first + 1, second + 1));
  endtask

  // resets
  task automatic startup(input bit refused_frame_end);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ev_rst_n0 = 1'b0;
    ev_rst_n1 = 1'b0;
    ev_rst_n2 = 1'b0;
    ev_rst_n3 = 1'b0;
    #120.7;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ev_rst_n0 = 1'b1;
    ev_rst_n1 = 1'b1;
    ev_rst_n2 = 1'b1;
    ev_rst_n3 = 1'b1;
    monitor_on = 1'b1;

    // a frame end that arrives during the memory clear is refused
    if (refused_frame_end) begin
      repeat (6) @(posedge ring_clk);
      ring_write(0, TOP_CONTROL, 16'h0001);
      ring_expect(0, TOP_REFUSED, 16'd1, "frame end during the memory clear");
    end

    wait_credits(20000.0);
  endtask

  task automatic readout(input int frame, output real readout_ns);
    real command_time;
    expect_readout(frame);
    frame_end(command_time);
    wait_readout(frame, 200000.0);
    readout_ns = last_result_time - command_time;
  endtask

  // The port holds back the last 17 or 18 results of a read-out. The result
  // register and the 16 queue entries hold 17, so the read-out has ended. With
  // 18 the last pixel waits in the solver's input register and the read-out
  // lasts until it has been computed.
  logic [15:0] held_refused;

  task automatic hold_readout(input int frame, input int held, input int status_gap);
    real command_time;
    real start;
    logic [15:0] status;
    ready_stop = (frame + 1) * FRAME_PIXELS - held;
    expect_readout(frame);
    if (status_gap == 0) begin
      frame_end(command_time);
    end else begin
      frame_end_with_status(status_gap, command_time, status);
      $display("partition 3 status %04h read %0d ring cycles after the frame end", status, 40 - status_gap);
      if (status[1] !== 1'b1)
        fail($sformatf("partition 3 status %04h during its flush, flush bit clear", status));
    end
    start = $realtime;
    while (results_seen < ready_stop) begin
      core_wait(64);
      if ($realtime - start > 200000.0)
        fail($sformatf("read-out %0d delivered %0d results before the hold", frame + 1,
                       results_seen - frame * FRAME_PIXELS));
    end
    core_wait(300);
    if (results_seen != ready_stop)
      fail($sformatf("%0d results passed a held port", results_seen - ready_stop));
  endtask

  task automatic expect_readout_ended();
    ring_expect(0, TOP_STATUS, 16'h0000, "top status with the last results held back");
    ring_read(0, TOP_REFUSED, held_refused);
  endtask

  // the next frame end is accepted, its sweep waits for the solver, and the
  // port then takes every result, so the old results leave while the new
  // frame's first pixel sits in the solver's input register
  task automatic release_readout(input int frame);
    real command_time;
    int mode;
    expect_readout(frame + 1);
    frame_end(command_time);
    ring_expect(0, TOP_STATUS, 16'h0001, "top status with a read-out behind held results");
    ring_expect(0, TOP_REFUSED, held_refused, "frame end while results are held back");
    mode = ready_mode;
    ready_mode = 0;
    ready_stop = MAX_FRAMES * FRAME_PIXELS;
    core_wait(200);
    ready_mode = mode;
    wait_readout(frame, 200000.0);
    check_frame(frame);
  endtask

  task automatic settle();
    wait_finished(400000.0);
    wait_credits(20000.0);
    core_wait(200);
  endtask

  task automatic expect_idle_status();
    ring_expect(0, TOP_STATUS, 16'h0000, "top status when idle");
    for (int q = 0; q < QUADRANTS; q++)
      ring_expect(q + 1, CH_STATUS, 16'h0000, "partition status after a read-out");
  endtask

  // runs
  real readout_first;
  real readout_second;

  task automatic run_workload();
    load_scripts("workload");
    load_values("workload");
    load_expected(0, {CASES, "workload_f0.hex"});
    load_expected(1, {CASES, "workload_f1.hex"});
    startup(1'b0);
    apply_config("workload");
    go_all();

    // frame end under full traffic, then traffic stops before the second
    wait_marks(1, 100000.0);
    readout(0, readout_first);
    check_frame(0);
    settle();
    check_reject_counts(0);
    readout(1, readout_second);
    check_frame(1);
    check_split(0, 1, values[4][47:0]);
    ring_expect(0, TOP_FRAME_COUNT, 16'd2, "completed read-outs");
    expect_idle_status();
    $display("FIGURE readout_ns %0.1f", readout_first > readout_second ? readout_first : readout_second);
  endtask

  task automatic measure_rate(input int phase, inout real lowest);
    longint events [QUADRANTS];
    longint busy [QUADRANTS];
    longint cycles [QUADRANTS];
    longint start_cycle;
    real rate;
    for (int q = 0; q < QUADRANTS; q++) begin
      events[q] = sender_events(q);
      busy[q] = sender_busy(q);
      cycles[q] = sender_cycles(q);
    end
    start_cycle = core_cycles;
    core_wait(3000);
    for (int q = 0; q < QUADRANTS; q++) begin
      if (sender_busy(q) - busy[q] != sender_cycles(q) - cycles[q])
        fail($sformatf("quadrant %0d sender ran out of words in capacity window %0d", q, phase));
      rate = 1000.0 * real'(sender_events(q) - events[q]) / real'(core_cycles - start_cycle);
      $display("capacity phase %0d quadrant %0d: %0.1f events per 1000 cycles", phase, q, rate);
      if (rate < lowest)
        lowest = rate;
    end
  endtask

  task automatic run_capacity();
    real lowest;
    load_scripts("capacity");
    load_values("capacity");
    load_expected(0, {CASES, "capacity_f0.hex"});
    set_ev_period(1600);
    startup(1'b0);
    lowest = 1.0e9;
    go_all();

    // uniform, striped, one lit column
    for (int phase = 0; phase < 3; phase++) begin
      wait_marks(phase, 100000.0);
      core_wait(1500);
      measure_rate(phase, lowest);
      if (phase == 1)
        for (int q = 0; q < QUADRANTS; q++)
          ring_expect(q + 1, CH_STATUS, 16'h0005, "partition status with a full ingest FIFO");
    end
    settle();
    check_reject_counts(0);
    readout(0, readout_first);
    check_frame(0);
    $display("FIGURE peak_events_per_kcycle %0.1f", lowest);
    if (lowest < 995.0)
      fail($sformatf("accepted %0.1f events per 1000 cycles, below 995", lowest));
  endtask

  task automatic run_lowflux();
    logic [15:0] status;
    load_scripts("lowflux");
    load_values("lowflux");
    load_expected(0, {CASES, "lowflux_f0.hex"});
    startup(1'b0);
    apply_config("lowflux");
    go_all();
    settle();
    check_reject_counts(0);

    // every quadrant holds combining entries and nothing else
    for (int q = 0; q < QUADRANTS; q++) begin
      ring_read(q + 1, CH_STATUS, status);
      if (status !== values[4 + q][15:0])
        fail($sformatf("partition %0d status %04h after traffic, expected %04h", q, status,
                       values[4 + q][15:0]));
    end
    readout(0, readout_first);
    check_frame(0);
    expect_idle_status();
    for (int q = 0; q < QUADRANTS; q++) begin
      ring_write(q + 1, CH_REJECT_COUNT, 16'h1234);
      ring_expect(q + 1, CH_REJECT_COUNT, 16'h0000, "rejected events after a clearing write");
    end
  endtask

  bit ring_done;

  // core reset of minimum length, asserted a given number of core_clk cycles
  // after the request's first nibble is put on ring_in
  task automatic ring_access_reset(input logic [31:0] request, input int delay, output logic [31:0] response);
    fork
      ring_access(request, response);
      begin
        @(posedge ring_clk);
        #1.0;
        repeat (delay) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b0;
        repeat (12) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
    join
  endtask

  // The node's core side is in reset from the fifth core_clk edge after the
  // pin falls. The delays start that reset at every edge from the request's
  // rise, 11 ring cycles after the first nibble and 10 more per node ahead,
  // to the first edge after the response is loaded, on the third ring edge
  // after an acknowledge that takes up to 10 core_clk cycles (11 in the
  // sleeping top). Writes step up through the delays and reads down, each
  // read reading back the write before it, so that a write executed again
  // after its reset is read back before the read's own reset. Every read
  // carries a data field unlike the register's value.
  task automatic reset_sweep(input int node, input logic [7:0] address, input logic [15:0] reset_value);
    int cycle_ps;
    int ring_ps;
    int response_edge;
    int first;
    int last;
    logic [15:0] held;
    logic [31:0] response;
    cycle_ps = core_high_ps + core_low_ps;
    ring_ps = 2 * ring_half_ps;
    response_edge = 14 + 10 * node + ((node == 0 ? 11 : 10) * cycle_ps) / ring_ps;
    first = ((11 + 10 * node) * ring_ps - 1000) / cycle_ps - 4;
    last = (response_edge * ring_ps - 1000) / cycle_ps - 4;
    ring_check_latency = 1'b0;

    for (int step = 0; step <= last - first; step++) begin
      held = 16'h0100 + 16'(first + step);
      ring_access_reset({4'(node), OP_WRITE, address, held}, first + step, response);
      if (response !== {4'h0, OP_WRITE_DONE, address, held})
        fail($sformatf("node %0d write %02h=%04h, core reset %0d cycles after the first nibble answered %08h",
                       node, address, held, first + step, response));
      ring_access_reset({4'(node), OP_READ, address, ~held}, last - step, response);
      if (response[31:16] !== {4'h0, OP_READ_DATA, address} ||
          (response[15:0] !== held && response[15:0] !== reset_value))
        fail($sformatf("node %0d read %02h after %04h, core reset %0d cycles after the first nibble answered %08h",
                       node, address, held, last - step, response));
    end
    ring_expect(node, address, reset_value, "register after a read with a core reset");
    ring_check_latency = 1'b1;
  endtask

  task automatic run_reset_core();
    real release_time;
    load_scripts("reset_core");
    load_values("reset_core");
    load_expected(0, {CASES, "reset_core_f0.hex"});
    startup(1'b0);

    // long core resets, each with a ring write held across it, one node at a time
    for (int node = 0; node <= QUADRANTS; node++) begin
      #3.1;
      core_rst_n = 1'b0;
      #60;
      ring_done = 1'b0;
      ring_check_latency = 1'b0;
      fork
        begin
          if (node == 0)
            ring_write(0, SOLVER_RLD_SCALE, 16'h1357);
          else
            ring_write(node, CH_A_START, 16'h03F0 + 16'(node));
          ring_done = 1'b1;
        end
        begin
          #1200;
          if (ring_done)
            fail("a ring write completed during a core reset");
          core_rst_n = 1'b1;
        end
      join
      ring_check_latency = 1'b1;
      if (node == 0)
        ring_expect(0, SOLVER_RLD_SCALE, 16'h1357, "ring write held across a core reset");
      else
        ring_expect(node, CH_A_START, 16'h03F0 + 16'(node), "ring write held across a core reset");
    end
    ring_expect(0, TOP_STATUS, 16'h0000, "top status after the memory clear");
    wait_credits(20000.0);

    // busy quadrants 0 and 1, quadrants 2 and 3 asleep with combining entries
    go_all();
    wait_stopped(1, 1, 100000.0);
    wait_stopped(2, 1, 100000.0);
    wait_stopped(3, 1, 100000.0);
    while (sender_credits(1) != 8)
      core_wait(1);
    core_wait(150);

    // a core reset of minimum length in mid-traffic
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    release_time = $realtime;
    sender_skip(0);
    sender_go(1);
    sender_go(2);
    sender_go(3);

    // a frame end on the first ring cycle meets the memory clear and is refused
    ring_write(0, TOP_CONTROL, 16'h0001);
    if (ring_request_time - release_time > 120.0)
      fail("frame end after the core reset was not sent at once");
    ring_expect(0, TOP_REFUSED, 16'd1, "frame end during the memory clear");
    ring_expect(3, CH_A_START, 16'h0400, "gate A start after a core reset");
    ring_expect(0, SOLVER_RLD_SCALE, values[5][15:0], "solver scale after a core reset");

    settle();
    check_reject_counts(0);
    readout(0, readout_first);
    ring_expect(0, TOP_REFUSED, 16'd1, "refused frame ends");
    ring_expect(0, TOP_FRAME_COUNT, 16'd1, "completed read-outs");
    expect_idle_status();
    check_frame(0);

    // core resets of minimum length during an access, at the top and in a partition
    reset_sweep(0, SOLVER_WINDOW, 16'h0800);
    reset_sweep(1, CH_A_END, 16'h0800);
  endtask

  // ev resets stepped over one link cycle, one quadrant at a time
  task automatic ev_reset_pulse(input int q, input real delay_ns, input bit mid_traffic);
    longint words;
    int period_ps;
    if (mid_traffic) begin
      words = sender_words(q);
      while (sender_words(q) < words + 100)
        core_wait(4);
    end
    period_ps = 2 * ev_half_ps[q];
    ev_clock_edge(q);
    #(delay_ns);
    set_ev_reset(q, 1'b0);
    if (mid_traffic)
      sender_skip(q);
    #(16 * period_ps / 1000.0);
    set_ev_reset(q, 1'b1);
    sender_go(q);
  endtask

  task automatic run_reset_ev();
    load_scripts("reset_ev");
    load_values("reset_ev");
    load_expected(0, {CASES, "reset_ev_f0.hex"});
    startup(1'b0);
    go_all();

    for (int k = 0; k < 8; k++)
      ev_reset_pulse(0, 0.25 * k, 1'b1);
    for (int k = 0; k < 4; k++)
      ev_reset_pulse(1, 0.125 + 0.5 * k, 1'b1);
    for (int k = 0; k < 4; k++)
      ev_reset_pulse(2, 0.375 + 0.5 * k, 1'b1);
    for (int k = 0; k < 3; k++)
      ev_reset_pulse(3, 0.0625 + 0.625 * k, 1'b1);

    // quadrant 3 runs a short segment, falls asleep and is reset asleep
    wait_stopped(3, 4, 100000.0);
    core_wait(300);
    ev_reset_pulse(3, 0.3, 1'b0);

    settle();
    readout(0, readout_first);
    check_frame(0);
    expect_idle_status();
  endtask

  task automatic run_reset_ring();
    logic [15:0] old_value;
    logic [15:0] value;
    logic [15:0] written;
    int node;
    logic [7:0] address;
    real delays [6];
    delays[0] = 15.0;
    delays[1] = 55.0;
    delays[2] = 95.0;
    delays[3] = 125.0;
    delays[4] = 230.0;
    delays[5] = 410.0;
    load_scripts("reset_ring");
    load_values("reset_ring");
    load_expected(0, {CASES, "reset_ring_f0.hex"});
    startup(1'b0);
    apply_config("reset_ring");
    go_all();

    for (int i = 0; i < 6; i++) begin
      node = 1 + i % 4;
      address = 8'(63 - i);
      written = 16'h0A50 + 16'(i);
      ring_read(node, address, old_value);

      // ring reset of minimum length at several points of one write
      ring_abort = 1'b0;
      fork
        ring_send({4'(node), OP_WRITE, address, written});
        begin
          #(delays[i]);
          ring_rst_n = 1'b0;
          ring_abort = 1'b1;
        end
      join
      #80.0;
      ring_rst_n = 1'b1;
      ring_abort = 1'b0;
      ring_expected_count = ring_rx_count;
      repeat (200) @(posedge ring_clk);
      if (ring_rx_count != ring_expected_count)
        fail($sformatf("packet %08h left the ring after a ring reset", ring_rx_packet));

      ring_read(node, address, value);
      if (value !== old_value && value !== written)
        fail($sformatf("write cut by a ring reset left %04h, neither %04h nor %04h", value, old_value, written));
    end

    // configuration survives a ring reset
    for (int i = 0; i < 8; i++)
      if (values[8 + i] != 32'd0)
        ring_expect(int'(values[8 + i][31:28]), values[8 + i][23:16], values[8 + i][15:0],
                    "configuration after ring resets");
    settle();
    check_reject_counts(0);
    readout(0, readout_first);
    check_frame(0);
    expect_idle_status();
  endtask

  task automatic run_reset_all();
    load_scripts("reset_all");
    load_values("reset_all");
    load_expected(0, {CASES, "reset_all_f0.hex"});
    startup(1'b1);
    apply_config("reset_all");
    go_all();
    core_wait(2000);

    // every reset at once, from a start drawn by the case generator
    ring_abort = 1'b0;
    fork
      ring_send({4'h4, OP_READ, CH_A_START, 16'h0000});
      begin
        #(real'(values[16]) / 1000.0);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ev_rst_n0 = 1'b0;
        ev_rst_n1 = 1'b0;
        ev_rst_n2 = 1'b0;
        ev_rst_n3 = 1'b0;
        ring_abort = 1'b1;
        for (int q = 0; q < QUADRANTS; q++)
          sender_skip(q);
      end
    join
    #100;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ev_rst_n0 = 1'b1;
    ev_rst_n1 = 1'b1;
    ev_rst_n2 = 1'b1;
    ev_rst_n3 = 1'b1;
    ring_abort = 1'b0;
    go_all();
    repeat (6) @(posedge ring_clk);
    ring_expected_count = ring_rx_count;
    ring_expect(0, TOP_STATUS, 16'h0002, "top status during the memory clear");

    ring_expect(0, TOP_REFUSED, 16'd0, "refused frame ends after a full reset");
    ring_expect(1, CH_A_START, 16'h0400, "gate A start after a full reset");
    for (int i = 0; i < 8; i++)
      if (values[8 + i] != 32'd0)
        ring_expect(int'(values[8 + i][31:28]), values[8 + i][23:16], 16'h0000,
                    "offset after a full reset");
    settle();
    check_reject_counts(0);
    readout(0, readout_first);
    check_frame(0);
    ring_expect(0, TOP_FRAME_COUNT, 16'd1, "completed read-outs");
    expect_idle_status();
  endtask

  task automatic run_collisions();
    load_scripts("collisions");
    load_values("collisions");
    load_expected(0, {CASES, "collisions_f0.hex"});
    load_expected(1, {CASES, "collisions_f1.hex"});
    startup(1'b0);
    apply_config("collisions");
    go_all();

    // hammered pixels keep their events coming through the flush, and the
    // second frame end meets the first read-out's last results held back
    wait_marks(1, 200000.0);
    hold_readout(0, 17, STATUS_GAP);
    expect_readout_ended();
    settle();
    check_reject_counts(0);
    release_readout(0);
    wait_readout(1, 200000.0);
    check_frame(1);
    check_split(0, 1, values[4][47:0]);
    expect_idle_status();
  endtask

  task automatic run_saturation();
    load_scripts("saturation");
    load_values("saturation");
    load_expected(0, {CASES, "saturation_f0.hex"});
    startup(1'b0);
    apply_config("saturation");
    go_all();
    settle();
    check_reject_counts(0);
    readout(0, readout_first);
    check_frame(0);
    expect_idle_status();
  endtask

  // One result is let through, and the last pixel leaves the solver's input
  // register at a slot 0, 2 to 9 cycles after the transfer. It writes its CoM
  // lifetime at t = 119, and STATUS bit 0 reads 0 from t = 123, at most 132
  // cycles after the transfer. The write's first nibble goes out at the next
  // ring edge and executes 132 to 135 cycles after the transfer, so at the
  // latest slot phase it is the first access that STATUS allows.
  task automatic release_with_write(input logic [31:0] packet);
    @(posedge ring_clk);
    fork
      ring_write(0, packet[23:16], packet[15:0]);
      begin
        @(posedge core_clk);
        #0.2;
        ready_stop = ready_stop + 1;
      end
    join
  endtask

  task automatic run_stalls();
    logic [15:0] status;
    logic [15:0] refused;
    real command_time;
    load_scripts("stalls");
    load_values("stalls");
    load_expected(0, {CASES, "stalls_f0.hex"});
    load_expected(1, {CASES, "stalls_f1.hex"});
    startup(1'b0);
    apply_config("stalls");
    go_all();
    for (int q = 0; q < QUADRANTS; q++)
      wait_stopped(q, 1, 100000.0);
    wait_credits(20000.0);
    core_wait(200);
    ready_mode = 1;
    ready_percent = int'(values[4]);
    hold_readout(0, 18, 0);

    // the next frame's events, all behind the last read-and-clear
    go_all();
    settle();

    // The solver registers are rewritten from the first cycle that STATUS
    // allows, WINDOW first, and the frame read out must keep the old values.
    // While the last pixel waits in the input register a frame end is refused.
    // STATUS itself is judged after the frame, so that a read-out that ends
    // too early shows first in the results it changes.
    ready_mode = 0;
    ring_read(0, TOP_STATUS, status);
    if (status[0]) begin
      ring_read(0, TOP_REFUSED, refused);
      frame_end(command_time);
      ring_expect(0, TOP_REFUSED, refused + 16'd1, "frame end with the last pixel in the solver");
      release_with_write(values[8][31:0]);
    end else
      ring_write(0, values[8][23:16], values[8][15:0]);
    for (int i = 9; i < 13; i++)
      ring_write(0, values[i][23:16], values[i][15:0]);

    // 17 results held back from here
    ready_stop = FRAME_PIXELS - 17;
    expect_readout_ended();
    ready_mode = 1;
    release_readout(0);
    if (status !== 16'h0001)
      fail($sformatf("top status %04h with the last pixel in the solver's input register", status));

    wait_readout(1, 200000.0);
    check_frame(1);
    ready_mode = 0;
    ring_expect(0, TOP_FRAME_COUNT, 16'd2, "completed read-outs");
    expect_idle_status();
  endtask

  task automatic run_ring();
    logic [31:0] response;
    logic [31:0] request;
    logic [15:0] value;
    int node;
    real command_time;
    load_scripts("ring");
    load_values("ring");
    load_expected(0, {CASES, "ring_f0.hex"});
    startup(1'b0);

    // top registers
    ring_expect(0, TOP_ID, ID_VALUE, "identifier");
    ring_write(0, TOP_ID, 16'hFFFF);
    ring_expect(0, TOP_ID, ID_VALUE, "identifier after a write");
    ring_expect(0, TOP_CONTROL, 16'h0000, "control");
    ring_expect(0, TOP_STATUS, 16'h0000, "top status");
    ring_expect(0, TOP_REFUSED, 16'h0000, "refused frame ends");
    ring_expect(0, TOP_FRAME_COUNT, 16'h0000, "completed read-outs");
    ring_write(0, TOP_FRAME_COUNT, 16'h5555);
    ring_expect(0, TOP_FRAME_COUNT, 16'h0000, "completed read-outs after a write");
    for (int i = 0; i < 5; i++) begin
      ring_write(0, values[32 + i][7:0], 16'hFFFF);
      ring_expect(0, values[32 + i][7:0], 16'h0000, "unmapped top register");
    end

    // solver registers read at reset, written and read back
    for (int i = 0; i < 16; i++) begin
      if (values[48 + i][31] == 1'b1) begin
        ring_expect(0, 8'h10 + 8'(i), values[48 + i][15:0], "solver register reset value");
        ring_write(0, 8'h10 + 8'(i), values[64 + i][15:0]);
        ring_expect(0, 8'h10 + 8'(i), values[80 + i][15:0], "solver register after a write");
        ring_write(0, 8'h10 + 8'(i), values[48 + i][15:0]);
      end else begin
        ring_expect(0, 8'h10 + 8'(i), 16'h0000, "unused solver address");
      end
    end

    // partition registers of sleeping regions
    for (int q = 0; q < QUADRANTS; q++) begin
      node = q + 1;
      if (q == 0 || q == 3) begin
        ring_expect(node, CH_A_START, 16'h0400, "gate A start reset value");
        ring_expect(node, CH_A_END, 16'h0800, "gate A end reset value");
        ring_expect(node, CH_B_START, 16'h0800, "gate B start reset value");
        ring_expect(node, CH_B_END, 16'h0C00, "gate B end reset value");
        ring_expect(node, CH_BG_START, 16'h0000, "background start reset value");
        ring_expect(node, CH_BG_END, 16'h0400, "background end reset value");
      end
      ring_expect(node, CH_REJECT_COUNT, 16'h0000, "rejected events reset value");
      ring_expect(node, CH_STATUS, 16'h0000, "partition status");
      ring_expect(node, 8'(q * 17), 16'h0000, "offset reset value");
      ring_write(node, 8'(q * 17), 16'hFFFF);
      ring_expect(node, 8'(q * 17), 16'h0FFF, "offset bits above the field");
      ring_write(node, 8'(q * 17), 16'h0000);
      ring_write(node, CH_STATUS, 16'hFFFF);
      ring_expect(node, CH_STATUS, 16'h0000, "partition status after a write");
      for (int i = 0; i < 3; i++) begin
        ring_write(node, values[40 + i][7:0], 16'hFFFF);
        ring_expect(node, values[40 + i][7:0], 16'h0000, "unmapped partition register");
      end
    end
    for (int i = 0; i < 6; i++) begin
      ring_write(1 + i % 4, 8'h40 + 8'(i), 16'hF000 | 16'(12'h555 << (i % 2)));
      ring_expect(1 + i % 4, 8'h40 + 8'(i), 16'(12'h555 << (i % 2)), "window register read back");
      ring_write(1 + i % 4, 8'h40 + 8'(i), values[24 + i][15:0]);
    end

    // a packet cut short is dropped
    ring_send_nibbles({4'h0, OP_READ, TOP_ID, 16'h0000}, 5);
    repeat (150) @(posedge ring_clk);
    if (ring_rx_count != ring_expected_count)
      fail($sformatf("a five-nibble packet was answered with %08h", ring_rx_packet));
    ring_expect(0, TOP_ID, ID_VALUE, "identifier after a short packet");

    // a packet that reaches the top node while it forwards another is dropped whole
    ring_send({4'h3, OP_READ, CH_A_START, 16'h0000});
    repeat (4) @(posedge ring_clk);
    ring_send({4'h0, OP_WRITE, TOP_REFUSED, 16'h0000});
    ring_expected_count = ring_expected_count + 1;
    repeat (300) @(posedge ring_clk);
    if (ring_rx_count != ring_expected_count)
      fail($sformatf("%0d packets left the ring for one request and one dropped packet",
                     ring_rx_count - ring_expected_count + 1));
    if (ring_rx_packet !== {4'h0, OP_READ_DATA, CH_A_START, 16'h0400})
      fail($sformatf("request overtaken by a second packet answered %08h", ring_rx_packet));

    // packets that no node executes
    for (int i = 0; i < 8; i++) begin
      request = values[96 + i];
      ring_access(request, response);
      if (response !== values[112 + i])
        fail($sformatf("packet %08h left the ring as %08h, expected %08h", request, response, values[112 + i]));
    end

    // the configuration of the events below, with every offset read back
    apply_config("ring");
    for (int q = 0; q < QUADRANTS; q++)
      for (int column = 0; column < 64; column++)
        ring_expect(q + 1, 8'(column), values[256 + 64 * q + column][15:0], "offset read back");
    go_all();
    settle();
    check_reject_counts(0);
    for (int q = 0; q < QUADRANTS; q++)
      ring_expect(q + 1, CH_STATUS, values[4 + q][15:0], "partition status after traffic");

    // a second and a third frame end during the read-out are refused
    expect_readout(0);
    frame_end(command_time);
    core_wait(2000);
    ring_expect(0, TOP_STATUS, 16'h0001, "top status during a read-out");
    ring_write(0, TOP_CONTROL, 16'h0001);
    ring_expect(0, TOP_REFUSED, 16'd1, "refused frame ends");
    ring_write(0, TOP_CONTROL, 16'h0001);
    ring_expect(0, TOP_REFUSED, 16'd2, "refused frame ends");
    ring_write(0, TOP_REFUSED, 16'h0000);
    ring_expect(0, TOP_REFUSED, 16'd0, "refused frame ends after a clearing write");
    ring_expect(0, TOP_FRAME_COUNT, 16'h0000, "completed read-outs during the first");
    wait_readout(0, 200000.0);
    check_frame(0);
    core_wait(100);
    ring_expect(0, TOP_FRAME_COUNT, 16'd1, "completed read-outs");
    expect_idle_status();
  endtask

  // expected latency of a ring read
  // The node raises its request 11 ring cycles after the first nibble, 10
  // more for each node ahead of it, and its core side sees the request
  // on the second core edge after that. Acknowledge follows 7 cycles later in
  // an awake region, 8 in a sleeping partition and 9 in the sleeping top. The
  // response leaves after 55 ring cycles plus one for each ring edge up to the
  // first that finds acknowledge high. Where a core edge and a ring edge meet,
  // the order of the two is up to the simulator and either answer is taken.
  function automatic int access_latency(input int node, input bit asleep, input bit late);
    longint core_ps;
    longint ring_ps;
    longint request_ps;
    longint sampled_ps;
    longint acknowledge_ps;
    int wake_cycles;
    core_ps = longint'(core_high_ps + core_low_ps);
    ring_ps = longint'(2 * ring_half_ps);
    request_ps = longint'(ring_first_time * 1000.0 + 0.5) + longint'(11 + 10 * node) * ring_ps;
    sampled_ps = request_ps + ((longint'(core_low_ps) - request_ps) % core_ps + core_ps) % core_ps;
    if (late && sampled_ps == request_ps)
      sampled_ps = sampled_ps + core_ps;
    wake_cycles = !asleep ? 0 : (node == 0 ? 2 : 1);
    acknowledge_ps = sampled_ps + longint'(8 + wake_cycles) * core_ps - request_ps;
    if (!late)
      acknowledge_ps = acknowledge_ps - 1;
    return 56 + int'(acknowledge_ps / ring_ps);
  endfunction

  int top_woken_later;
  int partition_woken_later;

  task automatic wake_probe(input int node, input bit asleep, input logic [15:0] status, input int count);
    logic [15:0] value;
    int earliest;
    int latest;
    for (int i = 0; i < count; i++) begin
      repeat ((3 * i) % 8) @(posedge ring_clk);
      ring_read(node, node == 0 ? TOP_STATUS : CH_STATUS, value);
      if (value !== status)
        fail($sformatf("node %0d status %04h, expected %04h", node, value, status));
      earliest = access_latency(node, asleep, 1'b0);
      latest = access_latency(node, asleep, 1'b1);
      if (ring_latency < earliest || ring_latency > latest)
        fail($sformatf("node %0d %s answered in %0d cycles of a %0d ps ring clock, expected %0d", node,
                       asleep ? "asleep" : "awake", ring_latency, 2 * ring_half_ps, latest));
      if (asleep && earliest > access_latency(node, 1'b0, 1'b1)) begin
        if (node == 0)
          top_woken_later = top_woken_later + 1;
        else
          partition_woken_later = partition_woken_later + 1;
      end
    end
  endtask

  task automatic set_ring_period(input int period_ps);
    ring_half_ps = period_ps / 2;
    repeat (4) @(posedge ring_clk);
  endtask

  // each partition asleep, then held awake by its link reset, and the top
  // asleep; at 10 ns a ring edge falls inside the top's two wake cycles at
  // some phases, and at 9 ns inside a partition's one
  task automatic wake_sweep();
    for (int q = 0; q < QUADRANTS; q++) begin
      wake_probe(q + 1, 1'b1, values[4 + q][15:0], 8);
      set_ev_reset(q, 1'b0);
      repeat (20) ev_clock_edge(q);
      wake_probe(q + 1, 1'b0, values[4 + q][15:0], 8);
      set_ev_reset(q, 1'b1);
      wait_credits(20000.0);
    end
    wake_probe(0, 1'b1, 16'h0000, 8);
  endtask

  task automatic run_wake();
    real command_time;
    load_scripts("lowflux");
    load_values("lowflux");
    load_expected(0, {CASES, "lowflux_f0.hex"});
    startup(1'b0);
    apply_config("lowflux");
    go_all();
    settle();
    check_reject_counts(0);
    top_woken_later = 0;
    partition_woken_later = 0;
    wake_sweep();
    set_ring_period(9000);
    wake_sweep();

    // the top stays awake through a read-out
    expect_readout(0);
    frame_end(command_time);
    wake_probe(0, 1'b0, 16'h0001, 8);
    set_ring_period(10000);
    wake_probe(0, 1'b0, 16'h0001, 8);
    $display("requests answered a ring cycle later for waking the region: %0d to the top, %0d to partitions",
             top_woken_later, partition_woken_later);
    if (top_woken_later == 0 || partition_woken_later == 0)
      fail("no request met a sleeping region at a phase where its wake costs a ring cycle");
    wait_readout(0, 200000.0);
    check_frame(0);
    expect_idle_status();
  endtask

  // final checks of every run
  task automatic finish_run();
    core_wait(500);
    for (int q = 0; q < QUADRANTS; q++)
      if (sender_credits(q) != 8)
        fail($sformatf("quadrant %0d sender holds %0d credits at the end", q, sender_credits(q)));
    if (results_seen != results_allowed)
      fail($sformatf("%0d results seen, %0d expected", results_seen, results_allowed));
    repeat (20) @(posedge ring_clk);
    if (ring_rx_count != ring_expected_count)
      fail("unexpected ring packet at the end");
  endtask

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ev_rst_n0 = 1'b0;
    ev_rst_n1 = 1'b0;
    ev_rst_n2 = 1'b0;
    ev_rst_n3 = 1'b0;
    for (int i = 0; i < MAX_FRAMES * FRAME_PIXELS; i++) begin
      expected[i] = {CHECK_NONE, 48'd0};
      received[i] = 48'd0;
    end
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    $display("run %s", test_name);
    if (test_name == "workload")
      run_workload();
    else if (test_name == "capacity")
      run_capacity();
    else if (test_name == "lowflux")
      run_lowflux();
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_ev")
      run_reset_ev();
    else if (test_name == "reset_ring")
      run_reset_ring();
    else if (test_name == "reset_all")
      run_reset_all();
    else if (test_name == "collisions")
      run_collisions();
    else if (test_name == "saturation")
      run_saturation();
    else if (test_name == "stalls")
      run_stalls();
    else if (test_name == "ring")
      run_ring();
    else if (test_name == "wake")
      run_wake();
    else
      fail({"unknown test ", test_name});
    finish_run();
    $display("FIGURE cycles %0d", core_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
