set scan_period 10000

# clocks
# In shift, scan_clk reaches the partition through its core_clk pin alone:
# the top muxes it onto core_clk, and u_ev_clk_mux and u_ring_clk_mux take
# it from that pin in place of ev_clk and ring_clk, so the ev and ring trees
# hang below the core_clk pin in this mode.
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# The scan clock reaches the pin through the top's port path, mux and trunk,
# whose buffers pass a fall more slowly than a rise, so its falling edge
# comes late against the rising one. That counts only on the half-cycle
# paths through the lockup latches, which open on the falling edge. The top
# builds the scan clock's port path from inverter pairs (its cts.tcl), which
# leaves a lag of the fall behind the rise at the pin of some 14 ps at both
# SS and FF, against 28.9 ps (SS) and 18.4 ps (FF) with the port path's
# buffers. With that path and this latency, flat timing of the routed top
# of f5191cc, its two wire buffers swapped for inverters in the timing
# session, read those paths 1.5 ps worse (SS) and 2.2 ps better (FF) than
# the partition alone.
set_clock_latency -source -late -fall 21 [get_clocks scan_clk]

# mode
# Shift holds scan_mode and scan_en high, which opens u_core_gate through its
# test enable and selects the core_clk pin in u_ev_clk_mux and u_ring_clk_mux.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# ev_clk and ring_clk are idle and deselected during shift
set_case_analysis 0 [get_ports ev_clk]
set_case_analysis 0 [get_ports ring_clk]
# the raw resets are held inactive during shift
set_case_analysis 1 [get_ports ev_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl

# functional ports, registered on both sides of the boundary
set inputs [get_ports {core_rst_n evict0_credit evict1_credit ctl_flush ev_data[*] ev_valid ring_in_valid ring_in_data[*]}]
set outputs [get_ports {ev_credit evict0_valid evict0_addr[*] evict0_data[*] evict1_valid evict1_addr[*] evict1_data[*] ctl_flushed ctl_wake ring_out_valid ring_out_data[*]}]
set budget [expr {0.6 * $scan_period}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan ports
# The top passes scan_in and scan_out to its pins without a register, so of
# each period the partition keeps 60%, the top's wires 20% and the outside 20%.
set scan_budget [expr {0.4 * $scan_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
