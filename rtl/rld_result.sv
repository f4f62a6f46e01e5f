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

  localparam int DEPTH = 2;

  logic [DEPTH-1:0][49:0] entries;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] fill;
  logic push;
  logic pop;
  logic [1:0] fill_next;

  assign push = in_valid && in_ready;

  // the output register loads only while empty, so res_ready reaches nothing but res_valid
  assign pop = !res_valid && fill != '0;
  assign fill_next = fill + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= '0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        entries[write_pointer] <= {in_first, in_line_end, in_data};
        write_pointer <= !write_pointer;
      end
      if (pop)
        read_pointer <= !read_pointer;
      fill <= fill_next;
      in_ready <= fill_next < 2'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_data <= '0;
      res_frame <= 1'b0;
      res_line <= 1'b0;
    end else if (pop) begin
      {res_frame, res_line, res_data} <= entries[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= pop || (res_valid && !res_ready);
  end

  assign busy = fill != '0 || res_valid;

endmodule
