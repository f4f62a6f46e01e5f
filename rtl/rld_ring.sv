module rld_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        core_free_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [3:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [3:0]  ring_out_data,
  output logic        chain_out_valid,
  output logic [3:0]  chain_out_data,
  input  logic        chain_in_valid,
  input  logic [3:0]  chain_in_data,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  output logic        wake
);

  logic ring_reset_n;

  rld_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_reset_n)
  );

  // pin registers
  logic pin_valid_q;
  logic [3:0] pin_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      pin_valid_q <= 1'b0;
      pin_data_q <= 4'd0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 4'd0;
    end else begin
      pin_valid_q <= ring_in_valid;
      pin_data_q <= ring_in_data;
      ring_out_valid <= chain_in_valid;
      ring_out_data <= chain_in_data;
    end
  end

  rld_ring_node #(
    .MASTER(1'b1)
  ) u_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .in_valid(pin_valid_q),
    .in_data(pin_data_q),
    .out_valid(chain_out_valid),
    .out_data(chain_out_data),
    .core_free_clk(core_free_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .wake(wake)
  );

endmodule
