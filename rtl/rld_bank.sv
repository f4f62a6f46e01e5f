module rld_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        evict_valid,
  input  logic [9:0]  evict_addr,
  input  logic [63:0] evict_data,
  output logic        evict_credit,
  input  logic        clear_valid,
  input  logic [9:0]  clear_addr,
  input  logic [2:0]  clear_tag,
  output logic        read_valid,
  output logic [63:0] read_record,
  output logic [2:0]  read_tag,
  output logic        token_applied,
  output logic        busy,
  output logic        init_done
);

  // the entry register is the eighth buffer entry, so seven slots cover the
  // eight credits and the entry holds its record while every slot is taken
  localparam int SLOTS = 7;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int MACROS = 2;
  localparam logic [3:0] CREDITS = 4'd8;

  function automatic int pair_index(input int first, input int second);
    return first * (2 * SLOTS - first - 1) / 2 + second - first - 1;
  endfunction

  logic [SLOTS-1:0] issue_select;
  logic [SLOTS-1:0] fetch_slot;

  // entry register
  logic        entry_valid;
  logic [9:0]  entry_address;
  logic [63:0] entry_record;
  logic        entry_token;
  logic        entry_allocate;
  logic        entry_take_token;
  logic [SLOTS-1:0] slot_valid;
  logic        token_pending;

  assign entry_token = entry_record == '0;
  assign entry_take_token = entry_valid & entry_token & !token_pending;
  assign entry_allocate = entry_valid & !entry_token & !(&slot_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= evict_valid | (entry_valid & !entry_allocate & !entry_take_token);
  end

  always_ff @(posedge clk) begin
    if (evict_valid) begin
      entry_address <= evict_addr;
      entry_record <= evict_data;
    end
  end

  // slot allocation, lowest free slot first
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_first_free;
  logic [SLOTS-1:0] slot_allocate;

  assign slot_free = ~slot_valid;
  assign slot_first_free = slot_free & (~slot_free + SLOTS'(1));
  assign slot_allocate = slot_first_free & {SLOTS{entry_allocate}};

  // slot state
  logic [SLOTS-1:0]       slot_issued;
  logic [SLOTS-1:0][9:0]  slot_address;
  logic [SLOTS-1:0][63:0] slot_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_issued <= '0;
    end else begin
      slot_valid <= (slot_valid & ~fetch_slot) | slot_allocate;
      slot_issued <= (slot_issued & ~fetch_slot) | issue_select;
    end
  end

  // slot storage without reset, read only under a valid bit
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (slot_allocate[i]) begin
        slot_address[i] <= entry_address;
        slot_record[i] <= entry_record;
      end
    end
  end

  // slot fields by bit, for the one-hot reads
  logic [9:0][SLOTS-1:0]  address_bits;
  logic [63:0][SLOTS-1:0] record_bits;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_bits
    for (genvar k = 0; k < 10; k++) begin : g_address
      assign address_bits[k][i] = slot_address[i][k];
    end
    for (genvar k = 0; k < 64; k++) begin : g_record
      assign record_bits[k][i] = slot_record[i][k];
    end
  end

  // slot age, set while the lower slot of the pair is older
  // an age bit is written whenever either slot of its pair is allocated, so it
  // is defined whenever both slots are valid and needs no reset
  logic [PAIRS-1:0]            slot_order;
  logic [SLOTS-1:0][SLOTS-1:0] slot_before;

  for (genvar i = 0; i < SLOTS; i++) begin : g_order_row
    for (genvar j = i + 1; j < SLOTS; j++) begin : g_order_column
      always_ff @(posedge clk) begin
        if (slot_allocate[j])
          slot_order[pair_index(i, j)] <= 1'b1;
        else if (slot_allocate[i])
          slot_order[pair_index(i, j)] <= 1'b0;
      end

      assign slot_before[j][i] = slot_order[pair_index(i, j)];
      assign slot_before[i][j] = !slot_order[pair_index(i, j)];
    end
    assign slot_before[i][i] = 1'b0;
  end

  // read-and-clear request
  logic        request_pending;
  logic [9:0]  request_address;
  logic [2:0]  request_tag;
  logic [MACROS-1:0] issue_clear;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_pending <= 1'b0;
    else
      request_pending <= clear_valid | (request_pending & !(|issue_clear));
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      request_address <= clear_addr;
      request_tag <= clear_tag;
    end
  end

  // issue, the clear request first on its macro and at most one record a
  // cycle, the oldest waiting record whose macro port is free
  logic [MACROS-1:0]      port_free;
  logic [MACROS-1:0]      request_here;
  logic [MACROS-1:0]      record_free;
  logic [SLOTS-1:0]       slot_ready;
  logic [SLOTS-1:0]       slot_oldest;
  logic                   oldest_macro;
  logic [8:0]             oldest_address;
  logic [MACROS-1:0]      issue_record;
  logic [MACROS-1:0]      issue_valid;
  logic [MACROS-1:0][8:0] issue_address;

  for (genvar m = 0; m < MACROS; m++) begin : g_port
    assign request_here[m] = request_pending & (request_address[9] == 1'(m));
    assign issue_clear[m] = request_here[m] & port_free[m];
    assign record_free[m] = port_free[m] & !request_here[m];
  end

  assign slot_ready = slot_valid & ~slot_issued & ((address_bits[9] & {SLOTS{record_free[1]}}) | (~address_bits[9] & {SLOTS{record_free[0]}}));

  for (genvar i = 0; i < SLOTS; i++) begin : g_oldest
    assign slot_oldest[i] = slot_ready[i] & !(|(slot_ready & slot_before[i]));
  end

  for (genvar k = 0; k < 9; k++) begin : g_address
    assign oldest_address[k] = |(address_bits[k] & slot_oldest);
  end

  assign oldest_macro = |(address_bits[9] & slot_oldest);
  assign issue_select = slot_oldest;
  assign issue_record[0] = (|slot_ready) & !oldest_macro;
  assign issue_record[1] = (|slot_ready) & oldest_macro;

  for (genvar m = 0; m < MACROS; m++) begin : g_issue
    assign issue_valid[m] = issue_clear[m] | issue_record[m];
    assign issue_address[m] = request_here[m] ? request_address[8:0] : oldest_address;
  end

  // slot of the record in the fetch stage
  // the slot is released at the end of the fetch stage, on the same edge that
  // loads its record into the delta register of the pipeline
  logic [63:0] fetch_delta;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_slot <= '0;
    else
      fetch_slot <= issue_select;
  end

  for (genvar k = 0; k < 64; k++) begin : g_delta
    assign fetch_delta[k] = |(record_bits[k] & fetch_slot);
  end

  // macro pipelines
  logic [MACROS-1:0]        pipeline_return;
  logic [MACROS-1:0][63:0]  pipeline_record;
  logic [MACROS-1:0][2:0]   pipeline_tag;
  logic [MACROS-1:0]        pipeline_busy;
  logic [MACROS-1:0]        pipeline_init_done;
  logic [MACROS-1:0]        sram_enable;
  logic [MACROS-1:0]        sram_write;
  logic [MACROS-1:0][7:0]   sram_address;
  logic [MACROS-1:0][127:0] sram_write_data;
  logic [MACROS-1:0][127:0] sram_read_data;

  rld_bank_pipeline u_pipeline0 (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid[0]),
    .issue_clear(issue_clear[0]),
    .issue_word(issue_address[0][8:1]),
    .issue_half(issue_address[0][0]),
    .issue_tag(request_tag),
    .fetch_delta(fetch_delta),
    .port_free(port_free[0]),
    .return_valid(pipeline_return[0]),
    .return_record(pipeline_record[0]),
    .return_tag(pipeline_tag[0]),
    .busy(pipeline_busy[0]),
    .init_done(pipeline_init_done[0]),
    .sram_enable(sram_enable[0]),
    .sram_write(sram_write[0]),
    .sram_address(sram_address[0]),
    .sram_write_data(sram_write_data[0]),
    .sram_read_data(sram_read_data[0])
  );

  rld_bank_pipeline u_pipeline1 (
    .clk(clk),
    .rst_n(rst_n),
    .issue_valid(issue_valid[1]),
    .issue_clear(issue_clear[1]),
    .issue_word(issue_address[1][8:1]),
    .issue_half(issue_address[1][0]),
    .issue_tag(request_tag),
    .fetch_delta(fetch_delta),
    .port_free(port_free[1]),
    .return_valid(pipeline_return[1]),
    .return_record(pipeline_record[1]),
    .return_tag(pipeline_tag[1]),
    .busy(pipeline_busy[1]),
    .init_done(pipeline_init_done[1]),
    .sram_enable(sram_enable[1]),
    .sram_write(sram_write[1]),
    .sram_address(sram_address[1]),
    .sram_write_data(sram_write_data[1]),
    .sram_read_data(sram_read_data[1])
  );

  rld_sram_256x128 u_sram0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_data[0]),
    .read_data(sram_read_data[0])
  );

  rld_sram_256x128 u_sram1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_data[1]),
    .read_data(sram_read_data[1])
  );

  // frame-end token
  // a token waits until every record waiting in a slot when it arrived has
  // issued, and a second token stays in the entry register meanwhile
  logic [SLOTS-1:0] token_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_pending <= 1'b0;
      token_ahead <= '0;
      token_applied <= 1'b0;
    end else begin
      token_pending <= entry_take_token | (token_pending & (|token_ahead));
      token_applied <= token_pending & !(|token_ahead);
      if (entry_take_token)
        token_ahead <= slot_valid & ~slot_issued & ~issue_select;
      else
        token_ahead <= token_ahead & ~issue_select;
    end
  end

  // credits, eight owed from reset
  logic [3:0] credit_owed;
  logic [3:0] credit_total;
  logic       credit_send;

  assign credit_total = credit_owed + {3'd0, |fetch_slot} + {3'd0, entry_take_token};
  assign credit_send = init_done & (credit_total != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= CREDITS;
      evict_credit <= 1'b0;
      init_done <= 1'b0;
    end else begin
      credit_owed <= credit_total - {3'd0, credit_send};
      evict_credit <= credit_send;
      init_done <= &pipeline_init_done;
    end
  end

  // returns to the sequencer
  // at most one clear is in flight and each pipeline drives zero outside its
  // return, so the two are ORed
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= |pipeline_return;
  end

  always_ff @(posedge clk) begin
    read_record <= pipeline_record[0] | pipeline_record[1];
    read_tag <= pipeline_tag[0] | pipeline_tag[1];
  end

  // busy, from the previous cycle
  // the output pulses are kept in busy so that no gate timing can freeze one
  // of them high, which the partition would count as extra credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b1;
    else
      busy <= entry_valid | (|slot_valid) | (|pipeline_busy) | request_pending | (credit_owed != 4'd0) | token_pending | evict_credit | token_applied | read_valid;
  end

  // protocol checks, armed once the bank has seen its reset: a record never
  // arrives while the input entry is still full, and the eviction credits
  // owed never pass the queue's eight
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else if (checks_armed) begin
      assert (!evict_valid || !entry_valid || entry_allocate || entry_take_token);
      assert (credit_owed <= CREDITS);
    end
  end

endmodule
