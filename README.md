# Cumbia-OFMT

Cumbia-OFMT is the compressed-reference output formatter of the 8K video decoder. It reads lossless-compressed
reference frames over a 256-bit AXI4 read port, decodes them in seven parallel lanes and sends raster-order 4:4:4
pixels, 10 or 8 bits, to the display compositor on a 256-bit AXI4-Stream port. It is one flat block, `cumbia_ofmt`,
in ASAP7, with clk_mem at 1066 MHz and clk_d2 and clk_d4 divided from it on the block.

![Final layout](runs/full_7.png)

The routed block (full_7): fetch FIFO column west, header cache south-west, the row-buffer banks as two facing pairs
in the middle with their registers in the channels, the chroma line buffer north-east, the M7 straps drawn.

## Release 1.1

Release 1.1 (tag v1.1) is signed off. Its design is commit 250708d: the frozen RTL with the exported divider phase
of design review R2-1 (efd6619) and the read address port without its never-loaded skid register (R3-1, 250708d),
and the constraints and flow of 250708d. It was built by full_7, `make signoff` in a fresh clone from an empty build
folder (runs/full_7.rst). On that build, at commit a9333b7, the whole `signoff run` gives SIGNOFF PASS, and
`signoff run signoff/cumbia_ofmt.toml --release` gives SIGNOFF PASS. `signoff/pending` is empty. The sign-off run
inside full_7's `make signoff` (at 12e29f1) failed two checks that the commits up to a9333b7 mended without changing a
stage input: a new fault entry whose clean run had no input, and the record, which lacked the new power figure. A
whole `make signoff` from an empty build folder at a9333b7 itself has not been run. The release notes
are in `doc/release_notes.rst`, and the committed views in `views/` are full_7's. `make signoff` from a clean
checkout builds every view (GDS, netlist and SPEF into `build/flow/views/`), and `make views` rebuilds them from the
final database.

Release 1.0 (tag v1.0, full_6) was not signed off. Its rtl, power and ir checks stayed open.

## Targets and results

Figures come from the runs named, each recorded under `runs/`. full_7 is `make signoff` in a fresh clone from an
empty build folder, at 12e29f1 for its stages (no stage input differs from 250708d) and at a9333b7 for the sign-off
runs quoted here. Slack is at SS (0.63 V, 100 C) with 5% derates and the limits' uncertainty.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Output rate | at least 7470 pixels per 1000 clk_d2 cycles | 7989 | full_7 (`bench`) | a9333b7 |
| Lanes | 7 to 10, nearest 50,000 cells | 7 (74,186 cells; 80,194 at 8; 93,801 at 10) | synth_lanes | 551fa66 |
| Cells | about 50,000 | 72,727 synthesized, 81,899 in the final database | full_7 | a9333b7 |
| Outline | 1.5:1 at 52% starting utilization, die at most 41,135 um2 | 242.19 x 161.46 um core, 246.51 x 165.78 um die (40,866 um2), 54.94% final utilization | full_7 | a9333b7 |
| Floorplan and scan targets (`make check_floorplan`) | utilization, outline, keep-outs, pin sides, orientation, chains, layers | all items pass | full_7 | 12e29f1 |
| SLVT share | at most 35% | 5.37% of 81,899 cells | full_7 | 12e29f1 |
| Scan chains | 16, lengths within 10% | 16 chains of 1,162 to 1,163 flops, 1,355 shifts in simulation on the final database | full_7 (`make scan-shift`) | 12e29f1 |
| Reset phase and div_phase | first clk_d2 and clk_d4 rises on one clk_mem edge, div_phase known and right, no unknown control output | pass in Icarus on the synthesized netlist | full_7 (`make reset-four-state`) | 12e29f1 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; survivors 1 and 95, both argued equivalent | full_7 (`mutants`), mutants_4 | a9333b7 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | full_7 (`coverage`) | a9333b7 |
| Insertion delay at SS, routed | every sink in 310-390 ps (clk_mem), 380-460 ps (clk_d2, clk_d4) | clk_mem 311.3-382.2, clk_d2 403.8-430.5, clk_d4 436.1-440.3, none outside (derates off) | full_7 (`make clock-tree`) | 12e29f1 |
| Skew, routed | 80 ps | 71.0 / 26.7 / 4.1 ps | full_7 (`make clock-tree`) | 12e29f1 |
| Global routing | no overflow | 0 | full_7 | 12e29f1 |
| Detailed routing | no violation | 0 after seven passes in 44 min on 12 threads; the ECO route 0 in its fifth attempt | full_7 | a9333b7 |
| Routed timing, sign-off extraction | 0 or better in both modes at SS, TT and FF | setup +28.2 ps (SS); hold +2.8 ps (func and shift FF), +10.1 ps at TT, +13.5 ps at SS; output hold +35.2 ps (shift, FF) | full_7 | a9333b7 |
| Slew and capacitance | Liberty limits; clock slew 60 ps at TT | met: worst data pin 0.282 ns (SS), worst clock pin 47.3 ps (TT), capacitance met | full_7 | a9333b7 |
| Power | reported on the workload | 71.33 mW at SS, 45.13 mW of it in macros | full_7 (`power`) | a9333b7 |
| Static IR drop | 2% per rail | VDD 4.01 mV (0.64%), VSS 3.99 mV (0.63%) | full_7 (`ir`) | a9333b7 |
| RTL match (`rtl`) | every register proved | 358 of 358 outputs, 18,779 of 18,779 registers and 1,472 of 1,472 macro inputs proved, no random runs | full_7 | a9333b7 |
| Liberty models against the block (`make check-model`) | every port within 1 ps or 1% of its slack | every port within the bound at SS and FF in func and shift mode | full_7 | a9333b7 |
| Known risks (`make risk-report`) | figures for integration | row-buffer read into clk_d2: setup +360.3 ps (SS), hold +915.3 ps (FF), no hold buffer; crossbar +143.6 ps, bank area M2 at 80.1%, no overflow; configuration registers +565.6 ps, slew 104.1 ps; add and clamp +28.2 ps; bit-reader loop +37.6 ps | full_7 | 12e29f1 |
| GDS, DRC, LVS | `signoff run` passes | routing, DRC and LVS pass | full_7 | a9333b7 |
| Hand-off views rebuilt (`rebuilt`) | committed views equal the built ones | all 12 pass; a second build of the final stage gave the same 12 text views byte for byte | full_7 | a9333b7 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in the whole run and in the release run | full_7 | a9333b7 |

