Runs
====

One line a run, newest last. Slack figures are at SS (0.63 V, 100 C) with 5% derates and the clock uncertainty of the
limits. Before the clock tree the clocks are ideal and the wires are estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth_lanes
     - 551fa66
     - Synthesis at LANES = 7, 8, 10
     -
     -
     -
     -
     -
     - 74,186 / 80,194 / 93,801 cells
     - synth_lanes.rst
   * - place_1
     - 551fa66
     - Detailed placement
     - -1359.8, then -129.4 with scan_en held low
     - -85,197.7 with scan_en held low
     - not judged
     - not run (global placement's routability estimate only)
     - not run
     - 76,417 cells, 12,202.7 um2, 54% of the core
     - place_1.rst
   * - place_2
     - 15aacf4
     - Detailed placement
     - +5.9 (clk_mem), +319.8 (clk_d2), +415.0 (clk_d4)
     - 0
     - not judged
     - not run (global placement's routability estimate only)
     - not run
     - 74,471 cells, 11,831.7 um2, 52.88% of the core
     - place_2.rst
   * - cts_1
     - 551fa66
     - Clock tree, repair; global route stopped
     - -2.1 (clk_mem, SS)
     - -2.1
     - +7.5 (clk_mem, FF)
     - 104,846 (capped trial)
     - not run
     - 92,471 cells, 57% of the core
     - cts_1.rst
   * - place_3
     - 15aacf4
     - Detailed placement
     - +43.3 (clk_mem), +309.5 (clk_d2), +368.1 (clk_d4)
     - 0
     - not judged
     - not run
     - not run
     - 75,032 cells, 11,864.7 um2, 52.96% of the core
     - place_3.rst
   * - groute_2
     - 15aacf4
     - Global-route trials on place_2
     - +88.1 (clk_mem, placed, fixed stitch)
     - 0
     - not judged
     - 50,142 as built, 0 with the stitch fixed
     - not run
     - 72,146 cells with the stitch fixed (8 strips)
     - groute_2.rst
   * - place_4
     - 15aacf4
     - Detailed placement
     - +82.6 (clk_mem), +297.0 (clk_d2), +466.0 (clk_d4)
     - 0
     - not judged
     - not run
     - not run
     - 72,662 cells, 11,521.2 um2, 52.09% of the core
     - place_4.rst
   * - cts_2
     - 15aacf4
     - Clock-tree step and trials on place_4
     - not judged (tree step only)
     -
     - not judged
     - not run
     - not run
     - clk_mem 325.2-389.2 ps, no sink outside its window (trial T7)
     - cts_2.rst
   * - route_1
     - 15aacf4
     - Detailed route, 0 violations; lost at fill
     - +15.6 (clk_mem, SS, placement parasitics); -12.4 at global route
     - -12.9 at global route
     - +8.0 (clk_mem, FF, placement parasitics)
     - 0
     - 0 router violations; database not written
     - 93,536 cells
     - route_1.rst
   * - groute_3
     - 15aacf4
     - Global route with the designed tree
     - +12.3 (clk_mem, SS, global route)
     - 0
     - +12.0 (clk_mem, SS, global route)
     - 0
     - not run
     - 89,582 cells
     - groute_3.rst
   * - route_2
     - 15aacf4
     - Detailed route and fill with the designed tree
     - not judged
     -
     - not judged
     - 0
     - 0 router violations, no antenna violation
     - 89,582 cells
     - route_2.rst
   * - full_1
     - 15aacf4
     - GDS and whole sign-off, no ECO round
     - +20.6 (clk_mem, SS, sign-off extraction)
     - 0
     - -19.9 func SS, -55.8 shift FF (166 endpoints)
     - 0
     - 0 router violations; DRC and LVS pass; IR 5.92% / 5.19%
     - 81,920 cells, 54.6% of the core
     - full_1.rst
   * - eco_1
     - 15aacf4
     - ECO repair rounds on full_1; route of the changed nets stopped
     - +20.6 (clk_mem, SS, before repair)
     - 0
     - 990 hold buffers for 1 + 13 + 161 endpoints
     - not run
     - 411 violations after two passes, then DRT-1231
     - 82,931 cells by the repair counts
     - eco_1.rst
   * - synth_names_1
     - 15aacf4
     - Synthesis with array flops named after their elements; rtl check on the netlist
     -
     -
     -
     -
     -
     - 73,402 cells, the same netlist as full_1 but for names
     - synth_names_1.rst
   * - grid_1
     - 15aacf4
     - New grid on full_1's placement and tree, no routing
     -
     -
     -
     - not run
     - not run; IR 0.58% / 0.57% placed, 1.26% / 1.22% with the tree
     - full_1's cells
     - grid_1.rst
   * - cts_3
     - 15aacf4
     - Tree step on full_1's placement: scan clock branches, divider lockups, leaf slew listing
     - not judged (tree step only)
     -
     - shift mode, FF, placement parasitics: clk_d4 to clk_mem -24.9 (145 endpoints), was -65.6 (151)
     - not run
     - not run
     - shift means 414.9 / 410.1 / 410.6 ps (clk_mem / clk_d2 / clk_d4, SS)
     - cts_3.rst
   * - eco_2
     - 15aacf4
     - Router trials on two windows of eco_1's ECO database, changed nets only; no whole-block route
     -
     -
     -
     -
     - DRT-1231 not reproduced; second window 0 after 28 passes, no antenna violation, no open net
     -
     - eco_2.rst
   * - cts_4
     - 15aacf4
     - Tree step on full_1's placement: clock wire model from full_1's routed SPEF, long leaf wires split
     - not judged (tree step only)
     -
     - not judged
     - not run
     - not run
     - clk_mem 322.4 / 336.8 / 370.4 ps, skew 48.0 (SS, new wire model); leaves up to 47.7 ps at SS
     - cts_4.rst
   * - clock_report_1
     - 15aacf4
     - Clock-tree check with the integration reports on full_1's final database and SPEFs, both modes; the windows
       fail at SS (200 clk_mem sinks, 1 clk_d2) as before
     -
     -
     -
     -
     -
     - func means 324.5 / 399.3 / 395.4 ps, shift 375.0 / 305.6 / 301.9 (clk_mem / clk_d2 / clk_d4, SS)
     - clock_report_1.rst
   * - faults_1
     - 15aacf4 (full_1) and the present build
     - Sign-off faults check of the own checks on full_1's final files and the present placement
     -
     -
     -
     -
     -
     - 3 of 5 faults judged on flow5 (the benches need div_phase), 5 of 5 on the present pieces
     - faults_1.rst
   * - full_2
     - efd6619
     - make signoff from an empty build folder to the ECO repair rounds; final views and sign-off from the routed database
     - +33.4 (clk_mem, SS)
     - 0
     - -19.4 (FF, 118 func and 294 shift endpoints)
     - 0
     - 0 after eight passes; DRC and LVS pass
     - 82,059 cells
     - full_2.rst
   * - synth_apart_1
     - efd6619
     - Synthesis with the merged twins of div_phase, read_valid and the walkers kept apart; rtl and gatesim checks on the netlist
     -
     -
     -
     -
     -
     - 73,291 cells, 41 flops more than full_2
     - synth_apart_1.rst
   * - views_2
     - efd6619 (full_2)
     - Liberty models from the block's own timing on full_2's final database, late and early, func and shift mode at
       SS and FF; make check-model with the divided clocks' multicycles
     -
     -
     -
     -
     -
     - every port of every interface within 0.0 ps of the block (SS, FF, both modes)
     - views_2.rst
   * - full_3
     - efd6619
     - make signoff from an empty build folder with the clock wire model (cts_4) and the route of the changed nets;
       detailed route done, ECO route stalled and stopped
     - +15.8 (routed, before the ECO)
     - 0
     - -13.7 (FF, 43 func endpoints), -14.6 (FF, 127 shift endpoints), before the ECO
     - 0
     - 0 after seven passes
     -
     - full_3.rst
   * - synth_apart_2
     - 266fb7c
     - rtl check at detailed placement, and synthesis trials with the merged port bits kept apart; no flow change
     -
     -
     -
     -
     -
     - 73,291 cells as it is, 73,562 to 73,950 in the trials
     - synth_apart_2.rst
   * - formal_skid_1
     - efd6619
     - SymbiYosys proof on the RTL front end that the read address slice never loads its skid register; a front end
       with ar_ready no longer held by m_axi_arvalid fails it
     -
     -
     -
     -
     -
     - k-induction PASS, both covers reached; the changed front end FAIL at step 2
     - formal_skid_1.rst
   * - eco_route_probe
     - (flow example gcd)
     - ECO route of twelve buffers on the flow's routed gcd, guides kept against guides cleared on the nets that
       keep their wires
     -
     -
     -
     -
     - 0 after four passes (kept); 18 after 20 passes (cleared)
     -
     - eco_route_probe.rst
   * - full_4
     - efd6619
     - make signoff from an empty build folder (flow 266fb7c): final database and views; sign-off run stopped after
       seven checks
     - +20.9 (routed, before the ECO)
     - 0
     - -22.1 (FF, 205 endpoints) before the ECO; clock-tree check 46 clk_mem sinks over 390 ps on the final database
     - 0
     - 0 (detailed route and ECO route)
     - 82,693 cells, 54.85% utilization
     - full_4.rst
   * - full_4b
     - efd6619
     - ECO stage again from full_4's routed database with the clock step (flow 4d97f38), final views and the whole
       sign-off run: SIGNOFF FAIL, 24 checks passing, slack and record then mended in the pending list and record
     - +7.3
     - 0
     - +2.5 (FF), every mode and corner met
     - 0
     - 0; DRC and LVS pass
     - 82,406 cells, 12,589 um2, 54.80% utilization
     - full_4.rst
   * - faults_2
     - efd6619 (full_4b)
     - Sign-off faults check with the clock-tree entry added, on full_4b's final files
     -
     -
     -
     -
     -
     - 6 of 6 faults; the delayed leaf puts 21 of 17,011 clk_mem sinks outside 310..390 ps
     - faults_2.rst
   * - mutants_3
     - efd6619
     - Bench check of the banks' round-robin write arbitration (make fairness) on the RTL and with bank 1's pointer
       stuck; make function before and after
     -
     -
     -
     -
     -
     - 12 of 12 runs pass on the RTL, 11 of 12 fail with the pointer stuck; mutants 28 of 30 and 19 of 20, unchanged
     - mutants_3.rst
   * - full_5
     - efd6619
     - make signoff in a fresh clone from an empty build folder (flow dca353f, repository 0051860): ECO with the clock
       step, leaf split and slew split, final views, whole sign-off run and own checks: SIGNOFF FAIL, 24 checks passing
     - +37.1
     - 0
     - -0.3 (FF, one scan link in both modes)
     - 0
     - 0; DRC and LVS pass
     - 82,412 cells, 12,590 um2, 54.80% utilization
     - full_5.rst
   * - mutants_4
     - efd6619
     - Bench check of each frame's first and last beat and the run's end against the RTL's cycles; make function,
       and gatesim on the synthesized netlist
     -
     -
     -
     -
     -
     - 12 of 12 runs pass on the RTL and on the synthesized netlist from four starts; mutants 29 of 30 and 19 of 20,
       survivors 1 and 95
     - mutants_4.rst
   * - full_6
     - efd6619
     - make signoff in a fresh clone from an empty build folder (flow 0b16f39, repository 83997f7): the ECO, the
       touch-up rounds on the routed ECO and their route, final views, whole sign-off run and own checks: SIGNOFF OPEN,
       28 checks passing, rtl, power and ir on their 'tool:' rows
     - +37.1
     - 0
     - +5.0 (FF func), +4.9 (FF shift)
     - 0
     - 0; DRC and LVS pass
     - 82,447 cells, 12,593 um2, 54.81% utilization
     - full_6.rst
   * - address_slice_1
     - 250708d
     - Read address port as a plain register slice; rtl check on the synthesized netlist, make bench, and the
       address-hold proof with a port register that loads on every edge
     -
     -
     -
     -
     -
     - rtl 6 of 6, 18,779 of 18,779 registers proved, no random runs; bench 16 of 16; the changed slice fails the
       proof and 9 of 16 bench runs
     - address_slice_1.rst
   * - full_7
     - 250708d
     - make signoff in a fresh clone from an empty build folder (stages at 12e29f1, sign-off runs at a9333b7): ECO
       route in its fifth attempt after four DRT-1231 stops, no touch-up change, final views; whole run and release
       run SIGNOFF PASS, 31 checks
     - +28.2
     - 0
     - +2.8 (FF, func and shift)
     - 0
     - 0; DRC and LVS pass
     - 81,899 cells, 12,500 um2, 54.94% utilization
     - full_7.rst
   * - inverted_storage_1
     - 250708d
     - Synthesis with flops storing the inverse, three attempts; rtl check on each synthesized netlist
     -
     -
     -
     -
     -
     - 63,970 cells, 4,277 INVx1 (13,646 in release 1.1); rtl 6 of 6 on the third attempt
     - inverted_storage_1.rst
   * - full_8
     - 250708d
     - make signoff in a fresh clone from an empty build folder at aa3d2c8 (sign-off runs at 5395e39): inverted
       storage, ECO route in its first attempt with the DRT-1231 remedy; whole run and release run SIGNOFF PASS,
       31 checks
     - +30.4
     - 0
     - +4.5 (FF, func and shift)
     - 0
     - 0; DRC and LVS pass
     - 73,086 cells, 12,245 um2, 55.02% utilization
     - full_8.rst
   * - full_9
     - 5e3346c
     - make signoff in a fresh clone from an empty build folder at be404d4 (final stage again at 24ba5be, sign-off
       runs on that build): reset entry mended, port gates; ECO and touch-up routes in their first attempts
     - +39.1
     - 0
     - +4.7 (FF, shift)
     - 0
     - 0; DRC and LVS pass
     - 73,145 cells, 12,263 um2, 54.70% utilization
     - full_9.rst
   * - full_9b
     - 3c648e5
     - full_9's build signed off again after the phase checks' mend and the reset sweep, which synthesis does not
       read (netlist the same as full_9's without its src attributes); no stage ran
     - +39.1
     - 0
     - +4.7 (FF, shift)
     - 0
     - 0; DRC and LVS pass
     - 73,145 cells, 12,263 um2, 54.70% utilization
     - full_9b.rst
