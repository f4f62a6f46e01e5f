`timescale 1ns/1ps

module x_check_tb;

  localparam int SETTLE_CYCLES = 20;

  logic core_clk;
  logic ring_clk;
  logic [3:0] ev_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [3:0] ev_rst_n;
  logic scan_clk;
  logic scan_en;
  logic scan_mode;
  logic [23:0] scan_in;
  logic [23:0] scan_out;
  logic [3:0][63:0] ev_data;
  logic [3:0] ev_valid;
  logic [3:0] ev_credit;
  logic res_valid;
  logic res_ready;
  logic [47:0] res_data;
  logic res_frame;
  logic res_line;
  logic [3:0] ring_in_data;
  logic ring_in_valid;
  logic [3:0] ring_out_data;
  logic ring_out_valid;

  int core_cycles;
  int ring_cycles;
  int checked;
  string x_pin;
  bit released;

  llanidloes_rld dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ev_clk0(ev_clk[0]),
    .ev_rst_n0(ev_rst_n[0]),
    .ev_data0(ev_data[0]),
    .ev_valid0(ev_valid[0]),
    .ev_credit0(ev_credit[0]),
    .ev_clk1(ev_clk[1]),
    .ev_rst_n1(ev_rst_n[1]),
    .ev_data1(ev_data[1]),
    .ev_valid1(ev_valid[1]),
    .ev_credit1(ev_credit[1]),
    .ev_clk2(ev_clk[2]),
    .ev_rst_n2(ev_rst_n[2]),
    .ev_data2(ev_data[2]),
    .ev_valid2(ev_valid[2]),
    .ev_credit2(ev_credit[2]),
    .ev_clk3(ev_clk[3]),
    .ev_rst_n3(ev_rst_n[3]),
    .ev_data3(ev_data[3]),
    .ev_valid3(ev_valid[3]),
    .ev_credit3(ev_credit[3]),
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

  // clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.470;
      core_clk = 1'b1;
      #0.471;
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  for (genvar q = 0; q < 4; q++) begin : g_link
    int credits;
    int link_cycles;
    logic [31:0] pattern;

    initial begin
      ev_clk[q] = 1'b0;
      #(0.13 + 0.47 * q);
      forever #(1.0 + 0.003 * q) ev_clk[q] = ~ev_clk[q];
    end

    // a sender that spends its credits on pseudo-random events
    initial begin
      credits = 0;
      pattern = 32'hACE1_0000 + q;
      ev_valid[q] = 1'b0;
      ev_data[q] = 64'd0;
    end

    always @(posedge ev_clk[q]) begin
      if (ev_rst_n[q] !== 1'b1) begin
        credits = 0;
        #0.2;
        ev_valid[q] = 1'b0;
      end else begin
        if (ev_credit[q] === 1'b1)
          credits = credits + 1;
        pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
        #0.2;
        if (credits > 0 && pattern[3:0] != 4'd0) begin
          credits = credits - 1;
          ev_valid[q] = 1'b1;
          ev_data[q] = {7'd0, 1'b0, 1'b1, pattern[27:16], pattern[10:0],
                        7'd0, pattern[31:30] == 2'b00, 1'b1, pattern[15:4], pattern[26:16]};
        end else begin
          ev_valid[q] = 1'b0;
        end
      end
    end

    // credit pulses are sampled on the link clock
    initial link_cycles = 0;

    always @(posedge ev_clk[q]) begin
      if (!released)
        link_cycles = 0;
      else if (link_cycles < SETTLE_CYCLES)
        link_cycles = link_cycles + 1;
      else if (ev_credit[q] !== 1'b0 && ev_credit[q] !== 1'b1)
        fail($sformatf("ev_credit%0d is %b", q, ev_credit[q]));
    end
  end

  task automatic fail(input string reason);
    $display("X CHECK FAIL %s at %0.3f ns", reason, $realtime);
    $finish;
  endtask

  initial begin
    core_cycles = 0;
    ring_cycles = 0;
    checked = 0;
    x_pin = "";
    released = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!released)
      core_cycles = 0;
    else if (core_cycles < SETTLE_CYCLES)
      core_cycles = core_cycles + 1;
    else begin
      checked = checked + 1;
      if (^{res_valid, res_frame, res_line} === 1'bx)
        fail($sformatf("res_valid, res_frame, res_line are %b%b%b", res_valid, res_frame, res_line));
      if (^scan_out === 1'bx)
        fail($sformatf("scan_out is %b with scan off", scan_out));
    end
  end

  always @(posedge ring_clk) begin
    if (!released)
      ring_cycles = 0;
    else if (ring_cycles < SETTLE_CYCLES)
      ring_cycles = ring_cycles + 1;
    else if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
      fail($sformatf("ring_out_valid is %b", ring_out_valid));
  end

  // ring requests, one at a time
  task automatic ring_request(input logic [31:0] packet);
    int waited;
    for (int i = 7; i >= 0; i--) begin
      @(posedge ring_clk);
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = packet[i*4 +: 4];
    end
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = 4'd0;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 2000) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    repeat (10) @(posedge ring_clk);
  endtask

  initial begin
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 24'd0;
    res_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 4'd0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ev_rst_n = 4'b0000;

    // a reset pin left unknown from power-up must show up at the outputs
    if ($value$plusargs("x_on=%s", x_pin)) begin
      if (x_pin == "core_rst_n")
        core_rst_n = 1'bx;
      else if (x_pin == "ring_rst_n")
        ring_rst_n = 1'bx;
      else if (x_pin == "ev_rst_n0")
        ev_rst_n[0] = 1'bx;
      else
        fail({"no input named ", x_pin});
    end

    #120.7;
    if (x_pin != "core_rst_n")
      core_rst_n = 1'b1;
    if (x_pin != "ring_rst_n")
      ring_rst_n = 1'b1;
    ev_rst_n[3:1] = 3'b111;
    if (x_pin != "ev_rst_n0")
      ev_rst_n[0] = 1'b1;
    released = 1'b1;

    #2000;
    ring_request(32'h1240_0000);
    ring_request(32'h2141_0900);
    ring_request(32'h0101_0001);
    #6000;
    res_ready = 1'b0;
    #300;
    res_ready = 1'b1;
    #1500;
    if (checked < 5000)
      fail($sformatf("only %0d core cycles checked", checked));
    $display("X CHECK PASS after %0d core cycles", checked);
    $finish;
  end

endmodule
