# Mendong-PEA

Mendong-PEA is the eight-cluster SIMD vision array of a mobile recognition processor, in ASAP7 at 800 MHz. The top level `pea_top` holds eight copies of one hardened partition, `pea_cluster`, in two rows of four, with its own logic in a column along the west edge. Each cluster has eight 16-bit four-slot VLIW PEs, a sequencer with a 256x64 instruction SRAM, two 256x128 tile banks in ping-pong, a prefetch engine and a reduction unit. The top holds the tile distributor, two broadcast stations, the result collector with cross-cluster reduction, an APB3 register block and the fabric's 288-bit read-data pipe.

![Routed pea_cluster](runs/pea_cluster_routed.png)

The routed `pea_cluster` of commit 09669d9 (runs/r15): tile bank 0 on the west edge, bank 1 on the east edge, the instruction SRAM at the top centre, the ports along the bottom edge.

![Routed pea_top](runs/pea_top_routed.png)

The routed `pea_top` of commit 09669d9 (runs/r15), on that cluster's views: the west column, the stations in the horizontal channel, the fabric's M6 bus over the top row and its middle stage in the middle vertical channel, the result slice at the east end.

**Status: both levels are signed off.** At commit 09669d9 the cluster was built again from its placement with hold repair on HB1xp67 delay cells at a 15 ps margin, and the top from synthesis on the new cluster's views (runs/r15). The cluster's whole `signoff` run gives SIGNOFF PASS (setup +13.6 ps at SS, hold +12.2 ps at FF, utilization 54.42%), and then the top's (setup +28.6 ps at SS, hold +13.5 ps at FF). Utilization was the one open item of the cluster's layout: BUFx2 hold buffers at a 20 ps margin had taken it to 55.36% (runs/r13), nearly all of them on scan links, whose hold slack at zero skew is 0 to 20 ps. Three RTL changes with their reasons from the reports of runs/r13 and runs/r14 moved the last setup paths into registers: the status strobes are registered at the APB block before the counters, the tile admission reads no destination at the pins, and a tile's credits leave the counts one cycle after its first beat. M3 straps join the channel's via stacks across the whole channel height, which halved the top's static drop, and the top's repair keeps 35% of the slew limit free, which cleared the link drivers. Flat timing across both levels with extracted parasitics passes in `func` and `shift` (setup +17.7 ps on the `res_tready` input, hold +3.7 ps on the west column's `scan_out[4]`). The latency count, SLVT share, utilization and channel widths, the scan shift simulation through every chain at both levels and the four-state reset simulation pass. The thinnest margins are the top's port skew at FF (61.5 ps against 62.5 ps) and the flat hold on `scan_out[4]`. The one open item, in `signoff/pending`, is the cluster's size: about 2.3 times its planned cell count at every register-file depth (runs/r01) and with every mapping tried (runs/r16).

## Targets and results

Figures come from the run named, on the commit given. SRAM timing rests on typical-only Liberty, so every SRAM path is an estimate, and every top figure rests on cluster views.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, cluster | 1.25 ns at SS, 5% OCV, 35 ps | setup slack +0.014 ns at SS, routed and extracted (`signoff` slack passes) | runs/r15, 09669d9 |
| Core clock and APB, top | 1.25 ns and 5.0 ns at SS | setup slack +0.029 ns routed and extracted (`signoff` slack passes); +0.017 ns at global routing | runs/r15, 09669d9 |
| Hold at FF | 10 ps | cluster +0.012 ns (`signoff`, 3,937 HB1xp67 hold cells); top +0.013 ns (`signoff`, 4,547 BUFx2 hold buffers) | runs/r15, 09669d9 |
| Port budgets | tile 560 ps, results 625, fabric 500, APB 2.25 ns | SDC held to them by `signoff --early` at both levels (runs/r05); in flat timing of the routed levels every port meets them, the least margin on the `res_tready` input (+17.7 ps setup) and the tile inputs (+80.8 ps) | runs/r15, 09669d9 |
| SLVT share | at most 35% | 0% at both levels (LVT and RVT only), own script on both routed databases | runs/r15, 09669d9 |
| Top clock balance | clusters' registers clocked with the top's (specification, clock plan) | own trunk balanced to the clusters' pin plus 202.1 ps; routed, port registers within 28.9 ps of the mean at SS and 61.5 ps at FF against 62.5 ps (`signoff` clocks passes, with 1 ps to spare at FF) | runs/r15, 09669d9 |
| Cluster utilization | 54% | 54.42% routed (`signoff` figure and the own check, 53.5% to 54.5%), 52.5% placed; 55.36% with BUFx2 hold buffers in runs/r13 | runs/r15, 09669d9 |
| Cells per cluster | 28,000 planned | 64,675 synthesized, 66,311 routed, at RF_DEPTH 4 (open: 2.3 times the plan); 61,298 to 73,829 with other ABC mappings, so the logic sets the size, the eight MACs alone 19,712 | runs/r01, runs/r15, runs/r16 |
| Cells at the top | 12,000 planned | 18,348 synthesized, 28,768 routed with the clock trunk and hold buffers | runs/r15, 09669d9 |
| Broadcast refill | 256 cycles | `refill_cycles` 256 | bench `workload`, 6cf71d4 |
| Issue rate | 1,000 per 1,000 cycles | `issue_permille` 1000 | bench `workload`, 6cf71d4 |
| Tile write latency | at most 4, equal in all clusters | 3 cycles in all eight clusters, counted by the latency script on the routed cluster's netlist under the routed top's netlist (55 paths, every fixed latency of the specification) | runs/r15, 09669d9 |
| Fabric latency | at most 3 cycles | 2 cycles, every beat checked at the ports | bench, every run |
| Bench coverage | 90% lines and branches | top 98.8% lines, 98.1% branches; cluster 98.4% and 96.7%; `coverage` runs in CI at both levels | runs/r15 |
| Mutants | 85% and 70% | 100% and 100% at the top; 93.3% and 85% at the cluster | runs/r15 |
| Static IR drop | 1.0% cluster, 2.0% top | cluster 0.19% at 24.2 mW over its M5 pins; top 1.53% VDD and 1.04% VSS from the bumps (estimates, typical-only SRAM power) | runs/r15, 09669d9 |
| Channels | at most 12 um | widest 11.982 um on the routed top, 10 channels (die 716.2 x 289.4 um) | runs/r15, 09669d9 |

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

`build/` holds everything that is built. Each stage reruns when the content of its inputs changes. From an empty `build/` on 15 cores (runs/r13): the cluster to GDS in about 1 h 50 min (61 minutes of it detailed routing on 12 threads), its views in 3 minutes, the top to GDS in about 1 h 35 min (62 minutes of detailed routing, runs/r14). With the hold cells of runs/r15, the cluster's detailed routing took 36 minutes and the top's 41. A whole `signoff` run took 21 minutes for the cluster at `-j 5` and 49 minutes for the top at `-j 10`, each beside other work, most of it `drc`.
