module rld_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  input  logic        in_valid,
  input  logic [63:0] in_record,
  input  logic        in_first,
  input  logic        in_line_end,
  output logic        in_ready,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic        out_first,
  output logic        out_line_end,
  input  logic        out_ready,
  output logic        computing,
  output logic        busy
);

  // a pixel leaves the input register at slot 0 and its com lifetime is
  // written 119 cycles later, so fifteen pixels can be in flight while the
  // oldest result still waits for the stream
  localparam int STAGES = 15;
  localparam int DEPTH = 16;

  localparam logic [7:0] ADDR_RLD_SCALE = 8'h10;
  localparam logic [7:0] ADDR_BG_GATE_SCALE = 8'h11;
  localparam logic [7:0] ADDR_BG_WINDOW_SCALE = 8'h12;
  localparam logic [7:0] ADDR_WINDOW = 8'h13;
  localparam logic [7:0] ADDR_IRF_CENTROID = 8'h14;

  // configuration registers
  logic [15:0] rld_scale;
  logic [15:0] gate_scale;
  logic [15:0] window_scale;
  logic [11:0] window;
  logic [15:0] irf_centroid;
  logic reg_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rld_scale <= 16'h5C56;
      gate_scale <= 16'h1000;
      window_scale <= 16'h2000;
      window <= 12'h800;
      irf_centroid <= 16'h0000;
    end else if (reg_valid && reg_write) begin
      case (reg_addr)
        ADDR_RLD_SCALE: rld_scale <= reg_wdata;
        ADDR_BG_GATE_SCALE: gate_scale <= reg_wdata;
        ADDR_BG_WINDOW_SCALE: window_scale <= reg_wdata;
        ADDR_WINDOW: window <= reg_wdata[11:0];
        ADDR_IRF_CENTROID: irf_centroid <= reg_wdata;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_pending <= 1'b0;
    end else begin
      reg_pending <= reg_valid;
      reg_rdata <= '0;
      if (reg_valid && !reg_write) begin
        case (reg_addr)
          ADDR_RLD_SCALE: reg_rdata <= rld_scale;
          ADDR_BG_GATE_SCALE: reg_rdata <= gate_scale;
          ADDR_BG_WINDOW_SCALE: reg_rdata <= window_scale;
          ADDR_WINDOW: reg_rdata <= {4'h0, window};
          ADDR_IRF_CENTROID: reg_rdata <= irf_centroid;
          default: ;
        endcase
      end
    end
  end

  // slot rings
  // Each ring carries the slot as a one-hot code and serves one operand mux
  // or a few register groups, so that no select flop drives much more than
  // 20 loads. Rings are used instead of copies of one decoder because
  // synthesis merges flops with the same input.
  localparam int RINGS = 24;
  localparam int RING_MUL_A = 0;
  localparam int RING_MUL_B = 4;
  localparam int RING_RCP_LOW = 8;
  localparam int RING_RCP_HIGH = 9;
  localparam int RING_EXP = 10;
  localparam int RING_X_BASE = 11;
  localparam int RING_FLAGS = 12;
  localparam int RING_QUEUE = 13;
  localparam int RING_ENTRY = 14;

  logic [RINGS-1:0][7:0] slot_ring;
  logic [9:0][7:0] load;
  logic [STAGES-1:0] pixel_valid;

  logic [RINGS-1:0][7:0] slot_ring_next;

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_slot_ring
    assign slot_ring_next[ring] = {slot_ring[ring][6:0], slot_ring[ring][7]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_ring <= {RINGS{8'h01}};
    else
      slot_ring <= slot_ring_next;
  end

  // register enables, ring j also loads entry j of the r21 chain
  assign load = slot_ring[RING_ENTRY+9:RING_ENTRY];

  // enables by slot as plain vectors, which Icarus can index in a loop
  logic [9:0] load_slot0;
  logic [9:0] load_slot1;
  logic [9:0] load_slot2;
  logic [9:0] load_slot5;
  logic [9:0] load_slot7;

  for (genvar entry = 0; entry < 10; entry++) begin : g_load_slot
    assign load_slot0[entry] = load[entry][0];
    assign load_slot1[entry] = load[entry][1];
    assign load_slot2[entry] = load[entry][2];
    assign load_slot5[entry] = load[entry][5];
    assign load_slot7[entry] = load[entry][7];
  end

  // input register, released only with room in the result queue
  logic input_full;
  logic [63:0] input_record;
  logic input_first;
  logic input_line_end;
  logic [4:0] pending;
  logic start;

  assign in_ready = !input_full;
  assign start = slot_ring[RING_QUEUE][0] && input_full && pending != 5'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_full <= 1'b0;
    else if (in_valid && !input_full)
      input_full <= 1'b1;
    else if (start)
      input_full <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (in_valid && !input_full) begin
      input_record <= in_record;
      input_first <= in_first;
      input_line_end <= in_line_end;
    end
  end

  // shared units
  logic [3:0][19:0] mul_a;
  logic [3:0][15:0] mul_b;
  logic [3:0][35:0] mul_product;
  logic [31:0] rcp_value;
  logic [15:0] rcp_mantissa;
  logic [4:0] rcp_zeros;
  logic [25:0] log_value;
  logic [20:0] log_result;
  logic [19:0] exp_x;
  logic [19:0] exp_q;

  for (genvar unit = 0; unit < 4; unit++) begin : g_multiplier
    rld_multiplier u_multiplier (
      .clk(clk),
      .a(mul_a[unit]),
      .b(mul_b[unit]),
      .product(mul_product[unit])
    );
  end

  rld_reciprocal u_reciprocal (
    .clk(clk),
    .value(rcp_value),
    .mantissa(rcp_mantissa),
    .zeros(rcp_zeros)
  );

  rld_log2 u_log2 (
    .clk(clk),
    .value(log_value),
    .result(log_result)
  );

  rld_exp u_exp (
    .clk(clk),
    .x(exp_x),
    .q(exp_q)
  );

  // pixel registers
  logic [13:0] gate_a;
  logic [13:0] gate_b;
  logic [9:0] background_count;
  logic [25:0] moment;
  logic [2:0] rld_bad;
  logic [STAGES-1:0] com_bad;

  // setup values
  logic [19:0] photons;
  logic [25:0] a_corrected;
  logic [26:0] b_corrected;
  logic [33:0] moment_remainder;
  logic [33:0] numerator;
  logic [30:0] denominator;
  logic [20:0] log_a;
  logic [20:0] log_difference;
  logic [19:0] numerator_top;
  logic [15:0] denominator_reciprocal;
  logic [9:0][19:0] ratio;
  logic [4:0] rld_zeros;
  logic [13:0] correction;
  logic [16:0] rld_half;

  // newton values
  // The x values wait in chains that move at their own write slot. Values
  // with a fixed age move through delay lines that shift in every cycle.
  logic [3:0][2:0][19:0] x_chain;
  logic [19:0] x_final;
  logic [3:0][19:0] x_complement;
  logic [2:0][19:0] q_delay;
  logic [3:0][12:0] q_top;
  logic [20:0] k_value;
  logic [19:0] k_magnitude;
  logic [4:0] k_positive;
  logic [2:0][4:0] k_zeros;
  logic [20:0] slope;
  logic [15:0] t16;
  logic [20:0] step;
  logic [19:0] x_base;
  logic [21:0] x_sum;
  logic [15:0] tau_mantissa;
  logic [4:0] tau_zeros;
  logic [16:0] tau_half;

  // t = 0: count and saturation
  logic saturated;
  logic [15:0] record_count;

  assign saturated = &input_record;
  assign record_count = saturated ? 16'hFFFF :
                        16'(input_record[13:0]) + 16'(input_record[27:14]) + 16'(input_record[37:28]);

  always_ff @(posedge clk) begin
    if (load[0][0]) begin
      gate_a <= input_record[13:0];
      background_count <= input_record[37:28];
    end
    if (load[1][0])
      gate_b <= input_record[27:14];
    if (load[2][0])
      moment <= input_record[63:38];
  end

  // t = 4: photons, t = 5: corrected gates
  logic [19:0] photons_next;
  logic [26:0] a_corrected_next;
  logic [26:0] b_corrected_next;

  assign photons_next = {1'b0, 15'(gate_a) + 15'(gate_b), 4'h0} - 20'(mul_product[1][25:8]);
  assign a_corrected_next = {1'b0, gate_a, 12'h000} - 27'(mul_product[2][25:0]);
  assign b_corrected_next = {1'b0, gate_b, 12'h000} - 27'(mul_product[2][25:0]);

  always_ff @(posedge clk) begin
    if (load[0][4])
      photons <= photons_next;
    if (load[0][5])
      a_corrected <= a_corrected_next[25:0];
    if (load[1][5])
      b_corrected <= b_corrected_next;
  end

  // t = 7: moment less background, t = 8: less the centroid term, t = 13:
  // its top bits against the denominator
  logic [33:0] moment_remainder_next;
  logic [30:0] centroid_moment;
  logic [33:0] numerator_next;
  logic [31:0] numerator_shifted;

  assign moment_remainder_next = {3'b000, moment, 5'b00000} - 34'(mul_product[1][29:0]);
  assign centroid_moment = mul_product[2][33:3];
  assign numerator_next = irf_centroid[15] ?
                          moment_remainder + 34'(centroid_moment) :
                          moment_remainder - 34'(centroid_moment);
  assign numerator_shifted = numerator[31:0] << rcp_zeros;

  // numerator and denominator enables are split in halves
  always_ff @(posedge clk) begin
    if (load[3][7])
      moment_remainder[16:0] <= moment_remainder_next[16:0];
    if (load[4][7])
      moment_remainder[33:17] <= moment_remainder_next[33:17];
    if (load[3][0])
      numerator[16:0] <= numerator_next[16:0];
    if (load[4][0])
      numerator[33:17] <= numerator_next[33:17];
    if (load[5][0])
      denominator[15:0] <= mul_product[3][15:0];
    if (load[6][0])
      denominator[30:16] <= mul_product[3][30:16];
    if (load[3][5])
      numerator_top <= numerator_shifted[31:12];
    if (load[4][5])
      denominator_reciprocal <= rcp_mantissa;
  end

  // t = 11 and 12: log difference
  logic [20:0] log_difference_next;

  assign log_difference_next = log_a - log_result;

  always_ff @(posedge clk) begin
    if (load[0][3])
      log_a <= log_result;
    if (load[1][4])
      log_difference <= log_difference_next;
  end

  // t = 17: ratio r, kept until the last step
  logic [19:0] ratio_next;

  assign ratio_next = (mul_product[1][35] != 1'b0) ? 20'hFFFFF : mul_product[1][34:15];

  always_ff @(posedge clk) begin
    if (load[0][1])
      ratio[0] <= ratio_next;
    for (int entry = 1; entry < 10; entry++) begin
      if (load_slot1[entry])
        ratio[entry] <= ratio[entry-1];
    end
  end

  // t = 20 to 24: rld rounding
  logic [32:0] rld_scaled;
  logic [16:0] rld_half_next;
  logic [15:0] rld_rounded;
  logic [15:0] rld_result;

  assign rld_scaled = {mul_product[2][31:0], 1'b0} >> ~rld_zeros;
  assign rld_half_next = (rld_scaled[32:17] != '0) ? 17'h1FFFF : rld_scaled[16:0];
  assign rld_rounded = (rld_half >= 17'h1FFFD) ? 16'hFFFF : 16'((rld_half + 17'd1) >> 1);
  assign rld_result = rld_bad[2] ? 16'hFFFF : rld_rounded;

  always_ff @(posedge clk) begin
    if (load[2][4])
      rld_zeros <= rcp_zeros;
    if (load[2][5])
      correction <= mul_product[3][34:21];
    if (load[1][7])
      rld_half <= rld_half_next;
  end

  // t = 23: 1/r, t = 24: start value x0 = 1/r - 8 r^2
  logic [19:0] inverse_next;
  logic [19:0] inverse;
  logic [19:0] start_next;
  logic start_bad;

  always_comb begin
    case (rcp_zeros)
      5'd12: inverse_next = 20'(rcp_mantissa >> 1);
      5'd13: inverse_next = 20'(rcp_mantissa);
      5'd14: inverse_next = 20'(rcp_mantissa) << 1;
      5'd15: inverse_next = 20'(rcp_mantissa) << 2;
      5'd16: inverse_next = 20'(rcp_mantissa) << 3;
      default: inverse_next = 20'(rcp_mantissa) << 4;
    endcase
  end

  assign start_next = inverse - 20'(correction);
  assign start_bad = rcp_zeros > 5'd17;

  // newton step, shared by the four steps at their own slots
  logic [20:0] rp;
  logic [19:0] w;
  logic [20:0] slope_next;
  logic [19:0] sum_t;
  logic [20:0] k_next;
  logic [39:0] step_scaled;
  logic [21:0] x_next;
  logic x_bad;

  assign rp = {2'b00, mul_product[0][35:17]};
  assign w = mul_product[1][28:9];
  assign slope_next = rp - {1'b0, w};
  assign sum_t = q_delay[2] + rp[19:0];
  assign k_next = {8'h00, ~q_top[3]} - {1'b0, mul_product[0][35:16]};
  assign step_scaled = {mul_product[3], 4'h0} >> ~k_zeros[2];
  assign x_next = k_positive[4] ? {2'b00, x_base} + {1'b0, step} : {2'b00, x_base} - {1'b0, step};
  assign x_bad = x_sum[21] || x_sum[20] || x_sum == '0;

  // delay lines and one-cycle values, loaded in every cycle
  always_ff @(posedge clk) begin
    inverse <= inverse_next;
    x_complement <= {x_complement[2:0], mul_product[2][35:16]};
    q_delay <= {q_delay[1:0], exp_q};
    q_top <= {q_top[2:0], q_delay[2][19:7]};
    slope <= slope_next;
    t16 <= sum_t[19:4];
    k_value <= k_next;
    k_magnitude <= k_value[20] ? 20'(-k_value) : k_value[19:0];
    k_positive <= {k_positive[3:0], !k_value[20]};
    k_zeros <= {k_zeros[1:0], rcp_zeros};
    step <= (step_scaled[39:20] != '0) ? 21'h100000 : {1'b0, step_scaled[19:0]};
    x_sum <= x_next;
  end

  // the x to update, chosen a cycle ahead
  always_ff @(posedge clk) begin
    x_base <= ({20{slot_ring[RING_X_BASE][4]}} & x_chain[0][2]) |
              ({20{slot_ring[RING_X_BASE][1]}} & x_chain[1][2]) |
              ({20{slot_ring[RING_X_BASE][6]}} & x_chain[2][2]) |
              ({20{slot_ring[RING_X_BASE][3]}} & x_chain[3][2]);
  end

  // x chains: x0 from the start value, x1 to x3 kept for the next step, x4 for the result
  always_ff @(posedge clk) begin
    if (load[7][0])
      x_chain[0][0] <= start_next;
    if (load[7][5])
      x_chain[1][0] <= x_next[19:0];
    if (load[7][2])
      x_chain[2][0] <= x_next[19:0];
    if (load[7][7])
      x_chain[3][0] <= x_next[19:0];
    for (int entry = 1; entry < 3; entry++) begin
      if (load_slot0[7+entry])
        x_chain[0][entry] <= x_chain[0][entry-1];
      if (load_slot5[7+entry])
        x_chain[1][entry] <= x_chain[1][entry-1];
      if (load_slot2[7+entry])
        x_chain[2][entry] <= x_chain[2][entry-1];
      if (load_slot7[7+entry])
        x_chain[3][entry] <= x_chain[3][entry-1];
    end
    if (load[5][4])
      x_final <= x_next[19:0];
  end

  // t = 114 to 119: com rounding
  logic [29:0] tau_scaled;
  logic [16:0] tau_half_next;
  logic [15:0] com_rounded;
  logic [15:0] com_result;

  assign tau_scaled = {mul_product[1][27:0], 2'b00} >> ~tau_zeros;
  assign tau_half_next = (tau_scaled[29:17] != '0) ? 17'h1FFFF : tau_scaled[16:0];
  assign com_rounded = (tau_half >= 17'h1FFFD) ? 16'hFFFF : 16'((tau_half + 17'd1) >> 1);
  assign com_result = com_bad[STAGES-1] ? 16'hFFFF : com_rounded;

  always_ff @(posedge clk) begin
    if (load[2][2]) begin
      tau_mantissa <= rcp_mantissa;
      tau_zeros <= rcp_zeros;
    end
    if (load[2][6])
      tau_half <= tau_half_next;
  end

  // pixel chain, one stage per period
  // The checks on photons, B', slope and x read their registered values,
  // a cycle after the value is formed.
  logic photons_bad;
  logic rld_gate_bad;
  logic moment_bad;
  logic slope_bad;
  logic [7:0] flag_slot;

  assign photons_bad = photons[19] || photons == '0;
  assign rld_gate_bad = b_corrected[26] || b_corrected == '0 || gate_a <= gate_b;
  assign moment_bad = numerator[33] || numerator == '0 || numerator >= 34'(denominator);
  assign slope_bad = slope[20] || slope == '0;
  assign flag_slot = slot_ring[RING_FLAGS];

  // a pixel handed over reads the configuration registers until its last
  // result is written; computing is high from the cycle after the hand-off
  // until after that write, so that the sequencer ends a read-out only when
  // no pixel of it is left to read them
  always_ff @(posedge clk) begin
    if (!rst_n)
      computing <= 1'b0;
    else
      computing <= in_valid || input_full || (|pixel_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pixel_valid <= '0;
    else if (slot_ring[RING_QUEUE][0])
      pixel_valid <= {pixel_valid[STAGES-2:0], start};
  end

  always_ff @(posedge clk) begin
    if (flag_slot[0]) begin
      rld_bad <= {rld_bad[1:0], 1'b0};
      com_bad <= {com_bad[STAGES-2:0], saturated};
      com_bad[11] <= com_bad[10] || x_bad;
    end
    if (flag_slot[1]) begin
      com_bad[1] <= com_bad[1] || moment_bad;
      com_bad[2] <= com_bad[2] || ratio_next == '0;
      com_bad[7] <= com_bad[7] || slope_bad;
    end
    if (flag_slot[3]) begin
      com_bad[8] <= com_bad[8] || x_bad;
      com_bad[12] <= com_bad[12] || slope_bad;
    end
    if (flag_slot[4])
      com_bad[4] <= com_bad[4] || slope_bad;
    if (flag_slot[5]) begin
      com_bad[0] <= com_bad[0] || photons_bad;
      com_bad[13] <= com_bad[13] || x_bad;
    end
    if (flag_slot[6]) begin
      rld_bad[0] <= rld_bad[0] || rld_gate_bad;
      com_bad[5] <= com_bad[5] || x_bad;
      com_bad[9] <= com_bad[9] || slope_bad;
    end
    if (flag_slot[7])
      com_bad[2] <= com_bad[2] || start_bad;
  end

  // operand selection, one ring per mux
  logic [3:0][7:0] a_slot;
  logic [3:0][7:0] b_slot;
  logic [19:0] x_factor;
  logic [15:0] centroid_magnitude;
  logic [3:0][15:0] ratio_complement;

  assign a_slot = slot_ring[RING_MUL_A+3:RING_MUL_A];
  assign b_slot = slot_ring[RING_MUL_B+3:RING_MUL_B];
  assign x_factor = x_complement[3];
  assign centroid_magnitude = irf_centroid[15] ? 16'(-irf_centroid) : irf_centroid;
  assign ratio_complement[0] = 16'(22'h200000 - 22'(ratio[8]) >> 5);
  assign ratio_complement[1] = 16'(22'h200000 - 22'(ratio[0]) >> 5);
  assign ratio_complement[2] = 16'(22'h200000 - 22'(ratio[6]) >> 5);
  assign ratio_complement[3] = 16'(22'h200000 - 22'(ratio[3]) >> 5);

  always_comb begin
    mul_a[0] = ({20{a_slot[0][0]}} & ratio[1]) |
               ({20{a_slot[0][1]}} & x_chain[1][1]) |
               ({20{a_slot[0][2]}} & ratio[7]) |
               ({20{a_slot[0][3]}} & x_chain[3][1]) |
               ({20{a_slot[0][4]}} & x_chain[0][1]) |
               ({20{a_slot[0][5]}} & ratio[4]) |
               ({20{a_slot[0][6]}} & x_chain[2][1]) |
               ({20{a_slot[0][7]}} & ratio[9]);
    mul_b[0] = ({16{b_slot[0][0] | b_slot[0][2] | b_slot[0][5] | b_slot[0][7]}} & ~exp_q[19:4]) |
               ({16{b_slot[0][1] | b_slot[0][3] | b_slot[0][4] | b_slot[0][6]}} & t16);

    mul_a[1] = ({20{a_slot[1][0] | a_slot[1][2] | a_slot[1][5] | a_slot[1][7]}} & x_factor) |
               ({20{a_slot[1][1]}} & 20'(background_count)) |
               ({20{a_slot[1][3]}} & 20'(window)) |
               ({20{a_slot[1][4]}} & 20'(mul_product[1][25:8])) |
               ({20{a_slot[1][6]}} & numerator_top);
    mul_b[1] = ({16{b_slot[1][0] | b_slot[1][2] | b_slot[1][5] | b_slot[1][7]}} & exp_q[19:4]) |
               ({16{b_slot[1][1]}} & window_scale) |
               ({16{b_slot[1][3]}} & tau_mantissa) |
               ({16{b_slot[1][4]}} & 16'(window)) |
               ({16{b_slot[1][6]}} & denominator_reciprocal);

    mul_a[2] = ({20{a_slot[2][0]}} & x_chain[3][0]) |
               ({20{a_slot[2][1]}} & x_chain[0][0]) |
               ({20{a_slot[2][2]}} & 20'(background_count)) |
               ({20{a_slot[2][3]}} & x_chain[2][0]) |
               ({20{a_slot[2][4]}} & 20'(rld_scale)) |
               ({20{a_slot[2][5]}} & photons) |
               ({20{a_slot[2][6]}} & x_chain[1][0]);
    mul_b[2] = ({16{b_slot[2][0]}} & ratio_complement[0]) |
               ({16{b_slot[2][1]}} & ratio_complement[1]) |
               ({16{b_slot[2][2]}} & gate_scale) |
               ({16{b_slot[2][3]}} & ratio_complement[2]) |
               ({16{b_slot[2][4]}} & rcp_mantissa) |
               ({16{b_slot[2][5]}} & centroid_magnitude) |
               ({16{b_slot[2][6]}} & ratio_complement[3]);

    mul_a[3] = ({20{a_slot[3][0] | a_slot[3][1] | a_slot[3][3] | a_slot[3][6]}} & k_magnitude) |
               ({20{a_slot[3][2]}} & ratio[0]) |
               ({20{a_slot[3][5]}} & photons);
    mul_b[3] = ({16{b_slot[3][0] | b_slot[3][1] | b_slot[3][3] | b_slot[3][6]}} & rcp_mantissa) |
               ({16{b_slot[3][2]}} & 16'(ratio[0][19:5])) |
               ({16{b_slot[3][5]}} & 16'(window));
  end

  // reciprocal, log2 and exponential inputs
  logic [7:0] rcp_low_slot;
  logic [7:0] rcp_high_slot;
  logic [31:0] rcp_low;
  logic [31:0] rcp_high;

  assign rcp_low_slot = slot_ring[RING_RCP_LOW];
  assign rcp_high_slot = slot_ring[RING_RCP_HIGH];
  assign rcp_low = ({32{rcp_low_slot[0]}} & 32'(mul_product[3][30:0])) |
                   ({32{rcp_low_slot[2]}} & 32'(ratio[0])) |
                   ({32{rcp_low_slot[5]}} & 32'(x_final)) |
                   ({32{rcp_low_slot[7]}} & 32'(log_difference)) |
                   ({32{rcp_low_slot[1] | rcp_low_slot[3] | rcp_low_slot[4] | rcp_low_slot[6]}} & 32'(slope[19:0]));
  assign rcp_high = ({32{rcp_high_slot[0]}} & 32'(mul_product[3][30:0])) |
                    ({32{rcp_high_slot[2]}} & 32'(ratio[0])) |
                    ({32{rcp_high_slot[5]}} & 32'(x_final)) |
                    ({32{rcp_high_slot[7]}} & 32'(log_difference)) |
                    ({32{rcp_high_slot[1] | rcp_high_slot[3] | rcp_high_slot[4] | rcp_high_slot[6]}} & 32'(slope[19:0]));
  assign rcp_value = {rcp_high[31:16], rcp_low[15:0]};

  assign log_value[12:0] = ({13{load[5][6]}} & a_corrected[12:0]) |
                           ({13{load[5][7]}} & b_corrected[12:0]);
  assign log_value[25:13] = ({13{load[6][6]}} & a_corrected[25:13]) |
                            ({13{load[6][7]}} & b_corrected[25:13]);

  assign exp_x = ({20{slot_ring[RING_EXP][1]}} & x_chain[0][0]) |
                 ({20{slot_ring[RING_EXP][6]}} & x_chain[1][0]) |
                 ({20{slot_ring[RING_EXP][3]}} & x_chain[2][0]) |
                 ({20{slot_ring[RING_EXP][0]}} & x_chain[3][0]);

  // result queue: count and marks a cycle after the start, lifetimes as they finish
  logic [DEPTH-1:0] queue_first;
  logic [DEPTH-1:0] queue_line_end;
  logic [DEPTH-1:0][15:0] queue_count;
  logic [DEPTH-1:0][15:0] queue_rld;
  logic [DEPTH-1:0][15:0] queue_com;
  logic [3:0] start_pointer;
  logic [3:0] rld_pointer;
  logic [3:0] com_pointer;
  logic [1:0][DEPTH-1:0] read_select;
  logic [23:0] read_low;
  logic [25:0] read_high;
  logic [4:0] finished;
  logic rld_write;
  logic com_write;
  logic pop;
  logic count_write;
  logic [3:0] count_pointer;
  logic [15:0] count_value;

  assign rld_write = slot_ring[RING_QUEUE][0] && pixel_valid[2];
  assign com_write = slot_ring[RING_QUEUE][7] && pixel_valid[STAGES-1];
  assign pop = out_valid && out_ready;

  // the input register keeps the marks through the cycle after the start
  always_ff @(posedge clk) begin
    if (!rst_n)
      count_write <= 1'b0;
    else
      count_write <= start;
  end

  always_ff @(posedge clk) begin
    count_pointer <= start_pointer;
    count_value <= record_count;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (count_write && count_pointer == 4'(i)) begin
        queue_first[i] <= input_first;
        queue_line_end[i] <= input_line_end;
        queue_count[i] <= count_value;
      end
      if (rld_write && rld_pointer == 4'(i))
        queue_rld[i] <= rld_result;
      if (com_write && com_pointer == 4'(i))
        queue_com[i] <= com_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pointer <= '0;
      rld_pointer <= '0;
      com_pointer <= '0;
      pending <= '0;
      finished <= '0;
    end else begin
      if (start)
        start_pointer <= start_pointer + 4'd1;
      if (rld_write)
        rld_pointer <= rld_pointer + 4'd1;
      if (com_write)
        com_pointer <= com_pointer + 4'd1;
      pending <= pending + 5'(start) - 5'(pop);
      finished <= finished + 5'(com_write) - 5'(pop);
    end
  end

  assign out_valid = finished != '0;
  // read side, one-hot in two copies that each select half of the outputs
  logic [DEPTH-1:0] read_select_low;
  logic [DEPTH-1:0] read_select_high;

  assign read_select_low = read_select[0];
  assign read_select_high = read_select[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select[0] <= DEPTH'(1);
      read_select[1] <= DEPTH'(1);
    end else if (pop) begin
      read_select[0] <= {read_select_low[DEPTH-2:0], read_select_low[DEPTH-1]};
      read_select[1] <= {read_select_high[DEPTH-2:0], read_select_high[DEPTH-1]};
    end
  end

  logic [DEPTH-1:0][23:0] read_low_term;
  logic [DEPTH-1:0][25:0] read_high_term;

  for (genvar i = 0; i < DEPTH; i++) begin : g_read_term
    assign read_low_term[i] = {24{read_select_low[i]}} & {queue_com[i][7:0], queue_rld[i]};
    assign read_high_term[i] = {26{read_select_high[i]}} & {queue_line_end[i], queue_first[i], queue_count[i], queue_com[i][15:8]};
  end

  always_comb begin
    read_low = '0;
    read_high = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_low = read_low | read_low_term[i];
      read_high = read_high | read_high_term[i];
    end
  end

  assign out_data = {read_high[23:0], read_low};
  assign out_first = read_high[24];
  assign out_line_end = read_high[25];

  assign busy = input_full || pending != '0 || reg_valid || reg_pending;

endmodule
