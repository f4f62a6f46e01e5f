module rld_channel_registers
  import rld_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]               reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]               reg_rdata,
  input  logic                      reject,
  input  logic                      entry_valid,
  input  logic                      flushing,
  input  logic                      fifo_not_empty,
  output logic [63:0][TDC_BITS-1:0] offset,
  output logic [TDC_BITS-1:0]       a_start,
  output logic [TDC_BITS-1:0]       a_end,
  output logic [TDC_BITS-1:0]       b_start,
  output logic [TDC_BITS-1:0]       b_end,
  output logic [TDC_BITS-1:0]       background_start,
  output logic [TDC_BITS-1:0]       background_end
);

  localparam logic [7:0] ADDR_A_START = 8'h40;
  localparam logic [7:0] ADDR_A_END = 8'h41;
  localparam logic [7:0] ADDR_B_START = 8'h42;
  localparam logic [7:0] ADDR_B_END = 8'h43;
  localparam logic [7:0] ADDR_BACKGROUND_START = 8'h44;
  localparam logic [7:0] ADDR_BACKGROUND_END = 8'h45;
  localparam logic [7:0] ADDR_REJECT_COUNT = 8'h48;
  localparam logic [7:0] ADDR_STATUS = 8'h49;

  logic write;
  logic offset_select;
  logic [15:0] reject_count_q;

  assign write = reg_valid && reg_write;
  assign offset_select = reg_addr[7:6] == 2'b00;

  // offsets and windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      a_start <= 12'h400;
      a_end <= 12'h800;
      b_start <= 12'h800;
      b_end <= 12'hC00;
      background_start <= 12'h000;
      background_end <= 12'h400;
    end else if (write) begin
      if (offset_select)
        offset[reg_addr[5:0]] <= reg_wdata[TDC_BITS-1:0];
      case (reg_addr)
        ADDR_A_START: a_start <= reg_wdata[TDC_BITS-1:0];
        ADDR_A_END: a_end <= reg_wdata[TDC_BITS-1:0];
        ADDR_B_START: b_start <= reg_wdata[TDC_BITS-1:0];
        ADDR_B_END: b_end <= reg_wdata[TDC_BITS-1:0];
        ADDR_BACKGROUND_START: background_start <= reg_wdata[TDC_BITS-1:0];
        ADDR_BACKGROUND_END: background_end <= reg_wdata[TDC_BITS-1:0];
        default: ;
      endcase
    end
  end

  // a reject in the cycle of a clearing write is kept
  always_ff @(posedge clk) begin
    if (!rst_n)
      reject_count_q <= '0;
    else if (write && reg_addr == ADDR_REJECT_COUNT)
      reject_count_q <= {15'd0, reject};
    else if (reject && reject_count_q != 16'hFFFF)
      reject_count_q <= reject_count_q + 16'd1;
  end

  // read data, the cycle after the access
  logic [TDC_BITS-1:0] offset_read;
  logic [15:0] read_value;

  assign offset_read = offset[reg_addr[5:0]];

  always_comb begin
    read_value = '0;
    if (offset_select)
      read_value = {4'd0, offset_read};
    else
      case (reg_addr)
        ADDR_A_START: read_value = {4'd0, a_start};
        ADDR_A_END: read_value = {4'd0, a_end};
        ADDR_B_START: read_value = {4'd0, b_start};
        ADDR_B_END: read_value = {4'd0, b_end};
        ADDR_BACKGROUND_START: read_value = {4'd0, background_start};
        ADDR_BACKGROUND_END: read_value = {4'd0, background_end};
        ADDR_REJECT_COUNT: read_value = reject_count_q;
        ADDR_STATUS: read_value = {13'd0, fifo_not_empty, flushing, entry_valid};
        default: read_value = '0;
      endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_rdata <= '0;
    else if (reg_valid)
      reg_rdata <= read_value;
  end

endmodule
