# Top sign-off

include = "signoff/wl_top.limits.toml"
design = "designs/wl_top.json"
patience = 4

[files]
synth = "build/wl_top/synth.v"
odb = "build/wl_top/final.odb"
gds = "build/wl_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wl_top.shift.sdc"]

# Hardened partition and banks
# The partition's views come from its own build; an early run can point
# partition at a folder holding views of a placed partition (-D partition=...).
[vars]
partition = "build/wl_port"

[[macro]]
name = "wl_port"
lef = "$partition/wl_port.lef"
gds = "build/wl_port/final.gds"
lib = { slow = "$partition/wl_port_slow.lib", typical = "$partition/wl_port_typical.lib", fast = "$partition/wl_port_fast.lib" }

[[macro]]
name = "fakeram_256x128"

# Clock inputs, driven by the SoC's clock tree
[[timing.port]]
name = ["clk_log", "clk_port*", "clk_tb", "clk_mesh", "clk_apb"]
driver = "BUFx8_ASAP7_75t_R"

# Scan ports, idle in the functional mode
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.50]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads: a mid-size buffer in the neighbouring block, and about
# 50 um of route with that block's input
[[timing.port]]
name = ["port*_ev_*", "rst_*", "axi_*", "mesh_in", "apb_*", "scan_en", "scan_in"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["port*_throttle", "port*_rp_*", "axi_*", "mesh_out", "apb_*", "scan_out"]
load_ff = 10

# The AXI size and burst type are fixed
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_arsize", "axi_arburst"]
reason = "every transfer is 32 bytes (size 5) and INCR, so these outputs are tied"

# Crossings into the partitions
# Listed first, so that it takes a launch register that also feeds the top's
# own synchronizers only at the partition pins.
[[crossing]]
scheme = "other"
from = ["u_link*.ob_rptr*", "u_link*.ib_wptr*", "u_link*.log_ready", "u_timebase.*", "u_regs.port_update", "u_regs.cfg_mode"]
to = ["u_port*.lg_ob_rptr_gray", "u_port*.lg_ib_wptr_gray", "u_port*.lg_log_ready", "u_port*.timebase_gray", "u_port*.timebase_valid", "u_port*.cfg_update", "u_port*.cfg_mode"]
reason = "Gray pointers, ready flag, timebase and settings into a partition pin, behind which the partition's own synchronizers and qualified capture sit; its own sign-off checks them"

# Crossings from the partitions
[[crossing]]
scheme = "synchroniser"
from = ["u_port*.lg_ob_wptr_gray", "u_port*.lg_ib_rptr_gray"]
gated_by = ["u_link*.log_ready", "u_link*.port_seen", "u_link*.hold_count", "u_link*.u_port_ready_sync.q"]
reason = "Gray pointers of the partitions, each bit into a two-stage synchronizer on clk_log in the link that is cleared while the link is not running"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.lg_port_ready", "u_port*.sts_late", "u_port*.sts_lost"]
reason = "port half ready and sticky status bits, each into a two-stage synchronizer on clk_log or clk_apb"

# Crossings between the top's own domains
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.log_update", "u_regs.count_ack"]
reason = "setting toggle and trace count acknowledge, each into a two-stage synchronizer on clk_log"

[[crossing]]
scheme = "synchroniser"
from = ["u_drain.rst_q", "u_drain.drain_busy", "u_drain.axi_error", "u_drain.replay_done", "u_drain.count_request", "u_timebase.timebase_ready"]
reason = "log ready, drain status, trace count request and timebase valid, each into a two-stage synchronizer on clk_apb"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_mode", "u_regs.base_low", "u_regs.base_high", "u_regs.cfg_trace_size", "u_regs.cfg_replay_len"]
reason = "held mode, trace region and replay length, taken by the drain only when the synchronized update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_drain.count_value"]
reason = "held trace count, copied on clk_apb only through a clock gate that the synchronized count request opens"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_log_n", "rst_tb_n", "rst_apb_n"]
modes = ["func"]
reason = "raw resets, each into two-stage reset synchronizers of its own domain, and rst_apb_n also into one on clk_log"

[[crossing]]
scheme = "other"
from = ["rst_port*_n"]
modes = ["func"]
reason = "raw port resets, each straight to its partition's pin, behind which the partition's own reset synchronizer sits; its own sign-off checks it"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement"

