Partition clock tree and routing
================================

The placed partition was taken through ``make cts-channel route-channel
final-channel views-channel`` (4 threads). The stock tree builder gave a mean
insertion of 257 ps with two buffers between the pin and the regional gate.
The clock stage now places the gate under the ``core_clk`` pin, removes those
two buffers (about 70 ps), trims delay buffers on the ungated branch until it
matches the gated leaves, and pads the ``ring_clk`` root so that shift-mode
crossings are balanced.

================================ ============== ========== ==========
stage                            setup SS (ps)  hold SS    hold FF
================================ ============== ========== ==========
clock tree, placement parasitics +101.7         +29.7      +11.3
global route                     +48.9          +25.6      +11.4
final, extracted                 +82.8          +29.9      +7.4
================================ ============== ========== ==========

Detailed routing converged in 22 minutes, with markers falling 6,556, 585,
247, 2, 0, and global routing had no overflow (M2 52%, M3 43%, M4 18%). The
routed partition has 109.7 mm of wire and 256,518 vias. Clock insertion at
SS is 192 ps for core_clk (plan about 210), registers between 184.4 and 217.0
ps, and the worst clock-pin slew is 54.3 ps at SS.

A whole ``signoff run`` on this layout (``build/signoff_full_channel2``) passed
placement, size, structure, design, equivalence, grid, LVS, electrical,
parasitics, corners, crossings, constraints, clocks, SDC, exceptions,
coverage, bench and power, and failed slack in the shift mode only::

   fail hold/shift/FF: -0.013768 ns, u_ring_node/acknowledge_q -> u_ring_node/u_acknowledge_sync/stage1_q; 10 of 9067 endpoints miss

The flow repairs hold with the functional constraints alone, and in shift
every crossing becomes a path within scan_clk. An ECO stage that repairs hold
under the shift constraints on the routed database follows.
