set core_period 941
set ev_period 2000
set ring_period 10000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ev_clk -period $ev_period [get_ports ev_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28.23 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks ev_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ev_clk ring_clk}]

# mode
# Scan is off in the functional mode, which opens the gate only through its
# enable and passes ev_clk and ring_clk through u_ev_clk_mux and
# u_ring_clk_mux.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The muxes' scan inputs hang on the core_clk pin. scan_mode holds them off,
# but OpenSTA's clock network passes core_clk through them regardless, which
# would put core_clk on every ev_clk and ring_clk register as a second
# clock. The scan arc of each mux is therefore disabled in this mode.
set_disable_timing -from B1 -to Y [get_cells {u_ev_clk_mux/u_mux u_ring_clk_mux/u_mux}]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl

# core_clk ports, registered on both sides of the boundary
set core_inputs [get_ports {core_rst_n evict0_credit evict1_credit ctl_flush}]
set core_outputs [get_ports {evict0_valid evict0_addr[*] evict0_data[*] evict1_valid evict1_addr[*] evict1_data[*] ctl_flushed ctl_wake}]
set core_budget [expr {0.6 * $core_period}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# scan ports
# Chains start and end on core_clk flops. The top passes scan_in and
# scan_out to its pins without a register, so of each period the partition
# keeps 60%, the top's wires 20% and the outside 20%.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# event port, source-synchronous with ev_clk
set ev_inputs [get_ports {ev_data[*] ev_valid}]
set_input_delay -clock ev_clk -max 900 $ev_inputs
set_input_delay -clock ev_clk -min 0 $ev_inputs
set_output_delay -clock ev_clk -max 900 [get_ports ev_credit]
set_output_delay -clock ev_clk -min 0 [get_ports ev_credit]

# ring ports, registered on both sides of the boundary
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set ring_budget [expr {0.6 * $ring_period}]
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max $ring_budget $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max $ring_budget $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# raw resets
set_input_delay -clock ev_clk 0 [get_ports ev_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# ev_rst_n and ring_rst_n are asynchronous and reach only the reset
# synchronizers, so each is bounded by the fastest clock it meets there and
# has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports ev_rst_n]
set_false_path -hold -from [get_ports ev_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# crossings
# Gray pointers and FIFO words pass between ev_clk and core_clk, and ring
# requests, acknowledges and their held data between ring_clk and core_clk.
# Each path is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ev_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ev_clk]
set_false_path -hold -from [get_clocks ev_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ev_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
