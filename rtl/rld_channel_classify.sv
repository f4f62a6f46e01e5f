module rld_channel_classify
  import rld_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      advance,
  input  logic                      read,
  input  logic [24:0]               read_event,
  input  logic [63:0][TDC_BITS-1:0] offset,
  input  logic [TDC_BITS-1:0]       a_start,
  input  logic [TDC_BITS-1:0]       a_end,
  input  logic [TDC_BITS-1:0]       b_start,
  input  logic [TDC_BITS-1:0]       b_end,
  input  logic [TDC_BITS-1:0]       background_start,
  input  logic [TDC_BITS-1:0]       background_end,
  output logic                      event_valid,
  output logic [PIXEL_BITS-1:0]     event_pixel,
  output logic                      event_gate_a,
  output logic                      event_gate_b,
  output logic                      event_background,
  output logic [TDC_BITS-1:0]       event_moment,
  output logic                      reject,
  output logic                      busy
);

  // unpacked event
  logic unpack_valid_q;
  logic [PIXEL_BITS-1:0] unpack_pixel_q;
  logic [TDC_BITS-1:0] unpack_tdc_q;
  logic unpack_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_valid_q <= 1'b0;
      unpack_pixel_q <= '0;
      unpack_tdc_q <= '0;
      unpack_error_q <= 1'b0;
    end else if (advance) begin
      unpack_valid_q <= read && read_event[FLAG_PRESENT];
      if (read) begin
        unpack_pixel_q <= read_event[PIXEL_LSB +: PIXEL_BITS];
        unpack_tdc_q <= read_event[TDC_LSB +: TDC_BITS];
        unpack_error_q <= read_event[FLAG_ERROR];
      end
    end
  end

  // offset lookup
  logic offset_valid_q;
  logic [PIXEL_BITS-1:0] offset_pixel_q;
  logic [TDC_BITS-1:0] offset_tdc_q;
  logic offset_error_q;
  logic [TDC_BITS-1:0] offset_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid_q <= 1'b0;
      offset_pixel_q <= '0;
      offset_tdc_q <= '0;
      offset_error_q <= 1'b0;
      offset_value_q <= '0;
    end else if (advance) begin
      offset_valid_q <= unpack_valid_q;
      offset_pixel_q <= unpack_pixel_q;
      offset_tdc_q <= unpack_tdc_q;
      offset_error_q <= unpack_error_q;
      offset_value_q <= offset[unpack_pixel_q[5:0]];
    end
  end

  // corrected time, signed 13 bits
  logic correct_valid_q;
  logic [PIXEL_BITS-1:0] correct_pixel_q;
  logic correct_error_q;
  logic [TDC_BITS:0] correct_time_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_valid_q <= 1'b0;
      correct_pixel_q <= '0;
      correct_error_q <= 1'b0;
      correct_time_q <= '0;
    end else if (advance) begin
      correct_valid_q <= offset_valid_q;
      correct_pixel_q <= offset_pixel_q;
      correct_error_q <= offset_error_q;
      correct_time_q <= {1'b0, offset_tdc_q} - {1'b0, offset_value_q};
    end
  end

  // classify
  logic [TDC_BITS-1:0] time_code;
  logic negative;
  logic [TDC_BITS:0] moment_difference;
  logic in_gate_a;
  logic in_gate_b;
  logic in_background;
  logic accepted;

  assign time_code = correct_time_q[TDC_BITS-1:0];
  assign negative = correct_time_q[TDC_BITS];
  assign moment_difference = {1'b0, time_code} - {1'b0, a_start};
  assign in_gate_a = time_code >= a_start && time_code < a_end;
  assign in_gate_b = time_code >= b_start && time_code < b_end;
  assign in_background = time_code >= background_start && time_code < background_end;
  assign accepted = !correct_error_q && !negative && (in_gate_a || in_gate_b || in_background);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_pixel <= '0;
      event_gate_a <= 1'b0;
      event_gate_b <= 1'b0;
      event_background <= 1'b0;
      event_moment <= '0;
      reject <= 1'b0;
    end else begin
      reject <= advance && correct_valid_q && !accepted;
      if (advance) begin
        event_valid <= correct_valid_q && accepted;
        event_pixel <= correct_pixel_q;
        event_gate_a <= in_gate_a;
        event_gate_b <= !in_gate_a && in_gate_b;
        event_background <= !in_gate_a && !in_gate_b;
        event_moment <= (in_gate_a || in_gate_b) && !moment_difference[TDC_BITS] ? moment_difference[TDC_BITS-1:0] : '0;
      end
    end
  end

  assign busy = unpack_valid_q || offset_valid_q || correct_valid_q || event_valid || reject;

endmodule