## Status

Signed off: the block, by full_7 at a9333b7 (SIGNOFF PASS in `signoff run` and in `signoff run --release`).
`signoff/pending` is empty.

Closed:
- Every unit and macro is in at full size, with LANES = 7 set from the synthesis count. The RTL is frozen at commit
  15aacf4 (see the specification, section Flow), and the two changes since, the exported divider phase of design
  review R2-1 (efd6619) and the read address register slice of R3-1 (250708d), name their reasons. The block is about
  82,000 cells, and the specification says what makes up the difference from 50,000.
- The testbench's twelve runs pass, with coverage and mutants passing too, and the workload meets its rate. Every run
  also checks the cycles of each frame's first and last beat and of its end against a table written from the RTL,
  and the read address held until arready. The runs pass on both netlists in sign-off's gatesim (full_7). Bench,
  coverage, mutants, the banks' fairness check and the read address proof run in CI.
- `make signoff` runs from an empty build folder in a fresh clone through every stage, the final views, the whole
  sign-off run and our own checks without a hand step (full_7, 3 h 47 min on this machine).
- Setup and hold are met in both modes at SS, TT and FF, and data and clock slew at every corner (full_7).
- The clock trees lie inside their windows on the final database at SS (full_7). `make clock-tree` also writes the
  integration reports per domain, corner and mode.
- RTL match, power and IR pass in sign-off (full_7). The rtl check proves every register, since the skid register
  that the RTL never loaded is gone (runs/address_slice_1.rst). Power and IR run with the corrected locked limits.
- Routing, DRC, LVS, grid, placement, macros, equivalence, structure, crossings, constraint checks, gatesim (24 of
  24), faults (8 of 8, every own check with a bad input), the views' rebuilt check with the scan chain list, the goals
  and the record pass (full_7, a9333b7).
- Scan shift, four-state reset, clock tree, design figures, floorplan and the known-risk report pass on full_7's
  final database, and `make check-model` passes on its eight Liberty models.

Open:
- The ECO route stops with DRT-1231 on untouched scan pins in every run of this layout and converged only in its
  fifth and last attempt in full_7 (80 minutes of stopped attempts). The cause found is kept wires that the first
  detailed route split exactly on a worker edge on top of a pin whose access point lies in the next worker; a rule
  that strips those nets routed full_7's ECO in one attempt without a stop, once, on a branch outside release 1.1
  (runs/full_7.rst, ECO route and DRT-1231). It is not in the flow yet, and a run that meets more stops than the
  retry allows fails at that stage.
- Hold at FF has 2.8 ps of margin in both modes, and setup 28.2 ps at SS (full_7), less than full_6's 5.0 and
  37.1 ps.
- The block is about 82,000 cells against the planned 50,000; the specification gives the parts of the difference.
- Mutant survivors of sign-off's draw (runs/mutants_2.rst, runs/mutants_4.rst): a barrier request on bank 3 and the
  formatter's idle flag are argued equivalent, and `make mutant-survivors` finds every block output unchanged in all
  twelve runs. The bank-1 arbiter's stuck fairness pointer, which changes only the output timing, is caught in
  sign-off's bench by the frame timing check, as well as by `make fairness`.

The block is one flat level, so the timing of `signoff run` is the flat timing and no script of our own is needed
for it. Figures above come from the runs and commits that the table names. This README is at the commit that last
changes it.

`bash .ci/run` passed all twelve steps in a fresh clone at 6f8b4b7, the v1.1 commit (22 minutes, JOBS=4, empty
HOME), and before that at 1cf67d3. The commits after 6f8b4b7 change the README and the run record only.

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
| `make ir-placed IR_POWER=...` | Static drop of a placed database at a sign-off power table, for grid work before routing |
| `make ir-map` | Drop map of both rails (PNG) from the node voltages of the last whole `signoff run`'s ir check |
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
