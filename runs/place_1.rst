First placement (place_1)
=========================

The first run from synthesis to detailed placement on the floorplan designed from the data flow, at LANES = 7, RTL of
commit 551fa66, on four threads.

.. image:: place_1.png
   :width: 600

Floorplan
---------

From ``logs/2_floorplan.log``::

    FLOORPLAN standard cells    10234.1 um2 in 74176 cells
    FLOORPLAN scan flops         1354.6 um2 more for 18582 DFFHQN to SDFH
    FLOORPLAN macros             8812.6 um2 in 10 macros
    FLOORPLAN core target       39233.2 um2 = 20401.3 / 0.52
    FLOORPLAN core            243.0 x 162.0 um, ratio 1.5000, utilization 51.82%
    FLOORPLAN die             247.32 x 166.32 um, 2.16 um margin
    FLOORPLAN DR-11 M6 tracks over a bank: 84.0 / 0.064 = 1312

The picture shows the fetch FIFO column on the west edge, the header cache on the south edge, the row-buffer banks
as two facing pairs in the middle and the chroma line buffer in the north-east corner, with the M7 straps.

Placement and timing
--------------------

From ``logs/7_detail_place.log``::

    PLACE clk_mem wns -1359.8 tns -8550013.9 ps
    PLACE clk_d2 wns -1373.3 tns -1456455.7 ps
    PLACE clk_d4 wns -605.7 tns -150820.3 ps
    PLACE DR-11 u_back_end.u_buffer.g_bank\[3\].u_bank.u_macro: 439 nets across, 33% of 1312 M6 tracks
    PLACE cells 76417, cell area 12202.7 um2

Every worst path started at scan_en. The func SDC timed it as a clk_mem input, and repair_design had buffered its
20,000 pins as a chain of 40 buffers. In functional mode the shift enable is low by definition, so the SDC now holds
it low by case analysis (commit "Hold scan_en low in the functional mode"). The shift SDC times it.

The same database timed again with that SDC, in a scratch OpenSTA session rather than a flow stage, gave
clk_mem WNS -129.4 ps and TNS -85,197.7 ps. Of the 400 worst endpoints, 333 lie in the lanes' recon_lane and 67 in the
bank crossbar. All run through one handshake: a lane's tile_done, the tile-row barrier mux in tile_order, the
crossbar's request and round-robin grant, and rw_ready back into each lane as the enable of its 128-bit output word,
about 20 levels::

    g_lane[2].u_decode_lane.u_recon_lane.tile_done  clk->QN  168.1
    ...
    place2641/Y (BUFx3, fanout 11)                           945.1
    g_lane[1].u_decode_lane.u_recon_lane.word_data[27]/D    1002.0   required 872.6   slack -129.4

The DR-10 loops were not the worst: the bit reader's offset loop appears only after the handshake is repaired.

Fixes that followed
-------------------

- scan_en held low in the functional SDC (done).
- ``repair_timing -setup`` added to the detailed placement stage. In a scratch session on this database it took the
  worst slack from -129.4 ps to -0.4 ps with 15 buffers and 8 resized cells, and the worst path then moved to
  ``g_lane[2].u_decode_lane.u_residual_decoder.offset[3]`` (the bit reader's loop).
- The RTL handshake is being shortened so that rw_ready no longer reaches wide enables.

Not run: global routing (overflow is only global placement's routability estimate, final weighted congestion
1.0266), hold, and the shift mode.
