Cumbia-OFMT release notes
=========================

Release 1.0
-----------

Release 1.0 is the first hand-off of the block ``cumbia_ofmt``. Its design is commit 0b16f39: the RTL frozen at
15aacf4 with the exported divider phase of design review R2-1 (efd6619), the constraints and the flow of 0b16f39. It
was built by full_6, ``make signoff`` in a fresh clone from an empty build folder, whose sign-off run is at repository
commit 83997f7 (runs/full_6.rst). Later commits up to the release commit change only records, documents, the chain
list view and the own checks that ``make signoff`` runs after sign-off. None of them changes a stage's inputs.

The block is not signed off. The whole ``signoff run`` of full_6 gives::

    SIGNOFF OPEN cumbia_ofmt (not signed off): 28 passed; open: rtl, power, ir; not applicable: frozen, antenna, levels

``signoff run signoff/cumbia_ofmt.toml --release`` on the same build, at commit 034befc, gives::

    SIGNOFF FAIL cumbia_ofmt (not signed off): 28 passed; failed: rtl, power, ir; not applicable: frozen, antenna, levels

The release bars take no pending row, so the three 'tool:' rows fail there. Every other check passes in both runs.

What the chip team takes
~~~~~~~~~~~~~~~~~~~~~~~~

============================= ============================================ ==========================================
View                          Where                                        Built by
============================= ============================================ ==========================================
Abstract LEF                  views/cumbia_ofmt.lef                        ``make views`` (committed)
Liberty, func and shift mode  views/cumbia_ofmt_{SS,FF}{,_early}.lib,      ``make views`` (committed)
                              views/cumbia_ofmt_shift_{SS,FF}{,_early}.lib
SDC of each mode              views/cumbia_ofmt_func.sdc,                  ``make views`` (committed)
                              views/cumbia_ofmt_shift.sdc
Scan chain list               views/cumbia_ofmt_chains.txt                 ``make scan-shift`` (committed)
GDS                           build/flow/views/cumbia_ofmt.gds             ``make views``
Netlist                       build/flow/views/cumbia_ofmt.v               ``make views``
SPEF at SS and FF             build/flow/views/cumbia_ofmt_{SS,FF}.spef    ``make views``
Clock-tree reports            build/checks/clock_tree/integration_*.txt    ``make clock-tree`` (in ``make checks``)
============================= ============================================ ==========================================

``make signoff`` from a clean checkout builds every view, runs the whole sign-off and the own checks, in about four
and a half hours on a 15-core machine with 48 GB. The integration notes give the clocking contract, reset, ports and
budgets, supply pins, the power figure and the scan protocol.

Figures
~~~~~~~

From full_6 at SS (0.63 V, 100 C) with 5% derates unless stated:

* Setup +37.1 ps (add and clamp of g_lane[0]). Hold +21.9 ps at SS, +13.6 ps at TT, +5.0 ps at FF in func mode and
  +4.9 ps at FF in shift mode.
* Worst data slew 0.288 ns, worst clock slew 49.1 ps at TT, capacitance met.
* Insertion at SS: clk_mem 314.9 to 372.6 ps (skew 57.7), clk_d2 427.3 to 449.6 ps (22.3), clk_d4 427.2 to
  432.1 ps (4.9).
* 82,447 cells, 54.81% utilization, SLVT 5.40%, die 247.32 x 166.32 um.
* Workload 7989 pixels per 1000 clk_d2 cycles, coverage 99.8% of lines and 99.7% of branches, mutants 29 of 30.
* Power 71.5 mW on the workload at SS with the locked macro additions, static drop 1.06% on each rail by our own
  check.
* Routing, DRC and LVS pass.
* The Liberty models give back the block's own slack at every port within 1 ps or 1% at SS and FF in both modes
  (``make check-model``).

Open in 1.0
~~~~~~~~~~~

* Power and IR in sign-off. signoff 1.6d stops on the locked macro additions of 0.0 mW ("fakeram_256x64 must be a
  macro of the layout, with a power above zero"), in full_4b, full_5 and full_6. Its instance table and
  ``make ir-final`` stand in.
* RTL match. 39 skid registers of the read address slice are left to random runs, which differ only in cycle 0 on
  port bits that synthesis legally merged. ``make formal-skid`` proves the 39 are never loaded.
* The ECO route stops with DRT-1231 on two untouched scan pins in every run of this layout, and converges in its
  third attempt. The cause is not known.
* The block is about 82,000 cells against the planned 50,000 (specification, Units and pipeline).

Any change to the design after 1.0 comes as a new release.
