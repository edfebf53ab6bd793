Cumbia-OFMT release notes
=========================

Release 1.3.1
-------------

Release 1.3.1 mends two RTL checks (design review table, R3-3). The design is that of release 1.3: synthesis at
3c648e5 gives full_9's netlist, apart from the source lines in its attributes, so full_9's layout and the views in
``views/`` stand (runs/full_9b.rst). On full_9's build, at repository commit 734004e, both runs give::

    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/cumbia_ofmt.toml`` gives it, and so does ``signoff run signoff/cumbia_ofmt.toml --release``.
signoff/pending is empty.

Changes from 1.3
~~~~~~~~~~~~~~~~

* RTL checks. frame_control asserts that frame_start is high, and abort_drain changes, only after an edge into phase
  3. The checks now judge such an edge by the phase enables of the edges that follow it, so a reset entry's held
  edges no longer make them fire when rst_n falls as a START or an ABORT takes effect. Only simulation code changed.
* Testbench. ``+test=reset`` lets rst_n fall on each of the eight clk_mem edges after the clk_d4 edge that takes the
  data word of a START (block idle) and of an ABORT (frame streaming), reads the registers after each reset and runs
  a frame at the end. The configuration master and the stream checker judge each handshake as the port stands at
  their own clock edge, so a port gated low on E2 of a reset entry no longer counts as a transfer. The frame timing
  table gains the reset run's last frame.
* Documents. The interface specification, Clocks and reset, says what a fall of rst_n during the release sequence
  does. First sampled from E2' to E12', it changes nothing and the block stays in reset. From E13' on, it starts a
  reset entry.

Known limits of 1.3.1
~~~~~~~~~~~~~~~~~~~~~

The known limits of 1.3 below still hold.

Release 1.3
-----------

Release 1.3 mends reset entry (design review table, R3-2). Its design is commit 24ba5be: the RTL of 5e3346c with the
constraints of the port gates and the Liberty arcs of 24ba5be. It was built by full_9, ``make signoff`` in a fresh
clone from an empty build folder at be404d4, with the final stage run again at 24ba5be (runs/full_9.rst). On that
build, at repository commit e3a722b, both runs give::

    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/cumbia_ofmt.toml`` gives it, and so does ``signoff run signoff/cumbia_ofmt.toml --release``.
signoff/pending is empty. ``make check-model`` passes at SS and FF in both modes.

Changes from 1.2
~~~~~~~~~~~~~~~~

* Divider. It only steps on by one phase or holds, so no clk_d2 or clk_d4 period is cut short at the assertion or the
  release of rst_n. The three edges after the one that samples rst_n low hold it, and at the release it steps on to
  phase 3 instead of jumping there. div_phase + 1 is the phase of the next edge, so a neighbour that follows div_phase
  has the block's divided edges, holds included. The first divided edges after reset fall on the same clk_mem edge
  as before. rst_n must be held low for at least 16 cycles.
* Ports in reset. The edge that asserts the resets takes m_axi_arvalid, m_axis_tvalid, cfg_req_ready and
  cfg_rsp_valid low through gates on the reset register, and TLAST and TUSER are low whenever TVALID is. A neighbour
  that stays out of reset takes no transfer from the third clk_mem edge after rst_n falls until the block is out of
  reset, and at power-up none from the third edge either.
* Constraints. The gates get three clk_mem periods for setup and hold on the divided edge, with two RTL checks behind
  them.
* Views. A clock-to-output arc behind a setup multicycle counts from its own launching edge. Without this the views
  gave cfg_rsp_valid 1,876 ps and m_axis_tvalid 1,076 ps less setup slack than the block (runs/full_9.rst).
* Testbench. The configuration master and the compositor stay out of reset while rst_n is low. ``+test=reset`` also
  asserts rst_n in traffic at each divider phase, and every run offers a read while rst_n is low from power-up. The
  frame timing table moved by 2 to 92 cycles in nine runs, because the bench's compositor now has the block's clk_d2
  edge at the release.
