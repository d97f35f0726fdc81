One clean sign-off run of both levels
=====================================

Until this run the design had passed sign-off only from databases built in parts. Here ``build/`` pointed at an empty folder, and both levels were built and judged from a clean checkout. The cluster was built to GDS at commit f123523 (``make cluster-gds``), and ``make -j 3 signoff RECORD=--record`` then ran at commit b6761a9 in the same folder. The cluster's inputs are the same at both commits, so that make found every cluster stage current by content and went on from the views. The top used the two-corner trunk and the derated views of record r17.

Verdicts
--------

::

   SIGNOFF PASS pea_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pea_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   LATENCY_COUNT PASS 55 paths over 8 clusters match the fixed latencies
   SLVT_SHARE PASS pea_cluster 0.00% pea_top 0.00%
   UTIL_CHANNELS PASS pea_cluster utilization 54.42%, 0 channels, widest 0.000 um; pea_top 10 channels, widest 11.982 um;
   SCAN_SHIFT PASS cluster: icarus, chains (length/parity) 0:1253/1 1:1254/0 2:1253/1 3:1254/0, 1510 edges, 162 s
   SCAN_SHIFT PASS top: icarus with cluster models, chains (length/parity) 0:10024/0 1:10032/0 2:10024/0 3:10032/0 4:3646/0 5:87/1, 10288 edges, 440 s
   RESET_SIM PASS: 95 signals, clk cycles 33 to 300, 0 unknown samples, 106 s
   FLAT_TIMING PASS func_setup=9.8ps func_hold=12.2ps shift_setup=698.4ps shift_hold=14.7ps

``signoff/pending`` is empty. ``runs/signoff.csv`` was written by this run.

The cluster repeated run r15 exactly: its placed database and its final netlist are byte for byte the same, and so are its sign-off figures. At the flow's fixed thread counts, global placement and detailed routing gave the same results again (the detailed router's violation counts matched r15's at every iteration), and the cluster's RTL and scripts have not changed since r15's placement.

Stage times
-----------

Times are wall clock on the 15-core machine, from each stage's stamp to its output. The cluster's stages ran beside other work (a CI run from a clean clone and analysis sessions of about 4 threads), the top's nearly alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Threads
     - Time
   * - cluster
     - synthesis
     - 4
     - 3 min 26 s
   * - cluster
     - floorplan and power grid
     - 4
     - 38 s
   * - cluster
     - global placement
     - 4 (one busy)
     - 15 min 30 s
   * - cluster
     - scan and legalization
     - 4
     - 1 min 7 s
   * - cluster
     - clock tree and repair
     - 8
     - 4 min 5 s
   * - cluster
     - global routing
     - 8
     - 6 min 17 s
   * - cluster
     - detailed routing
     - 12
     - 46 min 56 s
   * - cluster
     - fill, extraction, netlist, GDS
     - 8
     - 2 min 5 s
   * - cluster
     - views (LEF, Liberty at SS, TT and FF)
     - 4 each
     - 4 min 13 s
   * - cluster
     - ``signoff`` whole run
     - ``-j 5``
     - 24 min
   * - top
     - synthesis
     - 4
     - 42 s
   * - top
     - floorplan and power grid
     - 4
     - 1 min 14 s
   * - top
     - global placement
     - 4
     - 1 min 28 s
   * - top
     - scan and legalization
     - 4
     - 1 min 45 s
   * - top
     - clock tree, trunk balance and repair
     - 8
     - 3 min 5 s
   * - top
     - global routing
     - 8
     - 10 min 36 s
   * - top
     - detailed routing
     - 12
     - 45 min 31 s
   * - top
     - fill, extraction, netlist, GDS
     - 8
     - 3 min 15 s
   * - top
     - ``signoff`` whole run
     - ``-j 10``
     - 46 minutes
   * - both
     - own scripts (flat timing in 2 sessions of 3 threads)
     - 1 to 6
     - about 17 min, beside the top's ``signoff``

From the empty folder to the last verdict took 3 h 19 min.

Figures against r15
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - This run
   * - Cluster setup at SS, hold at FF
     - +13.6, +12.2 ps
     - +13.6, +12.2 ps
   * - Top setup at SS, hold at FF
     - +28.6, +13.5 ps
     - +31.1 ps, +5.4 ps
   * - Top port skew at SS and FF (limit 62.5 ps)
     - 28.9, 61.5 ps
     - 20.4, 34.5 ps (TT 28.2)
   * - Top clock latency at SS
     - 656 ps
     - 762 ps
   * - Clusters' registers after the top's at SS and FF (own measurement, flow's SPEF)
     - 52.6, 52.2 ps
     - 22.4, 21.5 ps
   * - Cluster pins' spread at SS and FF
     - 41, 82 ps
     - 18, 35 ps
   * - Top hold buffers
     - 4,547
     - 4,985
   * - Top cells, routed
     - 28,768
     - 29,233
   * - Top static drop, VDD
     - 1.53%
     - 1.67% VDD and 1.14% VSS
   * - Flat setup at SS, worst
     - +17.7 ps (``res_tready``)
     - +9.8 ps (``tile_tvalid`` into ``u_tile_slice/ready``)
   * - Flat hold at FF, worst
     - +3.7 ps (``scan_out[4]``)
     - +12.2 ps (inside the clusters, the cluster's own worst path)
   * - Flat hold, station to cluster (tile write)
     - +12.4 ps
     - +39.8 ps
   * - Flat hold, ``scan_out[4]`` of the west column
     - +3.7 ps
     - at least +12.2 ps (the run's worst hold lies inside the clusters)
   * - Top clock power (``signoff`` power figure)
     - 3.00 mW
     - 3.54 mW

Flat hold now keeps the margin of the cluster's own sign-off, and the station-to-cluster links gained 27 ps. Port skew has 28 ps to spare at FF. The longer trunk and its BUFx12 delay cells add 0.54 mW of clock power, and the top's static drop rose from 1.53% to 1.67% on VDD, worst in the west station beside its clock leaf buffers (estimates, typical-only SRAM power).

What is left
------------

The trunk is balanced on placement estimates, and routing moved it again. On the routed top the clusters' registers arrive 22 ps after the top's mean at both corners, the stations 25 ps after it at SS, the result slice 32 ps after it at FF, and the west column 9 to 13 ps before it. Two margins got thinner because of that:

- The top's own hold at FF is +5.4 ps, on the ``res_tready`` input into ``u_result_slice/count[1]``. The input's budget counts from the mean, and the result slice's registers are clocked 32 ps after it. At the clock tree stage the estimate put them 14 ps after it, so the flow's hold repair at its 20 ps margin saw enough slack, and no repair runs after routing.
- Flat setup on the tile inputs is +9.8 ps. In flat timing the budget counts from the clusters' later mean, so the inputs arrive 22 ps later against the west column's registers than at the top alone (+31.1 ps there).

The next fix is a scripted stage on the routed top that reads the extracted parasitics, moves delay cells ahead of the late taps and cluster pin drivers, repairs hold under the margin, and routes the changed nets again. It was not written in this run. A separate wire estimate for the fences' subtrees, which r17 found to be the largest source of the estimate's error, would make the stage's changes smaller.

Nothing in this run failed or was rerun.
