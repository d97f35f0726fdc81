HALT of a waiting START, and a setup ECO of the top
===================================================

Run r23 builds both levels again from changed sources and signs them off. The cluster's sequencer and the top's group logic changed, so the cluster was built from synthesis in the r22 folder and the top was laid out again on its new views. The top's detailed routing left setup short, and a new ECO stage on the routed database mended it.

HALT of a waiting START
-----------------------

Since r22 every cluster that takes a ``START`` waits, halted, for its group's release. A ``HALT`` that reached a waiting cluster did nothing to that wait. The sequencer kept ``start_pending``, since ``halt_now`` needs ``running``, and ``pea_group_sync`` kept its own record of the ``START`` and raised the release later. With clusters 2 and 3 waiting for cluster 2's held drain, ``HALT`` = 0x0C left both to run the whole kernel from address 0 once the drain ended (``ISSUE`` 182 and 111, where 71 and 0 were due). At a cluster's own ports, ``CTRL.HALT`` one to five cycles after ``CTRL.START`` let 42 bundles issue.

The mend has three parts:

- ``pea_sequencer`` clears ``start_pending`` on a ``HALT`` without ``START``, and a ``HALT`` in the cycle of the release blocks the start.
- ``pea_group_sync`` runs each such ``HALT`` down a pipe beside the ``START``'s and reads it at the same fifth stage, so the records see ``START`` and ``HALT`` in the order the clusters do. It cancels the waiting record of every named cluster, and holds a group's release while a ``HALT`` that names a member is on its way. ``sync_go`` reaches a cluster in as many cycles as ``CTRL`` does, so a ``HALT`` sent in the cycle of a release would meet it there.
- ``pea_distributor`` drops its own view of the ``START`` on the ``HALT``, so program words reach the cancelled cluster again.

A first version took a cancelled cluster out of its group at once. With cluster 2 halted through its window and cluster 3 one register write later, cluster 3 was released alone while cluster 2 still drained, and it issued 20 bundles before its own ``HALT`` arrived. The interface note says that a ``START`` takes effect once every cluster of its group is halted. A cancelled cluster therefore now stays in the group, which waits until it is halted, and leaves in the cycle in which the other members are released.

Checks of the mend
------------------

Each new case fails on the RTL before the mend:

- Case F of the bench's ``late_start`` run: the group of clusters 2 and 3 waits for cluster 2's held drain, and is halted by the ``HALT`` register, then in a second round through both windows. A new program is then sent to both and run as a group. Before the mend: ``case F, HALT register meeting a START that waits for a held drain: cluster 2 ISSUE reads 182 after its drain, 71 once its HALT was in, so the cancelled START ran``. On the first version of the mend the window round failed with ``cluster 3 ISSUE reads 20 after cluster 2's drain, 0 before the START``.
- Case G of ``late_start``: only cluster 2 is halted while cluster 3 waits with it. Cluster 3 must not start while cluster 2 drains, then runs alone, and cluster 2 then runs a new program alone. On the first version of the mend: ``case G ... cluster 3 ISSUE reads 60 with cluster 2 still draining, 0 before the START``.
- The cluster's smoke testbench became ``tb/pea_cluster_tb.sv``, an extra bench of the cluster's sign-off, with a ``halt_start`` run. ``CTRL.HALT`` comes one to five cycles after ``CTRL.START`` and in the cycle of the release, with a positive control in which ``sync_go`` comes first, and a ``START`` and ``HALT`` in one write. Before the mend all six cancelled sub-cases failed, for example ``HALT 1 cycle after START: 42 bundles issued from cycle 124 ... at most 1 expected``.

All twelve bench runs and both runs of the cluster bench pass on the mend. Weaknesses of these checks:

- The cancelled sub-cases and cases F and G allow one bundle after a ``HALT``, as the rule does, not none.
- Case G shows only that cluster 3 has not started in 400 cycles while the drain is held. A start a few cycles before cluster 2 reads halted would go unseen, and cluster 3's kernel reads no link, so its words do not show when it started.
- The sub-cases of ``halt_start`` share one cluster without a reset between them, and ``sync_go`` is driven by the bench with no model of the top's release.
- In case F the model is told of cluster 2's halted run only afterwards, from its ``ISSUE`` count, as in case E. Several checks (``CTRL`` reads, the new program's ``ERROR`` check, the search for stray words) were not seen to fail on a bad design, because an earlier check of the same case fails first.
- The extra bench adds no coverage point and catches no further mutant of the cluster's draw. It counts for coverage and mutants, but not at a release.

Setup ECO of the top
--------------------

Global routing of the top met the flow's margin (+12 ps at SS), and detailed routing came out 28.4 ps short at 49 endpoints, 647 ps in all. The worst paths run from ``sts_busy`` of the east station, over about 450 ps of wire and repeaters to the west column, through the group record and the release into ``sync_hold`` and ``sync_go``. The release now sits on that path, since a cancelled member leaves its group when the others start. The other misses, up to 22.6 ps, are the collector's ``head`` and ``pick_lane`` registers behind ``collect_set``, which met with 26.4 ps to spare in r22 and which no change of r23 touched.

::

   u_station_east/sts_busy[1]$_DFF_P_/QN to u_group_sync/sync_hold[0]$_DFF_P_/D   -28.358   (VIOLATED)
   u_collector/head[137]$_DFFE_PP_/D                                               -22.55    (VIOLATED)
   setup/func/SS: -0.028358 ns (at least 0) ... 49 of 9561 endpoints miss, by 0.6475 ns in all

