Mendong-PEA interface
=====================

This note gives everything that is seen at the ports and registers of ``pea_top`` and of the ``pea_cluster`` partition, and the instruction set that the clusters run. The testbench and the reference model are written from it. Sizes and timing of the implementation are in the specification.

Top-level ports
---------------

All ``clk`` ports are sampled and launched on the rising edge of ``clk``. APB ports and ``irq`` are on ``pclk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5.0 ns in ``func``, 10 ns in ``shift``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``tile_tdata``
     - in
     - 128
     - clk
     - One tile-bank row, or one bundle in bits 63:0
   * - ``tile_tvalid``, ``tile_tready``
     - in, out
     - 1, 1
     - clk
     - AXI4-Stream handshake, ``tile_tready`` comes from a flop
   * - ``tile_tlast``
     - in
     - 1
     - clk
     - Last beat of a tile or program packet
   * - ``tile_tdest``
     - in
     - 4
     - clk
     - 0 to 7 one cluster, 15 broadcast to every enabled cluster, 8 to 14 reserved
   * - ``tile_tuser``
     - in
     - 1
     - clk
     - 0 tile data, 1 program
   * - ``res_tdata``
     - out
     - 64
     - clk
     - Result word
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1, 1
     - clk
     - AXI4-Stream handshake, ``res_tready`` is registered at the pins
   * - ``res_tlast``
     - out
     - 1
     - clk
     - Copy of the cluster's last flag (see the collector)
   * - ``res_tid``
     - out
     - 4
     - clk
     - 0 to 7 source cluster, 8 reduced word
   * - ``fab_in_data``, ``fab_in_side``, ``fab_in_valid``
     - in
     - 256, 32, 1
     - clk
     - Fabric read-data bus from the west
   * - ``fab_out_data``, ``fab_out_side``, ``fab_out_valid``
     - out
     - 256, 32, 1
     - clk
     - The same bus, two cycles later, to the east
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - pclk
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - pclk
     - APB3 response
   * - ``irq``
     - out
     - 1
     - pclk
     - Level interrupt, high while ``ERROR & IRQ_ENABLE`` is not zero
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - Test mode and shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - clk, pclk
     - Chains 0 to 3 run through the clusters in chain order, chain 4 is the top's ``clk`` chain and chain 5 its ``pclk`` chain

Tile stream
~~~~~~~~~~~

A packet is one tile or one program, ended by ``tile_tlast``. Beat k of a tile is written to row k of the addressed clusters' idle tile bank, and PE p receives bits ``16p+15:16p``. Beat k of a program is written to instruction address k, from bits 63:0. A packet normally has 1 to 256 beats. A longer one wraps to row 0 (or instruction address 0) and overwrites, and rows that a short tile does not write keep their old contents.

The distributor keeps a bank credit count per cluster, 2 after a core reset. A tile starts only when every addressed cluster has a credit, and then takes one from each. Once every addressed cluster has its credit, a tile is accepted at one beat per cycle, so a 256-beat broadcast takes exactly 256 cycles at the port when ``tile_tvalid`` stays high. The first beat of a tile is taken only when every addressed cluster has a credit. A first beat that arrives while ``tile_tready`` is low is checked against the credits from the next cycle on, so ``tile_tready`` rises no earlier than two cycles after it arrives. After a one-beat tile is taken, ``tile_tready`` stays high in the next cycle only if every cluster then holds two credits, and otherwise drops for at least one cycle. Program packets need no credit. A program beat is written only into halted clusters with no ``START`` waiting. For a running cluster, or one whose ``START`` waits for its group, it is consumed and dropped, and ``ERROR.PROG_RUNNING`` is set. Beats with ``tile_tdest`` from 8 to 14 are consumed and dropped, and set ``ERROR.BAD_DEST``. A broadcast goes to the clusters whose ``ENABLE`` bit is set when its first beat is accepted. A broadcast with no enabled cluster is consumed and dropped without an error.

