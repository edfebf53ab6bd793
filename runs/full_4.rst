Fourth full pass, with the guides kept in the ECO route and a clock step in the ECO (full_4, full_4b)
=====================================================================================================

full_4 is the third run of ``make signoff`` from an empty build folder, and the first to carry synth_apart_1 and the
Liberty models of views_2 into a layout. It ran in the main checkout from ba46c7c (tree padding aimed with full_3's
routed offset). The ECO route of 266fb7c (every net keeps its guides, runs/eco_route_probe.rst) was committed before
the ECO stage started, so the whole run is that of 266fb7c; the commits in between touch no stage's inputs. full_4
reached the final database and the views; its sign-off run was stopped after seven checks to free memory for
full_4b, and its own checks ran by hand.

full_4b is the ECO stage again, from full_4's routed database (``10_route.odb`` and its SPEF copied into a worktree
of its own), with the clock step of 4d97f38 and the strip of scan nets of 4e01359, and everything after it:
``make signoff`` found every stage up to the route unchanged by content and started at the ECO's first round.

Stage times
-----------

Each stage ran on 4 threads, global route on 8 and the detailed and ECO routes on 12. The machine is faster than the
one of full_3 (detailed route 51 min against 1 h 59 min).

.. list-table::
   :header-rows: 1

   * - Stage
     - full_4
     - Peak memory
   * - Synthesis, floorplan, grid, scan swap
     - 1 min 17 s, 7 s, 1 min 4 s, 8 s
     - 1.3 GB
   * - Global placement, scan stitch, detailed placement
     - 7 min 53 s, 5 s, 51 s
     - 1.4 GB
   * - Tree step, scan reorder, setup, hold
     - 4 min 40 s, 44 s, 1 min 2 s, 1 min 11 s
     - 1.5 GB
   * - Global route
     - 5 min 47 s
     - 2.4 GB
   * - Detailed route (30,064, 3,509, 2,472, 77, 6, 6, 0 violations)
     - 51 min 27 s
     - 33.3 GB
   * - Extraction, ECO setup, hold and shift rounds
     - 1 min 5 s, 1 min 29 s, 1 min 12 s, 1 min 51 s
     - 2.7 GB
   * - ECO route, three attempts (below)
     - 14 min 20 s, 29 min 35 s, 32 min 57 s
     - 33.9 GB
   * - Final database, GDS, shift SDC, four model sessions (four at once)
     - 1 min 34 s, 20 s, 16 s, about 6 min 30 s each
     - 2.2 GB

full_4b: ECO rounds 2 min 11 s, 1 min 9 s and 1 min 6 s, ECO route 13 min 3 s, 23 min 34 s and 30 min 54 s
(three attempts), final stage as full_4.

Tree
----

The padding now aims at the target less the 16 ps by which full_3's routed tree exceeded the tree step's estimate
(ba46c7c). It added no delay buffer to clk_mem::

    CTS clk_mem 303.1 / 324.0 / 353.9 ps before padding, mean target 329.5 ps
    CTS clk_mem: 0 delay buffers, mean 324.0 ps

Routed, ``scripts/clock_tree.tcl`` at SS (derates off) read clk_mem at 314.9 / 335.9 / 394.2 ps on ``10_route``, with
36 sinks over 390 ps, all of them behind the g_lane[1] recon lane's luma and data clock gates. The middle of the tree
landed where it was aimed, and one branch did not: the tree builder had balanced it with ``delaybuf_2_clk_mem``, and
its 520 sinks lay at 362.7 to 394.2 ps, where the next branch (``clkbuf_leaf_4_clk_mem_root``, on the buffer before)
lay at 324.4 to 354.6 ps. The estimate had put the whole tree within 304.8 to 355.6 ps, so this branch came out about
39 ps later routed than estimated, against 10 ps at the mean.

The ECO's setup round now measures every sink on the routed SPEF as the clock-tree check does, and swaps the buffers
on the late sinks' clock path to faster masters, the best first, while no sink behind a swapped buffer comes within
5 ps of the window's lower bound (4d97f38). On full_4's routed database::

    ECO clock: clk_mem, 158 sinks over 385.0 ps (worst 394.2), 29 buffers on their paths
    ECO clock: clkbuf_leaf_5_clk_mem_root BUFx12_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, worst late sink 394.2 -> 386.5 ps
    ECO clock: delaybuf_3_clk_mem BUFx12_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, worst late sink 386.5 -> 379.5 ps
    ECO clock: clk_d2, 1 sinks over 455.0 ps (worst 456.5), 8 buffers on their paths
    ECO clock: clkbuf_macro_9 BUFx12_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, worst late sink 456.5 -> 449.4 ps

