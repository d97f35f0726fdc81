# Mendong-PEA

Mendong-PEA is the eight-cluster SIMD vision array of a mobile recognition processor, in ASAP7 at 800 MHz. The top level `pea_top` holds eight copies of one hardened partition, `pea_cluster`, in two rows of four, with its own logic in a column along the west edge. Each cluster has eight 16-bit four-slot VLIW PEs, a sequencer with a 256x64 instruction SRAM, two 256x128 tile banks in ping-pong, a prefetch engine and a reduction unit. The top holds the tile distributor, two broadcast stations, the result collector with cross-cluster reduction, an APB3 register block and the fabric's 288-bit read-data pipe.

![Routed pea_cluster](runs/pea_cluster_routed.png)

The routed `pea_cluster` at commit f016d95: tile bank 0 on the west edge, bank 1 on the east edge, the instruction SRAM at the top centre, the ports along the bottom edge.

![Routed pea_top](runs/pea_top_routed.png)

The routed `pea_top` at commit 70e1918, on the routed cluster's views: the west column, the stations in the horizontal channel, the fabric's M6 bus over the top row and its middle stage in the middle vertical channel, the result slice at the east end.

**Status: not signed off.** Both levels have been routed to GDS. The cluster's whole `signoff` run passed every check but `electrical`, where two pins of one net are 2.7 ps over the slew limit (runs/r06, runs/r08). The top now has its own clock trunk along the horizontal channel, balanced to the clusters' registers, and global routing without overflow once the router was given the clusters' M6 capacity; it routed with no violation and was streamed to GDS (runs/r09). Its first whole `signoff` run fails `slack` (setup -0.078 ns, hold -0.006 ns), `electrical` (209 slew pins, the worst on the long reset net to the east), `clocks` (port registers up to 80 ps from the mean, the trunk having been balanced on estimated wires), `ir` (2.98% against 2.0% from the bumps) and `lvs` (two shorts through the clusters' own shapes: the top's M5 power straps were drawn across the clusters, and one net turns to M6 inside a cluster's edge, because the top's stand-in for the clusters' M5 obstruction was laid after the grid and left a strip open; the top is to be laid out again); every other check that it reached passed, and `drc` had not ended when the runs were stopped (runs/r11). Flat timing across both levels with extracted parasitics fails by 80.5 ps of setup on the `tile_tvalid` input and 24.3 ps of hold on `scan_out[4]` (runs/r10). Of the own scripts, the latency count, SLVT share, channel widths, the scan shift simulation through all six chains and the four-state reset simulation pass on the routed top; utilization fails (55.35% against 54%) (runs/r11). Every open item is listed in `signoff/pending` with its figure; the next steps are the top's layout again with its M5 stand-in laid before the grid, then a scripted ECO on the routed top. RTL freeze is declared (below). The cluster is about 2.3 times its planned cell count at every register-file depth (runs/r01).

## Targets and results

