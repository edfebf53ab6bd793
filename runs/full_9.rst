Ninth full pass, reset entry mended (full_9)
============================================

full_9 is ``make signoff`` in a fresh clone with an empty build folder at commit be404d4, the RTL of 5e3346c with the
port gates, the divider that holds instead of jumping and the new constraints of the gates. The design commit of the
stages up to the touch-up route is 5e3346c. Each stage ran on 4 threads, global route on 8 and the detailed and ECO
routes on 12. The stages and the views took 2 h 41 min, from 01:34 to 04:15.

.. image:: full_9.png

Two earlier builds were stopped and are not full_9. The first, at 585e3f8, was stopped in its placement to give each
multicycle line of the port gates a comment of its own, which sign-off's exceptions check wants. The second, at
f589442, was stopped after its tree step when a probe of the new testbench found that rst_n falling on the edge that
releases the resets let block_run fall on a divided rising edge without the hold (design review table, R3-2).

Sign-off
--------

The sign-off run that ``make signoff`` starts was stopped: full_9's clone held the four-state test of be404d4, which
named the run flag flop by its cell type and no longer compiled on this netlist (mended in f68e07c). The run of
``signoff run --record`` at f68e07c on full_9's build passed 29 checks and failed one::

    ERROR faults       7 of 8 items passed, 196 s
            error model_arc_scaled: the command fails without the fault: make: *** [flow/views.mk:84: check-model] Error 1

``make check-model`` on the same build gave::

    MODEL FAIL at SS in func mode: stream setup: model and block differ by -1155.3 ps at m_axis_tlast
    MODEL FAIL at SS in func mode: config setup: model and block differ by -1876.0 ps at cfg_rsp_valid
    MODEL PASS at SS in shift mode: every port within 1.0 ps or 1.0% of its slack
    MODEL FAIL at FF in func mode: stream setup: model and block differ by -1076.3 ps at m_axis_tvalid
    MODEL FAIL at FF in func mode: config setup: model and block differ by -1876.0 ps at cfg_rsp_valid

The port gates are timed from block_run with a setup multicycle of three clk_mem periods. The multicycle moves the
launch edge back by two or three periods, and the timer counts that shift into the data arrival from which
``flow/model_arcs.tcl`` took the clock-to-output arcs, so the views gave these outputs up to 1,876 ps less slack than
the block. The arc of such a path now counts from its own launching edge and is moved by the difference between the
port clock's period, over which the top level times each arc of the port, and the three periods that the block allows
(24ba5be). Only the final stage ran again on full_9's build (model sessions 8 min 4 s to 10 min 23 s, four at
once), and everything below is on it. ``make check-model`` then gave::

    MODEL PASS at SS in func mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at SS in shift mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at FF in func mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at FF in shift mode: every port within 1.0 ps or 1.0% of its slack

cfg_rsp_valid has +689.1 ps at SS in the block and in the model. ``signoff run --record`` at 24ba5be wrote
runs/signoff.csv (SIGNOFF PASS, 30 checks, record not compared), and the faults check passed 8 of 8. At e3a722b,
which adds the views and that file, the whole run and the release run went side by side, each with ``-j 6``::

    signoff run signoff/cumbia_ofmt.toml -j 6 --out build/signoff/whole
    PASS  lock         3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

    signoff run signoff/cumbia_ofmt.toml --release -j 6 --out build/signoff/release
    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

Static drop
-----------

``make ir-map`` from the record run's node voltages, VDD left and VSS right, blue at no drop and red at the 2% limit:

.. image:: full_9_drop.png

