Bank registers in their channels (place_3)
==========================================

Floorplan through detailed placement on the place_2 netlist (RTL commit 15aacf4), in ``build/run3``, with the
placement script of commit 26d0868.

.. image:: place_3.png
   :width: 600

Cause of the place_2 miss
-------------------------

The floorplan check found bank 1 with 36% of its connected cells in front of its pins. Synthesis had left one tie-low
cell driving the unused write-data pins of all four banks (``wd_in[127:120]``), 96 unused pins of the chroma line
buffer and 27 buffers. The check counts every cell on a macro's nets, so it counted that net once for each tied pin
of bank 1. Of the 927 connections behind bank 1, 896 were other macros' pins on this net. Bank 1's own cells were 88% in
front. A tie-high net to the fetch FIFO write masks did the same.

Fix
---

- Each tied pin gets its own tie cell before global placement (``repair_tie_fanout``, 414 new cells).
- The registers that reach a bank pin through gates only are placed firm in the channel rows of their pair before
  global placement and released after it. The read-data and read-address registers serve both pairs, so they go to
  the east channel, on the formatter's side. Regions were tried first and stopped global placement (GPL-0307).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place_2
     - place_3
   * - clk_mem / clk_d2 / clk_d4 WNS (ps)
     - +5.9 / +319.8 / +415.0
     - +43.3 / +309.5 / +368.1
   * - Nets across banks 0 to 3
     - 46 / 333 / 364 / 421
     - 46 / 326 / 366 / 457
   * - Placed cells
     - 74,471
     - 75,032
   * - Utilization
     - 52.88%
     - 52.96%
   * - Channel density (west / east pair)
     - 59.3% / 62.2%
     - 69.8% / 74.6%
   * - ``make check_floorplan``
     - 1 item fails
     - 58 items pass

From ``logs/7_detail_place.log``::

    PLACE clk_mem wns 43.3 tns 0.0 ps
    PLACE bank_channel_0 258 of 258 registers inside, 2440 cells, density 69.8%
    PLACE bank_channel_1 428 of 428 registers inside, 2611 cells, density 74.6%
    PLACE cells 75032, cell area 11864.7 um2

The channels end 10 to 12 points fuller than in place_2. The hold buffers at the bank inputs after the tree will add
to them, so their density is a risk for routing, which has not been run on this placement. The extra nets across
bank 3 are the read-data registers' outputs on their way to the formatter.

Not run: clock tree, routing, hold.
