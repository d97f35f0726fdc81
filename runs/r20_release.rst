Release run
===========

This is the run that release 1.0 rests on. ``build/`` pointed at an empty folder on a newly set-up machine, and ``make -j 3 signoff RECORD=--release`` ran at commit a26534b, so that each level's ``signoff`` run judged the release bars. The design's inputs at a26534b are those of run r19 (commit b6761a9): only documents and run records changed in between.

Verdicts
--------

::

   SIGNOFF PASS pea_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pea_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   LATENCY_COUNT PASS 55 paths over 8 clusters match the fixed latencies
   SLVT_SHARE PASS pea_cluster 0.00% pea_top 0.00%
   UTIL_CHANNELS PASS pea_cluster utilization 54.42%, 0 channels, widest 0.000 um; pea_top 10 channels, widest 11.982 um;
   SCAN_SHIFT PASS cluster: icarus, chains (length/parity) 0:1253/1 1:1254/0 2:1253/1 3:1254/0, 1510 edges, 117 s
   SCAN_SHIFT PASS top: icarus with cluster models, chains (length/parity) 0:10024/0 1:10032/0 2:10024/0 3:10032/0 4:3646/0 5:87/1, 10288 edges, 487 s
   RESET_SIM PASS: 95 signals, clk cycles 33 to 300, 0 unknown samples, 101 s
   FLAT_TIMING PASS func_setup=9.8ps func_hold=12.2ps shift_setup=698.4ps shift_hold=14.7ps

With ``--release`` the check ``record`` compares the run's figures with ``runs/signoff.csv``, which run r19 wrote, and it passed at both levels (17 of 17 items at the top). ``signoff/pending`` is empty, so nothing is open at either level.

Both levels repeated r19. The cluster's cell count (66,311), slacks (+13.6 ps setup at SS, +12.2 ps hold at FF), utilization and drop are r19's, and so are the top's (29,233 cells, +31.1 ps and +5.4 ps, port skew 20.4 ps at SS and 34.5 ps at FF, 1.67% VDD and 1.14% VSS drop). The top's routed picture is the same file byte for byte. The flows' thread counts are fixed, so the placer and router repeat their results on a new machine as well.

Stage times
-----------

The machine was faster than r19's: global placement of the cluster took 10 minutes against 15.5. Times are wall clock from the stage's stamp to its output.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Ended at (UTC)
     - Time
   * - cluster
     - synthesis
     - 14:13:57
     - 2 min 19 s
   * - cluster
     - floorplan, power grid, placement, scan
     - 14:24:29
     - 10 min 32 s
   * - cluster
     - clock tree and repair
     - 14:27:40
     - 3 min 11 s
   * - cluster
     - global routing
     - 14:32:25
     - 4 min 45 s
   * - cluster
     - detailed routing (12 threads)
     - 15:10:10
     - 37 min 45 s
   * - cluster
     - fill, extraction, netlist, GDS
     - 15:11:58
     - 1 min 48 s
   * - cluster
     - views (LEF, Liberty at SS, TT and FF)
     - 15:13:41
     - 1 min 43 s
   * - cluster
     - ``signoff --release`` (``-j 5``, beside the top's build)
     - 15:37:39
     - 25 min 41 s
   * - top
     - synthesis to placement and scan
     - 15:17:57
     - 4 min 16 s
   * - top
     - clock tree, trunk balance and repair
     - 15:20:52
     - 2 min 55 s
   * - top
     - global routing
     - 15:30:46
     - 9 min 54 s
   * - top
     - detailed routing (12 threads)
     - 16:13:32
     - 42 min 46 s
   * - top
     - fill, extraction, netlist, GDS
     - 16:16:37
     - 3 min 5 s
   * - both
     - own scripts (beside the top's ``signoff``)
     - 16:28:40
     - 14 min 51 s
   * - top
     - ``signoff --release`` (``-j 10``)
     - 17:00:27
     - 43 min 50 s

From the empty folder to the last verdict took 2 h 49 min.

Hand-off
--------

The same databases then gave the hand-off views, at commit f050c2f (``make -j 4 handoff``, 7 minutes). The own check read every view back and timed both levels from them in OpenSTA::

   pea_top     func  SS setup handoff     31.09 ps  signoff     31.10 ps  PASS (0.00 ps apart, 2 allowed)
   pea_top     func  FF hold  handoff      5.40 ps  signoff      5.40 ps  PASS (0.00 ps apart, 2 allowed)
   pea_top     shift SS setup handoff    698.42 ps  signoff    698.42 ps  PASS (0.00 ps apart, 2 allowed)
   pea_top     shift FF hold  handoff      5.40 ps  signoff      5.40 ps  PASS (0.00 ps apart, 2 allowed)
   pea_cluster func  SS setup handoff     13.61 ps  signoff     13.61 ps  PASS (0.00 ps apart, 2 allowed)
   pea_cluster func  FF hold  handoff     12.15 ps  signoff     12.15 ps  PASS (0.00 ps apart, 2 allowed)
   HANDOFF_CHECK PASS 30 manifest rows read back, 16 slacks within 2 ps of sign-off (153 s)

The other ten comparisons (hold at SS, setup at FF, and the cluster's ``shift``) agree to 0.00 ps as well. The check's timing sessions read a copy of the kit's sequential Liberty without the condition on the clock gates' clock arc. With the stock file, OpenSTA stops the clock at every gate whose test enable is held at 1, and in ``shift`` 4,687 of the cluster's 5,014 registers went unclocked, which moved the cluster's ``shift`` slacks by up to 116 ps.

Flat timing was run again with the budget-use and bus-plan measurements on the same databases (record "Flat timing of run r20", and the specification's sections Top-level port budgets, Partition port budgets and Bus plan). Every path meets timing, and three sides of the partition budgets exceed their share while their paths keep their slack: ``scan_out`` outside at setup by 17.1 ps, and station inputs inside at hold by 1.9 ps in both modes.

That run (``make flat-timing`` at commit 4bcb3a6) reads the kit's sequential Liberty without the clock gates' condition, like the hand-off check. The release run's own flat timing read the stock file, which left the registers behind the clusters' clock gates unclocked in ``shift``: it gave ``shift`` hold +14.7 ps and timed no chain link in ``shift``. With the copy, ``shift`` hold is +12.2 ps, the clusters' own worst path, and every chain link is timed (+9,209.9 ps setup, +103.2 ps hold). ``func`` is unchanged. The pin and clock tables of the integration notes come from ``make block-facts FACTS_RUN=r20`` on the same databases.

Reading the routed top for the integration notes showed that its M9 straps are centred 4 um west and 2 um east of each bump column, where the comment in the power grid script and ``scripts/bump_sources.py`` assume 3 um either side. The bump feed points of the top's sign-off configuration therefore lie on the straps' east edges. The pads cover both straps either way, and nothing was changed, since the straps are part of the signed-off layout.

What is left
------------

Nothing failed in this run, and no margin moved from r19. The thin margins of r19 remain: the top's own hold at FF is +5.4 ps on the ``res_tready`` input, and flat setup on the tile inputs is +9.8 ps, both because routing moved the clock trunk away from its balance on placement estimates (runs/r19). The post-route rebalance stage proposed there was not written.