Ordering rule for a SIMD group: tile n must be sent to every member of a group before tile n+1 is sent to any member. The clusters named in ``COLLECT[15:8]`` and the groups they belong to count as one group for this rule. Broadcasts keep this rule by construction. A stream that breaks it can deadlock the group, because a member's swap waits for every member's idle bank to be full.

Result stream
~~~~~~~~~~~~~

``res_tdata`` carries one 32-bit result word per beat in pass mode, zero-extended to 64 bits. In the reduce modes it carries the 64-bit reduced value (see ``COLLECT``). The collector arbitrates pass-through words one word at a time, round robin over the clusters, and never waits for a cluster's last flag, so words of different clusters may interleave. The receiver separates them by ``res_tid``. ``res_tlast`` is the last flag of the word that the cluster's ``SEND`` set. It is low whenever ``res_tvalid`` is low outside reset.

Fabric bus
~~~~~~~~~~

``fab_out_*`` equals ``fab_in_*`` delayed by exactly two ``clk`` cycles. The pipe has no reset and no backpressure, so a core reset does not disturb it. ``fab_out_valid`` is known two cycles after ``fab_in_valid`` is.

APB
~~~

APB3 with wait states. Each access takes at least four ``pclk`` cycles, since it crosses into the core domain by a four-phase handshake. At the rated clocks an access outside resets takes at most eight ``pclk`` cycles (40 ns) from the start of its setup phase. That is a cluster register read that starts as soon as the previous access has completed. ``apb_pslverr`` is set for an unmapped address, and for every access made while the core domain is in reset or has not yet come out of it. Such an access completes without reaching a register. An access that the core had already acknowledged when a core reset asserted may complete without ``apb_pslverr``. Its write took effect before the reset and is undone by it. No access is ever carried out after the reset that met it. Reads of write-only registers return 0.

