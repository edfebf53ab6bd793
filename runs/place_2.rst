Placement with the shortened handshake (place_2)
================================================

Synthesis through detailed placement at LANES = 7 on RTL commit 15aacf4, in ``build/run2`` with
``make detail_place FLOW_BUILD=$PWD/build/run2 SYNTH_WORK=$PWD/build/run2``. The functional SDC holds scan_en low,
and the detailed placement stage runs ``repair_timing -setup`` after ``repair_design``.

.. image:: place_2.png
   :width: 600

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place_1
     - place_2
   * - Synthesized cells
     - 74,186
     - 73,402
   * - Core (um)
     - 243.0 x 162.0
     - 243.0 x 162.0
   * - Utilization at floorplan
     - 51.82%
     - 51.72%
   * - Placed cells (taps aside)
     - 76,417
     - 74,471
   * - clk_mem WNS / TNS (ps)
     - -129.4 / -85,197.7 (scan_en held low, no repair)
     - +5.9 / 0
   * - clk_d2 WNS (ps)
     - not timed with scan_en held low
     - +319.8
   * - clk_d4 WNS (ps)
     - not timed with scan_en held low
     - +415.0
   * - Nets across banks 0 to 3
     - 116 / 319 / 343 / 439
     - 46 / 333 / 364 / 421

From ``logs/7_detail_place.log``::

    PLACE clk_mem wns 5.9 tns 0.0 ps
    PLACE clk_d2 wns 319.8 tns 0.0 ps
    PLACE clk_d4 wns 415.0 tns 0.0 ps
    PLACE DR-11 u_back_end.u_buffer.g_bank\[3\].u_bank.u_macro: 421 nets across, 32% of 1312 M6 tracks
    PLACE cells 74471, cell area 11831.7 um2

DR-10 loops
-----------

Both loops of lane 0, timed on this database at SS with ideal clocks and placement wires.

The bit reader's offset loop is the worst path of the block. The offset register's QN drives the shifter's selects
through two buffers (fanout 118 and 21)::

    g_lane[0].u_decode_lane.u_residual_decoder.offset[3]/QN   141.9
    place4286/Y (BUFx10, fanout 118)                          226.2
    ...  19 more levels, 13 of them SLVT
    g_lane[0].u_decode_lane.u_residual_decoder.offset[4]/D    873.5   required 879.4   slack 5.9

The add-and-clamp loop through the left neighbour::

    g_lane[0].u_decode_lane.u_recon_lane.luma_line[0][5]/QN   170.0
    g_lane[0].u_decode_lane.u_recon_lane.luma_line[0][9]/D    690.1   required 880.9   slack 190.9

The bit reader's loop has no margin left for the clock tree's skew, so it is the first path to watch after the tree.

Checks on this database
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --early`` on 7_detail_place.odb
     - lock, placement, exceptions (3 of 3), constrained (19 of 19) and sdc (21 of 21) pass
   * - ``make reset-four-state`` on the synthesized netlist
     - RESET PASS
   * - ``make design-figures``
     - outline 1.5000, utilization 52.88%, SLVT 4.18%, 74,471 placed cells (148.9% of the planned 50,000)
   * - ``make check_floorplan``
     - one item fails: bank 1 has 36% of its connected cells in front of its pins, against 40%

The bank-1 miss shows that the pair channel does not hold the banks' input and output registers, as the plan wants.
They are pulled west toward the lanes. The next run places them in the channels by a region.

Not run: clock tree, global routing and hold.
