Top sign-off, first whole run on the routed top
===============================================

Run: ``make signoff-top RECORD=--record SIGNOFF_CORES=8``, that is ``signoff run signoff/pea_top.toml -j 8 --record``, on the routed top of ``r09_top_trunk_routing.rst`` (commit 70e1918), with the routed cluster's views, netlist and GDS. The pending list of that commit still held the rows written before the top was routed, so every check that passed also failed on "nothing fails under the pending row": those rows are now removed. The SRAMs have typical-only Liberty, so SRAM paths, power and IR drop are estimates, and each cluster counts with the 24.39 mW of its own run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass
   * - size, structure, crossings, equiv, rtl, gatesim
     - pass (equiv and rtl compare with ``scan_en`` and ``scan_mode`` at 0 and leave ``scan_out`` out)
   * - placement, macros, grid, routing, antenna
     - pass (the kit has no antenna rules)
   * - parasitics, corners, sdc, constrained, exceptions, power
     - pass
   * - slack
     - open: setup -0.078 ns at SS in ``func``, hold -0.0055 ns at FF in both modes
   * - electrical
     - open: 209 pins over the slew limit at SS
   * - clocks
     - open: port registers up to 80 ps from the mean arrival at SS
   * - ir
     - open: 2.98% on VDD, 2.63% on VSS, from the bumps
   * - lvs
     - open: 2 shorts (the kit has no LVS deck; signoff traces metal and vias to the cells' pins, and the clusters are traced to their pins only)
   * - drc, goals, record, levels
     - not reached or not ended when the runs were stopped: drc had written the reports of 271 of its 418 windows, with no verdict yet

.. code-block:: text

   fail setup/func/SS: -0.078152 ns (at least 0), u_station_east/sts_stall[3]$_DFF_P_/QN to u_apb_regs/stall_count[191]$_SDFFE_PP0P_/D; 25 of 9259 endpoints miss, by 0.6869 ns in all
   fail hold/func/FF: -0.00554 ns (at least 0), u_fabric_west/side_out[19]$_DFF_P_/QN to u_fabric_middle/side_out[19]$_DFF_P_/D; 19 of 9259 endpoints miss, by 0.04489 ns in all
   fail slew/func/SS: 209 pins over; worst u_reset_sync_east/_6_/A 1.98 ns (at most 0.32), u_reset_sync_east/_5_/B 1.98 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.079853 ns (at most 0.0625), u_result_slice/entry[1][29]$_DFFE_PP_/CLK at 0.6931, mean 0.6132; 283 of 1029 port registers over
   fail port_skew/func/FF/clk: 0.1001 ns (at most 0.0625), u_result_slice/entry[1][29]$_DFFE_PP_/CLK at 0.4656, mean 0.3655; 283 of 1029 port registers over
   fail drop/VDD: 2.9841 % (at most 2), 20.9 mV at u_station_east/wire16451 (292.734, 139.59)
   fail drop/VSS: 2.6323 % (at most 2), 18.4 mV at clkdelay_97 (110.349, 149.04)
   fail shorts: 2 shorts: VDD to VSS to the inside of g_cluster[0].u_cluster to the inside of g_cluster[1].u_cluster, fab_mid_data[29] to link_cfg_wdata[6]

Diagnosis and next work
-----------------------

- Slack and electrical: global routing ended at +0.002 ns of setup and +0.020 ns of hold with estimated wires, and the flow repairs nothing after detailed routing. The extracted wires are slower on the long hops: the station's status bits into the APB block's counters at the far end of the west column, and the core reset's net to the synchronizer beside the result slice, whose last segment reaches a 1.98 ns slew. A scripted ECO on the routed database, with signoff's parasitics read per corner, is the next stage: repair_design for the slew pins, then setup and hold repair, incremental global and detailed routing.
- Clocks: the trunk was balanced with estimated wires before routing, and the result slice's registers, at the east end of the trunk, now arrive 80 ps after the registers' mean at SS. The same balance, run on the extracted parasitics, can take delay buffers out of the early taps in that ECO.
- LVS: the detailed router reported no violation, so both shorts pass through shapes that the top's database does not hold: the clusters' own layout. The routing copy of the abstract leaves M5 open in a strip 0.2 um deep in front of each pin field, where the cluster's own M5 wires reach its pins, and the top's M5 straps in the channel now end at the clusters' edges without the obstruction's spacing, beside the clusters' M5 straps of the other net. The top's DEF shows the mechanism for the signal pair: ``fab_mid_data[29]`` climbs on M5 at x = 115.260 um to y = 150.736 um, 0.064 um inside cluster 0's bottom edge, and turns to M6 there through a VIA56, in the open strip two M5 tracks from cluster 0's ``cfg_wdata[6]`` pin (x = 115.164 um), which ``link_cfg_wdata[6]`` reaches as it should. The cluster's own wire from that pin lies under the via. The fix is a stand-in obstruction that leaves open only each pin's own shape, not a strip along the whole field. The VDD to VSS short has a larger cause: the top's DEF holds 186 M5 power straps that each run more than 100 um, across the cluster rows, because pdngen drew the core grid's M5 straps over the clusters once the routing copy of the abstract had no M5 obstruction and the stand-in was laid only after the grid. They lie over the clusters' own M5 wires in the GDS, so ``drc`` is expected to find shorts there too. The stand-in obstruction is to be laid before the grid, and the top routed again.
- IR: the worst drop is in the horizontal channel, which carries the stations and the trunk but only the top's rails and M5 straps, and lies between the M6 straps that land on the clusters. The grid in the channel needs more straps or the bumps a closer pitch there; the specification's bump plan is to be checked against this figure.

The own scripts on the routed top
---------------------------------

On the top's final netlist and database, with the routed cluster's netlist under it:

.. code-block:: text

   LATENCY_COUNT PASS 55 paths over 8 clusters match the fixed latencies
   SLVT_SHARE PASS pea_cluster 0.00% pea_top 0.00%
   RESET_SIM PASS: 95 signals, clk cycles 33 to 300, 0 unknown samples, 209 s
   UTIL_CHANNELS PASS pea_top 10 channels, widest 11.982 um
   UTIL_CHANNELS FAIL pea_cluster utilization 55.35%, 0 channels, widest 0.000 um; pea_top 10 channels, widest 11.982 um;
   SCAN_SHIFT PASS top: icarus with cluster models, chains (length/parity) 0:10024/0 1:10032/0 2:10024/0 3:10032/0 4:3628/0 5:87/1, 10288 edges, 689 s