# Supply bumps
# Micro-bumps on the M9 straps, each rail on a 43.2 um lattice (every other
# strap pair), the rails offset by half a lattice step. Each bump is a 16 um
# pad, given as three points along its strap.
[power]
sources.VDD = [
  ["M9", 7.08, 4.00], ["M9", 7.08, 12.00], ["M9", 7.08, 20.00],
  ["M9", 7.08, 47.20], ["M9", 7.08, 55.20], ["M9", 7.08, 63.20],
  ["M9", 7.08, 90.40], ["M9", 7.08, 98.40], ["M9", 7.08, 106.40],
  ["M9", 7.08, 133.60], ["M9", 7.08, 141.60], ["M9", 7.08, 149.60],
  ["M9", 7.08, 176.80], ["M9", 7.08, 184.80], ["M9", 7.08, 192.80],
  ["M9", 7.08, 220.00], ["M9", 7.08, 228.00], ["M9", 7.08, 236.00],
  ["M9", 50.28, 4.00], ["M9", 50.28, 12.00], ["M9", 50.28, 20.00],
  ["M9", 50.28, 47.20], ["M9", 50.28, 55.20], ["M9", 50.28, 63.20],
  ["M9", 50.28, 90.40], ["M9", 50.28, 98.40], ["M9", 50.28, 106.40],
  ["M9", 50.28, 133.60], ["M9", 50.28, 141.60], ["M9", 50.28, 149.60],
  ["M9", 50.28, 176.80], ["M9", 50.28, 184.80], ["M9", 50.28, 192.80],
  ["M9", 50.28, 220.00], ["M9", 50.28, 228.00], ["M9", 50.28, 236.00],
  ["M9", 93.48, 4.00], ["M9", 93.48, 12.00], ["M9", 93.48, 20.00],
  ["M9", 93.48, 47.20], ["M9", 93.48, 55.20], ["M9", 93.48, 63.20],
  ["M9", 93.48, 90.40], ["M9", 93.48, 98.40], ["M9", 93.48, 106.40],
  ["M9", 93.48, 133.60], ["M9", 93.48, 141.60], ["M9", 93.48, 149.60],
  ["M9", 93.48, 176.80], ["M9", 93.48, 184.80], ["M9", 93.48, 192.80],
  ["M9", 93.48, 220.00], ["M9", 93.48, 228.00], ["M9", 93.48, 236.00],
  ["M9", 136.68, 4.00], ["M9", 136.68, 12.00], ["M9", 136.68, 20.00],
  ["M9", 136.68, 47.20], ["M9", 136.68, 55.20], ["M9", 136.68, 63.20],
  ["M9", 136.68, 90.40], ["M9", 136.68, 98.40], ["M9", 136.68, 106.40],
  ["M9", 136.68, 133.60], ["M9", 136.68, 141.60], ["M9", 136.68, 149.60],
  ["M9", 136.68, 176.80], ["M9", 136.68, 184.80], ["M9", 136.68, 192.80],
  ["M9", 136.68, 220.00], ["M9", 136.68, 228.00], ["M9", 136.68, 236.00],
  ["M9", 179.88, 4.00], ["M9", 179.88, 12.00], ["M9", 179.88, 20.00],
  ["M9", 179.88, 47.20], ["M9", 179.88, 55.20], ["M9", 179.88, 63.20],
  ["M9", 179.88, 90.40], ["M9", 179.88, 98.40], ["M9", 179.88, 106.40],
  ["M9", 179.88, 133.60], ["M9", 179.88, 141.60], ["M9", 179.88, 149.60],
  ["M9", 179.88, 176.80], ["M9", 179.88, 184.80], ["M9", 179.88, 192.80],
  ["M9", 179.88, 220.00], ["M9", 179.88, 228.00], ["M9", 179.88, 236.00],
  ["M9", 223.08, 4.00], ["M9", 223.08, 12.00], ["M9", 223.08, 20.00],
  ["M9", 223.08, 47.20], ["M9", 223.08, 55.20], ["M9", 223.08, 63.20],
  ["M9", 223.08, 90.40], ["M9", 223.08, 98.40], ["M9", 223.08, 106.40],
  ["M9", 223.08, 133.60], ["M9", 223.08, 141.60], ["M9", 223.08, 149.60],
  ["M9", 223.08, 176.80], ["M9", 223.08, 184.80], ["M9", 223.08, 192.80],
  ["M9", 223.08, 220.00], ["M9", 223.08, 228.00], ["M9", 223.08, 236.00],
  ["M9", 266.28, 4.00], ["M9", 266.28, 12.00], ["M9", 266.28, 20.00],
  ["M9", 266.28, 47.20], ["M9", 266.28, 55.20], ["M9", 266.28, 63.20],
  ["M9", 266.28, 90.40], ["M9", 266.28, 98.40], ["M9", 266.28, 106.40],
  ["M9", 266.28, 133.60], ["M9", 266.28, 141.60], ["M9", 266.28, 149.60],
  ["M9", 266.28, 176.80], ["M9", 266.28, 184.80], ["M9", 266.28, 192.80],
  ["M9", 266.28, 220.00], ["M9", 266.28, 228.00], ["M9", 266.28, 236.00],
  ["M9", 309.48, 4.00], ["M9", 309.48, 12.00], ["M9", 309.48, 20.00],
  ["M9", 309.48, 47.20], ["M9", 309.48, 55.20], ["M9", 309.48, 63.20],
  ["M9", 309.48, 90.40], ["M9", 309.48, 98.40], ["M9", 309.48, 106.40],
  ["M9", 309.48, 133.60], ["M9", 309.48, 141.60], ["M9", 309.48, 149.60],
  ["M9", 309.48, 176.80], ["M9", 309.48, 184.80], ["M9", 309.48, 192.80],
  ["M9", 309.48, 220.00], ["M9", 309.48, 228.00], ["M9", 309.48, 236.00],
  ["M9", 352.68, 4.00], ["M9", 352.68, 12.00], ["M9", 352.68, 20.00],
  ["M9", 352.68, 47.20], ["M9", 352.68, 55.20], ["M9", 352.68, 63.20],
  ["M9", 352.68, 90.40], ["M9", 352.68, 98.40], ["M9", 352.68, 106.40],
  ["M9", 352.68, 133.60], ["M9", 352.68, 141.60], ["M9", 352.68, 149.60],
  ["M9", 352.68, 176.80], ["M9", 352.68, 184.80], ["M9", 352.68, 192.80],
  ["M9", 352.68, 220.00], ["M9", 352.68, 228.00], ["M9", 352.68, 236.00],
  ["M9", 395.88, 4.00], ["M9", 395.88, 12.00], ["M9", 395.88, 20.00],
  ["M9", 395.88, 47.20], ["M9", 395.88, 55.20], ["M9", 395.88, 63.20],
  ["M9", 395.88, 90.40], ["M9", 395.88, 98.40], ["M9", 395.88, 106.40],
  ["M9", 395.88, 133.60], ["M9", 395.88, 141.60], ["M9", 395.88, 149.60],
  ["M9", 395.88, 176.80], ["M9", 395.88, 184.80], ["M9", 395.88, 192.80],
  ["M9", 395.88, 220.00], ["M9", 395.88, 228.00], ["M9", 395.88, 236.00],
  ["M9", 439.08, 4.00], ["M9", 439.08, 12.00], ["M9", 439.08, 20.00],
  ["M9", 439.08, 47.20], ["M9", 439.08, 55.20], ["M9", 439.08, 63.20],
  ["M9", 439.08, 90.40], ["M9", 439.08, 98.40], ["M9", 439.08, 106.40],
  ["M9", 439.08, 133.60], ["M9", 439.08, 141.60], ["M9", 439.08, 149.60],
  ["M9", 439.08, 176.80], ["M9", 439.08, 184.80], ["M9", 439.08, 192.80],
  ["M9", 439.08, 220.00], ["M9", 439.08, 228.00], ["M9", 439.08, 236.00],
  ["M9", 482.28, 4.00], ["M9", 482.28, 12.00], ["M9", 482.28, 20.00],
  ["M9", 482.28, 47.20], ["M9", 482.28, 55.20], ["M9", 482.28, 63.20],
  ["M9", 482.28, 90.40], ["M9", 482.28, 98.40], ["M9", 482.28, 106.40],
  ["M9", 482.28, 133.60], ["M9", 482.28, 141.60], ["M9", 482.28, 149.60],
  ["M9", 482.28, 176.80], ["M9", 482.28, 184.80], ["M9", 482.28, 192.80],
  ["M9", 482.28, 220.00], ["M9", 482.28, 228.00], ["M9", 482.28, 236.00],
  ["M9", 525.48, 4.00], ["M9", 525.48, 12.00], ["M9", 525.48, 20.00],
  ["M9", 525.48, 47.20], ["M9", 525.48, 55.20], ["M9", 525.48, 63.20],
  ["M9", 525.48, 90.40], ["M9", 525.48, 98.40], ["M9", 525.48, 106.40],
  ["M9", 525.48, 133.60], ["M9", 525.48, 141.60], ["M9", 525.48, 149.60],
  ["M9", 525.48, 176.80], ["M9", 525.48, 184.80], ["M9", 525.48, 192.80],
  ["M9", 525.48, 220.00], ["M9", 525.48, 228.00], ["M9", 525.48, 236.00],
  ["M9", 568.68, 4.00], ["M9", 568.68, 12.00], ["M9", 568.68, 20.00],
  ["M9", 568.68, 47.20], ["M9", 568.68, 55.20], ["M9", 568.68, 63.20],
  ["M9", 568.68, 90.40], ["M9", 568.68, 98.40], ["M9", 568.68, 106.40],
  ["M9", 568.68, 133.60], ["M9", 568.68, 141.60], ["M9", 568.68, 149.60],
  ["M9", 568.68, 176.80], ["M9", 568.68, 184.80], ["M9", 568.68, 192.80],
  ["M9", 568.68, 220.00], ["M9", 568.68, 228.00], ["M9", 568.68, 236.00],
  ["M9", 611.88, 4.00], ["M9", 611.88, 12.00], ["M9", 611.88, 20.00],
  ["M9", 611.88, 47.20], ["M9", 611.88, 55.20], ["M9", 611.88, 63.20],
  ["M9", 611.88, 90.40], ["M9", 611.88, 98.40], ["M9", 611.88, 106.40],
  ["M9", 611.88, 133.60], ["M9", 611.88, 141.60], ["M9", 611.88, 149.60],
  ["M9", 611.88, 176.80], ["M9", 611.88, 184.80], ["M9", 611.88, 192.80],
  ["M9", 611.88, 220.00], ["M9", 611.88, 228.00], ["M9", 611.88, 236.00],
]
sources.VSS = [
  ["M9", 26.68, 25.60], ["M9", 26.68, 33.60], ["M9", 26.68, 41.60],
  ["M9", 26.68, 68.80], ["M9", 26.68, 76.80], ["M9", 26.68, 84.80],
  ["M9", 26.68, 112.00], ["M9", 26.68, 120.00], ["M9", 26.68, 128.00],
  ["M9", 26.68, 155.20], ["M9", 26.68, 163.20], ["M9", 26.68, 171.20],
  ["M9", 26.68, 198.40], ["M9", 26.68, 206.40], ["M9", 26.68, 214.40],
  ["M9", 26.68, 241.60], ["M9", 26.68, 249.60], ["M9", 26.68, 257.60],
  ["M9", 69.88, 25.60], ["M9", 69.88, 33.60], ["M9", 69.88, 41.60],
  ["M9", 69.88, 68.80], ["M9", 69.88, 76.80], ["M9", 69.88, 84.80],
  ["M9", 69.88, 112.00], ["M9", 69.88, 120.00], ["M9", 69.88, 128.00],
  ["M9", 69.88, 155.20], ["M9", 69.88, 163.20], ["M9", 69.88, 171.20],
  ["M9", 69.88, 198.40], ["M9", 69.88, 206.40], ["M9", 69.88, 214.40],
  ["M9", 69.88, 241.60], ["M9", 69.88, 249.60], ["M9", 69.88, 257.60],
  ["M9", 113.08, 25.60], ["M9", 113.08, 33.60], ["M9", 113.08, 41.60],
  ["M9", 113.08, 68.80], ["M9", 113.08, 76.80], ["M9", 113.08, 84.80],
  ["M9", 113.08, 112.00], ["M9", 113.08, 120.00], ["M9", 113.08, 128.00],
  ["M9", 113.08, 155.20], ["M9", 113.08, 163.20], ["M9", 113.08, 171.20],
  ["M9", 113.08, 198.40], ["M9", 113.08, 206.40], ["M9", 113.08, 214.40],
  ["M9", 113.08, 241.60], ["M9", 113.08, 249.60], ["M9", 113.08, 257.60],
  ["M9", 156.28, 25.60], ["M9", 156.28, 33.60], ["M9", 156.28, 41.60],
  ["M9", 156.28, 68.80], ["M9", 156.28, 76.80], ["M9", 156.28, 84.80],
  ["M9", 156.28, 112.00], ["M9", 156.28, 120.00], ["M9", 156.28, 128.00],
  ["M9", 156.28, 155.20], ["M9", 156.28, 163.20], ["M9", 156.28, 171.20],
  ["M9", 156.28, 198.40], ["M9", 156.28, 206.40], ["M9", 156.28, 214.40],
  ["M9", 156.28, 241.60], ["M9", 156.28, 249.60], ["M9", 156.28, 257.60],
  ["M9", 199.48, 25.60], ["M9", 199.48, 33.60], ["M9", 199.48, 41.60],
  ["M9", 199.48, 68.80], ["M9", 199.48, 76.80], ["M9", 199.48, 84.80],
  ["M9", 199.48, 112.00], ["M9", 199.48, 120.00], ["M9", 199.48, 128.00],
  ["M9", 199.48, 155.20], ["M9", 199.48, 163.20], ["M9", 199.48, 171.20],
  ["M9", 199.48, 198.40], ["M9", 199.48, 206.40], ["M9", 199.48, 214.40],
  ["M9", 199.48, 241.60], ["M9", 199.48, 249.60], ["M9", 199.48, 257.60],
  ["M9", 242.68, 25.60], ["M9", 242.68, 33.60], ["M9", 242.68, 41.60],
  ["M9", 242.68, 68.80], ["M9", 242.68, 76.80], ["M9", 242.68, 84.80],
  ["M9", 242.68, 112.00], ["M9", 242.68, 120.00], ["M9", 242.68, 128.00],
  ["M9", 242.68, 155.20], ["M9", 242.68, 163.20], ["M9", 242.68, 171.20],
  ["M9", 242.68, 198.40], ["M9", 242.68, 206.40], ["M9", 242.68, 214.40],
  ["M9", 242.68, 241.60], ["M9", 242.68, 249.60], ["M9", 242.68, 257.60],
  ["M9", 285.88, 25.60], ["M9", 285.88, 33.60], ["M9", 285.88, 41.60],
  ["M9", 285.88, 68.80], ["M9", 285.88, 76.80], ["M9", 285.88, 84.80],
  ["M9", 285.88, 112.00], ["M9", 285.88, 120.00], ["M9", 285.88, 128.00],
  ["M9", 285.88, 155.20], ["M9", 285.88, 163.20], ["M9", 285.88, 171.20],
  ["M9", 285.88, 198.40], ["M9", 285.88, 206.40], ["M9", 285.88, 214.40],
  ["M9", 285.88, 241.60], ["M9", 285.88, 249.60], ["M9", 285.88, 257.60],
  ["M9", 329.08, 25.60], ["M9", 329.08, 33.60], ["M9", 329.08, 41.60],
  ["M9", 329.08, 68.80], ["M9", 329.08, 76.80], ["M9", 329.08, 84.80],
  ["M9", 329.08, 112.00], ["M9", 329.08, 120.00], ["M9", 329.08, 128.00],
  ["M9", 329.08, 155.20], ["M9", 329.08, 163.20], ["M9", 329.08, 171.20],
  ["M9", 329.08, 198.40], ["M9", 329.08, 206.40], ["M9", 329.08, 214.40],
  ["M9", 329.08, 241.60], ["M9", 329.08, 249.60], ["M9", 329.08, 257.60],
  ["M9", 372.28, 25.60], ["M9", 372.28, 33.60], ["M9", 372.28, 41.60],
  ["M9", 372.28, 68.80], ["M9", 372.28, 76.80], ["M9", 372.28, 84.80],
  ["M9", 372.28, 112.00], ["M9", 372.28, 120.00], ["M9", 372.28, 128.00],
  ["M9", 372.28, 155.20], ["M9", 372.28, 163.20], ["M9", 372.28, 171.20],
  ["M9", 372.28, 198.40], ["M9", 372.28, 206.40], ["M9", 372.28, 214.40],
  ["M9", 372.28, 241.60], ["M9", 372.28, 249.60], ["M9", 372.28, 257.60],
  ["M9", 415.48, 25.60], ["M9", 415.48, 33.60], ["M9", 415.48, 41.60],
  ["M9", 415.48, 68.80], ["M9", 415.48, 76.80], ["M9", 415.48, 84.80],
  ["M9", 415.48, 112.00], ["M9", 415.48, 120.00], ["M9", 415.48, 128.00],
  ["M9", 415.48, 155.20], ["M9", 415.48, 163.20], ["M9", 415.48, 171.20],
  ["M9", 415.48, 198.40], ["M9", 415.48, 206.40], ["M9", 415.48, 214.40],
  ["M9", 415.48, 241.60], ["M9", 415.48, 249.60], ["M9", 415.48, 257.60],
  ["M9", 458.68, 25.60], ["M9", 458.68, 33.60], ["M9", 458.68, 41.60],
  ["M9", 458.68, 68.80], ["M9", 458.68, 76.80], ["M9", 458.68, 84.80],
  ["M9", 458.68, 112.00], ["M9", 458.68, 120.00], ["M9", 458.68, 128.00],
  ["M9", 458.68, 155.20], ["M9", 458.68, 163.20], ["M9", 458.68, 171.20],
  ["M9", 458.68, 198.40], ["M9", 458.68, 206.40], ["M9", 458.68, 214.40],
  ["M9", 458.68, 241.60], ["M9", 458.68, 249.60], ["M9", 458.68, 257.60],
  ["M9", 501.88, 25.60], ["M9", 501.88, 33.60], ["M9", 501.88, 41.60],
  ["M9", 501.88, 68.80], ["M9", 501.88, 76.80], ["M9", 501.88, 84.80],
  ["M9", 501.88, 112.00], ["M9", 501.88, 120.00], ["M9", 501.88, 128.00],
  ["M9", 501.88, 155.20], ["M9", 501.88, 163.20], ["M9", 501.88, 171.20],
  ["M9", 501.88, 198.40], ["M9", 501.88, 206.40], ["M9", 501.88, 214.40],
  ["M9", 501.88, 241.60], ["M9", 501.88, 249.60], ["M9", 501.88, 257.60],
  ["M9", 545.08, 25.60], ["M9", 545.08, 33.60], ["M9", 545.08, 41.60],
  ["M9", 545.08, 68.80], ["M9", 545.08, 76.80], ["M9", 545.08, 84.80],
  ["M9", 545.08, 112.00], ["M9", 545.08, 120.00], ["M9", 545.08, 128.00],
  ["M9", 545.08, 155.20], ["M9", 545.08, 163.20], ["M9", 545.08, 171.20],
  ["M9", 545.08, 198.40], ["M9", 545.08, 206.40], ["M9", 545.08, 214.40],
  ["M9", 545.08, 241.60], ["M9", 545.08, 249.60], ["M9", 545.08, 257.60],
  ["M9", 588.28, 25.60], ["M9", 588.28, 33.60], ["M9", 588.28, 41.60],
  ["M9", 588.28, 68.80], ["M9", 588.28, 76.80], ["M9", 588.28, 84.80],
  ["M9", 588.28, 112.00], ["M9", 588.28, 120.00], ["M9", 588.28, 128.00],
  ["M9", 588.28, 155.20], ["M9", 588.28, 163.20], ["M9", 588.28, 171.20],
  ["M9", 588.28, 198.40], ["M9", 588.28, 206.40], ["M9", 588.28, 214.40],
  ["M9", 588.28, 241.60], ["M9", 588.28, 249.60], ["M9", 588.28, 257.60],
  ["M9", 631.48, 25.60], ["M9", 631.48, 33.60], ["M9", 631.48, 41.60],
  ["M9", 631.48, 68.80], ["M9", 631.48, 76.80], ["M9", 631.48, 84.80],
  ["M9", 631.48, 112.00], ["M9", 631.48, 120.00], ["M9", 631.48, 128.00],
  ["M9", 631.48, 155.20], ["M9", 631.48, 163.20], ["M9", 631.48, 171.20],
  ["M9", 631.48, 198.40], ["M9", 631.48, 206.40], ["M9", 631.48, 214.40],
  ["M9", 631.48, 241.60], ["M9", 631.48, 249.60], ["M9", 631.48, 257.60],
]
