First detailed route (route_1)
==============================

The clock-tree, repair and routing stages ran on the place_4 database (RTL 15aacf4) with the flow scripts of commit
9ecf3d8, in a build folder of their own. The clock tree is the one of cts_2 at commit 23ecefd (clk_mem 331.8 / 383.3
/ 451.9 ps at SS). The run reached a clean detailed route and was then lost at fill.

Repair after the tree
---------------------

Setup is repaired at SS and hold at FF, each in a session of its own, with placement parasitics. The port budgets
follow the built tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS setup WNS after repair (ps)
     - SS hold WNS (ps)
     - FF hold WNS after repair (ps)
   * - clk_mem
     - +15.6
     - +4.7
     - +8.0
   * - clk_d2
     - +280.3
     - +12.8
     - +10.0
   * - clk_d4
     - +413.2
     - +12.5
     - +10.3

Hold repair at FF inserted 13,262 buffers for 7,752 endpoints (margin 10 ps), and the block then held 93,536 cells.

Global route
------------

No overflow, in 15.8 minutes on 8 threads, of which about 12 were pin access::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              795068        271393           34.13%             0 /  0 /  0
    M3             1137492        359614           31.61%             0 /  0 /  0
    M4              866550        165402           19.09%             0 /  0 /  0
    M5              927155        100113           10.80%             0 /  0 /  0
    M6              730836        125835           17.22%             0 /  0 /  0
    M7              684195         21876            3.20%             0 /  0 /  0
    Total          5141296       1044233           20.31%             0 /  0 /  0

With global-route parasitics at SS, clk_mem setup was -12.4 ps on 2 endpoints, and hold was met in every domain.

Detailed route
--------------

On 8 threads the router converged in 1 hour 58 minutes (peak 31.1 GB), after 12 minutes of pin access of its own:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
   * - 0
     - 29,264
     - 37.3
   * - 1
     - 3,536
     - 45.0
   * - 2
     - 2,540
     - 20.7
   * - 3
     - 229
     - 10.1
   * - 4
     - 1
     - 2.0
   * - 5, 6
     - 1, then 0
     - 3.5

The first pass's violations were end-of-line keep-outs, shorts and spacing on M2 and M3, around pin access::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1306      0    311      0    163      0     20
    Metal Spacing       36    679      0   1008      0    207      0     73
    Short                0   2783    113    663     28    238     21    112
    eolKeepOut           0   7677      0   1110      0    798      0    120

The routed wire length was 600,099 um with 908,040 vias, and check_antennas found no violation. Fill then stopped with
``DPL-0050 No fillers found for SLVTN``, because the script offered LVT fillers only, and the routed database was never
written. Commit 954088c offers both flavours and saves the wires (``10_1_wires``) ahead of fill.

Not run: fill, the ECO rounds, the final views, the GDS and the sign-off run.
