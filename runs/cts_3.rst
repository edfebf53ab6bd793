Scan clock branches and divider lockups (cts_3)
===============================================

The tree step (``flow/cts.tcl``, ``CTS_STEP=tree``) ran on full_1's placed database ``7_detail_place`` in a scratch
folder. The scan reorder then ran on its output at FF. Arrivals are scan_clk latencies in shift mode (shift SDC),
midway between early and late as in sign-off, grouped by the clock mux that roots each register. The divider flops
and the lockup latches on their branch are counted apart.

Shift-mode arrival per tree
---------------------------

In functional mode the clk_d2 and clk_d4 registers come about 70 ps after the clk_mem registers, because their clock
passes the clk_mem mux, the divider flop and its inverters first. In shift mode scan_clk enters every tree at its own
mux with no divider in front, so that offset turns the other way. We measured it on full_1's tree and routed
databases:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Corner
     - clk_mem min / mean / max (ps)
     - clk_d2
     - clk_d4
     - Divider flops
   * - full_1 ``8_1_cts_tree``, placement estimate
     - SS
     - 386.9 / 414.9 / 450.8
     - 307.7 / 337.1 / 366.4
     - 335.1 / 336.5 / 367.7
     - 125.2
   * - full_1 ``8_1_cts_tree``, placement estimate
     - FF
     - 255.1 / 274.7 / 306.0
     - 204.2 / 221.8 / 239.0
     - 206.5 / 207.6 / 217.9
     - 74.1
   * - full_1 ``10_route``, routed SPEF
     - SS
     - 339.7 / 368.0 / 421.1
     - 274.4 / 299.7 / 332.7
     - 295.4 / 297.3 / 329.0
     - 108.2
   * - full_1 ``10_route``, routed SPEF
     - FF
     - 229.5 / 245.5 / 286.2
     - 185.9 / 200.9 / 218.0
     - 181.3 / 183.0 / 190.1
     - 65.7
   * - cts_3 ``8_1_cts_tree``, placement estimate
     - SS
     - 386.9 / 414.9 / 450.8
     - 380.7 / 410.1 / 453.0
     - 409.1 / 410.6 / 455.2
     - 126.9, latches up to 136.6
   * - cts_3 ``8_1_cts_tree``, placement estimate
     - FF
     - 255.1 / 274.7 / 306.0
     - 246.9 / 264.6 / 283.0
     - 249.7 / 250.7 / 262.3
     - 75.1, latches up to 78.3

scan_clk reaches the three mux inputs within 0.2 ps of each other, so the whole difference lies below the muxes. On
full_1 the divided trees were 78 ps early at SS and 53 to 67 ps early at FF on the estimate, and 68 to 71 ps (SS) and
45 to 62 ps (FF) early on the routed wires.

The tree step now ends with a balance of the scan clock branches. After the functional reports it deletes the
generated clocks, which would stop scan_clk at the muxes, sets scan_mode to 1 and measures the three means. Each
mux whose tree is early gets one BUFx4 on its scan input (B1), and the step of that buffer (24.1 ps at SS) sets the
length of the chain, here three buffers on each of the clk_d2 and clk_d4 muxes. The chains stand beside the muxes at
the clk_mem pin. The functional trees are not touched, and the functional figures of the step are unchanged
(clk_mem 325.2 / 353.2 / 389.2 ps, clk_d2 392.8 / 422.2 / 445.3, clk_d4 420.6 / 422.0 / 446.8).

The chain is sized at SS. The buffers gain less from SS to FF than the clk_mem tree, whose delay has a larger wire
share, so at FF the divided trees stay 10 to 24 ps early on the estimate. That remainder is left to the hold round
in shift mode of the ECO stage.

Hold in shift mode
------------------

Shift-mode hold on the tree database with placement parasitics, before any hold repair, grouped by the tree of the
launch and capture registers:

