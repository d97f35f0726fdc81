# Mendong-PEA

Mendong-PEA is the eight-cluster SIMD vision array of a mobile recognition processor, in ASAP7 at 800 MHz. The top level `pea_top` holds eight copies of one hardened partition, `pea_cluster`, in two rows of four, with its own logic in a column along the west edge. Each cluster has eight 16-bit four-slot VLIW PEs, a sequencer with a 256x64 instruction SRAM, two 256x128 tile banks in ping-pong, a prefetch engine and a reduction unit. The top holds the tile distributor, two broadcast stations, the result collector with cross-cluster reduction, an APB3 register block and the fabric's 288-bit read-data pipe.

![Routed pea_cluster](runs/pea_cluster_routed.png)

The routed `pea_cluster` of commit b6761a9 (runs/r19): tile bank 0 on the west edge, bank 1 on the east edge, the instruction SRAM at the top centre, the ports along the bottom edge.

![Routed pea_top](runs/pea_top_routed.png)

The routed `pea_top` of commit b6761a9 (runs/r19), on that cluster's views: the west column, the stations in the horizontal channel, the fabric's M6 bus over the top row and its middle stage in the middle vertical channel, the result slice at the east end.

**Status: both levels are signed off from one clean run.** With `build/` pointing at an empty folder, the cluster was built to GDS from a clean checkout at f123523, whose cluster inputs are those of b6761a9, and `make signoff RECORD=--record` then ran at b6761a9 in the same folder, building the rest (runs/r19). The cluster's whole `signoff` run gives SIGNOFF PASS, and then the top's. Every own script passes: flat timing of both levels, the latency count, SLVT share, utilization and channel widths, the scan shift simulation through every chain at both levels and the four-state reset simulation. `signoff/pending` is empty. The cluster repeated run r15 byte for byte. The top's clock trunk is now balanced at SS and FF together on the clusters' mean register arrival, and the cluster's timing views carry its derates in their setup and hold values (runs/r17). That took the top's port skew at FF from 61.5 ps to 34.5 ps against 62.5 ps, and flat hold from +3.7 ps to +12.2 ps, which is the cluster's own worst path. The planned size is corrected to the trial synthesis: about 65,000 cells per cluster at `RF_DEPTH` 4 and 18,000 at the top, against first estimates of 28,000 and 12,000 (specification, Planned size). The thinnest margins are the top's own hold at FF (+5.4 ps on the `res_tready` input) and flat setup on the tile inputs (+9.8 ps), both because routing moved the trunk from its balance on placement estimates (runs/r19). The worst setup paths of both levels and their next fixes are in runs/r18.

## Targets and results

Figures come from run r19 at commit b6761a9 unless another run is named. SRAM timing rests on typical-only Liberty, so every SRAM path is an estimate, and every top figure rests on cluster views.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, cluster | 1.25 ns at SS, 5% OCV, 35 ps | setup slack +0.014 ns at SS, routed and extracted (`signoff` slack passes) | r19 |
| Core clock and APB, top | 1.25 ns and 5.0 ns at SS | setup slack +0.031 ns routed and extracted (`signoff` slack passes); +0.029 ns at global routing | r19 |
| Hold at FF | 10 ps | cluster +0.012 ns (3,937 HB1xp67 hold cells); top +0.005 ns (4,985 BUFx2 hold buffers) | r19 |
| Port budgets | tile 560 ps, results 625, fabric 500, APB 2.25 ns | SDC held to them by `signoff --early` at both levels (runs/r05); in flat timing of the routed levels every port meets them, the least margin on the tile inputs (+9.8 ps setup) | r19 |
| Flat timing | both levels, extracted parasitics | `func` setup +9.8 ps, hold +12.2 ps; `shift` setup +698.4 ps, hold +14.7 ps; station-to-cluster hold +39.8 ps | r19 |
| SLVT share | at most 35% | 0% at both levels (LVT and RVT only), own script on both routed databases | r19 |
| Top clock balance | clusters' registers clocked with the top's (specification, clock plan) | trunk balanced at SS and FF; routed, port registers within 20.4 ps of the mean at SS and 34.5 ps at FF against 62.5 ps (`signoff` clocks passes); clusters' registers 22 ps after the top's at both corners (own measurement) | r17, r19 |
| Cluster utilization | 54% | 54.42% routed (`signoff` figure and the own check, 53.5% to 54.5%), 52.5% placed | r19 |
| Outlines | cluster at most 22,250 um2, top at most 207,300 um2 | 22,211 um2 (161.298 x 137.700 um) and 207,269 um2 (716.2 x 289.4 um), `signoff` goals pass | r19 |
| Cells per cluster | about 65,000 (first estimate 28,000) | 64,675 synthesized, 66,311 routed, at RF_DEPTH 4; 61,298 to 73,829 with other ABC mappings, the eight MACs alone 19,712 | r01, r16, r19 |
| Cells at the top | about 18,000 (first estimate 12,000) | 18,348 synthesized, 29,233 routed with the clock trunk and hold buffers | r19 |
| Broadcast refill | 256 cycles | `refill_cycles` 256 | r19, bench `workload` |
| Issue rate | 1,000 per 1,000 cycles | `issue_permille` 1000 | r19, bench `workload` |
| Tile write latency | at most 4, equal in all clusters | 3 cycles in all eight clusters, counted by the latency script on the routed cluster's netlist under the routed top's netlist (55 paths, every fixed latency of the specification) | r19 |
| Fabric latency | at most 3 cycles | 2 cycles, every beat checked at the ports | bench, every run |
| Bench coverage | 90% lines and branches | top 98.8% lines, 98.1% branches; cluster 98.4% and 96.7%; `coverage` runs in CI at both levels | r19 |
| Mutants | 85% and 70% | 100% and 100% at the top; 93.3% and 85% at the cluster | r19 |
| Static IR drop | 1.0% cluster, 2.0% top | cluster 0.19% at 24.2 mW over its M5 pins; top 1.67% VDD and 1.14% VSS from the bumps (estimates, typical-only SRAM power) | r19 |
| Channels | at most 12 um | widest 11.982 um on the routed top, 10 channels | r19 |

