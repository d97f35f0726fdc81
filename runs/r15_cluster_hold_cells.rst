Cluster: hold repair with delay cells at a 15 ps margin, both levels rebuilt
============================================================================

The cluster's utilization was the one open item of its layout: 55.36% in ``r13_clean_rebuild.rst`` against the specification's 54% (53.5% to 54.5% in the project's own check), with 5,932 BUFx2 hold buffers taking 1.98 points of it. This run finds where those buffers go, changes the hold repair, and builds the cluster from its placed database to GDS again, then its views and the whole top from synthesis on them. The placement, scan chains and RTL are those of ``r13`` (commit 883b447 for the cluster's placement; the RTL of 827d884). SRAM timing and power rest on typical-only Liberty, so those figures are estimates, and every top figure rests on the cluster's views.

Diagnosis
---------

The hold endpoints under the 20 ps margin before repair, read from the flow's own list of the clock tree stage (``cts/hold_endpoints_before_repair.txt.ends``), are 3,814 scan inputs, 418 data inputs and 5 other pins (4,237 in all). ``r06_cluster_backend.rst`` had put the scan links' misses down to links between gated and free clock branches. The clock arrivals at FF on the clock tree stage's database of ``r13`` (placement-estimated wires, read in a scratch session that is not part of the flow) do not bear that out. Of the 5,010 links from one scan flop to the next, 2,378 stay under one clock gate, where arrivals spread by 1.2 ps at the median gate; the other 2,632 cross between gates, and only 189 of them have the capturing flop clocked more than 10 ps after the launching one (19 more than 20 ps, none more than 30). Yet the links under one gate miss the margin as well: 1,537 of the 2,378 are under it before repair, 1,502 of them at 10 to 20 ps of hold slack. A link is a flop's QN driving the next flop's SI over a few microns, about 29 ps at FF against a 5 ps hold time and the 10 ps hold uncertainty, so nearly every link needs a few picoseconds whatever its order. From these arrivals, stitching the chains by clock gate would spare about 200 links their second buffer, and the rest none (an estimate; not built).

Each hold buffer was a BUFx2 (0.0729 um2, 12 to 14 ps at FF in the stage's paths), 1.4 of them an endpoint. ASAP7's delay cells HB1xp67 to HB4xp67 are barred by the platform's dont-use pattern ``*xp*``, and OpenROAD's hold repair takes the buffer with the most hold delay per area among those it may use, one type for the whole run.

Trials at the clock tree stage
------------------------------

Each trial is the flow's clock tree stage (``flow/backend/cts.tcl``) from the same placed database, 4 threads, about 5 minutes each, with the hold cells named in ``HOLD_CELLS`` freed for hold repair alone. Utilization is standard cells with taps plus macros over the core area, fill and decap left out, as in the project's own check.

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Margin (ps)
     - Endpoints under the margin
     - Cells inserted
     - Hold cell area
     - Utilization
     - Hold WNS at FF (ns)
   * - BUFx2 (as ``r13``)
     - 20
     - 4,237
     - 5,932
     - 429.2 um2, 1.95 points
     - 55.32%
     - +0.019
   * - any HB (repair took HB4xp67)
     - 20
     - 4,237
     - 4,041
     - 408.1 um2, 1.85 points
     - 55.23%
     - +0.019
   * - HB2xp67
     - 20
     - 4,237
     - 4,529
     - 326.6 um2, 1.48 points
     - 54.86%
     - +0.019
   * - HB1xp67
     - 20
     - 4,237
     - 5,723
     - 330.8 um2, 1.50 points
     - 54.87%
     - +0.018
   * - any HB (HB4xp67)
     - 15
     - 3,151
     - 3,057
     - 307.4 um2, 1.39 points
     - 54.77%
     - +0.010
   * - HB1xp67
     - 15
     - 3,151
     - 3,894
     - 223.5 um2, 1.01 points
     - 54.39%
     - +0.010

The rest of the cluster is 53.38% in every trial, so at most 1.12 points are left for hold cells under 54.5%. Only HB1xp67 (0.0583 um2, 16 to 17 ps at FF) at a 15 ps margin fits. The margin of 20 ps in ``r13`` had left +13.9 ps of hold at sign-off, where sign-off asks for 0 ps after its own 10 ps hold uncertainty, and in flat timing on the routed top of ``r14`` the clusters' internal hold paths were 2 ps better than in the cluster alone (+15.6 ps), so 15 ps still leaves room for the routed wires.

Change
------

``flow/backend/common.tcl`` gains ``backend_repair_hold``, which the clock tree and global routing stages call: the cells in ``HOLD_CELLS`` are taken off the dont-use list for ``repair_timing -hold`` and put back on it afterwards, so no other repair uses them. The cluster sets ``HOLD_CELLS`` to HB1xp67 and ``HOLD_MARGIN`` to 15 ps (``flow/Makefile.cluster``); the top keeps BUFx2 and 20 ps. A hold repair that fails at global routing now stops the stage with FLW-60 instead of a bare Tcl error.

Cluster
-------

``make cluster-gds``: the clock tree stage onward, 8 threads for the clock tree and global routing, 12 for detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ns, SS)
     - Hold (ns, FF)
     - Cells
     - Note
   * - Clock tree
     - 4 min
     - +0.009
     - +0.010
     - 66,201
     - 3,894 HB1xp67 on 3,151 endpoints, as in the trial
   * - Global routing
     - 5 min
     - +0.006
     - +0.015
     - 66,311
     - overflow 0; no pin access warning; 54.42% utilization
   * - Detailed routing
     - 36 min
     - 
     - 
     - 
     - 0 violations after the last iteration (61 minutes in ``r13``)
   * - Final, flow's own report
     - 
     - +0.007
     - +0.012
     - 66,311
     - 3,937 HB1xp67 hold cells in all

