module rld_interpolate #(
  parameter int BASE_WIDTH = 16,
  parameter int SLOPE_WIDTH = 10,
  parameter bit DESCENDING = 1'b1
) (
  input  logic                   clk,
  input  logic [BASE_WIDTH-1:0]  base,
  input  logic [SLOPE_WIDTH-1:0] slope,
  input  logic [9:0]             fraction,
  output logic [BASE_WIDTH-1:0]  value
);

  // value = (base * 1024 -/+ slope * fraction) / 1024, rounded down
  localparam int WIDTH = BASE_WIDTH + 11;
  localparam int DIGITS = 6;
  localparam int ROW_WIDTH = SLOPE_WIDTH + 2;

  // Each booth row is a signed multiple of the slope with its sign bit
  // inverted, which adds 2^(ROW_WIDTH-1) per row. The constant row takes
  // those offsets back out.
  localparam longint OFFSETS = longint'(1) << (ROW_WIDTH - 1);
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-(OFFSETS * 64'h555));

  logic [DIGITS*2:0] digit_bits;
  logic [DIGITS+1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0] carries;
  logic one;
  logic two;
  logic negative;
  logic [SLOPE_WIDTH:0] magnitude;
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic [WIDTH-1:0] total;

  assign digit_bits = {2'b00, fraction, 1'b0};

  // booth digits of the fraction, negated for a falling table
  always_comb begin
    carries = SIGN_CONSTANT;
    for (int j = 0; j < DIGITS; j++) begin
      one = digit_bits[2 * j + 1] ^ digit_bits[2 * j];
      two = (digit_bits[2 * j + 2] & !digit_bits[2 * j + 1] & !digit_bits[2 * j]) |
            (!digit_bits[2 * j + 2] & digit_bits[2 * j + 1] & digit_bits[2 * j]);
      negative = digit_bits[2 * j + 2] ^ DESCENDING;
      magnitude = (one ? {1'b0, slope} : '0) | (two ? {slope, 1'b0} : '0);
      rows[j] = WIDTH'({!negative, magnitude ^ {(SLOPE_WIDTH + 1){negative}}}) << (2 * j);
      carries[2 * j] = carries[2 * j] ^ negative;
    end
    rows[DIGITS] = carries;
    rows[DIGITS + 1] = WIDTH'(base) << 10;
  end

  rld_compressor #(
    .ROWS(DIGITS + 2),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    sum_q <= sum;
    carry_q <= carry;
    value <= total[BASE_WIDTH+9:10];
  end

endmodule
