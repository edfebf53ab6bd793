# Cumbia-OFMT

Cumbia-OFMT is the compressed-reference output formatter of the 8K video decoder. It reads lossless-compressed
reference frames over a 256-bit AXI4 read port, decodes them in seven parallel lanes and sends raster-order 4:4:4
pixels, 10 or 8 bits, to the display compositor on a 256-bit AXI4-Stream port. It is one flat block, `cumbia_ofmt`,
in ASAP7, with clk_mem at 1066 MHz and clk_d2 and clk_d4 divided from it on the block.

![Final layout](runs/full_5.png)

The routed block (full_5): fetch FIFO column west, header cache south-west, the row-buffer banks as two facing pairs
in the middle with their registers in the channels, the chroma line buffer north-east, the M7 straps drawn.

## Targets and results

Figures come from the runs named, each recorded under `runs/`. full_5 is `make signoff` in a fresh clone from an empty
build folder, on the RTL of efd6619 (the frozen RTL of 15aacf4 with the interface change of design review R2-1) and
the flow of dca353f, with the repository at 0051860 for its sign-off run (runs/full_5.rst). Slack is at SS (0.63 V,
100 C) with 5% derates and the limits' uncertainty.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Output rate | at least 7470 pixels per 1000 clk_d2 cycles | 7989 | full_5 (`bench`) | 0051860 |
| Lanes | 7 to 10, nearest 50,000 cells | 7 (74,186 cells; 80,194 at 8; 93,801 at 10) | synth_lanes | 551fa66 |
| Cells | about 50,000 | 73,281 synthesized, 82,412 in the final database | full_5 | 0051860 |
| Outline | 1.5:1 at 52% starting utilization, die at most 41,135 um2 | 243.0 x 162.0 um core, 247.32 x 166.32 um die (41,134 um2), 54.8% final utilization | full_5 | 0051860 |
| Floorplan and scan targets (`make check_floorplan`) | utilization, outline, keep-outs, pin sides, orientation, chains, layers | all items pass on the final database | full_5 | 0051860 |
| SLVT share | at most 35% | 5.40% of 82,412 cells | full_5 | 0051860 |
| Scan chains | 16, lengths within 10% | 16 chains of 1,164 to 1,165 flops, 1,357 shifts in simulation on the final database | full_5 (`make scan-shift`) | 0051860 |
| Reset phase and div_phase | first clk_d2 and clk_d4 rises on one clk_mem edge, div_phase known and right, no unknown control output | pass in Icarus on the synthesized netlist | full_5 (`make reset-four-state`) | 0051860 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 1 and 95, both argued equivalent | mutants_4 (`make function`) | 9663100 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | full_5 (`coverage`) | 0051860 |
| Insertion delay at SS, routed | every sink in 310-390 ps (clk_mem), 380-460 ps (clk_d2, clk_d4) | clk_mem 315.0-372.7, clk_d2 427.7-449.9, clk_d4 427.4-432.3, none outside (derates off) | full_5 (`make clock-tree`) | 0051860 |
| Skew, routed | 80 ps | 57.7 / 22.3 / 4.9 ps | full_5 (`make clock-tree`) | 0051860 |
| Global routing | no overflow | 0 | full_5 | 0051860 |
| Detailed routing | no violation | 0 after seven passes in 51 min on 12 threads; the ECO route of the changed nets 0 after seven passes in its third attempt | full_5 | 0051860 |
| Routed timing, sign-off extraction | 0 or better in both modes at SS, TT and FF | setup +37.1 ps (SS); hold -0.3 ps at FF on one scan link in both modes, +7.3 ps at TT, +21.1 ps at SS; output hold +38.2 ps (shift, FF) | full_5 | 0051860 |
| Slew and capacitance | Liberty limits; clock slew 60 ps at TT | met: worst data pin 0.288 ns (SS), worst clock pin 49.1 ps (TT), capacitance met | full_5 | 0051860 |
| Static IR drop | 2% per rail | VDD 1.11%, VSS 1.11% (7.0 mV) at 71.5 mW by our own check; sign-off's power and IR checks stop on the locked 0.0 mW macro additions | full_2 | b7ceab2 |
| RTL match (`rtl`) | every register proved | 358 of 358 outputs, 18,820 of 18,859 registers and every macro input proved; the random runs for the other 39 differ in cycle 0 on legally merged port bits (tool row); `make formal-skid` proves the 39 never load | full_5 | 0051860 |
| Liberty models against the block (`make check-model`) | every port within 1 ps or 1% of its slack | every port within the bound at SS and FF in func and shift mode (full_4b); full_5's SS func model passes inside the faults check | full_4b, full_5 | 4d97f38, 0051860 |
| Known risks (`make risk-report`) | figures for integration | row-buffer read into clk_d2: setup +347.0 ps (SS), hold +892.3 ps (FF), no hold buffer; crossbar +165.9 ps, bank area M2 at 81.1%, no overflow; configuration registers +567.1 ps, slew 110.0 ps; add and clamp +37.1 ps; bit-reader loop +69.1 ps | full_5 | 0051860 |
| GDS, DRC, LVS | `signoff run` passes | routing, DRC and LVS pass | full_5 | 0051860 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack fails on the 0.3 ps hold miss, electrical and clocks only on their slew pending rows (removed since), record on the moved setup figure (recorded since); rtl, power and ir open | full_5 | 0051860 |