Checks against full_8
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - full_8
     - full_9
   * - INVx1 after synthesis
     - 4,277
     - 4,516; 4,485 in the final database
   * - Cells, synthesized and final
     - 63,960, 73,086
     - 64,069, 73,145
   * - Flops
     - 18,951
     - 18,954 (the divider's move code and two hold and release counters replace the park counter and the last
       request flop)
   * - Cell area, die
     - 12,245 um2, 244.89 x 164.70 um (40,333 um2)
     - 12,263 um2, 245.70 x 165.24 um (40,599 um2)
   * - Utilization, SLVT share
     - 55.02%, 7.37%
     - 54.70%, 6.76%
   * - Setup, func SS
     - +30.4 ps
     - +39.1 ps (add and clamp)
   * - Hold, func SS / TT / FF
     - +14.1 / +9.3 / +4.5 ps
     - +17.4 / +12.0 / +5.0 ps
   * - Hold, shift SS / TT / FF
     - +9.2 / +7.5 / +4.5 ps
     - +10.7 / +7.2 / +4.7 ps
   * - Hold buffers in the final database
     - 6,658
     - 6,675
   * - Worst clock slew (TT)
     - 46.1 ps
     - 44.8 ps
   * - Power on the workload at SS
     - 71.55 mW: 56.16 internal, 7.30 switching, 3.09 leakage, 9.01 clock, 45.13 macros
     - 71.43 mW: 56.14 internal, 7.21 switching, 3.08 leakage, 9.04 clock, 45.13 macros
   * - Static drop
     - 3.51 mV (0.56%)
     - 4.23 mV (0.67%)
   * - Mutants killed, coverage
     - 29 of 30 (96.7%), 99.8% of lines and 99.7% of branches
     - 96.7%, 99.8% of lines and 99.7% of branches
   * - rtl, equiv, gatesim, routing, DRC, LVS
     - pass
     - pass (rtl 6 of 6 items, gatesim 24 of 24, 0 router violations)

The RTL change is small: about 40 cells in clock_reset and six gates at the ports. The other moves of the figures are
those of a new synthesis and layout of nearly the same netlist. INVx1 rose by 239 after synthesis, since the polarity
choice of ``flow/synth_polarity.py`` is made again on the new netlist.

Port gates
----------

Sign-off's slack check times block_run to the gated outputs in three clk_mem periods for setup and on the divided
edge for hold. In the final stage's report the worst clk_d4 setup path fell from +432.1 ps in full_8 to +341.6 ps at
SS. The gate on m_axi_arvalid is timed in one clk_mem period.

Clock trees
-----------

``make clock-tree`` on the final database, derates off, minimum / mean / maximum insertion and skew.

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - SS
     - FF
   * - clk_mem
     - 17,150
     - 313.7 / 332.9 / 373.7 ps, skew 60.0 (window 310 to 390)
     - 209.5 / 223.0 / 259.9 ps, skew 50.4
   * - clk_d2
     - 1,500
     - 414.9 / 421.7 / 433.4 ps, skew 18.5 (window 380 to 460)
     - 257.1 / 263.2 / 272.0 ps, skew 14.9
   * - clk_d4
     - 318
     - 435.4 / 437.9 / 439.8 ps, skew 4.4 (window 380 to 460)
     - 263.1 / 266.1 / 268.4 ps, skew 5.3

Own checks on the final database
--------------------------------

Scan shift PASS (16 chains of 1,184 to 1,185 flops, 1,377 shifts), four-state reset PASS, clock tree PASS at SS,
floorplan and scan targets all pass, design figures (73,145 cells, SLVT 6.76%, utilization 54.70%), known risks:
row buffer read +365.6 ps, crossbar +214.4 ps into its registers and +568.1 ps to the banks with M2 at 80.8%,
configuration registers +545.6 ps, add and clamp +39.1 ps.

The own checks ran on the first final database and again, with the same figures, on the one of 24ba5be.

ECO route
---------

After the route, setup was -42.8 ps at SS on 13 endpoints, and 56 endpoints lay below the margin of 30 ps. The setup
round changed 82 nets, the hold round added 253 buffers (-18.5 ps at FF on 71 endpoints) and the shift round 38.
The ECO route stripped 238 kept nets with a wire point on a pin and a gcell line and converged in its first attempt in
35 min 17 s (violations from 3,160 down to 0). Setup was then +39.2 ps at SS. The touch-up hold round added 29 buffers
for 4 endpoints at -1.8 ps, and the touch-up route stripped 140 more nets and converged in its first attempt in
32 min 2 s.

Stage times
-----------

Floorplan 8 s, grid 1 min 1 s, scan swap 6 s, global placement 7 min 1 s, scan stitch 6 s, detailed placement 48 s,
tree step 4 min 1 s, scan reorder 36 s, setup 54 s, hold 53 s, global route 4 min 40 s, detailed route 43 min 26 s
(31.2 GB), extraction 1 min 19 s, ECO rounds 2 min 8 s, 1 min 12 s and 1 min 5 s, ECO route 35 min 17 s (32.0 GB),
touch-up rounds 1 min 9 s, 1 min 46 s and 51 s, touch-up route 32 min 2 s (31.8 GB), final database 2 min 2 s, four
model sessions 6 min 56 s to 7 min 37 s (four at once). A CI run went beside the placement stages.
