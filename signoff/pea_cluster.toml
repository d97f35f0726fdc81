include = "signoff/pea_cluster.limits.toml"
design = "designs/pea_cluster.json"
patience = 4

[files]
synth = "build/pea_cluster/synth.v"
odb = "build/pea_cluster/final.odb"
gds = "build/pea_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pea_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pea_cluster.sdc"]

# SRAMS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# CLUSTER-PORT BENCH
# Register writes reach one cluster's ports here in spacings that the top's APB never makes.
[[extra_bench]]
top = "pea_cluster_tb"
files = ["model/pea_model_pkg.sv", "tb/pea_cluster_tb.sv"]
plusargs = ["+test=smoke", "+test=halt_start"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched by location after global placement"
# Cluster port budgets, from the specification's Partition port budgets
[[timing.port]]
name = ["rst_n", "tw_valid", "tw_sel", "tw_kind*", "tw_row*", "tw_data*", "tw_last", "cfg_*", "rs_credit", "sync_go", "sync_hold", "chain_prev_in*", "chain_next_in*"]
modes = ["func"]
input_ns = [0.03, 0.665]

[[timing.port]]
name = ["rst_n", "tw_valid", "tw_sel", "tw_kind*", "tw_row*", "tw_data*", "tw_last", "cfg_*", "rs_credit", "sync_go", "sync_hold", "chain_prev_in*", "chain_next_in*"]
modes = ["shift"]
input_ns = [0.03, 5.04]

[[timing.port]]
name = ["tw_credit", "rs_valid", "rs_kind", "rs_data*", "rs_last", "sts_*", "sync_full", "sync_req", "chain_prev_out*", "chain_next_out*"]
modes = ["func"]
output_ns = [-0.055, 0.59]

[[timing.port]]
name = ["tw_credit", "rs_valid", "rs_kind", "rs_data*", "rs_last", "sts_*", "sync_full", "sync_req", "chain_prev_out*", "chain_next_out*"]
modes = ["shift"]
output_ns = [-0.055, 4.965]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.03, 0.735]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.03, 5.11]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.055, 0.65]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.055, 5.025]

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15.0

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the cluster's writable registers are 16 bits wide; the upper half of the 32-bit register bus is not used"
