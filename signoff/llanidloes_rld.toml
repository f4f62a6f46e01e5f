include = "signoff/llanidloes_rld.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/llanidloes_rld/1_synth.v"
odb = "build/llanidloes_rld/6_final.odb"
gds = "build/llanidloes_rld/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llanidloes_rld.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llanidloes_rld.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rld_channel"
lef = "build/rld_channel/views/rld_channel.lef"
gds = "build/rld_channel/6_final.gds"
lib = { slow = "build/rld_channel/views/rld_channel_slow.lib", fast = "build/rld_channel/views/rld_channel_fast.lib", typical = "build/rld_channel/views/rld_channel_typical.lib" }

# scan ports in the functional mode: registered at the partitions and the top
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1882]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1882]

# shift: every port on scan_clk, a fifth of its period outside
[[timing.port]]
name = ["scan_in*", "ev_data*", "ev_valid*", "res_ready", "ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*", "ev_credit*", "res_valid", "res_data*", "res_frame", "res_line", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped after the floorplan and stitched after global placement"
