Mendong-PEA specification
=========================

Mendong-PEA is the eight-cluster SIMD vision array of the recognition processor. It runs the gradient and descriptor-histogram kernels of keypoint recognition over image tiles, at 800 MHz in ASAP7. The top level ``pea_top`` contains eight placements of one hardened partition, ``pea_cluster``, in two rows of four, with the top's own logic in a column along the west edge. Tiles and programs arrive on a 128-bit stream from the west, results leave on a 64-bit stream to the east, and an APB3 port on its own clock controls the array. The fabric's 288-bit read-data bus crosses our outline from west to east in two register stages.

The cluster follows the PE cluster of *A 211 GOPS/W Dual-Mode Real-time Object Recognition Processor with Network-on-Chip*, Section III. It has eight linearly connected four-way VLIW PEs with a mask bit, a two-cycle MAC and single-cycle neighbour access, and a reduction unit coupled to the PE pipeline. We replace the single local memory of that design, which is arbitrated cycle by cycle (Section III.A), with two single-port tile banks in ping-pong. The prefetch engine then has a bank of its own and does not compete with the PEs for a port.

Everything seen at the ports and registers, and the instruction set, is specified in the Mendong-PEA interface note. Figures marked (est.) rest on planning assumptions or on the typical-only SRAM models, and are replaced from runs as they become available.

Cluster
-------

Units
~~~~~

- **Sequencer.** Fetches one 64-bit bundle per cycle from the 256x64 instruction SRAM. Two nested zero-overhead loops compare the fetch address with the loop end, and a loop body of any length, one bundle included, issues at one bundle per cycle. It also decodes ``WAIT``, ``SEND``, ``HALT``, ``SETA`` and the reduction operations, and halts on an illegal bundle before issuing it.
- **PEs.** Eight 16-bit PEs, each two 8-bit lanes or one 16-bit lane. Each has a register file of ``RF_DEPTH`` entries with six read and three write ports, a 32-bit accumulator, a one-bit mask and the exchange pair r0 and r1, which both neighbours read directly. ``RF_DEPTH`` was planned at 8 and may lie between 4 and 12. Trial synthesis gave 64,678 cells at 4, 68,699 at 8 and 76,304 at 12, every one far above the first estimate of 28,000, so we set it to 4, the depth nearest that estimate (see the runs record of the trial synthesis).
- **Tile banks.** Two 256x128 SRAMs. PE p owns bits ``16p+15:16p`` of every row.
- **Prefetch engine.** Registers the tile write port and writes tile rows into the bank being filled, and program words into the instruction SRAM while the cluster is halted. It returns ``tw_credit`` when the PEs free a bank.
- **Reduction unit.** Folds the eight PE results of one bundle into ``SUM``, ``MAX`` or the eight bins in one cycle.
- **Result FIFO.** 16 words of 32 bits plus the last flag, sent to the collector against credits, two after reset. A one-entry response register for register reads sits beside it and needs no credit.
- **Register slave.** Decodes the register bus, applies ``PARAM`` writes between bundles and answers reads through the response register.
- **Status.** ``sts_busy``, ``sts_halted``, ``sts_error``, ``sts_issue`` and ``sts_stall`` leave flops each cycle. The performance counters are in the top, counted from these strobes.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F
     - Instruction SRAM read at the fetch address. Loop end compare selects the next address
   * - D
     - Bundle register, one copy per pair of PEs to limit fanout. Sequencer field decoded, legality checked, ``WAIT`` and group stall applied
   * - R
     - Register file and neighbour exchange pair read, bypass select into the operand registers. Tile-bank address, write data and write enable go to the active bank
   * - X
     - ALU and SCB execute, tile read data arrives, MAC product (first half)
   * - W
     - Register file writes (load, ALU, SCB), accumulator update (MAC second half), mask write, ``SEND`` into the FIFO
   * - Reduction
     - In parallel with W. The eight PE result registers at the end of X feed ``SUM``, ``MAX`` or the bins

The cluster issues one bundle per cycle, which is 16 pixel operations per slot with ``wide`` 0, 64 per cluster and 512 for the array.

Bypasses and hazards
~~~~~~~~~~~~~~~~~~~~

The interface promises that every read of a bundle sees all writes of earlier bundles. We keep that promise with forwarding rather than interlocks. Kernels then need no spacing between dependent bundles, and single-bundle loops run at full rate.

- Bundle m reads its operands in R. Results of bundle m-1 (in X) and m-2 (in W) are forwarded into its operand registers, and the register file supplies m-3 and earlier. Load data is forwarded the same way.
- The X-to-R forward of load data starts at the tile SRAM output. It is the longest forward path in the cluster (see Cluster SRAM paths).
- Neighbour reads have no forward path. The chain outputs are the exchange-pair registers themselves, and a link carries only wire from a register to the neighbour's R-stage operand select. A link between clusters then costs what a link between PEs costs, and no bypass mux or result bus crosses a partition edge. Bundle m sees the neighbour's writes of bundles up to m-3.
- The accumulator has no forward path. ``ACCLO`` and ``ACCHI`` read it in X and see MAC operations up to m-2.
- Two slots of one bundle writing the same specifier make the bundle illegal, and W has no write conflict to resolve.
- The mask is written in W. Bundle n's own writes use the old mask and bundle n+1 the new one.
- A store is written to the SRAM in the cycle its bundle leaves R. A load in the next bundle therefore reads the stored row.
- The SRAM models drive unknown data after a cycle without a chip enable. Read data is therefore caught in a register in the cycle after the read, and a stall holds registers, not an SRAM output.

Bank ping-pong
~~~~~~~~~~~~~~

The prefetch engine fills the banks alternately, bank 0 first, and the PEs read and store into the active bank. After a core reset both banks are free, the PEs own no bank and the top holds two credits for the cluster.

- The first ``WAIT`` after reset takes the bank filled first and returns no credit, because the PEs leave no bank.
- Every later ``WAIT`` takes the next bank in fill order and frees the bank the PEs leave, which returns one ``tw_credit`` pulse.
- A load or store in the ``WAIT`` bundle itself uses the new bank.
- ``START`` does not touch the banks. Tiles sent before a start are read in order by the kernel's first ``WAIT`` instructions.

Every tile is thereby read by one ``WAIT``, in the order sent, and a bank is refilled only after the PEs have left it.

Group stall
~~~~~~~~~~~

Clusters started together form a SIMD group, and the chain links carry operands between them with no buffering. A group therefore stalls and swaps as one. Each cluster drives two levels from its own state, never from the bundle in flight:

- ``sync_full`` is high while the bank its next ``WAIT`` takes is full.
- ``sync_req`` is high while its result FIFO has fewer than 8 free entries.

The distributor returns ``sync_go`` (AND of ``sync_full`` over the group) and ``sync_hold`` (OR of ``sync_req`` over the group) to every member in the same cycle.

- ``sync_hold`` freezes every pipeline stage of every member. The prefetch engine, the FIFO output and the register bus keep working.
- A ``WAIT`` that cannot swap stalls the pipeline in the same way. The members reach the ``WAIT`` in the same cycle and see the same ``sync_go``, and they stay in step.

The loop from a cluster's state to its own ``sync_go`` or ``sync_hold`` input takes six cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Swap, or the push that leaves fewer than 8 free FIFO entries
   * - 1
     - ``sync_full`` or ``sync_req`` output flop
   * - 2
     - Station register toward the west column
   * - 3
     - Group register in the distributor (AND or OR over the members)
   * - 4
     - Station register toward the cluster
   * - 5
     - Cluster input register
   * - 6
     - Sequencer acts on the new level

