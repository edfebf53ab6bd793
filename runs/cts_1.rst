First clock tree and global-route trial (cts_1)
===============================================

The clock-tree, repair and routing stages (``flow/cts.tcl``, ``flow/route.tcl``) run on the place_1 database (RTL
commit 551fa66) in ``build/flow``, with the functional SDC of commit a0bd9e0 plus scan_en held low. The run stopped at
global routing, which did not converge.

Clock trees
-----------

The three clock muxes, the divider flops and their inverters are moved beside the clk_mem pin and locked while the
trees are built, because the tree builder otherwise moves each mux to the middle of its sinks. The divider flops hang
on a one-buffer early branch (clock pins at 78 ps). The SRAM clock pins and the two forwarded-clock port buffers are
taken off before the tree and hung from the nearest leaf buffer's parent after it. Tree buffers are BUFx12 in SLVT,
since LVT gave 420 ps on clk_mem.

From ``reports/clock_tree_SS.txt`` and ``_FF.txt`` (insertion from the clk_mem pin, placement parasitics)::

    domain    sinks      min     mean      max     skew   target       window  outside
    clk_mem   16952    346.2    382.1    417.7     71.5      350   310-390        3910
    clk_d2     1322    431.4    438.0    463.2     31.8      420   380-460           1
    clk_d4      318    405.4    407.2    408.7      3.3      420   380-460           0

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_mem mean / skew (ps)
     - clk_d2 mean / skew (ps)
     - clk_d4 mean / skew (ps)
   * - SS
     - 382.1 / 71.5
     - 438.0 / 31.8
     - 407.2 / 3.3
   * - FF
     - 250.2 / 59.9
     - 270.1 / 26.6
     - 228.6 / 7.1

The skew of every domain is within 80 ps, but the clk_mem mean sits 32 ps above 350, so 3,910 sinks pass 390 ps. The
trunk from the pin to the core centre holds two repeaters, and the tree builder adds two delay buffers to match the
clock-gate branches. About 30 ps must come out of that common trunk. m_axis_aclk leaves 22 ps after the clk_d2 mean
and cfg_clk 10 ps after the clk_d4 mean. At SS clk_d2 sinks sit 56 ps after clk_mem sinks and clk_d4 sinks 25 ps after
(the plan assumed 70).

Timing after the tree
---------------------

The SDC is read again after ``::clock_tree_built``, so port budgets follow the tree. Setup is repaired at SS and hold
at FF, each in a session of its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF setup WNS (ps)
     - FF hold WNS (ps)
   * - clk_mem
     - -2.1 (one endpoint)
     - 14.7
     - 253.5
     - 7.5
   * - clk_d2
     - 311.2
     - 32.9
     - 401.6
     - 9.8
   * - clk_d4
     - 399.7
     - 34.5
     - 553.9
     - 10.8

Before repair the worst SS setup slack was -285.9 ps over 1,533 endpoints, led by a lane clock-gate enable. Hold at
FF needed 10,436 buffers for 6,299 endpoints (clk_mem hold WNS -48.3 ps before repair), most of them on scan-in
paths. The design then held 92,471 cells at 57% utilization.

Global route
------------

The full global route was stopped after 37 minutes and, in a second run capped at 10 rounds, after 55. A capped trial
(two rounds a pass, congestion allowed, 14.3 minutes, 2.55 GB) gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              794993        320148           40.27%             5 /  1 / 1837
    M3             1137492        735773           64.68%             1 /  8 / 28326
    M4              866550        341147           39.37%             6 /  1 / 5812
    M5              927155        528314           56.98%             1 / 26 / 38213
    M6              730836        258000           35.30%            10 /  1 / 12491
    M7              684195        326677           47.75%             2 / 12 / 18167
    Total          5141221       2510059           48.82%            25 / 49 / 104846

.. image:: groute_1_congestion.png
   :width: 600

The overflow (red) fills a band at the height of the bank row: across the lane area west of the banks, over and
around banks 0 and 1, and east of bank 3. The M5 and M7 overflow points at the vertical routing that the power grid
and the bank row leave. The cause is being read from the per-layer map before another routing run.

Not run: detailed routing, GDS, the final views and the sign-off run.
