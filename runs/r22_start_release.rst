START release and the top's slew margin
=======================================

Run r22 builds both levels again from changed sources and signs them off. The cluster's sequencer and the top's group logic changed, so the cluster was built from synthesis in the r21 folder and the top was laid out again on its new views. The top's flow gained a second electrical repair at global routing and a hold margin at the station registers that capture cluster outputs.

Hold of a START that reached part of a group
--------------------------------------------

``pea_group_sync`` kept one group record per cluster and changed only the records of the clusters that took a ``START``. The record of a cluster left behind kept naming its old partners. With clusters 4 and 1 started together and cluster 1 then started again with cluster 2, cluster 4's record still named cluster 1, so every later ``START`` of cluster 4 held cluster 1 for five cycles and not cluster 2. From then on each read the other's r0 from another bundle across their link, and the ``SUM`` words of cluster 2 went wrong (0xFFFC7346 where 0xFFFC7348 was due).

The clusters that take a ``START`` now leave every other record, so the records always partition the eight clusters, and the hold while a ``START`` is decided reaches the named clusters and whole groups only. The group stall levels (``sync_go``, ``sync_hold``) use the same records.

START that meets a held drain
-----------------------------

A cluster that took a ``START`` while it drained after a halt started once its pipeline was empty, while an idle member of the same ``START`` started at once. With cluster 1's drain held by its full result FIFO, ``START`` = 0x03 started cluster 0 four to five cycles ahead of cluster 1, and cluster 0's first word was 0x000055AB where the model gives 0x000055A3. A ``START`` that reached a cluster in the drain after a ``HALT`` bundle did the same.

A cluster that takes a ``START`` now keeps it until it is halted and ``sync_go`` is high, and ``pea_group_sync`` raises ``sync_go`` for a whole group in one cycle once every member's ``sts_halted`` has returned high. The release waits while a ``START`` that names a member is in its first four cycles, since that ``START`` could reach the member in the cycle of the release. The distributor drops program beats for a cluster whose ``START`` waits. An idle group still issues its first bundle eight cycles after the ``START`` reaches it, as before.

Slew and hold margins of the top's flow
---------------------------------------

In the r21 top, ``u_station_west/_546_/Y`` ended 1.7 ps over its 320 ps slew limit. Its global-routing estimate at the end of that stage was 285.2 ps, above the 208 ps that ``repair_design`` aims for with the 35% margin, and 225 drivers stood over that target there: the timing repair and its rerouting came after the electrical repair. ``repair_design`` run again on that database repaired all 225 (20 resized, 14 buffers). The flow now repeats the electrical repair and the hold repair at the end of global routing (``REPAIR_DESIGN_AGAIN``), and writes the drivers left over the target to ``grt/slew_margin.rpt``.

The station registers that capture cluster outputs needed 69.5 ps of the 65 ps that the port budget gives the top's side at hold (r20: 61.6 ps), while the paths met the flow's margin. The flow now repairs hold at those 344 registers with 20 ps of hold uncertainty in place of the SDC's 10 ps (``HOLD_BUDGET_PINS``).

Checks of the START repairs
---------------------------

The bench's ``late_start`` run gained two cases, written from the interface note, and each fails on the RTL before the repairs:

- Case D: clusters 4 and 1 are started together and halt, clusters 1 and 2 then run a 256-pass kernel that reads r0 across their link, and cluster 4 is started alone every 100 to 200 cycles, through its window or the ``START`` register (11 ``START`` writes in the run). A randomized part starts new random group partitions round after round, with idle clusters started alone in between. Before the repair: ``case D ... res_tid 2 word 22 is 00000000000045e1 last 0, expected 00000000000045e4``, and the random part fails alone with wrong words or with members of one group counting different ``ACTIVE`` and ``STALL`` cycles.
- Case E: ``START`` = 0x03 while cluster 1's drain after ``CTRL.HALT`` is held by its full result FIFO (``CTRL`` reads 0 there), and a second variant in which the held drain follows cluster 0's own ``HALT`` bundle. Before the repair: ``res_tid 0 word 11 is 0000000000004038 last 0, expected 0000000000004033`` and ``res_tid 1 word 17 is 00000000ffff8fd8 last 0, expected 00000000ffff8fd1``.

With the repairs all twelve bench runs pass, and ``late_start`` passed with bench seeds 2 to 9 as well. A scratch check bound into the bench outside the repository compared, in every cycle of all twelve runs, the set of clusters that start with the group records: every start was of whole groups (90 starts in ``late_start``, none wrong). It also measured eight cycles from a ``START``'s arrival to the first bundle of an idle cluster, as before the repair. The cluster's smoke testbench in ``tests/unit``, which no make target runs, models the top's release for a group of one and passes.

Weaknesses of these checks:

- The model flags neighbour reads of halted clusters outside a group, so cases D and E allow model errors for the one ``START`` write that meets them, and case E clears the model's last error after its first run. Another model error at those points would go unreported.
- Case E's first run is predicted from the ``ISSUE`` counter, and its second variant searches the burst length (9 to 24 words) that leaves a drain held; a change of the pipeline or the stall latency could make it find none, and it then fails.
- The bench does not check that a waiting cluster reads running 0 and halted 1, nor that program beats to it are dropped.
- The reference model's ``start()`` still records the named set for running clusters, so the bench passes it only the clusters that take a ``START``.