A ``WAIT`` may swap only when ``sync_go`` is high and at least 8 cycles have passed since the cluster's last swap, and the FIFO asks for a hold with 8 free entries left. Both figures cover the six-cycle loop with two cycles to spare, at one ``SEND`` per cycle at most.

Results and register reads
~~~~~~~~~~~~~~~~~~~~~~~~~~

``SEND`` pushes ``SUM``, ``MAX`` or a bin into the FIFO in W, after the reductions of all earlier bundles. The FIFO sends while it holds a credit, and the collector returns one ``rs_credit`` pulse for each word it takes. A register read is answered from the response register with ``rs_kind`` 1, ahead of any waiting result word and without a credit, so reads complete while the result stream is backed up.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per cluster
     - Total
     - Wrapper
     - Power (each)
   * - Instruction memory
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 8
     - ``pea_sram_256x64``
     - 2.0 mW
   * - Tile banks
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 16
     - ``pea_sram_256x128``
     - 3.0 mW

All macro pins are on the left edge in M4. Their Liberty is typical only (0.7 V, 25 C). Every timing arc of the macros therefore carries a 10% derate (late 1.10, early 0.90) in place of the 5% OCV, and every figure that rests on them is an estimate. Power analysis takes the per-macro figures above. Chip enables are held off while ``scan_en`` is high. Program words are written into the instruction SRAM only while the cluster is halted and not fetching.

Top level
---------

- **Tile input slice.** A one-beat register at the west pins takes ``tile_*``. ``tile_tready`` comes from a flop, which the distributor sets from the credits, ``tile_tvalid`` and ``tile_tlast``, and, for a first beat that waits at the pins, from its ``tile_tdest`` and ``tile_tuser`` registered in the cycle before. No path runs from an input pin to an output pin, and the ready flop's input cone holds no destination decode (the admission path missed setup by 26 ps in the top's sign-off and by 84 ps in flat timing while it did, runs/r13). A beat of a tile without a credit is therefore never taken, and a second slice entry could never fill. The slice adds no cycle to the broadcast latency, which counts from the distributor's register.
- **Tile distributor.** Holds a two-bit credit count per cluster (2 after reset), starts a tile when every addressed cluster has a credit and then takes one from each. The credits leave the counts in the cycle after the tile's first beat, from its registered destination mask, so no input pin reaches the counts (while one did, the path from ``tile_tuser`` missed setup by 58 ps in the flow's report on the routed top of runs/r14), and admission in the cycle of the take allows for them. A broadcast latches ``ENABLE`` at its first beat. Once started, a tile moves at one beat per cycle, and ``tw_row`` counts beats modulo 256. It treats a cluster as running from the cycle it sends ``CTRL.START`` until ``sts_halted`` returns or a ``HALT`` follows, and from the cycle the cluster's ``START`` is decided until ``sts_halted`` shows that it ran or a ``HALT`` cancels it, and drops program beats for running clusters with ``ERROR.PROG_RUNNING``. It also drives the register bus (``cfg_*``) for the APB block, records the groups and computes ``sync_go`` and ``sync_hold``. The records partition the eight clusters. A ``START`` changes the group of exactly the named clusters that take it, to the set of those clusters, and removes them from every other record. Each ``START`` runs down a five-stage pipe beside its path to the clusters, and in its fifth cycle each named cluster's ``sts_busy`` from the cycle the ``START`` arrived is back in the west column: a cluster that was not running then, or that got ``HALT`` in the same write, took it. Until then the named clusters and the members of their groups are held with ``sync_hold`` high and ``sync_go`` low, and a ``START`` that meets one still undecided also holds the clusters held for that one, so every group stalls as one whichever way each ``START`` went. A cluster that took a ``START`` waits, halted, for ``sync_go``. The distributor raises it for the whole group in one cycle once every member's ``sts_halted`` is back high and no ``START`` that names a member is in its first four cycles in the pipe, since such a ``START`` could reach a member in the cycle of the release. A ``HALT`` without ``START`` runs down a pipe of its own beside the ``START``'s and holds the release of its named clusters' groups in the same way. In its fifth cycle it cancels the ``START`` of every named cluster that still waits, so the records see ``START`` and ``HALT`` in the order the clusters do. A cancelled cluster stays in its group, which waits until it is halted, and becomes a group of one in the cycle the other members are released. The release reaches a cluster in as many cycles as ``CTRL`` does, and the cluster drops a waiting ``START`` on ``HALT``, also in the cycle of the release. A member that drained after a halt and a member that was idle therefore start in the same cycle. An idle group starts five cycles after the ``START`` reaches it and issues its first bundle three cycles after that.
- **Broadcast stations.** Two register stations in the horizontal channel, one serving clusters 0, 1, 6 and 7 and one serving 2, 3, 4 and 5. Every signal between the west column and a cluster passes one station register, in both directions. Toward the clusters these are the tile write, the register bus, ``rs_credit``, ``sync_go``, ``sync_hold`` and the core reset. Toward the west column they are the results, ``tw_credit``, the status strobes and the sync levels.
- **Result collector.** Keeps a two-word slot per cluster, matching its credits, and a one-word response slot that is always free because the APB block has one read outstanding. In pass mode it takes one word at a time, round robin over the clusters with a word, and never waits for a last flag. In the reduce modes it waits for a word from every cluster of ``COLLECT[15:8]``, adds them as signed 32-bit numbers into 64 bits or takes their signed maximum, registers the result and tags it ``res_tid`` 8.
- **Result output slice.** A buffer at the east end of the horizontal channel registers ``res_*`` at the east pins, so ``res_tready`` is registered there. It holds four beats and lowers its ready at two, because the collector registers the ready once more before it sends.
- **Fabric pipe.** Two register stages for ``fab_*`` (see Bus plan). It has no reset.
- **APB register block.** APB3 on ``pclk``. The registers and the three counters per cluster live in the core domain, and each access crosses by a four-phase handshake (see below). The status strobes ``sts_issue`` and ``sts_stall`` arrive from the stations across the die and pass one register in the block before the counters' increment (the path without it missed setup by 41 ps, runs/r13), so a counter takes a strobe one cycle after it arrives.
- **Reset synchronizers and stretch.** See Reset.

APB crossings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Request
     - pclk
     - clk
     - Two-flop synchronizer, four-phase handshake
   * - Acknowledge
     - clk
     - pclk
     - Two-flop synchronizer
   * - Address, write data, write flag
     - pclk
     - clk
     - Held while the request is high, sampled after the synchronized request. No reset
   * - Read data
     - clk
     - pclk
     - Held while the acknowledge is high, sampled after the synchronized acknowledge. No reset
   * - Core-in-reset flag
     - clk
     - pclk
     - Two-flop synchronizer. The flag stays set in the core domain until its synchronized copy has returned from pclk
   * - Core-in-reset return
     - pclk
     - clk
     - Two-flop synchronizer
   * - ``irq``
     - clk
     - pclk
     - Core register of ``|(ERROR & IRQ_ENABLE)``, two-flop synchronizer, output register

While the pclk copy of the flag is set, an access completes at once with ``apb_pslverr`` and raises no request, and an access that is waiting for its acknowledge when the flag arrives completes the same way and drops its request. After a core reset the core side acts on a request only after it has seen the request low. After ``presetn`` the pclk side raises a new request only once the synchronized acknowledge is low. A write already handed to the core completes there first.

Reset
~~~~~