Whole sign-off, ``signoff run signoff/pea_cluster.toml -j 5 --record``, 21 minutes beside the top's run:

::

   PASS  slack        36 of 36 items passed, 499 s
   PASS  electrical   13 of 13 items passed, 494 s
   PASS  ir           2 of 2 items passed, 1013 s
   PASS  drc          3 of 3 items passed, 1159 s
   figures: ... utilisation_pct=54.42 placed_cells=66311 setup_slack_ns=0.013612 hold_slack_ns=0.012152
   SIGNOFF PASS pea_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Against ``r13``: setup +21.7 to +13.6 ps at SS (``scan_en`` into a clock gate's test enable), hold +13.9 to +12.2 ps at FF (a scan link in PE 1 of pair 2), worst slew 0.2956 ns against 0.32, static drop 0.19% on VDD, 24.2 mW at TT on the workload (estimate), 66,311 cells against 68,340.

Cluster views and top
---------------------

``make top-gds``: the cluster's LEF abstract and its Liberty at SS, TT and FF, each corner in a session of its own, then the top from synthesis, 4 threads to placement, 8 for the clock tree and global routing, 12 for detailed routing, 58 minutes in all. The top's netlist, floorplan and scan chains came out as in ``r14``; its clock tree and repairs were made again on the new views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ns, SS)
     - Hold (ns, FF)
     - Cells
     - Note
   * - Clock tree
     - 2 min
     - -0.003
     - +0.009
     - 28,603
     - 4,492 BUFx2 hold buffers on 2,400 endpoints (4,482 in ``r14``)
   * - Global routing
     - 9 min
     - +0.017
     - +0.020
     - 28,768
     - overflow 0; 55 more hold buffers
   * - Detailed routing
     - 41 min
     - 
     - 
     - 
     - 0 violations after the last iteration

Whole sign-off, ``signoff run signoff/pea_top.toml -j 10 --record``, after the cluster's run on the same tree, 49 minutes beside the own scripts:

::

   PASS  slack        33 of 33 items passed, 127 s
   PASS  clocks       16 of 16 items passed, 397 s
   PASS  ir           2 of 2 items passed, 608 s
   PASS  drc          3 of 3 items passed, 2442 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=212.07 setup_slack_ns=0.028598 hold_slack_ns=0.013468 timed_endpoints=19404
   SIGNOFF PASS pea_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against ``r14``: setup +31.9 to +28.6 ps at SS (``u_apb_regs/collect_mode[1]`` to the collector's lane pick, as before), hold +14.8 to +13.5 ps at FF (``res_tready`` into the result slice's count), worst slew 0.3098 ns against 0.32, static drop 1.53% on VDD and 1.04% on VSS (estimates), 212.1 mW at TT on the workload (estimate), drc 0 on 418 of 2,088 windows, coverage 98.8% of lines and 98.1% of branches, mutants 100% and 100%. Port skew at FF rose from 44.5 to 61.5 ps against the 62.5 ps limit, on the result slice's registers (``u_result_slice/entry[1][42]`` at 450 ps against a mean of 388.5 ps); at SS it is 28.9 ps. That is the thinnest margin of the top's sign-off now, and its first place to look if the cluster's views change again.

Own scripts
-----------

``make -j 2 own-scripts`` on both routed levels:

::

   LATENCY_COUNT PASS 55 paths over 8 clusters match the fixed latencies
   SLVT_SHARE PASS pea_cluster 0.00% pea_top 0.00%
   UTIL_CHANNELS PASS pea_cluster utilization 54.42%, 0 channels, widest 0.000 um; pea_top 10 channels, widest 11.982 um;
   SCAN_SHIFT PASS cluster: icarus, chains (length/parity) 0:1253/1 1:1254/0 2:1253/1 3:1254/0, 1510 edges, 125 s
   SCAN_SHIFT PASS top: icarus with cluster models, chains (length/parity) 0:10024/0 1:10032/0 2:10024/0 3:10032/0 4:3646/0 5:87/1, 10288 edges, 384 s
   RESET_SIM PASS: 95 signals, clk cycles 33 to 300, 0 unknown samples, 113 s
   FLAT_TIMING PASS func_setup=17.7ps func_hold=3.7ps shift_setup=673.4ps shift_hold=12.4ps

In flat timing the ``res_tready`` input now keeps +17.7 ps of setup (+1.5 ps in ``r14``), and the tile input ports +80.8 ps. The least hold is still the west column's ``scan_out[4]`` port (+3.7 ps, +4.9 in ``r14``); the clusters' internal hold paths read +12.2 ps, as in the cluster's own sign-off.

What is left
------------

- Both levels are signed off on this tree, and utilization is no longer open. The cluster stays at 2.3 times its planned cells (``cluster_cells`` in ``signoff/pending``).
- The cluster's hold margin at sign-off is 12.2 ps, and the top's port skew at FF is within 1 ps of its limit.
- Stitching the scan chains by clock gate, or again after the tree, was not built; from the arrivals above it would remove about 200 hold cells.
