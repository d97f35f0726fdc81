Mendong-PEA integration notes
=============================

``pea_top`` is a hard block of 599 x 238 um in ASAP7. It contains eight placements of the ``pea_cluster`` partition in two rows of four and its own logic in a column along the west edge. Tiles, programs, APB and the incoming fabric bus enter on the west edge, and results and the outgoing fabric bus leave on the east edge toward the matching accelerator. The block routes signals up to M7 and uses M8 and M9 for power, with its supply taken from bumps on M9.

Ports, registers and the instruction set are specified in the Mendong-PEA interface note, and sizes, timing and the floorplan in the Mendong-PEA specification.

Pins
----

Coordinates are from the block's lower-left corner. Pins are on M4, and the fabric pins on M6.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Position
     - Clock
     - Pins
   * - Fabric bus in
     - ``fab_in_data[255:0]``, ``fab_in_side[31:0]``, ``fab_in_valid``
     - West
     - Over the top row, y 125 to 237 um
     - clk
     - 289
   * - Fabric bus out
     - ``fab_out_data[255:0]``, ``fab_out_side[31:0]``, ``fab_out_valid``
     - East
     - The same heights as on the west edge, bit for bit
     - clk
     - 289
   * - Tile stream in
     - ``tile_tdata[127:0]``, ``tile_tvalid``, ``tile_tready``, ``tile_tlast``, ``tile_tdest[3:0]``, ``tile_tuser``
     - West
     - Below y 125 um
     - clk
     - 136
   * - APB3
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - West
     - Below y 125 um
     - pclk
     - 81
   * - Interrupt
     - ``irq``
     - West
     - Below y 125 um
     - pclk
     - 1
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - West
     - Below y 125 um
     -
     - 4
   * - Test
     - ``scan_mode``, ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - West
     - Below y 125 um
     - clk, pclk
     - 14
   * - Result stream out
     - ``res_tdata[63:0]``, ``res_tvalid``, ``res_tready``, ``res_tlast``, ``res_tid[3:0]``
     - East
     - Beside the east end of the horizontal channel (y 113 to 125 um)
     - clk
     - 71

The west edge carries 525 pins and the east edge 360. The north and south edges have none. ``tile_tready`` leaves a flop, and ``res_tready`` and every other input are registered close to the pins.

Port budgets
------------

The budgets of the top-level ports, with the driver and load they are timed with, are given in the specification, section Top-level port budgets. The cluster's own budgets are in section Partition port budgets. Chip-level timing should hold the block to the same figures at each pin.

Clocking
--------

- ``clk`` is 1.25 ns in ``func`` and 10 ns in ``shift``. ``pclk`` is 5.0 ns in ``func`` and 10 ns in ``shift``.
- The two clocks are asynchronous. No phase or frequency relation between them is assumed, and every crossing is inside the APB block.
- The block's ``clk`` tree is balanced to the clusters' internal registers at SS and FF, taking each cluster's mean register arrival from the comment at the end of its timing view of that corner. The block's own insertion delay from the ``clk`` pin appears in its Liberty view, for balancing at the chip level.
- The cluster's timing views carry setup and hold values searched with the cluster's 5% derates, since ``write_timing_model`` leaves derates out of its checks, so a parent that applies no derate to check arcs still sees them.
- Port budgets count from the mean clock arrival at the block's registers, and every ``clk`` register of the top, the port registers included, is clocked near that mean.
- ``pclk`` clocks only the APB side of the register block in the west column.
- In ``shift``, ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz. Chains 0 to 3 run through the clusters in chain order, cluster 0 first. Chain 4 is the top's ``clk`` chain and chain 5 its ``pclk`` chain. ``scan_mode`` and ``scan_en`` are 0 in functional operation.

Power
-----

VDD and VSS bumps land on M9, on two interleaved grids of 50 um pitch.

.. list-table::
   :header-rows: 1

   * - Net
     - Sites (x, y in um)
     - Count
   * - VDD
     - x = 25 + 50i (i from 0 to 11), y = 25 + 50j (j from 0 to 4)
     - 60
   * - VSS
     - x = 50 + 50i (i from 0 to 10), y = 50 + 50j (j from 0 to 3)
     - 44

The M9 straps run under the bump columns. A chip bump map may shift the grids only together and by whole pitches, because the block's grid is built around these sites. Each bump pad must be at least 16 um square and cover both M9 straps of its column, since the drop figures feed the straps along 16 um under each pad.

The power figures below are estimates, from 0.5 uW per placed cell at 800 MHz and the fixed SRAM figures. The signoff power run on the testbench's workload will replace them.

.. list-table::
   :header-rows: 1

   * - Item
     - Power (est.)
     - Current at 0.63 V (est.)
   * - One cluster (14.0 mW cells, 8.0 mW SRAM)
     - 22.0 mW
     - 34.9 mA
   * - Top's own logic
     - 6.0 mW
     - 9.5 mA
   * - Block
     - 182 mW
     - 289 mA

The 3% static drop allowed per rail is split into 1.0% inside a cluster and 2.0% at the top, measured from the bumps. The chip's own grid and package must fit outside that 3%.

Reset
-----

``rst_n`` resets the core domain and ``presetn`` the APB side. Either can be asserted alone or with the other. Each asserts at once and is released on its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Seen at the ports
   * - ``rst_n`` alone
     - ``tile_tready`` and ``res_tvalid`` are low. Words in flight are lost, and credits, groups, counters and the top's core registers return to their reset values. APB accesses complete with ``apb_pslverr`` until the core is out of reset. The fabric pipe keeps running, and ``fab_out_*`` is not disturbed
   * - ``presetn`` alone
     - ``apb_pready`` is low and ``irq`` goes low. An access in progress is abandoned, and a write already handed to the core completes there. The core and the streams keep running
   * - Both
     - Both of the above

The core reset lasts at least four cycles at the clusters however short the pin pulse is, and every core reset is seen by the APB side. After the release, ``tile_tready`` rises within four ``clk`` cycles, and an APB access in the first ``pclk`` cycle is served, with ``apb_pslverr`` while the core is still in reset. ``fab_out_valid`` is unknown after power-up until two cycles after ``fab_in_valid`` is known, because the fabric pipe has no reset.

Tile order for SIMD groups
--------------------------

Clusters started together form a SIMD group and swap tile banks together. The sender must therefore send tile n to every member of a group before it sends tile n+1 to any member. A broadcast keeps the rule by itself. A stream that sends several tiles to one member first can deadlock the group, because that member's next tile waits for a credit that only a later swap of the group returns, and the swap waits for the other members' tiles queued behind it.

For example, with clusters 0 and 1 in one group, the order 0, 1, 0, 1 is correct and 0, 0, 0, 1 deadlocks at the third tile.

Hand-off views
--------------

The first pass to GDS has not been run, and none of the views below exists yet. They will be built by the Makefile from a clean checkout, for both ``pea_cluster`` and ``pea_top``. Views that rest on the typical-only SRAM models carry estimated SRAM timing.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - Both levels, the top with the clusters placed
     - Not produced yet
   * - LEF
     - Abstracts of both levels, with pins and M5 (cluster) or M9 (top) power pins
     - Not produced yet
   * - Liberty
     - Timing views of both levels at SS, TT and FF, with the ``clk`` insertion delay
     - Not produced yet
   * - Netlist
     - Final Verilog netlists of both levels
     - Not produced yet
   * - SPEF
     - Extracted parasitics of both levels at maximum and minimum RC
     - Not produced yet
   * - SDC
     - Constraints by mode, ``func`` and ``shift``
     - Not produced yet
