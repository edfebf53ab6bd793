# Cumbia-OFMT

Cumbia-OFMT is the compressed-reference output formatter of the 8K video decoder. It reads lossless-compressed
reference frames over a 256-bit AXI4 read port, decodes them in seven parallel lanes and sends raster-order 4:4:4
pixels, 10 or 8 bits, to the display compositor on a 256-bit AXI4-Stream port. It is one flat block, `cumbia_ofmt`,
in ASAP7, with clk_mem at 1066 MHz and clk_d2 and clk_d4 divided from it on the block.

![Final layout](runs/full_6.png)

The routed block (full_6): fetch FIFO column west, header cache south-west, the row-buffer banks as two facing pairs
in the middle with their registers in the channels, the chroma line buffer north-east, the M7 straps drawn.

## Release 1.0

Release 1.0 (tag v1.0) is the design of commit 0b16f39 (the frozen RTL of 15aacf4 with the interface change of
design review R2-1 in efd6619, and the flow of 0b16f39), as built and judged by full_6 at repository commit 83997f7.
It is not signed off. The whole `signoff run` of full_6 gives SIGNOFF OPEN: 28 checks pass, and rtl, power and ir
stay open on their 'tool:' rows in `signoff/pending`. `signoff run signoff/cumbia_ofmt.toml --release` on full_6's build at
034befc gives SIGNOFF FAIL: the same 28 checks pass, and rtl, power and ir fail, because the release bars take no
pending row. The release notes are in `doc/release_notes.rst`, and the committed views in `views/` are full_6's.
`make signoff` from a clean checkout builds every view (GDS, netlist and SPEF into `build/flow/views/`), and
`make views` rebuilds them from the final database.

## Targets and results

Figures come from the runs named, each recorded under `runs/`. full_6 is `make signoff` in a fresh clone from an empty
build folder, at 8c20f29 for its stages and at 83997f7 for its sign-off run (no stage input differs between the two,
runs/full_6.rst). Slack is at SS (0.63 V, 100 C) with 5% derates and the limits' uncertainty.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Output rate | at least 7470 pixels per 1000 clk_d2 cycles | 7989 | full_6 (`bench`) | 83997f7 |
| Lanes | 7 to 10, nearest 50,000 cells | 7 (74,186 cells; 80,194 at 8; 93,801 at 10) | synth_lanes | 551fa66 |
| Cells | about 50,000 | 73,281 synthesized, 82,447 in the final database | full_6 | 83997f7 |
| Outline | 1.5:1 at 52% starting utilization, die at most 41,135 um2 | 243.0 x 162.0 um core, 247.32 x 166.32 um die (41,134 um2), 54.81% final utilization | full_6 | 83997f7 |
| Floorplan and scan targets (`make check_floorplan`) | utilization, outline, keep-outs, pin sides, orientation, chains, layers | all items pass on the final database | full_6 | 83997f7 |
| SLVT share | at most 35% | 5.40% of 82,447 cells | full_6 | 83997f7 |
| Scan chains | 16, lengths within 10% | 16 chains of 1,164 to 1,165 flops, 1,357 shifts in simulation on the final database | full_6 (`make scan-shift`) | 83997f7 |
| Reset phase and div_phase | first clk_d2 and clk_d4 rises on one clk_mem edge, div_phase known and right, no unknown control output | pass in Icarus on the synthesized netlist | full_6 (`make reset-four-state`) | 83997f7 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 1 and 95, both argued equivalent | full_6 (`mutants`), mutants_4 | 83997f7 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | full_6 (`coverage`) | 83997f7 |
| Insertion delay at SS, routed | every sink in 310-390 ps (clk_mem), 380-460 ps (clk_d2, clk_d4) | clk_mem 314.9-372.6, clk_d2 427.3-449.6, clk_d4 427.2-432.1, none outside (derates off) | full_6 (`make clock-tree`) | 83997f7 |
| Skew, routed | 80 ps | 57.7 / 22.3 / 4.9 ps | full_6 (`make clock-tree`) | 83997f7 |
| Global routing | no overflow | 0 | full_6 | 83997f7 |
| Detailed routing | no violation | 0 after seven passes in 53 min on 12 threads; the ECO route 0 in its third attempt, the touch-up route 0 in its first | full_6 | 83997f7 |
| Routed timing, sign-off extraction | 0 or better in both modes at SS, TT and FF | setup +37.1 ps (SS); hold +5.0 ps (func FF), +4.9 ps (shift FF), +13.6 ps at TT, +21.9 ps at SS; output hold +38.3 ps (shift, FF) | full_6 | 83997f7 |
| Slew and capacitance | Liberty limits; clock slew 60 ps at TT | met: worst data pin 0.288 ns (SS), worst clock pin 49.1 ps (TT), capacitance met | full_6 | 83997f7 |
| Static IR drop | 2% per rail | VDD 1.06%, VSS 1.06% (6.7 mV) at 71.5 mW by our own check (`make ir-final`); sign-off's power and IR checks stop on the locked 0.0 mW macro additions | full_6 | 83997f7 |
| RTL match (`rtl`) | every register proved | 358 of 358 outputs, 18,820 of 18,859 registers and every macro input proved; the random runs for the other 39 differ in cycle 0 on legally merged port bits (tool row); `make formal-skid` proves the 39 never load | full_6 | 83997f7 |
| Liberty models against the block (`make check-model`) | every port within 1 ps or 1% of its slack | every port within the bound at SS and FF in func and shift mode | full_6 | 034befc |
| Known risks (`make risk-report`) | figures for integration | row-buffer read into clk_d2: setup +346.8 ps (SS), hold +892.4 ps (FF), no hold buffer; crossbar +165.9 ps, bank area M2 at 81.1%, no overflow; configuration registers +567.1 ps, slew 110.0 ps; add and clamp +37.1 ps; bit-reader loop +69.1 ps | full_6 | 83997f7 |
| GDS, DRC, LVS | `signoff run` passes | routing, DRC and LVS pass | full_6 | 83997f7 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, none fails; rtl, power and ir open on their 'tool:' rows | full_6 | 83997f7 |

