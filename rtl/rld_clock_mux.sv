module rld_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select_scan,
  output logic clk_out
);

  // Select is static in every mode, so no glitch-free switch is needed. The
  // mux is built of named kit cells, one AND-OR cell on the clock path, so
  // that a constraint can name its scan arc (u_mux B1 to Y): where scan_clk is
  // a clocked pin, as at a partition's core_clk pin, OpenSTA's clock network
  // passes it through the mux although scan_mode holds the select at 0.
  logic select_functional;

  INVx2_ASAP7_75t_R u_select_inv (
    .A(select_scan),
    .Y(select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(functional_clk),
    .A2(select_functional),
    .B1(scan_clk),
    .B2(select_scan),
    .Y(clk_out)
  );

endmodule
