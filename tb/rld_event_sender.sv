`timescale 1ns/1ps

module rld_event_sender #(
  parameter int QUADRANT = 0,
  parameter int DEPTH = 65536
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        credit,
  output logic        valid,
  output logic [63:0] data
);

  // script entries are {tag, payload}
  localparam logic [3:0] TAG_WORD = 4'h0;
  localparam logic [3:0] TAG_IDLE = 4'h1;
  localparam logic [3:0] TAG_STOP = 4'h2;
  localparam logic [3:0] TAG_MARK = 4'h3;
  localparam logic [3:0] TAG_JUMP = 4'h4;
  localparam logic [3:0] TAG_END = 4'hF;

  logic [67:0] script [0:DEPTH-1];
  logic [67:0] entry;
  logic drive_valid;
  logic [63:0] drive_data;

  int position;
  int credits;
  int idle_left;
  int marks;
  int stops;
  int refill;
  int ev_cycles;
  longint words_sent;
  longint events_sent;
  longint busy_cycles;
  bit running;
  bit finished;
  bit go_request;
  bit skip_request;
  bit done_step;
  int guard;

  // present events sent to each pixel since the script was loaded
  int pixel_events [0:2047];

  initial begin
    valid = 1'b0;
    data = 64'd0;
    drive_valid = 1'b0;
    drive_data = 64'd0;
    position = 0;
    credits = 0;
    idle_left = 0;
    marks = 0;
    stops = 0;
    refill = 8;
    ev_cycles = 0;
    words_sent = 0;
    events_sent = 0;
    busy_cycles = 0;
    running = 1'b0;
    finished = 1'b0;
    go_request = 1'b0;
    skip_request = 1'b0;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL quadrant %0d sender: %s (at %0.3f ns)", QUADRANT, reason, $realtime);
    $finish;
  endtask

  task automatic load(input string path);
    $readmemh(path, script);
    position = 0;
    marks = 0;
    stops = 0;
    running = 1'b0;
    finished = 1'b0;
    for (int i = 0; i < 2048; i++)
      pixel_events[i] = 0;
    if (^script[0] === 1'bx)
      fail($sformatf("cannot read %s", path));
  endtask

  task automatic go();
    go_request = 1'b1;
  endtask

  task automatic skip();
    skip_request = 1'b1;
  endtask

  // move past the end of the current segment
  task automatic skip_segment();
    guard = 0;
    while (script[position][67:64] != TAG_STOP && script[position][67:64] != TAG_END) begin
      position = position + 1;
      guard = guard + 1;
      if (guard > DEPTH)
        fail("segment without an end");
    end
    if (script[position][67:64] == TAG_STOP) begin
      position = position + 1;
      stops = stops + 1;
    end
    idle_left = 0;
  endtask

  function automatic int present_count(input logic [63:0] word);
    return int'(word[23]) + int'(word[55]);
  endfunction

  // one ev_clk cycle of the script
  task automatic step();
    done_step = 1'b0;
    guard = 0;
    while (running && !done_step) begin
      entry = script[position];
      guard = guard + 1;
      if (guard > 64)
        fail("script loops without sending");
      if (^entry === 1'bx)
        fail($sformatf("script entry %0d unreadable", position));
      case (entry[67:64])
        TAG_WORD: begin
          if (credits > 0) begin
            drive_valid = 1'b1;
            drive_data = entry[63:0];
            credits = credits - 1;
            words_sent = words_sent + 1;
            events_sent = events_sent + present_count(entry[63:0]);
            if (entry[23])
              pixel_events[entry[10:0]] = pixel_events[entry[10:0]] + 1;
            if (entry[55])
              pixel_events[entry[42:32]] = pixel_events[entry[42:32]] + 1;
            position = position + 1;
          end
          busy_cycles = busy_cycles + 1;
          done_step = 1'b1;
        end
        TAG_IDLE: begin
          idle_left = int'(entry[31:0]) - 1;
          position = position + 1;
          done_step = 1'b1;
        end
        TAG_MARK: begin
          marks = marks + 1;
          position = position + 1;
        end
        TAG_JUMP: begin
          position = int'(entry[31:0]);
        end
        TAG_STOP: begin
          running = 1'b0;
          stops = stops + 1;
          position = position + 1;
        end
        TAG_END: begin
          running = 1'b0;
          finished = 1'b1;
        end
        default: fail($sformatf("bad script tag at entry %0d", position));
      endcase
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      drive_valid = 1'b0;
      credits = 0;
      refill = 0;
      idle_left = 0;
    end else begin
      drive_valid = 1'b0;
      ev_cycles = ev_cycles + 1;

      // credit count, with the refill after a link reset on consecutive cycles
      if (credit) begin
        credits = credits + 1;
        if (refill < 8)
          refill = refill + 1;
      end else if (refill > 0 && refill < 8) begin
        fail($sformatf("credit %0d of the refill after a link reset is late", refill + 1));
      end
      if (credits > 8)
        fail($sformatf("holds %0d credits for an 8-word FIFO", credits));

      if (skip_request) begin
        skip_request = 1'b0;
        skip_segment();
      end
      if (go_request) begin
        go_request = 1'b0;
        if (!finished)
          running = 1'b1;
      end

      if (running && idle_left > 0)
        idle_left = idle_left - 1;
      else if (running)
        step();
    end

    // inputs change 0.2 ns after the edge, because a clock that reaches the
    // design through a mux can otherwise see them on the edge that launched them
    if (valid !== drive_valid || (drive_valid && data !== drive_data)) begin
      valid <= #0.2 drive_valid;
      data <= #0.2 drive_data;
    end
  end


endmodule