Results
-------

Both levels were signed off with ``--record``. The cluster gives SIGNOFF PASS. The top gives SIGNOFF OPEN on the two ``shift`` constraint rows of r21 alone: sign-off's check ``electrical`` passes without the slew rows, and the worst driver is ``u_station_west/_560_/Y`` at 297.1 ps against 320. The check ``exceptions`` was run again with this sign-off version (1.6d) and still finds no path under the two false paths of ``constraints/pea_top_shift.sdc``, so its tool row stays.

The grt stage's report lists 209 drivers over the 208 ps target after the second repair, the worst at 242.8 ps estimated (291.6 ps in r21).

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r22
   * - Cluster cells, synthesized and placed
     - 64,675 and 66,311
     - 63,096 and 65,179
   * - Cluster outline and utilization
     - 161.298 x 137.700 um, 54.42%
     - 160.542 x 137.700 um, 54.36%
   * - Cluster setup at SS and hold at FF
     - +13.6, +12.2 ps
     - +7.0, +11.8 ps
   * - Top cells, synthesized and routed
     - 18,517 and 29,547
     - 19,166 and 30,564
   * - Top setup at SS and hold at FF
     - +36.7, +10.9 ps
     - +26.4, +7.1 ps
   * - Top worst slew at SS
     - 321.7 ps (limit 320)
     - 297.1 ps
   * - Top port skew, SS and FF
     - 18.2, 33.8 ps
     - 16.5, 35.0 ps
   * - Top static drop, VDD and VSS
     - 1.57%, 1.08%
     - 1.75%, 1.10% (west station)
   * - Top power at TT
     - 212.9 mW
     - 213.6 mW
   * - Flat setup and hold, ``func``
     - +19.5, +12.2 ps
     - +26.4, +10.8 ps
   * - Flat setup and hold, ``shift``
     - +652.7, +12.2 ps
     - +688.7, +7.1 ps
   * - Station outputs, outside at hold (65 ps share)
     - 69.5 ps (-4.5)
     - 62.1 ps (+2.9)
   * - Top coverage, lines and branches
     - 99.0%, 98.1%
     - 99.0%, 98.1%
   * - Top mutants, all and control
     - 100%, 100%
     - 100%, 100%

Flat timing (record "Flat timing of run r22") finds four budget sides over their share while every path keeps its slack: ``scan_out`` outside at setup by 1.2 ps, the station inputs inside at hold by 0.3 ps in both modes, and ``scan_en`` inside at hold by 16.1 ps in ``shift``. All but the last were over in r20 as well. The top's ``scan_en`` tree takes 922 ps from the pin to the farthest cluster pin at SS. The specification's budget and bus plan tables were not redrawn from this run. The cluster's mutant draw leaves the same three survivors as in r21 with no new test.

Stage times
-----------

Wall clock on 15 cores, with bench runs of 4 threads beside the cluster's. The cluster was built by ``make top-views`` from synthesis, and the top by ``make top-gds``.

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Time
   * - cluster
     - synthesis to placed (global placement 10 min)
     - 21 min
   * - cluster
     - clock tree and global routing, with the flow's own repairs
     - 8 min
   * - cluster
     - detailed routing (12 threads), finishing and views
     - 52 min
   * - cluster
     - ``signoff`` whole run, ``-j 5``
     - 22 min
   * - top
     - synthesis to placed
     - 4 min
   * - top
     - clock tree and global routing, with the second electrical round
     - 14 min
   * - top
     - detailed routing (12 threads), finishing and GDS
     - 42 min
   * - top
     - ``signoff`` whole run, ``-j 10``
     - about 55 min, beside the own scripts

Verdicts
--------

::

   SIGNOFF PASS pea_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pea_top (not signed off): 27 passed; open: constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

   LATENCY_COUNT PASS 55 paths over 8 clusters match the fixed latencies
   SLVT_SHARE PASS pea_cluster 0.00% pea_top 0.00%
   UTIL_CHANNELS PASS pea_cluster utilization 54.36%, 0 channels, widest 0.000 um; pea_top 10 channels, widest 11.976 um;
   SCAN_SHIFT PASS cluster: icarus, chains (length/parity) 0:1253/1 1:1254/0 2:1253/1 3:1254/0, 1510 edges, 118 s
   SCAN_SHIFT PASS top: icarus with cluster models, chains (length/parity) 0:10024/0 1:10032/0 2:10024/0 3:10032/0 4:3739/1 5:87/1, 10288 edges, 319 s
   RESET_SIM PASS: 95 signals, clk cycles 33 to 300, 0 unknown samples, 104 s
   FLAT_TIMING PASS func_setup=26.4ps func_hold=10.8ps shift_setup=688.7ps shift_hold=7.1ps
   EXCEPTION_USE PASS 2 exceptions, endpoints at line 16: 87, line 18: 3747

``make handoff`` on these databases rebuilt every hand-off view and ran both levels' sign-off again without ``--record`` (SIGNOFF PASS for the cluster, the same two open items for the top). Its manifest names commit f2825e2 with the r22 records and pictures not yet committed, and its own check read back 30 manifest rows and timed both levels from the views within 0.00 ps of sign-off's 16 setup and hold slacks. CI (``.ci/run``) passed from a clean clone at commit 1731825 in 16 min 1 s.
