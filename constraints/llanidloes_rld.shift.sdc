set scan_period 10000
set quadrants {0 1 2 3}

# clocks
# In shift, scan_clk replaces core_clk and ring_clk at u_core_clk_mux and
# u_ring_clk_mux, and reaches each partition on its core_clk pin, where it
# replaces ev_clk and ring_clk as well.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode
# Shift holds scan_mode and scan_en high, which selects scan_clk in every
# clock mux and opens every regional gate through its test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# the functional clocks are idle and deselected during shift
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports ring_clk]
foreach quadrant $quadrants {
  set_case_analysis 0 [get_ports ev_clk$quadrant]
}
# The event ports are held idle during shift. Inside each partition they
# reach only scan flops, whose scan input scan_en selects, and the
# partitions' views time them against the ev_clk pin alone, which is idle.
foreach quadrant $quadrants {
  set_case_analysis 0 [get_ports "ev_valid$quadrant ev_data${quadrant}[*]"]
}
# the raw resets are held inactive during shift
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]
foreach quadrant $quadrants {
  set_case_analysis 1 [get_ports ev_rst_n$quadrant]
}

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# every other port
# The partitions take 60% of the period for their part of scan_in[15:0] and
# scan_out[15:0] and the top's wires 20%, which leaves 20% at the pins.
set inputs [get_ports {scan_in[*] ev_data* ev_valid* res_ready ring_in_valid ring_in_data[*]}]
set budget [expr {0.2 * $scan_period}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
