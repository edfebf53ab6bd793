# Cumbia-OFMT

Cumbia-OFMT is the compressed-reference output formatter of the 8K video decoder. It reads lossless-compressed
reference frames over a 256-bit AXI4 read port, decodes them in seven parallel lanes and sends raster-order 4:4:4
pixels, 10 or 8 bits, to the display compositor on a 256-bit AXI4-Stream port. It is one flat block, `cumbia_ofmt`,
in ASAP7, with clk_mem at 1066 MHz and clk_d2 and clk_d4 divided from it on the block.

![Final layout](runs/full_8.png)

The routed block (full_8): fetch FIFO column west, header cache south-west, the row-buffer banks as two facing pairs
in the middle with their registers in the channels, the chroma line buffer north-east, the M7 straps drawn.

## Release 1.2

Release 1.2 (tag v1.2) is signed off. Its design is commit aa3d2c8: the RTL of release 1.1 (250708d), unchanged, with
synthesis that stores a register's inverse in about a third of the flops (runs/inverted_storage_1.rst) and the ECO
route's DRT-1231 remedy. It was built by full_8, `make signoff` in a fresh clone from an empty build folder
(runs/full_8.rst). On that build, at commit 5395e39, the whole `signoff run` and `signoff run --release` both give
SIGNOFF PASS (31 passed). `signoff/pending` is empty. The release notes are in `doc/release_notes.rst`, and the views in
`views/` are full_8's. A flop that stores its register's inverse is named `<register>_inverted`; its output net keeps the
register's name, and the scan chain list says which flops hold the inverse.

## Targets and results

Figures come from full_8 (stages at aa3d2c8, sign-off runs at 5395e39) against full_7 (release 1.1), at SS with 5%
derates.

| Target | Goal | full_7 | full_8 |
|---|---|---|---|
| INVx1 after synthesis | at least 10,000 fewer | 13,646 | 4,277 (9,369 fewer: missed by 631) |
| Cells, synthesized and final | about 61,000 and 70,000 | 72,727, 81,899 | 63,960, 73,086 (missed: 354 flops more, logic taking the inversions) |
| Cell area, die | lower | 12,500 um2, 40,866 um2 | 12,245 um2, 40,333 um2 |
| Power on the workload | lower | 71.33 mW | 71.55 mW (missed by 0.22 mW, see runs/full_8.rst) |
| Setup, func SS | not below +28.2 ps | +28.2 ps | +30.4 ps |
| Hold, SS / TT / FF, both modes | met | +2.8 ps at FF | +4.5 ps at FF (func and shift), 6,658 hold buffers |
| Static IR drop | 2% per rail | 0.64% | 0.56% |
| Clock skew clk_mem at SS | 80 ps | 71.0 ps | 59.3 ps |
| ECO route | no DRT-1231 stop | fifth attempt, 108 min | first attempt, 26 min |
| rtl check | every register proved | pass | pass, 6 of 6 items, no random runs |
| Sign-off | SIGNOFF PASS | pass | SIGNOFF PASS in the whole run and the release run |

## Status

Signed off: the block, by full_8 at 5395e39. `signoff/pending` is empty. `bash .ci/run` passed 13 of 13 steps at
5395e39 in a fresh clone (env -i, empty HOME, JOBS=4). Later commits change records and documents only.

Open:
- Three figures of the release 1.2 targets are missed, as the table gives: INVx1 by 631, the cell counts by about
  3,000, and power, which rose by 0.3%.
- `make check-model` was not run on full_8's Liberty models.
- A stage input changed twice while full_8's predecessors ran; those builds were stopped (runs/full_8.rst), and
  full_8 itself ran from an empty folder at one commit.
- The block is about 73,000 cells against the planned 50,000 (specification, Units and pipeline).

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
