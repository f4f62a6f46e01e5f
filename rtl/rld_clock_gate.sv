module rld_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_next,
  input  logic test_enable,
  output logic gated_clk
);

  // enable register beside the gate, on the ungated branch
  logic enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_q <= 1'b1;
    else
      enable_q <= enable_next;
  end

  ICGx2_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable_q),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