- ``rst_n`` has a two-flop synchronizer on ``clk`` in the west column that asserts asynchronously and releases synchronously. A stretch counter behind it holds the core reset for at least four cycles however short the pin pulse is.
- A second ``rst_n`` synchronizer beside the result output slice gates ``res_tvalid``, so that the gating stays at the east pins. Two synchronizers are safe, because the stretched reset holds the slice empty for at least four cycles after the west synchronizer releases.
- The stretched reset leaves a register, passes a station register and the cluster's input register. All clusters enter and leave reset in the same cycle. Clusters reset synchronously, and every clock gate opens while its reset is asserted to let gated registers see the reset.
- The top's own core logic takes the stretched reset through a register that matches the station, and the clusters' input registers leave reset one cycle after it, behind their own reset register.
- ``presetn`` has its own synchronizer on ``pclk``.
- ``scan_mode`` holds the outputs of all three synchronizers inactive.
- The fabric pipe, the held APB address, data and read data, and the stations' data flops have no reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
     - 35 ps, 10 ps
     - Core, all clusters
   * - ``pclk``
     - ``pclk``
     - 5.0 ns
     - 10 ns
     - 35 ps, 10 ps
     - APB side of the register block

- The clocks are asynchronous. Crossings between them and paths from the reset inputs are bounded by a 1.25 ns maximum delay, each with a written reason. In ``shift``, ``scan_en`` has an input delay from each clock, and a false path cuts each delay at the other clock's registers, so that every register takes the enable from its own clock. Sign-off counts these cut paths as crossings without a bound.
- Setup is timed at SS 0.63 V 100 C and hold at FF 0.77 V 0 C, in both modes, with 5% OCV (late 1.05, early 0.95). Both corners read the one nominal extraction of the kit.
- In ``shift``, ``scan_mode`` is 1 and both clocks run at 100 MHz. ``scan_en`` is 1 while the chains shift and 0 in a capture cycle, so it is timed in this mode, from the mean clock arrival of each register that it reaches with the test ports' 40% of the period. Clock gates (``pea_clock_gate`` around the kit's ICG cell) take ``scan_en`` on their test enable. Each cluster has four chains, which the top joins in chain order onto ``scan_in[3:0]`` and ``scan_out[3:0]``, and the top has one ``clk`` chain (4) and one ``pclk`` chain (5).

Fixed latencies
---------------

.. list-table::
   :header-rows: 1

   * - Path
     - Register stages
     - Cycles
     - Limit
   * - Tile write
     - Distributor register, station register, cluster input register, SRAM write
     - 3
     - 4, equal in every cluster
   * - Register bus write (``START``, ``HALT``, ``PARAM``)
     - Distributor register, station register, cluster input register
     - 2 to the cluster input register
     - Same cycle in every cluster
   * - ``sync_go``, ``sync_hold``
     - Distributor group register, station register, cluster input register
     - 2 to the cluster input register
     - Same cycle in every cluster
   * - Core reset release
     - Stretch output register, station register, cluster input register
     - 2 from the stretch output
     - Same cycle in every cluster
   * - Chain link
     - Edge PE exchange register, wire, neighbour's R-stage operand register
     - 1
     - Equal on every link, turnaround included
   * - Reduction
     - PE result registers to ``SUM``, ``MAX`` or bins
     - 1
     - 1
   * - Fabric bus
     - West column stage, middle channel stage
     - 2
     - 3

Sizes and margins
-----------------

Planned size
~~~~~~~~~~~~

The requirements first estimated 28,000 cells per cluster and 12,000 at the top, about 236,000 placed cells in all. Trial synthesis corrected the plan to about 65,000 cells per cluster at ``RF_DEPTH`` 4 and about 18,000 at the top, and the outlines below are derived from the corrected figures. No function was removed to approach the first estimate, and no cell was added to reach the new one.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Corrected plan
     - Synthesized (run)
   * - ``pea_cluster``
     - 28,000
     - about 65,000
     - 64,678 at ``RF_DEPTH`` 4 (trial synthesis record), 68,699 at 8, 76,304 at 12
   * - ``pea_top``, own logic
     - 12,000
     - about 18,000
     - 18,348 (record r19)
   * - Whole array
     - about 236,000
     - about 538,000
     - 559,721 placed and routed in record r19 (8 x 66,311 + 29,233)

The logic sets the size, not the register file or the mapping:

- The eight MACs hold 19,712 cells (30% of the cluster). Each has a 16-bit mode beside its two 8-bit lanes, and a 32-bit accumulator, which the instruction set requires.
- The reduction unit holds 11,124 cells (17%), because it folds the eight PE results into the running sum, maximum or histogram bin in one cycle, as the fixed latencies require. A histogram bin alone costs about 900 cells.
- ``RF_DEPTH`` moves the count by 6% from 4 to 8, so it cannot close a factor of 2.3. We use 4, the depth nearest the first estimate.
- Other technology mappings give 61,298 cells (the generic ABC pass) and 73,829 (ABC's area script) against the flow's 64,678 (record r16).

The limits were set from the first estimates with a ceiling of twice each (56,000 and 24,000 cells), which the sign-off size check allows up to 1.5 times for the synthesized netlist. Each outline is held as a goal on its die area, at 54% utilization of the frozen RTL: at most 22,250 um2 for the cluster (161.298 x 137.700 um) and 207,300 um2 for the top (716.2 x 289.4 um).

Cluster outline
~~~~~~~~~~~~~~~

Utilization counts standard cells with taps plus macros over the core area, and the target is 54%. The outline keeps an aspect ratio of 132 to 112. At that height the tile banks (84.0 um) leave about 13 um below them for the chain ports at the corners and about 14 um above them for the sequencer's wiring to the instruction SRAM. The floorplan script scales both sides from the synthesized area and rounds them to the site and macro grids.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan estimate
     - First synthesis
   * - Standard cells with taps, after scan and repair
     - 4,500 um2 (about 28,000 cells)
     - 8,288 um2 (64,678 cells at ``RF_DEPTH`` 4, flops at scan size) and 31 um2 of taps
   * - Macros, 2 x 16.72 x 84.0 + 16.72 x 42.0
     - 2,809 + 702 = 3,511 um2
     - 3,511 um2
   * - Cells and macros
     - 8,011 um2
     - 11,830 um2
   * - Core area at 54%, 8,011 / 0.54
     - 14,835 um2
     - 21,907 um2
   * - Width, square root of 14,835 x 132 / 112
     - 132.2 um, taken as 132 um
     - 160.7 um, 161.298 um on the site grid
   * - Height, 14,835 / 132.2
     - 112.2 um, taken as 112 um
     - 135.8 um, 136.620 um core on the macro grid (die 137.700 um)
   * - Outline and utilization, 8,011 / (132 x 112)
     - 132 x 112 um, 54.2%
     - 161.3 x 136.6 um core, 53.7% planned, 52.5% placed

Rounding to the grids moves the utilization slightly, and placement removes about 4% of the synthesized buffer area, so the placed cluster sits at 52.5%. The floorplan check accepts 51% to 57% on the placed cluster, ahead of the clock tree and hold repair. The utilization script holds the final layout to 53.5% to 54.5%, with standard cells, taps and macros over the core area and fill and decap cells left out. The outline is 1.48 times the first plan's area, because the cluster has 2.3 times the first estimate of cells (see Planned size).

Die and channels
~~~~~~~~~~~~~~~~

- The width is 25 um of west column, 4 x 132 um of clusters, 3 x 12 um of channels and a 10 um east strip, which gives 599 um in the plan. With the synthesized cluster of 161.298 um it is 716.2 um.
- The height is two 112 um rows, a 12 um channel and a 1 um strip along the north and south edges, which gives 238 um in the plan. With the synthesized cluster of 137.7 um it is 289.4 um.
- The aspect ratio is 599 / 238 = 2.52 in the plan and 716.2 / 289.4 = 2.47 as built.

The channels are 12 um, the limit. The horizontal channel holds the two stations, the clock trunk and the result output slice, and its busiest cut is the one just east of the west column.

.. list-table::
   :header-rows: 1

   * - Nets across the cut east of the west column
     - Count
   * - Distributor to the two stations (140 tile write + 40 register bus + reset, one copy per station)
     - 2 x 181 = 362
   * - Per-cluster selects and levels (``tw_sel``, ``cfg_sel``, ``sync_go``, ``sync_hold``, ``rs_credit``)
     - 8 x 5 = 40
   * - Cluster to top (35 result, ``tw_credit``, 5 status, 2 sync levels)
     - 8 x 43 = 344
   * - Collector to result output slice, and its credit
     - 71
   * - Total
     - 817

The channel gives 250 M4 and 187 M6 horizontal tracks, which is not enough. The top therefore also routes these buses on M6 over the channel-side edge of both rows, where each row offers 1,750 M6 tracks less about 7% for power straps. The vertical channels hold the fabric repeaters, the second fabric stage in the middle channel and the 64-bit chain links, which cross them in 12 um.

West column and pin counts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The west column is 25 x 238 = 5,950 um2. At the cluster's average of 0.16 um2 per cell (4,500 / 28,000), the top's 12,000 cells take about 1,930 um2 (est.), most of them in this column, which leaves room for the fabric's first stage and the clock root.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length
     - Supply
   * - Top, west
     - 525 (fabric 289, tile 136, APB 81, scan 14, clocks and resets 4, ``irq``)
     - 238 um
     - 4,958 M4 slots, fabric on M6 over the top row (1,750 slots)
   * - Top, east
     - 360 (fabric 289, results 71)
     - 238 um
     - As on the west
   * - Cluster, bottom
     - 239
     - 132 um
     - 2,750 M5 slots
   * - Cluster, west and east corners
     - 64 each
     - 13 um below the banks
     - 270 M4 slots each

Long hops
~~~~~~~~~

Distances follow the floorplan below. The distributed RC of an unrepeated M6 wire, 0.38 r c L^2 with the platform's 11.9 ohm/um and 0.176 fF/um, bounds the wire's share of each one-cycle hop (est.).

.. list-table::
   :header-rows: 1

   * - Hop
     - Length
     - Wire RC (est.)
   * - West column to station 2, both directions
     - 440 um
     - 154 ps
   * - Collector to result output slice
     - 582 um
     - 269 ps
   * - Fabric stage to fabric stage, and stage 2 to the east pins
     - 295 um
     - 69 ps
   * - Station to cluster tile port
     - 78 um
     - 5 ps

Each hop has 1,215 ps after the setup uncertainty, and even the longest leaves more than 800 ps for its drivers, repeaters and flops.

Cluster SRAM paths
~~~~~~~~~~~~~~~~~~

The macros' clock-to-output is 218 ps and their setup and hold 50 ps, typical. The 10% derate gives these estimates.

- The load forward (SRAM output to the R-stage operand register) starts 240 ps into the cycle and has 975 ps for wire, the forward mux and setup.
- The tile write from the cluster input register meets a 55 ps setup.
- Hold at the SRAM inputs needs 55 ps plus 10 ps uncertainty of data delay at FF.

Clock latency and tree balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock tree has its root in the west column and a trunk along the horizontal channel to the eight cluster clock pins at the bottom centres. Each cluster has its own tree from its clock pin, with an insertion delay L_c read from the cluster's timing view (about 100 ps at FF in the first estimate).

A default tree would clock the station registers with the cluster pins, one L_c ahead of the cluster's registers. Station-to-cluster hold at FF then fails on every cluster input, about 1,100 endpoints by about 45 ps in the first estimate, and thousands of hold buffers would be needed. We therefore balance the top to the clusters' internal registers.

- Every top ``clk`` register is clocked at T_pin + L_c, where T_pin is the tree's arrival at the cluster clock pins. This covers the distributor, the stations, the collector, the APB block's core side, both slices and the fabric stages.
- L_c is the mean clock arrival at the cluster's registers behind its pin, which is the figure the cluster's port budgets count from. Each timing view carries it for its corner, written with the slew that the top's pin driver gives. The middle of the view's min and max clock tree paths is not used, because it fell 26 ps short of the mean at SS.
- The top's own trunk holds this at SS and FF together. Delay cells and trunk wires scale differently between the corners (a BUFx2 keeps 0.55 of its SS delay at FF, a trunk segment about 0.70 and the cluster's tree 0.65), so a balance at SS alone left the east end and the clusters late at FF (runs record r17). The trunk therefore uses short segments and a mix of two delay cells, chosen for the worse of the two corners.
- The cluster's port budgets are derived against the same latency.

Port budgets count from the mean clock arrival at the registers of the level, so the tree's latency does not eat into them. The sign-off clock check then holds every register on a port path close to that mean at every corner. One balanced group for all top ``clk`` registers meets this by construction, which is why the slices and the fabric stages are in it too. The ``pclk`` registers of the APB block form their own small tree in the west column.

Top-level port budgets
~~~~~~~~~~~~~~~~~~~~~~

Budgets are the external delay on each side of the port, counted from the mean clock arrival at the top's registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load on every port. The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` input and output delay
     - ``shift``
   * - ``tile_*``
     - clk
     - 560 ps
     - 4.0 ns
   * - ``res_*``
     - clk
     - 625 ps
     - 4.0 ns
   * - ``fab_*``
     - clk
     - 500 ps
     - 4.0 ns
   * - ``apb_*``, ``irq``
     - pclk
     - 2.25 ns
     - 4.0 ns
   * - ``scan_*``
     - clk, pclk
     - 40% of the period
     - 4.0 ns

The outside of every top-level port belongs to the chip, so flat timing of the routed levels measures only our side of it (record "Flat timing of run r26"). Our side of an input counts from the port, so the driving cell's delay stays outside, and our side of an output ends at the port with its load. Both count from the mean clock arrival at the top's registers, taken late at SS and early at FF as the SDC's reference pin is. At setup our side has the period less the 35 ps uncertainty and the outside budget. At hold an input may need at most the 0 ps minimum delay, and an output must hold for at least the 10 ps hold uncertainty.

.. list-table:: Our side of the top-level ports in ``func``, run r26 (ps)
   :header-rows: 1

   * - Ports
     - Budget at SS
     - Used at SS
     - Margin at SS
     - Budget at FF
     - Used at FF
     - Margin at FF
   * - ``tile_*`` inputs
     - 655
     - 583.7
     - +71.3
     - 0
     - -16.5
     - +16.5
   * - ``tile_tready``
     - 655
     - 264.5
     - +390.5
     - 10
     - 92.5
     - +82.5
   * - ``res_tready``
     - 590
     - 499.1
     - +90.9
     - 0
     - -22.1
     - +22.1
   * - ``res_*`` outputs
     - 590
     - 392.4
     - +197.6
     - 10
     - 112.9
     - +102.9
   * - ``fab_in_*``
     - 715
     - 425.8
     - +289.2
     - 0
     - -34.4
     - +34.4
   * - ``fab_out_*``
     - 715
     - 563.2
     - +151.8
     - 10
     - 168.6
     - +158.6
   * - APB inputs
     - 2,715
     - 258.2
     - +2,456.8
     - 0
     - -28.1
     - +28.1
   * - APB outputs, ``irq``
     - 2,715
     - 300.7
     - +2,414.3
     - 10
     - 63.0
     - +53.0
   * - ``scan_mode``, ``scan_en``, ``scan_in[4:0]``
     - 715
     - 428.1
     - +286.9
     - 0
     - -28.4
     - +28.4
   * - ``scan_out[4:0]``
     - 715
     - 406.6
     - +308.4
     - 10
     - 62.9
     - +52.9
   * - ``scan_in[5]``
     - 2,965
     - 146.4
     - +2,818.6
     - 0
     - -26.5
     - +26.5
   * - ``scan_out[5]``
     - 2,965
     - 175.6
     - +2,789.4
     - 10
     - 73.3
     - +63.3

