Sixth full pass, the first with the touch-up rounds end to end (full_6)
=======================================================================

full_6 is ``make signoff`` in a fresh clone with an empty build folder, on a new machine of the same kind. It started
at commit 8c20f29. During the detailed route the clone was brought forward to 83997f7, which adds the bench's frame
timing check (mutants_4). ``git diff --stat 8c20f29 83997f7 -- flow rtl constraints`` is empty and design.json gained
only a bench data folder, which no stage reads, so every stage result is what 83997f7 builds. The design commit of
the views is 0b16f39, the last commit that changed a stage. Each stage ran on 4 threads, global route on 8 and the
detailed, ECO and touch-up routes on 12.

Up to the ECO route the run repeats full_5: the detailed route went 30,064 ... 6, 0, the ECO's setup round made the
same clock swaps, leaf splits and slew split, and the ECO route stopped with DRT-1231 on the same two pins in the same
order and converged in its third attempt (1,566, 422, 386, 10, 1, 1, 0).

The result is SIGNOFF OPEN. Every check passes apart from rtl, power and ir, which stay on their 'tool:' rows.

Touch-up rounds
---------------

The rounds read the routed ECO's own SPEF (11_eco.spef) and found the one hold miss of full_5 again::

    ECO touch_setup at SS: 0 failing endpoints, 0 slew and 0 capacitance violations
    TIMING eco_touch_hold_before FF clk_mem min wns -0.308531, 1 failing endpoints
    [INFO RSZ-0032] Inserted 35 hold buffers.
    ECO touch_hold: 69 nets changed
    ECO touch_shift at FF: 0 failing endpoints, 0 slew and 0 capacitance violations
    ECO route: 71 nets to route (2 after DRT-1231), 83288 nets keep their wires and guides

The touch-up route converged in its first attempt (273, 175, 173, 2, 0), with no DRT-1231. The hold round repairs to a
margin of 5 ps, so it buffered 35 paths, not only the failing one, and the final hold at FF is +5.0 ps.

Sign-off
--------

Whole run, both modes at SS, TT and FF, on the final views of full_6::

    PASS  electrical   13 of 13 items passed, 500 s
    PASS  slack        36 of 36 items passed, 504 s
    OPEN  power        0 of 1 items passed, 587 s
    OPEN  ir           0 of 1 items passed, 587 s
    PASS  gatesim      24 of 24 items passed, 658 s
    OPEN  rtl          6 of 7 items passed, 1104 s
    PASS  clocks       16 of 16 items passed, 1110 s
    PASS  mutants      2 of 2 items passed, 1449 s
    PASS  faults       7 of 7 items passed, 480 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN cumbia_ofmt (not signed off): 28 passed; open: rtl, power, ir; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - full_5
     - full_6
   * - Setup, func SS
     - +37.1 ps
     - +37.1 ps (add and clamp of g_lane[0])
   * - Hold, func SS / TT / FF
     - +21.1 / +7.3 / -0.3 ps
     - +21.9 / +13.6 / +5.0 ps
   * - Hold, shift FF
     - -0.3 ps
     - +4.9 ps (u_cfg_decoder to u_frame_control.params)
   * - Output hold, shift FF
     - +38.2 ps
     - +38.3 ps
   * - Worst data slew (SS), clock slew (TT)
     - 0.288 ns, 49.1 ps
     - 0.288 ns, 49.1 ps
   * - Cells in the final database
     - 82,412
     - 82,447
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 1 and 95, argued equivalent)
   * - Failing checks
     - slack, clocks, electrical, record
     - none

The record passes against the figures of full_5 (hold moved by 5.2 ps, inside 2% of the period), so runs/signoff.csv
is left as it is.

Release run
-----------

``signoff run signoff/cumbia_ofmt.toml --release --out build/signoff/release -j 8`` ran on the same build after the
clone was brought forward to 034befc (views, pending rows and ir-final; no stage input), in 24 minutes::

    ERROR power        0 of 1 items passed, 486 s
    ERROR ir           0 of 1 items passed, 486 s
    FAIL  rtl          6 of 7 items passed, 652 s
    SIGNOFF FAIL cumbia_ofmt (not signed off): 28 passed; failed: rtl, power, ir; not applicable: frozen, antenna, levels

The three checks are those of the pending rows, which the release bars do not take.

Power and static drop
---------------------

