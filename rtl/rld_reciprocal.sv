module rld_reciprocal (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [15:0] mantissa,
  output logic [4:0]  zeros
);

  logic [31:0] value_q;
  logic [5:0] index;
  logic [9:0] fraction;
  logic [4:0] normal_zeros;
  logic [25:0] entry;
  logic [15:0] base_q;
  logic [9:0] slope_q;
  logic [9:0] fraction_q;
  logic [4:0] zeros_q;
  logic [4:0] zeros_qq;

  rld_normalize u_normalize (
    .clk(clk),
    .value(value_q),
    .index(index),
    .fraction(fraction),
    .zeros(normal_zeros)
  );

  // 65536 / (1 + i/64) and its drop to the next entry, the first clipped to 16 bits
  always_comb begin
    case (index)
      6'd0: entry = {16'd65535, 10'd1007};
      6'd1: entry = {16'd64528, 10'd978};
      6'd2: entry = {16'd63550, 10'd948};
      6'd3: entry = {16'd62602, 10'd921};
      6'd4: entry = {16'd61681, 10'd894};
      6'd5: entry = {16'd60787, 10'd868};
      6'd6: entry = {16'd59919, 10'd844};
      6'd7: entry = {16'd59075, 10'd821};
      6'd8: entry = {16'd58254, 10'd798};
      6'd9: entry = {16'd57456, 10'd776};
      6'd10: entry = {16'd56680, 10'd756};
      6'd11: entry = {16'd55924, 10'd736};
      6'd12: entry = {16'd55188, 10'd717};
      6'd13: entry = {16'd54471, 10'd698};
      6'd14: entry = {16'd53773, 10'd681};
      6'd15: entry = {16'd53092, 10'd663};
      6'd16: entry = {16'd52429, 10'd647};
      6'd17: entry = {16'd51782, 10'd632};
      6'd18: entry = {16'd51150, 10'd616};
      6'd19: entry = {16'd50534, 10'd602};
      6'd20: entry = {16'd49932, 10'd587};
      6'd21: entry = {16'd49345, 10'd574};
      6'd22: entry = {16'd48771, 10'd561};
      6'd23: entry = {16'd48210, 10'd547};
      6'd24: entry = {16'd47663, 10'd536};
      6'd25: entry = {16'd47127, 10'd524};
      6'd26: entry = {16'd46603, 10'd512};
      6'd27: entry = {16'd46091, 10'd501};
      6'd28: entry = {16'd45590, 10'd490};
      6'd29: entry = {16'd45100, 10'd480};
      6'd30: entry = {16'd44620, 10'd469};
      6'd31: entry = {16'd44151, 10'd460};
      6'd32: entry = {16'd43691, 10'd451};
      6'd33: entry = {16'd43240, 10'd441};
      6'd34: entry = {16'd42799, 10'd432};
      6'd35: entry = {16'd42367, 10'd424};
      6'd36: entry = {16'd41943, 10'd415};
      6'd37: entry = {16'd41528, 10'd407};
      6'd38: entry = {16'd41121, 10'd400};
      6'd39: entry = {16'd40721, 10'd391};
      6'd40: entry = {16'd40330, 10'd384};
      6'd41: entry = {16'd39946, 10'd377};
      6'd42: entry = {16'd39569, 10'd370};
      6'd43: entry = {16'd39199, 10'd363};
      6'd44: entry = {16'd38836, 10'd356};
      6'd45: entry = {16'd38480, 10'd350};
      6'd46: entry = {16'd38130, 10'd343};
      6'd47: entry = {16'd37787, 10'd338};
      6'd48: entry = {16'd37449, 10'd331};
      6'd49: entry = {16'd37118, 10'd326};
      6'd50: entry = {16'd36792, 10'd320};
      6'd51: entry = {16'd36472, 10'd314};
      6'd52: entry = {16'd36158, 10'd309};
      6'd53: entry = {16'd35849, 10'd304};
      6'd54: entry = {16'd35545, 10'd299};
      6'd55: entry = {16'd35246, 10'd293};
      6'd56: entry = {16'd34953, 10'd289};
      6'd57: entry = {16'd34664, 10'd284};
      6'd58: entry = {16'd34380, 10'd280};
      6'd59: entry = {16'd34100, 10'd275};
      6'd60: entry = {16'd33825, 10'd271};
      6'd61: entry = {16'd33554, 10'd266};
      6'd62: entry = {16'd33288, 10'd262};
      6'd63: entry = {16'd33026, 10'd258};
    endcase
  end

  always_ff @(posedge clk) begin
    value_q <= value;
    base_q <= entry[25:10];
    slope_q <= entry[9:0];
    fraction_q <= fraction;
    zeros_q <= normal_zeros;
    zeros_qq <= zeros_q;
    zeros <= zeros_qq;
  end

  rld_interpolate #(
    .BASE_WIDTH(16),
    .SLOPE_WIDTH(10),
    .DESCENDING(1'b1)
  ) u_interpolate (
    .clk(clk),
    .base(base_q),
    .slope(slope_q),
    .fraction(fraction_q),
    .value(mantissa)
  );

endmodule
