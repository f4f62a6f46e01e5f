module rld_bank_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_valid,
  input  logic         issue_clear,
  input  logic [7:0]   issue_word,
  input  logic         issue_half,
  input  logic [2:0]   issue_tag,
  input  logic [63:0]  fetch_delta,
  output logic         port_free,
  output logic         return_valid,
  output logic [63:0]  return_record,
  output logic [2:0]   return_tag,
  output logic         busy,
  output logic         init_done,
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data,
  input  logic [127:0] sram_read_data
);

  localparam int GATE_A_MSB = rld_pkg::GATE_A_LSB + rld_pkg::GATE_A_BITS - 1;
  localparam int GATE_B_MSB = rld_pkg::GATE_B_LSB + rld_pkg::GATE_B_BITS - 1;
  localparam int BACKGROUND_MSB = rld_pkg::BACKGROUND_LSB + rld_pkg::BACKGROUND_BITS - 1;
  localparam int MOMENT_MSB = rld_pkg::MOMENT_LSB + rld_pkg::MOMENT_BITS - 1;

  // fetch stage
  logic       fetch_valid;
  logic       fetch_clear;
  logic [7:0] fetch_word;
  logic       fetch_half;
  logic [2:0] fetch_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_clear <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_clear <= issue_clear;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= issue_word;
    fetch_half <= issue_half;
    fetch_tag <= issue_tag;
  end

  // update stage control
  logic       update_valid;
  logic       update_clear;
  logic [7:0] update_word;
  logic       update_half;
  logic [2:0] update_tag;
  logic       init_last;

  // the memory clear runs through the update stage as 256 writes of a zero
  // word, counting words in update_word
  assign init_last = update_valid & (update_word == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      update_valid <= 1'b0;
      update_clear <= 1'b0;
      return_valid <= 1'b0;
      update_word <= '0;
    end else if (!init_done) begin
      init_done <= init_last;
      update_valid <= !init_last;
      update_clear <= 1'b1;
      return_valid <= 1'b0;
      update_word <= update_word + {7'd0, update_valid};
    end else begin
      update_valid <= fetch_valid;
      update_clear <= fetch_clear;
      return_valid <= fetch_valid & fetch_clear;
      update_word <= fetch_word;
    end
  end

  always_ff @(posedge clk) begin
    update_half <= fetch_half;
    update_tag <= fetch_tag;
  end

  // fetched record and other half, with forwarding
  // a read issued one cycle behind an update of the same word misses that
  // write, so both halves are taken from the update stage instead; with no
  // fetch they are zero, which is also the data of the memory clear
  logic         same_word;
  logic         same_half;
  logic         take_memory;
  logic         take_same_half;
  logic         take_other_half;
  logic [63:0]  memory_old;
  logic [63:0]  memory_other;
  logic [63:0]  update_old;
  logic [63:0]  update_other;
  logic [63:0]  update_delta;
  logic [63:0]  update_new;

  assign same_word = update_valid & (fetch_word == update_word);
  assign same_half = fetch_half == update_half;
  assign take_memory = fetch_valid & !same_word;
  assign take_same_half = fetch_valid & same_word & same_half;
  assign take_other_half = fetch_valid & same_word & !same_half;

  assign memory_old = fetch_half ? sram_read_data[127:64] : sram_read_data[63:0];
  assign memory_other = fetch_half ? sram_read_data[63:0] : sram_read_data[127:64];

  always_ff @(posedge clk) begin
    update_old <= ({64{take_memory}} & memory_old) | ({64{take_same_half}} & update_new) | ({64{take_other_half}} & update_other);
    update_other <= ({64{take_memory}} & memory_other) | ({64{take_same_half}} & update_other) | ({64{take_other_half}} & update_new);
    update_delta <= fetch_delta;
  end

  // field adders with whole-record saturation
  logic [rld_pkg::GATE_A_BITS:0]     gate_a_sum;
  logic [rld_pkg::GATE_B_BITS:0]     gate_b_sum;
  logic [rld_pkg::BACKGROUND_BITS:0] background_sum;
  logic [rld_pkg::MOMENT_BITS:0]     moment_sum;
  logic                              overflow;
  logic [63:0]                       sum_record;

  assign gate_a_sum = {1'b0, update_old[GATE_A_MSB:rld_pkg::GATE_A_LSB]} + {1'b0, update_delta[GATE_A_MSB:rld_pkg::GATE_A_LSB]};
  assign gate_b_sum = {1'b0, update_old[GATE_B_MSB:rld_pkg::GATE_B_LSB]} + {1'b0, update_delta[GATE_B_MSB:rld_pkg::GATE_B_LSB]};
  assign background_sum = {1'b0, update_old[BACKGROUND_MSB:rld_pkg::BACKGROUND_LSB]} + {1'b0, update_delta[BACKGROUND_MSB:rld_pkg::BACKGROUND_LSB]};
  assign moment_sum = {1'b0, update_old[MOMENT_MSB:rld_pkg::MOMENT_LSB]} + {1'b0, update_delta[MOMENT_MSB:rld_pkg::MOMENT_LSB]};

  assign overflow = gate_a_sum[rld_pkg::GATE_A_BITS] | gate_b_sum[rld_pkg::GATE_B_BITS] | background_sum[rld_pkg::BACKGROUND_BITS] | moment_sum[rld_pkg::MOMENT_BITS];

  assign sum_record = {moment_sum[rld_pkg::MOMENT_BITS-1:0], background_sum[rld_pkg::BACKGROUND_BITS-1:0], gate_b_sum[rld_pkg::GATE_B_BITS-1:0], gate_a_sum[rld_pkg::GATE_A_BITS-1:0]};
  assign update_new = (sum_record | {64{overflow}}) & {64{!update_clear}};

  // macro port
  assign sram_enable = update_valid | issue_valid;
  assign sram_write = update_valid;
  assign sram_address = update_valid ? update_word : issue_word;
  assign sram_write_data = update_half ? {update_new, update_other} : {update_other, update_new};

  assign port_free = init_done & !update_valid;

  assign return_record = update_old & {64{return_valid}};
  assign return_tag = update_tag & {3{return_valid}};
  assign busy = fetch_valid | update_valid | !init_done;

endmodule
