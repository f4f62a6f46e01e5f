module rld_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic align1_q;
  logic align2_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // two plain stages align the assertion edge to the clock as well, so no
  // synchronous-reset flop sees the asynchronous edge near its clock edge
  always_ff @(posedge clk) begin
    align1_q <= stage2_q;
    align2_q <= align1_q;
  end

  // resets are held inactive during scan shift
  assign rst_n = align2_q | test_mode;

endmodule
