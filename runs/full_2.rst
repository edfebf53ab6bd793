Second full pass, with the exported phase, the new grid and named array flops (full_2)
=======================================================================================

full_2 is the first run of ``make signoff`` from an empty build folder. It carries the interface change of design
review R2-1 (div_phase in place of m_axis_aclk and cfg_clk), the grid of grid_1, synthesis with the array flops named
after their RTL elements (synth_names_1), the scan clock branches and divider lockups of cts_3, and placement repair
with a 20% slew margin. The flow commit is b7ceab2, on top of main's c445fe9, in a worktree of its own.

The run did not reach GDS by itself. Detailed routing took 2 h 9 min, and the ECO stage routes the whole block again
after its repair rounds (about 1.5 hours more), which did not fit the session. The make was stopped at the start of
that route, after the three repair rounds. The final views, the GDS and the sign-off run were then made, as in full_1,
by ``flow/final.tcl`` of the same commit from a copy of ``10_route`` in a build folder of its own (``flow_f2``), and
``signoff run signoff/cumbia_ofmt.toml -D flow=flow_f2 --record -j 10``. So this run, like full_1, has no ECO round
in its layout.

Attempts
--------

The make was started three times. The first attempt (synthesis at 22:11) was stopped in the tree step to take the
named array flops and the new grid, which change the netlist and the grid stage. The second was stopped after the
tree, because the fan-out bound of 40 in placement repair had strung the bit readers' shifter selects through
chains of BUFx2: clk_mem setup after detailed placement (ideal clocks) was -1.5 ps, where the same placement repaired
with the slew margin alone gives +94.6 ps. The bound was taken out (2b7c4ea). Since that change touched only the
detailed-placement step, the global placement and scan stitch of the second attempt were kept and the make resumed at
detailed placement.

Stage times
-----------

Each stage ran on 4 threads and detailed routing on 12, beside other work on the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis (ORFS, with the renaming wrapper)
     - 2 min 50 s
     - 0.5 GB
   * - Floorplan, grid, scan swap
     - 17 s, 1 min 58 s, 14 s
     - 1.3 GB
   * - Global placement
     - 17 min 55 s
     - 1.5 GB
   * - Scan stitch, detailed placement
     - 12 s, 1 min 51 s
     - 1.1 GB
   * - Tree step, scan reorder, setup, hold
     - 5 min 57 s, 1 min 24 s, 2 min 20 s, 2 min 54 s
     - 1.4 GB
   * - Global route
     - 16 min 4 s
     - 2.3 GB
   * - Detailed route
     - 2 h 9 min 16 s
     - 33.8 GB
   * - Extraction, ECO setup, hold and shift rounds
     - 2 min 51 s, 3 min 14 s, 3 min 12 s, 2 min 50 s
     - 2.7 GB
   * - Final database and views at SS, models at SS and FF, shift SDC, GDS (flow_f2)
     - 4 min 36 s, 4 min 49 s each, 56 s, 1 min 6 s
     - 2.2 GB

Back end
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 73,483 cells, 18,596 flops, 13,432 INVx1
   * - Detailed placement (ideal clocks)
     - clk_mem +94.6 ps after repair with the slew margin (second attempt with the fan-out bound: -1.5 ps)
   * - Clock trees (SS, placement parasitics, M5 clock wires)
     - clk_mem 346.1 / 362.9 / 389.2 ps, clk_d2 394.3 / 422.2 / 453.2, clk_d4 427.8 / 429.5 / 455.4, none outside
   * - Scan clock branches
     - shift-mode means before 424.3 / 333.4 / 340.4 ps (clk_mem / clk_d2 / clk_d4), after 424.3 / 430.7 / 413.5,
       with 4 and 3 BUFx4 on the scan inputs of the clk_d2 and clk_d4 muxes
   * - Divider lockups
     - scan_lockup_2 and scan_lockup_3 after the two divider flops
   * - Setup and hold after the tree
     - clk_mem setup +38.8 ps (SS), hold repair at FF 5,648 buffers for 2,557 endpoints
   * - Global route
     - no overflow, 20.4% of the resources used (M2 35.7%, M3 31.5%, M4 20.3%, M5 10.0%, M6 16.5%), clk_mem setup
       -0.7 ps (2 endpoints) with global-route parasitics
   * - Detailed route, 12 threads
     - 18,372, 2,664, 1,886, 90, 4, 2, 2, then 0 violations, 2 h 9 min, peak 33.8 GB
   * - Wires
     - 595,917 um, 873,738 vias (full_1: 580,871 um, 860,124), no antenna violation, 488,190 filler cells
   * - Routed timing, our extraction (flow_f2)
     - SS: clk_mem setup +33.4 ps, hold +9.9; FF: clk_mem hold -19.4 ps (116 endpoints), clk_d2 hold -1.8 (2)
   * - ECO repair rounds on the routed SPEF (not routed)
     - setup round: no failing endpoint, 53 slew violations, 20 nets changed; hold round at FF: 118 failing
       endpoints, 786 nets changed; shift round at FF: 172 failing endpoints, 779 nets changed

