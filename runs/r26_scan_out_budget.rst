The top's share of ``scan_out``, and the top's slew and hold after its ECO stage
================================================================================

Run r26 finishes the top that run r25 started from an empty ``build/``, with an ECO stage that holds the top's side of ``scan_out`` to its share, signs the top off, and runs flat timing with a new judgement of the port budget shares. The RTL, the cluster and the top's stages up to global routing are unchanged.

What was built
--------------

- ``build/`` was emptied at the start of run r25 (sources of 5ed9aee for every stage that this run did not redo). The cluster's stages, its views and the top's stages up to global routing have the same inputs at every later commit, so make did not redo them. Run r25 left the cluster signed off (SIGNOFF PASS, +9.2 ps setup, +6.5 ps hold, r24's figures) and the top's global routing with 32,245 cells.
- ``make top-route``: the top's detailed routing from that global routing, 12 threads, 1 h 55 min, 0 violations after its fifth pass. About 50 minutes of it ran beside a CI run at low priority.
- ``make top-gds top-routed-picture``: extraction, the ECO stage, fill, final extraction, netlist and GDS, twice: first with the ECO of 4f9a11d, then with that of 0a1c3a9 (about 15 minutes each). Only the second is signed off.
- ``signoff run signoff/pea_top.toml -j 9 --record`` at 1bb5062, ``make flat-timing FLAT_RUN=r26`` and the own scripts on the databases of the second ECO.

The top's share of ``scan_out``
-------------------------------

Cluster 7's ``scan_out`` pins feed the top's ``scan_out[3:0]`` with no register of the top between. The cluster's output budget gives the outside of that path 650 ps, of which the pins' output delay takes 500. The top timed the path only against the whole cycle, where it keeps over 300 ps, so nothing held the top's route to the 150 ps left, and flat timing of r24 put the outside at 674.4 ps.

On the global-routed top of r25, the worst path to ``scan_out[1]`` leaves the cluster pin at 1,052.7 ps and reaches the port at 1,243.0 ps through two ``BUFx6f`` wire buffers and a ``BUFx2`` port buffer, all RVT (flow estimate with placement parasitics). With their SLVT twins in place the same route takes 69.8 ps instead of 190.3 ps.

The ECO stage (``flow/backend/eco.tcl``, ``ECO_SETUP_BUDGET*`` in ``flow/Makefile.top``) now measures the top's side of each listed port as flat timing does: the cluster's side counts from its mean register arrival (the clock pin's late arrival plus the comment of the cluster's SS view) to its pin, and the top's side is the rest of the cycle after the 35 ps uncertainty and the slack. For the setup swaps it raises each port's maximum output delay by what the cluster's side leaves of its 565 ps, so that the path's slack is what the top's side leaves of its share, and it sets the SDC's delays again after them.

The first ECO kept the full 650 ps. Its figures for the routed top before the swaps:

.. code-block:: text

   scan_out[0]  outside 641.6 of 650 ps, margin  +8.4; inside 199.3; slack 374.1
   scan_out[1]  outside 650.8 of 650 ps, margin  -0.8; inside 233.5; slack 330.7
   scan_out[2]  outside 596.8 of 650 ps, margin +53.2; inside 264.3; slack 353.8
   scan_out[3]  outside 596.8 of 650 ps, margin +53.2; inside 285.6; slack 332.5

It swapped the three cells of ``scan_out[1]`` only. Flat timing of that layout (``func`` at SS only, on copies of its netlist and parasitics) put the outside of ``scan_out`` at 665.2 ps, on ``scan_out[0]``, 23.6 ps above the stage's 641.6. The same 23.6 ps separate the stage's 650.8 ps for ``scan_out[1]`` from r24's flat 674.4 ps, and the stage's setup figures before its swaps (-22.0 ps) are r24's. The view ends the cluster's side at its pin and flat timing at the cluster's last cell, so the cluster's own wire to the pin counts outside only in flat timing.

The second ECO keeps 30 ps below the share (``ECO_SETUP_BUDGET_MARGIN``). After it:

.. code-block:: text

   scan_out[0]  outside 579.8 of 650 ps, margin +70.2; inside 199.6; slack 435.6
   scan_out[1]  outside 587.3 of 650 ps, margin +62.7; inside 233.7; slack 394.0
   scan_out[2]  outside 596.8 of 650 ps, margin +53.2; inside 264.3; slack 353.8
   scan_out[3]  outside 596.8 of 650 ps, margin +53.2; inside 285.6; slack 332.5

ECO summary:

.. code-block:: text

   setup_wns_ps_before -22.0
   setup_wns_ps_after 12.5
   hold_wns_ps_before 16.4
   hold_wns_ps_after 15.1
   cells_swapped 344
   slew_pins_before 1
   slew_pins_after 0
   routed_repair_cells 0
   routed_repair_nets 0
   setup_budget_margin_ps_before -0.8
   setup_budget_margin_ps_after 53.2

No hold swap was undone on the ``scan_out`` paths, and the routed repair did not start, since no pin stayed over its slew limit and hold stayed above 5 ps.

Flat timing judges the shares
-----------------------------

``scripts/flat_timing/run`` judged only slacks, so a side past its share passed while its path kept slack. Each side past its share now fails the run unless ``scripts/flat_timing/pending`` names it (mode, check, level, group and side) with the figure that the run measures, to 0.1 ps. A listed side within its share, a row that names no measured side, an unparsed row and a missing list fail too. ``--judge`` judges the shares of an earlier run's ``port_budgets.csv`` without timing anything.

- The two-cluster self-test lists its two hold sides, passes clean, and fails for its own reason on each of five bad lists: a side left out, a changed figure, a stale row, an unparsed row and a missing list (16 of 16 cases as expected).
- ``tests/cases/flat_timing_r24/check`` turns the port budget tables of the r24 record back into rows and judges them against the project's list. It fails on the outside of ``scan_out`` at setup, 674.4 ps used of 650, and passes when both of r24's sides are listed with r24's figures.

Flat timing of r26 (record "Flat timing of run r26"):

.. code-block:: text

   port budgets: 76 groups measured, 1 sides over budget (port_budgets.csv)
       shift hold cluster scan_en: outside margin 370.7, inside margin -12.5
       pending: shift:hold:cluster:scan_en:inside 12.5 ps
   FLAT_TIMING PASS func_setup=12.5ps func_hold=7.5ps shift_setup=703.8ps shift_hold=7.5ps

The outside of ``scan_out`` at setup uses 623.0 of its 650 ps (+27.0). The inside of ``scan_en`` at hold in ``shift`` needs 12.5 ps against a split of 0 ps, as in r24, while the top's side gives 370.7 ps. That side is the cluster's: the split is the cluster constraints' minimum input delay of ``scan_en``, and the cluster's own sign-off holds ``scan_en`` at 1 in ``shift``. A new split means changing the cluster's constraints and building and signing off the cluster again, about three hours on this machine, which this run did not do. The side is a pending row of the flat timing list with its figure.

Sign-off of the top
-------------------

``signoff run signoff/pea_top.toml -j 9 --record`` at 1bb5062 (1 h 31 min, most of it ``drc``, beside CI at low priority). A first whole run at 0a1c3a9, with the two rows of r25 still in ``signoff/pending``, failed ``electrical`` and ``slack`` only because nothing failed under those rows; it was stopped, the rows were removed, and the run was made again:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   OPEN  constrained  18 of 19 items passed
   OPEN  exceptions   2 of 3 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN pea_top (not signed off): 27 passed; open: constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

- Slew: worst ``u_station_west/_465_/A``, 308.6 ps against 320 ps at SS; no pin over in either mode.
- Setup +12.5 ps at SS, hold +14.8 ps at FF, in both modes.
- The two open items are the rows of r21 (``shift`` crossings of ``scan_en``, and the tool row of the exceptions check).
- Port skew 16.4 ps at SS and 29.6 ps at FF in ``func``, 42.3 ps at most in ``shift``; static drop 1.56% VDD and 1.17% VSS (estimates); 32,245 cells; 213.7 mW at TT (estimate).
- ``runs/signoff.csv`` came out unchanged: every recorded figure of the top equals r24's.

Own scripts on these databases, all PASS: latency count (55 paths), SLVT share (top 1.07%), utilization and channels (widest 11.982 um), scan shift of every chain at both levels, the reset simulation (95 signals, no unknown sample) and the use of the shift exceptions (87 and 3,787 endpoints).

What was not run
----------------

- ``make signoff`` from a clean checkout was not run. Every stage of this build rests on committed files, but the two levels were built across two sessions: the cluster and the top to global routing at the sources of 5ed9aee, the rest at later commits whose changes touch only the stages that were redone.
- Where the build of b23ac83 that failed on other machines departed from r24 is still not known. This build repeats r24 up to the ECO stage (the same cell count at global routing and the same setup figures before the swaps) and does not show the slew pin or the hold path.
- The routed repair of the ECO stage did not start on the top. It is still shown only on the cluster, where its detailed routing was stopped in its second pass (runs/r25_collector_checks.rst).
- ``make handoff`` was not run.
- ``eco_block_means_slow`` in ``flow/backend/eco.tcl`` repeats ``backend_block_means`` of ``flow/backend/common.tcl`` with the SS views in place of the FF ones. Joining them means changing ``common.tcl``, an input of every cluster stage, and rebuilding the cluster, so they stay apart for now.
