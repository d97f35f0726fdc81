Top clock trunk and global routing without overflow
===================================================

Runs: ``make -f flow/Makefile.top top-grt`` and then ``top-gds`` on commit ef95d58, 4 threads to placement and 8 after it, on the views cut from the routed cluster of ``r06_cluster_backend.rst`` with its extracted parasitics. The SRAMs have typical-only Liberty, so SRAM paths are estimates.

Why global routing overflowed
-----------------------------

The run of ``r07_top_backend.rst`` left 95,392 of overflow, 70,612 of it on M6. A global route of the same clock-tree database with three extra iterations, written with ``-congestion_report_file``, put the overflow in two bands over the clusters, 17 to 31 um from the horizontal channel, between each station and the pin fields of the clusters that it serves. Over a cluster every gcell offered M6 a capacity of 3, against 9 tracks of 64 nm in a 0.57 um gcell:

.. code-block:: text

   Layer     Direction    Original      Derated
   M6         Horizontal    2668678       1940960
   M7         Vertical      5316144       3598418

M6 and M7 have the same pitch and cover the same die, yet M6 had half of M7's original resources. Global routes of the top with its signal nets removed, and of a 200 x 160 um test floorplan with one cluster, found the cause:

.. list-table::
   :header-rows: 1

   * - Test floorplan
     - M6 original resources
   * - No cluster
     - 872,500
   * - One cluster, hand-off abstract (M1 to M5 obstructed)
     - 536,579
   * - One cluster, abstract without its M5 obstruction, and the same M5 area obstructed by the top
     - 872,500
   * - The top, clusters removed
     - 5,318,690

The global router halves the capacity of the layer just above a layer that a macro's own obstruction covers. The detailed router sees every M6 track, and M6 is the top's only horizontal layer over the clusters, where the specification puts the top's long buses.

The fix
-------

- The views stage writes, beside the hand-off abstract, a routing copy without the M5 obstruction (``pea_cluster_route.lef``). The top's flow reads that copy, and ``flow/pea_top/pdn.tcl`` obstructs M5 over each cluster in its place once the grid is built: the whole outline but a strip 0.2 um deep along the channel edge in front of the pin field. In the test floorplan the grid was the same with and without the top's obstruction (780 vias onto the cluster, no M5 strap over it), so the obstruction was laid after the grid. In the top it was not the same: without the abstract's M5 obstruction, pdngen ran the top's M5 straps across the clusters (186 straps, each over 100 um long, where the top's own areas alone were to have them), and they lie over the clusters' own M5 wiring in the GDS. The sign-off trace found it (``r11_top_signoff.rst``); the obstruction is to be laid before the grid. ``signoff/pea_top.toml`` names the routing copy, since it is the LEF that the layout was made with.
- M6 and M7 take a global-routing adjustment of 0.1 (0.25 on M2 to M5): they carry no cell pins at the top.

.. code-block:: text

   [INFO GRT-0053] Routing resources analysis:
   M6         Horizontal    5318690       4681150          11.99%
   M7         Vertical      5316144       4680102          11.96%
   [INFO GRT-0096] Final congestion report:
   M6             4681150        706421           15.09%             0 /  0 /  0
   M7             4680102        120024            2.56%             0 /  0 /  0
   Total         12651180       1488716           11.77%             0 /  0 /  0

The first global route, and the reroutes after repair, ended with no overflow.

Clock trunk
-----------

``flow/pea_top/clock_trunk.tcl`` builds the tree of the specification's clock plan in place of the stock one. A root buffer stands beside the ``clk`` pin, and a line of BUFx12f repeaters runs east along the channel's centre line, with a node wherever loads sit and a repeater at least every 90 um. Each fence's registers move to a tap net whose driver stands at their centroid, and only those nets, with ``pclk``, are given to the tree builder (``-clk_nets``). Each cluster's clock pin gets a driver in the channel beside it.

.. code-block:: text

   Clock tap west_column: 2307 sinks about (11.5, 165.2)
   Clock tap station_west: 373 sinks about (190.3, 144.8)
   Clock tap fabric_middle: 289 sinks about (360.2, 218.6)
   Clock tap station_east: 373 sinks about (535.1, 144.6)
   Clock tap result_slice: 286 sinks about (698.6, 144.3)

After the tree, each tap and pin driver that is early gets BUFx2 delay buffers ahead of it. A fence's figure is its registers' mean SS arrival; a cluster's is its pin's arrival plus 197.9 ps, the mean of the min and max clock tree paths in its SS view, so that the cluster's registers are clocked with the top's:

.. code-block:: text

   Clock arrivals (ps), round 0: west_column=258 station_west=272 fabric_middle=396 station_east=469 result_slice=541 7=338 6=432 5=534 4=627 3=630 2=537 1=435 0=342
   Clock arrivals (ps), round 1: west_column=598 station_west=587 fabric_middle=611 station_east=605 result_slice=619 7=588 6=603 5=607 4=622 3=624 2=630 1=625 0=629
   Clock arrivals (ps), round 2: west_column=637 station_west=624 fabric_middle=630 station_east=624 result_slice=639 7=625 6=622 5=626 4=622 3=624 2=630 1=625 0=629
   Clock trunk: 122 delay buffers, spread 17.0 ps at SS

The farthest clusters' pins set the latency: 432 ps of trunk to clusters 3 and 4, plus their 198 ps inside. A first version raised its target whenever a driver overshot it, and climbed from 661 to 757 ps in ten rounds before it was stopped; the target is now the first round's latest arrival, and the first round takes nine tenths of the steps. An express line to the middle crossing with two branches from there was tried first: its latest group was the west column at 661 ps.

The delay buffers scale less than the trunk's wires from SS to FF, so the fences drift apart at FF, where hold is repaired. Hold repair now finishes inside the fences:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ns)
     - Hold WNS at SS / FF (ns)
     - Cells
     - Overflow
   * - Clock tree and repair
     - -0.020
     - +0.036 / +0.018
     - 27,466
     - 
   * - Global routing and repair
     - +0.002
     - +0.039 / +0.020
     - 27,522
     - 0

Before hold repair, 2,322 endpoints at FF were under the 20 ps margin, 1,830 of them scan inputs; repair inserted 4,364 hold buffers. The worst setup path after the tree ran from the collector in the west column to the result slice at the east end, 680 um through 17 repeaters, with the launch 105 ps after the capture by the 5% derate on the unshared part of the two clock paths; it was met after global routing.

Detailed routing
----------------

Detailed routing of the same database ended with no violation after 2 h 49 min on 8 threads, most of it in the first two passes:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 9785.
   [INFO DRT-0267] cpu time = 08:36:29, elapsed time = 01:06:40, memory = 11665.48 (MB), peak = 13594.38 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 1995.
   [INFO DRT-0267] cpu time = 09:51:46, elapsed time = 01:16:09, memory = 12720.45 (MB), peak = 14916.48 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1640.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

The first pass's 9,785 violations were mostly on M2 (2,568 end-of-line keep-outs, 929 shorts) and M3; where they lay was not read. 853,320 um of wire, 401,808 um of it on M6, and 367,425 vias.
