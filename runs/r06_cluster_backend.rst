Cluster clock tree, routing and GDS
===================================

Run: ``make cluster-gds`` on commit f016d95 (the flow of f0c1e70 with the scan-output and net-name fixes), 8 threads for every stage after placement, 2 h 45 min from the placed database, of which 2 h 21 min were detailed routing. The placed cluster is the one of ``r02_cluster_placement.rst``, with the scan stage run again after the fixes. Setup is repaired at SS and hold at SS and FF, both from one session with two corners. The SRAMs have typical-only Liberty, so their paths are estimates.

Clock tree
----------

The tree is built with BUFx12 buffers, clock wires estimated on M5, and the three SRAM clock pins taken off the net before the tree and hung on the nearest leaf of the register tree after it. The SDC is then read again so that the port budgets count from the registers' mean clock arrival.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 138 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 327 sinks.
   u_bank0/u_ram clock on clknet_leaf_7_clk, 25.481 um away
   u_bank1/u_ram clock on clknet_leaf_14_clk, 21.055 um away
   u_imem/u_ram clock on clknet_leaf_9_clk, 48.332 um away
   [INFO RSZ-0046] Found 4237 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5932 hold buffers.

The 138 "macro" sinks are the clock gates. At SS the registers see 118 ps (SRAM clock pins) to 305 ps (flops) of insertion delay. The leaf that the SRAMs joined drives clock gates, not flops, so the SRAMs are clocked about 180 ps ahead of the flops. Setup into the SRAMs still meets, but this is not the intended balance and is left for the next pass.

Hold needed 5,932 buffers. Before repair, 3,814 of the 4,237 endpoints under the 20 ps margin were scan inputs (SI) and 418 were data inputs. A typical case is a QN to SI link between a flop behind a clock gate (133 ps at FF) and a free-running flop (177 ps), which misses by 30 ps:

.. code-block:: text

   u_result_fifo/g_entry[15].value[26]$_DFF_P_/CLK   132.446
   u_result_fifo/g_entry[15].value[26]$_DFF_P_/QN    162.589
   u_result_fifo/rs_data[29]$_DFFE_PP_/SI            162.648
   clock network delay (propagated)                  177.368
   slack (VIOLATED)                                  -29.679

The chains are stitched by location before the tree, so neighbouring flops of gated and free branches follow each other. Stitching within each clock-gate branch, or after the tree, would remove most of these buffers.

Global and detailed routing
---------------------------

Global routing uses M2 to M5 with the platform's 0.25 adjustment. Repair on the routed wires added 1 buffer and 105 hold buffers.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              481281        231616           48.12%             0 /  0 /  0
   M3              642520        283482           44.12%             0 /  0 /  0
   M4              495211        119567           24.14%             0 /  0 /  0
   M5              473016         50622           10.70%             0 /  0 /  0
   Total          2092028        685287           32.76%             0 /  0 /  0

Detailed routing was slow but ended clean. The first iteration left 24,748 markers in 30 minutes, 10,185 of them end-of-line keep-outs on M2, the second 4,392 after another 42 minutes, the third 3,393, the fourth 153, and the router reached 0 at its sixth. No antenna violation was found. M2 and M3 carry 70% of the wire while M4 and M5 stay under a quarter used. A higher adjustment on M2 and M3 at global routing should move wire up and shorten detailed routing, which matters for CI and for every ECO.

Fill, extraction (the kit's one set of OpenRCX rules, read for both corners) and GDS followed. The routed cluster:

.. image:: pea_cluster_routed.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ns)
     - Hold WNS at SS / FF (ns)
     - Cells
     - Overflow
   * - Clock tree and repair
     - +0.009
     - +0.025 / +0.019
     - 68,235
     - 
   * - Global routing and repair
     - +0.006
     - +0.032 / +0.020
     - 68,351
     - 0
   * - Routed, filled, extracted
     - +0.015
     - +0.027 / +0.016
     - 68,326
     - 

Utilization is 55.35% on the final layout (standard cells, taps and macros over the core, fill and decap left out), against 52.5% placed. The 5,932 hold buffers take it out of the specification's 53.5% to 54.5% window, and the scan chains' hold buffers are the first thing to remove.
