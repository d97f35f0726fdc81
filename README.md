# Mendong-PEA

Mendong-PEA is the eight-cluster SIMD vision array of a mobile recognition processor, in ASAP7 at 800 MHz. The top level `pea_top` holds eight copies of one hardened partition, `pea_cluster`, in two rows of four, with its own logic in a column along the west edge. Each cluster has eight 16-bit four-slot VLIW PEs, a sequencer with a 256x64 instruction SRAM, two 256x128 tile banks in ping-pong, a prefetch engine and a reduction unit. The top holds the tile distributor, two broadcast stations, the result collector with cross-cluster reduction, an APB3 register block and the fabric's 288-bit read-data pipe.

![Routed pea_top](runs/pea_top_routed_small.png)

The routed `pea_top` of run r21 (716.2 x 289.4 um): the west column, the stations in the horizontal channel, the fabric bus on M6 over the top row, and the result slice at the east end.

## Targets and results

Figures come from run r21 (runs/r21_start_group.rst): both levels built from an empty build folder at commit db555c5, whose design inputs are those of e3d00ee, `signoff` of the cluster in that build and of the top at commit bcfb858, and flat timing, the own scripts and the integration notes' tables on the same databases. SRAM timing and power rest on typical-only Liberty, so every SRAM path and power figure is an estimate, and every top figure rests on the cluster's views.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, cluster | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | setup slack +13.6 ps at SS, routed and extracted | r21 |
| Core clock and APB, top | 1.25 ns and 5.0 ns at SS | setup slack +36.7 ps, routed and extracted | r21 |
| Hold at FF | 10 ps uncertainty | cluster +12.2 ps, top +10.9 ps | r21 |
| Flat timing across both levels | extracted parasitics, `func` and `shift`, SS and FF | `func` setup +19.5 ps, hold +12.2 ps; `shift` setup +652.7 ps, hold +12.2 ps | r21 |
| Port budgets | tile 560 ps, results 625, fabric 500, APB 2.25 ns; cluster ports as in the specification | every path meets timing; six sides exceed their share while the path keeps its slack (see Open) | r21 |
| `scan_en` in `shift` | test ports' 40% of the 10 ns period | timed to every scan flop, clock gate and cluster pin; worst +4,538 ps at SS (flat), hold +362 ps at FF | r21 |
| Top port skew | 62.5 ps (5% of the period) | 18.2 ps at SS, 33.8 ps at FF (`func`; `shift` at most 33.8 ps against 500) | r21 |
| Static IR drop | 1.0% cluster, 2.0% top | cluster 0.19%; top 1.57% VDD, 1.08% VSS from the bumps (estimates) | r21 |
| Outlines | cluster at most 22,250 um2, top at most 207,300 um2 | 22,211 um2 (161.298 x 137.700 um) and 207,269 um2 (716.202 x 289.400 um) | r21 |
| Cluster utilization | 54% | 54.42% | r21 |
| Channels | at most 12 um | widest 11.982 um, 10 channels | r21 |
| SLVT share | at most 35% | 0% at both levels | r21 |
| Cells | about 65,000 per cluster and 18,000 at the top (first estimates 28,000 and 12,000) | 64,675 and 18,517 synthesized; 66,311 and 29,547 routed | r21 |
| Tile write latency | at most 4 cycles, equal in all clusters | 3 cycles in all eight clusters | r21 |
| Fabric latency | at most 3 cycles | 2 cycles | r21 |
| Broadcast refill | 256 cycles | 256 | r21 |
| Issue rate | 1,000 per 1,000 cycles | 1,000 | r21 |
| Bench coverage | 90% lines and branches | top 99.0% and 98.1%; cluster 98.7% and 97.1% | r21 |
| Mutants | 85% and 70% | top 100% and 100%; cluster 90.0% and 85.0% | r21 |
| Power at TT, `workload` | | top 212.9 mW, cluster 24.2 mW (estimates) | r21 |

## Closed and open

Closed in run r21:

- A `START` changes the group record of exactly the clusters that take it. The top reads each named cluster's `sts_busy` from the cycle the `START` arrived, five cycles after the write, and holds the named clusters and their groups in a group stall until then (specification, Tile distributor). The bench's `late_start` run checks a `START` naming a running cluster with an idle one, a window `START` to a running group member, and a `START` that meets a drain after a halt. The first two fail on the RTL before the repair.
- `scan_en` is timed in `shift` from the clock of each register that it reaches, to every scan flop, clock gate and cluster pin, and meets it (sign-off's check `slack` at both corners, and flat timing).
- `make handoff` on the r21 databases (manifest commit 34c6e5f) builds every hand-off view, and its own check times both levels from the views within 0.00 ps of sign-off's setup and hold slacks in both modes at SS and FF.
- `signoff run` gives SIGNOFF PASS for `pea_cluster`. Every own script passes: flat timing, latency count, SLVT share, utilization and channels, scan shift through every chain at both levels, the four-state reset simulation, and the use of the shift exceptions.

Open:

- `signoff run` gives SIGNOFF OPEN for `pea_top`, with three items in `signoff/pending`:
  - One pin is over its slew limit: `u_station_west/_546_/Y`, an INVx3 that drives `cfg_wdata[24]` to four clusters, at 0.3217 ns against 0.32 at SS. A scripted resize of that driver with incremental routing broke the router, so it is not in the flow (runs/r21_start_group.rst).
  - `constrained`: the delay of `scan_en` from each clock is cut at the other clock's registers, and sign-off counts those 87 and 3,723 paths as crossings without a bound. With `clk` and `pclk` asynchronous in `shift`, no bound of at most 1.25 ns can hold the 4 ns input delay. This is a miss of the shift clock model.
  - `exceptions` (a tool row): sign-off finds no path under those two false paths, while OpenSTA applies them. The own check `make exception-use` stands in: it finds 87 and 3,723 timed endpoints under them before they are applied and none after.
- The top's `scan_en` tree takes 945 ps to the farthest cluster pin at SS, against about 250 ps that the cluster's 750 ps functional budget assumes, so the enable switches only at the shift rate.
- Six sides of the partition port budgets exceed their share in flat timing while the path keeps its slack: `scan_out` outside at setup by 15.1 ps, the station inputs inside at hold by 1.0 ps and the station outputs outside at hold by 4.5 ps in both modes, and `scan_en` inside at hold by 14.6 ps in `shift`. The specification's budget and bus plan tables are those of run r20, and run r21's are in runs/r21_flat_timing.rst.
- The reference model records a `START`'s named set even for running clusters, so the bench passes it only the clusters that take the `START`. Case C of `late_start` covers a window `START` during a drain after `CTRL.HALT` only, and the five-cycle hold after a `START` is not checked directly (runs/r21_start_group.rst).
- The top's M9 straps are centred 4 um west and 2 um east of each bump column, where the power grid script's comment and the bump feed points of `signoff/pea_top.toml` assume 3 um either side. The feed points therefore lie on the straps' east edges. The 16 um pads cover both straps either way.
- Every SRAM timing and power figure rests on typical-only models and is an estimate.

## Release 1.0

Release 1.0 is commit da80221, tagged `v1.0`, whose `make handoff` manifest names it. It rests on run r20 (runs/r20_release.rst) and predates the group record repair and the shift timing of `scan_en` of run r21, whose views `make handoff` builds from a sign-off build of the present sources.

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

`build/` holds everything that is built, and each stage reruns when the content of its inputs changes. From an empty `build/` on 15 cores, `make -j 3 signoff` took 2 h 49 min (runs/r20). CI (`.ci/run`, which calls `make -j 5 check`) took 22 min 2 s from a clean clone at commit 34c6e5f, beside a `make handoff`, and the later commits change only documents. Documents are in `doc/` (specification, interface note, integration notes, design review), the runs table and records in `runs/`, and the account of past runs in `runs/history.rst`.
