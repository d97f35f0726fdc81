Top: the last setup paths moved into registers, M3 straps in the channel, a larger slew margin
==============================================================================================

The whole sign-off of the routed top in ``r13_clean_rebuild.rst`` left three checks open: ``slack`` (-40.6 ps from the east station's status flops into the APB block's counters, -26.0 ps from ``tile_tvalid`` into the tile slice's ``ready`` flop), ``electrical`` (11 link drivers up to 19.4 ps over the 0.32 ns slew limit) and ``ir`` (2.82% against 2.0% on the channel's outer rails). Each change below has its reason from those reports. The cluster and its views are those of ``r13``; only the top was built again, from synthesis, with ``make top-gds`` (4 threads to placement, 8 for the clock tree and global routing, 12 for detailed routing). SRAM timing and power rest on typical-only Liberty, so those figures are estimates, and every top figure rests on the cluster's views.

Changes
-------

- RTL, 72f128a: ``sts_issue`` and ``sts_stall`` pass one register in the APB block before the counters' increment. The distributor's admission no longer reads ``tile_tdest`` and ``tile_tuser`` at the pins: a first beat that waits at the pins is checked with them as registered in the cycle before, and after a one-beat tile taken in the same cycle every cluster must hold a second credit.
- Grid, af62af0: in the horizontal channel, each M2-M5 via stack column is joined into an M3 strap of its pads' width across every rail of its net, with a via onto each rail that had none (80 columns, 480 vias). The outer three rails on each side had reached M5 only along their M2 rails.
- Slew margin at the top, af62af0: 15% to 30% of the limit kept free in ``repair_design``.
- RTL, 827d884: a tile's credits leave the counts in the cycle after its first beat, from the registered destination mask (the first layout below showed that path from ``tile_tuser`` as the new worst).
- Slew margin at the top: 30% to 35% (the first layout below left one pin 0.8 ps over).
- Bench, d4c100e: a program for a halted cluster while cluster 0 runs, for the one mutant that survived on 827d884.

Each RTL change passed the top's bench (refill 256 cycles, issue rate 1,000 per 1,000), coverage and mutants before its layout was built (``signoff --only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Lines
     - Branches
     - Mutants (all, control)
   * - 72f128a
     - 98.8%
     - 98.1%
     - 100% (30 of 30), 100% (20 of 20)
   * - 827d884
     - 98.8%
     - 98.1%
     - 96.7% (29 of 30), 100%; survivor ``packet_mask[0]`` stuck at 1 in the ``PROG_RUNNING`` term
   * - 827d884 with the bench of d4c100e
     - 98.8%
     - 98.1%
     - 100% (30 of 30), 100% (20 of 20)

First layout: af62af0
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns, SS)
     - Hold (ns, FF)
     - Cells
     - Note
   * - Clock tree
     - 
     - 
     - 
     - 4,373 hold buffers
   * - Global routing
     - +0.008
     - +0.020
     - 28,374
     - overflow 0; one pin over the slew limit on the global-routing estimate (``u_station_west/_619_/Y``, 326.5 ps)
   * - Detailed routing (64 min)
     - 
     - 
     - 
     - 8,407, 2,066, 1,774, 48, 6, 6 and 0 violations after passes 0 to 6
   * - Fill, extraction, netlist, GDS
     - -0.058
     - +0.002
     - 28,374
     - flow report; the worst paths run from ``tile_tuser`` into the distributor's credit registers

