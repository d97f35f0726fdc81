Hold budgets of the station ports, and a slew ECO of the top
=============================================================

Run r24 builds both levels from an empty ``build/`` with the RTL of r23 and signs them off. It changes only the flow: the hold repair of both levels now holds each level's side of a station port to its budget, and the top's ECO stage also mends pins over their slew limit.

Station outputs over their hold budget
--------------------------------------

In the flat timing of r23 the station outputs exceeded their hold share on both sides while every path kept its slack (+13.0 ps): the top's capture side needed 73.8 ps against 65, and the cluster's launch side gave 62.2 ps against 65. Hold repair meets a path's slack, so a side that gives more than its share lets the other need more than its own. The top had repaired its station capture registers with 10 ps more hold uncertainty than the SDC's and its 20 ps margin, so its repair stopped once the capture side needed 30 ps less than the cluster's side gave. Where that side gave more than 95 ps, the capture side could stay over its 65 ps. The cluster's own sign-off met its output checks while flat timing found its side short; the cause of that difference was not analysed.

The flow now works on each side (``flow/backend/common.tcl``):

- The cluster repairs its station outputs and ``scan_out`` against a minimum output delay 15 ps below the SDC's (``HOLD_BUDGET_PORTS``). The SDC's values are written out before the repair and set again after it. A first trial with the station inputs as well (233 ports) inserted 4,144 hold cells at the clock tree stage against 3,949 with the 47 outputs alone. With the utilization at 54.42% and its limit at 54.5%, the inputs were left out.
- The top repairs each station capture register with the 20 ps hold uncertainty it had, plus what the cluster's side of its worst path gives beyond 65 ps (``HOLD_BUDGET_LAUNCH``). That side is the arrival at the cluster's output pin less the arrival at its clock pin and the cluster's mean register arrival from its FF view, taken early (0.95). All 344 capture pins got more, by up to 41.7 ps at the clock tree stage and 45.0 ps at global routing.
- The setup ECO's check for hold keeps the same uncertainties.

The procedures were first run on a two-flop test netlist in OpenSTA, where the raised requirement and the restored one were read back from the reports, and an unknown port stopped the run with its message.

Slew ECO
--------

The first sign-off of the top failed ``electrical`` at one pin: ``u_station_west/_465_/A`` at 348.5 ps against 320 at SS, in both modes. It is an inverter 28 um from the west station's ``rs_data[57]`` register, an ``SDFHx1`` that drives it and the next register's scan input. Global routing's slew report lists drivers only, and this register was not among those over the margin. A trial in OpenROAD on the routed top with its extraction gave 348.52 ps, as sign-off did, and 308.57 ps with the register's SLVT twin.

The ECO stage now swaps the driver of each pin over its slew limit to its SLVT twin after the setup swaps and their hold check, and writes the pins it leaves over the limit as a warning. Writing it showed that the stage had looked instances up by their plain names, which missed every instance whose name holds brackets, so the setup swaps of r23 had passed over the registers and bus cells on their paths. It now maps the timing objects to the database, and round 0 swapped 337 cells where the same paths had given 279.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - Cluster cells, synthesized and routed
     - 63,413 and 65,514
     - 63,413 and 65,518
   * - Cluster utilization
     - 54.42%
     - 54.42%
   * - Cluster setup at SS and hold at FF (sign-off)
     - +13.2, +10.4 ps
     - +9.2, +6.5 ps
   * - Top cells, synthesized and routed
     - 19,443 and 31,156
     - 19,443 and 32,245
   * - Top setup, routed before the ECO (flow's extraction)
     - -28.4 ps
     - -22.0 ps
   * - Top setup at SS and hold at FF (sign-off)
     - +11.7, +10.1 ps
     - +12.5, +14.8 ps
   * - Top SLVT share
     - 0.86% (268 cells)
     - 1.05% (337 setup swaps and 1 slew swap)
   * - Top worst slew at SS
     - 298.6 ps
     - 308.6 ps (limit 320)
   * - Top port skew, SS and FF
     - 16.1, 25.1 ps
     - 16.4, 29.6 ps
   * - Top static drop, VDD and VSS (estimates)
     - 1.69%, 1.19%
     - 1.56%, 1.17%
   * - Top power at TT (estimate)
     - 213.6 mW
     - 213.7 mW
   * - Flat setup and hold, ``func``
     - +11.7, +10.1 ps
     - +12.5, +7.5 ps
   * - Flat setup and hold, ``shift``
     - +785.9, +10.1 ps
     - +703.8, +7.5 ps

The cluster's worst hold paths at sign-off are inside its PEs (``u_mac/acc`` to the next register's scan input), not at its ports. Flat timing's worst hold, +7.5 ps, is the same path in cluster 0.

