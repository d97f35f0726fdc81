Setup: what limits the worst paths of both levels
=================================================

Both levels passed setup at SS in run r15, the cluster at +13.6 ps and the top at +28.6 ps. We read the worst paths of that run's sign-off reports (``timing/func/SS/setup.rpt`` and the slack table beside it, routed and extracted, commit 09669d9) to see what limits each and what the next fix would be. Nothing was changed or rerun for this record.

Cluster
-------

Every endpoint below +25 ps is a clock gate's test enable fed from the ``scan_en`` port::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_pair[0].g_pe[1].u_pe/u_w_gate/u_icg (rising clock gating-check end-point clocked by clk)
      0.7500    1.0181 ^ input external delay
      0.0632    1.0813 ^ scan_en (in)
      0.0485    1.1298 ^ scan_en_root_0_0/Y (BUFx16f_ASAP7_75t_L)
      0.0584    1.1882 ^ rebuffer4174/Y (BUFx2_ASAP7_75t_L)
      0.0324    1.2206 ^ scan_en_branch_0_2/Y (BUFx12f_ASAP7_75t_L)
      0.0541    1.2747 ^ scan_en_leaf_1_9/Y (BUFx12f_ASAP7_75t_R)
     -0.0725    1.2936   library setup time
                0.0136   slack (MET)

- The cluster's SDC leaves ``scan_en`` free in ``func`` and gives it 60% of the period (750 ps), which is the top's 40% at its pin plus about 250 ps of wire across the top (specification, Partition port budgets).
- Inside the cluster the enable fans out to 138 clock gates through a root, branch and leaf tree of about 260 ps. The clock gate's check is against its own clock pin, which sits about 100 ps ahead of the registers' mean arrival, and the gate's setup is 72 ps.
- At the top, ``scan_en`` is held at 0 in ``func``, so in flat timing this path does not exist. The margin is a budget, not a functional path.
- Next fix: the enable changes only between shift and capture cycles, which run on the 100 MHz test clock, so a capture mode of its own at that period, in place of the ``func`` budget, would time it where it switches. That is a constraint change at both levels and was not made.

The first functional paths follow at +28.8 to +62 ps. They run from the PE operand registers (``x_alu_a``, ``x_scb_op``) to the tile banks' write data (``u_bank0/u_ram/wd_in``), across the cluster to the macros' left-edge pins. They rest on the SRAMs' typical-only view with a 10% derate and are estimates. The next fix there is a store data register beside each bank.

Top
---

The 13 endpoints below +50 ps all start at one configuration register and end at the collector's lane pick::

    Startpoint: u_apb_regs/collect_mode[1]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_collector/pick_lane[125]$_SDFFCE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
      0.0016    0.7065 ^ u_apb_regs/collect_mode[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.1136    0.8201 ^ u_apb_regs/collect_mode[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
      0.0710    0.8911 v u_apb_regs/_3927_/Y (INVx1_ASAP7_75t_R)
      ...       1.3090 ^ u_collector/_11620_/Y (BUFx3_ASAP7_75t_L)
      ...       1.8340 ^ u_collector/pick_lane[125]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
      0.0699    1.8942   clock reconvergence pessimism
                0.0286   slack (MET)

- The data path is 1,128 ps: the register's own clock-to-output of 114 ps into 9.3 fF, an INVx1, a chain of buffers that fans the mode out to the 132 lane-pick register bits (about 300 ps), and ten cells of lane-pick logic (525 ps).
- Launch and capture share the west column's tap, but the capture register's leaf arrives 97 ps earlier, of which 70 ps returns as reconvergence pessimism. The skew costs the path about 27 ps.
- ``collect_mode`` changes only through an APB write between kernels, but the RTL gives it no multicycle relation, and none is claimed.
- Next fix, in the flow: a larger setup margin for the top's repair (``SETUP_MARGIN`` is 10 ps), so that the resizer upsizes the mode register and splits its buffer chain. In the RTL: a registered copy of the mode inside the collector, which moves the fan-out into a cycle of its own. The RTL is frozen, so that would need this record as its reason.

In run r19
----------

The cluster is unchanged. At the top, the two-corner trunk of record r17 raised the clock latency at SS from 656 ps to 762 ps, and the ``collect_mode`` paths moved to +38.5 ps. The worst path is now the ``tile_tvalid`` input into the tile slice's ``ready`` register at +31.1 ps::

      0.5600    1.3697 v input external delay
      0.0303    1.4023 v hold19154/Y (BUFx2_ASAP7_75t_R)
      0.0282    1.4305 v hold19148/Y (BUFx2_ASAP7_75t_R)
      0.0552    1.4856 v input13628/Y (BUFx2_ASAP7_75t_R)
      0.0709    1.5566 v hold19149/Y (BUFx2_ASAP7_75t_R)
      ...       1.8675 ^ u_tile_slice/ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                0.0311   slack (MET)

- Three hold buffers on the input take 130 ps. The input's minimum delay of 0 counts from the mean register, and with 762 ps of latency under 5% derates the reference's early arrival lies about 50 ps before the capture's late one (scaled from this path's 809.7 ps late reference and 710.3 ps early capture), which hold repair pads.
- The admission logic through the distributor takes the remaining 310 ps.
- Next fix: a shorter latency, which the two-corner balance made longer, would return both the padding and the derate. The trunk's target is the latest group before any delay, so the latency is set by the farthest tap and the clusters' insertion.

What was not done
-----------------

No fix above was built or timed. The figures are those of runs r15 and r19 and will move with every rebuild.
