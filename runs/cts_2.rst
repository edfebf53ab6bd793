Clock trees on the fixed scan stitch (cts_2)
=============================================

The tree step (``flow/cts.tcl``, ``CTS_STEP=tree``) runs on the place_4 database (RTL 15aacf4) in ``build/flow``.
Figures are insertion delays from the clk_mem pin at SS with placement parasitics, from
``reports/clock_tree_built_SS.txt``.

Port buffers
------------

The func SDC holds scan_en and scan_mode by case analysis, so ``buffer_ports`` in placement leaves both without a
port buffer, and the tree step stopped on the missing scan_en buffer. The step now adds a BUFx12 on scan_en (18,631
loads, rebuilt as a four-level fanout tree of 1,170 buffers) and a BUFx4 on scan_mode.

clk_mem tree
------------

We read the tree path by path and grouped the sinks by their branch::

    group                  sinks   min     mean    max
    behind lane clock gates 11368  331.8   378.3   407.2
    ungated registers        5598  367.0   393.6   451.9

Every path shares 111 ps from the pin to the root buffer: the AO22 mux at the pin and two repeaters that
``repair_clock_nets`` placed on the 120 um trunk to the middle of the core. The ungated registers hang on a tree of
their own behind two delay buffers of the tree builder (53 ps), which it added to match the gated branches, yet that
group ends 15 ps later on average. The late tail (415 to 452 ps, 267 sinks) is under level-6 branch buffers that the
tree builder moved off the bank row into the channel between banks 1 and 2 (x = 125.8 um). From there they drive
leaves 150 um away near the south-east corner, and one leaf's input wire alone takes 110 ps.

One SRAM (bank 3) was clocked at 270.9 ps. It had been hung from the parent of the nearest "leaf", and that leaf drove
only clock gates. Clock-gate drivers no longer count as leaves, and every SRAM now sits at 378 to 416 ps.

The clk_d4 padding chain was placed by the tree's loads, so the mux drove 24 fF of trunk with a 154 ps edge. The
chain now stands beside its mux, and it grows one buffer at a time until the mean is within half a step of 420 ps,
since the first buffer makes the mean earlier (it drives the trunk better than the mux).

Tried and dropped: moving every tree buffer, from the leaves up, to the middle of its loads wherever that spot is off
the macros. It moved 2,030 of 2,138 buffers and made the tree worse (mean 386.7 ps, max 481.5, 7,606 sinks outside
310-390), because the H-tree's equal branch lengths were lost.

Result
------

.. list-table::
   :header-rows: 1

   * - Domain
     - cts_1 (place_1)
     - cts_2 first build
     - cts_2 at commit 23ecefd
   * - clk_mem min / mean / max (ps)
     - 346.2 / 382.1 / 417.7
     - 270.9 / 383.4 / 451.9
     - 331.8 / 383.3 / 451.9
   * - clk_mem sinks outside 310-390
     - 3,910
     - 4,822
     - 4,822
   * - clk_d2 min / mean / max (ps)
     - 431.4 / 438.0 / 463.2
     - 431.6 / 437.3 / 460.9
     - 431.6 / 437.3 / 460.9
   * - clk_d4 min / mean / max (ps)
     - 405.4 / 407.2 / 408.7
     - 423.4 / 424.6 / 430.0
     - 431.6 / 432.9 / 458.0

The clk_mem window is still missed at commit 23ecefd. The mean is 33 ps over 350 and the skew (120 ps) is wider
than the 80 ps window.

Tree trials
-----------

Each trial is a whole tree step on the same placed database, in a scratch folder, judged at SS with placement
parasitics. Buffers count tree, trunk, delay and padding buffers, then the tree builder's dummy loads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_mem min / mean / max (outside)
     - clk_d2 mean (outside)
     - clk_d4 mean (outside)
     - Buffers
   * - base
     - script of 23ecefd
     - 331.8 / 383.3 / 451.9 (4,822)
     - 437.3 (1)
     - 432.9 (0)
     - 2,153 + 1,372
   * - T1
     - ``-no_obstruction_aware``
     - 339.7 / 378.0 / 406.1 (592)
     - 432.6 (0)
     - 420.0 (0)
     - 2,149 + 1,372
   * - T2
     - T1, clusters of 20 within 50 um
     - 338.5 / 370.1 / 406.4 (1,009)
     - 427.6 (0)
     - 418.0 (0)
     - 1,514 + 344
   * - T4
     - T2, SLVT mux and gates before the tree
     - 344.3 / 365.5 / 400.3 (210)
     - 461.5 (1,040)
     - 428.3 (0)
     - 1,511 + 344
   * - T5
     - T2, SLVT mux and ICGx1 after the tree, ungated delay trimmed
     - 327.9 / 354.9 / 392.2 (1)
     - 445.0 (1)
     - 411.1 (0)
     - 1,514 + 344
   * - T7
     - T5 with ICGx2 SLVT gates, padding chain may drop its last buffer
     - 325.2 / 353.2 / 389.2 (0)
     - 419.7 (0)
     - 411.1 (0)
     - 1,513 + 344

Without obstruction awareness the branch buffers stay where the H-tree puts them, over the bank row, and legalizing
moves none more than 24 um. The SRAMs block M1 to M4 only, so the clock wires on M5 cross them. Clusters of 20 take a
level out of the register tree and the payload trees and cut the dummy loads by three quarters. A faster mux before
the tree let ``repair_clock_nets`` drop a trunk repeater, which clocked the divider flops 30 ps later (T4), so the
swaps come after the tree. The tree builder's two delay stages ahead of the ungated tree (49 ps) left those
registers 15 to 20 ps after the gated ones. Their means are now measured and the excess stages removed (one of two).
``-delay_buffer_derate 0`` changed nothing (T3), and a 30 um cluster diameter widened the skew (T6).

T7 became the script at commit 3ae53ba. Its tree step gives::

    domain    sinks      min     mean      max     skew   target       window  outside
    clk_mem   16966    325.2    353.2    389.2     64.0      350   310-390           0
    clk_d2     1322    390.3    419.7    442.8     52.5      420   380-460           0
    clk_d4      318    418.0    419.4    444.2     26.2      420   380-460           0

The forwarded clocks leave 22.4 ps (m_axis_aclk) and 13.0 ps (cfg_clk) after their domain means at commit 23ecefd,
and 21 and 10 ps with T7. The latest clk_mem sink has 0.8 ps to spare. It sits in the lane 0 data_clk tree, whose leaf was legalized into the
bank channel 61 um from its registers. Before repair, clk_mem setup WNS at SS moved from -202.2 to -187.3 ps and the
hold misses from 1,550 to 852 endpoints. These figures are from the tree step only, at SS with placement
parasitics. The routed figures of this tree are in the run table.