Port budgets (record "Flat timing of run r24"). Every path keeps its slack, and these sides exceed their share:

.. list-table::
   :header-rows: 1

   * - Side
     - r22
     - r23
     - r24
   * - ``scan_out`` outside, setup, ``func``
     - -1.2 ps
     - -17.1 ps
     - -24.4 ps
   * - ``scan_en`` inside, hold, ``shift``
     - -16.1 ps
     - -7.6 ps
     - -12.5 ps
   * - Station inputs inside, hold
     - -0.3 ps
     - +2.6 ps (within)
     - +4.3 ps (within)
   * - Station outputs outside, hold (the top's capture)
     - +2.9 ps
     - -8.8 ps
     - +23.9 ps (within)
   * - Station outputs inside, hold (the cluster's launch)
     - +3.4 ps
     - -2.8 ps
     - +10.5 ps (within)

No side is over its share that was within it in r22. In shift the station sides read the same as in ``func``.

::

   SIGNOFF PASS pea_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pea_top (not signed off): 27 passed; open: constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

   LATENCY_COUNT PASS 55 paths over 8 clusters match the fixed latencies
   SLVT_SHARE PASS pea_cluster 0.00% pea_top 1.05%
   UTIL_CHANNELS PASS pea_cluster utilization 54.42%, 0 channels, widest 0.000 um; pea_top 10 channels, widest 11.982 um;
   SCAN_SHIFT PASS cluster: icarus, chains (length/parity) 0:1253/1 1:1254/0 2:1253/1 3:1254/0, 1510 edges, 137 s
   SCAN_SHIFT PASS top: icarus with cluster models, chains (length/parity) 0:10024/0 1:10032/0 2:10024/0 3:10032/0 4:3779/1 5:87/1, 10288 edges, 472 s
   RESET_SIM PASS: 95 signals, clk cycles 33 to 300, 0 unknown samples, 101 s
   FLAT_TIMING PASS func_setup=12.5ps func_hold=7.5ps shift_setup=703.8ps shift_hold=7.5ps
   EXCEPTION_USE PASS 2 exceptions, endpoints at line 16: 87, line 18: 3787

The first sign-off of the top, on the layout before the slew step, failed only ``electrical`` (the slew pin above) besides the two open rows, and was stopped before its ``drc`` check. The recorded sign-off ran on the final layout. The ``exceptions`` tool row was tried again with ``signoff`` 1.6d and still finds no path under the two shift false paths. The top's recorded sign-off took 47 minutes, most of it ``drc``. CI (``.ci/run``) passed from a clean clone at 3f3360b in 28 min 5 s, at low priority beside the cluster's layout.

Weaknesses and what was not done:

- The top's excess is computed from the cluster's FF view and the flow's estimated or extracted wires, not from flat timing, and the early factor 0.95 is the SDC's derate written into the top's settings. The flat figures above are the check.
- The station inputs keep no margin in the cluster's repair.
- The bus plan counts the top's hold buffers that the flow placed inside a station's hierarchy as cells that synthesis left inside a unit: the results bus lists 0 hold buffers and 3,167 from synthesis, against 2,110 in r23.
- ``scan_out`` outside at setup grew again, and ``scan_en`` inside at hold in ``shift`` stays over; neither was worked on.
- ``make handoff`` was not run on r24.
