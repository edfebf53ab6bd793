Seventh full pass, the read address slice without its skid register (full_7)
============================================================================

full_7 is ``make signoff`` in a fresh clone with an empty build folder. It started at commit 250708d, the RTL change
of address_slice_1. During placement the clone was brought forward to 12e29f1 (views step, chain list view and its
[[rebuilt]] entry), which changes no stage input, so every stage result is what 12e29f1 builds. The design commit of
the views is 250708d. Each stage ran on 4 threads, global route on 8 and the detailed and ECO routes on 12. The run
took 3 h 47 min, from 15:10 to 18:57.

.. image:: full_7.png

The sign-off run inside ``make signoff`` passed 28 checks and failed two, faults and record. Neither is a fault of
the block:

* faults. The new entry address_slice_free ran ``make formal-address`` on a mutated copy that only its build step
  writes, so its clean run had no input and failed. The entry now plants the fault in the copy's rtl/front_end.sv
  (28b5bba). The seven other entries passed.
* record. The power check now gives a figure, power_mw, that runs/signoff.csv did not hold. Every recorded figure
  was within its 2% bar. ``signoff run --record --out build/signoff/record`` on the same build wrote the new record
  (a9333b7). That run passed 29 checks, failed faults for the reason above, and takes record as not applicable.

The own checks after it passed but for ``make ir-final``, which stopped on the new limits (the 256x64 and the 64x64
no longer have a power.macro_mw entry). Sign-off's own ir check now judges the block, so ir-final left
``make signoff`` (28b5bba), and ``make ir-placed`` takes a missing entry as no addition (the next commit). Run by hand
on the final database at sign-off's power table, it gives VDD 4.02 mV (0.64%) and VSS 3.99 mV (0.63%), against
sign-off's 4.01 and 3.99 mV.

Sign-off at the release commit
------------------------------

With the clone at a9333b7 (fault entry, record, views; no stage input changed), the whole run and the release run
went side by side on full_7's build, each with ``-j 7``, in about 25 minutes::

    signoff run signoff/cumbia_ofmt.toml -j 7
    PASS  rtl          6 of 6 items passed, 500 s
    PASS  power        4 of 4 items passed, 362 s
    PASS  ir           2 of 2 items passed, 1098 s
    PASS  faults       8 of 8 items passed, 176 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

    signoff run signoff/cumbia_ofmt.toml --release --out build/signoff/release -j 7
    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

The lock check compared the project's copy of the locked limits in both runs and passed. Every figure of
runs/signoff.csv equals the figure of both passing runs. signoff/pending is empty.

``make check-model`` (NUM_CORES=3) ran on full_7's build beside the two runs, in about 30 minutes::

    MODEL PASS at SS in func mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at SS in shift mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at FF in func mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at FF in shift mode: every port within 1.0 ps or 1.0% of its slack

Checks against full_6
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - full_6
     - full_7
   * - rtl
     - open ('tool:' row): 18,820 of 18,859 registers, random runs fail in cycle 0
     - pass: 18,779 of 18,779 registers, 358 of 358 outputs, 1,472 of 1,472 macro inputs, no random runs
   * - power
     - open ('tool:' row), stopped on the 0.0 mW additions
     - pass: 71.33 mW on the workload at SS, 45.13 mW of it in macros
   * - ir
     - open ('tool:' row)
     - pass: VDD 4.01 mV (0.64%), VSS 3.99 mV (0.63%), both at clkbuf_macro_4
   * - Setup, func SS
     - +37.1 ps
     - +28.2 ps (res_cr to luma_line[0][9] in g_lane[6], add and clamp)
   * - Hold, func SS / TT / FF
     - +21.9 / +13.6 / +5.0 ps
     - +13.5 / +10.1 / +2.8 ps
   * - Hold, shift SS / TT / FF
     - +4.9 ps at FF
     - +12.0 / +9.6 / +2.8 ps
   * - Output hold, shift FF
     - +38.3 ps
     - +35.2 ps (cfg_rsp_valid)
   * - Worst data slew (SS), clock slew (TT)
     - 0.288 ns, 49.1 ps
     - 0.282 ns, 47.3 ps
   * - clk_mem port skew at SS
     -
     - 35.0 ps (limit 46.9)
   * - Cells synthesized, in the final database
     - 73,281, 82,447
     - 72,727, 81,899
   * - Registers
     - 18,596
     - 18,597
   * - Utilization, SLVT share
     - 54.81%, 5.40%
     - 54.94%, 5.37%
   * - Die
     - 247.32 x 166.32 um
     - 246.51 x 165.78 um (the floorplan sizes the core from the synthesized area)
   * - Coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8%, 99.7%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 1 and 95 again)
   * - gatesim, equiv, routing, DRC, LVS
     - pass
     - pass (24 of 24 runs; 18,597 registers proved against the synthesized netlist; 0 violations)

