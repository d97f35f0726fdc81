START group record and shift timing of scan_en
==============================================

Run r21 lays the top out again from changed sources and signs off both levels. ``build/`` pointed at an empty folder on a newly set-up machine. The cluster was built from unchanged sources, and the top from commit e3d00ee's RTL and constraints.

Group record of START
---------------------

A cluster ignores ``CTRL.START`` while it runs. The top's register block recorded a ``START``'s named set as the group of every named cluster at the write, and a window ``CTRL.START`` a group of one, whether or not the cluster took it. Two legal sequences hung a kernel:

- ``START`` = 0xC0 while cluster 6 ran alone: cluster 6 got the group {6, 7} and stopped at its next ``WAIT`` until a tile reached cluster 7 (``STATUS`` 0x00BF40).
- A window ``CTRL.START`` to cluster 1 while the group {1, 2} ran: cluster 1 got a group of one and swapped alone, so the neighbour reads across the link went out of step and cluster 2 stopped at its fifth ``WAIT`` (``STATUS`` 0x00FB04).

Masking the record with the halted status that the top sees is not enough, because a cluster also takes a ``START`` that arrives while it drains after a halt, and ``START`` with ``HALT`` halts a running cluster and starts it again. The record now follows the cluster's own decision. Each ``START`` runs down a five-stage pipe in ``pea_group_sync``, and in its fifth cycle each named cluster's ``sts_busy`` from the cycle the ``START`` arrived is back in the west column. A cluster that was not running then, or that got ``HALT`` in the same write, took the ``START``, and the clusters that took it become its group. Until then the named clusters and the members of their groups are held with ``sync_hold`` high and ``sync_go`` low, for five cycles at the clusters, so each group still stalls as one.

Checks:

- An echo check in a scratch copy of the top compared the pipe's decision with each cluster's own ``START`` decision in every cycle of all twelve bench runs, the new cases included: no difference (late_start: 8 taken, 2 ignored).
- The bench's ``late_start`` run gained three cases, written from the interface note: a ``START`` naming a running cluster with an idle one (A), a window ``START`` to a running group member with link reads (B), and a window ``START`` that reaches a cluster draining after ``CTRL.HALT`` under a group stall (C). On the old RTL, A fails (``clusters 0x40 not halted after 120 cycles, STATUS 0x0000bf40``) and B fails (cluster 1's eleventh word wrong). C passes on the old RTL, and fails on a scratch copy that masks the record with the halted status (cluster 3 stuck at its ``WAIT``, ``STATUS`` 0x0000f708), while A and B pass there.

Weaknesses of these checks, found while writing them:

- The reference model's ``start()`` records the named set for clusters that are already running. The bench passes the model only the clusters that take a ``START``, and the model was not changed.
- Case A relies on the APB access time: the ``START`` reached cluster 6 at bundle 20 of its 40 ``NOP``s. Much slower ``pclk`` would land it after the halt, and the case would then fail rather than pass silently.
- Case C covers a window ``START`` during a drain after ``CTRL.HALT`` only. A ``START`` register naming a draining cluster with others, and a drain after a ``HALT`` bundle, are not run. Its burst of 17 words is tuned to the present FIFO and stall latency (14 to 21 work).
- The five-cycle hold after a ``START`` is not checked directly by the bench.

scan_en in shift
----------------

The top held ``scan_en`` at 1 in ``shift`` and at 0 in ``func``, so its tree to the clusters and the top's scan flops was timed in no mode. ``constraints/pea_top.sdc`` now leaves it free in ``shift``. The first sign-off of the routed top then failed shift setup by 3.82 ns at 87 endpoints: the enable's delay counted from ``clk`` reached the ``pclk`` chain's scan flops, where the 1.25 ns crossing bound applies. ``constraints/pea_top_shift.sdc``, read after the main file in ``shift`` only, gives ``scan_en`` a second delay from ``pclk`` and cuts each clock's delay at the other clock's registers. The layout flow times ``func`` and never reads that file, so the layout did not change.

Sign-off then times the enable to every scan flop, clock gate and cluster pin in ``shift``, and its check ``slack`` passes. Two checks fail, and both stand in ``signoff/pending``:

- ``constrained`` counts the 87 cut ``clk`` to ``pclk`` paths and 3,723 cut ``pclk`` to ``clk`` paths as crossings without a bound. A bound of at most 1.25 ns cannot hold the test ports' 4 ns input delay, and with ``clk`` and ``pclk`` asynchronous in ``shift`` the enable cannot be synchronous to both. This is a miss of the present clock model in ``shift``.
- ``exceptions`` reports that the two false paths match no path, written through the port or through the loads of its net. OpenSTA applies them: without them the 87 endpoints miss by 3.82 ns, and with them they keep +5.70 ns. The row is a tool row. The own check ``exception-use`` stands in and finds 87 and 3,723 timed endpoints under the two false paths before they are applied and none after.

The top's enable tree takes 945 ps from the pin to the farthest cluster pin at SS in flat timing, against the 250 ps that the cluster's 750 ps functional budget allows for it, so the enable cannot switch within a functional cycle. In ``shift`` its worst path keeps +4,538 ps at SS.

Slew at one pin
---------------

