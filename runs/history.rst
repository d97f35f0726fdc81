Project history
===============

These notes keep the account of how the design reached sign-off, which the README no longer carries. Each run named here has its own record in this folder and its row in the runs table.

Closure
-------

- The first pass of both levels to GDS and whole ``signoff`` runs gave SIGNOFF PASS at both levels in run r15, with the top's port skew at FF 1 ps inside its limit and flat hold at +3.7 ps.
- The top's clock trunk was then balanced at SS and FF together on the clusters' mean register arrival, and the cluster's timing views were given its derates in their setup and hold values (runs/r17). That took the top's port skew at FF from 61.5 ps to 34.5 ps against 62.5 ps, and flat hold from +3.7 ps to +12.2 ps, which is the cluster's own worst path.
- The worst setup paths of both levels and their next fixes are in runs/r18. The cluster's +13.6 ps path is the ``scan_en`` budget into the clock gates' test enables, and the top's is the ``tile_tvalid`` input, which carries about 130 ps of hold padding.
- Run r19 built both levels from an empty build folder and gave SIGNOFF PASS at both levels with every own script passing. The cluster repeated r15 byte for byte.
- The thinnest margins after r19 are the top's own hold at FF (+5.4 ps on the ``res_tready`` input) and flat setup on the tile inputs (+9.8 ps). Both come from routing, which moved the trunk away from its balance on placement estimates: the clusters end up about 22 ps after the top's mean register arrival, the result slice 32 ps after it at FF, and the west column 9 to 13 ps before it. No repair runs after routing.

Planned size
------------

The cluster was first estimated at 28,000 cells and the top at 12,000. Trial synthesis gave about 65,000 and 18,000 at ``RF_DEPTH`` 4 (runs/r01). The MACs (about 20,000 cells), the one-cycle histogram and the operand selection dominate, not the register file. Other ABC mappings gave 61,298 to 73,829 cells (runs/r16). The specification's section Planned size carries the corrected figures.

RTL freeze
----------

The RTL was frozen at commit f7abd1b. Three changes followed, each with its reason from a report (runs/r13, r14):

- The status strobes pass a register at the APB block before the counters (-40.6 ps into the counters).
- The tile admission reads no destination at the pins (-26.0 ps, and -83.7 ps in flat timing).
- A tile's credits leave the counts one cycle after its first beat, because the path from ``tile_tuser`` into the credit registers had become the worst.

The RTL is frozen again at commit 827d884, and the bench of d4c100e catches the one mutant that survived on it. From there on an RTL change needs a reason from a report, a review document or a failing test, named in its commit and in this folder.

Build and CI times
------------------

- From an empty build folder on 15 cores (run r19): the cluster to GDS in 80 minutes (47 of them detailed routing on 12 threads), its views in 4 minutes, the top to GDS in 68 minutes (46 of detailed routing). The cluster's whole ``signoff`` run took 24 minutes at ``-j 5`` beside the top's build, and the top's 46 minutes at ``-j 10``, most of it ``drc``. The whole ``make -j 3 signoff`` took 3 h 19 min.
- CI (``.ci/run``, which calls ``make -j 5 check``) took 20 min 41 s from a clean clone on an otherwise idle machine at commit 7443073, and 23 min 50 s at 835af97 beside a cluster build. The floor is the cluster's global placement, 15 to 17 minutes on one thread: at 12 threads it took 17 min 10 s, as long as at 4.
- The liberty views for the top's early run skip the derated checks (runs/r17), which keeps that step short.

Run r21 repaired the group record of ``START``, which had recorded the named set even for clusters that ignored the ``START`` because they were running, and timed ``scan_en`` in ``shift``. The top was laid out again from the changed sources. The cluster signed off as before. The top came out with more setup and hold margin than r20 (+36.7 and +10.9 ps), one pin 1.7 ps over its slew limit that a scripted ECO did not mend, and two constraint-structure items of the shift enable that sign-off's ``constrained`` and ``exceptions`` checks reject, so it is open (runs/r21_start_group.rst).

Run r22 mended two faults of the ``START`` group logic that r21 had left. A cluster left behind by a ``START`` kept naming its old partners in its group record, so the hold of its own later ``START`` reached one member of a running group. And a member that took a ``START`` while draining after a halt started after the idle members. The records now partition the clusters, and a group starts only once all its members are halted, in one cycle. The cluster was built again, and the top was laid out again with a second electrical repair at global routing, which took the one slew miss of r21 away. The cluster signed off, and the top is open only on the two ``shift`` constraint items of r21 (runs/r22_start_release.rst).

Run r23 made a ``HALT`` cancel a ``START`` that still waits for its group. The cluster drops the waiting ``START``, also in the cycle of its release, and the top's group logic reads the ``HALT`` at the same stage as a ``START``, so its records and program filter follow the cluster. A cancelled cluster stays in its group until the other members start, because a ``START`` takes effect only once every cluster of its group is halted. The cluster was built again and signed off. The top's detailed routing left setup 28.4 ps short, and a new ECO stage on the routed database swapped 268 cells of the failing paths to their SLVT twins, which moved no cell and no wire (runs/r23_halt_cancel.rst).

Run r24 built both levels again from an empty ``build/``, with the RTL of r23 and a changed flow. The hold repair now holds each level's side of a station port to its budget: the cluster repairs its station outputs and ``scan_out`` 15 ps beyond their budget, and the top adds to the hold uncertainty of each station capture register what the cluster's side of the path gives beyond its 65 ps. The station output sides that r23 had left over their share came out within it on both sides. The top's first sign-off found one pin over its slew limit behind a station register, and the ECO stage now gives such drivers their SLVT twin. Writing that step showed that the stage had never swapped instances whose names hold brackets, and with those found the setup swaps gained 5.4 ps (runs/r24_hold_budgets.rst).

Run r25 added two bench checks after two one-line faults of the result collector had passed every run: reduced sums now leave the 32-bit range in both directions, and the core reset now meets a full result path. A build of b23ac83 from an empty ``build/`` had failed the top's sign-off on one slew pin behind a station capture register and on one hold path that run r24 had met. The ECO stage now checks the hold paths of every cell that it swaps and adds a routed repair for the misses that the swaps leave. The routed repair was tried on the cluster only, and the top was not signed off again, so both items stay pending (runs/r25_collector_checks.rst).

Run r26 finished the top that r25 had started from an empty ``build/``. The top's side of ``scan_out``, cluster 7's route to the ``scan_out[3:0]`` pins and their output delay, had run 1.2 to 24.4 ps past its share in flat timing from r22 to r24, because the top timed that path only against the cycle and flat timing judged only slacks. The ECO stage now measures that side as flat timing does and swaps the route's buffers to SLVT where it comes within 30 ps of the share. Its first form kept the full share and left one port 15.2 ps past it in flat timing, because the cluster's view hides the cluster's own wire to the pin. Flat timing now fails on any side past its share that its pending list does not name with the run's figure, and judged on r24's figures it fails on ``scan_out``. The top signed off without the slew and hold misses of the b23ac83 build, which this machine's build, repeating r24, never showed. The inside of ``scan_en`` at hold in ``shift``, the cluster's side, stays listed.