Every port keeps its budget. The tightest is the tile inputs' setup, +71.3 ps on our side, against +52.7 ps of slack on the same path. The difference is where the input delay starts. In the flat session the SDC's reference pin is chosen among all registers, and the clusters' registers, which are most of them, arrive 18.8 ps after the top's at SS (late means of 839.2 and 820.4 ps). At FF the least margin is +16.5 ps, on the tile inputs. The figures for ``shift`` are in the record.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every cluster budget counts from the mean clock arrival at the cluster's own registers. The top clocks its stations at T_pin + L_c (see Clock latency and tree balance), so a station edge and a cluster register edge coincide up to the balance error of the top's tree, and a budget is a plain share of the cycle. After the 35 ps setup uncertainty, 1,215 ps remain for the two sides of each port.

We estimated each side from the ASAP7 RVT Liberty at SS for setup and FF for hold, with a 40 ps clock slew and M4 wire at 20 ohm/um and 0.19 fF/um. The station is 78 um from the cluster's bottom-centre ports. Each side gets its own estimate plus half of the slack that the cycle leaves, rounded to 5 ps. The 5% late derate is added to each side's cell and wire delays.

.. list-table:: Path elements
   :header-rows: 1

   * - Element
     - SS (ps)
     - FF (ps)
   * - Register clock-to-output (DFFHQNx2, light load)
     - 97
     - 47
   * - Exchange register clock-to-output, with 8 fF of loads inside the PE
     - 137
     -
   * - Output port buffer (BUFx4)
     - 71
     - 28
   * - Repeater and 78 um of M4, station to cluster pin
     - 79
     - 39
   * - Repeater and 150 um of M4, scan link between neighbouring clusters
     - 140
     -
   * - Chain link across the 12 um channel, with pin access
     - 10
     - 0
   * - Input port buffer (BUFx2) into one register, into the operand select
     - 52, 38
     - 25
   * - Route of 20 um inside the cluster to the input register
     - 11
     - 1
   * - Two mux levels of the neighbour operand select
     - 68
     -
   * - Register setup, rounded up for slow data
     - 30
     -
   * - Register hold
     - 24
     - 14
   * - Clock balance between a station and a cluster, or between two clusters
     - 30
     - 15

Every station port leaves or enters a register on both sides.

.. list-table:: Station budgets at 1,250 ps
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Slack (ps)
     - Budget (ps)
   * - Inputs: ``rst_n``, ``tw_*``, ``cfg_*``, ``rs_credit``, ``sync_go``, ``sync_hold``
     - 215 = 97 + 79 + 9 derate + 30 balance
     - 96 = 52 + 11 + 30 setup + 3 derate
     - 904
     - input 665
   * - Outputs: ``tw_credit``, ``rs_*``, ``sts_*``, ``sync_full``, ``sync_req``
     - 143 = 79 + 30 setup + 4 derate + 30 balance
     - 176 = 97 + 71 + 8 derate
     - 896
     - output 590

A chain link runs from the sender's exchange register through its output buffer and across the channel with no register, then through the receiver's operand select into the operand register that the R stage loads. A scan link runs from the last scan flop of one cluster to the first of the next. The sender's path, the link, the clock balance and the receiver's path share the 1,215 ps, so the two ends of a link must satisfy

   input budget + output budget >= 1,215 + link + balance

.. list-table:: Link budgets at 1,250 ps
   :header-rows: 1

   * - Link
     - Sender (ps)
     - Link (ps)
     - Receiver (ps)
     - Slack (ps)
     - Budget (ps)
   * - Chain: ``chain_*_out`` to ``chain_*_in``
     - 218 = 137 + 71 + 10 derate
     - 10
     - 141 = 38 + 68 + 30 setup + 5 derate
     - 816
     - input 665, output 590
   * - Scan: ``scan_out`` to ``scan_in``
     - 176
     - 140
     - 96
     - 773
     - input 735, output 650

The ends add up to 1,255 ps for the chain links and 1,385 ps for the scan links, which meets both sums exactly.

``scan_en`` has an input budget of 60% of the period (750 ps), which is the top's 40% at its pin plus about 250 ps of repeated wire across the top to the farthest cluster. The top's enable tree takes 945 ps from the pin to the farthest cluster pin at SS (flat timing of run r21), so the enable cannot switch within a functional cycle. It switches only in ``shift``, where it is timed with 6,000 ps outside the cluster at the 10 ns period and keeps +4,538 ps.

Every budget is written as half the period plus a fixed offset (665 ps is half plus 40), so the same split holds in ``shift`` at 10 ns, and the ends of each link still add up.

Hold is checked at FF with a 15 ps balance error, and at SS with 30 ps:

- Inputs have a minimum delay of 30 ps. A station's clock-to-output at FF (47 ps) less the balance error leaves 32 ps.
- Outputs have a minimum delay of -55 ps, so a cluster holds each output for 65 ps after its clock, with the 10 ps hold uncertainty. The station's hold time plus the balance error is at most 54 ps (24 + 30, at SS).
- On a chain or scan link, the sender's 65 ps less the balance error leaves at least 35 ps at the receiver, which covers its 30 ps input assumption.
- ``scan_en`` has a minimum delay of 0, as at the top's pin.

Hold repair meets a whole path's slack and would leave the split between the levels open, so the flows hold each side to its share (``flow/backend/common.tcl``). The cluster repairs its station outputs and ``scan_out`` against a minimum output delay 15 ps below the SDC's, so its side gives the 65 ps with 15 ps to spare. The top repairs the station registers that capture cluster outputs with a hold uncertainty of 20 ps, 10 more than the SDC's, plus whatever the cluster's side of the path gives beyond its 65 ps, measured from the mean register arrival that the cluster's FF view states. The station inputs have no such margin in the cluster's repair.

Setup repair times a whole path against the cycle in the same way, so a side can grow past its share while the path keeps its slack. Cluster 7's ``scan_out`` pins feed the top's ``scan_out[3:0]`` with no register of the top between, and the top's side of that path, its route to the pins and their 500 ps output delay, has the cluster's output budget of 650 ps. The top's ECO stage holds it there (``flow/backend/eco.tcl``, ``ECO_SETUP_BUDGET*`` in ``flow/Makefile.top``). For its SLVT swaps it raises each pin's maximum output delay by what the cluster's side leaves of its 565 ps, counted from the mean register arrival that the cluster's SS view states, so that the path's slack is what the top's side leaves of its share. It keeps 30 ps below the share, because the view ends the cluster's side at its pin, where flat timing ends it at the cluster's last cell, so the cluster's own wire to the pin counts outside only in flat timing.