A first version hung the late branch on the delay buffer's input net instead. It was dropped before full_4b ran,
because the later rounds time that branch with no wire on its new net (the routed SPEF has none), which put its 520
sinks about 15 ps earlier than they will be and would have hidden hold misses into them.

.. list-table::
   :header-rows: 1

   * - Final database, SS, derates off (min / mean / max, skew)
     - full_4
     - full_4b
   * - clk_mem (310 to 390 ps)
     - 315.0 / 336.1 / 394.9 ps, 79.9; 46 sinks outside
     - 315.0 / 335.4 / 375.5 ps, 60.6; all inside
   * - clk_d2 (380 to 460 ps)
     - 427.6 / 435.2 / 456.2 ps, 28.6
     - 427.6 / 435.3 / 450.8 ps, 23.1
   * - clk_d4 (380 to 460 ps)
     - 427.5 / 429.6 / 432.3 ps, 4.9
     - 426.7 / 428.9 / 431.7 ps, 5.0

ECO
---

.. list-table::
   :header-rows: 1

   * - Round
     - full_4
     - full_4b
   * - Setup at SS (before: setup met, hold -1.7 ps on 3 clk_mem endpoints and -35.5 ps on 1 clk_d2, 93 slew)
     - 11 slew buffers, 24 hold buffers, 67 nets
     - 3 clock buffers swapped, 11 slew buffers, 7 hold buffers, 40 nets
   * - Hold at FF
     - -22.1 ps on 205 clk_mem and -8.6 ps on 6 clk_d2 endpoints; 643 buffers, 1,259 nets
     - -20.8 ps on 100 and -5.3 ps on 3; 376 buffers, 737 nets
   * - Hold in shift mode at FF
     - -13.0 ps on 58; 177 buffers, 353 nets
     - -13.0 ps on 58; 174 buffers, 347 nets
   * - Nets routed by the ECO route
     - 1,653, then 1,654 and 1,655
     - 1,119 and 624 scan nets (below), then one and two more

With the g_lane[1] branch 14 ps earlier, half of the FF hold misses of full_4 were gone before the hold round ran.

ECO route
---------

Every net now keeps its guides (266fb7c). The route converged in the third attempt of each run:

.. list-table::
   :header-rows: 1

   * - Attempt
     - full_4
     - full_4b
   * - 1
     - DRT-1231 at the end of the first pass (14 min)
     - DRT-1231 at the end of the first pass (13 min)
   * - 2
     - 2,063, 465, then DRT-1231 in the third pass (30 min)
     - 3,668, 610, then DRT-1231 in the third pass (24 min)
   * - 3
     - 2,076, 468, 435, 10, 0 (33 min)
     - 3,655, 618, 436, 8, 0 (31 min)

