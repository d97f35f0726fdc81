Top clock tree and global routing attempt
=========================================

Run: ``make VIEWS_STAGE=grt top-final`` on commit d476dd0, 4 threads to placement and 8 after it. The cluster views were cut from the cluster after its clock tree and global routing (``grt.odb``, estimated wires, propagated clock), so that the top could start before the cluster's detailed routing ended. Every figure here rests on those views and is an estimate. The run reached the clock tree and was stopped in global routing.

Views
-----

With the tree built, the cluster's clock pin is a 14 fF load, and its insertion delay at FF is 112 ps (min) to 157 ps (max). The views cut from the placed cluster had 511 fF on the clock pin, because the ideal clock net held every register's pin, and a first trial of the top tree on them put 1.4 to 4.4 ns on the cluster pins. Those views now serve only the early run.

Clock tree
----------

The tree builder kept the eight cluster clock pins as sinks of a macro tree and balanced the 3,628 top registers against them with the insertion delay from the views, as the specification's clock plan asks.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 8 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3628 sinks.
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 3628
   [INFO CTS-0100]  Leaf buffers 273
   [INFO CTS-0101]  Average sink wire length 536.27 um
   [INFO CTS-0102]  Path depth 11 - 11

The register tree's H-tree spans the whole die, because registers sit in the west column, the two stations, the middle fabric stage and the result slice. Its branches run over the clusters, where no buffer can stand, and the registers' latency spreads from 604 ps to 1,044 ps at SS (440 ps), even within the collector. Hold repair then ran out of buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 3303 endpoints with hold violations.
   final |       0 |    6795 |            0 |    +0.3% | -280.841 | -35446.219 | u_collector/pick_lane[73]$_SDFFCE_PN0P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

and detailed placement failed (DPL-0036), since buffers made inside the fenced west column belonged to no fence. A second run, with new cells given to their fences and hold left unrepaired, passed the clock tree stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ns)
     - Hold WNS at SS / FF (ns)
     - Cells
   * - Clock tree, setup repair, hold not repaired
     - +0.014
     - -0.410 / -0.326
     - 23,052

The worst hold path at FF is the fabric input stage, whose register is clocked at 756 ps while the port budget counts from the registers' mean arrival of 431 ps. The tree must come from a trunk of our own along the horizontal channel, as the specification plans, with one subtree for each fenced group; the stock tree cannot serve this floorplan.

Global routing
--------------

Global routing on M2 to M7 found overflow after its first pass and had not removed it after twelve extra iterations (about 40 minutes), so the run was stopped. The clusters block M1 to M5 over most of the die, which leaves the top's own signals M6 and M7 there and all six layers only in the 12 um channels and the west column. A second global route of the same database with two extra iterations, run by hand to see where the overflow lies, gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              792793        278322           35.11%             5 /  0 / 4191
   M3              996794        186159           18.68%             1 /  1 / 34
   M4              769079        238961           31.07%            10 /  0 / 20291
   M5              726916         91347           12.57%             2 /  2 / 31
   M6             1940960        614541           31.66%            21 /  0 / 70612
   M7             3598418        126091            3.50%             2 /  2 / 233
   Total          8824960       1535421           17.40%            41 /  5 / 95392

Nearly all of it is on the horizontal layers, and most on M6, the only horizontal layer over the clusters, while M7 stays 3.5% used. The 289-bit fabric pipe, the 128-bit tile broadcast and the result path all run west to east. More horizontal capacity is needed over the clusters (M8 as a signal layer under the M9 straps) or in the horizontal channel, and the trunk of the clock tree needs room there too. The top has no routed database, GDS, extracted parasitics or whole sign-off run yet.