A new stage, ``flow/backend/eco.tcl``, runs on the routed database before filling. The routed wires are extracted in a session of their own (``extract.tcl``), since ``extract_parasitics`` drops the router's patches from the database. A first version extracted in the ECO session itself and wrote its database afterwards, and sign-off's router check then found 4,900 spacing markers and one wire missing from the GDS. The stage swaps every cell of each path under 5 ps to its SLVT twin, which has the same footprint and pins, so no cell moves and no wire changes. A swap on any hold path under 5 ps at SS or FF would be undone, and none was. The top's fillers include the SLVT implant's, and its GDS merges the kit's SLVT layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - Setup at SS (flow's extraction)
     - -28.4 ps, 49 endpoints
     - +11.7 ps
   * - Hold, worst of SS and FF
     - +10.1 ps
     - +10.1 ps
   * - SLVT cells
     - 0
     - 268 (131 in ``u_group_sync``, 112 in ``u_collector``), 0.86% of the top's cells

The own scripts, flat timing and the hand-off views now read the SLVT Liberty and cell models too. The earlier stages of the flow keep their LVT and RVT libraries, so none of them reruns.

No earlier ECO script or metal patch was in the tree, so none had to be kept.

Results
-------

Both levels were signed off with ``--record``: the cluster at f7c430b and the top at ac18e31. The cluster gives SIGNOFF PASS. The top gives SIGNOFF OPEN on the same two ``shift`` constraint rows as r22. Its check ``exceptions`` was run again with sign-off 1.6d and still finds no path under the two false paths of ``constraints/pea_top_shift.sdc``, so its tool row stays. The worst driver is ``u_station_west/_727_/Y`` at 298.6 ps against the 320 ps slew limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - Cluster cells, synthesized and placed
     - 63,096 and 65,179
     - 63,413 and 65,514
   * - Cluster outline and utilization
     - 160.542 x 137.700 um, 54.36%
     - 160.434 x 137.700 um, 54.42%
   * - Cluster setup at SS and hold at FF
     - +7.0, +11.8 ps
     - +13.2, +10.4 ps
   * - Cluster coverage and mutants
     - 98.7%, 97.1%; 90%, 85%
     - 98.7%, 97.1%; 90%, 85% (the same three survivors)
   * - Top cells, synthesized and routed
     - 19,166 and 30,564
     - 19,443 and 31,156 (268 SLVT)
   * - Top outline
     - 713.178 x 289.400 um
     - 712.746 x 289.400 um
   * - Top setup at SS and hold at FF
     - +26.4, +7.1 ps
     - +11.7, +10.1 ps
   * - Top worst slew at SS
     - 297.1 ps
     - 298.6 ps (limit 320)
   * - Top port skew, SS and FF
     - 16.5, 35.0 ps
     - 16.1, 25.1 ps
   * - Top static drop, VDD and VSS
     - 1.75%, 1.10%
     - 1.69%, 1.19% (west station)
   * - Top power at TT
     - 213.6 mW
     - 213.6 mW
   * - Top coverage and mutants
     - 99.0%, 98.1%; 100%, 100%
     - 99.0%, 98.1%; 100%, 100%
   * - Flat setup and hold, ``func``
     - +26.4, +10.8 ps
     - +11.7, +10.1 ps
   * - Flat setup and hold, ``shift``
     - +688.7, +7.1 ps
     - +785.9, +10.1 ps

Port budgets (record "Flat timing of run r23"). Every path keeps its slack, and these sides exceed their share:

.. list-table::
   :header-rows: 1

   * - Side
     - r22
     - r23
   * - ``scan_out`` outside, setup, ``func``
     - -1.2 ps
     - -17.1 ps
   * - Station inputs inside, hold
     - -0.3 ps
     - +2.6 ps (within)
   * - ``scan_en`` inside, hold, ``shift``
     - -16.1 ps
     - -7.6 ps
   * - Station outputs outside, hold (the top's capture)
     - +2.9 ps
     - -8.8 ps (new)
   * - Station outputs inside, hold (the cluster's launch)
     - within
     - -2.8 ps (new)

The two station output sides are new overruns of this layout, and ``scan_out`` grew. The cause was not analysed, and no repair was tried: the top's hold repair at the station capture registers works on estimated wires at global routing, and no stage repairs hold after routing.

::

   SIGNOFF PASS pea_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pea_top (not signed off): 27 passed; open: constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

   LATENCY_COUNT PASS 55 paths over 8 clusters match the fixed latencies
   SLVT_SHARE PASS pea_cluster 0.00% pea_top 0.86%
   UTIL_CHANNELS PASS pea_cluster utilization 54.42%, 0 channels, widest 0.000 um; pea_top 10 channels, widest 11.982 um;
   SCAN_SHIFT PASS cluster: icarus, chains (length/parity) 0:1253/1 1:1254/0 2:1253/1 3:1254/0, 1510 edges, 146 s
   SCAN_SHIFT PASS top: icarus with cluster models, chains (length/parity) 0:10024/0 1:10032/0 2:10024/0 3:10032/0 4:3779/1 5:87/1, 10288 edges, 444 s
   RESET_SIM PASS: 95 signals, clk cycles 33 to 300, 0 unknown samples, 118 s
   FLAT_TIMING PASS func_setup=11.7ps func_hold=10.1ps shift_setup=785.9ps shift_hold=10.1ps
   EXCEPTION_USE PASS 2 exceptions, endpoints at line 16: 87, line 18: 3787

Not run on r23: ``make handoff`` (its views and their own check are those of r22). The cluster was built with ``make top-views`` and the top with ``make top-gds``. The cluster's stages to its views took about 65 minutes and the top's to GDS 84 minutes, 55 of them detailed routing beside the cluster's sign-off and bench runs. The ECO stage with its extraction took 3 minutes. CI (``.ci/run``) passed from a clean clone at ac18e31 in 38 min 32 s, at low priority beside the top's sign-off.
