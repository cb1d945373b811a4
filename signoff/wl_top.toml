# Top sign-off

include = ["signoff/wl_top.limits.toml", "signoff/wl_top.power.toml"]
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
# The routed partition's views come from its own build; an early run points
# partition at the views of the placed partition (-D partition=build/wl_port).
[vars]
partition = "build/wl_port/views"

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

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
         "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_bready"]
reason = "bursts start on 32-byte beats and are at most 16 beats long, so the low five address bits and the upper four length bits are zero, and every write response is accepted at once"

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
from = ["u_link7.rst_q", "u_drain.drain_busy", "u_drain.axi_error", "u_drain.replay_done", "u_drain.count_request", "u_timebase.g_launch[0].valid_launch"]
reason = "log ready, drain status, trace count request and timebase valid, each into a two-stage synchronizer on clk_apb; synthesis merges the drain's log reset register into u_link7's and the timebase valid flag into port 0's launch copy, which carry them in the netlist"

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
[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_port*.scan_in*"]
modes = ["func"]
reason = "scan inputs into the partitions' scan pins, held while scan_en is low in the functional mode, where the constraints set these paths aside and make check-scan-exceptions proves that they reach only scan inputs; the shift mode times them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by location after placement"
