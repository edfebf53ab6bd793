First ECO on the routed database (eco_1)
=======================================

The ECO stage of flow commit 9b8639a ran on the routed database of full_1 (``10_route``). Its SPEF came from
``flow/extract.tcl`` in a session of its own and was read back, and the first round read the same figures as sign-off: clk_mem
setup +20.6 ps at SS, one functional hold miss of -19.9 ps on clk_d2, 100 slew violations.

.. list-table::
   :header-rows: 1

   * - Round
     - Found
     - Changed
   * - Setup and hold, SS
     - 13 nets over the slew limit, 1 hold endpoint, no setup miss
     - 21 buffers and 1 resize for slew, 2 hold buffers; 39 nets
   * - Hold, FF
     - 13 endpoints (-8.4 ps), 75 at the 5 ps margin
     - 80 hold buffers; 159 nets
   * - Hold in shift mode, FF
     - 161 endpoints (-55.8 ps), 179 at the margin
     - 908 hold buffers; 1,378 nets
   * - Route of the changed nets
     - 1,576 nets, 10,630 guides
     - stopped in the third pass

Each repair round took about two minutes. The route round kept guides only on the 1,576 changed nets and cleared them
on the 82,270 routed ones. Its passes::

    pass 0   1,510 violations   22 min 35 s
    pass 1     411 violations   23 min 10 s
    pass 2   [ERROR DRT-1231] Pin g_lane[5].u_decode_lane.u_recon_lane.luma_line[0][62]$_DFF_P_/SE
             does not have access point

The stage ended after 56 minutes with a peak of 32.9 GB. The pin belongs to the scan-enable tree, a net that kept its
wires and lost its guides. We take the cause to be that from the second pass on the router rips up nets around the
markers, guided or not, and finds no access point prepared for a pin of an unguided net; this has not been shown
in the router's code. Each pass also walks the whole block, so a route of 1,576 nets costs about as much per pass as
the first detailed route.

Nothing after the repair rounds was built: no ``11_eco`` database, no final views and no sign-off run on the repaired
design. The stage now routes the whole block again after the rounds, as the route stage does, so that every net has
its guides. That costs a full detailed route; moving the margins that the rounds found into the repair before routing
would save it.
