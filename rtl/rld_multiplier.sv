module rld_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [19:0] a,
  input  logic [15:0] b,
  output logic [35:0] product
);

  logic [19:0] a_q;
  logic [15:0] b_q;
  logic [15:0][35:0] partial;
  logic [35:0] sum;
  logic [35:0] carry;
  logic [35:0] sum_q;
  logic [35:0] carry_q;

  // partial products
  always_comb begin
    for (int i = 0; i < 16; i++)
      partial[i] = b_q[i] ? 36'(a_q) << i : '0;
  end

  rld_compressor #(
    .ROWS(16),
    .WIDTH(36)
  ) u_tree (
    .rows(partial),
    .sum(sum),
    .carry(carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
      sum_q <= '0;
      carry_q <= '0;
      product <= '0;
    end else if (enable) begin
      a_q <= a;
      b_q <= b;
      sum_q <= sum;
      carry_q <= carry;
      product <= sum_q + carry_q;
    end
  end

endmodule
