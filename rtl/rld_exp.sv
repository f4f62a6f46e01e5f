module rld_exp (
  input  logic        clk,
  input  logic [19:0] x,
  output logic [19:0] q
);

  // e^-x = 2^-y with y = x * 23637 / 2^14, summed from the eight set bits of 23637
  logic [19:0] x_q;
  logic [7:0][34:0] rows;
  logic [34:0] sum;
  logic [34:0] carry;
  logic [34:0] sum_q;
  logic [34:0] carry_q;
  logic [34:0] scaled;
  logic [23:0] y_q;
  logic [34:0] entry;
  logic [20:0] base_q;
  logic [13:0] slope_q;
  logic [9:0] fraction_q;
  logic [7:0] shift_q;
  logic [7:0] shift_qq;
  logic [7:0] shift_qqq;
  logic [20:0] mantissa;
  logic [20:0] shifted;

  always_comb begin
    rows[0] = 35'(x_q) << 14;
    rows[1] = 35'(x_q) << 12;
    rows[2] = 35'(x_q) << 11;
    rows[3] = 35'(x_q) << 10;
    rows[4] = 35'(x_q) << 6;
    rows[5] = 35'(x_q) << 4;
    rows[6] = 35'(x_q) << 2;
    rows[7] = 35'(x_q);
  end

  rld_compressor #(
    .ROWS(8),
    .WIDTH(35)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  assign scaled = sum_q + carry_q;

  // 2^(20 - i/64) and its drop to the next entry
  always_comb begin
    case (y_q[15:10])
      6'd0: entry = {21'd1048576, 14'd11295};
      6'd1: entry = {21'd1037281, 14'd11174};
      6'd2: entry = {21'd1026107, 14'd11053};
      6'd3: entry = {21'd1015054, 14'd10934};
      6'd4: entry = {21'd1004120, 14'd10817};
      6'd5: entry = {21'd993303, 14'd10699};
      6'd6: entry = {21'd982604, 14'd10585};
      6'd7: entry = {21'd972019, 14'd10471};
      6'd8: entry = {21'd961548, 14'd10357};
      6'd9: entry = {21'd951191, 14'd10247};
      6'd10: entry = {21'd940944, 14'd10135};
      6'd11: entry = {21'd930809, 14'd10027};
      6'd12: entry = {21'd920782, 14'd9919};
      6'd13: entry = {21'd910863, 14'd9812};
      6'd14: entry = {21'd901051, 14'd9706};
      6'd15: entry = {21'd891345, 14'd9601};
      6'd16: entry = {21'd881744, 14'd9498};
      6'd17: entry = {21'd872246, 14'd9396};
      6'd18: entry = {21'd862850, 14'd9295};
      6'd19: entry = {21'd853555, 14'd9194};
      6'd20: entry = {21'd844361, 14'd9096};
      6'd21: entry = {21'd835265, 14'd8997};
      6'd22: entry = {21'd826268, 14'd8901};
      6'd23: entry = {21'd817367, 14'd8804};
      6'd24: entry = {21'd808563, 14'd8710};
      6'd25: entry = {21'd799853, 14'd8616};
      6'd26: entry = {21'd791237, 14'd8523};
      6'd27: entry = {21'd782714, 14'd8432};
      6'd28: entry = {21'd774282, 14'd8340};
      6'd29: entry = {21'd765942, 14'd8251};
      6'd30: entry = {21'd757691, 14'd8162};
      6'd31: entry = {21'd749529, 14'd8074};
      6'd32: entry = {21'd741455, 14'd7987};
      6'd33: entry = {21'd733468, 14'd7901};
      6'd34: entry = {21'd725567, 14'd7815};
      6'd35: entry = {21'd717752, 14'd7732};
      6'd36: entry = {21'd710020, 14'd7648};
      6'd37: entry = {21'd702372, 14'd7566};
      6'd38: entry = {21'd694806, 14'd7485};
      6'd39: entry = {21'd687321, 14'd7404};
      6'd40: entry = {21'd679917, 14'd7324};
      6'd41: entry = {21'd672593, 14'd7245};
      6'd42: entry = {21'd665348, 14'd7167};
      6'd43: entry = {21'd658181, 14'd7090};
      6'd44: entry = {21'd651091, 14'd7013};
      6'd45: entry = {21'd644078, 14'd6938};
      6'd46: entry = {21'd637140, 14'd6864};
      6'd47: entry = {21'd630276, 14'd6789};
      6'd48: entry = {21'd623487, 14'd6716};
      6'd49: entry = {21'd616771, 14'd6644};
      6'd50: entry = {21'd610127, 14'd6572};
      6'd51: entry = {21'd603555, 14'd6502};
      6'd52: entry = {21'd597053, 14'd6431};
      6'd53: entry = {21'd590622, 14'd6362};
      6'd54: entry = {21'd584260, 14'd6294};
      6'd55: entry = {21'd577966, 14'd6226};
      6'd56: entry = {21'd571740, 14'd6159};
      6'd57: entry = {21'd565581, 14'd6092};
      6'd58: entry = {21'd559489, 14'd6027};
      6'd59: entry = {21'd553462, 14'd5962};
      6'd60: entry = {21'd547500, 14'd5897};
      6'd61: entry = {21'd541603, 14'd5835};
      6'd62: entry = {21'd535768, 14'd5771};
      6'd63: entry = {21'd529997, 14'd5709};
    endcase
  end

  rld_interpolate #(
    .BASE_WIDTH(21),
    .SLOPE_WIDTH(14),
    .DESCENDING(1'b1)
  ) u_interpolate (
    .clk(clk),
    .base(base_q),
    .slope(slope_q),
    .fraction(fraction_q),
    .value(mantissa)
  );

  assign shifted = mantissa >> shift_qqq[4:0];

  always_ff @(posedge clk) begin
    x_q <= x;
    sum_q <= sum;
    carry_q <= carry;
    y_q <= scaled[34:11];
    base_q <= entry[34:14];
    slope_q <= entry[13:0];
    fraction_q <= y_q[9:0];
    shift_q <= y_q[23:16];
    shift_qq <= shift_q;
    shift_qqq <= shift_qq;
    if (shift_qqq > 8'd20)
      q <= '0;
    else if (shifted[20])
      q <= '1;
    else
      q <= shifted[19:0];
  end

endmodule
