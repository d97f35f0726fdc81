Cluster: does the technology mapping set its size?
==================================================

The one open item in ``signoff/pending`` is the cluster's size, about 2.3 times the planned 28,000 cells (``r01_trial_synthesis.rst``). The flow gives ORFS ``SYNTH_ARGS = -noabc`` and an empty ``ADDER_MAP_FILE``. In ORFS's hierarchical synthesis, ``-noabc`` drops Yosys's generic ABC pass from the ``fine`` step, so the technology mapping (ABC with the platform's cells, after the flip-flops are mapped) gets the generic gates without that optimization. The count could then be a mapping effect rather than the logic. This run tests that.

Runs: ORFS synthesis of ``pea_cluster`` on commit 6c633b6 (the cluster's RTL of the freeze at 827d884), 4 threads each, about 10 minutes each, in a scratch build folder outside the flow's stages. The first row is the flow's own ``make cluster-synth`` as built for ``r15_cluster_hold_cells.rst``. The other two take ``flow/pea_cluster/config.mk`` with the flow's dont-use list and one change on make's command line: ``SYNTH_ARGS=`` (the generic ABC pass kept; the technology mapping with ABC's delay script for the 1,250 ps clock, as in the flow), and ``SYNTH_ARGS=`` with ``ABC_AREA=1`` (the technology mapping with ORFS's area script). Counts are the synthesized cells of the whole partition with its three SRAMs, from ``synth_stat.txt``; area includes the SRAMs' 3,511 um2.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Area (um2)
   * - Flow: ``-noabc``, delay script
     - 64,678
     - 11,362
   * - Generic ABC pass, delay script
     - 61,298 (-5.2%)
     - 11,022 (-3.0%)
   * - Generic ABC pass, ``ABC_AREA=1``
     - 73,829 (+14.1%)
     - 11,974 (+5.4%)

Where the flow's cells are, by module, each module's own cells without its submodules, summed over the cluster:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Share
   * - ``pea_mac`` (8 copies, 2,466 each)
     - 19,712
     - 30.5%
   * - ``pea_reduce``
     - 11,124
     - 17.2%
   * - ``pea_regfile`` (8 copies)
     - 6,232
     - 9.6%
   * - ``pea_alu`` (8 copies)
     - 5,784
     - 8.9%
   * - ``pea_scb`` (8 copies)
     - 4,043
     - 6.3%
   * - ``pea_pe_ctrl`` (4 copies)
     - 2,872
     - 4.4%

With the generic ABC pass, ``pea_mac`` fell to 18,808 cells and ``pea_alu`` to 4,704; ``pea_reduce`` and ``pea_regfile`` stayed where they were.

Finding: the mapping moves the count by -5% to +14%, so the size is set by the logic, not by the mapping. The eight MACs alone hold 70% of the planned cells for the whole cluster. The pending item stays open. Closing it would take a change to the specified MAC or reduction unit, not to the flow. The generic ABC pass was not adopted: its netlist was neither placed nor timed here, it would save about 3,400 cells of the 36,000 over the plan, and the flow with ``-noabc`` has met timing at every stage from placement (``r02_cluster_placement.rst``) to sign-off (``r15_cluster_hold_cells.rst``).