The layout of the GDS is in ``full_2.png`` (M1 to M6 drawn, the macros are black boxes).

Sign-off
--------

Verdict::

    SIGNOFF FAIL cumbia_ofmt (not signed off): 23 passed; failed: power, ir, slack; open: rtl, clocks, electrical;
    not applicable: frozen, antenna, levels, faults, record

The run took about 47 minutes on 10 jobs. ``runs/signoff.csv`` is recorded from it. The committed views equal the ones
built for it (rebuilt, 5 of 5), and gatesim passes 24 of 24 on the synthesized and final netlists with the bench
that divides its own clocks in the exported phase.

Power and IR did not run. Sign-off 1.6d stops both with ``power.macro_mw: fakeram_256x64 must be a macro of the
layout, with a power above zero``: the locked limits add 0.0 mW to the 256x64 and 64x64 macros, and the command takes
only additions above zero. Both stand in ``signoff/pending`` with a 'tool:' reason, and our own check stands in for
them (below).

.. list-table::
   :header-rows: 1

   * - Class
     - full_1
     - full_2
   * - Setup
     - met; clk_mem +20.6 ps at SS
     - met; clk_mem +33.4 ps at SS (our extraction)
   * - Hold, functional mode
     - SS -19.9 ps (1 endpoint), TT -8.4 (2), FF -8.4 (13)
     - SS met, TT -5.3 ps (9), FF -19.4 (118), scan links inside the clk_mem tree
   * - Hold, shift mode
     - SS -32.6 ps (133), TT -46.2 (151), FF -55.8 (166), capture paths between the trees
     - SS -2.2 ps (1), TT -12.7 (20), FF -19.4 (294), mostly scan links inside the clk_mem tree
   * - Output hold, shift mode
     - FF -3.6 ps on 8 outputs
     - met
   * - Data slew
     - 100 / 87 / 107 pins over 0.32 ns at SS / TT / FF, worst 0.480 ns
     - 53 / 54 / 69 pins, worst 0.403 ns
   * - Clock slew (60 ps at TT)
     - 6 pins at 70.8 ps
     - 31 pins at 90.9 ps, the g_lane[4] payload-buffer leaf
   * - Static IR drop
     - VDD 5.92%, VSS 5.19%
     - not run by sign-off; our check below
   * - RTL match
     - 86 outputs, 2,475 registers, 200 macro inputs unproved; 1,669 and 1,448 registers without a partner
     - 88 outputs, 1,565 registers, 203 macro inputs unproved; 252 and 31 registers without a partner
   * - Routing, DRC, LVS
     - pass
     - pass

The hold misses are those that the ECO rounds repair on the routed SPEF (786 nets in the hold round, 779 in the
shift round), and full_2's layout has no ECO round. The scan clock branches took the shift-mode misses between the
trees away: the worst shift-mode paths are now scan links inside the clk_mem tree, as in functional mode. The data
slew is less than half of full_1's. The clock slew is worse, on a leaf that the tree step now splits (cts_4), which
came after full_2's tree.

The rtl check partners far more registers than in full_1 now that the array flops keep their names. Its points list
(2,139 lines) reads as follows:

- 62 registers differ, the same 62 that synth_names_1 found on the synthesized netlist: the two row walkers
  (``u_order.u_walk`` and ``u_buffer.u_walk``: row, tiles, beat and line flags, stripe, state) and
  ``u_distributor.queue_read``. The two walkers are the same module on the same inputs, and 38 of ``u_order.u_walk``'s
  registers have no partner in the netlist, so synthesis appears to have merged the copies. The RTL's copies agree
  only in reachable states, and the check starts from states that are otherwise free, which would explain the
  difference. This reading was not proved.
- 1,503 registers and 88 outputs are left unproved rather than shown to differ, most of them downstream of the
  walkers (the output formatter's data and m_axis_tdata).
- div_phase is unmatched because synthesis merged its two flops with the divider's, which load the same next state:
  ``div_phase[0]`` is driven from ``u_clock_reset.divider[0]`` through an inverter and the output buffer. The RTL's
  separate port register is therefore not in the netlist. 10 other netlist flops have generated names
  (``_117755_`` to ``_117764_``) and no partner.

So no register is yet shown to differ for real, and gatesim and equiv pass. Keeping the div_phase register apart
from the divider in synthesis, and listing the merged walker registers for the check, are the next steps.

Static IR drop, our own check
-----------------------------

With sign-off's power and IR checks stopped, ``scripts/power_table.tcl`` computed each instance's power of the
final database at SS with the routed SPEF and the pin activity of sign-off's workload run of the bench (294,183 pins
annotated, none missing), and ``scripts/ir_placed.tcl`` solved the grid with it, the locked macro additions added::

    POWER total 66.47 mW of cells and macros' Liberty at SS
    IR power: standard cells 26.4 mW (26.4 mW on placed cells, scaled by 1.000), macros 45.1 mW
    IR PASS VDD 6.99 mV 1.11% (limit 2.0%) at x = 31.2 um, y = 161.7 um, FILLER_590_536
    IR PASS VSS 7.00 mV 1.11% (limit 2.0%) at x = 31.2 um, y = 162.0 um, FILLER_592_536

