# Mendong-PEA

Mendong-PEA is the eight-cluster SIMD vision array of a mobile recognition processor, in ASAP7 at 800 MHz. The top level `pea_top` holds eight copies of one hardened partition, `pea_cluster`, in two rows of four, with its own logic in a column along the west edge. Each cluster has eight 16-bit four-slot VLIW PEs, a sequencer with a 256x64 instruction SRAM, two 256x128 tile banks in ping-pong, a prefetch engine and a reduction unit. The top holds the tile distributor, two broadcast stations, the result collector with cross-cluster reduction, an APB3 register block and the fabric's 288-bit read-data pipe.

![Routed pea_top](runs/pea_top_routed_small.png)

The routed `pea_top` of release run r20 (716.2 x 289.4 um): the west column, the stations in the horizontal channel, the fabric bus on M6 over the top row, and the result slice at the east end.

## Targets and results

Figures come from run r20, the release run (runs/r20): the build and `signoff` at commit a26534b, and the hand-off views, the integration notes' tables and flat timing's budget use from the same databases afterwards. SRAM timing and power rest on typical-only Liberty, so every SRAM path and power figure is an estimate, and every top figure rests on the cluster's views.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, cluster | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | setup slack +13.6 ps at SS, routed and extracted | r20 |
| Core clock and APB, top | 1.25 ns and 5.0 ns at SS | setup slack +31.1 ps, routed and extracted | r20 |
| Hold at FF | 10 ps uncertainty | cluster +12.2 ps, top +5.4 ps | r20 |
| Flat timing across both levels | extracted parasitics, `func` and `shift`, SS and FF | `func` setup +9.8 ps, hold +12.2 ps; `shift` setup +698.4 ps, hold +12.2 ps | r20 |
| Port budgets | tile 560 ps, results 625, fabric 500, APB 2.25 ns; cluster ports as in the specification | every path meets timing; three sides exceed their share while the path keeps its slack (see Open) | r20 |
| Top port skew | 62.5 ps (5% of the period) | 20.4 ps at SS, 34.5 ps at FF | r20 |
| Static IR drop | 1.0% cluster, 2.0% top | cluster 0.19%; top 1.67% VDD, 1.14% VSS from the bumps (estimates) | r20 |
| Outlines | cluster at most 22,250 um2, top at most 207,300 um2 | 22,211 um2 (161.298 x 137.700 um) and 207,269 um2 (716.202 x 289.400 um) | r20 |
| Cluster utilization | 54% | 54.42% | r20 |
| Channels | at most 12 um | widest 11.982 um, 10 channels | r20 |
| SLVT share | at most 35% | 0% at both levels | r20 |
| Cells | about 65,000 per cluster and 18,000 at the top (first estimates 28,000 and 12,000) | 64,675 and 18,348 synthesized; 66,311 and 29,233 routed | r20 |
| Tile write latency | at most 4 cycles, equal in all clusters | 3 cycles in all eight clusters | r20 |
| Fabric latency | at most 3 cycles | 2 cycles | r20 |
| Broadcast refill | 256 cycles | 256 | r20 |
| Issue rate | 1,000 per 1,000 cycles | 1,000 | r20 |
| Bench coverage | 90% lines and branches | top 98.8% and 98.1%; cluster 98.4% and 96.7% | r20 |
| Mutants | 85% and 70% | top 100% and 100%; cluster 93.3% and 85.0% | r20 |
| Power at TT, `workload` | | top 212.8 mW, cluster 24.2 mW (estimates) | r20 |

## Closed and open

Closed, each in run r20 from an empty build folder:

- `signoff run --release` gives SIGNOFF PASS at both levels, and `signoff/pending` is empty.
- Every own script passes: flat timing, latency count, SLVT share, utilization and channels, scan shift through every chain at both levels, and the four-state reset simulation.
- `make handoff` builds every hand-off view of both levels, and its own check times both levels from the views within 0.00 ps of sign-off's setup and hold slacks in both modes at SS and FF.
- The integration notes and the specification's port budgets and bus plan are measured on the built block.

Open, none of which fails a check:

- Three sides of the partition port budgets exceed their share in flat timing while the path keeps its slack: `scan_out` outside at setup by 17.1 ps (cluster 7's `scan_out` drives the top's pins, whose own budget applies there), and station inputs inside at hold by 1.9 ps in both modes (specification, Partition port budgets).
- The thinnest margins are the top's own hold at FF (+5.4 ps, `res_tready`) and flat setup on the tile inputs (+9.8 ps). Routing moved the clock trunk away from its balance on placement estimates, and no rebalance stage runs after routing (runs/r19).
- The top's M9 straps are centred 4 um west and 2 um east of each bump column, where the power grid script's comment and the bump feed points of `signoff/pea_top.toml` assume 3 um either side. The feed points therefore lie on the straps' east edges. The 16 um pads cover both straps either way.
- Every SRAM timing and power figure rests on typical-only models and is an estimate.

## Release 1.0

Release 1.0 is commit da80221, tagged `v1.0`, whose `make handoff` manifest names it. It rests on run r20 (runs/r20): `make -j 3 signoff RECORD=--release` from an empty build folder at commit a26534b, whose design inputs are those of the release commit, and `make handoff` on the same databases.

`make handoff` writes into `build/handoff/`, with `manifest.csv` naming each file's level, kind, corner or mode, and commit:

- GDS of `pea_cluster` and `pea_top`
- LEF abstracts of both levels (the cluster's with its M5 supply pins, the top's with M9 supply pins at the bumps and obstructions up to M9)
- Liberty of both levels at SS, TT and FF
- Final Verilog netlists of both levels
- SPEF of both levels (one set of extraction rules serves every corner)
- Standalone SDC for each level, mode (`func`, `shift`) and corner

Estimates resting on the typical-only SRAM models: every path that starts or ends at an SRAM in the timing figures and in both levels' Liberty views, the power figures, and the static drops that follow from them.

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA (`sta`), KLayout, Python 3 and the installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Building

| Command | Does |
|---|---|
| `make -j 5 check` | The test command: model tests, the own scripts' self-tests, `signoff --only lock,design,bench,coverage,mutants` at both levels, the cluster flow through placed timing with the floorplan rules, and `signoff --early` at both levels |
| `make cluster-gds` | The cluster from RTL to GDS, with its extracted parasitics and final netlist |
| `make top-views` | The cluster's LEF abstract and its Liberty at SS, TT and FF, each corner in a session of its own |
| `make top-gds` | The top from RTL to GDS on those views |
| `make signoff` | Both levels to GDS, whole `signoff` runs of both, and every own script (`RECORD=--record` writes `runs/signoff.csv`, `RECORD=--release` judges the release bars) |
| `make handoff` | Every hand-off view of both levels into `build/handoff/`, with its manifest and the views' own check |
| `make block-facts FACTS_RUN=rNN` | The pin and clock tables of the integration notes, from the final databases |

`build/` holds everything that is built, and each stage reruns when the content of its inputs changes. From an empty `build/` on 15 cores, `make -j 3 signoff` took 2 h 49 min (runs/r20). CI (`.ci/run`, which calls `make -j 5 check`) took 18 min 47 s from a clean clone at commit 4bcb3a6, whose later commits change only documents. Documents are in `doc/` (specification, interface note, integration notes, design review), the runs table and records in `runs/`, and the account of past runs in `runs/history.rst`.
