include = "signoff/llanidloes_rld.limits.toml"
design = "design.json"
patience = 4

# the build folder, another one by -D build=...
[vars]
build = "build/llanidloes_rld"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain changes clock domain"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
reason = "core reset pin, released through a synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset_sync.stage1_q", "u_ring.u_ring_reset_sync.stage2_q"]
reason = "ring reset pin, released through a synchronizer in ring_clk"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_channel*.ring_rst_n"]
reason = "ring reset pin into each partition, which releases it through its own synchronizer in ring_clk, listed and checked at the partition's level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.acknowledge_q", "u_ring.u_node.request_q"]
reason = "four-phase request and acknowledge of the ring master's register access"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.packet_q", "u_ring.u_node.request_write_q"]
reason = "request fields held by the ring side from the raised request until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.reg_wdata"]
reason = "response data held by the core side from the raised acknowledge until the request drops, through a core reset as well"

# supply bumps, 50 um apart on each rail, each a 16 um pad over its M9 strap;
# the points are those that flow/llanidloes_rld/pdn.tcl writes to reports/3_pdn_sources.toml
[power]
sources.VDD = [
  ["M9", 389.660, 6.651], ["M9", 389.660, 10.651], ["M9", 389.660, 14.651], ["M9", 389.660, 18.651], ["M9", 389.660, 22.651],
  ["M9", 389.660, 56.651], ["M9", 389.660, 60.651], ["M9", 389.660, 64.651], ["M9", 389.660, 68.651], ["M9", 389.660, 72.651],
  ["M9", 389.660, 106.651], ["M9", 389.660, 110.651], ["M9", 389.660, 114.651], ["M9", 389.660, 118.651], ["M9", 389.660, 122.651],
  ["M9", 389.660, 156.651], ["M9", 389.660, 160.651], ["M9", 389.660, 164.651], ["M9", 389.660, 168.651], ["M9", 389.660, 172.651],
  ["M9", 389.660, 206.651], ["M9", 389.660, 210.651], ["M9", 389.660, 214.651], ["M9", 339.660, 6.651], ["M9", 339.660, 10.651],
  ["M9", 339.660, 14.651], ["M9", 339.660, 18.651], ["M9", 339.660, 22.651], ["M9", 339.660, 56.651], ["M9", 339.660, 60.651],
  ["M9", 339.660, 64.651], ["M9", 339.660, 68.651], ["M9", 339.660, 72.651], ["M9", 339.660, 106.651], ["M9", 339.660, 110.651],
  ["M9", 339.660, 114.651], ["M9", 339.660, 118.651], ["M9", 339.660, 122.651], ["M9", 339.660, 156.651], ["M9", 339.660, 160.651],
  ["M9", 339.660, 164.651], ["M9", 339.660, 168.651], ["M9", 339.660, 172.651], ["M9", 339.660, 206.651], ["M9", 339.660, 210.651],
  ["M9", 339.660, 214.651], ["M9", 289.660, 6.651], ["M9", 289.660, 10.651], ["M9", 289.660, 14.651], ["M9", 289.660, 18.651],
  ["M9", 289.660, 22.651], ["M9", 289.660, 56.651], ["M9", 289.660, 60.651], ["M9", 289.660, 64.651], ["M9", 289.660, 68.651],
  ["M9", 289.660, 72.651], ["M9", 289.660, 106.651], ["M9", 289.660, 110.651], ["M9", 289.660, 114.651], ["M9", 289.660, 118.651],
  ["M9", 289.660, 122.651], ["M9", 289.660, 156.651], ["M9", 289.660, 160.651], ["M9", 289.660, 164.651], ["M9", 289.660, 168.651],
  ["M9", 289.660, 172.651], ["M9", 289.660, 206.651], ["M9", 289.660, 210.651], ["M9", 289.660, 214.651], ["M9", 239.660, 6.651],
  ["M9", 239.660, 10.651], ["M9", 239.660, 14.651], ["M9", 239.660, 18.651], ["M9", 239.660, 22.651], ["M9", 239.660, 56.651],
  ["M9", 239.660, 60.651], ["M9", 239.660, 64.651], ["M9", 239.660, 68.651], ["M9", 239.660, 72.651], ["M9", 239.660, 106.651],
  ["M9", 239.660, 110.651], ["M9", 239.660, 114.651], ["M9", 239.660, 118.651], ["M9", 239.660, 122.651], ["M9", 239.660, 156.651],
  ["M9", 239.660, 160.651], ["M9", 239.660, 164.651], ["M9", 239.660, 168.651], ["M9", 239.660, 172.651], ["M9", 239.660, 206.651],
  ["M9", 239.660, 210.651], ["M9", 239.660, 214.651], ["M9", 189.660, 6.651], ["M9", 189.660, 10.651], ["M9", 189.660, 14.651],
  ["M9", 189.660, 18.651], ["M9", 189.660, 22.651], ["M9", 189.660, 56.651], ["M9", 189.660, 60.651], ["M9", 189.660, 64.651],
  ["M9", 189.660, 68.651], ["M9", 189.660, 72.651], ["M9", 189.660, 106.651], ["M9", 189.660, 110.651], ["M9", 189.660, 114.651],
  ["M9", 189.660, 118.651], ["M9", 189.660, 122.651], ["M9", 189.660, 156.651], ["M9", 189.660, 160.651], ["M9", 189.660, 164.651],
  ["M9", 189.660, 168.651], ["M9", 189.660, 172.651], ["M9", 189.660, 206.651], ["M9", 189.660, 210.651], ["M9", 189.660, 214.651],
  ["M9", 139.660, 6.651], ["M9", 139.660, 10.651], ["M9", 139.660, 14.651], ["M9", 139.660, 18.651], ["M9", 139.660, 22.651],
  ["M9", 139.660, 56.651], ["M9", 139.660, 60.651], ["M9", 139.660, 64.651], ["M9", 139.660, 68.651], ["M9", 139.660, 72.651],
  ["M9", 139.660, 106.651], ["M9", 139.660, 110.651], ["M9", 139.660, 114.651], ["M9", 139.660, 118.651], ["M9", 139.660, 122.651],
  ["M9", 139.660, 156.651], ["M9", 139.660, 160.651], ["M9", 139.660, 164.651], ["M9", 139.660, 168.651], ["M9", 139.660, 172.651],
  ["M9", 139.660, 206.651], ["M9", 139.660, 210.651], ["M9", 139.660, 214.651], ["M9", 89.660, 6.651], ["M9", 89.660, 10.651],
  ["M9", 89.660, 14.651], ["M9", 89.660, 18.651], ["M9", 89.660, 22.651], ["M9", 89.660, 56.651], ["M9", 89.660, 60.651],
  ["M9", 89.660, 64.651], ["M9", 89.660, 68.651], ["M9", 89.660, 72.651], ["M9", 89.660, 106.651], ["M9", 89.660, 110.651],
  ["M9", 89.660, 114.651], ["M9", 89.660, 118.651], ["M9", 89.660, 122.651], ["M9", 89.660, 156.651], ["M9", 89.660, 160.651],
  ["M9", 89.660, 164.651], ["M9", 89.660, 168.651], ["M9", 89.660, 172.651], ["M9", 89.660, 206.651], ["M9", 89.660, 210.651],
  ["M9", 89.660, 214.651], ["M9", 39.660, 6.651], ["M9", 39.660, 10.651], ["M9", 39.660, 14.651], ["M9", 39.660, 18.651],
  ["M9", 39.660, 22.651], ["M9", 39.660, 56.651], ["M9", 39.660, 60.651], ["M9", 39.660, 64.651], ["M9", 39.660, 68.651],
  ["M9", 39.660, 72.651], ["M9", 39.660, 106.651], ["M9", 39.660, 110.651], ["M9", 39.660, 114.651], ["M9", 39.660, 118.651],
  ["M9", 39.660, 122.651], ["M9", 39.660, 156.651], ["M9", 39.660, 160.651], ["M9", 39.660, 164.651], ["M9", 39.660, 168.651],
  ["M9", 39.660, 172.651], ["M9", 39.660, 206.651], ["M9", 39.660, 210.651], ["M9", 39.660, 214.651],
]
sources.VSS = [
  ["M9", 414.660, 31.651], ["M9", 414.660, 35.651], ["M9", 414.660, 39.651], ["M9", 414.660, 43.651], ["M9", 414.660, 47.651],
  ["M9", 414.660, 81.651], ["M9", 414.660, 85.651], ["M9", 414.660, 89.651], ["M9", 414.660, 93.651], ["M9", 414.660, 97.651],
  ["M9", 414.660, 131.651], ["M9", 414.660, 135.651], ["M9", 414.660, 139.651], ["M9", 414.660, 143.651], ["M9", 414.660, 147.651],
  ["M9", 414.660, 181.651], ["M9", 414.660, 185.651], ["M9", 414.660, 189.651], ["M9", 414.660, 193.651], ["M9", 414.660, 197.651],
  ["M9", 364.660, 31.651], ["M9", 364.660, 35.651], ["M9", 364.660, 39.651], ["M9", 364.660, 43.651], ["M9", 364.660, 47.651],
  ["M9", 364.660, 81.651], ["M9", 364.660, 85.651], ["M9", 364.660, 89.651], ["M9", 364.660, 93.651], ["M9", 364.660, 97.651],
  ["M9", 364.660, 131.651], ["M9", 364.660, 135.651], ["M9", 364.660, 139.651], ["M9", 364.660, 143.651], ["M9", 364.660, 147.651],
  ["M9", 364.660, 181.651], ["M9", 364.660, 185.651], ["M9", 364.660, 189.651], ["M9", 364.660, 193.651], ["M9", 364.660, 197.651],
  ["M9", 314.660, 31.651], ["M9", 314.660, 35.651], ["M9", 314.660, 39.651], ["M9", 314.660, 43.651], ["M9", 314.660, 47.651],
  ["M9", 314.660, 81.651], ["M9", 314.660, 85.651], ["M9", 314.660, 89.651], ["M9", 314.660, 93.651], ["M9", 314.660, 97.651],
  ["M9", 314.660, 131.651], ["M9", 314.660, 135.651], ["M9", 314.660, 139.651], ["M9", 314.660, 143.651], ["M9", 314.660, 147.651],
  ["M9", 314.660, 181.651], ["M9", 314.660, 185.651], ["M9", 314.660, 189.651], ["M9", 314.660, 193.651], ["M9", 314.660, 197.651],
  ["M9", 264.660, 31.651], ["M9", 264.660, 35.651], ["M9", 264.660, 39.651], ["M9", 264.660, 43.651], ["M9", 264.660, 47.651],
  ["M9", 264.660, 81.651], ["M9", 264.660, 85.651], ["M9", 264.660, 89.651], ["M9", 264.660, 93.651], ["M9", 264.660, 97.651],
  ["M9", 264.660, 131.651], ["M9", 264.660, 135.651], ["M9", 264.660, 139.651], ["M9", 264.660, 143.651], ["M9", 264.660, 147.651],
  ["M9", 264.660, 181.651], ["M9", 264.660, 185.651], ["M9", 264.660, 189.651], ["M9", 264.660, 193.651], ["M9", 264.660, 197.651],
  ["M9", 214.660, 31.651], ["M9", 214.660, 35.651], ["M9", 214.660, 39.651], ["M9", 214.660, 43.651], ["M9", 214.660, 47.651],
  ["M9", 214.660, 81.651], ["M9", 214.660, 85.651], ["M9", 214.660, 89.651], ["M9", 214.660, 93.651], ["M9", 214.660, 97.651],
  ["M9", 214.660, 131.651], ["M9", 214.660, 135.651], ["M9", 214.660, 139.651], ["M9", 214.660, 143.651], ["M9", 214.660, 147.651],
  ["M9", 214.660, 181.651], ["M9", 214.660, 185.651], ["M9", 214.660, 189.651], ["M9", 214.660, 193.651], ["M9", 214.660, 197.651],
  ["M9", 164.660, 31.651], ["M9", 164.660, 35.651], ["M9", 164.660, 39.651], ["M9", 164.660, 43.651], ["M9", 164.660, 47.651],
  ["M9", 164.660, 81.651], ["M9", 164.660, 85.651], ["M9", 164.660, 89.651], ["M9", 164.660, 93.651], ["M9", 164.660, 97.651],
  ["M9", 164.660, 131.651], ["M9", 164.660, 135.651], ["M9", 164.660, 139.651], ["M9", 164.660, 143.651], ["M9", 164.660, 147.651],
  ["M9", 164.660, 181.651], ["M9", 164.660, 185.651], ["M9", 164.660, 189.651], ["M9", 164.660, 193.651], ["M9", 164.660, 197.651],
  ["M9", 114.660, 31.651], ["M9", 114.660, 35.651], ["M9", 114.660, 39.651], ["M9", 114.660, 43.651], ["M9", 114.660, 47.651],
  ["M9", 114.660, 81.651], ["M9", 114.660, 85.651], ["M9", 114.660, 89.651], ["M9", 114.660, 93.651], ["M9", 114.660, 97.651],
  ["M9", 114.660, 131.651], ["M9", 114.660, 135.651], ["M9", 114.660, 139.651], ["M9", 114.660, 143.651], ["M9", 114.660, 147.651],
  ["M9", 114.660, 181.651], ["M9", 114.660, 185.651], ["M9", 114.660, 189.651], ["M9", 114.660, 193.651], ["M9", 114.660, 197.651],
  ["M9", 64.660, 31.651], ["M9", 64.660, 35.651], ["M9", 64.660, 39.651], ["M9", 64.660, 43.651], ["M9", 64.660, 47.651],
  ["M9", 64.660, 81.651], ["M9", 64.660, 85.651], ["M9", 64.660, 89.651], ["M9", 64.660, 93.651], ["M9", 64.660, 97.651],
  ["M9", 64.660, 131.651], ["M9", 64.660, 135.651], ["M9", 64.660, 139.651], ["M9", 64.660, 143.651], ["M9", 64.660, 147.651],
  ["M9", 64.660, 181.651], ["M9", 64.660, 185.651], ["M9", 64.660, 189.651], ["M9", 64.660, 193.651], ["M9", 64.660, 197.651],
  ["M9", 14.660, 31.651], ["M9", 14.660, 35.651], ["M9", 14.660, 39.651], ["M9", 14.660, 43.651], ["M9", 14.660, 47.651],
  ["M9", 14.660, 81.651], ["M9", 14.660, 85.651], ["M9", 14.660, 89.651], ["M9", 14.660, 93.651], ["M9", 14.660, 97.651],
  ["M9", 14.660, 131.651], ["M9", 14.660, 135.651], ["M9", 14.660, 139.651], ["M9", 14.660, 143.651], ["M9", 14.660, 147.651],
  ["M9", 14.660, 181.651], ["M9", 14.660, 185.651], ["M9", 14.660, 189.651], ["M9", 14.660, 193.651], ["M9", 14.660, 197.651],
]

# committed hand-off views, checked against the ones make handoff builds
[[rebuilt]]
committed = "views/llanidloes_rld.lef"
built = "build/handoff/llanidloes_rld/llanidloes_rld.lef"

[[rebuilt]]
committed = "views/llanidloes_rld_*.lib"
built = "build/handoff/llanidloes_rld/llanidloes_rld_*.lib"
