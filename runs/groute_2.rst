Cause of the routing overflow (groute_2)
========================================

Global-route trials on the place_2 database (RTL commit 15aacf4) without the clock tree, to find the cause of the
overflow of cts_1. Each trial ran ``pin_access`` and then ``global_route -congestion_iterations 10
-allow_congestion`` with an M2 to M7 adjustment of 0.25, on four threads.

Cause
-----

The scan stitch sorted each tree's flops with ``lsort -integer -index 1 [lsort -integer -index 0 ...]``. Tcl's lsort
is stable, so the last sort is the primary key: flops were ordered by their signed x, and the strip number only broke
ties. Odd strips came before even ones, and consecutive flops at the same x alternated among strips 20 um apart. Every
scan link (QN to the next SI) ran north to south, and all of them crossed the middle of the core, at the bank row's
height. There the lanes hold the most flops per um of width, and over banks 0 and 1 only M5 and M7 are free for
vertical wires.

On place_2 the 18,596 scan links held 660 mm of the 876 mm of vertical HPWL, and 10,362 links spanned more than
20 um vertically. In the cts_1 database 8,725 of the 12,010 hold buffers drove scan-in pins. All of the baseline
overflow lay between y = 41 and 125 um, 98% of it vertical.

The power grid takes 2% of M5 in the cell area and 16 to 18% over the banks, 4% of M6 and 8 to 17% of M7. It is not
the cause.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Scan links HPWL x / y (mm)
     - All nets HPWL x / y (mm)
     - Global-route wire (mm)
     - Demand
     - Overflow M2 / M3 / M4 / M5 / M6 / M7 (total)
   * - Baseline, stitch as built
     - 43.6 / 660.3
     - 228.5 / 875.7
     - 1,852
     - 54.7%
     - 53 / 26,048 / 240 / 15,266 / 585 / 7,950 (50,142)
   * - Sort fixed, 8 strips
     - 43.0 / 129.5
     - 214.7 / 266.1
     - 721
     - 19.6%
     - 0
   * - Sort fixed, strips of 2.7 um
     - 48.6 / 38.6
     - 220.5 / 175.4
     - 632
     - 16.7%
     - 0

With the sort fixed, placement also needed 2,325 fewer repair buffers, and placed clk_mem slack rose from +5.9 ps to
+85.8 ps (8 strips) and +88.1 ps (2.7 um strips). Each trial took about 33 minutes, mostly on the nets that the placed
database leaves unbuffered (scan_en with 18,632 pins, the clock roots and gated clocks).

Fix
---

``flow/scan_stitch.tcl`` sorts by x first and by strip last, over strips of 2.7 um (ten rows). The clock tree, hold
repair and a global route after the tree have not been run with it yet.
