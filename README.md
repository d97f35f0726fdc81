# Mendong-PEA

Mendong-PEA is the eight-cluster SIMD vision array of a mobile recognition processor, in ASAP7 at 800 MHz. The top level `pea_top` holds eight copies of one hardened partition, `pea_cluster`, in two rows of four, with its own logic in a column along the west edge. Each cluster has eight 16-bit four-slot VLIW PEs, a sequencer with a 256x64 instruction SRAM, two 256x128 tile banks in ping-pong, a prefetch engine and a reduction unit. The top holds the tile distributor, two broadcast stations, the result collector with cross-cluster reduction, an APB3 register block and the fabric's 288-bit read-data pipe.

![Routed pea_top](runs/pea_top_routed_small.png)

The routed `pea_top` of run r23 (712.7 x 289.4 um): the west column, the stations in the horizontal channel, the fabric bus on M6 over the top row, and the result slice at the east end.

## Targets and results

Figures come from run r23 (runs/r23_halt_cancel.rst): the cluster built from synthesis with the RTL of 89a3d51, the top laid out again from the RTL of 76e6a4a and finished by the setup ECO of ac18e31, `signoff --record` of the cluster at f7c430b and of the top at ac18e31, and flat timing, the own scripts and the integration notes' tables on the same databases. SRAM timing and power rest on typical-only Liberty, so every SRAM path and power figure is an estimate, and every top figure rests on the cluster's views.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, cluster | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | setup slack +13.2 ps at SS, routed and extracted | r23 |
| Core clock and APB, top | 1.25 ns and 5.0 ns at SS | setup slack +11.7 ps, routed and extracted, after the setup ECO | r23 |
| Hold at FF | 10 ps uncertainty | cluster +10.4 ps, top +10.1 ps | r23 |
| Flat timing across both levels | extracted parasitics, `func` and `shift`, SS and FF | `func` setup +11.7 ps, hold +10.1 ps; `shift` setup +785.9 ps, hold +10.1 ps | r23 |
| Port budgets | tile 560 ps, results 625, fabric 500, APB 2.25 ns; cluster ports as in the specification | every path meets timing; four sides exceed their share while the path keeps its slack (see Open) | r23 |
| `scan_en` in `shift` | test ports' 40% of the 10 ns period | timed to every scan flop, clock gate and cluster pin; worst +4,576 ps at SS (flat), hold +388 ps at FF | r23 |
| Top port skew | 62.5 ps (5% of the period) | 16.1 ps at SS, 25.1 ps at FF (`func`; `shift` at most 47.4 ps against 500) | r23 |
| Static IR drop | 1.0% cluster, 2.0% top | cluster 0.21%; top 1.69% VDD, 1.19% VSS from the bumps (estimates) | r23 |
| Outlines | cluster at most 22,250 um2, top at most 207,300 um2 | 22,092 um2 (160.434 x 137.700 um) and 206,269 um2 (712.746 x 289.400 um) | r23 |
| Cluster utilization | 54% | 54.42% | r23 |
| Channels | at most 12 um | widest 11.982 um, 10 channels | r23 |
| SLVT share | at most 35% | cluster 0%, top 0.86% (the 268 cells of the setup ECO) | r23 |
| Cells | about 65,000 per cluster and 18,000 at the top (first estimates 28,000 and 12,000) | 63,413 and 19,443 synthesized; 65,514 and 31,156 placed and routed | r23 |
| Tile write latency | at most 4 cycles, equal in all clusters | 3 cycles in all eight clusters | r23 |
| Fabric latency | at most 3 cycles | 2 cycles | r23 |
| Broadcast refill | 256 cycles | 256 | r23 |
| Issue rate | 1,000 per 1,000 cycles | 1,000 | r23 |
| Bench coverage | 90% lines and branches | top 99.0% and 98.1%; cluster 98.7% and 97.1% | r23 |
| Mutants | 85% and 70% | top 100% and 100%; cluster 90.0% and 85.0% | r23 |
| Power at TT, `workload` | | top 213.6 mW, cluster 24.2 mW (estimates) | r23 |

## Closed and open

Closed in run r23:

- A `HALT` without `START` cancels a `START` that waits for its group, in the cluster (also in the cycle of the release) and in the top's release, group records and program filter. The other clusters of that `START` wait until the cancelled one is halted and start without it (interface note, Cluster register map and Group stall; specification, Tile distributor). The bench's `late_start` run gained cases F and G, and the cluster's own testbench, `tb/pea_cluster_tb.sv`, now runs in the cluster's sign-off with a `halt_start` run. Each fails on the RTL before the mend (runs/r23_halt_cancel.rst).
- The top's detailed routing came out 28.4 ps short of setup. A scripted ECO stage on the routed database (`flow/backend/eco.tcl`, run by `make top-gds`) swapped the 268 cells of the failing paths to their SLVT twins, which moves no cell and no wire. Setup is +11.7 ps and slew stays within its limit (298.6 ps against 320 ps).
- `signoff run` gives SIGNOFF PASS for `pea_cluster`. Every own script passes on the r23 databases: flat timing, latency count, SLVT share, utilization and channels, scan shift through every chain at both levels, the four-state reset simulation, and the use of the shift exceptions.
- No earlier ECO script or metal patch was in the tree, so none had to be kept outside the build.

Open:

- `signoff run` gives SIGNOFF OPEN for `pea_top`, with two items in `signoff/pending`:
  - `constrained`: the delay of `scan_en` from each clock is cut at the other clock's registers, and sign-off counts those 87 and 3,787 paths as crossings without a bound. With `clk` and `pclk` asynchronous in `shift`, no bound of at most 1.25 ns can hold the 4 ns input delay. This is a miss of the shift clock model.
  - `exceptions` (a tool row, tried again with `signoff` 1.6d): sign-off finds no path under those two false paths, while OpenSTA applies them. The own check `make exception-use` stands in: it finds 87 and 3,787 timed endpoints under them before they are applied and none after.
- The top's `scan_en` tree takes 922 ps to the farthest cluster pin at SS, against about 250 ps that the cluster's 750 ps functional budget assumes, so the enable switches only at the shift rate.
- Four sides of the partition port budgets exceed their share in flat timing while the path keeps its slack: `scan_out` outside at setup by 17.1 ps (r22: 1.2 ps), `scan_en` inside at hold by 7.6 ps in `shift` (r22: 16.1 ps), and two sides that were within their share in r22, the station outputs at hold by 8.8 ps outside (the top's capture) and by 2.8 ps inside (the cluster's launch). The station inputs are back within their share. The cause of the new overruns was not analysed, and no stage repairs hold after routing. The specification's budget and bus plan tables are those of run r20, and run r23's are in runs/r23_flat_timing.rst.
- The reference model records a `START`'s named set even for running clusters, so the bench passes it only the clusters that take the `START`. Cases D to G allow model errors for the one `START` write that meets a halted neighbour, the cancelled cases allow one bundle after a `HALT`, as the rule does, and the bench does not check that program beats to a waiting cluster are dropped. Case G cannot see a start of the remaining member a few cycles early (runs/r23_halt_cancel.rst).
- The cluster's mutant draw leaves three survivors with no new test: an inverted operand bit of the ALU's XOR, a register file write select bit stuck at 0 and an inverted bit of a MAC sum.
- The top's M9 straps are centred 4 um west and 2 um east of each bump column, where the power grid script's comment and the bump feed points of `signoff/pea_top.toml` assume 3 um either side. The feed points therefore lie on the straps' east edges. The 16 um pads cover both straps either way.
- `make handoff` was not run on the r23 databases. Its views and their own check (within 0.00 ps of sign-off's slacks) are those of run r22, at f2825e2.
- Every SRAM timing and power figure rests on typical-only models and is an estimate.

## Release 1.0

Release 1.0 is commit da80221, tagged `v1.0`, whose `make handoff` manifest names it. It rests on run r20 (runs/r20_release.rst) and predates the START group repairs of runs r21 to r23 and the shift timing of `scan_en` of run r21. `make handoff` builds the views of the present sources from a sign-off build.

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

`build/` holds everything that is built, and each stage reruns when the content of its inputs changes. From an empty `build/` on 15 cores, `make -j 3 signoff` took 2 h 49 min (runs/r20). CI (`.ci/run`, which calls `make -j 5 check`) passed in 38 min 32 s from a clean clone at commit ac18e31, at low priority beside the top's sign-off, and in 16 min 1 s at 1731825. The later commits change only documents and run records. Documents are in `doc/` (specification, interface note, integration notes, design review), the runs table and records in `runs/`, and the account of past runs in `runs/history.rst`.