.. list-table::
   :header-rows: 1

   * - Paths
     - full_1, FF
     - cts_3, FF
     - full_1, SS
     - cts_3, SS
   * - clk_d4 to clk_mem
     - 151 (-65.6 ps)
     - 145 (-24.9)
     - 147 (-47.5)
     - none
   * - Divider flops to clk_mem
     - 2 (-133.8)
     - none
     - 2 (-173.7)
     - none
   * - clk_mem to clk_mem
     - 3,289 (-50.0)
     - 3,289 (-50.0)
     - 535 (-48.4)
     - 535 (-48.4)
   * - Ports to clk_mem
     - 264 (-40.6)
     - 264 (-37.5)
     - 264 (-50.8)
     - 249 (-44.8)
   * - clk_d2 to clk_d2
     - 81 (-15.5)
     - 81 (-15.5)
     - none
     - none
   * - clk_d4 to ports
     - 22 (-9.2)
     - none
     - none
     - none
   * - Ports to clk_d4
     - none
     - 26 (-3.2)
     - none
     - 34 (-20.4)
   * - All endpoints
     - 3,809 (-133.8)
     - 3,805 (-50.0)
     - 948 (-173.7)
     - 818 (-48.4)

The clk_d4 to clk_mem paths are the capture paths from ``u_cfg_decoder`` to ``u_frame_control.params`` that sign-off
reported on full_1 (166 endpoints at FF, -55.8 ps). Their worst slack at FF falls from -65.6 to -24.9 ps here, and
at SS they pass. The paths between registers of one tree are those that the hold repair after the tree fixes in
functional mode. The ports are timed against the mean scan_clk arrival, so the later clk_d4 registers now miss on a
few input paths that previously had slack.

Divider scan links
------------------

The divider flops (``clock_d2_q``, ``clock_d4_q``) hang on their own branch right after the clk_mem mux, about 250 ps
ahead of the clk_mem registers, and their successors on the scan chain are clk_mem registers. Those two links missed
hold by 170 to 235 ps and were mended with strings of hold buffers. The tree step now puts a DLLx1 lockup latch on
each, named ``scan_lockup_2`` and ``scan_lockup_3`` after the two of the stitch, clocked from the divider branch
(``clknet_divider``) and placed by the divider flop. The latch closes on the edge that launches the flop's data and
opens half a scan period later. The scan reorder keeps the latches as segment ends, like those of the stitch.

Both links pass hold in the table above. The shift simulation (``scripts/scan_shift.sh``) on the reordered database
``8_1_cts_scan``::

    SCAN chain 1 length 1163 inversions 1163 parity 1 lockups 2
    SCAN chain 2 length 1163 inversions 1163 parity 1 lockups 2
    PASS scan chain lengths within 10% (1162 to 1163)
    SCAN PASS: 16 chains, 1355 shifts

The latches are clock sinks at about 65 ps at SS, like the divider flops, so the tree step's clock figures and the
clock-tree check (``scripts/clock_tree.tcl``) now leave them out of clk_mem with the divider flops.

Leaf slew
---------

Sign-off of full_1 found 6 register clock pins at 70.8 ps against 60 ps at TT, all on one leaf of the
``g_lane[4]`` luma tree. Its driver is a level-4 branch buffer (``clkbuf_4_0_0``) of the tree builder that ends on
six ``luma_line[0]`` registers 78 um away, at x = 124 um, with a dummy load beside the buffer. The same leaf reads
66.9 ps at SS on the placement estimate. Other leaves came up to 15% over their estimate once routed.

We tried two repairs on the cts_3 tree in a session of their own, on every leaf over 45 ps (15 leaves):

- Moving the leaf buffer and its dummy loads to the median of its registers brought the ``g_lane[4]`` leaf to
  57.1 ps, worst over the leaf and its parent net, since the long wire then hangs on the buffer input. Other leaves
  got worse (``g_lane[3]`` cr_clk from 45.8 to 72.0 ps) and were put back.
- A BUFx24 in place of the BUFx12 gave 66.9 to 63.9 ps on that leaf. The slew comes from the wire, not the driver.

Neither went into the flow. The step now appends every leaf net with the worst slew of its loads to
``reports/clock_tree_built_SS.txt`` and counts those over 45 ps.

Unchecked
---------

The cts_3 tree was not taken through repair, routing or sign-off, so the shift-mode figures after routing are not
known. The clock-tree check was run on the cts_3 tree with the placement estimate only. It listed the two latches
with the divider flops, but it read every tree about 130 ps earlier than the tree step does on the same database and
failed the windows. The cause of that difference was not looked into. The tree step now takes 417 to 490 s against
315 s, for its three extra timing updates.
