# Cumbia-OFMT

Cumbia-OFMT is the compressed-reference output formatter of the 8K video decoder. It reads lossless-compressed
reference frames over a 256-bit AXI4 read port, decodes them in seven parallel lanes and sends raster-order 4:4:4
pixels, 10 or 8 bits, to the display compositor on a 256-bit AXI4-Stream port. It is one flat block, `cumbia_ofmt`,
in ASAP7, with clk_mem at 1066 MHz and clk_d2 and clk_d4 divided from it on the block.

![Final layout](runs/full_9.png)

The routed block (full_9): fetch FIFO column west, header cache south-west, the row-buffer banks as two facing pairs
in the middle with their registers in the channels, the chroma line buffer north-east, the M7 straps drawn.

## Release 1.3.1

Release 1.3.1 (tag v1.3.1) mends two RTL simulation checks in frame_control that stopped a run in which rst_n fell
as a START or an ABORT took effect (design review table, R3-3). The testbench's reset run now lets rst_n fall on
each clk_mem edge after such a write. The interface specification says what a fall of rst_n during the release
sequence does. The design is that of release 1.3, and full_9's layout and views stand, because the netlist is the
same (runs/full_9b.rst). On full_9's build, at commit 734004e, the whole `signoff run` and `signoff run --release`
both give SIGNOFF PASS (31 passed). `signoff/pending` is empty. The release notes are in `doc/release_notes.rst`.

## Targets and results

Figures come from full_9 (stages at 5e3346c, final stage at 24ba5be, runs/full_9.rst), signed off again as full_9b
at 734004e (runs/full_9b.rst), against full_8 (release 1.2), at SS with 5% derates.

| Target | Goal | full_8 | full_9, full_9b |
|---|---|---|---|
| Transfers at reset entry | none from the third clk_mem edge after rst_n falls | taken at E3 by a neighbour that stays out of reset | none, at each divider phase (`+test=reset`) |
| Neighbour clk_d2 and clk_d4 periods | never below two and four clk_mem cycles | a clk_d4 period of three cycles at each change of the registered rst_n | none below, through assertion and release |
| TLAST and TUSER without TVALID | low | a stalled beat's values for one clk_d2 cycle in reset | low |
| First divided edges after release | unchanged | E6' | E6' |
| RTL checks with rst_n falling as START or ABORT takes effect | none fire on legal input | not run | 1.3 stops at T+7; 1.3.1 passes at all 16 positions (`+test=reset`) |
| Setup, func SS | met | +30.4 ps | +39.1 ps |
| Hold, SS / TT / FF, both modes | met | +4.5 ps at FF | +4.7 ps at FF (shift), 6,675 hold buffers |
| Liberty views against the block | within 1 ps or 1% (`make check-model`) | not run | pass at SS and FF in both modes |
| Sign-off | SIGNOFF PASS | pass | SIGNOFF PASS in the whole run and the release run |

## Status

Signed off: the block, by full_9b at 734004e, on full_9's build. `signoff/pending` is empty. `make check-model` passed
at SS and FF in both modes on that build at 24ba5be, and the own checks pass on its final database at 734004e.
`bash .ci/run` passed 13 of 13 steps at 734004e in a fresh clone (env -i, empty HOME, JOBS=4). Later commits change
only records and documents.

Open:
- No bench run asserts rst_n again during the release sequence. A sweep outside the bench covers it (design review
  table, R3-2).
- The synthesis stage reruns when any RTL file changes, simulation code included, and every later stage then reruns.
  full_9b's own checks were run with the netlist and databases marked old (`make -o`, runs/full_9b.rst).
- The block is about 73,000 cells against the planned 50,000 (specification, Units and pipeline).
- The release 1.2 targets that were missed stay missed: INVx1 is 4,516 after synthesis, and power is 71.43 mW
  (runs/full_9.rst).

## Using the repository

The specification is in `doc/`: `specification.rst` (units, rates, clocking, floorplan, grid, flow),
`interface.rst` (ports, registers, compressed format, output order), `integration.rst`, `design_review.rst` and
`release_notes.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model self-test, case check, lint, the polarity test, the testbench with coverage and mutants, the banks' fairness check, the read address proof, synthesis through detailed placement, `signoff run --early` on the placed database, and the floorplan and scan checks |
| `make polarity-test` | The choice of flops that store the inverse (`flow/synth_polarity.py`) on small trial netlists |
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