## Status

Signed off: nothing, and release 1.0 has not been made. full_5's whole `signoff run` (both modes at SS, TT and FF)
passes 24 checks. One hold path misses by 0.3 ps at FF, and the power, IR and RTL rows are 'tool:' rows.
What remains is listed in `signoff/pending` with its figure.

Closed:
- Every unit and macro is in at full size, with LANES = 7 set from the synthesis count. The RTL is frozen at commit
  15aacf4 (see the specification, section Flow), and the one change since, the exported divider phase of design
  review R2-1 (efd6619), names its reason. The block is about 82,000 cells, and the specification says what makes up
  the difference from 50,000.
- The testbench's twelve runs pass, with coverage and mutants passing too, and the workload meets its rate. Every run
  also checks the cycles of each frame's first and last beat and of its end against a table written from the RTL
  (mutants_4), and passes on the synthesized netlist from all four of gatesim's starts. Bench, coverage, mutants, the
  banks' fairness check and the skid register proof run in CI.
- `make signoff` runs from an empty build folder in a fresh clone through synthesis, floorplan, grid, placement,
  tree, global and detailed route, the ECO rounds, the route of the changed nets, the final views, the whole sign-off
  run and our own checks without a hand step (full_5, about 3 h 20 min on this machine). Up to global route it
  repeats full_4 byte for byte.
- Data slew and clock slew are met at every corner (full_5), after the ECO's setup round split the 140-load net of
  g_lane[0]'s bit-reader offset into groups of 32 and gave the far sinks of two clock leaves a buffer of their own.
- Setup is met in both modes at every corner (+37.1 ps at SS), and hold at SS and TT.
- The clock trees lie inside their windows on the final database at SS (full_5). `make clock-tree` also writes the
  integration reports per domain, corner and mode.
- The grid is sized from the measured power and reaches the row ends beside every macro (runs/grid_1.rst); our own
  static drop is 1.11% on both rails (full_2).
- Routing, DRC, LVS, grid, placement, macros, equivalence, structure, crossings, constraint checks, gatesim (24 of
  24), faults (7 of 7, every own check with a bad input), the views' rebuilt check and the goals pass (full_5).
- Scan shift, four-state reset, clock tree, design figures, floorplan and the known-risk report pass on full_5's
  final database.

Open:
- Hold at FF: -0.3 ps in func and shift mode on one scan link, g_lane[5] word_data[78] to g_lane[6] word_data[71]. The
  ECO's clock step widened two buffers on its launch clock, the ECO route rerouted their nets, and the later rounds
  had timed the old wires (+11.7 ps). Touch-up rounds after the ECO route now repair hold on the routed ECO's own
  SPEF (ee57df7); on full_5's routed ECO they inserted 35 hold buffers. Their route and a sign-off of the result
  have not been run.
- Power and IR in sign-off: signoff 1.6d stops with "fakeram_256x64 must be a macro of the layout, with a power above
  zero" on the locked macro additions of 0.0 mW, so both rows are 'tool:' rows and `scripts/power_table.tcl` with
  `scripts/ir_placed.tcl` stand in. Tried again in the whole runs of full_4b and full_5, with the same message.
