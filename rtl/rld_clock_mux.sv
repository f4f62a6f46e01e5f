module rld_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select_scan,
  output logic clk_out
);

  // select is static in every mode, so no glitch-free switch is needed
  assign clk_out = select_scan ? scan_clk : functional_clk;

endmodule
