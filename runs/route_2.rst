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

Not run on it within this record: extracted timing, the ECO rounds, the final views, the GDS and the sign-off run.
