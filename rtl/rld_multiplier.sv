module rld_multiplier (
  input  logic        clk,
  input  logic [19:0] a,
  input  logic [15:0] b,
  output logic [35:0] product
);

  // radix-4 booth: nine digits of the unsigned b, each row the complement
  // form of 0, a or 2a with its sign bit inverted, and one row of constants
  // and negation carries
  localparam int DIGITS = 9;
  localparam logic [35:0] SIGN_CONSTANT = 36'(-(36'h200000 * 36'h15555));

  logic [19:0] a_q;
  logic [15:0] b_q;
  logic [18:0] digit_bits;
  logic [DIGITS:0][35:0] rows;
  logic [35:0] sum;
  logic [35:0] carry;
  logic [35:0] sum_q;
  logic [35:0] carry_q;

  assign digit_bits = {2'b00, b_q, 1'b0};

  logic one;
  logic two;
  logic negative;
  logic [20:0] magnitude;
  logic [35:0] carries;

  always_comb begin
    carries = SIGN_CONSTANT;
    for (int j = 0; j < DIGITS; j++) begin
      one = digit_bits[2 * j + 1] ^ digit_bits[2 * j];
      two = (digit_bits[2 * j + 2] & !digit_bits[2 * j + 1] & !digit_bits[2 * j]) |
            (!digit_bits[2 * j + 2] & digit_bits[2 * j + 1] & digit_bits[2 * j]);
      negative = digit_bits[2 * j + 2];
      magnitude = (one ? {1'b0, a_q} : '0) | (two ? {a_q, 1'b0} : '0);
      rows[j] = 36'({!negative, magnitude ^ {21{negative}}}) << (2 * j);
      carries[2 * j] = carries[2 * j] ^ negative;
    end
    rows[DIGITS] = carries;
  end

  rld_compressor #(
    .ROWS(DIGITS + 1),
    .WIDTH(36)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    sum_q <= sum;
    carry_q <= carry;
    product <= sum_q + carry_q;
  end

endmodule
