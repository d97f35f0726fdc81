Mendong-PEA design review
=========================

R1 to R12 are faults of the plan found before design work, from the requirements and the plan alone. Concrete cases were worked through the plan step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards) and its budgets recomputed, and a fault is listed only with a failing case that shows it. The plan was then fixed.

R13 to R16 were found afterwards in the fixed plan, again from the plan and the requirements alone, and nothing was run to find them.

The last column names the testbench run (``+test=`` name) or the run record in ``runs/`` that covers each fix. Runs marked passed passed on the RTL at ``RF_DEPTH`` 4 (see the runs table for the commit). Rows written before the layouts existed name what covered them then. The four-state reset simulation, the clock trees and flat timing have since passed on the routed levels of run r20.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``rst_n`` asserts after the core has acknowledged an APB write but before the acknowledge reaches ``pclk``. ``apb_pready`` stays low through the reset and the write is repeated after it. With ``presetn`` alone, the cleared holding registers write 0 to address 0. A core reset during a read returns mixed bits with no error
     - serious
     - Four-phase handshake. A core-in-reset flag synchronized into ``pclk`` answers accesses at once with ``apb_pslverr``. After reset the core acts on a request only once it has seen it low. The held address, data and read data have no reset
     - ``core_reset``, ``apb_reset``, ``short_reset`` (passed)
   * - R2
     - A core reset alone cleared the fabric pipe's valid flops. Beats in flight and beats arriving during the reset were lost, on a bus that has no backpressure and is not ours to reset
     - serious
     - The fabric pipe has no reset. Its valid output is known two cycles after ``fab_in_valid`` is
     - Fabric monitor in every run, ``core_reset`` (passed). Four-state reset simulation on the final netlists (passed, runs/r20)
   * - R3
     - With ``res_tready`` held low the result FIFOs and collector credits fill, and an APB read of a counter or a cluster register waits behind the results for ever. In reduce mode a halted cluster blocks it in the same way
     - serious
     - The counters are in the top, counted from status strobes. Cluster register reads return through a one-entry response register that bypasses the FIFO and its credits, into a collector slot that is always free
     - ``backpressure`` (passed)
   * - R4
     - A clock gate that is closed during reset, or holds an unknown enable at power-up, leaves its registers stale or unknown under a synchronous reset. A stale bank-full flag after ``rst_n`` alone caused a false swap, a third credit and an overwritten bank
     - serious
     - Every clock gate opens while reset is asserted. The core reset lasts at least four cycles at the clusters
     - ``core_reset`` mid-tile with credits counted (passed). Four-state reset simulation on the final netlists (passed, runs/r20)
   * - R5
     - A program beat for a running cluster meets a fetch at the single-port instruction SRAM. Either the fetch returns the old word or the write is lost, and the loop runs a mix of old and new bundles
     - serious
     - Program beats are written only into halted clusters. A beat for a running cluster is dropped and sets ``ERROR.PROG_RUNNING``, which can raise ``irq``
     - ``prog_running`` (passed)
   * - R6
     - Result backpressure or per-cluster tiles stall the clusters of a group in different cycles. Cluster 3's PE 7 then reads cluster 4's exchange pair one bundle out of step, and the results are wrong with no error
     - serious
     - Group stall. Each cluster drives ``sync_full`` and ``sync_req``, the top returns ``sync_go`` and ``sync_hold`` to every member in the same cycle, and the sequencers stall only on these
     - ``skew``, ``backpressure`` and ``workload``, all with chain exchange in the kernel (passed)
   * - R7
     - ``tile_tready`` depended on the ``tile_tdest`` of the beat at the pins. The path had 1,250 - 560 - 560 - 35 = 95 ps and needs about 200 ps at SS
     - serious
     - An input slice at the west pins, so ``tile_tready`` comes from a flop. As built, the slice holds one beat and the flop is set from the pins and the credits, since a tile without a credit is never taken
     - Top placed timing, ``func`` at SS, ``tile_*`` paths, in ``runs/`` (placed only, no clock tree)
   * - R8
     - A start sent in the tile stream behind a tile that waits for a credit never arrives, because only a running kernel returns credits. ``tile_tready`` stays low for ever
     - moderate
     - Register writes and read requests come from APB on their own bus (``cfg_*``) through the stations. They never wait behind a tile and never take a tile beat's cycle. Both banks are free after reset, which gives two credits per cluster
     - ``late_start`` (passed)
   * - R9
     - A bundle with a store and busy ALU, SCB and MAC slots needed seven register-file reads from six read ports
     - moderate
     - Store data is read over the MAC's second port, and the reference model rejects bundles that break this
     - Model tests of bundle legality, ``illegal``, and the store kernels of ``mask`` (passed)
   * - R10
     - A store with some PEs masked overwrote their columns, because the tile macro has no write mask
     - moderate
     - Stores are written whatever the mask. The mask gates register writes, accumulator updates and reduction inputs
     - ``mask`` (passed)
   * - R11
     - With a default top clock tree the station registers are clocked with the cluster clock pins, one cluster insertion delay (about 100 ps at FF) ahead of the cluster's registers. Station-to-cluster hold misses by about 45 ps on 1,136 endpoints and needs 2,300 to 3,400 hold buffers
     - moderate
     - The top tree is balanced to the clusters' internal registers, with the insertion delay taken from the cluster's timing view. The cluster's port budgets use the same latency
     - Top CTS run and flat timing at FF with the hold buffer count. The first top tree (runs/r07) balanced the registers to the cluster pins plus the view's insertion delay, but spread them over 440 ps, and hold repair ran out of buffers at 6,795. The top's own trunk (runs/r09) balances every fence and every cluster's registers within 17 ps at SS on estimated wires, and hold repair finished with 4,364 buffers. In flat timing on the routed top (runs/r10) every station-to-cluster stage keeps at least 16 ps of hold at FF; the worst hold miss, -24.3 ps, is a scan output port of the west column
   * - R12
     - At ``RF_DEPTH`` 12, register specifiers 12 to 15 had no register behind them
     - moderate
     - A specifier at or above ``RF_DEPTH`` reads zero and writes nothing
     - ``rf_depth`` at the chosen depth of 4, and the model tests at 8 and 12 (passed)
   * - R13
     - After reset, two tiles fill banks 0 and 1. The first ``WAIT`` takes bank 0 and returns a credit for bank 1 as the bank the PEs leave, and the next tile overwrites bank 1 before it has been read
     - serious
     - The PEs own no bank after reset. The first ``WAIT`` takes the bank filled first and returns no credit. Every later ``WAIT`` returns the bank that the PEs leave
     - ``core_reset`` and ``short_reset`` read ``CREDITS`` after the first swap, model tests (passed)
   * - R14
     - A four-cycle core reset lasts 5.0 ns, one ``pclk`` period, and the two-flop synchronizer of the core-in-reset flag can miss it. An access in flight then waits for an acknowledge that the reset has cleared, and ``apb_pready`` stays low until ``presetn``
     - serious
     - The flag stays set in the core domain until its synchronized copy has returned from ``pclk``
     - ``short_reset`` (passed)
   * - R15
     - In pass mode the collector kept one cluster's words together until its ``rs_last``. When another member of that cluster's group had asked for a hold, the group stalled before the last word, and the collector never took words from the member whose FIFO was full. The group hold never cleared
     - serious
     - Pass-through words are arbitrated one word at a time, round robin, and never wait for ``rs_last``. Receivers separate the words by ``res_tid``
     - ``collect``, two grouped clusters sending 48-word packets with ``res_tready`` high (passed)
   * - R16
     - A stream that sends a SIMD group its tiles cluster by cluster (all of cluster 0's tiles, then cluster 1's) leaves cluster 0's third tile waiting for a credit that only a group swap returns, while the swap waits for cluster 1's tile queued behind it
     - moderate
     - No hardware fix. The distributor serves the stream in order and would need to buffer whole tiles to reorder it. The tile port carries an ordering rule instead, tile n to every member before tile n+1 to any, and the testbench's stream checker asserts it
     - Stream checker in every run, ``skew`` (passed)

The cases behind R1 to R12 showed no fault in these parts of the plan:

- The broadcast path of three register stages, equal in all clusters
- The chain links and the R180 row turnaround, all register to register in one cycle over about 12 um
- The fabric bus in two stages
- The cluster outline of 132 x 112 um at 54.2% utilization, and the die of 599 x 238 um at 2.52 to 1
- The pin counts on every edge
- The long top-level hops, the reduction path and the SRAM paths at SS
- The split of the IR-drop limit between the levels
