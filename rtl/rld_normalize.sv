module rld_normalize (
  input  logic        clk,
  input  logic [31:0] value,
  output logic [5:0]  index,
  output logic [9:0]  fraction,
  output logic [4:0]  zeros
);

  // coarse shift by 16, 8 and 4 in the first cycle, fine shift by 2 and 1 in the second
  logic [31:0] coarse;
  logic [2:0] coarse_zeros;
  logic [19:0] coarse_q;
  logic [2:0] coarse_zeros_q;
  logic [19:0] fine;
  logic [1:0] fine_zeros;

  always_comb begin
    coarse = value;
    coarse_zeros = '0;
    if (coarse[31:16] == '0) begin
      coarse = coarse << 16;
      coarse_zeros[2] = 1'b1;
    end
    if (coarse[31:24] == '0) begin
      coarse = coarse << 8;
      coarse_zeros[1] = 1'b1;
    end
    if (coarse[31:28] == '0) begin
      coarse = coarse << 4;
      coarse_zeros[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    coarse_q <= coarse[31:12];
    coarse_zeros_q <= coarse_zeros;
  end

  always_comb begin
    fine = coarse_q;
    fine_zeros = '0;
    if (fine[19:18] == '0) begin
      fine = fine << 2;
      fine_zeros[1] = 1'b1;
    end
    if (!fine[19]) begin
      fine = fine << 1;
      fine_zeros[0] = 1'b1;
    end
  end

  assign index = fine[18:13];
  assign fraction = fine[12:3];
  assign zeros = {coarse_zeros_q, fine_zeros};

endmodule
