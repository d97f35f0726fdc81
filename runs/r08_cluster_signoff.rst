Cluster sign-off, first whole run, and the own scripts
=======================================================

Run: ``signoff run signoff/pea_cluster.toml -j 4 --record`` on the layout of ``r06_cluster_backend.rst`` (commit f016d95, with the configuration of 69225d4), in both modes and at every corner the limits name. The pending list of that commit still held the rows written before routing, so every check that passed also reported "nothing fails under the pending row": those rows are now removed. The SRAMs have typical-only Liberty, so SRAM paths, power and IR drop are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass (bench through the top, as ``pea_tb.dut.g_cluster[*].u_cluster``)
   * - size, structure, crossings, equiv, rtl
     - pass (16 unread register-bus bits listed; equiv and rtl compare with ``scan_en`` at 0 and leave ``scan_out`` out)
   * - placement, macros, grid, routing, antenna, lvs
     - pass (the kit has no antenna rules and no LVS deck; signoff traces metal and vias to the cells' pins)
   * - parasitics, corners, slack, clocks, sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass (estimates): 24.4 mW, 0.19% static drop (1.3 mV) fed over the M5 pins
   * - drc
     - pass: 0 violations judged on 48 of the die's 238 windows; 13,595 markers in 13 rules that stock blocks break too are not judged
   * - goals, record
     - 14 figures written to ``runs/signoff.csv``, not compared (first record)
   * - gatesim
     - open: every test failed at cycle 0 on both netlists from every start, on a bench check (see below)
   * - electrical
     - open: two pins over the 0.32 ns slew limit at SS in both modes

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_reduce/place2513/A 0.3227 ns (at most 0.32),
        u_reduce/_14283_/A 0.3227 ns (at most 0.32)

Both pins hang on one net in the reduction unit. Upsizing its driver by an ECO on the routed database is the next fix.

Main figures of the run:

.. code-block:: text

   setup_slack_func_SS_ns 0.019879   hold_slack_func_FF_ns 0.012737
   clock_latency_ns 0.2458 (SS)      clock_skew_ns 0.0436
   placed_cells 68326   registers 5014   cell_area_um2 8616.8
   power_mw 24.39 (macros 14.90)     ir_drop_pct 0.191
   lines_percent 98.44   branches_percent 96.68
   mutants_percent 93.3  control_mutants_percent 85.0

Gate-level simulation failed in every test at cycle 0 with "res_tlast is not low without a beat". The check was added to the bench with the result-slice change of f7abd1b and tested the pin before the first clock edge of the reset, when the netlists start from random or all-ones states and the slice's count is not yet cleared. The RTL bench starts from zeros, so it did not show this. The check now applies outside reset only, as the interface states. ``signoff run signoff/pea_cluster.toml --only gatesim`` on the same layout then passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 567 s

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Inputs
     - Result
   * - Scan shift
     - routed cluster netlist
     - pass, chains of 1,253, 1,254, 1,253 and 1,254 flops with parities 1, 0, 1, 0, 1,510 edges, 261 s in Icarus
   * - Scan shift
     - top netlist after its clock tree, clusters as models of their traced chains
     - pass, six chains (10,024, 10,032, 10,024, 10,032, 3,628, 87 flops), 10,288 edges, 660 s
   * - Four-state reset
     - top netlist after its clock tree with eight routed cluster netlists
     - pass, 95 control outputs known from cycle 33 to 300, 209 s
   * - Latency count
     - the same netlists
     - pass, 55 paths over eight clusters match the fixed latencies
   * - SLVT share
     - routed cluster, top after its clock tree
     - pass, 0% at both levels
   * - Utilization and channels
     - routed cluster, top after its clock tree
     - fail, cluster 55.35% against 53.5% to 54.5%; top channels 11.98 um, at most 12
   * - Flat timing
     - 
     - not run, the top has no SPEF

The top's final netlist does not exist, so every top figure above comes from its database after the clock tree, whose register stages and chains are those of the final design but whose buffers are not.
