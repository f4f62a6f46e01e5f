module rld_gate_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] channel_wake,
  input  logic [7:0] bank_busy,
  input  logic [7:0] bank_init_done,
  input  logic       sequencer_busy,
  input  logic       solver_busy,
  input  logic       ring_wake,
  output logic [7:0] bank_enable,
  output logic       sequencer_enable,
  output logic       solver_enable
);

  logic init_hold;
  logic [3:0] channel_wake_q;
  logic [7:0] bank_term_q;
  logic sequencer_term_q;
  logic solver_term_q;

  assign init_hold = !(&bank_init_done);

  // the terms reset to 1, so every gate stays open through the reset and until
  // the banks have cleared their memories
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_wake_q <= 4'd0;
      bank_term_q <= 8'hFF;
      sequencer_term_q <= 1'b1;
      solver_term_q <= 1'b1;
    end else begin
      channel_wake_q <= channel_wake;
      bank_term_q <= bank_busy | {8{sequencer_busy | init_hold}};
      sequencer_term_q <= sequencer_busy | ring_wake | init_hold;
      solver_term_q <= solver_busy | sequencer_busy | ring_wake | init_hold;
    end
  end

  // banks 2q and 2q+1 follow quadrant q
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_enable[bank] = channel_wake_q[bank / 2] | bank_term_q[bank];
  end

  assign sequencer_enable = sequencer_term_q;
  assign solver_enable = solver_term_q;

endmodule