full_1's sign-off table totals 66.38 mW by the same sum, so the two power figures agree. The worst points are at the
top edge beside fetch FIFO slice 0. The drop map of both rails is in ``full_2_drop.png`` (VDD left, VSS right).
This check is ours and stands in for sign-off's until the command takes the locked limits.

Clock trees on the routed block
-------------------------------

``make clock-tree`` on the final database with its SPEF, OCV derates off (from the integration report at SS):

.. list-table::
   :header-rows: 1

   * - Domain
     - Func, SS (min / mean / max, skew)
     - Shift, SS, from scan_clk
     - Worst leaf slew, SS
     - Gates
   * - clk_mem
     - 316.1 / 337.3 / 383.1 ps, 67.0
     - 366.7 / 387.8 / 433.7 ps
     - 95.5 ps
     - 1,439
   * - clk_d2
     - 386.4 / 412.8 / 431.0 ps, 44.6
     - 386.7 / 413.1 / 431.3 ps
     - 31.7 ps
     - 87
   * - clk_d4
     - 402.3 / 404.0 / 405.5 ps, 3.2
     - 377.2 / 378.9 / 380.4 ps
     - 23.9 ps
     - 27

Every sink lies in its window at SS (CLOCK PASS), where full_1 had 200 clk_mem sinks under 310 ps. In shift mode the
three trees' means lie within 35 ps of each other. div_phase leaves at 548.7 / 520.5 ps (bit 1, max / min) and 581.8
/ 559.9 ps (bit 0) after the clk_mem pin. The FF figures are in the FF report of the same check.

Row buffer crossing
-------------------

The 256-bit read of the row buffer launches on clk_mem and is captured on clk_d2. At FF with the routed SPEF, the
worst hold slack of its 705 endpoints is +896.9 ps under the hold multicycle that rests on the launch phase, and no
hold buffer lies on the worst path of any of them (our script on the final database; full_1: +917.6 ps).

Own checks on the final database
--------------------------------

Scan shift passes (16 chains of 1,162 to 1,163 flops, 1,355 shifts, the divider lockups in chain 1), the four-state
reset passes with div_phase known and right after every release, and the clock-tree windows pass at SS.

Not checked
-----------

- The ECO route and everything after it. The repair rounds' databases exist, and the whole-block route was started
  after sign-off, but its result is not part of this record.
- Sign-off's power and IR checks, which did not run (see above).
- Whether the walkers' 62 registers differ for real: the merge is a reading of the points list, not proved.
- ``make check-model`` on full_2's model.

Addendum: the ECO route
-----------------------

After sign-off, ``make eco`` in the same build folder ran the ECO stage's route round on the three repair rounds'
database: the whole block routed again in 2 h 28 min on 12 threads (peak 34.5 GB), with 19,144, 3,003, 1,805, 67,
5, 4, 4, then 0 violations, no antenna violation, 601,232 um of wire and 879,608 vias. So the flow reached a routed
ECO database by itself, over two make invocations and without a hand step, in about 6 h 10 min of stage time in all.
Its final database, views and models were then written by ``flow/final.tcl`` (views at SS, models at SS and FF) in a
build folder of their own, and our own timing with its extracted SPEF reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before the ECO (full_2)
     - After the ECO route
   * - SS
     - clk_mem setup +33.4 ps, hold +9.9
     - clk_mem setup +25.3 ps, hold +10.2; clk_d2 hold +12.1
   * - FF
     - clk_mem hold -19.4 ps (116 endpoints), clk_d2 -1.8 (2)
     - clk_mem hold -13.4 ps (7 endpoints), clk_d2 -1.1 (1)
   * - FF, shift mode
     - -19.4 ps (294 endpoints, sign-off)
     - -13.4 ps (8 endpoints); 55 pins over the slew limit

The hold round repaired on the SPEF of the first route, and the whole-block route then moved the wires, so seven
endpoints miss again by up to 13.4 ps, and the slew repairs of the setup round did not hold either. A route of the
changed nets alone would keep the repaired parasitics; that is
what eco_2 points at. No sign-off run was made on this database.