Both runs stopped on the same two pins, in the same order::

    [ERROR DRT-1231] Pin g_lane\[6\].u_decode_lane.u_residual_decoder.u_payload_buffer.slots\[2\]\[128\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_lane\[1\].u_decode_lane.u_recon_lane.cr_store\[13\]\[6\]$_DFF_P_/SI does not have access point

Neither flop was touched by a round. full_4b also routed from the start the SE and SI nets of every scan flop that a
new cell touches (4e01359, 624 nets beside 568 new cells), on the guess that new neighbours take the pins' access
away. The same two pins failed all the same, with the first pass's markers up from 2,076 to 3,655, so the guess is
wrong and the strip is taken out again. A pin-access run of our own on full_4's ``11_3_eco_shift`` (``pin_access``,
then each pin's preferred access points) found an access point on every pin of both flops and no pin without one, so
the cause lies in how the router takes an untouched net up again, which we have not found. The stage's retry, now up
to five attempts, carries the route through, at about 15 to 30 minutes for each such pin.

Sign-off (full_4b)
------------------

``make signoff`` in full_4b's worktree, whole run, both modes at SS, TT and FF::

    OPEN  electrical   7 of 13 items passed, 326 s
    FAIL  slack        36 of 38 items passed, 327 s
            fail pending/hold/func/*: nothing fails under the pending row cumbia_ofmt:slack:hold/func/*: remove the row
            fail pending/hold/shift/*: nothing fails under the pending row cumbia_ofmt:slack:hold/shift/*: remove the row
    OPEN  power        0 of 1 items passed, 408 s
    OPEN  ir           0 of 1 items passed, 408 s
    OPEN  rtl          6 of 7 items passed, 410 s
    OPEN  clocks       14 of 16 items passed, 826 s
    PASS  faults       5 of 5 items passed, 493 s
    FAIL  record       13 of 15 items passed, 0 s
            fail hold_slack_ns: 0.002466, recorded as -0.019351 (within 0.0188)
            fail setup_slack_ns: 0.007277, recorded as 0.033364 (within 0.0188)
    SIGNOFF FAIL cumbia_ofmt (not signed off): 24 passed; failed: slack, record; open: rtl, power, ir, clocks,
    electrical; not applicable: frozen, antenna, levels

Setup and hold are met in both modes at every corner: setup +7.3 ps at SS (g_lane[0]'s bit-reader offset[3] to
offset[4]), hold +2.5 ps at FF (a scan link into g_lane[6]'s luma_line), output hold +38.8 ps in shift mode at FF.
The two hold rows of full_2 are therefore taken out of ``signoff/pending``, and ``runs/signoff.csv`` is recorded again
from the slack check (``signoff run --only slack --record``). Routing, DRC, LVS, grid, placement, macros, equiv,
structure, crossings, sdc, constrained, exceptions, corners, parasitics, gatesim (24 of 24), bench, coverage, mutants,
faults, rebuilt and goals pass.

The remaining items:

* Data slew: 87 pins over 0.32 ns at SS (worst 0.358 ns), 88 at TT, 96 at FF, every one a load of ``net11691``. That
  net carries g_lane[0]'s bit-reader ``offset[3]`` to 140 gates of its shifter over 17 by 7 um. On the routed
  database placement buffer ``place4696`` (BUFx24) drove all 140. The ECO's setup round counted 93 slew pins on the
  routed SPEF, and its repair_design put one more BUFx24 (``wire11710``, net11691 is its output) in front of all 140
  loads instead of splitting them. The rounds time a net that they create with no wire load (the routed SPEF has
  none for it), so the repair looked done, and the route then gave it 0.358 ns. The same loop carries the worst setup
  path (+7.3 ps). Two trials in a scratch session on full_4's routed database (not in the flow): estimating every
  wire from the placement and then reading the SPEF over it keeps the SPEF's timing (+20.9 ps setup, 93 slew pins,
  as in the round) and times the new net at 168 ps instead of with no load, but repair_design again put one buffer
  in front of all 140 loads. A fanout bound of 32 on the whole design split them (85 ps at the worst load), but
  found 349 fanout violations, inserted 515 buffers on 355 nets and took setup to -37.0 ps. The fix therefore has
  to bound the fanout of the slew-violating nets only, or split this net before routing. The ECO's setup round now
  splits a net with more than 32 loads and a slew violation into groups of at most 32 behind BUFx8s. In a scratch
  setup round on full_4's routed database it split net4695 (place4696's 140 loads) into five groups, and
  repair_design then found 7 slew nets where it had found 8. That round has not been routed or signed off.
* Clock slew: 95.5 ps at TT on 8 of 18,641 clock pins (at most 60 ps). Leaf ``clknet_leaf_49`` of g_lane[6]'s
  payload-buffer gate drives 16 registers within 12 um (30 to 55 ps at SS) and four more 18 um away (98 ps at SS).
  The tree step's estimate kept it under its limit. The ECO's clock step now moves the sinks of a leaf whose clock
  slew at SS is over 57 ps behind a BUFx12 of their own, unless the whole leaf is slow. In a scratch setup round on
  full_4's routed database it did so for this leaf and for ``clknet_leaf_10_clk_mem_root_regs`` (4 of 20 sinks each;
  latest arrivals 366.5 to 359.4 ps and 342.3 to 346.3 ps before the new nets are routed). The hold and shift rounds
  ran after that setup round in the same scratch folder (99 and 58 failing endpoints before their repair, 721 and 365
  nets changed). Those rounds have not been routed or signed off.
* power and ir: the same tool message as before on the locked 0.0 mW macro additions.
* rtl: the proof covers 358 of 358 outputs, 18,820 of 18,859 registers and 1,472 of 1,472 macro inputs. The random
  runs for the 39 undecided skid_data registers fail in cycle 0 on legally merged port bits, as on the placed database
  (runs/synth_apart_2.rst). ``make formal-skid`` proves that the skid register is never loaded (runs/formal_skid_1.rst),
  and the row is now a 'tool:' row.

Known risks (full_4's final database)
-------------------------------------

``make risk-report`` on full_4b's final database with its SS and FF SPEF, from ``make signoff``::

    RISK row_buffer_read setup_ss_ps 347.2
    RISK row_buffer_read hold_ff_ps 892.3
    RISK row_buffer_read hold_buffers 0
    RISK crossbar setup_ss_ps 173.8
    RISK crossbar setup_to_banks_ss_ps 525.8
    RISK crossbar congestion_worst_layer M2
    RISK crossbar congestion_usage_pct 81.2
    RISK crossbar congestion_overflow 0
    RISK cfg_registers setup_ss_ps 567.7
    RISK cfg_registers max_transition_ss_ps 108.3
    RISK add_and_clamp setup_ss_ps 34.2
    RISK bit_reader_loop setup_ss_ps 7.3

On full_4's final database the same script gave 347.2, 892.3, 167.5, 525.5, 39.4 and 5.6 ps for those slacks. The
row-buffer read takes no hold buffer because the crossing's hold multicycle moves its check back one clk_mem period.
The add and clamp and the bit-reader loop are the closest of the risks to their limits.

Design figures on full_4b's final database: 82,406 standard cells (164.8% of the planned 50,000), 54.80%
utilization, SLVT 5.40%, outline 1.5000, ten macros. Scan shift passes on 16 chains (1,357 shifts), four-state
reset and the floorplan check pass, and ``make check-model`` passes at SS and FF in func and shift mode (run by hand after ``make signoff``).

Clock-tree reports (full_4b)
----------------------------

From ``build/checks/clock_tree/integration_SS.txt`` and ``integration_FF.txt``, written by ``make clock-tree`` in
``make signoff`` on full_4b's final database (ps, derates off; leaf_slew is the worst slew at a sink)::

    SS  mode   domain    sinks     min    mean     max   skew leaf_slew  gates buffers inverters clock_gates muxes
        func   clk_mem   17011   315.0   335.4   375.5   60.6      98.5   1454    1418         0          35     1
        func   clk_d2     1322   427.6   435.3   450.8   23.1      33.3     88      85         1           0     2
        func   clk_d4      318   426.7   428.9   431.7    5.0      24.2     29      26         1           0     2
        shift  clk_mem   17011   365.3   385.7   425.8   60.6      98.5   1456    1420         0          35     1
        shift  clk_d2     1322   379.4   387.1   402.5   23.1      33.3     89      88         0           0     1
        shift  clk_d4      318   377.6   379.8   382.6    5.0      24.2     30      29         0           0     1
    FF  func   clk_mem   17011   208.7   225.2   258.8   50.1      95.6   1454    1418         0          35     1
        func   clk_d2     1322   269.6   276.4   293.1   23.5      26.9     88      85         1           0     2
        func   clk_d4      318   254.2   256.3   258.8    4.6      17.8     29      26         1           0     2
        shift  clk_mem   17011   240.5   257.0   290.6   50.1      95.6   1456    1420         0          35     1
        shift  clk_d2     1322   250.3   257.1   273.8   23.5      26.9     89      88         0           0     1
        shift  clk_d4      318   234.2   236.2   238.8    4.6      17.8     30      29         0           0     1

    div_phase[1]   func   clk_mem   SS 444.2 / 423.8   FF 278.8 / 269.1   (max / min)
    div_phase[0]   func   clk_mem   SS 450.1 / 429.0   FF 280.4 / 271.0

The worst clk_mem leaf slew (98.5 ps at SS) is the g_lane[6] payload-buffer leaf of the clocks row above.

Not done
--------

* full_4's sign-off run was stopped after its first seven checks (lock, rebuilt, size, design, structure, crossings
  passed; antenna N/A), so full_4 has no verdict. Its own checks ran by hand: the clock-tree check failed at SS (46
  clk_mem sinks outside, up to 394.9 ps), and design figures, floorplan and the risk report passed.
* full_4b's ECO route still carried the strip of scan nets (4e01359), which is taken out after the run.
* full_4b is not a run from an empty build folder: it reused full_4's database up to the detailed route, whose inputs
  were unchanged by content.