The routed top has one pin over its slew limit at SS in both modes: ``u_station_west/_546_/Y``, an INVx3_ASAP7_75t_L that drives ``cfg_wdata[24]`` over 73 fF of wire to clusters 0, 1, 6 and 7, at 321.7 ps against 320. A scripted stage resized it to INVx5 on the routed database (legalization moved no cell), destroyed the wires of its two nets and ran incremental global routing and detailed routing. The detailed router read guides for every net and rerouted the whole top, reported broken connectivity on many nets and then crashed after 30 minutes. The stage was left out of the flow, and the pin stands in ``signoff/pending``.

Verdicts
--------

::

   SIGNOFF PASS pea_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pea_top (not signed off): 26 passed; open: electrical, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

   LATENCY_COUNT PASS 55 paths over 8 clusters match the fixed latencies
   SLVT_SHARE PASS pea_cluster 0.00% pea_top 0.00%
   UTIL_CHANNELS PASS pea_cluster utilization 54.42%, 0 channels, widest 0.000 um; pea_top 10 channels, widest 11.982 um;
   SCAN_SHIFT PASS cluster: icarus, chains (length/parity) 0:1253/1 1:1254/0 2:1253/1 3:1254/0, 1510 edges, 143 s
   SCAN_SHIFT PASS top: icarus with cluster models, chains (length/parity) 0:10024/0 1:10032/0 2:10024/0 3:10032/0 4:3715/1 5:87/1, 10288 edges, 410 s
   RESET_SIM PASS: 95 signals, clk cycles 33 to 300, 0 unknown samples, 113 s
   FLAT_TIMING PASS func_setup=19.5ps func_hold=12.2ps shift_setup=652.7ps shift_hold=12.2ps
   EXCEPTION_USE PASS 2 exceptions, endpoints at line 16: 87, line 18: 3723

Both levels were signed off with ``--record``, which wrote ``runs/signoff.csv``. The cluster came out as in r20, since its sources did not change (the same cells, slacks and drop; power 24.19 mW, as the bench's ``workload`` run moved slightly). Its coverage and mutant scores moved with the bench: 98.7% of lines and 97.1% of branches, and 27 of 30 mutants caught over all modules (90%, one fewer than in r20) and 17 of 20 in control logic. The three survivors of the first draw (an inverted operand bit of the ALU's XOR, a register file write select bit stuck at 0, an inverted bit of a MAC sum register) have no new test.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - Top cells, synthesized and routed
     - 18,348 and 29,233
     - 18,517 and 29,547
   * - Top setup at SS
     - +31.1 ps
     - +36.7 ps (``tile_tvalid``)
   * - Top hold at FF
     - +5.4 ps
     - +10.9 ps (``res_tready``)
   * - Top port skew, SS and FF
     - 20.4, 34.5 ps
     - 18.2, 33.8 ps
   * - Top static drop, VDD and VSS
     - 1.67%, 1.14%
     - 1.57%, 1.08% (east station)
   * - Top power at TT
     - 212.8 mW
     - 212.9 mW
   * - Flat setup and hold, ``func``
     - +9.8, +12.2 ps
     - +19.5, +12.2 ps
   * - Top chain 4 (own ``clk`` registers)
     - 3,646 flops, true
     - 3,715 flops, inverted
   * - Top coverage, lines and branches
     - 98.8%, 98.1%
     - 99.0%, 98.1%
   * - Top mutants, all and control
     - 100%, 100%
     - 100%, 100%

Flat timing (record "Flat timing of run r21") finds six budget sides over their share while every path keeps its slack: ``scan_out`` outside at setup by 15.1 ps, the station inputs inside at hold by 1.0 ps and the station outputs outside at hold by 4.5 ps in both modes, and ``scan_en`` inside at hold by 14.6 ps in ``shift``. The specification's budget and bus plan tables were not redrawn from this run.

Stage times
-----------

Wall clock, on 15 cores, from an empty build folder. The cluster was built by ``make top-views``, and the top by ``make -j 3 signoff RECORD=--record``.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Ended at (UTC)
   * - cluster
     - synthesis to placement and scan
     - 02:31
   * - cluster
     - clock tree, global routing
     - 02:40
   * - cluster
     - detailed routing
     - 03:21
   * - cluster
     - views and GDS
     - 03:30
   * - cluster
     - ``signoff --record``
     - 04:18
   * - top
     - synthesis to placement and scan
     - 03:35
   * - top
     - clock tree and global routing
     - 03:48
   * - top
     - detailed routing (12 threads)
     - 04:48
   * - top
     - fill, extraction, netlist, GDS
     - 04:51
   * - top
     - ``signoff --record`` with the final shift constraints
     - 06:43

Hand-off
--------

``make -j 4 handoff`` on the same databases wrote every view, with ``manifest.csv`` naming commit 34c6e5f, and its own check read them back::

   pea_top     func  SS setup handoff     36.74 ps  signoff     36.74 ps  PASS (0.00 ps apart, 2 allowed)
   pea_top     func  FF hold  handoff     10.90 ps  signoff     10.90 ps  PASS (0.00 ps apart, 2 allowed)
   pea_top     shift SS setup handoff    652.71 ps  signoff    652.70 ps  PASS (0.00 ps apart, 2 allowed)
   pea_top     shift FF hold  handoff     10.90 ps  signoff     10.90 ps  PASS (0.00 ps apart, 2 allowed)
   HANDOFF_CHECK PASS 30 manifest rows read back, 16 slacks within 2 ps of sign-off (206 s)

The top's ``shift`` SDC of each corner now carries the second ``scan_en`` delay and the two false paths, each with its reason from ``constraints/pea_top_shift.sdc``.

No ECO script or metal change of an earlier layout exists in the tree, so none was carried over.