## Status

Signed off: nothing. Release 1.0 is made from full_6, which passes every check of `signoff run` that can judge
this design. The three open checks are 'tool:' rows, listed in `signoff/pending` with their figures, and our own
checks stand in for them.

Closed:
- Every unit and macro is in at full size, with LANES = 7 set from the synthesis count. The RTL is frozen at commit
  15aacf4 (see the specification, section Flow), and the one change since, the exported divider phase of design
  review R2-1 (efd6619), names its reason. The block is about 82,000 cells, and the specification says what makes up
  the difference from 50,000.
- The testbench's twelve runs pass, with coverage and mutants passing too, and the workload meets its rate. Every run
  also checks the cycles of each frame's first and last beat and of its end against a table written from the RTL
  (mutants_4), and passes on both netlists in sign-off's gatesim (full_6). Bench, coverage, mutants, the banks'
  fairness check and the skid register proof run in CI.
- `make signoff` runs from an empty build folder in a fresh clone through synthesis, floorplan, grid, placement,
  tree, global and detailed route, the ECO rounds, the route of the changed nets, the touch-up rounds and their
  route, the final views, the whole sign-off run and our own checks without a hand step (full_6, 4 h 20 min on this
  machine). Up to the ECO route it repeats full_5 exactly.
- Setup and hold are met in both modes at SS, TT and FF (full_6). The touch-up rounds on the routed ECO's SPEF mended
  the 0.3 ps hold miss of full_5 with 35 hold buffers.
- Data slew and clock slew are met at every corner (full_5, full_6).
- The clock trees lie inside their windows on the final database at SS (full_6). `make clock-tree` also writes the
  integration reports per domain, corner and mode.
- The grid is sized from the measured power and reaches the row ends beside every macro (runs/grid_1.rst); our own
  static drop is 1.06% on both rails (full_6).
- Routing, DRC, LVS, grid, placement, macros, equivalence, structure, crossings, constraint checks, gatesim (24 of
  24), faults (7 of 7, every own check with a bad input), the views' rebuilt check, the goals and the record pass
  (full_6).
- Scan shift, four-state reset, clock tree, design figures, floorplan and the known-risk report pass on full_6's
  final database, and `make check-model` passes on its eight Liberty models.

