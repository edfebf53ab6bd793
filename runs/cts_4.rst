Clock wire model and long leaf wires (cts_4)
============================================

The tree step balanced the clock trees with every clock wire estimated as M5. On full_1 the routed trees came out
35 ps earlier than that estimate, and the routed clk_mem skew reached 81.4 ps. One leaf had 70.8 ps of slew at TT
against 60 ps. We measured full_1's routed clock nets against its tree database and set the tree step's wire model
from them. Leaves with a long wire and registers hung on branch nets are now rebuilt in the tree step itself.

All arrivals below are measured the way the tree step measures them (each register and macro clock pin, midway
between early and late, divider flops and their latches left out of clk_mem), at SS with full_1's constraints
(flow commit 7ac69a2), in a scratch folder. The sessions read full_1's ``8_cts`` with placement parasitics and its
``10_route`` with the routed SPEF ``10_route.spef``.

Routed clock wires
------------------

Per clock net, the routed SPEF against the placement estimate of the same net:

.. list-table::
   :header-rows: 1

   * - Nets
     - Routed layers
     - Routed / estimated length
     - Routed C
     - Routed R
   * - 98 branch nets
     - M4 38%, M5 48%, M6 11%
     - 1.01
     - 0.131 fF/um + 0.14 fF a net (estimate 0.172 fF/um)
     - 21.1 ohm/um + 316 ohm a net, the same as the estimate within 2%
   * - 375 leaf nets
     - M2 44%, M3 49%, M4 4%
     - 1.02
     - 0.165 fF/um
     - 37.4 ohm/um + 861 ohm a net, 1.7 times the estimate

The lengths are those that ``report_wire_length`` printed before its message limit (473 of 1,555 clock nets), and R
and C are the sums over each net in the SPEF. The router did not detour the clock nets, nor did the bank macros
lengthen them. The trunk runs on M4 to M6 with less capacitance per micron than the M5 figure, and the leaves run on
M2 and M3, where the resistance is higher but the wires are short.

The gap between routed and estimated arrival builds up along the trunk. At the clk_mem leaf buffers it is 33 to 37 ps
after levels 8 to 10, and the leaf wires add little. With ``set_wire_rc -clock -resistance 0.0193 -capacitance
0.126`` (the M5 resistance and the branch capacitance, trimmed on the arrivals) the same database reads:

.. list-table::
   :header-rows: 1

   * - full_1 database, parasitics
     - clk_mem min / mean / max, skew (ps)
     - clk_d2
     - clk_d4
   * - ``8_cts``, estimate with M5 wire
     - 325.2 / 353.2 / 389.2, 64.0
     - 391.1 / 420.5 / 443.6, 52.5
     - 418.1 / 419.5 / 444.3, 26.2
   * - ``8_cts``, estimate with the new wire model
     - 296.9 / 318.6 / 354.0, 57.1
     - 362.4 / 389.6 / 409.8, 47.4
     - 395.2 / 396.4 / 421.7, 26.5
   * - ``10_route``, routed SPEF
     - 289.6 / 317.8 / 371.0, 81.4
     - 364.3 / 389.6 / 415.4, 51.1
     - 385.0 / 386.8 / 411.2, 26.2

Routed minus estimated per sink with the new model is -0.7 ps on average for clk_mem (-11.7 to +20.1, standard
deviation 4.6), 0.0 for clk_d2 and -9.6 for clk_d4, whose trunk is one 136 um net at 0.109 fF/um. The routed clk_mem
skew is wider than the estimate at both ends, and the outliers are few. Between the 0.5% and 99.5% points the routed
sinks span 302.6 to 350.6 ps. The earliest sink (289.6 ps) is the one register on the level-2 branch
``clknet_2_0_0`` of the ``g_lane[1]`` payload buffer, and the latest (up to 371 ps) are on leaves of the ``g_lane[0]``
``data_clk`` tree with long wires. The leaves routed most after their estimate (+15 to +19 ps) are all in the
``g_lane[0]`` and ``g_lane[4]`` ``data_clk`` trees.

Slew at TT on the routed wires was 0.70 to 0.96 times that at SS. Against the new estimate at SS, leaves over 35 ps
came 0.54 to 1.16 times the estimate at TT. A leaf estimated at 45 ps therefore stays under 52 ps at TT, and the
step keeps 45 ps as its limit. Our TT session on the routed SPEF gives the same six pins at 70.8 ps as sign-off.

Tree step
---------

The tree step now:

- sets the clock wire model above in place of M5,
- moves every register that hangs on a branch net to the nearest leaf below it (2 registers on full_1),
- on every leaf over 45 ps, gives the registers farther than 25 um from the leaf buffer a buffer of their own at
  their centre, driven from the parent net, and removes a leaf buffer left without registers with its dummy loads
  (11 leaves flagged, 10 with far registers, 18 buffers added, 5 removed),
