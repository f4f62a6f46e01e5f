`timescale 1ns/1ps

module gate_check_tb;

  localparam int QUADRANTS = 4;
  localparam int BANKS = 8;
  localparam int REGIONS = 14;
  localparam int PROBES = 26;
  localparam int RESET_MARGIN = 6;
  localparam int END_QUIET = 500;

  llanidloes_rld_tb bench ();

  // enable terms at the unit boundaries of the top
  logic core_clk;
  logic core_rst_dist_n;
  logic [QUADRANTS-1:0] ctl_wake;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_init_done;
  logic sequencer_busy;
  logic solver_busy;
  logic result_busy;
  logic ring_wake;

  assign core_clk = bench.dut.core_clk_root;
  assign core_rst_dist_n = bench.dut.core_rst_dist_n;
  assign ctl_wake = bench.dut.ctl_wake;
  assign bank_busy = bench.dut.bank_busy;
  assign bank_init_done = bench.dut.bank_init_done;
  assign sequencer_busy = bench.dut.sequencer_busy;
  assign solver_busy = bench.dut.solver_busy;
  assign result_busy = bench.dut.result_busy;
  assign ring_wake = bench.dut.ring_wake;

  // gate outputs and the clock pins they feed
  logic [PROBES-1:0] probe_clk;

  assign probe_clk[0] = bench.dut.g_bank_gate[0].u_gate.gated_clk;
  assign probe_clk[1] = bench.dut.g_bank_gate[1].u_gate.gated_clk;
  assign probe_clk[2] = bench.dut.g_bank_gate[2].u_gate.gated_clk;
  assign probe_clk[3] = bench.dut.g_bank_gate[3].u_gate.gated_clk;
  assign probe_clk[4] = bench.dut.g_bank_gate[4].u_gate.gated_clk;
  assign probe_clk[5] = bench.dut.g_bank_gate[5].u_gate.gated_clk;
  assign probe_clk[6] = bench.dut.g_bank_gate[6].u_gate.gated_clk;
  assign probe_clk[7] = bench.dut.g_bank_gate[7].u_gate.gated_clk;
  assign probe_clk[8] = bench.dut.u_bank0.clk;
  assign probe_clk[9] = bench.dut.u_bank1.clk;
  assign probe_clk[10] = bench.dut.u_bank2.clk;
  assign probe_clk[11] = bench.dut.u_bank3.clk;
  assign probe_clk[12] = bench.dut.u_bank4.clk;
  assign probe_clk[13] = bench.dut.u_bank5.clk;
  assign probe_clk[14] = bench.dut.u_bank6.clk;
  assign probe_clk[15] = bench.dut.u_bank7.clk;
  assign probe_clk[16] = bench.dut.u_sequencer_gate.gated_clk;
  assign probe_clk[17] = bench.dut.u_sequencer.clk;
  assign probe_clk[18] = bench.dut.u_ring.core_clk;
  assign probe_clk[19] = bench.dut.u_solver_gate.gated_clk;
  assign probe_clk[20] = bench.dut.u_solver.clk;
  assign probe_clk[21] = bench.dut.u_result.clk;
  assign probe_clk[22] = bench.dut.u_channel0.u_core_gate.gated_clk;
  assign probe_clk[23] = bench.dut.u_channel1.u_core_gate.gated_clk;
  assign probe_clk[24] = bench.dut.u_channel2.u_core_gate.gated_clk;
  assign probe_clk[25] = bench.dut.u_channel3.u_core_gate.gated_clk;

  function automatic int region_of(input int probe);
    if (probe < 16)
      return probe % BANKS;
    if (probe < 19)
      return 8;
    if (probe < 22)
      return 9;
    return 10 + probe - 22;
  endfunction

  function automatic string probe_name(input int probe);
    string names [PROBES];
    names = '{"g_bank_gate[0] output", "g_bank_gate[1] output", "g_bank_gate[2] output",
              "g_bank_gate[3] output", "g_bank_gate[4] output", "g_bank_gate[5] output",
              "g_bank_gate[6] output", "g_bank_gate[7] output", "u_bank0 clock pin",
              "u_bank1 clock pin", "u_bank2 clock pin", "u_bank3 clock pin", "u_bank4 clock pin",
              "u_bank5 clock pin", "u_bank6 clock pin", "u_bank7 clock pin",
              "u_sequencer_gate output", "u_sequencer clock pin", "u_ring core clock pin",
              "u_solver_gate output", "u_solver clock pin", "u_result clock pin",
              "u_channel0 gate output", "u_channel1 gate output", "u_channel2 gate output",
              "u_channel3 gate output"};
    return names[probe];
  endfunction

  function automatic string region_name(input int region);
    if (region < BANKS)
      return $sformatf("bank %0d", region);
    if (region == 8)
      return "sequencer";
    if (region == 9)
      return "solver";
    return $sformatf("partition %0d", region - 10);
  endfunction

  // the bench's failure path, taken once because $finish ends the run only after this time step
  bit failed;

  initial failed = 1'b0;

  task automatic gate_fail(input string reason);
    if (!failed)
      bench.fail(reason);
    failed = 1'b1;
  endtask

  // edges of each probe
  int rises [PROBES];
  real rise_time [PROBES];
  real core_rise_time;

  initial begin
    core_rise_time = -1.0;
    for (int i = 0; i < PROBES; i++) begin
      rises[i] = 0;
      rise_time[i] = 0.0;
    end
  end

  always @(posedge core_clk)
    core_rise_time = $realtime;

  // a gated clock rises only with core_clk
  for (genvar i = 0; i < PROBES; i++) begin : g_probe
    always @(posedge probe_clk[i]) begin
      if (core_clk !== 1'b1)
        gate_fail($sformatf("%s rises while core_clk is %b", probe_name(i), core_clk));
      rises[i] = rises[i] + 1;
      rise_time[i] = $realtime;
    end
  end

  // enable terms of each region, as rld_gate_ctrl and the partitions take them
  logic [REGIONS-1:0] wanted;
  logic [REGIONS-1:0] wanted_1;
  logic [REGIONS-1:0] wanted_2;
  logic [REGIONS-1:0] wanted_3;
  logic [REGIONS-1:0] expected;
  logic [REGIONS-1:0] edge_seen;
  logic clearing;
  int since_reset;
  longint cycles_checked;
  longint stopped_cycles [REGIONS];
  int stopped_run [REGIONS];

  initial begin
    wanted_1 = '1;
    wanted_2 = '1;
    wanted_3 = '1;
    since_reset = 0;
    cycles_checked = 0;
    for (int r = 0; r < REGIONS; r++) begin
      stopped_cycles[r] = 0;
      stopped_run[r] = 0;
    end
  end

  always_comb begin
    clearing = ~&bank_init_done;
    for (int b = 0; b < BANKS; b++)
      wanted[b] = ctl_wake[b / 2] | bank_busy[b] | sequencer_busy | clearing;
    wanted[8] = sequencer_busy | ring_wake | clearing;
    wanted[9] = solver_busy | result_busy | sequencer_busy | ring_wake | clearing;
    for (int q = 0; q < QUADRANTS; q++)
      wanted[10 + q] = ctl_wake[q];
  end

  // Each cycle is judged at the falling edge after it, with every flop
  // settled. A top region's terms are registered in rld_gate_ctrl and again
  // in the gate's enable register, so the terms of cycle k decide the edge
  // that closes cycle k + 2, and a region gets two more edges after its last
  // term falls. A partition's gate registers its wake request once, as
  // ctl_wake does, so its clock closes exactly the cycles with ctl_wake high.
  always @(negedge core_clk) begin
    for (int i = 0; i < PROBES; i++) begin
      if (rises[i] > 1)
        gate_fail($sformatf("%s rises %0d times in one core_clk cycle", probe_name(i), rises[i]));
      if (rises[i] == 1 && rise_time[i] != core_rise_time)
        gate_fail($sformatf("%s rises at %0.3f ns, core_clk at %0.3f ns", probe_name(i), rise_time[i],
                             core_rise_time));
    end

    for (int r = 0; r < REGIONS; r++)
      expected[r] = r < 10 ? wanted_3[r] : wanted_1[r];
    for (int r = 0; r < REGIONS; r++)
      edge_seen[r] = 1'b0;
    for (int i = 0; i < PROBES; i++)
      if (rises[i] != 0)
        edge_seen[region_of(i)] = 1'b1;

    // the gates are held open through a core reset and leave it over a few cycles
    if (since_reset >= RESET_MARGIN) begin
      cycles_checked = cycles_checked + 1;
      for (int i = 0; i < PROBES; i++) begin
        if (rises[i] == 0 && expected[region_of(i)])
          gate_fail($sformatf("%s stopped while %s owes or is owed work", probe_name(i),
                               region_name(region_of(i))));
        if (rises[i] != 0 && !expected[region_of(i)])
          gate_fail($sformatf("%s still runs with %s idle", probe_name(i), region_name(region_of(i))));
      end
      for (int r = 0; r < REGIONS; r++) begin
        if (edge_seen[r]) begin
          stopped_run[r] = 0;
        end else begin
          stopped_cycles[r] = stopped_cycles[r] + 1;
          stopped_run[r] = stopped_run[r] + 1;
        end
      end
    end

    for (int i = 0; i < PROBES; i++)
      rises[i] = 0;
    wanted_3 = wanted_2;
    wanted_2 = wanted_1;
    wanted_1 = wanted;
    if (core_rst_dist_n !== 1'b1)
      since_reset = 0;
    else if (since_reset < RESET_MARGIN)
      since_reset = since_reset + 1;
  end

  // Every run ends with 500 quiet core cycles and 20 ring cycles after its
  // last ring response, so every region is asleep by then.
  final begin
    $display("gate check: %0d cycles judged", cycles_checked);
    for (int r = 0; r < REGIONS; r++) begin
      $display("gate check: %s stopped in %0d cycles, the last %0d of them in a row", region_name(r),
               stopped_cycles[r], stopped_run[r]);
      if (!failed && stopped_run[r] < END_QUIET)
        $display("BENCH FAIL %s clock ran in the last %0d cycles of the run", region_name(r), END_QUIET);
    end
  end

endmodule
