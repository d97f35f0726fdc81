include = "signoff/pea_top.limits.toml"
design = "designs/pea_top.json"
patience = 8

# The cluster's hand-off views; early runs may name the ones cut from the placed cluster.
[vars]
views = "build/pea_cluster/views"

[files]
synth = "build/pea_top/synth.v"
odb = "build/pea_top/final.odb"
gds = "build/pea_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pea_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pea_top.sdc"]

# MEMORIES AND PARTITIONS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "pea_cluster"
lef = "$views/pea_cluster.lef"
gds = "build/pea_cluster/final.gds"
lib = { slow = "$views/pea_cluster_SS.lib", typical = "$views/pea_cluster_TT.lib", fast = "$views/pea_cluster_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the bridge starts an access in its setup phase, on psel alone, and the registers are word-aligned, so the byte address bits are not decoded"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2", "u_reset_sync_east.stage1", "u_reset_sync_east.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through two-flop synchronizers, one in the west column and one beside the result slice"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync_apb.stage1", "u_reset_sync_apb.stage2"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through a two-flop synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack", "u_apb_bridge.core_in_reset", "u_apb_regs.irq_level", "u_apb_bridge.request", "u_apb_bridge.u_core_reset_sync.q"]
gated_by = ["u_reset_stretch.core_rst_n"]
reason = "level signals of the four-phase APB handshake, the core-in-reset flag and its return, and the interrupt level, each through a two-flop synchronizer; the core side's synchronizers take the stretched core reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_write"]
to = ["u_apb_bridge.cmd_addr", "u_apb_bridge.cmd_wdata", "u_apb_bridge.cmd_write"]
reason = "the access is held on pclk from the request's rise until the acknowledge returns, and taken on clk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rdata_held", "u_apb_bridge.error_held"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "read data and error are held on clk from the acknowledge's rise until the request falls, and taken on pclk only when the synchronized acknowledge is seen"
