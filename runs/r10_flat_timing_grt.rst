First flat timing runs, and the own scripts on the top after global routing
===========================================================================

Run: ``scripts/flat_timing/run build/scratch/flat_grt --top-v ... --top-spef ... --jobs 2`` on commit 70e1918. The top is the database of ``r09_top_trunk_routing.rst`` after global routing and repair (``grt.odb``): its netlist was written with ``write_verilog`` and its parasitics with ``estimate_parasitics -global_routing -spef_file``, so every top wire is an estimate from its global route. Each of the eight cluster instances is the routed cluster's netlist with its extracted SPEF (``read_spef -path``), so the clusters' own wires are extracted. The SRAMs have typical-only Liberty, so SRAM paths are estimates as well. A second run, ``make flat-timing`` (the same script with the top's final netlist and SPEF), followed once the top was routed: see the last section.

The script's verdict was ``FLAT_TIMING FAIL func_setup=-45.4ps func_hold=-3.1ps shift_setup=703.2ps shift_hold=13.1ps``. Every session read 574,154 leaf instances, with every loaded driver annotated (the three unloaded APB inputs of the allow list are left out). A session took about 11 minutes and 7.5 GB.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Worst slack (ps)
     - TNS (ps)
   * - func, SS
     - setup
     - -45.4
     - -93.2
   * - func, FF
     - hold
     - -3.1
     - -3.1
   * - shift, SS
     - setup
     - +703.2
     - 0
   * - shift, FF
     - hold
     - +13.1
     - 0

The two setup misses at SS are input-port paths, and on both the derates take much of the cycle. The input delay counts from the registers' mean arrival, which the SDC takes with the late derate (707.2 ps), while the capturing register's clock arrives with the early derate:

- ``res_tready`` to ``u_result_slice/count[2]`` (-45.4 ps): capture clock at 618.8 ps. Hold repair at FF had also put twelve BUFx2 hold buffers on the path, 373 ps of it: the port's minimum delay is 0 from the mean arrival, and the result slice is clocked later than that mean at FF (see below).
- ``tile_tvalid`` to ``u_tile_slice/ready`` (-38.3 ps): capture clock at 569.2 ps, through the distributor's fill state.

With some 630 ps of insertion at the top, which the clock plan sets (the farthest clusters' pins plus their own 198 ps), the 5% derates cost an input port about 60 ps against the specification's budgets, which assumed a 30 ps balance error. The port budgets and the trunk's latency are to be weighed against each other in the next draft.

The one hold miss at FF is ``u_tile_slice/beat_data[119]`` to ``scan_out[4]`` (-3.1 ps): the west column is clocked 327 ps after the edge at FF, against the registers' mean arrival of 382 ps from which the output's minimum delay counts. The trunk is balanced at SS with chains of delay buffers, and the west column's chain is the longest; buffers speed up more than the trunk's wires from SS to FF, so at FF the west column is the earliest fence.

Worst stage slack by bus (func)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Bus
     - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - tw
     - west column to station / station to cluster / cluster to station / station to west column
     - 545.3 / 677.2 / 803.3 / 178.3
     - 27.0 / 25.5 / 54.1 / 113.3
   * - cfg
     - west column to station / station to cluster
     - 499.1 / 710.7
     - 33.2 / 20.4
   * - rs
     - west column to station / station to cluster / cluster to station / station to west column
     - 600.9 / 818.7 / 781.4 / 170.7
     - 33.8 / 17.4 / 46.2 / 80.4
   * - sync
     - west column to station / station to cluster / cluster to station / station to west column
     - 613.9 / 853.4 / 741.1 / 405.1
     - 36.4 / 19.5 / 54.8 / 104.5
   * - sts
     - cluster to station / station to west column
     - 779.7 / 16.3
     - 44.3 / 96.1
   * - rst
     - west column to station / station to cluster
     - 559.3 / 730.7
     - 97.5 / 47.0
   * - chain
     - cluster to cluster
     - 473.5
     - 100.5
   * - scan
     - cluster scan out
     - 320.7
     - 73.5
   * - tile
     - input ports / ``tile_tready``
     - -38.3 / 447.8
     - 69.2 / 35.9
   * - res
     - collector to result slice / slice to collector / output ports / ``res_tready``
     - 26.1 / 330.3 / 208.9 / -45.4
     - 155.5 / 444.6 / 112.2 / 64.8
   * - fab
     - input ports / west stage to middle stage / output ports
     - 328.6 / 703.9 / 279.1
     - 71.8 / none / 155.8
   * - apb
     - input ports / output ports
     - 2471.0 / 2421.9
     - 19.3 / none

The station stages have 170 ps or more at SS and 17 ps or more at FF. The tight ones are the status levels into the APB block's counters (16.3 ps, ``u_station_east/sts_stall[3]`` to ``u_apb_regs/stall_count[191]``), the collector-to-slice crossing of the die (26.1 ps), and the two input ports above.

The own scripts on the same netlist
-----------------------------------

.. code-block:: text

   LATENCY_COUNT PASS 55 paths over 8 clusters match the fixed latencies
   SCAN_SHIFT PASS top: icarus with cluster models, chains (length/parity) 0:10024/0 1:10032/0 2:10024/0 3:10032/0 4:3628/0 5:87/1, 10288 edges, 696 s
   RESET_SIM PASS: 95 signals, clk cycles 33 to 300, 0 unknown samples, 220 s
   SLVT_SHARE PASS pea_cluster 0.00% pea_top 0.00%

The netlist is the top after global routing with the routed cluster's netlist under it; the runs on the top's final netlist are still to come.

On the routed top
-----------------

``FLAT_JOBS=2 scripts/flat_timing/run build/own/flat_timing`` on the routed top of ``r09_top_trunk_routing.rst`` (commit 70e1918), with both levels' extracted parasitics:

.. code-block:: text

   FLAT_TIMING FAIL func_setup=-80.5ps func_hold=-24.3ps shift_setup=696.8ps shift_hold=-5.5ps

.. list-table:: Stages that miss, or have under 10 ps (ps)
   :header-rows: 1

   * - Bus, stage
     - func setup
     - func hold
     - shift hold
   * - tile input ports (``tile_tvalid`` to ``u_tile_slice/ready``)
     - -80.5
     - 97.0
     - 72.3
   * - ``res_tready`` port
     - -37.2
     - 57.0
     - 32.4
   * - sts, station to west column (the APB block's stall counters)
     - -78.2
     - 132.6
     - 132.6
   * - fab, west stage to middle stage (``side_out[19]``)
     - 717.5
     - -5.5
     - -5.5
   * - tw, west column to station
     - 557.0
     - 8.9
     - 8.9

The worst hold path at FF in ``func`` is ``u_tile_slice/beat_data[119]`` to ``scan_out[4]`` (-24.3 ps), the output-port case of the run after global routing, 21 ps worse once routed. The routed top's own flow report gives setup -0.078 ns and hold -0.006 ns, and ``signoff`` the same (``r11_top_signoff.rst``). Every other stage keeps at least 11.9 ps of hold at FF and 93 ps of setup at SS; the full table is the script's ``bus_slack.txt``.
