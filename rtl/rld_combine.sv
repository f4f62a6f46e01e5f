module rld_combine
  import rld_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        stall,
  input  logic                        event_valid,
  input  logic [PIXEL_BITS-1:0]       event_pixel,
  input  logic                        event_gate_a,
  input  logic                        event_gate_b,
  input  logic                        event_background,
  input  logic [TDC_BITS-1:0]         event_moment,
  output logic                        front_hold,
  input  logic                        flush_request,
  output logic                        flushed,
  output logic                        push0,
  output logic                        push1,
  output logic [RECORD_ADDR_BITS-1:0] push_address,
  output logic [RECORD_BITS-1:0]      push_data,
  output logic                        any_valid,
  output logic                        flushing,
  output logic                        busy
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_WALK,
    FLUSH_TOKEN,
    FLUSH_WAIT,
    FLUSH_DONE
  } flush_state_t;

  // entries
  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0][PIXEL_BITS-1:0] entry_tag_q;
  logic [ENTRIES-1:0][RECORD_BITS-1:0] entry_record_q;
  logic [ENTRIES-1:0] victim_q;

  // stage registers
  logic hold_event_q;
  logic hold_flush_q;
  logic hold_token_q;
  logic hold_miss_q;
  logic [ENTRIES-1:0] hold_select_q;
  logic [PIXEL_BITS-1:0] hold_pixel_q;
  logic [2:0] hold_count_q;
  logic [TDC_BITS-1:0] hold_moment_q;

  logic read_event_q;
  logic read_flush_q;
  logic read_token_q;
  logic read_miss_q;
  logic read_old_valid_q;
  logic read_bypass_q;
  logic [ENTRIES-1:0] read_select_q;
  logic [RECORD_ADDR_BITS-1:0] read_address_q;
  logic read_bank_q;
  logic [RECORD_BITS-1:0] read_record_q;
  logic [2:0] read_count_q;
  logic [TDC_BITS-1:0] read_moment_q;

  logic write_q;
  logic [ENTRIES-1:0] write_select_q;
  logic [RECORD_BITS-1:0] write_value_q;

  // flush walk
  flush_state_t flush_state_q;
  logic [INDEX_BITS-1:0] walk_index_q;
  logic [INDEX_BITS-1:0] walk_index_next;
  logic walk_valid_q;
  logic insert_flush;
  logic insert_token;

  assign insert_flush = flush_state_q == FLUSH_WALK && walk_valid_q;
  assign insert_token = flush_state_q == FLUSH_TOKEN;
  assign front_hold = (insert_flush || insert_token) && event_valid;

  // lookup against the tags as they stand after this cycle's allocation or flush
  logic allocate_now;
  logic same_as_allocation;
  logic [ENTRIES-1:0] hit;
  logic lookup_miss;

  assign allocate_now = hold_event_q && hold_miss_q;
  assign same_as_allocation = event_pixel == hold_pixel_q;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_lookup
    logic allocated;
    logic tag_match;

    assign allocated = allocate_now && victim_q[i];
    assign tag_match = entry_valid_q[i] && !(hold_flush_q && hold_select_q[i]) && entry_tag_q[i] == event_pixel;
    assign hit[i] = allocated ? same_as_allocation : tag_match;
  end

  assign lookup_miss = !(|hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_event_q <= 1'b0;
      hold_flush_q <= 1'b0;
      hold_token_q <= 1'b0;
      hold_miss_q <= 1'b0;
      hold_select_q <= '0;
      hold_pixel_q <= '0;
      hold_count_q <= '0;
      hold_moment_q <= '0;
    end else if (!stall) begin
      hold_event_q <= event_valid && !insert_flush && !insert_token;
      hold_flush_q <= insert_flush;
      hold_token_q <= insert_token;
      if (insert_flush || insert_token) begin
        hold_miss_q <= 1'b0;
        hold_select_q <= insert_flush ? ENTRIES'(1) << walk_index_q : '0;
      end else begin
        hold_miss_q <= lookup_miss;
        hold_select_q <= hit;
        hold_pixel_q <= event_pixel;
        hold_count_q <= {event_background, event_gate_b, event_gate_a};
        hold_moment_q <= event_moment;
      end
    end
  end

  // read the hit entry, the victim or the entry being flushed
  logic [ENTRIES-1:0] select;
  logic [RECORD_BITS-1:0] selected_record;
  logic [PIXEL_BITS-1:0] selected_tag;
  logic write_in_flight;
  logic update_in_flight;

  assign select = hold_select_q | (allocate_now ? victim_q : '0);

  always_comb begin
    selected_record = '0;
    selected_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      selected_record |= select[i] ? entry_record_q[i] : '0;
      selected_tag |= select[i] ? entry_tag_q[i] : '0;
    end
  end

  assign write_in_flight = write_q && |(select & write_select_q);
  assign update_in_flight = read_event_q && |(select & read_select_q);

  // a record written in this same cycle is not in the array yet, so it is taken
  // from the write stage, here or one stage later for the update in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_event_q <= 1'b0;
      read_flush_q <= 1'b0;
      read_token_q <= 1'b0;
      read_miss_q <= 1'b0;
      read_old_valid_q <= 1'b0;
      read_bypass_q <= 1'b0;
      read_select_q <= '0;
      read_address_q <= '0;
      read_bank_q <= 1'b0;
      read_record_q <= '0;
      read_count_q <= '0;
      read_moment_q <= '0;
    end else if (!stall) begin
      read_event_q <= hold_event_q;
      read_flush_q <= hold_flush_q;
      read_token_q <= hold_token_q;
      read_miss_q <= hold_miss_q;
      read_old_valid_q <= |(select & entry_valid_q);
      read_bypass_q <= update_in_flight;
      read_select_q <= select;
      read_address_q <= record_address(selected_tag);
      read_bank_q <= pixel_bank(selected_tag);
      read_record_q <= write_in_flight ? write_value_q : selected_record;
      read_count_q <= hold_count_q;
      read_moment_q <= hold_moment_q;
    end
  end

  // allocation and flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      victim_q <= ENTRIES'(1);
    end else if (!stall) begin
      if (allocate_now) begin
        entry_valid_q <= entry_valid_q | victim_q;
        victim_q <= {victim_q[ENTRIES-2:0], victim_q[ENTRIES-1]};
      end else if (hold_flush_q) begin
        entry_valid_q <= entry_valid_q & ~hold_select_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++)
      if (!stall && allocate_now && victim_q[i])
        entry_tag_q[i] <= hold_pixel_q;
  end

  // add, or restart the entry when a field would overflow
  logic [RECORD_BITS-1:0] current;
  logic [RECORD_BITS-1:0] base;
  logic [GATE_A_BITS-1:0] base_gate_a;
  logic [GATE_B_BITS-1:0] base_gate_b;
  logic [BACKGROUND_BITS-1:0] base_background;
  logic [MOMENT_BITS-1:0] base_moment;
  logic [GATE_A_BITS-1:0] sum_gate_a;
  logic [GATE_B_BITS-1:0] sum_gate_b;
  logic [BACKGROUND_BITS-1:0] sum_background;
  logic [MOMENT_BITS-1:0] sum_moment;
  logic moment_carry;
  logic overflow;
  logic [RECORD_BITS-1:0] sum_record;
  logic [RECORD_BITS-1:0] single_record;
  logic evict;

  assign current = read_bypass_q ? write_value_q : read_record_q;
  assign base = read_miss_q ? '0 : current;
  assign base_gate_a = base[GATE_A_LSB +: GATE_A_BITS];
  assign base_gate_b = base[GATE_B_LSB +: GATE_B_BITS];
  assign base_background = base[BACKGROUND_LSB +: BACKGROUND_BITS];
  assign base_moment = base[MOMENT_LSB +: MOMENT_BITS];

  assign sum_gate_a = base_gate_a + GATE_A_BITS'(read_count_q[0]);
  assign sum_gate_b = base_gate_b + GATE_B_BITS'(read_count_q[1]);
  assign sum_background = base_background + BACKGROUND_BITS'(read_count_q[2]);
  assign {moment_carry, sum_moment} = {1'b0, base_moment} + (MOMENT_BITS + 1)'(read_moment_q);

  assign overflow = (&base_gate_a && read_count_q[0])
                 || (&base_gate_b && read_count_q[1])
                 || (&base_background && read_count_q[2])
                 || moment_carry;

  assign sum_record = {sum_moment, sum_background, sum_gate_b, sum_gate_a};
  assign single_record = {MOMENT_BITS'(read_moment_q), BACKGROUND_BITS'(read_count_q[2]),
                          GATE_B_BITS'(read_count_q[1]), GATE_A_BITS'(read_count_q[0])};
  assign evict = read_flush_q || (read_event_q && ((read_miss_q && read_old_valid_q) || overflow));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_select_q <= '0;
      write_value_q <= '0;
      push0 <= 1'b0;
      push1 <= 1'b0;
      push_address <= '0;
      push_data <= '0;
    end else begin
      write_q <= !stall && read_event_q;
      push0 <= !stall && (read_token_q || (evict && !read_bank_q));
      push1 <= !stall && (read_token_q || (evict && read_bank_q));
      if (!stall && read_event_q) begin
        write_select_q <= read_select_q;
        write_value_q <= overflow ? single_record : sum_record;
      end
      if (!stall) begin
        push_address <= read_token_q ? '0 : read_address_q;
        push_data <= read_token_q ? '0 : current;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++)
      if (write_q && write_select_q[i])
        entry_record_q[i] <= write_value_q;
  end

  // flush: walk every entry, then a token behind the last record
  always_comb begin
    if (flush_state_q != FLUSH_WALK || (!stall && walk_index_q == LAST_INDEX))
      walk_index_next = '0;
    else if (!stall)
      walk_index_next = walk_index_q + INDEX_BITS'(1);
    else
      walk_index_next = walk_index_q;
  end

  // the valid bit of the next entry is looked up a cycle ahead to keep the
  // hold path short, which can only miss an entry allocated in that cycle and
  // so not valid when the flush began
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state_q <= FLUSH_IDLE;
      walk_index_q <= '0;
      walk_valid_q <= 1'b0;
      flushed <= 1'b0;
    end else begin
      walk_index_q <= walk_index_next;
      walk_valid_q <= entry_valid_q[walk_index_next];

      case (flush_state_q)
        FLUSH_IDLE: begin
          if (flush_request && !flushed)
            flush_state_q <= FLUSH_WALK;
        end

        FLUSH_WALK: begin
          if (!stall && walk_index_q == LAST_INDEX)
            flush_state_q <= FLUSH_TOKEN;
        end

        FLUSH_TOKEN: begin
          if (!stall)
            flush_state_q <= FLUSH_WAIT;
        end

        FLUSH_WAIT: begin
          if (push0 && push1) begin
            flushed <= 1'b1;
            flush_state_q <= FLUSH_DONE;
          end
        end

        FLUSH_DONE: begin
          if (!flush_request) begin
            flushed <= 1'b0;
            flush_state_q <= FLUSH_IDLE;
          end
        end

        default: begin
          flush_state_q <= FLUSH_IDLE;
        end
      endcase
    end
  end

  assign any_valid = |entry_valid_q;
  assign flushing = flush_state_q == FLUSH_WALK || flush_state_q == FLUSH_TOKEN || flush_state_q == FLUSH_WAIT;
  assign busy = hold_event_q || hold_flush_q || hold_token_q || read_event_q || read_flush_q || read_token_q
             || write_q || push0 || push1 || flush_state_q != FLUSH_IDLE;

endmodule
