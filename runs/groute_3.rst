Global route with the designed clock tree (groute_3)
====================================================

The tree, repair and global-route stages ran on the place_4 database (RTL 15aacf4) with the flow scripts of commit
3ae53ba, whose tree is trial T7 of cts_2.

Clock trees
-----------

From the tree step, at SS with placement parasitics::

    CLOCK SS clk_mem sinks 16966 min 325.2 mean 353.2 max 389.2 skew 64.0 outside 0
    CLOCK SS clk_d2 sinks 1322 min 390.3 mean 419.7 max 442.8 skew 52.5 outside 0
    CLOCK SS clk_d4 sinks 318 min 418.0 mean 419.4 max 444.2 skew 26.2 outside 0

Every sink is inside its window. The divider flops are clocked at 63 ps, and clk_d2 reaches 420 ps without padding.

Repair
------

.. list-table::
   :header-rows: 1

   * - Clock
     - SS setup WNS before / after repair (ps)
     - FF hold WNS before / after repair (ps)
   * - clk_mem
     - +39.2 / +39.2
     - -47.6 (3,175 endpoints) / +5.8
   * - clk_d2
     - +282.2 / +282.2
     - -15.5 (81 endpoints) / +10.0
   * - clk_d4
     - +479.6 / +480.0
     - -3.0 (21 endpoints) / +10.2

Hold repair inserted 1,638 buffers at SS and 12,242 at FF, and the block then held 89,582 cells (93,536 in
route_1). At least 9,689 of the 13,880 hold buffers stand in chains that end on a scan-in pin, at 6,297 of the SI
pins. A link of a scan chain has no logic between QN and SI, so it misses hold wherever its capturing flop is clocked
later than its launching one. The FF repair also works to a 10 ps margin on top of the 10 ps hold uncertainty, and at
that margin 7,644 endpoints fail against 3,175 at none.

Global route
------------

No overflow, in 11.6 minutes on 8 threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              795074        268982           33.83%             0 /  0 /  0
    M3             1137492        350248           30.79%             0 /  0 /  0
    M4              866550        157615           18.19%             0 /  0 /  0
    M5              927155         84644            9.13%             0 /  0 /  0
    M6              730836        121155           16.58%             0 /  0 /  0
    M7              684195         15010            2.19%             0 /  0 /  0
    Total          5141302        997654           19.40%             0 /  0 /  0

With global-route parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst setup path
   * - clk_mem
     - +12.3
     - +12.0
     - lane 0 residual decoder (res_luma) to the recon chroma store
   * - clk_d2
     - +263.0
     - +31.1
     - m_axis_tready to the stream port skid buffer
   * - clk_d4
     - +467.8
     - +32.3
     - frame count to the configuration response

The bit reader's offset loop (DR-10) has +15.0 ps (lane 6, offset[3] to offset[5]). The congestion map has no
overflowing gcell, so no picture of it is kept.

Scan reorder trial
------------------

In a scratch folder, the chains of this run's tree database were re-linked by leaf clock buffer (the step that became
``flow/scan_reorder.tcl`` at commit 9675ba6), and the flow's own repair steps were run on the result, with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - At FF, before hold repair
     - Stitch order
     - Reordered
   * - Hold endpoints under 0 ps, SI / other
     - 2,522 / 1,145
     - 355 / 1,142
   * - Hold endpoints under 10 ps, SI / other
     - 6,296 / 1,380
     - 1,298 / 1,343
   * - Links that change leaf
     - 10,359
     - 2,886
   * - Scan link length, QN to SI
     - 41,411 um
     - 55,557 um
   * - Hold buffers, SS + FF repair
     - 1,638 + 12,242
     - 715 + 5,504
   * - clk_mem setup WNS at SS before repair
     - +39.2 ps
     - +38.5 ps

Chain lengths stay at 1,162 to 1,165 cells, and every chain still runs from its scan_in to its scan_out with the same
flops and lockup latches. The two divider flops are on the chains and are clocked about 320 ps before the registers,
so the link out of each misses hold by 170 to 235 ps in any order. Not judged in the trial: global route,
extraction, shift-mode setup and a shift simulation of the new order.

Not judged here: detailed routing, extracted parasitics, the FF and TT corners after routing.