``signoff run signoff/pea_top.toml --only parasitics,corners,slack,clocks,electrical,power,ir -j 4`` on a copy of this layout and its tree (the whole run was left for the second layout):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 431 s
   OPEN  electrical   11 of 13 items passed, 224 s
         fail slew/func/SS: 1 pins over; worst u_station_east/_680_/Y 0.3208 ns (at most 0.32)
   FAIL  slack        33 of 34 items passed, 224 s
         fail pending/*: nothing fails under the pending row pea_top:slack: remove the row
   FAIL  ir           2 of 3 items passed, 435 s
         fail pending/*: nothing fails under the pending row pea_top:ir: remove the row

Setup passed at SS with +10.2 ps, on ``tile_tuser`` to ``u_distributor/credits[9]``, and hold at FF with +2.0 ps. The static drop fell from 2.82% to 1.41% on VDD (9.9 mV at the west station, 187.1, 141.75 um, on an inner channel rail) and to 1.10% on VSS (estimates): the channel's outer rails no longer lead the drop map. One link driver of the east station stayed 0.8 ps over the slew limit.

Second layout: 82c73d0
----------------------

The RTL of 827d884 and 35% of the slew limit kept free, on the same grid and trunk. The credit path left the worst paths: after global routing they run from the collector into the result slice (+15.5 ps) and from the ``res_tready`` input (+31.7 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns, SS)
     - Hold (ns, FF)
     - Cells
     - Note
   * - Clock tree
     - -0.003
     - +0.008
     - 28,593
     - 4,482 hold buffers
   * - Global routing
     - +0.016
     - +0.019
     - 28,979
     - overflow 0, no pin over the slew limit on the estimate, 261 more hold buffers
   * - Detailed routing (62 min)
     - 
     - 
     - 
     - 8,456, 2,197, 1,735, 84, 7, 7 and 0 violations after passes 0 to 6
   * - Fill, extraction, netlist, GDS
     - +0.032
     - +0.015
     - 28,979
     - flow report on the extracted parasitics; no pin over the slew limit

Top sign-off
------------

The pending rows ``pea_top:slack``, ``pea_top:electrical`` and ``pea_top:ir`` were taken out before the run, since the first layout had passed the first and last of these. ``signoff run signoff/pea_top.toml -j 8 --record --out build/signoff/pea_top_r14`` took 56 minutes (``drc`` on 418 windows most of it):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 353 s
   PASS  slack        33 of 33 items passed, 353 s
   PASS  clocks       16 of 16 items passed, 802 s
   PASS  ir           2 of 2 items passed, 937 s
   PASS  lvs          7 of 7 items passed, 1077 s
   PASS  mutants      2 of 2 items passed, 1160 s
   PASS  drc          3 of 3 items passed, 3343 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail pea_cluster: build/signoff/pea_cluster/report.json says PASS, but changed since: rtl/pea_distributor.sv, rtl/pea_apb_regs.sv
   SIGNOFF FAIL pea_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +31.9 ps at SS (``u_apb_regs/collect_mode[1]`` to the collector's lane pick), hold +14.8 ps at FF (west station to cluster 6's ``cfg_wdata[0]``); 19,404 endpoints
   * - electrical
     - worst slew 0.3039 ns at SS (``u_station_east/_685_/Y``, at most 0.32)
   * - clocks
     - port registers within 28.5 ps of the mean at SS, 24.9 at TT and 44.5 at FF (at most 62.5)
   * - ir
     - 1.58% on VDD (11.0 mV at ``u_station_west/_668_``, 187.8, 142.3 um), 1.04% on VSS (estimates)
   * - power
     - 213.7 mW at TT on the workload test (estimate, the clusters' part from their own run)
   * - drc, lvs
     - 0 violations on 418 of 2,088 windows (203,735 markers in 18 rules that stock blocks break too, not judged); no short, no open among 30,353 nets
   * - coverage, mutants
     - 98.8% lines, 98.1% branches; 100% (30 of 30) and 100% (20 of 20)

``levels`` compares the cluster's last report with the files that it read. The cluster's bench runs the clusters in place in the top, so its report reads the top's RTL as well, and it predates the RTL changes above. The cluster's whole run was made again on this tree (below), after which ``levels`` was run alone.

``signoff run signoff/pea_cluster.toml -j 10 --record`` on the same tree gave the figures of ``r13`` again in 20 minutes:

.. code-block:: text

   SIGNOFF PASS pea_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``signoff run signoff/pea_top.toml --only levels --out build/signoff/pea_top_levels`` then gave ``PASS  levels       1 of 1 items passed, 5 s``.

With the cluster's report current, the top's whole run was made again, ``signoff run signoff/pea_top.toml -j 14 --record --out build/signoff/pea_top_r14b`` (38 minutes), with the same figures:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pea_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing and the own scripts
-------------------------------

``make -k own-scripts`` on the final databases and netlists of both levels:

.. code-block:: text

   LATENCY_COUNT PASS 55 paths over 8 clusters match the fixed latencies
   SLVT_SHARE PASS pea_cluster 0.00% pea_top 0.00%
   UTIL_CHANNELS FAIL pea_cluster utilization 55.36%, 0 channels, widest 0.000 um; pea_top 10 channels, widest 11.982 um;
   SCAN_SHIFT PASS cluster: icarus, chains (length/parity) 0:1253/1 1:1254/0 2:1253/1 3:1254/0, 1510 edges, 290 s
   SCAN_SHIFT PASS top: icarus with cluster models, chains (length/parity) 0:10024/0 1:10032/0 2:10024/0 3:10032/0 4:3646/0 5:87/1, 10288 edges, 675 s
   RESET_SIM PASS: 95 signals, clk cycles 33 to 300, 0 unknown samples, 158 s
   FLAT_TIMING PASS func_setup=1.5ps func_hold=4.9ps shift_setup=676.0ps shift_hold=17.4ps

Against ``r13``, flat timing went from -83.7 to +61.7 ps on the tile input ports, from -40.5 to +187.8 ps on the status path, and from -8.1 to +4.9 ps of hold. The least margin is now the ``res_tready`` input into the result slice, +1.5 ps of setup in flat timing against +31.7 ps at global routing in the top's own report; the top's sign-off times its ports against the mean arrival of its own registers and the clusters' views, while flat timing takes the mean over the clusters' own registers as well.

What is left
------------

- Both levels are signed off, each with its whole ``signoff`` run on the tree of 48b5d50 (layouts of 883b447 for the cluster and 82c73d0 for the top).
- Cluster utilization stays at 55.36% against 54% (``utilization`` in ``signoff/pending``), and the cluster at 2.3 times its planned cells (``cluster_cells``).
- The ``res_tready`` input keeps only 1.5 ps in flat timing; the result slice's input logic is the place to gain margin if the port budget or the clusters' latency moves.
- An ECO stage on the routed database was tried on the layout of ``r13`` and left out of the flow: sizing the drivers found the eleven slew pins on the extracted wires, but the incremental detailed route that followed started from about 530,000 violations and was stopped. A larger slew margin before routing served instead.
