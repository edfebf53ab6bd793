Placement with the fixed scan stitch (place_4)
==============================================

Floorplan through detailed placement on the place_2 netlist (RTL commit 15aacf4), in ``build/run4``, with the flow
scripts of commit 6b1268d: bank registers in their channels (place_3) and the scan stitch sorted by x and then by
strip, over strips of 2.7 um (groute_2).

.. image:: place_4.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - place_3
     - place_4
   * - clk_mem / clk_d2 / clk_d4 WNS (ps)
     - +43.3 / +309.5 / +368.1
     - +82.6 / +297.0 / +466.0
   * - Placed cells
     - 75,032
     - 72,662
   * - Utilization
     - 52.96%
     - 52.09%
   * - Channel density (west / east pair)
     - 69.8% / 74.6%
     - 58.5% / 60.6%
   * - Nets across banks 0 to 3
     - 46 / 326 / 366 / 457
     - 77 / 354 / 394 / 491
   * - ``make check_floorplan``
     - all pass
     - all pass

From ``logs/7_detail_place.log``::

    PLACE clk_mem wns 82.6 tns 0.0 ps
    PLACE clk_d2 wns 297.0 tns 0.0 ps
    PLACE clk_d4 wns 466.0 tns 0.0 ps
    PLACE bank_channel_0 258 of 258 registers inside, 2002 cells, density 58.5%
    PLACE bank_channel_1 428 of 428 registers inside, 2065 cells, density 60.6%
    PLACE cells 72662, cell area 11521.2 um2

The short scan links remove about 2,400 repair buffers, which also frees the channels. The nets across the banks grow
a little, since chains now run east to west along their strips. Utilization 52.09% and SLVT 4.26% come from
``make design-figures`` on this database.

Not run: clock tree, routing and hold on this placement.
