ECO route probe
===============

Run on 2026-12-21 by ``tests/eco_route/run.sh`` at the commit that adds it: the flow's own ``gcd`` example for asap7,
routed by the flow on 2 threads, then ``tests/eco_route/probe.tcl`` in two modes on its routed database
(``5_2_route.odb``). The probe inserts twelve BUFx2 on routed nets with every other cell locked, removes the wires of
the 24 changed nets, gives every net guides by a global route and routes (``-droute_end_iter 20``).
``tests/eco_route/compare.py`` compares the DEF wires of the other nets before and after.

.. list-table::
   :header-rows: 1

   * - Mode
     - Violations after each reported pass
     - Time
     - Nets that kept their wires, routed again
   * - keep: every net keeps its guides (flow/eco.tcl from this commit)
     - 27, 4, 4, 0
     - 27 s
     - 6 of 419
   * - clear: nets with wires lose their guides (flow/eco.tcl of full_3)
     - 21, 4, 4, 4, 4, 4, 4, 4, 4, 18, 18, 18, 18 (not converged after 20 passes)
     - 316 s
     - 129 of 419

With its guides cleared, a net that kept its wires is not moved out of a marker's way, so markers between it and a new
net stay; this is the stall of full_3's ECO route (317 markers after seven passes, runs/full_3.rst). With the guides
kept, the router routed the new nets and moved only the six kept nets that lay in a marker's way. The probe was not run
on the block itself; full_4 is the first block run with the change.