Sign-off's power check writes its instance table before it stops on the locked macro additions. That table totals
66.53 mW of cells and macro Liberty at SS on the workload. ``make ir-final`` (scripts/ir_placed.tcl on the final
database at that table's power, the locked additions added) gives::

    IR power: standard cells 26.4 mW (26.4 mW on placed cells, scaled by 1.000), macros 45.1 mW
    IR PASS VDD 6.66 mV 1.06% (limit 2.0%) at x = 31.1 um, y = 161.7 um, FILLER_590_534
    IR PASS VSS 6.69 mV 1.06% (limit 2.0%) at x = 31.1 um, y = 162.0 um, FILLER_592_534

ir-final joined ``make signoff``'s own checks in 034befc, after this run. On full_6 it was run by hand with the same
command (``make ir-placed`` with the final database and sign-off's table), in 3 min 38 s.

Liberty models
--------------

``make check-model`` (NUM_CORES=3) ran on full_6's build after the run, beside the release run, in 22 minutes::

    MODEL PASS at SS in func mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at SS in shift mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at FF in func mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at FF in shift mode: every port within 1.0 ps or 1.0% of its slack

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - full_6
   * - Scan shift
     - PASS, 16 chains of 1,164 to 1,165 flops, 1,357 shifts
   * - Four-state reset
     - PASS, div_phase known and right after every release
   * - Clock tree at SS, derates off (min / mean / max, skew)
     - clk_mem 314.9 / 335.1 / 372.6 ps, 57.7; clk_d2 427.3 / 434.9 / 449.6 ps, 22.3; clk_d4 427.2 / 429.4 / 432.1
       ps, 4.9; all inside their windows; worst leaf slew 54.7 ps
   * - Clock tree at FF (reported)
     - clk_mem 208.6 / 224.8 / 255.6 ps, 46.9; clk_d2 269.4 / 276.1 / 292.1 ps, 22.7; clk_d4 254.6 / 256.6 / 259.1
       ps, 4.5
   * - Design figures
     - 82,447 cells, SLVT 5.40%, utilization 54.81%
   * - Floorplan and scan targets
     - all pass
   * - Known risks
     - row buffer read: setup +346.8 ps (SS), hold +892.4 ps (FF), no hold buffer; crossbar +165.9 ps into its
       registers, +525.5 ps on to the banks, M2 81.1% in the bank area, no overflow; configuration registers
       +567.1 ps, slew 110.0 ps; add and clamp +37.1 ps; bit-reader loop +69.1 ps

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - full_6
     - Peak memory
   * - Synthesis, floorplan, grid, scan swap
     - about 1 min 10 s, 7 s, 56 s, 6 s
     - 1.3 GB
   * - Global placement, scan stitch, detailed placement
     - 6 min 6 s, 5 s, 48 s
     - 1.4 GB
   * - Tree step, scan reorder, setup, hold
     - 3 min 53 s, 34 s, 55 s, 1 min 6 s
     - 1.5 GB
   * - Global route
     - 5 min 55 s
     - 2.4 GB
   * - Detailed route
     - 53 min 0 s
     - 33.0 GB
   * - Extraction, ECO setup, hold and shift rounds
     - 1 min 21 s, 2 min 16 s, 1 min 20 s, 1 min 6 s
     - 2.7 GB
   * - ECO route, three attempts
     - 12 min 31 s, 27 min 43 s, 35 min 49 s
     - 33.7 GB
   * - Extraction, touch-up setup, hold and shift rounds
     - 1 min 30 s, 1 min 3 s, 1 min 47 s, 52 s
     - 3.2 GB
   * - Touch-up route
     - 35 min 50 s
     - 33.9 GB
   * - Final database, shift SDC, GDS, four model sessions (four at once)
     - 2 min 31 s, 24 s, 36 s, 8 min 12 s to 9 min 16 s
     - 2.2 GB
   * - Whole sign-off run (``-j 8``), own checks
     - 32 min, about 10 min
     -

The whole run took 4 h 20 min, an hour more than full_5, of which the touch-up rounds and their route are 42 minutes.
A CI run of ``.ci/run`` (three threads, 26 minutes) and the bench runs of mutants_4 (four threads) shared the machine
with placement and the detailed route, which slowed those stages a little.

Not run or not checked
----------------------

* The ECO route's DRT-1231 stops have the same unknown cause as in every earlier run.
