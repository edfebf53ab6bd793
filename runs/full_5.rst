Fifth full pass, the first with the clock step, the leaf split and the slew split end to end (full_5)
======================================================================================================

full_5 is ``make signoff`` in a fresh clone with an empty build folder. It started at commit 44a21ea. During the final
stage the clone was brought forward to 0051860, before ``make views`` and the whole ``signoff run`` began. The commits
in between add the banks' fairness check, two sign-off faults, the arbitration sentence of the specification and
records. ``git diff --stat 44a21ea 0051860 -- flow rtl constraints design.json`` is empty, so no stage's input
changed and every stage result is what 0051860 builds. Each stage ran on 4 threads, global route on 8 and the
detailed and ECO routes on 12.

Up to the detailed route the run repeats full_4 exactly: ``9_groute.odb`` is byte for byte the same file, and the
detailed route went 30,064, 3,509, 2,472, 77, 6, 6, 0 as in full_4. The ECO is that of dca353f, with the clock step,
the leaf split and the slew split.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - full_5
     - Peak memory
   * - Synthesis, floorplan, grid, scan swap
     - about 1 min 40 s, 10 s, 1 min 2 s, 6 s
     - 1.3 GB
   * - Global placement, scan stitch, detailed placement
     - 8 min 56 s, 5 s, 1 min 2 s
     - 1.4 GB
   * - Tree step, scan reorder, setup, hold
     - 4 min 30 s, 32 s, 54 s, 1 min 3 s
     - 1.5 GB
   * - Global route
     - 5 min 30 s
     - 2.4 GB
   * - Detailed route
     - 51 min 8 s
     - 33.3 GB
   * - Extraction, ECO setup, hold and shift rounds
     - 1 min 27 s, 1 min 52 s, 1 min 0 s, 55 s
     - 2.7 GB
   * - ECO route, three attempts
     - 11 min 31 s, 23 min 48 s, 29 min 30 s
     - 33.7 GB
   * - Final database, shift SDC, GDS, four model sessions (four at once)
     - 1 min 42 s, 18 s, 22 s, 6 min 37 s to 7 min 19 s
     - 1.9 GB
   * - Whole sign-off run (``-j 8``), own checks
     - 20 min, about 8 min
     -

ECO
---

The setup round read the routed SPEF as in full_4 and made the same clock swaps, then split the two leaves and the
wide net::

    ECO clock: clkbuf_leaf_5_clk_mem_root BUFx12_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, worst late sink 394.2 -> 386.5 ps
    ECO clock: delaybuf_3_clk_mem BUFx12_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, worst late sink 386.5 -> 379.5 ps
    ECO clock: clkbuf_macro_9 BUFx12_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, worst late sink 456.5 -> 449.4 ps
    ECO clock: leaf clknet_leaf_49_g_lane\[6\].u_decode_lane.u_residual_decoder.u_payload_buffer.gated_clk, 4 of 20 sinks over 57 ps at SS moved behind eco_leaf_0, latest arrival 366.5 -> 359.4 ps (new net without wire)
    ECO clock: leaf clknet_leaf_10_clk_mem_root_regs, 4 of 20 sinks over 57 ps at SS moved behind eco_leaf_1, latest arrival 342.3 -> 346.3 ps (new net without wire)
    ECO slew: net4695, 140 loads split into 5 groups

.. list-table::
   :header-rows: 1

   * - Round
     - full_5
   * - Setup at SS (before: setup met, hold -1.7 ps on 3 clk_mem endpoints and -35.5 ps on 1 clk_d2, 93 slew)
     - 3 clock buffers swapped, 2 leaf buffers, 5 split buffers, 10 slew buffers, 7 hold buffers, 48 nets
   * - Hold at FF (before: -16.2 ps on 96 clk_mem and -5.4 ps on 3 clk_d2 endpoints)
     - 367 hold buffers, 721 nets
   * - Hold in shift mode at FF (before: -13.0 ps on 58)
     - 183 hold buffers, 365 nets
   * - ECO route
     - 1,129 nets, then 1,130 and 1,131

The ECO route stopped with DRT-1231 on the same two pins as in full_4 and full_4b, in the same order, and converged in
its third attempt (1,566, 422, 386, 10, 1, 1, 0).

Sign-off
--------

