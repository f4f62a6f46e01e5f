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