Top register map
----------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50454101
     - Block identifier
   * - 0x004
     - ``ENABLE``
     - RW
     - 0xFF
     - [7:0] clusters that receive broadcasts
   * - 0x008
     - ``START``
     - WO
     -
     - [7:0] clusters to start together as one SIMD group
   * - 0x00C
     - ``HALT``
     - WO
     -
     - [7:0] clusters to halt
   * - 0x010
     - ``STATUS``
     - RO
     -
     - [7:0] running, [15:8] halted, [23:16] cluster error
   * - 0x014
     - ``ERROR``
     - RW1C
     - 0
     - [7:0] cluster error seen (set in every cycle in which the cluster's error flag is high), [8] ``PROG_RUNNING``, [9] ``BAD_DEST``
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [9:0] enables for the ``ERROR`` bits
   * - 0x01C
     - ``COLLECT``
     - RW
     - 0
     - [1:0] mode (0 pass, 1 sum, 2 max, 3 as 0), [15:8] clusters reduced
   * - 0x020
     - ``CREDITS``
     - RO
     - 0xAAAA
     - [2c+1:2c] bank credits that the distributor holds for cluster c; a tile's credits leave this count one cycle after its first beat is accepted
   * - 0x024
     - ``COUNT_CLEAR``
     - WO
     -
     - [7:0] clear the three counters of these clusters
   * - 0x100 + 16c
     - ``ACTIVE``\ c
     - RO
     - 0
     - Cycles in which cluster c was running
   * - 0x104 + 16c
     - ``ISSUE``\ c
     - RO
     - 0
     - Bundles that cluster c issued
   * - 0x108 + 16c
     - ``STALL``\ c
     - RO
     - 0
     - Cycles in which cluster c was running and issued no bundle
   * - 0x800 + 256c + 4r
     - cluster window
     - RW
     -
     - Cluster c's register r (r from 0 to 63)

Every other offset is unmapped. Counters are 32 bits and wrap. ``ACTIVE`` equals ``ISSUE`` plus ``STALL`` for every cluster. A strobe that a cluster drives in a cycle is counted two ``clk`` cycles later, after one station register and one register in the APB block.

``START`` sends one register-bus write of ``CTRL.START`` to every named cluster in the same cycle, and a write of ``CTRL.START`` through a cluster window sends one to that cluster alone. The named clusters that take the ``START`` form its group and leave the groups they were in, and a cluster that ignores it, because it is running, keeps its group. Every cluster is therefore in exactly one group. The top learns which clusters took a ``START`` from their status five cycles after the write. Until then it holds the named clusters and every member of the groups they are in with a group stall and no swap, for five cycles at the clusters, so that each group still stalls as one. The clusters that took a ``START`` stay halted until every one of them is halted, and then start in the same cycle. ``HALT`` sends ``CTRL.HALT`` to every named cluster in the same cycle.

In the reduce modes the collector waits until every cluster named in ``COLLECT[15:8]`` has a word, takes one word from each, and sends one beat with ``res_tid`` 8. With no cluster named, no reduced beat is sent. Sum mode adds the words as signed 32-bit numbers into a 64-bit sum. Max mode takes the signed maximum, sign-extended to 64 bits. A histogram is reduced bin by bin in sum mode, because every cluster sends its bins in the same order. ``res_tlast`` of a reduced word is the last flag of the word from the lowest-numbered cluster in the set. Clusters outside the set pass through as in pass mode. Changing ``COLLECT`` while words are waiting is allowed, and the new mode applies from the next word that the collector picks. Up to six beats that the collector picked before the change can still leave after it.

``irq`` is ``|(ERROR & IRQ_ENABLE)``, registered in the core domain and carried into ``pclk`` by a two-flop synchronizer and a register, so it follows the core state by one ``clk`` cycle and two to three ``pclk`` cycles.

Cluster register map
--------------------

Cluster registers are reached through the top's cluster window. The register bus never waits behind a tile. A read on ``cfg_*`` returns on ``rs_*`` three cycles later, through a one-entry response register that bypasses the result FIFO and its credits.

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Fields
   * - 0
     - ``CTRL``
     - RW
     - Write: [0] ``START``, [1] ``HALT``, [2] ``CLEAR_ERROR``. Read: [0] running, [1] halted, [2] error
   * - 1
     - ``PC``
     - RO
     - [7:0] address of the bundle in the decode stage, which is the ``HALT`` or illegal bundle after the cluster has stopped on one
   * - 2
     - ``ADDR``
     - RO
     - [7:0] tile-bank address register
   * - 3
     - ``BANKS``
     - RO
     - [0] bank 0 full, [1] bank 1 full, [2] a bank is active, [3] active bank, [4] next bank to fill, [5] next bank to take. A bank reads full from its tile's last row until the ``WAIT`` that frees it
   * - 4 to 7
     - ``PARAM0`` to ``PARAM3``
     - RW
     - [15:0] kernel parameter, read by the ALU's ``LDP``, reset to 0
   * - 8
     - ``SUM``
     - RO
     - Running sum
   * - 9
     - ``MAX``
     - RO
     - Running maximum
   * - 10
     - ``FIFO``
     - RO
     - [4:0] words in the result FIFO, [9:8] result credits held
   * - 11
     - ``CAUSE``
     - RO
     - [0] illegal bundle, [1] result FIFO overflow
   * - 16 to 23
     - ``BIN0`` to ``BIN7``
     - RO
     - Histogram bins

Other registers read 0 and ignore writes. ``START`` to a running cluster is ignored. It sets the program counter to 0 and clears ``CTRL.error`` and ``CAUSE``, and leaves the tile banks, the address register, the reduction registers and the parameters as they are. A ``START`` takes effect once every cluster of its group is halted, so one that arrives while the cluster drains after a halt waits for the drain, and the other members wait with it. A waiting cluster reads running 0 and halted 1. A ``HALT`` without ``START`` that reaches a waiting cluster cancels its ``START``, also in the cycle of the release. The cluster stays halted and takes program words again. The other clusters of that ``START`` still wait until it is halted, and then start without it. ``HALT`` stops issue from the cycle after the write is on ``cfg_*``, so at most one bundle issues once it has arrived. Bundles already issued complete, and the cluster reads as halted once they have. With ``START`` and ``HALT`` together, a halted cluster starts, and a running one halts and then starts from address 0. ``CLEAR_ERROR`` clears ``CTRL.error`` and ``CAUSE``. A write of ``PARAM`` while a kernel runs takes effect between two bundles, and which bundle first sees the new value is not defined, so kernels read parameters only while they are stable.

A cluster in an SIMD group that is halted alone returns no credit, so the tile stream stops at its first tile that finds no credit. The other members go on swapping while their tiles arrive and the halted cluster's next bank is full, and then wait. Groups are halted together.

Instruction set
---------------

A bundle is 64 bits. The four slots and the sequencer field issue together, and the eight PEs run every slot in lock step.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - ``seq_op``
     - Sequencer operation
   * - 59:52
     - ``seq_arg``
     - Its argument
   * - 51
     - ``wide``
     - Lane mode for ALU, SCB and MAC: 0 two 8-bit lanes, 1 one 16-bit lane
   * - 50:49
     - ``ls_op``
     - 0 none, 1 load, 2 store, 3 illegal
   * - 48
     - ``ls_inc``
     - Increment the address register after the access, with a load or store only
   * - 47:44
     - ``ls_reg``
     - Load destination
   * - 43:40
     - ``alu_op``
     - ALU operation
   * - 39:36
     - ``alu_rd``
     - ALU destination
   * - 35:32
     - ``alu_ra``
     - ALU first source
   * - 31:30
     - ``alu_src``
     - First source from: 0 own register file, 1 previous PE's exchange pair, 2 next PE's exchange pair, 3 illegal
   * - 29:26
     - ``alu_rb``
     - ALU second source
   * - 25:23
     - ``scb_op``
     - Shift-compare-bin operation
   * - 22:19
     - ``scb_rd``
     - SCB destination
   * - 18:15
     - ``scb_ra``
     - SCB first source
   * - 14:11
     - ``scb_rb``
     - SCB second source
   * - 10:8
     - ``mac_op``
     - MAC operation
   * - 7:4
     - ``mac_ra``
     - MAC first source
   * - 3:0
     - ``mac_rb``
     - MAC second source, and the store data

Register file
~~~~~~~~~~~~~

Each PE has ``RF_DEPTH`` registers of 16 bits (r0 upwards), with six read ports (``alu_ra``, ``alu_rb``, ``scb_ra``, ``scb_rb``, ``mac_ra``, ``mac_rb``) and three write ports (load, ALU, SCB). Reset clears every register to 0. A specifier at or above ``RF_DEPTH`` reads zero and writes nothing. Every read of a bundle sees all writes of earlier bundles and none of its own. Two slots of one bundle that write the same specifier make the bundle illegal. This holds at or above ``RF_DEPTH`` too.

r0 and r1 are the exchange pair. With ``alu_src`` 1 or 2 the ALU's first operand is entry ``alu_ra[0]`` of the previous or next PE's exchange pair, and ``alu_ra[3:1]`` must be 0. A neighbour read has no bypass: bundle m reads the neighbour's entry as written by its bundles up to m-3. The previous PE of PE 0 is PE 7 of the previous cluster in the chain, and the next PE of PE 7 is PE 0 of the next cluster. At the ends of the chain (before cluster 0, after cluster 7) the exchange pair reads zero. Across a link, bundle numbers count within the SIMD group, whose members start in the same cycle and stall together. A neighbour read across a link to a cluster outside the group returns that cluster's present register, which the model does not predict.

Mask
~~~~

Each PE has a one-bit mask, set to 1 by reset and by ``START``. When the mask is 0, the PE's register-file writes, its accumulator updates and its reduction inputs are dropped. Stores are written whatever the mask, because the tile macro has no write mask. The mask written by bundle n applies from bundle n+1, and the ``MASK`` operation itself is never masked.

Lane modes
~~~~~~~~~~

With ``wide`` 0, a 16-bit operand is two unsigned bytes, except ``SAR``, which treats each byte as signed. Lane 0 is in bits 7:0 and lane 1 in bits 15:8, and each lane is computed on its own with no carry between them. With ``wide`` 1 the operand is one 16-bit number, unsigned for ``ABSDIFF``, ``AVG``, ``SHR`` and ``BIN``, and signed two's complement for ``MIN``, ``MAX``, ``CMPGT``, ``SAR`` and the MAC.

ALU
~~~

.. list-table::
   :header-rows: 1

   * - ``alu_op``
     - Name
     - Result written to ``alu_rd``
   * - 0
     - ``NOP``
     - nothing (result 0 for the reduction)
   * - 1
     - ``ADD``
     - a + b, wrapping per lane
   * - 2
     - ``SUB``
     - a - b, wrapping per lane
   * - 3
     - ``ABSDIFF``
     - \|a - b\|, unsigned
   * - 4
     - ``MIN``
     - smaller of a and b
   * - 5
     - ``MAX``
     - larger of a and b
   * - 6
     - ``AND``
     - a & b
   * - 7
     - ``OR``
     - a \| b
   * - 8
     - ``XOR``
     - a ^ b
   * - 9
     - ``MOV``
     - a
   * - 10
     - ``LDI``
     - immediate ``{alu_ra, alu_rb}``: in each byte with ``wide`` 0, zero-extended with ``wide`` 1
   * - 11
     - ``ACCLO``
     - accumulator bits 15:0
   * - 12
     - ``ACCHI``
     - accumulator bits 31:16
   * - 13
     - ``AVG``
     - (a + b) >> 1 per lane, with the carry kept
   * - 14
     - ``LDP``
     - ``PARAM`` number ``alu_ra[1:0]``
   * - 15
     -
     - illegal

``LDI``, ``ACCLO``, ``ACCHI`` and ``LDP`` read no register, and need ``alu_src`` 0. ``ACCLO`` and ``ACCHI`` in bundle m see the MAC operations of bundles up to m-2.

Shift, compare and bin
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``scb_op``
     - Name
     - Result written to ``scb_rd``
   * - 0
     - ``NOP``
     - nothing (result 0 for the reduction)
   * - 1
     - ``SHL``
     - a << (b mod 8) per byte, each byte shifted by its own byte of b, or a << (b mod 16) wide
   * - 2
     - ``SHR``
     - logical right shift, amounts as ``SHL``
   * - 3
     - ``SAR``
     - arithmetic right shift, amounts as ``SHL``
   * - 4
     - ``CMPGT``
     - all ones where a > b, else 0 (per byte, or wide)
   * - 5
     - ``CMPEQ``
     - all ones where a = b, else 0
   * - 6
     - ``BIN``
     - min(a >> (b mod 8), 7) per byte (each byte by its own byte of b), or min(a >> (b mod 16), 7) wide
   * - 7
     - ``MASK``
     - no register write (result 0 for the reduction). The mask becomes 1 if the 16-bit a is not zero, else 0

MAC
~~~

Each PE has a 32-bit accumulator. A product p(a, b) is lane0(a) x lane0(b) + lane1(a) x lane1(b), unsigned, with ``wide`` 0, and the signed 16 x 16 product with ``wide`` 1.

.. list-table::
   :header-rows: 1

   * - ``mac_op``
     - Name
     - Accumulator
   * - 0
     - ``NOP``
     - unchanged
   * - 1
     - ``MUL``
     - p(a, b)
   * - 2
     - ``MAC``
     - acc + p(a, b)
   * - 3
     - ``SQR``
     - acc + p(a, a)
   * - 4
     - ``ACC``
     - acc + lane0(a) + lane1(a) with ``wide`` 0, acc + a sign-extended with ``wide`` 1
   * - 5
     - ``CLR``
     - 0
   * - 6, 7
     -
     - illegal

The accumulator wraps at 32 bits and is reset to 0. A store reads its data over ``mac_rb``, so a bundle with a store may carry only ``NOP``, ``SQR``, ``ACC`` or ``CLR``.

Load and store
~~~~~~~~~~~~~~

One 8-bit address register ``ADDR`` serves all PEs. A load writes word p of row ``ADDR`` of the active bank into PE p's ``ls_reg``. A store writes every PE's ``mac_rb`` into word p of row ``ADDR``. With ``ls_inc`` set, ``ADDR`` then increments, wrapping at 256. Before the first swap after a reset there is no active bank: loads return 0 and stores are dropped. Reset sets ``ADDR`` to 0.

Sequencer
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``seq_op``
     - Name
     - Action
   * - 0
     - ``NOP``
     -
   * - 1
     - ``SETC0``
     - loop count 0 = ``seq_arg``, where 0 means 256
   * - 2
     - ``SETC1``
     - loop count 1 = ``seq_arg``, where 0 means 256
   * - 3
     - ``LOOP0``
     - loop 0 runs the bundles from the next one to address ``seq_arg`` inclusive, count 0 times
   * - 4
     - ``LOOP1``
     - the same for loop 1
   * - 5
     - ``WAIT``
     - wait for a full idle bank in every member of the group, then swap banks
   * - 6
     - ``SEND``
     - push a result word: ``seq_arg[3:0]`` 0 ``SUM``, 1 ``MAX``, 8 to 15 ``BIN0`` to ``BIN7``, others illegal. ``seq_arg[7]`` is the last flag, and ``seq_arg[6:4]`` must be 0
   * - 7
     - ``HALT``
     - stop after this bundle
   * - 8
     - ``SETA``
     - ``ADDR`` = ``seq_arg`` from the next bundle on. This bundle's own access uses the old value, and ``SETA`` wins over its ``ls_inc``
   * - 9
     - ``RSUM``
     - ``SUM`` += the sum over unmasked PEs of this bundle's ALU result, sign-extended
   * - 10
     - ``RMAX``
     - ``MAX`` = the signed maximum of ``MAX`` and this bundle's ALU results of unmasked PEs
   * - 11
     - ``RHIST``
     - for each unmasked PE, ``BIN``\ k += its ALU result zero-extended, where k is its SCB result's bits 2:0
   * - 12
     - ``RCLR``
     - ``SUM`` = 0, ``MAX`` = 0x80000000, bins = 0
   * - 13 to 15
     -
     - illegal

A ``LOOP`` whose end address is not above its own address is illegal. When the bundle at a loop's end address has run, the loop jumps back to its first bundle until it has run count times. ``LOOP`` takes its count when it issues, so a ``SETC`` in the running body applies to the next ``LOOP``. Loop 1 is tested first, so it is the inner loop where both end at the same address. A ``LOOP`` bundle inside a running body restarts that loop. Loops cost no cycle, and a body may be a single bundle. After address 255 the program counter wraps to 0.

``SUM``, ``MAX`` and the bins change in bundle order: ``SEND`` in bundle m sends the value after the reductions of bundles up to m-1. Reset gives the ``RCLR`` values.

A bundle that breaks a rule above is illegal. The cluster then halts without issuing it or any later bundle, and sets ``CTRL.error`` and ``CAUSE[0]``. The reference model rejects such a bundle.

Bank swap
~~~~~~~~~

After a core reset both tile banks are free, no bank is active, and the top holds two credits. Tiles fill the banks alternately, bank 0 first. ``WAIT`` takes the next bank in the same order when it is full in every member of the group. The first ``WAIT`` after a reset makes that bank active and returns no credit. Every later ``WAIT`` makes the next bank active and frees the bank that the PEs leave, whose credit returns to the top. Every tile is therefore read by exactly one ``WAIT``, in the order sent. ``WAIT`` costs no cycle when ``sync_go`` is already high and the swap spacing below has passed. A load or store in the ``WAIT`` bundle itself uses the new bank. ``START`` does not change the banks.

Group stall
~~~~~~~~~~~

Each cluster drives two levels from its own state. ``sync_full`` is high while the bank that its next ``WAIT`` takes is full. ``sync_req`` is high while its result FIFO (16 words) has fewer than 8 free entries. The top returns ``sync_go``, the AND of ``sync_full`` over the group, and ``sync_hold``, the OR of ``sync_req`` over the group, to every member in the same cycle. To a cluster that has taken a ``START`` and not yet started, ``sync_go`` is instead the release of that ``START``. The top raises it for the whole group in the same cycle once every member is halted, and the cluster starts in the first cycle in which it is halted and ``sync_go`` is high. A cluster's whole pipeline stalls while ``sync_hold`` is high, and a ``WAIT`` swaps only when ``sync_go`` is high and at least 8 cycles have passed since the cluster's last swap (the time for ``sync_full`` to go round). Swaps and stalls are therefore in the same cycle in every member, and bundle numbers stay equal across the group. A stall freezes every pipeline stage. The prefetch engine, the result FIFO's output and the register bus keep working during a stall. Note that a ``SEND`` issued just before a ``WAIT`` that has to wait stays in the frozen pipeline until the swap or a ``HALT``, so a source must not hold back the next tile until it has seen that word.

Result words
~~~~~~~~~~~~

A cluster's result FIFO holds 16 words and sends them to the collector while it holds a credit. It starts with 2 credits after a core reset, and each word sent takes one, which ``rs_credit`` returns. A register read response leaves on the same port with ``rs_kind`` 1, ahead of any waiting result word, and needs no credit.

Cluster ports
-------------

All ports are on ``clk``. Every input is registered in the cluster and every output leaves a cluster flop, except the chain ports. The chain outputs are the PE exchange registers themselves, and the chain inputs go straight to the R-stage operand select of PE 0 and PE 7.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock, synchronous active-low reset from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan chains, stitched after placement. ``scan_out`` is 0 in the RTL
   * - ``tw_valid``, ``tw_sel``
     - in
     - 1, 1
     - A write beat, and whether it is for this cluster
   * - ``tw_kind``
     - in
     - 2
     - 0 tile row, 1 program word, 2 and 3 ignored
   * - ``tw_row``, ``tw_data``, ``tw_last``
     - in
     - 8, 128, 1
     - Row or instruction address, data, last beat of the packet
   * - ``tw_credit``
     - out
     - 1
     - One-cycle pulse: a bank has been freed
   * - ``cfg_valid``, ``cfg_sel``, ``cfg_read``
     - in
     - 1, 1, 1
     - A register access, whether it is for this cluster, read or write
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 6, 32
     - Register number and write data
   * - ``rs_valid``, ``rs_kind``
     - out
     - 1, 1
     - A word, and its kind (0 result, 1 register read data)
   * - ``rs_data``, ``rs_last``
     - out
     - 32, 1
     - Word and last flag
   * - ``rs_credit``
     - in
     - 1
     - One-cycle pulse: the collector has freed a slot
   * - ``sts_busy``, ``sts_halted``, ``sts_error``
     - out
     - 1 each
     - Running, halted, error flag
   * - ``sts_issue``, ``sts_stall``
     - out
     - 1, 1
     - A bundle was issued this cycle, the cluster ran and issued none
   * - ``sync_full``, ``sync_req``
     - out
     - 1, 1
     - Group stall levels
   * - ``sync_go``, ``sync_hold``
     - in
     - 1, 1
     - Group swap permission, or the release of a taken ``START``, and group hold
   * - ``chain_prev_in``, ``chain_prev_out``
     - in, out
     - 32, 32
     - Previous cluster's PE 7 exchange pair in (r1 in 31:16), PE 0's out
   * - ``chain_next_in``, ``chain_next_out``
     - in, out
     - 32, 32
     - Next cluster's PE 0 exchange pair in, PE 7's out

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB write of ``PARAM`` and a kernel reading it
     - Order free: the kernel sees the old or the new value at a bundle boundary
   * - APB ``START`` or ``HALT`` and a running kernel
     - ``START`` to a running cluster is ignored, and its group stays as it was. ``HALT`` wins over the kernel from the next bundle
   * - Broadcast tile and per-cluster tiles competing for credits
     - Tiles start in stream order. A tile waits at the head of the stream until every addressed cluster has a credit, and the tiles behind it wait too
   * - Program load and a running cluster
     - The beat is dropped for the running cluster and ``ERROR.PROG_RUNNING`` is set. Halted clusters of a broadcast are written
   * - Register read and result backpressure
     - The read response bypasses the FIFO and credits, and its collector slot is always free, so it completes with ``res_tready`` low
   * - ``sync_hold`` and a swap in the same cycle
     - Hold wins. The ``WAIT`` swaps in the first cycle without hold in which ``sync_go`` is high
   * - Register write and a tile beat in the same cycle
     - Both proceed on their own buses
   * - Two APB accesses
     - The APB block has one access outstanding at a time
   * - ``COUNT_CLEAR`` and a counted event in the same cycle
     - Clear wins, and the event is not counted

Reset
-----

``rst_n`` and ``presetn`` each reset one domain and can be asserted alone or together. Each is synchronized on its own clock, asserting at once and releasing after two flops. The core reset is then stretched and carried through the stations, so it reaches the clusters a few cycles later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every cluster and all core-domain state of the top reset: every cluster is halted, credits return to 2, ``ENABLE`` returns to 0xFF, groups, counters, ``ERROR``, ``COLLECT`` and the collector's slots are cleared, and words in flight are lost. ``tile_tready`` and ``res_tvalid`` are low during the reset. The reset lasts at least four ``clk`` cycles at the clusters, and all clusters leave it in the same cycle. The fabric pipe keeps running. An APB access that is waiting, or that starts during the reset, completes with ``apb_pslverr``. Every core reset, however short, is seen by the APB side
   * - ``presetn`` alone
     - The APB side resets, ``apb_pready`` is low during the reset and ``irq`` goes low. An access in progress is abandoned. The core registers keep their values, and a write already handed to the core completes there. After the release, the first access waits until the core has finished any earlier one
   * - both
     - Both of the above

After either reset ends, an access in the first ``pclk`` cycle is served normally, with ``apb_pslverr`` while the core is still in reset. Counted from the release of ``rst_n`` at the pin, ``tile_tready`` rises on the seventh rising ``clk`` edge, or on the ninth when a beat is already waiting. Accesses stop answering with ``apb_pslverr`` within ten ``clk`` cycles and two ``pclk`` cycles of that release, 22.5 ns at the rated clocks, and within one ``clk`` cycle more after a pulse shorter than one ``clk`` cycle. When ``presetn`` is released after ``rst_n``, they stop within six ``pclk`` cycles and three ``clk`` cycles of the release of ``presetn`` instead, 33.75 ns at the rated clocks, because the core domain leaves its reset state only once the APB side has seen it, and the APB side's copy of that state is held in the APB reset.

Scan
----

In ``shift`` mode ``scan_mode`` is 1 and both clocks run at 100 MHz. ``scan_en`` is 1 while the chains shift and 0 in a capture cycle, and it may change 4 ns after either clock's edge at most. ``scan_mode`` holds the reset synchronizers' outputs inactive, and ``scan_en`` opens every clock gate through its test enable. Each cluster has four chains, which the top joins in chain order, cluster 0 first, onto ``scan_in[3:0]`` and ``scan_out[3:0]``. ``scan_in[4]`` and ``scan_in[5]`` feed the top's own ``clk`` and ``pclk`` chains. The SRAM chip enables are held off while ``scan_en`` is high. Chains are inverted in places, because the library's scan flop has only an inverted output.