* Documents. The interface specification gives ten points that a reader had to guess (m_axi_rready in an abort, how
  many words wait before cfg_req_ready falls, the bounds of an abort, FRAME_COUNT at an abort, a second ABORT, header
  bursts, BUSY before a held start, bits outside the fields and the latencies that verification needs).

Figures
~~~~~~~

From full_9 at SS (0.63 V, 100 C) with 5% derates unless stated, against full_8 (release 1.2):

* Setup +39.1 ps (+30.4). Hold at FF +5.0 ps in func mode and +4.7 ps in shift mode (+4.5).
* 64,069 synthesized and 73,145 final cells (63,960, 73,086), INVx1 4,516 after synthesis (4,277).
* Cell area 12,263 um2 (12,245), die 245.70 x 165.24 um (244.89 x 164.70), SLVT 6.76% (7.37%).
* Power 71.43 mW on the workload (71.55), static drop 0.67% (0.56%).

The views that the chip team takes are those of release 1.0 below, now from full_9.

Known limits of 1.3
~~~~~~~~~~~~~~~~~~~

* No bench run asserts rst_n again during the release sequence. A sweep outside the bench covers it (design review
  table, R3-2).
* The block is about 73,000 cells against the planned 50,000.

Release 1.2
-----------

Release 1.2 recovers most of the inverters that release 1.1 put beside its flops. Its design is commit aa3d2c8: the
RTL of release 1.1 (250708d), unchanged, with new synthesis and ECO stages. It was built by full_8, ``make signoff``
in a fresh clone from an empty build folder (runs/full_8.rst). On that build, at repository commit 5395e39, both
runs give::

    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/cumbia_ofmt.toml`` gives it, and so does ``signoff run signoff/cumbia_ofmt.toml --release``.
signoff/pending is empty.

Changes from 1.1
~~~~~~~~~~~~~~~~

* Synthesis. A flop stores its register's inverse where that saves an inverter, chosen from a trial mapping by
  ``flow/synth_polarity.py``: in a shift register every second stage, and a flop whose next-state logic can take the
  inversion. Such a flop is named ``<register>_inverted`` and gives the register on its QN net, which keeps the
  register's name. About a third of the flops store the inverse. The divider, reset register and reset sequencer
  of clock_reset and the flops that the constraints name keep their polarity. INVx1 cells fall from 13,646 to 4,277
  after synthesis (runs/inverted_storage_1.rst).
* Every register now has a flop of its own. No two registers are merged and none is moved into the read port of a
  memory mapped to flops, so that the rtl check pairs every register although some flops are not named after their
  register. This adds 354 flops.
* Scan chain list. A new column gives whether each flop holds its register's value or the inverse.
* ECO route. Kept nets with a wire point on a pin and a gcell line are routed again before the first attempt, the
  remedy for the DRT-1231 stops of full_7. full_8's ECO route converged in its first attempt in 26 minutes, against 108 in five attempts for full_7.
* ECO setup round. It repairs up to 30 ps at SS, above release 1.1's +28.2 ps, and also runs when an endpoint lies
  below that margin.
* Checks. ``make polarity-test`` (a CI step) tests the polarity choice on small netlists. The four-state reset bench
  reads the run flags of clock_reset at their flops.

Figures
~~~~~~~

From full_8 at SS (0.63 V, 100 C) with 5% derates unless stated, against full_7 (release 1.1):

* Setup +30.4 ps (+28.2). Hold at FF +4.5 ps in both modes (+2.8).
* INVx1 4,277 after synthesis (13,646), 63,960 synthesized and 73,086 final cells (72,727, 81,899).
* Cell area 12,245 um2 (12,500), die 244.89 x 164.70 um (246.51 x 165.78), SLVT 7.37% (5.37%).
* Power 71.55 mW on the workload (71.33), static drop 0.56% (0.64%).

