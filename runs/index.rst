Runs
====

One row per run that reached a stage. WNS and TNS are setup at SS in ``func``, hold is at the corner named, and SRAM paths rest on typical-only Liberty (estimates). Placed timing uses ideal clocks; later stages use the propagated clock. Overflow is from global routing, where it was run. Records of the runs that decided something are beside this table, and ``history.rst`` gives the account of how the design reached sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - Trial synthesis, RF_DEPTH 4, 8, 12
     - c2695f2
     - cluster
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 11,362 / 11,951 / 12,828 um2 cells and macros
     - ``r01_trial_synthesis.rst``
   * - First placement, RF_DEPTH 8, LVT RVT SLVT
     - uncommitted, before e01dc03
     - cluster
     - placed timing
     - -0.090
     - -2.361
     - +0.039 (SS, ideal)
     - not run
     - not run
     - 39,529 cells
     - ``r02_cluster_placement.rst``
   * - Placement, RF_DEPTH 4, LVT RVT
     - 7a767c3
     - cluster
     - placed timing
     - +0.063
     - 0
     - +0.039 (SS, ideal)
     - 0 (trial route)
     - not run
     - 161.3 x 137.7 um, 52.5%, 61,529 cells
     - ``r02_cluster_placement.rst``
   * - Bench, twelve runs
     - 9810339
     - top RTL
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r03_bench_short_reset.rst``
   * - Bench, coverage, mutants
     - a3c60c4
     - top RTL
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r04_mutants_top.rst``
   * - First top placement
     - 3c8a40a
     - top
     - placed timing
     - -1.752 (mission -0.302)
     - -117.141
     - not run
     - not run
     - not run
     - 716.2 x 289.4 um, 21,704 cells
     - ``r05_top_placement.rst``
   * - Top placement after the result-path fix
     - a10df1f
     - top
     - placed timing
     - -0.019
     - -0.019
     - not run
     - not run
     - not run
     - 716.2 x 289.4 um, 22,522 cells
     - ``r05_top_placement.rst``
   * - CI dry run from a clean clone (``.ci/run``)
     - 1d87357
     - both
     - function checks, cluster placed, early runs
     - 
     - 
     - 
     - 
     - 
     - 37 min wall time
     - 
   * - Cluster clock tree, routing, fill, GDS
     - f016d95
     - cluster
     - GDS
     - +0.015
     - 0
     - +0.016 (FF, extracted)
     - 0
     - 0 router markers
     - 55.35%, 68,326 cells
     - ``r06_cluster_backend.rst``
   * - Top clock tree on views after the cluster's global routing, first run
     - 680b0b5
     - top
     - clock tree (failed in hold repair, RSZ-0060, then DPL-0036)
     - 
     - 
     - -0.281 (FF) after 6,795 hold buffers
     - not run
     - not run
     - 
     - ``r07_top_backend.rst``
   * - Top clock tree, hold not repaired, global routing stopped
     - d476dd0
     - top
     - global routing (stopped with overflow)
     - +0.014
     - 0
     - -0.326 (FF, estimated wires)
     - 95,392 after two extra passes (M6 70,612)
     - not run
     - 23,052 cells
     - ``r07_top_backend.rst``
   * - Cluster sign-off, whole run
     - 69225d4 (layout of f016d95)
     - cluster
     - sign-off: FAIL, open gatesim and electrical, other failures only stale pending rows
     - +0.020
     - 0
     - +0.013 (FF)
     - 0
     - 0 judged
     - 68,326 cells, 24.4 mW, IR 0.19%
     - ``r08_cluster_signoff.rst``
   * - Cluster gate-level simulation after the bench fix
     - this commit (layout of f016d95)
     - cluster
     - sign-off, gatesim only: 24 of 24
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r08_cluster_signoff.rst``
   * - Top clock trunk and repair
     - ef95d58
     - top
     - clock tree
     - -0.020
     - -0.027
     - +0.018 (FF) after 4,364 hold buffers
     - 
     - 
     - 27,466 cells, trunk spread 17.0 ps at SS
     - ``r09_top_trunk_routing.rst``
   * - Top global routing with the routing copy of the cluster's abstract
     - ef95d58
     - top
     - global routing and repair
     - +0.002
     - 0
     - +0.020 (FF)
     - 0 (M6 resources 4.68 million, were 1.94)
     - 
     - 27,522 cells
     - ``r09_top_trunk_routing.rst``
   * - Top detailed routing, fill, extraction, GDS
     - 70e1918
     - top
     - GDS
     - -0.078
     - -0.687
     - -0.006 (FF)
     - 0
     - 0 (router, 2 h 49 min)
     - 27,522 cells
     - ``r09_top_trunk_routing.rst``
   * - Flat timing after global routing (top wires estimated)
     - 70e1918
     - both
     - flat timing
     - -0.045
     - -0.093
     - -0.003 (FF)
     - 
     - 
     - 574,154 leaf instances
     - ``r10_flat_timing_grt.rst``
   * - Flat timing on the routed top
     - 70e1918
     - both
     - flat timing
     - -0.081
     - 
     - -0.024 (FF)
     - 
     - 
     - 574,154 leaf instances
     - ``r10_flat_timing_grt.rst``
   * - Top sign-off, first whole run
     - this commit (layout of 70e1918)
     - top
     - sign-off: open slack, electrical, clocks, ir
     - -0.078
     - -0.687
     - -0.006 (FF)
     - 0
     - not ended (271 of 418 windows)
     - IR 2.98%
     - ``r11_top_signoff.rst``
   * - Top laid out again: grid, test controls, trunk estimate
     - f2d685c
     - top
     - global routing (detailed routing stopped at 60% of its first pass)
     - -0.007
     - 
     - +0.017 (FF)
     - 0
     - not run
     - 27,804 cells
     - ``r12_top_layout_again.rst``
   * - Cluster rebuilt from a clean build, 10% slew margin
     - 883b447
     - cluster
     - sign-off: SIGNOFF PASS
     - +0.022
     - 0
     - +0.014 (FF)
     - 0
     - 0 (48 of 238 windows)
     - 68,340 cells, 55.36%
     - ``r13_clean_rebuild.rst``
   * - Top rebuilt on those views
     - 883b447
     - top
     - sign-off: open slack, electrical, ir
     - -0.041
     - -0.262
     - +0.006 (FF)
     - 0
     - 0 (418 of 2,088 windows)
     - 27,712 cells, IR 2.82%
     - ``r13_clean_rebuild.rst``
   * - Flat timing on the rebuilt levels
     - 883b447
     - both
     - flat timing
     - -0.084
     - -0.334
     - -0.008 (FF)
     - 
     - 
     - 
     - ``r13_clean_rebuild.rst``
   * - Top: status register, admission without the destination, M3 channel straps, 30% slew margin
     - af62af0
     - top
     - sign-off of slack, clocks, electrical, ir, power only: open electrical (1 pin, 0.8 ps)
     - +0.010
     - 0
     - +0.002 (FF)
     - 0
     - 
     - 28,374 cells, IR 1.41%
     - ``r14_top_rtl_grid_slew.rst``
   * - Top: credits taken a cycle later, 35% slew margin
     - 82c73d0
     - top
     - sign-off: SIGNOFF PASS (second whole run, after the cluster's run on the same tree)
     - +0.032
     - 0
     - +0.015 (FF)
     - 0
     - 0 (418 of 2,088 windows)
     - 28,979 cells, IR 1.58%
     - ``r14_top_rtl_grid_slew.rst``
   * - Flat timing on the r14 top and the r13 cluster
     - 82c73d0
     - both
     - flat timing: pass
     - +0.002
     - 0
     - +0.005 (FF)
     - 
     - 
     - 
     - ``r14_top_rtl_grid_slew.rst``
   * - Cluster hold repair trials at the clock tree stage: BUFx2, HB1xp67, HB2xp67, any HB at 20 and 15 ps
     - 09669d9
     - cluster
     - clock tree
     - +0.009
     - 0
     - +0.010 to +0.019 (FF)
     - 
     - 
     - 54.39% to 55.32%
     - ``r15_cluster_hold_cells.rst``
   * - Cluster: HB1xp67 hold cells at 15 ps
     - 09669d9
     - cluster
     - sign-off: SIGNOFF PASS
     - +0.014
     - 0
     - +0.012 (FF)
     - 0
     - 0 (48 of 238 windows)
     - 66,311 cells, 54.42%
     - ``r15_cluster_hold_cells.rst``
   * - Top rebuilt on those views
     - 09669d9
     - top
     - sign-off: SIGNOFF PASS
     - +0.029
     - 0
     - +0.013 (FF)
     - 0
     - 0 (418 of 2,088 windows)
     - 28,768 cells, IR 1.53%
     - ``r15_cluster_hold_cells.rst``
   * - Flat timing on the r15 levels
     - 09669d9
     - both
     - flat timing: pass
     - +0.018
     - 0
     - +0.004 (FF)
     - 
     - 
     - 
     - ``r15_cluster_hold_cells.rst``
   * - Mapping trial: generic ABC pass, delay and area scripts
     - 6c633b6
     - cluster
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 64,678 (flow) / 61,298 / 73,829 cells
     - ``r16_cluster_mapping.rst``
   * - Top trunk balanced at SS and FF, candidates from the r15 placement
     - before b6761a9
     - top
     - clock tree
     - +0.031
     - 0
     - +0.017 (FF)
     - 
     - 
     - spread 16.9 ps SS, 17.3 ps FF (estimates)
     - ``r17_clock_corners.rst``
   * - Clean run: cluster from an empty build folder
     - f123523, b6761a9
     - cluster
     - sign-off: SIGNOFF PASS
     - +0.014
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 66,311 cells, 54.42%
     - ``r19_clean_signoff.rst``
   * - Clean run: top on those views
     - b6761a9
     - top
     - sign-off: SIGNOFF PASS
     - +0.031
     - 0
     - +0.005 (FF)
     - 0
     - 0
     - 29,233 cells, IR 1.67%
     - ``r19_clean_signoff.rst``
   * - Flat timing on the r19 levels
     - b6761a9
     - both
     - flat timing: pass
     - +0.010
     - 0
     - +0.012 (FF)
     - 
     - 
     - 
     - ``r19_clean_signoff.rst``
   * - Release run: cluster from an empty build folder, ``--release``
     - a26534b
     - cluster
     - sign-off: SIGNOFF PASS
     - +0.014
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 66,311 cells, 54.42%
     - ``r20_release.rst``
   * - Release run: top on those views, ``--release``
     - a26534b
     - top
     - sign-off: SIGNOFF PASS
     - +0.031
     - 0
     - +0.005 (FF)
     - 0
     - 0
     - 29,233 cells, IR 1.67%
     - ``r20_release.rst``
   * - Hand-off views and their check on the r20 databases
     - f050c2f
     - both
     - hand-off: check passes
     - +0.031
     - 
     - +0.005 (FF)
     - 
     - 
     - 30 views, 16 slacks within 0.00 ps of sign-off
     - ``r20_release.rst``
   * - Flat timing with budget use and bus plan on the r20 levels
     - 4bcb3a6
     - both
     - flat timing: pass
     - +0.010
     - 0
     - +0.012 (FF)
     - 
     - 
     - 
     - ``r20_flat_timing.rst``
   * - START group record and ``scan_en`` in ``shift``: cluster from an empty build folder
     - db555c5
     - cluster
     - sign-off: SIGNOFF PASS
     - +0.014
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 66,311 cells, 54.42%
     - ``r21_start_group.rst``
   * - Same run: top from the repaired RTL and constraints
     - db555c5 (layout), bcfb858 (sign-off)
     - top
     - sign-off: SIGNOFF OPEN (slew at one pin, two ``shift`` constraint items)
     - +0.037
     - 0
     - +0.011 (FF)
     - 0
     - 0
     - 29,547 cells, IR 1.57%
     - ``r21_start_group.rst``
   * - Flat timing on the r21 levels
     - 7766d76
     - both
     - flat timing: pass
     - +0.020
     - 0
     - +0.012 (FF)
     - 
     - 
     - 
     - ``r21_flat_timing.rst``
   * - START release and the top's slew margin: cluster from synthesis
     - a93f0fd (cluster RTL), 5925a6f (flow)
     - cluster
     - sign-off: SIGNOFF PASS
     - +0.007
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 65,179 cells, 54.36%
     - ``r22_start_release.rst``
   * - Same run: top laid out again
     - cc3cda7 (layout), f2825e2 (sign-off)
     - top
     - sign-off: SIGNOFF OPEN (two ``shift`` constraint items)
     - +0.026
     - 0
     - +0.007 (FF)
     - 0
     - 0
     - 30,564 cells, IR 1.75%
     - ``r22_start_release.rst``
   * - Flat timing on the r22 levels
     - f2825e2
     - both
     - flat timing: pass
     - +0.026
     - 0
     - +0.011 (FF)
     - 
     - 
     - 
     - ``r22_flat_timing.rst``
   * - HALT of a waiting START: cluster from synthesis
     - 89a3d51 (cluster RTL), f7c430b (sign-off)
     - cluster
     - sign-off: SIGNOFF PASS
     - +0.013
     - 0
     - +0.010 (FF)
     - 0
     - 0
     - 65,514 cells, 54.42%
     - ``r23_halt_cancel.rst``
   * - Same run: top laid out again, before its ECO
     - 76e6a4a (top RTL), aab4a52 (flow)
     - top
     - detailed routing
     - -0.028
     - -0.647
     - +0.010 (FF)
     - 0
     - 0
     - 
     - ``r23_halt_cancel.rst``
   * - Same run: top after the setup ECO
     - ac18e31
     - top
     - sign-off: SIGNOFF OPEN (two ``shift`` constraint items)
     - +0.012
     - 0
     - +0.010 (FF)
     - 0
     - 0
     - 31,156 cells, IR 1.69%
     - ``r23_halt_cancel.rst``
   * - Flat timing on the r23 levels
     - ac18e31
     - both
     - flat timing: pass
     - +0.012
     - 0
     - +0.010 (FF)
     - 
     - 
     - 
     - ``r23_flat_timing.rst``
   * - Hold budgets of the station ports: cluster from an empty build
     - 3f3360b (flow)
     - cluster
     - sign-off: SIGNOFF PASS
     - +0.009
     - 0
     - +0.007 (FF)
     - 0
     - 0
     - 65,518 cells, 54.42%
     - ``r24_hold_budgets.rst``
   * - Same run: top, before its ECO
     - 3f3360b (flow)
     - top
     - detailed routing
     - -0.022
     - 
     - +0.016 (FF)
     - 0
     - 0
     - 
     - ``r24_hold_budgets.rst``
   * - Same run: top after the setup and slew ECO
     - f93c146
     - top
     - sign-off: SIGNOFF OPEN (two ``shift`` constraint items)
     - +0.013
     - 0
     - +0.015 (FF)
     - 0
     - 0
     - 32,245 cells, IR 1.56%
     - ``r24_hold_budgets.rst``
   * - Flat timing on the r24 levels
     - f93c146
     - both
     - flat timing: pass
     - +0.012
     - 0
     - +0.007 (FF)
     - 
     - 
     - 
     - ``r24_flat_timing.rst``
   * - Collector checks: bench runs on the real RTL and on each fault
     - 7fc47a8
     - top
     - bench, coverage and mutants: pass
     - 
     - 
     - 
     - 
     - 
     - coverage 99.04%/98.14%, mutants 30/30 and 20/20
     - ``r25_collector_checks.rst``
   * - Same run: cluster from an empty build
     - 7fc47a8
     - cluster
     - sign-off: SIGNOFF PASS
     - +0.009
     - 0
     - +0.007 (FF)
     - 0
     - 0
     - 65,518 cells, 54.42%
     - ``r25_collector_checks.rst``
   * - Same run: routed repair of the ECO stage on the routed cluster, hold margin raised to 12 ps
     - e7a4028 (stage run outside the flow)
     - cluster
     - stopped in detailed routing's second pass
     - 
     - 
     - 
     - 
     - 
     - 7 hold buffers, 12 nets, 1,120 routing violations when stopped
     - ``r25_collector_checks.rst``
   * - Scan_out share: the top from r25's global routing, detailed routing and first ECO (full share)
     - 4f9a11d (flow)
     - top
     - ECO, flat timing of ``func`` at SS on copies
     - +0.013
     - 0
     - +0.015 (FF)
     - 0
     - 0
     - ``scan_out`` outside 665.2 of 650 ps (flat)
     - ``r26_scan_out_budget.rst``
   * - Same run: ECO again, 30 ps below the share
     - 0a1c3a9
     - top
     - sign-off: SIGNOFF OPEN (two ``shift`` constraint items)
     - +0.013
     - 0
     - +0.015 (FF)
     - 0
     - 0
     - 32,245 cells, IR 1.56%
     - ``r26_scan_out_budget.rst``
   * - Flat timing on the r26 levels
     - 16d0b84
     - both
     - flat timing: pass, one side pending
     - +0.012
     - 0
     - +0.007 (FF)
     - 
     - 
     - ``scan_out`` outside 623.0 of 650 ps
     - ``r26_flat_timing.rst``
