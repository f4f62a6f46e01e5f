module rld_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [15:0]      reg_wdata,
  output logic [15:0]      reg_rdata,
  output logic [3:0]       flush,
  input  logic [3:0]       flushed,
  input  logic [7:0]       token_applied,
  input  logic [7:0]       bank_init_done,
  output logic [7:0]       clear_valid,
  output logic [9:0]       clear_addr,
  output logic [2:0]       clear_tag,
  input  logic [7:0]       read_valid,
  input  logic [7:0][63:0] read_record,
  input  logic [7:0][2:0]  read_tag,
  output logic             pixel_valid,
  output logic [63:0]      pixel_record,
  output logic             pixel_first,
  output logic             pixel_line_end,
  input  logic             pixel_ready,
  input  logic             solver_computing,
  output logic             busy
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_REFUSED = 8'h03;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h04;
  localparam logic [15:0] IDENTITY = 16'h52D1;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_FLUSH = 2'd1;
  localparam logic [1:0] STATE_SWEEP = 2'd2;
  localparam logic [1:0] STATE_FINISH = 2'd3;

  // with requests eight cycles apart and returns within 16 cycles, at most
  localparam int ENTRIES = 8;
  localparam logic [2:0] ISSUE_GAP = 3'd7;

  // inputs from the banks and partitions
  logic [3:0]  flushed_q;
  logic [7:0]  token_applied_q;
  logic [7:0]  init_done_q;
  logic        return_valid;
  logic [2:0]  return_tag;
  logic [2:0]  return_entry;
  logic [63:0] return_record;
  logic [63:0] merged_record;
  logic [2:0]  merged_tag;

  // at most one bank returns in a cycle, with requests eight cycles apart and
  // a bank latency of 4 to 6 cycles, so the returns are merged ahead of the
  // entry register
  always_comb begin
    merged_record = '0;
    merged_tag = '0;
    for (int b = 0; b < 8; b++) begin
      merged_record = merged_record | (read_record[b] & {64{read_valid[b]}});
      merged_tag = merged_tag | (read_tag[b] & {3{read_valid[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed_q <= '0;
      token_applied_q <= '0;
      init_done_q <= '0;
      return_valid <= 1'b0;
    end else begin
      flushed_q <= flushed;
      token_applied_q <= token_applied;
      init_done_q <= bank_init_done;
      return_valid <= |read_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= merged_tag;
    return_record <= merged_record;
  end

  // frame-end command
  logic       frame_command;
  logic       memory_clearing;
  logic       command_refused;
  logic       command_accepted;
  logic [1:0] state;
  logic       last_handoff;

  assign frame_command = reg_valid & reg_write & (reg_addr == ADDRESS_CONTROL) & reg_wdata[0];
  assign memory_clearing = !(&init_done_q);
  assign command_refused = frame_command & (busy | memory_clearing);
  assign command_accepted = frame_command & !busy & !memory_clearing;

  // flush handshake and tokens
  logic [7:0] token_seen;
  logic       handshake_idle;

  assign handshake_idle = (flush == 4'd0) & (flushed_q == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= '0;
      token_seen <= '0;
    end else if (command_accepted) begin
      flush <= 4'hF;
      token_seen <= '0;
    end else begin
      flush <= flush & ~flushed_q;
      token_seen <= token_seen | token_applied_q;
    end
  end

  // read-out state
  logic [1:0] state_next;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (command_accepted)
          state_next = STATE_FLUSH;
      end
      STATE_FLUSH: begin
        if (&token_seen)
          state_next = STATE_SWEEP;
      end
      STATE_SWEEP: begin
        if (last_handoff)
          state_next = STATE_FINISH;
      end
      // the read-out ends when the flush handshakes are at rest and the
      // solver holds no pixel of it, so that a register write that the
      // read-out's end allows reaches no pixel of the frame
      default: begin
        if (handshake_idle && !solver_computing)
          state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != STATE_IDLE;
    end
  end

  // sweep in raster order
  logic [12:0] issue_pixel;
  logic        issue_done;
  logic [2:0]  issue_gap;
  logic        issue_now;
  logic [2:0]  issue_entry;
  logic [ENTRIES-1:0] entry_pending;
  logic [ENTRIES-1:0] entry_full;
  logic [ENTRIES-1:0] entry_issue;
  logic [6:0]  issue_column;
  logic [5:0]  issue_line;
  logic [10:0] issue_quadrant_pixel;
  logic [2:0]  issue_bank;
  logic        sweep_start;

  assign sweep_start = (state == STATE_FLUSH) & (&token_seen);
  assign issue_column = issue_pixel[6:0];
  assign issue_line = issue_pixel[12:7];
  assign issue_quadrant_pixel = {issue_line[4:0], issue_column[5:0]};
  assign issue_bank = {issue_line[5], issue_column[6], rld_pkg::pixel_bank(issue_quadrant_pixel)};

  assign issue_entry = issue_pixel[2:0];
  assign issue_now = (state == STATE_SWEEP) & !issue_done & (issue_gap == 3'd0) & !entry_pending[issue_entry] & !entry_full[issue_entry];
  assign entry_issue = {{(ENTRIES-1){1'b0}}, issue_now} << issue_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pixel <= '0;
      issue_done <= 1'b0;
      issue_gap <= '0;
    end else if (sweep_start) begin
      issue_pixel <= '0;
      issue_done <= 1'b0;
      issue_gap <= '0;
    end else if (issue_now) begin
      issue_pixel <= issue_pixel + 13'd1;
      issue_done <= &issue_pixel;
      issue_gap <= ISSUE_GAP;
    end else if (issue_gap != 3'd0) begin
      issue_gap <= issue_gap - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_valid <= '0;
    else
      clear_valid <= {7'd0, issue_now} << issue_bank;
  end

  always_ff @(posedge clk) begin
    clear_addr <= rld_pkg::record_address(issue_quadrant_pixel);
    clear_tag <= issue_pixel[2:0];
  end

  // reorder buffer, entry selected by the low tag bits
  logic [ENTRIES-1:0][63:0] entry_record;
  logic [ENTRIES-1:0]       entry_return;

  assign return_entry = return_tag;
  logic [ENTRIES-1:0]       entry_unload;
  logic [12:0]              output_pixel;
  logic [2:0]               output_entry;
  logic                     output_load;
  logic                     pixel_last;

  assign entry_return = {{(ENTRIES-1){1'b0}}, return_valid} << return_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_pending <= '0;
      entry_full <= '0;
    end else begin
      entry_pending <= (entry_pending | entry_issue) & ~entry_return;
      entry_full <= (entry_full | entry_return) & ~entry_unload;
    end
  end

  // entry data without reset, read only while full
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_return[e])
        entry_record[e] <= return_record;
    end
  end

  // hand-off to the solver
  assign output_entry = output_pixel[2:0];
  assign output_load = entry_full[output_entry] & (!pixel_valid | pixel_ready);
  assign entry_unload = {{(ENTRIES-1){1'b0}}, output_load} << output_entry;
  assign last_handoff = pixel_valid & pixel_ready & pixel_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_pixel <= '0;
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
      pixel_line_end <= 1'b0;
      pixel_last <= 1'b0;
    end else if (sweep_start) begin
      output_pixel <= '0;
    end else if (output_load) begin
      output_pixel <= output_pixel + 13'd1;
      pixel_valid <= 1'b1;
      pixel_first <= output_pixel == 13'd0;
      pixel_line_end <= &output_pixel[6:0];
      pixel_last <= &output_pixel;
    end else if (pixel_ready) begin
      pixel_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load)
      pixel_record <= entry_record[output_entry];
  end

  // registers
  logic [15:0] refused_count;
  logic [15:0] frame_count;
  logic [15:0] status;

  assign status = {14'd0, memory_clearing, busy};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_count <= '0;
      frame_count <= '0;
    end else begin
      if (reg_valid & reg_write & (reg_addr == ADDRESS_REFUSED))
        refused_count <= '0;
      else if (command_refused & (refused_count != 16'hFFFF))
        refused_count <= refused_count + 16'd1;
      if (last_handoff)
        frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_valid & !reg_write) begin
      case (reg_addr)
        ADDRESS_ID: reg_rdata <= IDENTITY;
        ADDRESS_STATUS: reg_rdata <= status;
        ADDRESS_REFUSED: reg_rdata <= refused_count;
        ADDRESS_FRAME_COUNT: reg_rdata <= frame_count;
        default: reg_rdata <= '0;
      endcase
    end else begin
      reg_rdata <= '0;
    end
  end

  // protocol checks, armed once the sequencer has seen its reset: at most one
  // bank returns in a cycle, and only to an entry that awaits a return
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert ((read_valid & (read_valid - 8'd1)) == 8'd0);
      assert (!return_valid || entry_pending[return_entry]);
    end
  end

endmodule
