module rld_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic        in_first,
  input  logic        in_line_end,
  output logic        in_ready,
  output logic        res_valid,
  output logic [47:0] res_data,
  output logic        res_frame,
  output logic        res_line,
  input  logic        res_ready,
  output logic        busy
);

  logic load;

  // the output register loads only while empty, so res_ready reaches nothing but res_valid
  assign in_ready = !res_valid;
  assign load = in_valid && !res_valid;

  always_ff @(posedge clk) begin
    if (load)
      res_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_frame <= 1'b0;
      res_line <= 1'b0;
    end else if (load) begin
      res_frame <= in_first;
      res_line <= in_line_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= load || (res_valid && !res_ready);
  end

  assign busy = res_valid;

endmodule