The views that the chip team takes are those of release 1.0 below, now from full_8.

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

* INVx1 fell by 9,369, short of the 10,000 asked, and power did not fall (runs/full_8.rst).
* The block is about 73,000 cells against the planned 50,000.

Release 1.1
-----------

Release 1.1 is the first signed-off hand-off of ``cumbia_ofmt``. Its design is commit 250708d. It was built by
full_7, ``make signoff`` in a fresh clone from an empty build folder (runs/full_7.rst). On that build, at repository
commit a9333b7, both runs give::

    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/cumbia_ofmt.toml`` gives it, and so does ``signoff run signoff/cumbia_ofmt.toml --release``.
signoff/pending is empty. Commits after a9333b7 up to the release commit change records and documents only.

Changes from 1.0
~~~~~~~~~~~~~~~~

* RTL. The read address port of front_end is a plain register slice. The skid buffer it replaces had a 39-bit skid
  register that never loaded, which left sign-off's rtl check without a partner for it and sent the check to random
  runs that failed in cycle 0 on legally merged port bits. The ports and their cycle timing are unchanged, and the
  bench's frame timing table still holds (design review table, R3-1; runs/address_slice_1.rst). The rtl check now
  proves every register.
* Locked limits. [power.macro_mw] no longer gives 0.0 mW for the 256x64 and the 64x64, which signoff refused, so
  sign-off's power and ir checks now judge the block. ``make ir-final``, which stood in for them, is gone.
* Checks. ``make formal-address`` proves that the read address port holds an address until arready, and replaces
  the skid register proof. A fault entry plants a port register that loads on every edge, and both the proof and the
  bench fail on it.
* Views. The header names the last commit that changed a stage input. The library-cell derates of the written SDCs
  are sorted, because write_sdc lists them in no fixed order. The scan chain list is written by ``make views`` and
  checked by [[rebuilt]] with the other text views. A second build of the final stage gave all twelve text views
  byte for byte.
* Layout. The new synthesis places and routes differently: 81,899 cells, setup +28.2 ps at SS, hold +2.8 ps at FF in
  both modes, clk_mem skew 71.0 ps at SS.

Figures
~~~~~~~

From full_7 at SS (0.63 V, 100 C) with 5% derates unless stated:

* Setup +28.2 ps (add and clamp of g_lane[6]). Hold +13.5 ps at SS, +10.1 ps at TT and +2.8 ps at FF in func mode,
  and +2.8 ps at FF in shift mode.
* Worst data slew 0.282 ns, worst clock slew 47.3 ps at TT, capacitance met.
* Insertion at SS: clk_mem 311.3 to 382.2 ps (skew 71.0), clk_d2 403.8 to 430.5 ps (26.7), clk_d4 436.1 to
  440.3 ps (4.1).
* 81,899 cells, 54.94% utilization, SLVT 5.37%, die 246.51 x 165.78 um.
* Workload 7989 pixels per 1000 clk_d2 cycles, coverage 99.8% of lines and 99.7% of branches, mutants 29 of 30.
* Power 71.33 mW on the workload at SS (45.13 mW in macros), static drop 4.01 mV (0.64%) on VDD and 3.99 mV (0.63%)
  on VSS, both from sign-off.
* Routing, DRC and LVS pass.
* The Liberty models give back the block's own slack at every port within 1 ps or 1% at SS and FF in both modes
  (``make check-model``).

The views that the chip team takes are those listed for release 1.0 below, now from full_7, with the scan chain list
written by ``make views``.

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

* The ECO route stopped with DRT-1231 in four of its five attempts in full_7. The cause found is kept wires split on
  a router worker edge on top of a pin (runs/full_7.rst). A remedy routed full_7's ECO in one attempt once, outside
  the release flow. Until it is in the flow, a run that meets more stops than the retry allows fails at that stage.
* Hold at FF has 2.8 ps of margin.
* The block is about 82,000 cells against the planned 50,000 (specification, Units and pipeline).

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
