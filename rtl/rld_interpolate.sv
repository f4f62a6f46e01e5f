module rld_interpolate #(
  parameter int BASE_WIDTH = 16,
  parameter int SLOPE_WIDTH = 10,
  parameter bit DESCENDING = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [BASE_WIDTH-1:0] base,
  input  logic [SLOPE_WIDTH-1:0] slope,
  input  logic [9:0]            fraction,
  output logic [BASE_WIDTH-1:0] value
);

  // value = (base * 1024 -/+ slope * fraction) / 1024, rounded down
  localparam int WIDTH = BASE_WIDTH + 11;
  localparam int ROWS = 12;

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic [WIDTH-1:0] total;

  // a descending table subtracts each partial product as its complement plus one
  always_comb begin
    rows[0] = WIDTH'(base) << 10;
    for (int i = 0; i < 10; i++) begin
      if (DESCENDING)
        rows[i + 1] = fraction[i] ? ~(WIDTH'(slope) << i) : '1;
      else
        rows[i + 1] = fraction[i] ? WIDTH'(slope) << i : '0;
    end
    rows[11] = DESCENDING ? WIDTH'(10) : '0;
  end

  rld_compressor #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
      value <= '0;
    end else if (enable) begin
      sum_q <= sum;
      carry_q <= carry;
      value <= total[BASE_WIDTH+9:10];
    end
  end

endmodule