Open:
- Power and IR in sign-off: signoff 1.6d stops with "fakeram_256x64 must be a macro of the layout, with a power above
  zero" on the locked macro additions of 0.0 mW, so both rows are 'tool:' rows. The check still writes its instance
  table (66.53 mW at SS in full_6), and `make ir-final` solves the grid at that power with the additions. Tried in the
  whole runs of full_4b, full_5 and full_6, with the same message.
- RTL match: a 'tool:' row. The proof covers every output and macro input and all but 39 registers; the check's
  random runs, which stand in for those 39, start the two RTL registers of each legally merged port bit pair at
  different values and report differences in cycle 0 only (runs/synth_apart_2.rst). `make formal-skid` proves that
  the 39 registers (the read address slice's skid register) are never loaded (runs/formal_skid_1.rst).
- The ECO route stops with DRT-1231 on two untouched scan pins in every run of this layout; a pin-access run of our
  own finds access points on both, and the cause is not known. The stage's retry costs 12 to 36 minutes a pin. The
  touch-up route starts with those two pins' nets routed as well and did not stop in full_6.
- The block is about 82,000 cells against the planned 50,000; the specification gives the parts of the difference.
- Mutant survivors of sign-off's draw (runs/mutants_2.rst, runs/mutants_4.rst): a barrier request on bank 3 and the
  formatter's idle flag are argued equivalent, and `make mutant-survivors` finds every block output unchanged in all
  twelve runs. The bank-1 arbiter's stuck fairness pointer, which changes only the output timing, is caught in
  sign-off's bench by the frame timing check, as well as by `make fairness`.

The block is one flat level, so the timing of `signoff run` is the flat timing and no script of our own is needed
for it. Figures above come from the runs and commits that the table names. This README is at the commit that last
changes it.

`bash .ci/run` passed all twelve steps in a fresh clone at c28f1a3, the v1.0 commit (22 minutes, JOBS=4, empty
HOME), and before that at 83997f7. The commits after c28f1a3 change records only.

## Using the repository

The specification is in `doc/`: `specification.rst` (units, rates, clocking, floorplan, grid, flow),
`interface.rst` (ports, registers, compressed format, output order), `integration.rst`, `design_review.rst` and
`release_notes.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model self-test, case check, lint, the testbench with coverage and mutants, the banks' fairness check, the read address proof, synthesis through detailed placement, `signoff run --early` on the placed database, and the floorplan and scan checks |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | The testbench, coverage and mutants through `signoff` |
| `make detail_place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitch and detailed placement, each saving a database in `build/flow/` |
| `make cts`, `make route`, `make eco`, `make final` | Clock trees with setup and hold repair, global and detailed route, the ECO rounds on the routed database with the route of what they change and the touch-up rounds after it, then the final database, GDS, netlist, SPEF, late and early Liberty at SS and FF in both modes, abstract LEF and the SDC of each mode |
| `make views` | The hand-off views from the final database into `build/flow/views/`: GDS, netlist, SPEF at SS and FF (built only), abstract LEF, late and early Liberty at SS and FF in both modes the SDC of each mode and the scan chain list (also copied to `views/` and committed) |
| `make signoff` | Everything above from a clean checkout, then `signoff run` in full and the project's own checks on the final database |
| `make checks` | The project's own checks: scan shift, four-state reset, clock tree (with the integration reports at SS and FF), design figures, known-risk report |
| `make check-model` | The Liberty models against the block's flat timing, port by port, in both modes (run by hand, about 25 minutes with NUM_CORES=3) |
| `make ir-placed IR_POWER=...` | Static drop of a placed database at a sign-off power table |
| `make ir-final` | Static drop of the final database at the power of the last whole `signoff run` (part of `make signoff`) |
| `make risk-report RISK_SPEF_SS=... RISK_SPEF_FF=...` | Figures of the known risks on the final database (row buffer read into clk_d2, crossbar and bank area congestion, configuration registers, add and clamp, bit reader loop) into `build/checks/risk_report/`, failing when a figure cannot be found |
| `make formal-address` | SymbiYosys proof on the RTL that the read address port holds m_axi_arvalid, m_axi_araddr and m_axi_arlen until m_axi_arready (under a second) |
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
