include = "signoff/pea_top.limits.toml"
design = "designs/pea_top.json"
patience = 8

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
lef = "build/pea_cluster/views/pea_cluster.lef"
gds = "build/pea_cluster/final.gds"
lib = { slow = "build/pea_cluster/views/pea_cluster_SS.lib", typical = "build/pea_cluster/views/pea_cluster_TT.lib", fast = "build/pea_cluster/views/pea_cluster_FF.lib" }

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
