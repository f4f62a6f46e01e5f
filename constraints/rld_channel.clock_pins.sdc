# clock edges at the partition's pins, as the top delivers them
# The models are written with the slew that the top delivers at each clock
# pin, from its fastest edge at FF (-min) to its slowest at SS (-max). The
# figures bound the release top's pins: core_clk 11 to 21 ps behind its
# taps, ev_clk 8 to 17 ps and ring_clk 11 to 68 ps. At an ideal edge the
# models' hold constraints at the ring ports came out some 10 ps kinder
# than flat timing.
set_input_transition -min 10 [get_ports core_clk]
set_input_transition -max 25 [get_ports core_clk]
set_input_transition -min 7 [get_ports ev_clk]
set_input_transition -max 20 [get_ports ev_clk]
set_input_transition -min 10 [get_ports ring_clk]
set_input_transition -max 70 [get_ports ring_clk]
