# Mendong-PEA

Mendong-PEA is the eight-cluster SIMD vision array of a mobile recognition processor, in ASAP7 at 800 MHz. The top level `pea_top` holds eight copies of one hardened partition, `pea_cluster`, in two rows of four, with its own logic in a column along the west edge. Each cluster has eight 16-bit four-slot VLIW PEs, a sequencer with a 256x64 instruction SRAM, two 256x128 tile banks in ping-pong, a prefetch engine and a reduction unit. The top holds the tile distributor, two broadcast stations, the result collector with cross-cluster reduction, an APB3 register block and the fabric's 288-bit read-data pipe.

![Routed pea_top](runs/pea_top_routed_small.png)

The routed `pea_top` of run r26 (712.7 x 289.4 um): the west column, the stations in the horizontal channel, the fabric bus on M6 over the top row, and the result slice at the east end.

## Targets and results

Figures of the top come from run r26 (runs/r26_scan_out_budget.rst): `build/` emptied at the sources of 5ed9aee, the cluster and the top to global routing built there, the top's detailed routing and ECO stage at 0a1c3a9 (the stages before the ECO have the same inputs at every later commit), `signoff --record` of the top at 1bb5062, and flat timing and the own scripts on the same databases. The cluster's figures are those of run r24, which this build repeated exactly (runs/r25_collector_checks.rst); its views and databases are the ones the top was built on. SRAM timing and power rest on typical-only Liberty, so every SRAM path and power figure is an estimate, and every top figure rests on the cluster's views.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, cluster | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | setup slack +9.2 ps at SS, routed and extracted | r24 |
| Core clock and APB, top | 1.25 ns and 5.0 ns at SS | setup slack +12.5 ps, routed and extracted, after the ECO | r26 |
| Hold at FF | 10 ps uncertainty | cluster +6.5 ps (r24), top +14.8 ps (r26) | r24, r26 |
| Flat timing across both levels | extracted parasitics, `func` and `shift`, SS and FF | `func` setup +12.5 ps, hold +7.5 ps; `shift` setup +703.8 ps, hold +7.5 ps | r26 |
| Port budgets | tile 560 ps, results 625, fabric 500, APB 2.25 ns; cluster ports as in the specification | every path meets timing; every side keeps to its share but the inside of `scan_en` at hold in `shift`, 12.5 ps against 0, a pending row of flat timing (see Open); `scan_out` outside 623.0 of 650 ps | r26 |
| `scan_en` in `shift` | test ports' 40% of the 10 ns period | timed to every scan flop, clock gate and cluster pin; worst +4,581 ps at SS (flat), hold +362 ps at FF | r26 |
| Top port skew | 62.5 ps (5% of the period) | 16.4 ps at SS, 29.6 ps at FF (`func`; `shift` at most 42.3 ps against 500) | r26 |
| Static IR drop | 1.0% cluster, 2.0% top | cluster 0.20% VDD, 0.21% VSS (r24); top 1.56% VDD, 1.17% VSS from the bumps (r26) (estimates) | r24, r26 |
| Outlines | cluster at most 22,250 um2, top at most 207,300 um2 | 22,092 um2 (160.434 x 137.700 um) and 206,270 um2 (712.746 x 289.400 um) | r24, r26 |
| Cluster utilization | 54% | 54.42% | r24 |
| Channels | at most 12 um | widest 11.982 um, 10 channels | r26 |
| SLVT share | at most 35% | cluster 0%, top 1.07% (the 344 cells of the ECO) | r24, r26 |
| Cells | about 65,000 per cluster and 18,000 at the top (first estimates 28,000 and 12,000) | 63,413 and 19,443 synthesized; 65,518 and 32,245 placed and routed | r24, r26 |
| Tile write latency | at most 4 cycles, equal in all clusters | 3 cycles in all eight clusters | r26 |
| Fabric latency | at most 3 cycles | 2 cycles | r26 |
| Broadcast refill | 256 cycles | 256 | r26 |
| Issue rate | 1,000 per 1,000 cycles | 1,000 | r26 |
| Bench coverage | 90% lines and branches | top 99.0% and 98.1% (r25); cluster 98.7% and 97.1% (r24) | r24, r25 |
| Mutants | 85% and 70% | top 100% and 100% (r25); cluster 90.0% and 85.0% (r24) | r24, r25 |
| Power at TT, `workload` | | top 213.7 mW (r26), cluster 24.2 mW (r24) (estimates) | r24, r26 |