Whole run, both modes at SS, TT and FF, on the final views of full_5::

    FAIL  electrical   13 of 14 items passed, 486 s
            fail pending/slew/*: nothing fails under the pending row cumbia_ofmt:electrical:slew/*: remove the row
    FAIL  slack        34 of 36 items passed, 497 s
            fail hold/func/FF: -0.000309 ns (at least 0), g_lane[5].u_decode_lane.u_recon_lane.word_data[78]$_SDFF_PP0_/QN to g_lane[6].u_decode_lane.u_recon_lane.word_data[71]$_SDFF_PP0_/SI; 1 of 38387 endpoints miss, by 0.000309 ns in all
            fail hold/shift/FF: -0.000309 ns (at least 0), (the same path); 1 of 57059 endpoints miss, by 0.000309 ns in all
    OPEN  power        0 of 1 items passed, 611 s
    OPEN  ir           0 of 1 items passed, 611 s
    OPEN  rtl          6 of 7 items passed, 616 s
    FAIL  clocks       16 of 17 items passed, 1021 s
            fail pending/slew/*: nothing fails under the pending row cumbia_ofmt:clocks:slew/*: remove the row
    PASS  faults       7 of 7 items passed, 501 s
    FAIL  record       14 of 15 items passed, 0 s
            fail setup_slack_ns: 0.037059, recorded as 0.007277 (within 0.0188)
    SIGNOFF FAIL cumbia_ofmt (not signed off): 24 passed; failed: slack, clocks, electrical, record; open: rtl, power, ir; not applicable: frozen, antenna, levels

The slew split and the leaf split close both slew items. No data pin is over 0.32 ns at any corner (worst 0.288 ns at
SS, on a clock gate's enable), and the worst clock pin reads 49.1 ps at TT against 60 ps (full_4b: 95.5 ps). Both
pending rows are therefore removed. Setup is +37.1 ps at SS, now on the add and clamp of g_lane[0]; the bit-reader
loop, which carried the worst path at +7.3 ps in full_4b, is at +69.1 ps with its offset net split. The recorded
figures are renewed from this run's slack check (``signoff run --only slack --record``), since setup moved by more than
2% of the period. faults passes with the two new entries (clock_leaf_delayed, arbiter_pointer_stuck).

Hold misses by 0.3 ps at FF in both modes on one scan link, from g_lane[5]'s word_data[78] to g_lane[6]'s
word_data[71]. The hold round at FF had seen the same path at +11.7 ps. Its launch clock passes delaybuf_3_clk_mem and
clkbuf_leaf_5_clk_mem_root, which the setup round had swapped to BUFx12f. BUFx12f is 0.972 um wide against 0.864, so
legalization moved both and their nets lost their wires, and the ECO route routed them anew. The rounds after the
swap still timed those nets on the routed SPEF of the old wires. Path at FF (``report_checks``, derates as in the
SDC):

.. list-table::
   :header-rows: 1

   * - Point
     - Hold round (11_3_eco_shift, routed SPEF)
     - Final (final_FF.spef)
   * - delaybuf_2_clk_mem output load
     - 23.1 fF
     - 15.7 fF
   * - Launch clock at word_data[78]/CLK
     - 219.4 ps
     - 212.6 ps
   * - Capture clock at word_data[71]/CLK
     - 248.9 ps
     - 254.2 ps
   * - Slack
     - +11.7 ps
     - -0.3 ps

Cause and fix: the clock step changes clock wires that no later round can see before they are routed. The flow now
runs touch-up rounds after the ECO route (ee57df7, 0b16f39): the routed ECO is extracted, setup at SS, hold at FF and
hold in shift mode at FF are repaired once more on that SPEF without the clock step and the split, and the changed
nets are routed. On full_5's routed ECO (a worktree with a copy of the build folder), the rounds read::

    ECO touch_setup at SS: 0 failing endpoints, 0 slew and 0 capacitance violations
    TIMING eco_touch_hold_before FF clk_mem min wns -0.308531, 1 failing endpoints
    ECO touch_hold at FF: 1 failing endpoints, 0 slew and 0 capacitance violations
    [INFO RSZ-0032] Inserted 35 hold buffers.
    ECO touch_hold: 69 nets changed
    ECO touch_shift at FF: 0 failing endpoints, 0 slew and 0 capacitance violations

The touch-up route of those 69 nets started and reached the router's first pass, and was then stopped by a memory
guard to keep the sign-off run of full_5 alive. It has not been routed, and no sign-off has seen the touch-up rounds.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - full_5
   * - Scan shift
     - PASS, 16 chains, 1,357 shifts
   * - Four-state reset
     - PASS, div_phase known and right after every release
   * - Clock tree at SS, derates off (min / mean / max, skew)
     - clk_mem 315.0 / 335.3 / 372.7 ps, 57.7; clk_d2 427.7 / 435.3 / 449.9 ps, 22.3; clk_d4 427.4 / 429.5 / 432.3
       ps, 4.9; all inside their windows; worst leaf slew 54.7 ps (SS)
   * - Design figures
     - 82,412 cells, SLVT 5.40%, utilization 54.80%
   * - Floorplan and scan targets
     - all pass
   * - Known risks
     - row buffer read: setup +347.0 ps (SS), hold +892.3 ps (FF), no hold buffer; crossbar +165.9 ps, M2 81.1% in
       the bank area, no overflow; configuration registers +567.1 ps, slew 110.0 ps; add and clamp +37.1 ps; bit-reader
       loop +69.1 ps

Not run or not checked
----------------------

* The touch-up route and everything after it on full_5 (above).
* check-model ran only inside the faults check, at SS in func mode, where the clean copy passed and the changed arc
  failed. The FF and shift-mode models of full_5 were not checked against the block.
* The own checks' integration reports of full_5 are not copied into the integration notes, which keep full_4b's.
