Top clock balance at both corners, and cluster views with derated checks
=======================================================================

Both levels of run r15 passed their own sign-off, but with two thin margins that only showed at FF. The top's port registers sat up to 61.5 ps from their mean against the 62.5 ps limit (``u_result_slice/entry[1][42]``), and flat timing of both levels gave +3.7 ps of hold on ``scan_out[4]`` and +12.4 ps on the tile-write link into cluster 3, where each level alone had +13.5 ps or more. We traced both back to the routed r15 databases with sign-off's own figures reproduced exactly (port skew 28.9, 43.6 and 61.5 ps at SS, TT and FF, flat ``bus.csv`` identical), and fixed them in ``flow/pea_top/clock_trunk.tcl`` and ``flow/pea_cluster_views/liberty.tcl``. The cluster itself is unchanged.

Cause 1: the trunk balanced at SS only
--------------------------------------

The trunk's balance adds delay cells ahead of each early tap or pin driver until every group arrives with the latest one at SS. The west column reaches that arrival through 22 BUFx2 cells (about 430 ps at SS), while the result slice at the east end and the eastern clusters reach it through the trunk's 90 um segments. A BUFx2 keeps 0.55 of its SS delay at FF, but a trunk segment keeps 0.70, because about 21 ps of its 55 ps is wire, which does not speed up. The clusters' own trees keep 0.65.

.. list-table:: Mean clock arrival of the top's register groups, routed r15 (ps)
   :header-rows: 1

   * - Registers
     - SS
     - FF
     - FF / SS
   * - ``u_tile_slice`` (west column)
     - 657.0
     - 374.2
     - 0.570
   * - ``u_fabric_middle``
     - 631.0
     - 392.8
     - 0.622
   * - ``u_station_east``
     - 674.0
     - 435.6
     - 0.646
   * - ``u_result_slice``
     - 666.4
     - 446.6
     - 0.670

So the west column was early and the east end late at FF, 75 ps apart, though they matched within 14 ps at SS.

Cause 2: the clusters' registers were clocked 52 ps after the top's
--------------------------------------------------------------------

In flat timing the port budgets count from the mean arrival of all 43,782 registers, 40,112 of them inside the clusters, while the top alone counts from its own 3,646. The clusters' registers arrived 52.6 ps after the top's at SS and 52.2 ps at FF, so the budget reference moved by 47.9 ps and ``scan_out[4]`` lost 42.8 ps. At SS the 52.6 ps came from three places:

- 22.4 ps of insertion delay. The trunk took the middle of the view's min and max clock tree paths (202.1 ps), while the registers' mean behind the pin is 224.5 ps in flat timing, where the pin sees a 40 ps clock slew.
- 14.0 ps of comparison. The trunk read the late arrival at the top's registers, which carries the whole 5% derate, against the underated insertion delay, while ``at_mean_arrival`` counts midway between early and late.
- 16.1 ps left after routing. The trunk balances on placement estimates.

At FF the trunk's own offset from cause 1 added to these.

Cause 3: the views left the cluster's derates out of their checks
-----------------------------------------------------------------

The tile-write link lost 6.0 ps from the top alone to flat. ``write_timing_model`` computes each setup and hold value without the SDC's derates: its hold value for a falling ``tw_sel`` is 151.32 + 4.66 - 37.71 = 118.26 ps, which are the session's derated clock and data delays divided by 1.05 and 0.95. With the derates it is 127.71 ps. The top derates no check, so the cluster's 5% reached neither level. Every station-to-cluster link lost 10 to 12 ps this way at FF. On most of them the real input slew in flat gave the loss back, and on ``tw_sel`` it did not.

.. list-table:: ``tw_sel`` into cluster 3, hold at FF, flat minus top alone (ps)
   :header-rows: 1

   * - Term
     - Slack change
   * - Data inside the cluster (input slew 0 in the view, 16.9 in flat)
     - +5.12
   * - Capture clock to the cluster's first buffer (lumped pin load against the cluster's RC)
     - +2.58
   * - Capture clock inside the cluster (clock slew 0 in the view, 23.3 in flat)
     - -4.17
   * - Cluster derates left out of the view's value
     - -9.45
   * - Data to the cluster's pin
     - -0.11
   * - Total
     - -6.03