.. list-table:: Cluster port budgets
   :header-rows: 1

   * - Ports
     - ``func`` max (ps)
     - ``shift`` max (ps)
     - Min (ps)
   * - Station inputs
     - input 665
     - input 5,040
     - 30
   * - Station outputs
     - output 590
     - output 4,965
     - -55
   * - ``chain_prev_in``, ``chain_next_in``
     - input 665
     - input 5,040
     - 30
   * - ``chain_prev_out``, ``chain_next_out``
     - output 590
     - output 4,965
     - -55
   * - ``scan_in``
     - input 735
     - input 5,110
     - 30
   * - ``scan_out``
     - output 650
     - output 5,025
     - -55
   * - ``scan_en``
     - input 750
     - held at 1
     - 0

Every output carries 15 fF, the 78 um of M4 to a station and its input pin. Inputs, ``clk`` included, are driven by a BUFx4_ASAP7_75t_R. The session that writes the cluster's timing views leaves the drivers out, because a driver on ``clk`` would be folded into every arc of the views.

Flat timing of the routed levels shows what each side of a cluster port uses (``scripts/flat_timing/run``; record "Flat timing of run r26"). A path crosses the partition edge at the first leaf pin inside the cluster on an input and at the last leaf pin inside it on an output, so the wire between that pin and the edge counts as outside. Both sides count from the mean clock arrival at the registers of the cluster instance that owns the port, late at SS and early at FF as the SDC's reference pin is taken. At setup the two sides and the slack share the 1,215 ps. At hold the driving side must give at least the split and the receiving side may need at most the split, which is 30 ps on an input and 65 ps on an output (the 10 ps hold uncertainty included). The clock reconvergence credit of a path stays with the side that captures it. Each side's figure is its least margin over the worst path to each endpoint of the group, in all eight clusters. No path here starts or ends at an SRAM. A side past its share fails flat timing unless ``scripts/flat_timing/pending`` lists it with the figure of the run.

.. list-table:: Cluster ports at setup, SS, ``func``, run r26 (ps)
   :header-rows: 1

   * - Ports
     - Outside budget
     - Outside used
     - Margin
     - Inside budget
     - Inside used
     - Margin
   * - Station inputs
     - 665
     - 318.1
     - +346.9
     - 550
     - 316.1
     - +233.9
   * - Station outputs
     - 590
     - 277.2
     - +312.8
     - 625
     - 255.1
     - +369.9
   * - ``chain_prev_in``, ``chain_next_in``
     - 665
     - 334.5
     - +330.5
     - 550
     - 491.8
     - +58.2
   * - ``chain_prev_out``, ``chain_next_out``
     - 590
     - 505.0
     - +85.0
     - 625
     - 326.8
     - +298.2
   * - ``scan_in``
     - 735
     - 700.1
     - +34.9
     - 480
     - 291.1
     - +188.9
   * - ``scan_out``
     - 650
     - 623.0
     - +27.0
     - 565
     - 305.1
     - +259.9

.. list-table:: Cluster ports at hold, FF, ``func``, run r26 (ps)
   :header-rows: 1

   * - Ports
     - Split
     - Outside
     - Margin
     - Inside
     - Margin
   * - Station inputs
     - 30
     - gives 63.7
     - +33.7
     - needs 25.7
     - +4.3
   * - Station outputs
     - 65
     - needs 41.1
     - +23.9
     - gives 75.5
     - +10.5
   * - ``chain_prev_in``, ``chain_next_in``
     - 30
     - gives 79.5
     - +49.5
     - needs -26.6
     - +56.6
   * - ``chain_prev_out``, ``chain_next_out``
     - 65
     - needs -12.1
     - +77.1
     - gives 95.1
     - +30.1
   * - ``scan_in``
     - 30
     - gives 57.6
     - +27.6
     - needs 28.2
     - +1.8
   * - ``scan_out``
     - 65
     - needs 4.2
     - +60.8
     - gives 79.2
     - +14.2

In ``func`` every side keeps to its share. The outside of ``scan_out`` is the tightest at setup after ``scan_in``'s: on cluster 7 it is the top's route to the ``scan_out[3:0]`` pins and their output delay, which the top's ECO stage holds to the share. In ``shift``, where the scan ports carry data, the inside of ``scan_en`` at hold needs 12.5 ps against its split of 0 ps, while its outside gives 370.7 ps. The split is the minimum input delay of ``scan_en`` in the cluster's constraints, and the cluster's own sign-off holds ``scan_en`` at 1 in ``shift`` and does not time it there. That side stays listed in ``scripts/flat_timing/pending`` until the split is changed and the cluster is signed off against it.

The chain inputs' inside is the largest share taken at setup, 491.8 of 550 ps, through the operand select into the R-stage register.

Power estimate
~~~~~~~~~~~~~~

We assume 0.5 uW per placed cell at 800 MHz, which is 0.625 fJ per cell per cycle and covers switching, internal power, the clock tree and leakage (est.). The signoff power run on the workload replaces it.

.. list-table::
   :header-rows: 1

   * - Item
     - Power (est.)
   * - Cluster cells, 28,000 x 0.5 uW
     - 14.0 mW
   * - Cluster macros, 2 x 3.0 + 2.0 mW
     - 8.0 mW
   * - One cluster
     - 22.0 mW
   * - Eight clusters
     - 176 mW
   * - Top cells, 12,000 x 0.5 uW
     - 6.0 mW
   * - Total
     - 182 mW

We convert power to current at 0.63 V, which overstates the current slightly. A cluster then draws 34.9 mA, or 2.36 uA/um2 over its 14,784 um2, and the array 289 mA.

IR-drop budget
~~~~~~~~~~~~~~

The static drop limit is 3% per rail, and the levels' drops add. We plan in millivolts at the SS corner, 0.63 V, because it gives the smallest budget (0.7 V nominal would give 21 mV).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Budget at 0.63 V
     - Measured from
   * - Cluster
     - 1.0%
     - 6.3 mV
     - The points where the top's M6 straps cross the cluster's M5 straps
   * - Top
     - 2.0%
     - 12.6 mV
     - The bumps
   * - Total
     - 3.0%
     - 18.9 mV
     -

Strap pitches
~~~~~~~~~~~~~

Each strap segment is fed at both ends and loaded evenly, and its drop is j r L^2 / 8, with j the current per um of strap, r its resistance per um and L the distance between feeds. Resistances come from the platform's extraction values (M1 70.4, M2 46.2, M5 19.3, M6 11.9 and M7 12.5 ohm/um at minimum width, so 0.46, 0.38 and 0.40 ohm per square on M5, M6 and M7). M8 and M9 have no figure. We take M7's 0.40 ohm per square for them.

