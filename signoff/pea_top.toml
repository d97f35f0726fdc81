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

# The top is laid out with the routing copy of the cluster's abstract, which leaves
# out the M5 obstruction that the top lays itself (flow/pea_top/pdn.tcl); pins and
# outline are the hand-off abstract's.
[[macro]]
name = "pea_cluster"
lef = "$views/pea_cluster_route.lef"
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

# BEGIN bump feed points, written by scripts/bump_sources.py
[power]
sources.VDD = [["M9", 22.0, 25.0], ["M9", 28.0, 25.0], ["M9", 22.0, 75.0], ["M9", 28.0, 75.0], ["M9", 22.0, 125.0], ["M9", 28.0, 125.0], ["M9", 22.0, 175.0], ["M9", 28.0, 175.0], ["M9", 22.0, 225.0], ["M9", 28.0, 225.0], ["M9", 22.0, 275.0], ["M9", 28.0, 275.0], ["M9", 72.0, 25.0], ["M9", 78.0, 25.0], ["M9", 72.0, 75.0], ["M9", 78.0, 75.0], ["M9", 72.0, 125.0], ["M9", 78.0, 125.0], ["M9", 72.0, 175.0], ["M9", 78.0, 175.0], ["M9", 72.0, 225.0], ["M9", 78.0, 225.0], ["M9", 72.0, 275.0], ["M9", 78.0, 275.0], ["M9", 122.0, 25.0], ["M9", 128.0, 25.0], ["M9", 122.0, 75.0], ["M9", 128.0, 75.0], ["M9", 122.0, 125.0], ["M9", 128.0, 125.0], ["M9", 122.0, 175.0], ["M9", 128.0, 175.0], ["M9", 122.0, 225.0], ["M9", 128.0, 225.0], ["M9", 122.0, 275.0], ["M9", 128.0, 275.0], ["M9", 172.0, 25.0], ["M9", 178.0, 25.0], ["M9", 172.0, 75.0], ["M9", 178.0, 75.0], ["M9", 172.0, 125.0], ["M9", 178.0, 125.0], ["M9", 172.0, 175.0], ["M9", 178.0, 175.0], ["M9", 172.0, 225.0], ["M9", 178.0, 225.0], ["M9", 172.0, 275.0], ["M9", 178.0, 275.0], ["M9", 222.0, 25.0], ["M9", 228.0, 25.0], ["M9", 222.0, 75.0], ["M9", 228.0, 75.0], ["M9", 222.0, 125.0], ["M9", 228.0, 125.0], ["M9", 222.0, 175.0], ["M9", 228.0, 175.0], ["M9", 222.0, 225.0], ["M9", 228.0, 225.0], ["M9", 222.0, 275.0], ["M9", 228.0, 275.0], ["M9", 272.0, 25.0], ["M9", 278.0, 25.0], ["M9", 272.0, 75.0], ["M9", 278.0, 75.0], ["M9", 272.0, 125.0], ["M9", 278.0, 125.0], ["M9", 272.0, 175.0], ["M9", 278.0, 175.0], ["M9", 272.0, 225.0], ["M9", 278.0, 225.0], ["M9", 272.0, 275.0], ["M9", 278.0, 275.0], ["M9", 322.0, 25.0], ["M9", 328.0, 25.0], ["M9", 322.0, 75.0], ["M9", 328.0, 75.0], ["M9", 322.0, 125.0], ["M9", 328.0, 125.0], ["M9", 322.0, 175.0], ["M9", 328.0, 175.0], ["M9", 322.0, 225.0], ["M9", 328.0, 225.0], ["M9", 322.0, 275.0], ["M9", 328.0, 275.0], ["M9", 372.0, 25.0], ["M9", 378.0, 25.0], ["M9", 372.0, 75.0], ["M9", 378.0, 75.0], ["M9", 372.0, 125.0], ["M9", 378.0, 125.0], ["M9", 372.0, 175.0], ["M9", 378.0, 175.0], ["M9", 372.0, 225.0], ["M9", 378.0, 225.0], ["M9", 372.0, 275.0], ["M9", 378.0, 275.0], ["M9", 422.0, 25.0], ["M9", 428.0, 25.0], ["M9", 422.0, 75.0], ["M9", 428.0, 75.0], ["M9", 422.0, 125.0], ["M9", 428.0, 125.0], ["M9", 422.0, 175.0], ["M9", 428.0, 175.0], ["M9", 422.0, 225.0], ["M9", 428.0, 225.0], ["M9", 422.0, 275.0], ["M9", 428.0, 275.0], ["M9", 472.0, 25.0], ["M9", 478.0, 25.0], ["M9", 472.0, 75.0], ["M9", 478.0, 75.0], ["M9", 472.0, 125.0], ["M9", 478.0, 125.0], ["M9", 472.0, 175.0], ["M9", 478.0, 175.0], ["M9", 472.0, 225.0], ["M9", 478.0, 225.0], ["M9", 472.0, 275.0], ["M9", 478.0, 275.0], ["M9", 522.0, 25.0], ["M9", 528.0, 25.0], ["M9", 522.0, 75.0], ["M9", 528.0, 75.0], ["M9", 522.0, 125.0], ["M9", 528.0, 125.0], ["M9", 522.0, 175.0], ["M9", 528.0, 175.0], ["M9", 522.0, 225.0], ["M9", 528.0, 225.0], ["M9", 522.0, 275.0], ["M9", 528.0, 275.0], ["M9", 572.0, 25.0], ["M9", 578.0, 25.0], ["M9", 572.0, 75.0], ["M9", 578.0, 75.0], ["M9", 572.0, 125.0], ["M9", 578.0, 125.0], ["M9", 572.0, 175.0], ["M9", 578.0, 175.0], ["M9", 572.0, 225.0], ["M9", 578.0, 225.0], ["M9", 572.0, 275.0], ["M9", 578.0, 275.0], ["M9", 622.0, 25.0], ["M9", 628.0, 25.0], ["M9", 622.0, 75.0], ["M9", 628.0, 75.0], ["M9", 622.0, 125.0], ["M9", 628.0, 125.0], ["M9", 622.0, 175.0], ["M9", 628.0, 175.0], ["M9", 622.0, 225.0], ["M9", 628.0, 225.0], ["M9", 622.0, 275.0], ["M9", 628.0, 275.0], ["M9", 672.0, 25.0], ["M9", 678.0, 25.0], ["M9", 672.0, 75.0], ["M9", 678.0, 75.0], ["M9", 672.0, 125.0], ["M9", 678.0, 125.0], ["M9", 672.0, 175.0], ["M9", 678.0, 175.0], ["M9", 672.0, 225.0], ["M9", 678.0, 225.0], ["M9", 672.0, 275.0], ["M9", 678.0, 275.0]]
sources.VSS = [["M9", 3.0, 50.0], ["M9", 3.0, 100.0], ["M9", 3.0, 150.0], ["M9", 3.0, 200.0], ["M9", 3.0, 250.0], ["M9", 47.0, 50.0], ["M9", 53.0, 50.0], ["M9", 47.0, 100.0], ["M9", 53.0, 100.0], ["M9", 47.0, 150.0], ["M9", 53.0, 150.0], ["M9", 47.0, 200.0], ["M9", 53.0, 200.0], ["M9", 47.0, 250.0], ["M9", 53.0, 250.0], ["M9", 97.0, 50.0], ["M9", 103.0, 50.0], ["M9", 97.0, 100.0], ["M9", 103.0, 100.0], ["M9", 97.0, 150.0], ["M9", 103.0, 150.0], ["M9", 97.0, 200.0], ["M9", 103.0, 200.0], ["M9", 97.0, 250.0], ["M9", 103.0, 250.0], ["M9", 147.0, 50.0], ["M9", 153.0, 50.0], ["M9", 147.0, 100.0], ["M9", 153.0, 100.0], ["M9", 147.0, 150.0], ["M9", 153.0, 150.0], ["M9", 147.0, 200.0], ["M9", 153.0, 200.0], ["M9", 147.0, 250.0], ["M9", 153.0, 250.0], ["M9", 197.0, 50.0], ["M9", 203.0, 50.0], ["M9", 197.0, 100.0], ["M9", 203.0, 100.0], ["M9", 197.0, 150.0], ["M9", 203.0, 150.0], ["M9", 197.0, 200.0], ["M9", 203.0, 200.0], ["M9", 197.0, 250.0], ["M9", 203.0, 250.0], ["M9", 247.0, 50.0], ["M9", 253.0, 50.0], ["M9", 247.0, 100.0], ["M9", 253.0, 100.0], ["M9", 247.0, 150.0], ["M9", 253.0, 150.0], ["M9", 247.0, 200.0], ["M9", 253.0, 200.0], ["M9", 247.0, 250.0], ["M9", 253.0, 250.0], ["M9", 297.0, 50.0], ["M9", 303.0, 50.0], ["M9", 297.0, 100.0], ["M9", 303.0, 100.0], ["M9", 297.0, 150.0], ["M9", 303.0, 150.0], ["M9", 297.0, 200.0], ["M9", 303.0, 200.0], ["M9", 297.0, 250.0], ["M9", 303.0, 250.0], ["M9", 347.0, 50.0], ["M9", 353.0, 50.0], ["M9", 347.0, 100.0], ["M9", 353.0, 100.0], ["M9", 347.0, 150.0], ["M9", 353.0, 150.0], ["M9", 347.0, 200.0], ["M9", 353.0, 200.0], ["M9", 347.0, 250.0], ["M9", 353.0, 250.0], ["M9", 397.0, 50.0], ["M9", 403.0, 50.0], ["M9", 397.0, 100.0], ["M9", 403.0, 100.0], ["M9", 397.0, 150.0], ["M9", 403.0, 150.0], ["M9", 397.0, 200.0], ["M9", 403.0, 200.0], ["M9", 397.0, 250.0], ["M9", 403.0, 250.0], ["M9", 447.0, 50.0], ["M9", 453.0, 50.0], ["M9", 447.0, 100.0], ["M9", 453.0, 100.0], ["M9", 447.0, 150.0], ["M9", 453.0, 150.0], ["M9", 447.0, 200.0], ["M9", 453.0, 200.0], ["M9", 447.0, 250.0], ["M9", 453.0, 250.0], ["M9", 497.0, 50.0], ["M9", 503.0, 50.0], ["M9", 497.0, 100.0], ["M9", 503.0, 100.0], ["M9", 497.0, 150.0], ["M9", 503.0, 150.0], ["M9", 497.0, 200.0], ["M9", 503.0, 200.0], ["M9", 497.0, 250.0], ["M9", 503.0, 250.0], ["M9", 547.0, 50.0], ["M9", 553.0, 50.0], ["M9", 547.0, 100.0], ["M9", 553.0, 100.0], ["M9", 547.0, 150.0], ["M9", 553.0, 150.0], ["M9", 547.0, 200.0], ["M9", 553.0, 200.0], ["M9", 547.0, 250.0], ["M9", 553.0, 250.0], ["M9", 597.0, 50.0], ["M9", 603.0, 50.0], ["M9", 597.0, 100.0], ["M9", 603.0, 100.0], ["M9", 597.0, 150.0], ["M9", 603.0, 150.0], ["M9", 597.0, 200.0], ["M9", 603.0, 200.0], ["M9", 597.0, 250.0], ["M9", 603.0, 250.0], ["M9", 647.0, 50.0], ["M9", 653.0, 50.0], ["M9", 647.0, 100.0], ["M9", 653.0, 100.0], ["M9", 647.0, 150.0], ["M9", 653.0, 150.0], ["M9", 647.0, 200.0], ["M9", 653.0, 200.0], ["M9", 647.0, 250.0], ["M9", 653.0, 250.0], ["M9", 697.0, 50.0], ["M9", 703.0, 50.0], ["M9", 697.0, 100.0], ["M9", 703.0, 100.0], ["M9", 697.0, 150.0], ["M9", 703.0, 150.0], ["M9", 697.0, 200.0], ["M9", 703.0, 200.0], ["M9", 697.0, 250.0], ["M9", 703.0, 250.0]]
# END bump feed points