Fix
---

- The balance reads the SS and FF arrivals of every group and cluster in one session, each from its own corner's paths and midway between early and late. Each driver takes the number of delay cells that leaves its worse corner nearest the target. Tap drivers aim at each corner's latest arrival, and cluster pin drivers at the mean of the top's registers.
- Two delay cells are offered, BUFx12 (22.8 and 13.5 ps, ratio 0.59) and BUFx2 (19.4 and 10.6 ps, 0.55), so that each driver can match a path's ratio at both corners.
- Trunk segments are 45 um in place of 90 um, which halves the wire in each and brings the trunk's ratio nearer the cells'.
- The cluster's insertion delay is the mean register arrival, which ``liberty.tcl`` now writes into each corner's view (228.5 ps at SS, 139.0 ps at FF on the r15 cluster, against 212.3 and 131.4 ps as the middle of the clock tree paths).
- The views give the clock pin the slew of the top's pin driver (40, 27 and 20 ps at SS, TT and FF, read at the eight cluster pins of the routed r15 top). Each setup and hold value is searched again with the derates and written over the model's. The same search without derates must give the model's own value within 1 ps, or the view is not written, which shows that each search ends at the model's check. On the r15 cluster all 956 values passed that test at every corner, and they rose by 3.5 to 17.1 ps at FF and 2.2 to 35.0 ps at SS. The search takes about 3 minutes a corner. Views cut from the placed cluster, which have no tree and serve only the top's early constraint check in CI, keep the model's values and skip it.

Candidates at the clock tree stage
----------------------------------

Each candidate ran the top's clock tree stage from the r15 placement, on placement parasitics (estimates). "Ports" is the worst port register's offset from the mean of the top's registers, and "clusters" is the clusters' mean arrival less that mean, both in ps at SS and FF.

.. list-table::
   :header-rows: 1

   * - Trunk
     - Ports, SS
     - Ports, FF
     - Clusters, SS
     - Clusters, FF
   * - r15: 90 um, BUFx2, SS only
     - +14.8
     - +44.7
     - +13.3
     - +37.5
   * - 45 um, BUFx2, both corners, late arrivals
     - -20.1
     - +27.2
     - +3.2
     - +26.9
   * - 45 um, BUFx12, both corners, mid arrivals
     - -9.0
     - +20.7
     - -0.4
     - +13.8
   * - 45 um, BUFx12 and BUFx2, clusters to the top's mean
     - -12.5
     - +17.3
     - -6.3
     - +9.7

The clusters' figures in this table still take the middle of the clock tree paths as the insertion delay. With the mean register arrival in its place, the clock tree stage on the new views gave a spread of 16.9 ps at SS and 17.3 ps at FF over every group and cluster, with setup at +31 ps and FF hold at +17 ps after repair. Segments of 30 um were tried and dropped: before any delay they put the result slice 186 ps later at SS, for no better spread.

The price is latency. The top's mean clock arrival at the clock tree stage rose from 670 ps to 773 ps at SS, and hold repair took about 9% more buffers (4,913 against 4,492 in one candidate).

Result
------

The routed figures of the rebuilt design are in the clean sign-off run of record r19.

Not checked
-----------

- The data inputs of the views keep an ideal edge, which is pessimistic for hold and optimistic for setup. ``rst_n`` reaches cluster 6 with a 145 ps slew that no scalar view can show.
- Global routing is a poor predictor of the clock here: on r15 it placed the result slice 27.6 ps earlier than the routed design. The clock wire estimate was fitted to the trunk and overstates the subtrees of the two tall fences (west column and fabric middle), which came 22 and 29 ps earlier at SS from the clock tree stage to routing in r15. No separate estimate for them was tried.
- Clock power with the larger delay cells was not measured apart from sign-off's power figure.
