include = "signoff/rld_channel.limits.toml"
design = "designs/rld_channel.json"

[files]
synth = "build/rld_channel/1_synth.v"
odb = "build/rld_channel/6_final.odb"
gds = "build/rld_channel/6_final.gds"

# the top's memories, simulated by the bench around the partition
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/rld_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rld_channel.shift.sdc"]

# port budgets of the partition: each side of a registered boundary keeps 40%
[[timing.port]]
name = ["ev_data*", "ev_valid"]
modes = ["func"]
input_ns = [0.0, 0.9]
against = "pin"

[[timing.port]]
name = ["ev_credit"]
modes = ["func"]
output_ns = [0.0, 0.9]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "evict0_credit", "evict1_credit", "ctl_flush"]
modes = ["func"]
input_ns = [0.0, 0.5646]

[[timing.port]]
name = ["evict0_valid", "evict0_addr*", "evict0_data*", "evict1_valid", "evict1_addr*", "evict1_data*", "ctl_flushed", "ctl_wake"]
modes = ["func"]
output_ns = [0.0, 0.5646]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3764]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3764]

# shift: every functional port on scan_clk, registered on both sides
[[timing.port]]
name = ["core_rst_n", "evict0_credit", "evict1_credit", "ctl_flush", "ev_data*", "ev_valid", "ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["ev_credit", "evict0_valid", "evict0_addr*", "evict0_data*", "evict1_valid", "evict1_addr*", "evict1_data*", "ctl_flushed", "ctl_wake", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["ev_data[25]", "ev_data[26]", "ev_data[27]", "ev_data[28]", "ev_data[29]", "ev_data[30]", "ev_data[31]", "ev_data[57]", "ev_data[58]", "ev_data[59]", "ev_data[60]", "ev_data[61]", "ev_data[62]", "ev_data[63]"]
reason = "reserved flag bits 31:25 of each event, which the specification ignores"

# crossings
[[crossing]]
scheme = "reset"
from = ["ev_rst_n"]
to = ["u_ev_read_reset_sync.stage1_q", "u_ev_read_reset_sync.stage2_q", "u_ev_write_reset_sync.stage1_q", "u_ev_write_reset_sync.stage2_q"]
reason = "link reset pin, released through a synchronizer in ev_clk for the write side and in core_clk for the read side"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_q", "u_ring_reset_sync.stage2_q"]
reason = "ring reset pin, released through a synchronizer in ring_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_q"]
reason = "the partition's core reset taken into ev_clk by a two-flop synchronizer, so ev_credit stays low while it lasts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.read_gray_q", "u_ingest.write_gray_q"]
reason = "Gray-coded pointers of the eight-word ingest FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_q", "u_ring_node.request_q"]
reason = "four-phase request and acknowledge of the ring node's register access"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.memory_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.packet_q", "u_ring_node.request_write_q"]
reason = "request fields held by the ring side from the raised request until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_wdata"]
reason = "response data held by the core side from the raised acknowledge until the request drops, through a core reset as well"

# committed hand-off views, checked against the ones make handoff builds
[[rebuilt]]
committed = "views/rld_channel.lef"
built = "build/handoff/rld_channel/rld_channel.lef"

[[rebuilt]]
committed = "views/rld_channel_*.lib"
built = "build/handoff/rld_channel/rld_channel_*.lib"
