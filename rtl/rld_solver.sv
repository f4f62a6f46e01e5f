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

  // slot counter
  logic [2:0] slot;
  logic [STAGES-1:0] pixel_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= '0;
    else
      slot <= slot + 3'd1;
  end

  // input register, released only with room in the result queue
  logic input_full;
  logic [63:0] input_record;
  logic input_first;
  logic input_line_end;
  logic [4:0] pending;
  logic start;

  assign in_ready = !input_full;
  assign start = slot == 3'd0 && input_full && pending != 5'(DEPTH);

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
  logic [25:0] b_corrected;
  logic [29:0] background_moment;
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

  // newton values, one register per step where lifetimes overlap
  logic [3:0][2:0][19:0] x_chain;
  logic [19:0] x_final;
  logic [4:1][19:0] x_complement;
  logic [4:1][19:0] q;
  logic [4:1][19:0] k_magnitude;
  logic [4:1] k_positive;
  logic [4:1][4:0] k_zeros;
  logic [19:0] slope;
  logic [15:0] t16;
  logic [20:0] step;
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
    if (slot == 3'd0) begin
      gate_a <= input_record[13:0];
      gate_b <= input_record[27:14];
      background_count <= input_record[37:28];
      moment <= input_record[63:38];
    end
  end

  // t = 4: photons, t = 5: corrected gates
  logic [19:0] photons_next;
  logic [26:0] a_corrected_next;
  logic [26:0] b_corrected_next;

  assign photons_next = {1'b0, 15'(gate_a) + 15'(gate_b), 4'h0} - 20'(mul_product[1][25:8]);
  assign a_corrected_next = {1'b0, gate_a, 12'h000} - 27'(mul_product[2][25:0]);
  assign b_corrected_next = {1'b0, gate_b, 12'h000} - 27'(mul_product[2][25:0]);

  always_ff @(posedge clk) begin
    if (slot == 3'd4)
      photons <= photons_next;
    if (slot == 3'd5) begin
      a_corrected <= a_corrected_next[25:0];
      b_corrected <= b_corrected_next[25:0];
    end
  end

  // t = 8: corrected moment, t = 13: its top bits against the denominator
  logic [30:0] centroid_moment;
  logic [33:0] numerator_next;
  logic [31:0] numerator_shifted;

  assign centroid_moment = mul_product[2][33:3];
  assign numerator_next = irf_centroid[15] ?
                          {3'b000, moment, 5'b00000} - 34'(background_moment) + 34'(centroid_moment) :
                          {3'b000, moment, 5'b00000} - 34'(background_moment) - 34'(centroid_moment);
  assign numerator_shifted = numerator[31:0] << rcp_zeros;

  always_ff @(posedge clk) begin
    if (slot == 3'd7)
      background_moment <= mul_product[1][29:0];
    if (slot == 3'd0) begin
      numerator <= numerator_next;
      denominator <= mul_product[3][30:0];
    end
    if (slot == 3'd5) begin
      numerator_top <= numerator_shifted[31:12];
      denominator_reciprocal <= rcp_mantissa;
    end
  end

  // t = 11 and 12: log difference
  logic [20:0] log_difference_next;

  assign log_difference_next = log_a - log_result;

  always_ff @(posedge clk) begin
    if (slot == 3'd3)
      log_a <= log_result;
    if (slot == 3'd4)
      log_difference <= log_difference_next;
  end

  // t = 17: ratio r, kept until the last step
  logic [19:0] ratio_next;

  assign ratio_next = (mul_product[1][35] != 1'b0) ? 20'hFFFFF : mul_product[1][34:15];

  always_ff @(posedge clk) begin
    if (slot == 3'd1)
      ratio <= {ratio[8:0], ratio_next};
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
    if (slot == 3'd4)
      rld_zeros <= rcp_zeros;
    if (slot == 3'd5)
      correction <= mul_product[3][34:21];
    if (slot == 3'd7)
      rld_half <= rld_half_next;
  end

  // t = 23: start value x0 = 1/r - 8 r^2
  logic [19:0] inverse;
  logic [19:0] start_next;
  logic start_bad;

  always_comb begin
    case (rcp_zeros)
      5'd12: inverse = 20'(rcp_mantissa >> 1);
      5'd13: inverse = 20'(rcp_mantissa);
      5'd14: inverse = 20'(rcp_mantissa) << 1;
      5'd15: inverse = 20'(rcp_mantissa) << 2;
      5'd16: inverse = 20'(rcp_mantissa) << 3;
      default: inverse = 20'(rcp_mantissa) << 4;
    endcase
  end

  assign start_next = inverse - 20'(correction);
  assign start_bad = rcp_zeros > 5'd17;

  // newton step, shared by the four steps at their own slots
  logic [20:0] rp;
  logic [19:0] w;
  logic [20:0] slope_next;
  logic [19:0] q_for_sum;
  logic [19:0] sum_t;
  logic [19:0] q_for_k;
  logic [20:0] k_next;
  logic [4:0] zeros_for_step;
  logic [39:0] step_scaled;
  logic [19:0] x_previous;
  logic positive_for_step;
  logic [21:0] x_next;
  logic x_bad;

  assign rp = {2'b00, mul_product[0][35:17]};
  assign w = mul_product[1][28:9];
  assign slope_next = rp - {1'b0, w};

  always_comb begin
    case (slot)
      3'd3: q_for_sum = q[1];
      3'd0: q_for_sum = q[2];
      3'd5: q_for_sum = q[3];
      default: q_for_sum = q[4];
    endcase
    case (slot)
      3'd7: q_for_k = q[1];
      3'd4: q_for_k = q[2];
      3'd1: q_for_k = q[3];
      default: q_for_k = q[4];
    endcase
    case (slot)
      3'd4: zeros_for_step = k_zeros[1];
      3'd1: zeros_for_step = k_zeros[2];
      3'd6: zeros_for_step = k_zeros[3];
      default: zeros_for_step = k_zeros[4];
    endcase
    case (slot)
      3'd5: begin
        x_previous = x_chain[0][2];
        positive_for_step = k_positive[1];
      end
      3'd2: begin
        x_previous = x_chain[1][2];
        positive_for_step = k_positive[2];
      end
      3'd7: begin
        x_previous = x_chain[2][2];
        positive_for_step = k_positive[3];
      end
      default: begin
        x_previous = x_chain[3][2];
        positive_for_step = k_positive[4];
      end
    endcase
  end

  assign sum_t = q_for_sum + rp[19:0];
  assign k_next = {8'h00, ~q_for_k[19:7]} - {1'b0, mul_product[0][35:16]};
  assign step_scaled = {mul_product[3], 4'h0} >> ~zeros_for_step;
  assign x_next = positive_for_step ? {2'b00, x_previous} + {1'b0, step} : {2'b00, x_previous} - {1'b0, step};
  assign x_bad = x_next[21] || x_next[20] || x_next == '0;

  // slope, t and step live one cycle, so their registers load every cycle
  always_ff @(posedge clk) begin
    slope <= slope_next[19:0];
    t16 <= sum_t[19:4];
    step <= (step_scaled[39:20] != '0) ? 21'h100000 : {1'b0, step_scaled[19:0]};
  end

  always_ff @(posedge clk) begin
    case (slot)
      3'd4: x_complement[1] <= mul_product[2][35:16];
      3'd1: x_complement[2] <= mul_product[2][35:16];
      3'd6: x_complement[3] <= mul_product[2][35:16];
      3'd3: x_complement[4] <= mul_product[2][35:16];
      default: ;
    endcase
    case (slot)
      3'd0: q[1] <= exp_q;
      3'd5: q[2] <= exp_q;
      3'd2: q[3] <= exp_q;
      3'd7: q[4] <= exp_q;
      default: ;
    endcase
    case (slot)
      3'd7: begin
        k_magnitude[1] <= k_next[20] ? 20'(-k_next) : k_next[19:0];
        k_positive[1] <= !k_next[20];
      end
      3'd4: begin
        k_magnitude[2] <= k_next[20] ? 20'(-k_next) : k_next[19:0];
        k_positive[2] <= !k_next[20];
      end
      3'd1: begin
        k_magnitude[3] <= k_next[20] ? 20'(-k_next) : k_next[19:0];
        k_positive[3] <= !k_next[20];
      end
      3'd6: begin
        k_magnitude[4] <= k_next[20] ? 20'(-k_next) : k_next[19:0];
        k_positive[4] <= !k_next[20];
      end
      default: ;
    endcase
    case (slot)
      3'd1: k_zeros[1] <= rcp_zeros;
      3'd6: k_zeros[2] <= rcp_zeros;
      3'd3: k_zeros[3] <= rcp_zeros;
      3'd0: k_zeros[4] <= rcp_zeros;
      default: ;
    endcase
  end

  // x chains: x0 from the start value, x1 to x3 kept for the next step, x4 for the result
  always_ff @(posedge clk) begin
    case (slot)
      3'd7: begin
        x_chain[0] <= {x_chain[0][1:0], start_next};
        x_chain[3] <= {x_chain[3][1:0], x_next[19:0]};
      end
      3'd5: x_chain[1] <= {x_chain[1][1:0], x_next[19:0]};
      3'd2: x_chain[2] <= {x_chain[2][1:0], x_next[19:0]};
      3'd4: x_final <= x_next[19:0];
      default: ;
    endcase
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
    if (slot == 3'd2) begin
      tau_mantissa <= rcp_mantissa;
      tau_zeros <= rcp_zeros;
    end
    if (slot == 3'd6)
      tau_half <= tau_half_next;
  end

  // pixel chain, one stage per period
  logic photons_bad;
  logic rld_gate_bad;
  logic moment_bad;
  logic slope_bad;

  assign photons_bad = photons_next[19] || photons_next == '0;
  assign rld_gate_bad = b_corrected_next[26] || b_corrected_next == '0 || gate_a <= gate_b;
  assign moment_bad = numerator[33] || numerator == '0 || numerator >= 34'(denominator);
  assign slope_bad = slope_next[20] || slope_next == '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pixel_valid <= '0;
    else if (slot == 3'd0)
      pixel_valid <= {pixel_valid[STAGES-2:0], start};
  end

  always_ff @(posedge clk) begin
    if (slot == 3'd0) begin
      rld_bad <= {rld_bad[1:0], 1'b0};
      com_bad <= {com_bad[STAGES-2:0], saturated};
      com_bad[7] <= com_bad[6] || slope_bad;
    end
    case (slot)
      3'd1: begin
        com_bad[1] <= com_bad[1] || moment_bad;
        com_bad[2] <= com_bad[2] || ratio_next == '0;
      end
      3'd2: begin
        com_bad[12] <= com_bad[12] || slope_bad;
        com_bad[8] <= com_bad[8] || x_bad;
      end
      3'd3: com_bad[4] <= com_bad[4] || slope_bad;
      3'd4: begin
        com_bad[0] <= com_bad[0] || photons_bad;
        com_bad[13] <= com_bad[13] || x_bad;
      end
      3'd5: begin
        rld_bad[0] <= rld_bad[0] || rld_gate_bad;
        com_bad[9] <= com_bad[9] || slope_bad;
        com_bad[5] <= com_bad[5] || x_bad;
      end
      3'd7: begin
        com_bad[2] <= com_bad[2] || start_bad;
        com_bad[10] <= com_bad[10] || x_bad;
      end
      default: ;
    endcase
  end

  // operand selection by slot
  always_comb begin
    mul_a = '0;
    mul_b = '0;
    case (slot)
      3'd0: begin
        mul_a[0] = ratio[1];
        mul_b[0] = ~exp_q[19:4];
        mul_a[1] = x_complement[1];
        mul_b[1] = exp_q[19:4];
        mul_a[2] = x_chain[3][0];
        mul_b[2] = 16'(22'h200000 - 22'(ratio[8]) >> 5);
        mul_a[3] = k_magnitude[4];
        mul_b[3] = rcp_mantissa;
      end
      3'd1: begin
        mul_a[0] = x_chain[1][1];
        mul_b[0] = t16;
        mul_a[1] = 20'(background_count);
        mul_b[1] = window_scale;
        mul_a[2] = x_chain[0][0];
        mul_b[2] = 16'(22'h200000 - 22'(ratio[0]) >> 5);
        mul_a[3] = k_magnitude[1];
        mul_b[3] = rcp_mantissa;
      end
      3'd2: begin
        mul_a[0] = ratio[7];
        mul_b[0] = ~exp_q[19:4];
        mul_a[1] = x_complement[3];
        mul_b[1] = exp_q[19:4];
        mul_a[2] = 20'(background_count);
        mul_b[2] = gate_scale;
        mul_a[3] = ratio[0];
        mul_b[3] = 16'(ratio[0][19:5]);
      end
      3'd3: begin
        mul_a[0] = x_chain[3][1];
        mul_b[0] = t16;
        mul_a[1] = 20'(window);
        mul_b[1] = tau_mantissa;
        mul_a[2] = x_chain[2][0];
        mul_b[2] = 16'(22'h200000 - 22'(ratio[6]) >> 5);
        mul_a[3] = k_magnitude[3];
        mul_b[3] = rcp_mantissa;
      end
      3'd4: begin
        mul_a[0] = x_chain[0][1];
        mul_b[0] = t16;
        mul_a[1] = 20'(mul_product[1][25:8]);
        mul_b[1] = 16'(window);
        mul_a[2] = 20'(rld_scale);
        mul_b[2] = rcp_mantissa;
      end
      3'd5: begin
        mul_a[0] = ratio[4];
        mul_b[0] = ~exp_q[19:4];
        mul_a[1] = x_complement[2];
        mul_b[1] = exp_q[19:4];
        mul_a[2] = photons;
        mul_b[2] = irf_centroid[15] ? 16'(-irf_centroid) : irf_centroid;
        mul_a[3] = photons;
        mul_b[3] = 16'(window);
      end
      3'd6: begin
        mul_a[0] = x_chain[2][1];
        mul_b[0] = t16;
        mul_a[1] = numerator_top;
        mul_b[1] = denominator_reciprocal;
        mul_a[2] = x_chain[1][0];
        mul_b[2] = 16'(22'h200000 - 22'(ratio[3]) >> 5);
        mul_a[3] = k_magnitude[2];
        mul_b[3] = rcp_mantissa;
      end
      default: begin
        mul_a[0] = ratio[9];
        mul_b[0] = ~exp_q[19:4];
        mul_a[1] = x_complement[4];
        mul_b[1] = exp_q[19:4];
      end
    endcase
  end

  always_comb begin
    case (slot)
      3'd0: rcp_value = 32'(mul_product[3][30:0]);
      3'd2: rcp_value = 32'(ratio[0]);
      3'd5: rcp_value = 32'(x_final);
      3'd7: rcp_value = 32'(log_difference);
      default: rcp_value = 32'(slope);
    endcase
    log_value = (slot == 3'd7) ? b_corrected : a_corrected;
    case (slot)
      3'd1: exp_x = x_chain[0][0];
      3'd6: exp_x = x_chain[1][0];
      3'd3: exp_x = x_chain[2][0];
      default: exp_x = x_chain[3][0];
    endcase
  end

  // result queue: count and marks at the start, lifetimes as they finish
  logic [DEPTH-1:0] queue_first;
  logic [DEPTH-1:0] queue_line_end;
  logic [DEPTH-1:0][15:0] queue_count;
  logic [DEPTH-1:0][15:0] queue_rld;
  logic [DEPTH-1:0][15:0] queue_com;
  logic [3:0] start_pointer;
  logic [3:0] rld_pointer;
  logic [3:0] com_pointer;
  logic [3:0] read_pointer;
  logic [4:0] finished;
  logic rld_write;
  logic com_write;
  logic pop;

  assign rld_write = slot == 3'd0 && pixel_valid[2];
  assign com_write = slot == 3'd7 && pixel_valid[STAGES-1];
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (start && start_pointer == 4'(i)) begin
        queue_first[i] <= input_first;
        queue_line_end[i] <= input_line_end;
        queue_count[i] <= record_count;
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
      read_pointer <= '0;
      pending <= '0;
      finished <= '0;
    end else begin
      if (start)
        start_pointer <= start_pointer + 4'd1;
      if (rld_write)
        rld_pointer <= rld_pointer + 4'd1;
      if (com_write)
        com_pointer <= com_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      pending <= pending + 5'(start) - 5'(pop);
      finished <= finished + 5'(com_write) - 5'(pop);
    end
  end

  assign out_valid = finished != '0;
  assign out_data = {queue_count[read_pointer], queue_com[read_pointer], queue_rld[read_pointer]};
  assign out_first = queue_first[read_pointer];
  assign out_line_end = queue_line_end[read_pointer];

  assign busy = input_full || pending != '0 || reg_valid || reg_pending;

endmodule