Inside the cluster, cells draw 22.2 mA over 14,784 - 3,511 = 11,273 um2, or 1.97 uA/um2. The instruction SRAM draws 3.17 mA over 702 um2, or 4.52 uA/um2, the densest load.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, pitch per net
     - Fed every
     - j
     - Drop (est.)
   * - M1 and M2 rails (parallel, 27.9 ohm/um)
     - 0.018 um, 0.54 um
     - 5.4 um (M5)
     - 1.06 uA/um
     - 0.11 mV
   * - V2 to V4, one cut each (46.2 ohm)
     -
     - 5.4 um
     - 5.7 uA per stack
     - 0.27 mV
   * - M5 over cells (3.86 ohm/um)
     - 0.12 um, 5.4 um
     - 10.8 um (M6)
     - 10.6 uA/um
     - 0.60 mV
   * - M5 over the instruction SRAM
     - 0.12 um, 5.4 um
     - 10.8 um (M6)
     - 24.4 uA/um
     - 1.37 mV
   * - Cluster, worst path (macro's own grid excluded)
     -
     -
     -
     - 1.37 mV of 6.3 mV

A VDD and VSS pair of M5 straps every 10.8 um would already meet the budget, with 2.16 mV over cells and 2.75 mV over the instruction SRAM. The power figure behind these drops is only an estimate, though, and at twice that power the 10.8 um pitch would reach 5.5 mV over the instruction SRAM. We take the pair every 5.4 um, which stays below 3 mV at twice the estimate and costs about 8% of the M5 tracks. The bottom-edge pins sit on M5 tracks clear of these straps.

The top's mesh is loaded at the cluster density, 2.36 uA/um2, everywhere. VDD bumps sit on a 50 um grid and VSS bumps on a second 50 um grid offset by 25 um in x and y. M9 straps run over the bump columns, and every M9 strap meets a bump of its net every 50 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, pitch per net
     - Fed every
     - j
     - Drop (est.)
   * - M6 (1.32 ohm/um)
     - 0.288 um, 10.8 um
     - 10.8 um (M7)
     - 25.5 uA/um
     - 0.49 mV
   * - M7 (1.39 ohm/um)
     - 0.288 um, 10.8 um
     - 10.8 um (M8)
     - 25.5 uA/um
     - 0.52 mV
   * - M8 (0.20 ohm/um)
     - 2.0 um (the layer's maximum), 10.8 um
     - 50 um (M9)
     - 25.5 uA/um
     - 1.60 mV
   * - M9, two straps per bump column (0.10 ohm/um)
     - 2 x 2.0 um, 50 um
     - 50 um (bumps)
     - 118 uA/um
     - 3.69 mV
   * - V5 to V8
     -
     -
     -
     - 2.0 mV allowed
   * - Top, worst path
     -
     -
     -
     - 8.3 mV of 12.6 mV

The 4.3 mV left covers current crowding at the bumps and uneven load, which this model leaves out. One VDD bump serves 50 x 50 um, or 5.9 mA at the cluster density. The signoff IR runs on the routed grids judge the result.

Each bump lands on a pad at least 16 um square, centred on its site, which covers both M9 straps of its column. The IR runs feed each strap all along the pad, at points 2 um apart, rather than at a single point, which would force the whole bump current through one spot of the M9 strap.

In the horizontal channel, the M5 straps stop 2 um short of the clusters' pin fields, so that a wire leaving a cluster pin can turn onto M4 or M6 first. The cells in the rest of the channel keep their M5 straps, which tie their rails to the M6 straps that cross the channel.

Floorplan
---------

Die
~~~

.. list-table::
   :header-rows: 1

   * - Row
     - Clusters, west to east
     - Orientation
     - Lower left corners (x)
     - y
   * - Top
     - 0, 1, 2, 3
     - R0
     - 25, 169, 313, 457
     - 125
   * - Bottom
     - 7, 6, 5, 4
     - R180
     - 25, 169, 313, 457
     - 1

- The chain runs from cluster 0 east to 3, turns at the east end and runs from 4 west to 7. With R180 the master's bottom edge faces the horizontal channel in both rows.
- Chain ports sit at the master's bottom corners. Neighbours in a row meet across a 12 um vertical channel. The ports of clusters 3 and 4 meet across the horizontal channel in the east strip, about 25 um apart. The turnaround is one cycle like every other link.
- The top ties cluster 0's ``chain_prev_in`` and cluster 7's ``chain_next_in`` to 0.
- West edge pins are the clocks, resets, tile stream, APB, ``irq``, fabric in and scan. East edge pins are the results and fabric out. Fabric pins are at the same heights on both edges, over the top row (y from 125 to 237 um). No top-level signal passes through a partition.
- The west column holds the tile input slice, distributor, collector, APB block, reset synchronizers, the first fabric stage and the clock root.
- The horizontal channel holds station 1 at its crossing with the first vertical channel (x 157 to 169 um), station 2 at the third (x 445 to 457 um), the clock trunk and, at its east end, the result output slice.
- The vertical channels hold fabric repeaters, and the middle one (x 301 to 313 um) the second fabric stage.
- Channel rows are 12 um long, which the stock tap step skips next to macros, so the floorplan script places those taps.

Cluster master
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Pins face
   * - Tile bank 0
     - MY
     - 0, 12.96
     - East
   * - Tile bank 1
     - R0
     - W - 16.74, 12.96
     - West
   * - Instruction SRAM
     - R0
     - centred, H - 42.12
     - West

W and H are the outline's width and height. The banks' bottoms sit six steps of the 2.16 um macro grid above the bottom edge, which puts their M4 pins on M4 tracks. Bank 1 ends 0.02 um short of the east edge, at the nearest site boundary, and the instruction SRAM 0.12 um below the top edge, on the same grid.

- The PEs fill the area between the banks in two columns, PE0 to PE3 up the west side and PE4 to PE7 down the east side. Neighbours are adjacent, and PE0 and PE7 sit at the bottom corners beside the chain ports.
- The reduction unit is at the centre of the PE area, which keeps the one-cycle path from the eight PE result registers short.
- The tile input registers and the prefetch engine are at the bottom centre beside the tile, register and result ports. The sequencer sits under the instruction SRAM.
- Cluster pins are on M5 along the bottom edge and on M4 at the corners.
- Standard-cell rows stop 2 um short of every macro edge that faces the core, to leave room for pin access on M4 and for the strap vias. This is the keep-out that the floorplan check holds.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - Cluster
     - M1 to M5
     - M1 and M2 rails, M5 straps and M5 power pins
   * - Top
     - M1 to M7 in its own areas, only M6 and M7 over partitions
     - Rails and M5 straps in its own areas, M6 and M7 straps everywhere (landing on the cluster M5 pins), M8 and M9 mesh, bumps on M9

Bus plan
--------

The plan below is read from the routed levels of run r20 by the flat timing script (record "Flat timing of run r20"). Worst stage slacks come from flat timing with both levels' extracted parasitics, setup at SS and hold at FF, in ``func``, and the scan links in ``shift``, the mode in which they carry data. No stage of a bus starts or ends at an SRAM. Layers give each layer's share of the routed length of the bus's top-level nets, read from the routed top. Repeaters count the buffers and inverters that the flow inserted on those nets between the bus's stage registers, with its hold buffers given apart. Buffers and inverters that synthesis left inside the units, such as the inverters beside flops that have only an inverted output, are counted in the record.

No bus needs a feedthrough, because no top-level signal passes through a partition, and flat timing checks this in two ways. Every net on a cluster output, followed through its repeaters, ends at the top's own cells or ports, or at the facing chain or scan input of the neighbour (888 cluster outputs traced). No timed path passes through an input and an output of one cluster.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - Stations or stages
     - Layers
     - Repeaters
     - Feedthroughs
     - Worst stage setup (ps)
     - Worst stage hold (ps)
   * - Tile stream
     - 135 in, ``tile_tready`` out
     - Tile input slice and distributor in the west column
     - M3 33%, M4 25%, M5 21%, M2 10% of 6.2 mm
     - 136 and 498 hold buffers
     - None
     - +9.8 (input ports)
     - +42.9 (input ports)
   * - Tile write and register bus, station 1
     - 188 station registers
     - Distributor, station 1, cluster input register of clusters 0, 1, 6 and 7
     - M6 44%, M7 16%, M4 15%, M2 14% of 123.7 mm
     - 358
     - None
     - +613.1 (station to clusters)
     - +15.0 (west column to station)
   * - Tile write and register bus, station 2
     - 188 station registers
     - Distributor, station 2, cluster input register of clusters 2 to 5
     - M6 41%, M4 26%, M2 17%, M7 7% of 158.5 mm
     - 358
     - None
     - +492.4 (west column to station)
     - +39.8 (station to clusters)
   * - Results, credits, status, sync levels
     - 43 out and 3 in per cluster
     - Cluster flop, station register, west column, and the reverse for ``rs_credit``, ``sync_go`` and ``sync_hold``
     - M6 42%, M2 22%, M4 15%, M7 12% of 198.3 mm
     - 23
     - None
     - +73.6 (station 2 to west column, ``tw_credit``)
     - +18.6 (cluster to station 1, status)
   * - Result stream
     - 70 out, ``res_tready`` in
     - Collector register, output slice at the east end
     - M6 61%, M4 12%, M7 12%, M2 10% of 57.8 mm
     - 72 and 3 hold buffers
     - None
     - +81.1 (``res_tready``)
     - +22.4 (``res_tready``)
   * - Chain links
     - 32 each way per link
     - None, register to register in one cycle
     - M4 73%, M7 12%, M5 11% of 6.3 mm
     - 0
     - None
     - +459.9 (clusters 6 to 7), turnaround +507.1
     - +103.2, turnaround +156.7
   * - Fabric bus
     - 289
     - West column stage, middle channel stage
     - M6 75%, M7 9%, M2 7% of 241.4 mm
     - 1,457 and 1,150 hold buffers
     - None
     - +223.9 (output ports)
     - +45.7 (input ports)
   * - APB and ``irq``
     - 47 in, 35 out
     - APB block at the west pins, two-flop synchronizers between ``pclk`` and ``clk``
     - M3 36%, M5 25%, M4 23%, M2 8% of 1.4 mm
     - 79 and 43 hold buffers
     - None
     - +1,002.1 (``clk`` to ``pclk`` crossing, 1,250 ps bound)
     - +23.5 (input ports)
   * - Scan links, in ``shift``
     - 4 per cluster link, top chains 4 and 5
     - None between clusters, last scan flop to the next cluster's first
     - M6 38%, M3 18%, M2 17%, M7 11% of 15.0 mm
     - 178 and 10 hold buffers
     - None
     - +5,526.6 (``scan_in[5:4]``), cluster to cluster +9,224.5
     - +29.0 (``scan_in[5:4]``), cluster to cluster +89.8
   * - Reset distribution
     - 1 per station
     - Synchronizer and stretch in the west column, station register, cluster input register
     - M6 41%, M2 18%, M3 16%, M7 10%, M4 10% of 3.0 mm
     - 9
     - None
     - +322.0 (stretch to the top's own registers)
     - +22.2 (stretch to the top's own registers)

Every stage meets its timing. The least setup margin is on the tile inputs, whose budget counts from the clusters' later mean in flat timing (see Top-level port budgets). The least hold margin is the tile write from the west column to station 1, +15.0 ps. The fabric bus carries the most, 1,457 inserted buffers and inverters, its port buffers among them, and 1,150 hold buffers behind its input pins.

The fabric bus belongs to the fabric and has no backpressure. Its flops have no reset. A core reset alone drops no beat, and ``fab_out_valid`` is known two cycles after ``fab_in_valid`` is. The first stage sits in the west column beside the pins and the second in the middle vertical channel, which splits the crossing of the die into two hops of about 360 um, each with its repeaters in the vertical channels. Three stages are allowed, and the spare one is kept for the flat run's findings.

Verification
------------

The reference model in ``model/`` is written from the interface note before the RTL. It executes bundles for a group of clusters with the chain, rejects illegal bundles, and predicts every result word per cluster, every reduced word and every register read. The self-checking testbench ``pea_tb`` is written from the same note. It imports the model's package and its own but none of the RTL's, and it reaches the design only through the ports of ``pea_top``, so it tests the clusters in place. A stream checker at the tile port asserts the SIMD ordering rule for groups in every run. The rule's extension to the clusters that ``COLLECT`` reduces together is not checked by it.

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - What it checks
   * - ``workload``
     - Sustained broadcast kernel with chain exchange and histograms. Prints ``FIGURE refill_cycles`` (at most 256) and ``FIGURE issue_permille`` (1,000 for the lowest cluster) and gives the activity for power
   * - ``core_reset``
     - ``rst_n`` alone mid-tile, mid-access and with fabric traffic. Credits, ``apb_pslverr``, every fabric beat in order, an access in the first ``pclk`` cycle after the release. Then ``rst_n`` while ``res_tready`` has been low long enough to fill the result path, after which no result word may leave
   * - ``apb_reset``
     - ``presetn`` alone mid-access, a write handed to the core completes, an access in the first cycle after the release
   * - ``short_reset``
     - A core reset of the shortest kind during a waiting APB read and a waiting write, then the first swap with its credits counted. ``apb_pready`` returns with ``apb_pslverr``
   * - ``backpressure``
     - Long ``res_tready`` low with APB reads of counters and cluster registers, group hold
   * - ``skew``
     - Per-cluster tiles with skewed arrival in a group with chain exchange
   * - ``prog_running``
     - Program beats to a running cluster, ``ERROR`` and ``irq``, kernel result unchanged
   * - ``late_start``
     - Program, three tiles, then ``START``, and a ``START`` during back-to-back broadcasts. ``START`` to running clusters and to groups whose member drains after a halt, repeated ``START`` of an idle cluster whose last group shared a member with a running group that reads across its link, and random group partitions with idle clusters started alone
   * - ``mask``
     - Masked PEs, stores written whatever the mask
   * - ``illegal``
     - Legal and illegal bundles in every cluster, with ``CAUSE``, ``CTRL``, ``ERROR`` and ``irq`` against the model
   * - ``rf_depth``
     - A kernel on every register specifier up to ``RF_DEPTH`` in all clusters
   * - ``collect``
     - Pass-mode interleaving under group hold, sum and max modes, ``COLLECT`` changed with words waiting. Reduced sums below -2^31, between 2^31 and 2^32 and above 2^32, which must each occur

Sign-off is the installed ``signoff`` command with ``signoff/pea_cluster.toml`` and ``signoff/pea_top.toml``, which include the locked limits. CI runs ``signoff run ... --only lock,design,bench`` on every landing, with mutants from the first passing bench and coverage from RTL freeze, plus ``--early`` on each level and the flow through the cluster's global placement. ``make signoff`` rebuilds both levels to GDS and runs the command at each level and the scripts below. Each script fails when it cannot run.

.. list-table::
   :header-rows: 1

   * - Own script
     - Passes when
   * - Scan shift simulation
     - A pattern shifted through each of the six chains on the final netlists returns after the chain's length, with the chain's known inversions
   * - Four-state reset simulation (Icarus)
     - From an unknown state, after both resets, no control output of the top or a cluster is unknown, and ``fab_out_valid`` is known two cycles after ``fab_in_valid`` is
   * - Latency count
     - The register stages on the final netlists equal the Fixed latencies table, the same for every cluster
   * - SLVT share
     - At most 35% of the cells at each level are SLVT
   * - Utilization and channels
     - Cluster utilization 53.5% to 54.5%, every channel at most 12 um
   * - Floorplan rules
     - Macro positions and orientations, keep-outs, pin sides, chain adjacency, chain order and routing layers as in Floorplan
   * - Flat timing
     - Both levels with their extracted parasitics, both modes, setup at SS and hold at FF, no negative slack. It also writes each port group's budget use on both sides and the bus plan's stages, layers, repeaters and worst slacks
   * - Hand-off views (``make handoff``)
     - Every view reads back, and the top's netlist with the cluster's Liberty, the SPEF and the written SDC gives sign-off's setup and hold slacks within 2 ps at SS and FF in both modes, as does the cluster's netlist with its own views
