Route of the changed nets, trials on windows (eco_2)
=====================================================

The route round of eco_1 routed only the 1,576 changed nets, with guides on them alone, and stopped in its third pass
with DRT-1231 on ``g_lane[5].u_decode_lane.u_recon_lane.luma_line[0][62]$_DFF_P_/SE``. We looked for the cause in the
databases of eco_1 (``11_3_eco_shift`` against ``10_route``) and ran the router on windows cut from ``11_3_eco_shift``.
A route of the whole block was not run, so the stage still routes the whole block again.

Database checks
---------------

The repair rounds added or changed 1,012 cells (1,011 buffers and one resize). check_placement finds no error in
``11_3_eco_shift``, and none of the 1,012 cells lies under another net's M1 or V1. In ``10_route`` every connected
signal pin has an access point stored in the database. In ``11_3_eco_shift`` 2,022 more pins have none, two for each new
buffer. This does not stop the router, because ``detailed_route`` runs its own pin access first, and in the whole-block
route that followed eco_1 (log ``11_4_eco_route``) it found no pin without an access point::

    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 291424

For 850 of the 1,012 cells another net's M2 wire crosses the box of at least one pin. In eco_1 those nets kept their
wires and lost their guides.

The failing pin belongs to none of these cells. It is on an SDFHx1 that did not move, and its scan-enable net is
unchanged. The pin contains an M2 bar from x = 208.597 to 209.615 um. The routed wire of the net comes down on M3 at the
west edge of the cell and runs on M2 into the pin, and its centre line ends at x = 208.620 um (y = 84.285 um). Neither
the cell, the pin nor the wire lies under a power strap (only the M1 and M2 rails run along the cell's edges), and
within 3 um the only new buffer (``hold11374``) is in the row above, west of the cell.

Window trials
-------------

Each window keeps the cells, wires and power grid inside it. Nets cut by its edge lose their wires and are routed with
the changed nets. The route is the one of flow commit 9b8639a: global route, guides cleared on every net that keeps its
wires, then ``detailed_route`` on 6 threads.

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Trial
     - Routed nets, kept nets
     - Violations after passes 0, 1, 2, 3
     - Result
   * - 190.08 to 226.80 by 70.20 to 98.01
     - changed nets only
     - 430 cut and the changed ones, 2,086 kept
     - 1,062, 66, 28, 2
     - 2 left after pass 10, stopped by hand
   * - same
     - kept wires marked FIXED
     - same
     - 1,062, 66, 28
     - no change, so the router takes no notice of it
   * - same
     - also strip the 25 nets over the 18 new cells
     - 455 and the changed ones, 2,061 kept
     - 1,127, 96, 50
     - worse
   * - 187.53 to 227.43 by 67.83 to 99.75, on the block's worker grid
     - changed nets only
     - 478 cut and the changed ones, 2,458 kept
     - 1,236, 89, 66, 6
     - stopped after pass 3 as set
   * - same
     - changed nets only, no pass limit
     - same
     - 1,236, 89, 66, 6
     - 0 after pass 27, no antenna violation, no open net

No window reproduced DRT-1231. In the first three or four passes the router left the nets without guides alone. After
the FIXED trial in the first window and after the second window's trial, the wire lengths equal those before for 2,085
of 2,086 kept nets and for 2,457 of 2,458, and one net in each changed its length. check_antennas found no violation in
the three trials that ran to their end. The six markers left in the second window after four passes lie between routed
and kept nets (an M2 short, three end-of-line keep-outs) and between a kept clock net and the M2 rails. At that point
the clock net's wire length had not changed. The trials took 7 to 10 minutes for three or four passes with a peak of 2.9
to 3.2 GB.

Without a pass limit the second window ended clean. The count stayed at one or two markers from pass 5 to pass 24 and
reached 0 in pass 27. The router took 23 minutes 24 seconds on 6 threads, and the session peaked at 4.5 GB::

    [INFO DRT-0195] Start 27th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

In that run the router ripped up and routed again 35 of the 2,458 nets without guides, among them five clock nets and
two scan-enable nets, and none of them met DRT-1231.

A scratch check (not in the repository) joins each net's wire shapes, via boxes and pin shapes where they touch, and
reports a net whose pins fall in more than one group or a net without wires. It finds all 2,979 signal nets of the
second window connected after the clean route (and after four passes), and all 2,551 of the first window after three. It
fails on the window before routing (521 nets without wires) and on a copy with one hold buffer moved by 2.16 um::

    OPENS checked 2979 routed nets, 0 open, 0 without wires
    OPENS checked 2458 routed nets, 1 open, 521 without wires
    OPEN _010787_

The second window was routed once more with ``-verbose 2``, which logs every worker's box. The workers are 3.99 um
square (seven gcells of 0.57 um) and start on the window's corner, which lies on the block's worker grid. The second
pass moves their x edges west by two gcells and the third by five::

    pass 0   x edges 187.53  191.52  195.51 ...
    pass 1   x edges 187.53  190.38  194.37 ...
    pass 2   x edges 187.53  188.67  192.66 ...

In the third pass a worker edge therefore falls at x = 188.67 + 5 x 3.99 = 208.620 um, on the block as in the window,
and this is where the scan-enable wire meets the failing pin. We take the cause to be that the router, ripping up a net
without guides near a marker, took the pin into a worker whose route box holds none of the pin's access points. In the
route stage every net has guides, and none of its routes (route_1, route_2, full_1) met the error. The reading rests on
this coincidence and on the message, since the router's code was not read and the error was not reproduced.

Not done
--------

* No route of the changed nets on the whole block. Every pass of the router walks the whole block, and in eco_1 a pass
  took 22 to 23 minutes on 12 threads with a peak of 32.9 GB, which does not fit 6 threads and 16 GB in this run.
* The clean route is of one window, 40 um by 32 um, about 3% of the block. It took 28 passes, and the block may need
  as many.
* The clock nets ripped up without guides may have left the clock layers (M4 to M7), and their timing was not checked.
* The cause above is a reading of the evidence, not a proof. A whole-block route of the changed nets with the worker
  boxes logged (``-verbose 2``) would settle it.
* ``flow/eco.tcl`` is unchanged. The window shows that a route of the changed nets can end clean, but DRT-1231 on the
  whole block is not settled, and neither FIXED wires nor stripping the nets over the new cells helped. The round
  that routes the whole block stays until a whole-block route of the changed nets has run.
