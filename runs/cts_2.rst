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

The clk_mem window is still missed. The mean is 33 ps over 350 and the skew (120 ps) is wider than the 80 ps window.
The shared trunk and the stranded branch buffers over the bank row are the causes, and neither is fixed by this run.