- makes the driver of every branch net over 45 ps a BUFx24 (7 drivers),
- drives each trunk from a BUFx12 at the head of the delay chain, where a BUFx4 gave the clk_d4 trunk a 107 ps edge,
- aims each delay chain at the middle of the earliest and latest sink rather than at the mean,
- lists the branch nets over 45 ps in ``reports/clock_tree_built_SS.txt`` above the leaves.

Result on full_1's ``7_detail_place`` (tree step only, SS, estimate with the new model)::

    CLOCK SS clk_mem sinks 16966 min 322.4 mean 336.8 max 370.4 skew 48.0 outside 0
    CLOCK SS clk_d2 sinks 1322 min 413.9 mean 419.4 max 442.3 skew 28.5 outside 0
    CLOCK SS clk_d4 sinks 318 min 415.0 mean 416.3 max 450.2 skew 35.3 outside 0
    CTS leaf slew: 1199 leaves, worst 47.7 ps, 4 over 45.0 ps; branch nets worst 77.8 ps, 9 over 45.0 ps

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_mem min / mean / max, skew (ps)
     - clk_d2
     - clk_d4
     - Leaves over 45 ps at SS
   * - full_1, M5 estimate
     - 325.2 / 353.2 / 389.2, 64.0
     - 390.3 / 419.7 / 442.8, 52.5
     - 418.0 / 419.4 / 444.2, 26.2
     - 15 (cts_3 listing), worst 78.7 ps
   * - full_1, new model
     - 296.9 / 318.6 / 354.0, 57.1
     - 362.4 / 389.6 / 409.8, 47.4
     - 395.2 / 396.4 / 421.7, 26.5
     - not listed
   * - cts_4, new model
     - 322.4 / 336.8 / 370.4, 48.0
     - 413.9 / 419.4 / 442.3, 28.5
     - 415.0 / 416.3 / 450.2, 35.3
     - 4 (SRAM leaves, 47.3 to 47.7), register leaves up to 43.6

The clk_mem chain took one buffer and left the mean 5.6 ps under its aim, since the BUFx12 step is coarse. The sinks
lie 12.4 ps inside the lower edge of the window and 19.6 ps inside the upper. Between the 0.5% and 99.5% points,
full_1's routed clk_mem sinks spanned 48.0 ps against 44.0 ps on the new estimate, so that margin is not large. The
four SRAM leaves read 45.5 to 48.0 ps at SS and 34.2 to 36.8 ps at TT on full_1's routed SPEF, so they were left.

Nine branch nets are still over 45 ps. The clk_d4 trunk reads 77.8 ps (107.3 ps with the BUFx4 head, 93.5 ps on
full_1's estimate and 68.1 ps at TT on full_1's routed wires, at a buffer input). The parent of the split
``g_lane[0]`` ``data_clk`` leaf reads 76.2 ps with a BUFx12 driver, where full_1 had 38.7 ps. It now carries the far
buffers, and the upsizing pass did not swap its driver. The cause was not found.

Unchecked
---------

- The tree was not taken through scan reorder, repair, global or detailed routing, so the routed windows and slews of
  this tree are not known. Global route on two threads did not fit in the time (pin access alone took 71 CPU
  minutes in full_1).
- A first run of the step without the BUFx24 pass and the BUFx12 chain head gave clk_mem 324.1 / 340.6 / 375.7 ps
  and a clk_d4 trunk edge of 107.3 ps.
- The clock-tree check and the model check still estimate clock wires as M5 when they are run without a SPEF.
- The step's shift-mode part (scan clock branches, from ``delete_generated_clock`` on) ran for more than 12 minutes
  on full_1's database without printing its first mean and was stopped, so ``8_1_cts_tree`` was not written there.
  A stack sample of a second attempt showed the timer searching for the master of a generated clock: full_1's SDC
  still defines m_axis_aclk and cfg_clk on the clock mux outputs, and they stay behind when the step deletes clk_d2
  and clk_d4. The present design has neither.
- Sign-off's count of clk_mem sinks under 310 ps on full_1's routed SPEF was not reproduced. The tree step's
  measure gives a minimum of 289.6 ps and a skew of 81.4 ps.

On the present design
---------------------

The same step then ran on full_2's detailed placement (the design with div_phase), with the present SDC, on two
threads beside full_2's detailed route. It finished in 724 s and saved its database::

    CLOCK SS clk_mem sinks 16966 min 318.2 mean 343.3 max 374.6 skew 56.4 outside 0
    CLOCK SS clk_d2 sinks 1322 min 397.5 mean 404.0 max 434.7 skew 37.2 outside 0
    CLOCK SS clk_d4 sinks 318 min 419.1 mean 420.6 max 456.6 skew 37.5 outside 0
    CTS leaf slew: 1193 leaves, worst 49.0 ps, 4 over 45.0 ps; branch nets worst 72.6 ps, 10 over 45.0 ps
    CTS scan_clk clk_d2 shift mean 394.5 ps after
    CTS scan_clk clk_d4 shift mean 411.2 ps after
    CTS scan_clk clk_mem shift mean 399.2 ps after

full_2 itself was built with the M5 model. The setup, hold and report steps now take the measured model from
``load_backend`` too, so they read the tree as the tree step does. This tree was not routed.