- RTL match: a 'tool:' row. The proof covers every output and macro input and all but 39 registers; the check's
  random runs, which stand in for those 39, start the two RTL registers of each legally merged port bit pair at
  different values and report differences in cycle 0 only (runs/synth_apart_2.rst). `make formal-skid` proves that
  the 39 registers (the read address slice's skid register) are never loaded (runs/formal_skid_1.rst).
- The ECO route stops with DRT-1231 on two untouched scan pins in every run of this layout; a pin-access run of our
  own finds access points on both, and the cause is not known. The stage's retry costs 12 to 30 minutes a pin. The
  touch-up route starts with those two pins' nets routed as well.
- The block is about 82,000 cells against the planned 50,000; the specification gives the parts of the difference.
- Mutant survivors of sign-off's draw (runs/mutants_2.rst, runs/mutants_4.rst): a barrier request on bank 3 and the
  formatter's idle flag are argued equivalent, and `make mutant-survivors` finds every block output unchanged in all
  twelve runs. The bank-1 arbiter's stuck fairness pointer, which changes only the output timing, is now caught in
  sign-off's bench by the frame timing check (the workload frame's last beat 30 clk_mem cycles late, 7970 against
  7989 pixels per 1000 clk_d2 cycles), as well as by `make fairness`.

The block is one flat level, so the timing of `signoff run` is the flat timing and no script of our own is needed
for it. Figures above come from the runs and commits that the table names. This README is at the commit that last
changes it.

`bash .ci/run` passed all twelve steps in a fresh clone at d553d6a (25 minutes, run with JOBS=3 beside a flow run).
The later commits up to 8c20f29 change the ECO and final stages, pending rows, records, views and documents, none of
which CI runs. The bench change of 9663100 has not been through `.ci/run`, but its steps `make function` and
`make fairness` pass on their own (mutants_4).

## Using the repository

The specification is in `doc/`: `specification.rst` (units, rates, clocking, floorplan, grid, flow),
`interface.rst` (ports, registers, compressed format, output order), `integration.rst` and `design_review.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model self-test, case check, lint, the testbench with coverage and mutants, the banks' fairness check, the skid register proof, synthesis through detailed placement, `signoff run --early` on the placed database, and the floorplan and scan checks |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | The testbench, coverage and mutants through `signoff` |
| `make detail_place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitch and detailed placement, each saving a database in `build/flow/` |
| `make cts`, `make route`, `make eco`, `make final` | Clock trees with setup and hold repair, global and detailed route, the ECO rounds on the routed database with the route of what they change and the touch-up rounds after it, then the final database, GDS, netlist, SPEF, late and early Liberty at SS and FF in both modes, abstract LEF and the SDC of each mode |
| `make views` | The hand-off views from the final database into `build/flow/views/`: GDS, netlist, SPEF at SS and FF (built only), abstract LEF, late and early Liberty at SS and FF in both modes and the SDC of each mode (also copied to `views/` and committed) |
| `make signoff` | Everything above from a clean checkout, then `signoff run` in full and the project's own checks on the final database |
| `make checks` | The project's own checks: scan shift, four-state reset, clock tree (with the integration reports at SS and FF), design figures, known-risk report |
| `make check-model` | The Liberty models against the block's flat timing, port by port, in both modes (run by hand, about 25 minutes with NUM_CORES=3) |
| `make ir-placed IR_POWER=...` | Static drop of a placed database at a sign-off power table |
| `make risk-report RISK_SPEF_SS=... RISK_SPEF_FF=...` | Figures of the known risks on the final database (row buffer read into clk_d2, crossbar and bank area congestion, configuration registers, add and clamp, bit reader loop) into `build/checks/risk_report/`, failing when a figure cannot be found |
| `make formal-skid` | SymbiYosys proof on the RTL that the read address slice never loads its skid register (under a second) |
| `make fairness` | The twelve bench runs with a check of the banks' round-robin write arbitration, which reads the arbiters inside the block and so stays out of sign-off's bench (about a minute) |
| `make frame-timing` | Rewrites `tests/timing/frames.txt`, the cycles of each frame's first and last beat and of each run's end, from the bench on the committed RTL |
| `make mutant-survivors` | The mutants argued equivalent, simulated beside the RTL in every run |
| `make cases` | Rewrites `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes. `build/` is not committed; every result is rebuilt from the
committed files.

## Tools

The project needs these tools on the machine: the `signoff` command (version 1.6d), which is the project's sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator 5, Icarus Verilog, KLayout with its
Python module, and Python 3. `.ci/run` installs the Debian packages it uses and stops with a message when one of the
EDA tools is missing.