Figures come from the run named, on the commit given. SRAM timing rests on typical-only Liberty, so every SRAM path is an estimate, and every top figure rests on cluster views.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, cluster | 1.25 ns at SS, 5% OCV, 35 ps | setup slack +0.020 ns at SS, routed and extracted (`signoff` slack passes) | runs/r08, f016d95 |
| Core clock and APB, top | 1.25 ns and 5.0 ns at SS | WNS -0.078 ns routed and extracted (`signoff` slack fails, 25 endpoints); +0.002 ns at global routing | runs/r11, runs/r09, 70e1918 |
| Hold at FF | 10 ps | cluster +0.013 ns (`signoff`, 5,932 hold buffers); top -0.006 ns routed (`signoff`, 19 endpoints, 4,364 hold buffers) | runs/r08, runs/r11 |
| Port budgets | tile 560 ps, results 625, fabric 500, APB 2.25 ns | SDC held to them by `signoff --early` at both levels (runs/r05); in flat timing of the routed top the `tile_tvalid` input misses by 80.5 ps and `res_tready` by 37.2 ps, the derates on some 630 ps of top clock latency taking about 60 ps of each | runs/r10, 70e1918 |
| SLVT share | at most 35% | 0% at both levels (LVT and RVT only), own script on both routed databases | runs/r11 |
| Top clock balance | clusters' registers clocked with the top's (specification, clock plan) | own trunk: fences and clusters (pin plus 197.9 ps) within 17.0 ps at SS on estimated wires; routed, port registers up to 80 ps from the mean (`signoff` clocks fails) | runs/r09, runs/r11 |
| Cluster utilization | 54% | 55.35% routed (open), 52.5% placed | runs/r06 |
| Cells per cluster | 28,000 planned | 64,678 synthesized, 61,529 placed, 68,326 routed, at RF_DEPTH 4 (open: 2.3 times the plan) | runs/r01, runs/r02, runs/r06 |
| Cells at the top | 12,000 planned | 22,522 placed, 27,522 routed with the clock trunk and hold buffers | runs/r05, runs/r09 |
| Broadcast refill | 256 cycles | `refill_cycles` 256 | bench `workload`, 6cf71d4 |
| Issue rate | 1,000 per 1,000 cycles | `issue_permille` 1000 | bench `workload`, 6cf71d4 |
| Tile write latency | at most 4, equal in all clusters | 3 cycles in all eight clusters, counted by the latency script on the routed cluster's netlist under the routed top's netlist (55 paths, every fixed latency of the specification) | runs/r11 |
| Fabric latency | at most 3 cycles | 2 cycles, every beat checked at the ports | bench, every run |
| Bench coverage | 90% lines and branches | top 98.8% lines, 98.1% branches; cluster 98.4% and 96.7%; `coverage` runs in CI at both levels | runs/r08, f7abd1b |
| Mutants | 85% and 70% | 100% and 100% at the top (f7abd1b); 93.3% and 85% at the cluster | runs/r08 |
| Static IR drop | 1.0% cluster, 2.0% top | cluster 0.19% at 24.4 mW over its M5 pins; top 2.98% VDD and 2.63% VSS from the bumps (open) (estimates, typical-only SRAM power) | runs/r08, runs/r11 |
| Channels | at most 12 um | widest 11.982 um on the routed top, 10 channels (die 716.2 x 289.4 um) | runs/r11 |

## RTL freeze

The RTL is frozen at commit f7abd1b, the last change to `rtl/`: the result slice drives `res_tlast` low without a beat. The runs since then (the cluster's routing and whole sign-off, the top's trunk, routing and first whole sign-off, flat timing) call for no RTL change yet: their misses are first for the layout, the trunk's balance and an ECO. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit and in `runs/`.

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
| `make -j 3 check` | The test command: model tests, the own scripts' self-tests, `signoff --only lock,design,bench,coverage,mutants` at both levels, the cluster flow through placed timing with the floorplan rules, and `signoff --early` at both levels (the top's on views cut from the placed cluster) |
| `make cluster` | Cluster synthesis, floorplan, power grid, placement, scan, placed timing, rules, picture |
| `make cluster-gds` | The cluster from placement through clock tree, global and detailed routing, fill, extraction (`final.spef`), netlist (`final.v`) and GDS |
| `make top-views` | The cluster's LEF abstract and its Liberty at SS, TT and FF, each corner in a session of its own, from the routed cluster and its SPEF |
| `make top-gds` | Top synthesis on those views, floorplan, power grid, placement, scan, then the same back end as the cluster |
| `make signoff` | Whole `signoff` runs of both levels and every own script (`RECORD=--record` writes `runs/signoff.csv`) |
| `make own-scripts` | Latency count, SLVT share, utilization and channels, scan shift, four-state reset simulation and flat timing on the final databases and netlists |

`build/` holds everything that is built. Each stage reruns when the content of its inputs changes.