## RTL freeze

The RTL was frozen at commit f7abd1b. Since then three changes were made, each with its reason from a report, named in its commit and in runs/r14: the status strobes pass a register at the APB block before the counters (runs/r13: -40.6 ps into the counters), the tile admission reads no destination at the pins (runs/r13: -26.0 ps, -83.7 ps in flat timing), and a tile's credits leave the counts one cycle after its first beat (runs/r14: the path from `tile_tuser` into the credit registers became the worst). The RTL is frozen again at commit 827d884, and the bench of d4c100e catches the one mutant that survived on it. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit and in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | The testbench `pea_tb` and the project's own SRAM models |
| `model/` | The ISA-level reference model |
| `tests/` | The model's tests (`model_tb.sv`), the cluster smoke test, and test inputs in `tests/cases/` |
| `constraints/` | SDC of both levels, `func` and `shift` chosen by `SIGNOFF_MODE` |
| `flow/` | ORFS synthesis settings, the own Tcl stages of both levels up to placement, and the shared back end (`flow/backend`: clock tree, routing, fill, extraction, GDS) |
| `scripts/` | The floorplan rules check and the own sign-off scripts: scan shift, four-state reset, latency count, SLVT share, utilization and channels, flat timing |
| `designs/`, `signoff/` | design descriptions and `signoff` configurations, locked limits, pending items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | The runs table, run records and layout pictures |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA (`sta`), KLayout, Python 3 and the installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Building

| Command | Does |
|---|---|
| `make -j 5 check` | The test command: model tests, the own scripts' self-tests, `signoff --only lock,design,bench,coverage,mutants` at both levels, the cluster flow through placed timing with the floorplan rules, and `signoff --early` at both levels (the top's on views cut from the placed cluster) |
| `make cluster` | Cluster synthesis, floorplan, power grid, placement, scan, placed timing, rules, picture |
| `make cluster-gds` | The cluster from placement through clock tree, global and detailed routing, fill, extraction (`final.spef`), netlist (`final.v`) and GDS |
| `make top-views` | The cluster's LEF abstract and its Liberty at SS, TT and FF, each corner in a session of its own, from the routed cluster and its SPEF |
| `make top-gds` | Top synthesis on those views, floorplan, power grid, placement, scan, then the same back end as the cluster |
| `make signoff` | Whole `signoff` runs of both levels and every own script (`RECORD=--record` writes `runs/signoff.csv`) |
| `make own-scripts` | Latency count, SLVT share, utilization and channels, scan shift, four-state reset simulation and flat timing on the final databases and netlists |

`build/` holds everything that is built. Each stage reruns when the content of its inputs changes. From an empty `build/` on 15 cores (runs/r19): the cluster to GDS in 80 minutes (47 of them detailed routing on 12 threads), its views in 4 minutes, the top to GDS in 68 minutes (46 of detailed routing). The cluster's whole `signoff` run took 24 minutes at `-j 5` beside the top's build, and the top's 46 minutes at `-j 10`, most of it `drc`. The whole `make -j 3 signoff` took 3 h 19 min from the empty folder.

CI (`.ci/run`, which calls `make -j 5 check`) took 20 min 41 s from a clean clone on an otherwise idle machine at commit 7443073, and 23 min 50 s at 835af97 beside a cluster build, against the requirements' aim of 20 minutes and 37 minutes when measured before these changes. The floor is the cluster's global placement, 15 to 17 minutes on one busy thread: at 12 threads it took 17 min 10 s, as long as at 4, so more threads cannot shorten it. Synthesis comes before it and scan stitching and the early runs after it, each a few minutes, while the bench, coverage and mutant runs of both levels (`signoff -j 4` each) and the own scripts' self-tests run beside it. The liberty views for the top's early run skip the derated checks (runs/r17), which keeps that step as short as before.