Setup moved from 37.1 to 28.2 ps and FF hold from 5.0 to 2.8 ps because synthesis of the new RTL placed and routed
differently (72,727 cells), so the ECO's hold round inserted 497 buffers where full_6's inserted far fewer, and the
touch-up rounds found nothing to mend.

Worst path per clock and mode
-----------------------------

From the final stage's own report (final_timing_SS.txt and _FF.txt, routed SPEF, 5% derates) and sign-off's slack
check for shift mode.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Setup at SS
     - Hold at FF
   * - clk_mem, func
     - +28.2 ps (add and clamp, g_lane[6])
     - +2.8 ps (payload buffer slots[2][214] to [212] SI, g_lane[4])
   * - clk_d2, func
     - +240.3 ps
     - +5.2 ps
   * - clk_d4, func
     - +371.4 ps
     - +10.2 ps
   * - scan_clk, shift
     - +4,373.1 ps (scan_lockup_0 to a u_request skid_data SI)
     - +2.8 ps (the same scan link as in func mode)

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
     - 16,971
     - 311.3 / 340.3 / 382.2 ps, skew 71.0 (window 310 to 390)
     - 206.7 / 228.8 / 265.1 ps, skew 58.3
   * - clk_d2
     - 1,322
     - 403.8 / 413.3 / 430.5 ps, skew 26.7 (window 380 to 460)
     - 246.2 / 254.1 / 270.0 ps, skew 23.8
   * - clk_d4
     - 318
     - 436.1 / 438.2 / 440.3 ps, skew 4.1 (window 380 to 460)
     - 263.3 / 265.5 / 267.9 ps, skew 4.6

clk_mem's skew rose from 57.7 to 71.0 ps at SS and is inside the 80 ps of the limits.

Power and static drop
---------------------

Sign-off's power check gives 71.33 mW on the workload at SS: 55.90 mW internal, 7.37 mW switching, 3.06 mW leakage,
45.13 mW of it in the ten macros and 8.89 mW in the clock trees. Its ir check feeds each rail over its 22 M7 pin shapes.
``make ir-map`` draws its node voltages (ir/VDD.voltage.csv, ir/VSS.voltage.csv), VDD left and VSS right, blue at no
drop and red at the 2% limit:

.. image:: full_7_drop.png

The worst drop on both rails is at the clock buffer beside the north end of the fetch FIFO column, as in full_6.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - full_7
   * - Scan shift
     - PASS, 16 chains of 1,162 to 1,163 flops, 1,355 shifts; chain 1 holds the four lockup latches
   * - Four-state reset
     - PASS, div_phase known and right after every release
   * - Clock tree
     - PASS at SS (above)
   * - Design figures
     - 81,899 cells, SLVT 5.37%, utilization 54.94%
   * - Floorplan and scan targets
     - all pass
   * - Known risks
     - row buffer read: setup +360.3 ps (SS), hold +915.3 ps (FF), no hold buffer; crossbar +143.6 ps into its
       registers, +453.5 ps on to the banks, M2 80.1% in the bank area; configuration registers +565.6 ps, slew
       104.1 ps; add and clamp +28.2 ps; bit-reader loop +37.6 ps

Views rebuilt
-------------

A second build of the committed views from full_7's 12_touch database (``make -o 12_touch.odb`` with the views as
targets, in a scratch folder) gave all twelve committed views byte for byte equal to full_7's. In that session
write_sdc listed fakeram_256x64's derates in another place in both final_func.sdc and final_shift.sdc, so the raw
files differ and only the ordering step of ``make views`` (scripts/sdc_order.py) makes the views equal.

ECO route and DRT-1231
----------------------

The repair rounds found 5 setup endpoints at SS (-47.3 ps) and 71 slew pins, 169 hold endpoints at FF (-15.1 ps,
497 hold buffers) and 13 in shift mode (-1.8 ps, 76 buffers), and left 1,143 nets to route. The ECO route stopped
with DRT-1231 in each of its first four attempts and converged in the fifth, the last that the make rule allows.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Time
     - Violations by pass
     - DRT-1231 on
   * - 1
     - 8 min
     - stopped in pass 0
     - u_cfg_decoder.write_index[3] SE
   * - 2
     - 22 min
     - 1,726, 479, stopped in pass 2
     - payload buffer slots[0][186] SE (g_lane[4]), cb_store[7][2] SE (g_lane[2])
   * - 3
     - 24 min
     - 1,740, 469, stopped in pass 2
     - word_data[0] SE (g_lane[2])
   * - 4
     - 26 min
     - 1,726, 476, stopped in pass 2
     - payload buffer slots[1][68] SI (g_lane[5]), word_data[3] SI (g_lane[3])
   * - 5
     - 27 min
     - 1,730, 477, 476, 12, 1, 1, 0
     -

The touch-up rounds on 11_eco.spef found no miss (setup +28.2 ps at SS, hold +2.8 ps at FF), so the touch-up route
had nothing to route. The four stopped attempts cost 80 minutes.