## Closed and open

Closed:

- Run r26: the top's side of `scan_out[3:0]`, cluster 7's route to the pins and their 500 ps output delay, keeps to the cluster's 650 ps output budget. The ECO stage (`flow/backend/eco.tcl`, `ECO_SETUP_BUDGET*`) measures it as flat timing does and gives the route's buffers their SLVT twins where it comes within 30 ps of the share. In flat timing the outside of `scan_out` uses 623.0 ps, where r24 used 674.4 (runs/r26_scan_out_budget.rst).
- Run r26: flat timing fails on any side of a port budget past its share unless `scripts/flat_timing/pending` lists it with the run's figure. Judged on r24's figures (`tests/cases/flat_timing_r24/check`), it fails on the outside of `scan_out` at 674.4 ps; the self-test's five bad lists each fail for their own reason.
- Run r26: the top signed off with no slew or hold miss: the ECO stage's slew step took the one pin over its limit under it and hold keeps +14.8 ps at FF; the worst slew is 308.6 ps against 320. The two pending rows that a build of b23ac83 had needed are removed.
- Run r25: the bench catches two collector faults that every run had passed. `collect` now reduces sums below -2^31 and above 2^32 in sum mode, which a reduced word that loses its sign extension gets wrong, and `core_reset` asserts `rst_n` with the result path full and fails if a word leaves after the release, which catches a lost reset of the collector's output register. Each check fails on its fault, and all twelve runs pass in 16.5 s (runs/r25_collector_checks.rst).
- Run r24: the hold repair of both levels holds each level's side of a station port to its budget (specification, Partition port budgets; `flow/backend/common.tcl`). The cluster repairs its station outputs and `scan_out` 15 ps beyond their budget, and the top repairs each station capture register with what the cluster's side gives beyond its 65 ps added to its hold uncertainty. In flat timing the station outputs keep +23.9 ps outside and +10.5 ps inside their share, where r23 ran 8.8 and 2.8 ps over, and the station inputs keep +4.3 ps inside (runs/r24_hold_budgets.rst).
- The top's ECO stage (`flow/backend/eco.tcl`, run by `make top-gds`) gives the cells of setup paths that miss, and the driver of each pin over its slew limit, their SLVT twins, times the hold of each swapped cell on its own and undoes the swap under 5 ps. On the routed top of r26 it swapped 344 cells (setup -22.0 to +12.5 ps, one slew pin, four `scan_out` buffers). No cell moves and no wire changes.
- Run r23: a `HALT` without `START` cancels a `START` that waits for its group, in the cluster (also in the cycle of the release) and in the top's release, group records and program filter. The other clusters of that `START` wait until the cancelled one is halted and start without it (interface note, Cluster register map and Group stall; specification, Tile distributor). The bench's `late_start` run has cases F and G, and the cluster's own testbench, `tb/pea_cluster_tb.sv`, runs in the cluster's sign-off with a `halt_start` run. Each fails on the RTL before the mend (runs/r23_halt_cancel.rst).
- `signoff run` gives SIGNOFF PASS for `pea_cluster`. Every own script passes on the r26 databases: flat timing, latency count, SLVT share, utilization and channels, scan shift through every chain at both levels, the four-state reset simulation, and the use of the shift exceptions.
- No earlier ECO script or metal patch was in the tree, so none had to be kept outside the build.

Open:

- `signoff run` gives SIGNOFF OPEN for `pea_top` on two items in `signoff/pending`, both of r21:
  - `constrained`: the delay of `scan_en` from each clock is cut at the other clock's registers, and sign-off counts those 87 and 3,787 paths as crossings without a bound. With `clk` and `pclk` asynchronous in `shift`, no bound of at most 1.25 ns can hold the 4 ns input delay. This is a miss of the shift clock model.
  - `exceptions` (a tool row, tried again with `signoff` 1.6d): sign-off finds no path under those two false paths, while OpenSTA applies them. The own check `make exception-use` stands in: it finds 87 and 3,787 timed endpoints under them before they are applied and none after.
- A build of b23ac83 from an empty `build/` on other machines failed the top's sign-off on one slew pin (`u_station_west/_392_/A`, 359.4 ps against 320) and one hold path (-7.5 ps, `u_distributor/cfg_sel[0]` to `u_station_west/cluster_cfg_sel[0]`). This machine's build repeats r24 up to the ECO stage and does not show them, and where that build departed is not known. For such misses the ECO stage has a routed repair that adds cells and routes their nets again. It did not start on r26's top, and on the cluster its detailed routing was stopped in its second pass, so it is not shown to end clean (runs/r25_collector_checks.rst).
- `make signoff` from a clean checkout was not run at 1bb5062. This build's stages ran across two sessions, at 5ed9aee up to the top's global routing and at later commits for the rest, each from committed files (runs/r26_scan_out_budget.rst).
- The top's `scan_en` tree took 922 ps to the farthest cluster pin at SS in run r22 (flat timing of r22), against about 250 ps that the cluster's 750 ps functional budget assumes, so the enable switches only at the shift rate.
- One side of the partition port budgets runs past its share in flat timing, a row of `scripts/flat_timing/pending`: the inside of `scan_en` at hold in `shift` needs 12.5 ps against a split of 0 ps, while the top's side gives 370.7 ps. It is the cluster's side. A new split needs the cluster's constraints changed and the cluster built and signed off again, which r26 did not do. The specification's budget tables are r26's; its bus plan table is still run r20's, and r26's is in runs/r26_flat_timing.rst.
- The reference model records a `START`'s named set even for running clusters, so the bench passes it only the clusters that take the `START`. Cases D to G allow model errors for the one `START` write that meets a halted neighbour, the cancelled cases allow one bundle after a `HALT`, as the rule does, and the bench does not check that program beats to a waiting cluster are dropped. Case G cannot see a start of the remaining member a few cycles early (runs/r23_halt_cancel.rst).
- The new collector checks use the same wide words in all eight clusters and leave max mode with large negative words out, and the reset case sees only the pins and one timing of the reset (runs/r25_collector_checks.rst).
- The cluster's mutant draw leaves three survivors with no new test: an inverted operand bit of the ALU's XOR, a register file write select bit stuck at 0 and an inverted bit of a MAC sum.
- The top's M9 straps are centred 4 um west and 2 um east of each bump column, where the power grid script's comment and the bump feed points of `signoff/pea_top.toml` assume 3 um either side. The feed points therefore lie on the straps' east edges. The 16 um pads cover both straps either way.
- `make handoff` was not run on the r26 databases. Its views and their own check (within 0.00 ps of sign-off's slacks) are those of run r22, at f2825e2.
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

`build/` holds everything that is built, and each stage reruns when the content of its inputs changes. From an empty `build/` on 15 cores, `make -j 3 signoff` took 2 h 49 min (runs/r20). CI (`.ci/run`, which calls `make -j 5 check`) passed in 28 min 5 s from a clean clone at commit 3f3360b, at low priority beside the cluster's layout, and in 16 min 1 s at 1731825. `.ci/run` passed in a clean clone of 16d0b84 in 33 min 51 s, at low priority beside the top's sign-off, with the flat timing self-test and the r24 share judgement of r26. The later commits change only run records and this file. Documents are in `doc/` (specification, interface note, integration notes, design review), the runs table and records in `runs/`, and the account of past runs in `runs/history.rst`.
