module rld_compressor #(
  parameter int ROWS = 16,
  parameter int WIDTH = 36
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // carry-save tree: full adders on groups of three rows until two are left
  localparam int LEVELS = 12;

  logic [ROWS-1:0][WIDTH-1:0] level_rows;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic [WIDTH-1:0] third;
  int count;
  int next;

  always_comb begin
    level_rows = rows;
    first = '0;
    second = '0;
    third = '0;
    count = ROWS;
    next = 0;
    for (int level = 0; level < LEVELS; level++) begin
      if (count > 2) begin
        next = 0;
        for (int i = 0; i < ROWS; i += 3) begin
          if (i + 2 < count) begin
            first = level_rows[i];
            second = level_rows[i + 1];
            third = level_rows[i + 2];
            level_rows[next] = first ^ second ^ third;
            level_rows[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
            next += 2;
          end else if (i < count) begin
            level_rows[next] = level_rows[i];
            if (i + 1 < count)
              level_rows[next + 1] = level_rows[i + 1];
            next += count - i;
          end
        end
        count = next;
      end
    end
    sum = level_rows[0];
    carry = level_rows[1];
  end

endmodule
