set core_period 941
set ev_period 2000
set ring_period 10000
set quadrants {0 1 2 3}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
foreach quadrant $quadrants {
  create_clock -name ev_clk$quadrant -period $ev_period [get_ports ev_clk$quadrant]
}
set ev_clocks [get_clocks ev_clk*]
set_clock_uncertainty -setup 28.23 [get_clocks core_clk]
set_clock_uncertainty -setup 60 $ev_clocks
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# With scan off in the functional mode, u_core_clk_mux and u_ring_clk_mux
# pass the functional clocks and every regional gate opens only through its
# enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is idle while scan is off
set_case_analysis 0 [get_ports scan_clk]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# event ports, source-synchronous, against the pin
foreach quadrant $quadrants {
  set inputs [get_ports "ev_data${quadrant}[*] ev_valid$quadrant"]
  set_input_delay -clock ev_clk$quadrant -max 900 $inputs
  set_input_delay -clock ev_clk$quadrant -min 0 $inputs
  set_output_delay -clock ev_clk$quadrant -max 900 [get_ports ev_credit$quadrant]
  set_output_delay -clock ev_clk$quadrant -min 0 [get_ports ev_credit$quadrant]
}

# result stream
set outside [at_mean_arrival core_clk]
set result_outputs [get_ports {res_valid res_data[*] res_frame res_line}]
set_output_delay {*}$outside -max 612 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 612 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# scan ports
# Chains start and end on core_clk flops, and u_channel0 to u_channel3 take
# 60% of the period for their part of scan_in[15:0] and scan_out[15:0], so
# the pins leave 20% to the outside.
set scan_budget [expr {0.2 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# register ring
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# raw resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
foreach quadrant $quadrants {
  set_input_delay -clock ev_clk$quadrant 0 [get_ports ev_rst_n$quadrant]
}
# The raw resets are asynchronous and reach only reset synchronizers, here
# and behind the partitions' pins, so each is bounded by the fastest clock it
# meets there and has no hold check. The partitions' pins are named, since
# their paths end inside the blocks.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay $ring_period -ignore_clock_latency -through [get_pins u_channel*/ring_rst_n]
set_false_path -hold -through [get_pins u_channel*/ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -through [get_pins u_channel*/ev_rst_n]
set_false_path -hold -through [get_pins u_channel*/ev_rst_n]

# crossings
# The ring master passes requests, acknowledges and their held data between
# ring_clk and core_clk. Each path is bounded by one core period and has no
# hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