We looked for the cause again in a different way from eco_1 and eco_2, on copies of full_7's 10_route and
11_3_eco_shift. ``tests/eco_route/run_access.sh`` (access_points.py) lists each failing pin's stored access points,
runs pin_access with the route's settings, and lists them again, together with the pin shapes, the row neighbours
and the pin's own wire (12 minutes and 1.3 GB on 4 threads for each database):

* The preferred access point, the points of the pin's class, the pin shapes, the neighbours within 3 um and the
  wire within 0.5 um are the same before and after the repair rounds. The ECO placement does not move or remove an
  access point of these pins.
* Each failing pin's kept wire is split into two segments exactly on an edge of the router's workers (7 gcells,
  3.99 um, with the edges moved by 0, -2 and -5 gcells in passes 0, 1 and 2), and the split point lies on the pin's
  M2 bar. The pin's preferred access point lies in the worker on the other side of that edge. When a worker rips
  such a net up, the router stops on that pin.
* The script predicted 140 such pins in 11_3_eco_shift before attempts 3 and 4 ended, and all six pins of the five
  attempts are on the list. 10_route already holds 143, so the condition comes from the first detailed route. The
  ECO only makes the router rip up some of these nets near the new nets' markers, and the route stops at the first
  one, which is why each attempt names one or two.

The rule is inferred from the six cases; the router's source is not on this machine, so it was not read. It is not
the whole rule: 4,560 pins have a wire point inside a worker without their preferred point and none stopped a route.
No reproduction smaller than the block was made. The flow's gcd example has no such wire point, and a worker dump
of it (detailed_route_debug -dump_dr) could not be read back by detailed_route_run_worker in this OpenROAD build
("input stream error").

A kept net whose wire has a point on one of its pins on a worker edge of the first three passes selects 173 nets of
11_3_eco_shift, all six failing nets among them, in 32 s (``tests/eco_route/route_changed.tcl`` with
ECO_STRIP_EDGES=1 ECO_COUNT_ONLY=1); on every gcell line it selects 287. Stripping those nets with the changed ones
before the ECO route would add 15 to 25% to the nets routed, against about 25 minutes for each attempt that stops
now. A first route with the 173 nets stripped, on 4 threads, was stopped early in pass 0 because the machine ran
short of memory beside full_7's sign-off run.

After the release runs, the rule on every gcell line was written into the ECO route of flow/eco.tcl on a branch of
its own (eco_edges, not in release 1.1) and run once, as the make rule with a single attempt, on a copy of full_7's
11_3_eco_shift, beside a CI run::

    ECO route: 287 nets with a wire point on a pin and a gcell line routed again
    ECO route: 1430 nets to route (0 after DRT-1231, 287 on gcell lines), 81385 nets keep their wires and guides
    violations by pass: 3279, 539, 471, 15, 1, 1, 0
    STAGE 11_4_eco_route: 1856.03 s, peak memory 33562480 kB

It converged in its first attempt, with no DRT-1231, in 31 minutes against 108 for full_7's five attempts. This is
one run on one database. The timing of its result was not checked, and it has not run in a whole flow, so
flow/eco.tcl on main is unchanged and the retry stays.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - full_7
     - Peak memory
   * - Synthesis, floorplan, grid, scan swap
     - 1 min 8 s, 7 s, 50 s, 5 s
     - 1.2 GB
   * - Global placement, scan stitch, detailed placement
     - 6 min 4 s, 5 s, 47 s
     - 1.4 GB
   * - Tree step, scan reorder, setup, hold
     - 4 min 5 s, 34 s, 59 s, 59 s
     - 1.3 GB
   * - Global route
     - 5 min 8 s
     - 2.2 GB
   * - Detailed route (29,292, 3,495, 2,340, 59, 2, 2, 0)
     - 44 min 21 s
     - 32.1 GB
   * - Extraction, ECO setup, hold and shift rounds
     - 1 min 14 s, 1 min 27 s, 1 min 15 s, 1 min 12 s
     - 2.6 GB
   * - ECO route, five attempts
     - 8 min 6 s, 22 min 1 s, 24 min 19 s, 26 min 7 s, 27 min 0 s
     - 33.6 GB
   * - Extraction, touch-up rounds, touch-up route (nothing to route)
     - 1 min 7 s, 48 s, 47 s, 46 s, 24 s
     - 1.6 GB
   * - Final database, shift SDC, GDS, four model sessions (four at once)
     - 1 min 47 s, 17 s, 20 s, 6 min 11 s to 6 min 30 s
     - 2.1 GB
   * - Views, whole sign-off run (``-j 8``), own checks
     - about 1 min, 23 min, about 6 min
     -

Not run or not checked
----------------------

* The DRT-1231 remedy above ran through one ECO route on a copy of 11_3_eco_shift only, not in a whole flow, and
  the timing of its result was not checked.
* Beside the stages ran CI (``bash .ci/run``, three threads) from placement to the start of the detailed route, the
  pin-access runs of the DRT-1231 study (four threads) during the detailed and ECO routes, and the second views
  build during the final stage.
