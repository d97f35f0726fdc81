# Mendong-PEA

Mendong-PEA is the eight-cluster SIMD vision array of a mobile recognition processor, in ASAP7 at 800 MHz. The top level `pea_top` holds eight copies of one hardened partition, `pea_cluster`, in two rows of four, with its own logic in a column along the west edge. Each cluster has eight 16-bit four-slot VLIW PEs, a sequencer with a 256x64 instruction SRAM, two 256x128 tile banks in ping-pong, a prefetch engine and a reduction unit. The top holds the tile distributor, two broadcast stations, the result collector with cross-cluster reduction, an APB3 register block and the fabric's 288-bit read-data pipe.

![Routed pea_top](runs/pea_top_routed_small.png)

The routed `pea_top` of run r22 (713.2 x 289.4 um): the west column, the stations in the horizontal channel, the fabric bus on M6 over the top row, and the result slice at the east end.

## Targets and results

Figures come from run r22 (runs/r22_start_release.rst): the cluster built from synthesis and the top laid out again at commit cc3cda7 (design inputs of e3d2c6c and flow of 5925a6f), `signoff --record` of both levels, and flat timing, the own scripts and the integration notes' tables on the same databases. SRAM timing and power rest on typical-only Liberty, so every SRAM path and power figure is an estimate, and every top figure rests on the cluster's views.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, cluster | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | setup slack +7.0 ps at SS, routed and extracted | r22 |
| Core clock and APB, top | 1.25 ns and 5.0 ns at SS | setup slack +26.4 ps, routed and extracted | r22 |
| Hold at FF | 10 ps uncertainty | cluster +11.8 ps, top +7.1 ps | r22 |
| Flat timing across both levels | extracted parasitics, `func` and `shift`, SS and FF | `func` setup +26.4 ps, hold +10.8 ps; `shift` setup +688.7 ps, hold +7.1 ps | r22 |
| Port budgets | tile 560 ps, results 625, fabric 500, APB 2.25 ns; cluster ports as in the specification | every path meets timing; four sides exceed their share while the path keeps its slack (see Open) | r22 |
| `scan_en` in `shift` | test ports' 40% of the 10 ns period | timed to every scan flop, clock gate and cluster pin; worst +4,590 ps at SS (flat), hold +340 ps at FF | r22 |
| Top port skew | 62.5 ps (5% of the period) | 16.5 ps at SS, 35.0 ps at FF (`func`; `shift` at most 35.0 ps against 500) | r22 |
| Static IR drop | 1.0% cluster, 2.0% top | cluster 0.20%; top 1.75% VDD, 1.10% VSS from the bumps (estimates) | r22 |
| Outlines | cluster at most 22,250 um2, top at most 207,300 um2 | 22,107 um2 (160.542 x 137.700 um) and 206,394 um2 (713.178 x 289.400 um) | r22 |
| Cluster utilization | 54% | 54.36% | r22 |
| Channels | at most 12 um | widest 11.976 um, 10 channels | r22 |
| SLVT share | at most 35% | 0% at both levels | r22 |
| Cells | about 65,000 per cluster and 18,000 at the top (first estimates 28,000 and 12,000) | 63,096 and 19,166 synthesized; 65,179 and 30,564 placed and routed | r22 |
| Tile write latency | at most 4 cycles, equal in all clusters | 3 cycles in all eight clusters | r22 |
| Fabric latency | at most 3 cycles | 2 cycles | r22 |
| Broadcast refill | 256 cycles | 256 | r22 |
| Issue rate | 1,000 per 1,000 cycles | 1,000 | r22 |
| Bench coverage | 90% lines and branches | top 99.0% and 98.1%; cluster 98.7% and 97.1% | r22 |
| Mutants | 85% and 70% | top 100% and 100%; cluster 90.0% and 85.0% | r22 |
| Power at TT, `workload` | | top 213.6 mW, cluster 24.2 mW (estimates) | r22 |

## Closed and open

Closed in run r22:

- The group records partition the eight clusters: the clusters that take a `START` leave every other group, so the hold while a `START` is decided reaches the named clusters and whole groups only. A cluster that takes a `START` stays halted until every member of its group is halted, and the whole group then starts in the same cycle, so a member that drained after a halt starts with the idle ones (specification, Tile distributor; interface note, Top register map). The bench's `late_start` run gained cases D (repeated `START`s of an idle cluster whose last group shared a member with a running group that reads across its link, and random group partitions) and E (a `START` that names a cluster whose drain is held, with an idle one, after `CTRL.HALT` and after a `HALT` bundle). Both fail on the RTL before the repair.
- The top meets slew: the flow repeats its electrical and hold repair at the end of global routing, and the worst driver is at 297.1 ps against 320 ps at SS. The station registers that capture cluster outputs are repaired to the hold budget, and that side is back within its share (+2.9 ps).
- `signoff run` gives SIGNOFF PASS for `pea_cluster`. Every own script passes: flat timing, latency count, SLVT share, utilization and channels, scan shift through every chain at both levels, the four-state reset simulation, and the use of the shift exceptions.
- `make handoff` on the r22 databases builds every hand-off view (its manifest names f2825e2, with the run records and pictures of r22 not yet committed), and its own check times both levels from the views within 0.00 ps of sign-off's setup and hold slacks in both modes at SS and FF.

Open:

- `signoff run` gives SIGNOFF OPEN for `pea_top`, with two items in `signoff/pending`:
  - `constrained`: the delay of `scan_en` from each clock is cut at the other clock's registers, and sign-off counts those 87 and 3,747 paths as crossings without a bound. With `clk` and `pclk` asynchronous in `shift`, no bound of at most 1.25 ns can hold the 4 ns input delay. This is a miss of the shift clock model.
  - `exceptions` (a tool row, tried again with `signoff` 1.6d): sign-off finds no path under those two false paths, while OpenSTA applies them. The own check `make exception-use` stands in: it finds 87 and 3,747 timed endpoints under them before they are applied and none after.
- The top's `scan_en` tree takes 922 ps to the farthest cluster pin at SS, against about 250 ps that the cluster's 750 ps functional budget assumes, so the enable switches only at the shift rate.
- Four sides of the partition port budgets exceed their share in flat timing while the path keeps its slack: `scan_out` outside at setup by 1.2 ps, the station inputs inside at hold by 0.3 ps in both modes, and `scan_en` inside at hold by 16.1 ps in `shift`. The specification's budget and bus plan tables are those of run r20, and run r22's are in runs/r22_flat_timing.rst.
- The reference model records a `START`'s named set even for running clusters, so the bench passes it only the clusters that take the `START`. Cases D and E allow model errors for the one `START` write that meets a halted neighbour, and the bench does not check what a waiting cluster reads or that program beats to it are dropped (runs/r22_start_release.rst).
- The cluster's mutant draw leaves three survivors with no new test: an inverted operand bit of the ALU's XOR, a register file write select bit stuck at 0 and an inverted bit of a MAC sum.
- The top's M9 straps are centred 4 um west and 2 um east of each bump column, where the power grid script's comment and the bump feed points of `signoff/pea_top.toml` assume 3 um either side. The feed points therefore lie on the straps' east edges. The 16 um pads cover both straps either way.
- Every SRAM timing and power figure rests on typical-only models and is an estimate.

## Release 1.0

Release 1.0 is commit da80221, tagged `v1.0`, whose `make handoff` manifest names it. It rests on run r20 (runs/r20_release.rst) and predates the START group repairs of runs r21 and r22 and the shift timing of `scan_en` of run r21. `make handoff` builds the views of the present sources from a sign-off build.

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

`build/` holds everything that is built, and each stage reruns when the content of its inputs changes. From an empty `build/` on 15 cores, `make -j 3 signoff` took 2 h 49 min (runs/r20). CI (`.ci/run`, which calls `make -j 5 check`) took 16 min 1 s from a clean clone at commit 1731825, beside the sign-off runs of a `make handoff`, and the later commits change only documents. Documents are in `doc/` (specification, interface note, integration notes, design review), the runs table and records in `runs/`, and the account of past runs in `runs/history.rst`.
