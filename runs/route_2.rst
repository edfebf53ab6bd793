Detailed route with the designed tree (route_2)
===============================================

Detailed routing of the groute_3 database (RTL 15aacf4, tree of flow commit 3ae53ba) with the route script of commit
954088c, on 12 threads. The chains are in their stitch order, since the reorder step came after this run.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
   * - 0
     - 27,970
     - 26.3
   * - 1
     - 3,253
     - 34.2
   * - 2
     - 2,007
     - 15.9
   * - 3
     - 77
     - 8.7
   * - 4 to 6
     - 6, 6, then 0
     - 2.5

The router took 1 hour 28 minutes after its own pin access, and the stage 1 hour 37 minutes with a peak of 33.1 GB.
The routed wire length is 573,732 um with 878,752 vias (route_1: 600,099 um and 908,040). check_antennas found no
violation, and fill placed 470,596 filler cells on both threshold-voltage flavours. The database is saved as
``10_route``.

Extracted timing
----------------

The first ECO round (``flow/eco.tcl``, setup at SS) extracted the routed database with the platform's RC rules and
timed it at SS::

    TIMING eco_setup_before SS clk_mem setup wns 159.7 tns 0.0 ps, 0 failing endpoints
    TIMING eco_setup_before SS clk_mem hold wns -35.3 tns -344.4 ps, 25 failing endpoints
    TIMING eco_setup_before SS clk_d2 setup wns 407.7 tns 0.0 ps, 0 failing endpoints
    TIMING eco_setup_before SS clk_d2 hold wns -55.8 tns -82.0 ps, 2 failing endpoints
    TIMING eco_setup_before SS clk_d4 setup wns 547.0 tns 0.0 ps, 0 failing endpoints
    TIMING eco_setup_before SS clk_d4 hold wns 30.8 tns 0.0 ps, 0 failing endpoints

Setup is 147 ps better than with global-route parasitics (+12.3 ps), which is more than the 20 to 45 ps usually seen,
so the extraction rules want a cross-check against sign-off's own extraction. The round looked only for setup misses,
found none and saved the database unchanged, although 27 endpoints miss hold at SS. The SS round now repairs hold as
well (flow/eco.tcl after commit 270c44e).

Not run on it: the hold round at FF, the final views, the GDS and the sign-off run.

The 147 ps came from the timing, not the extraction: extract_parasitics does not annotate the timer, and the session
timed the routed block with no wire parasitics. With the SPEF read back, full_1's wires give +20.6 ps at SS
(runs/full_1.rst), so the figures above are optimistic.
