# Cumbia-OFMT

Cumbia-OFMT is the compressed-reference output formatter of the 8K video decoder. It reads lossless-compressed
reference frames over a 256-bit AXI4 read port, decodes them in seven parallel lanes and sends raster-order 4:4:4
pixels, 10 or 8 bits, to the display compositor on a 256-bit AXI4-Stream port. It is one flat block, `cumbia_ofmt`,
in ASAP7, with clk_mem at 1066 MHz and clk_d2 and clk_d4 divided from it on the block.

![Final layout](runs/full_2.png)

The routed block (full_2): fetch FIFO column west, header cache south-west, the row-buffer banks as two facing pairs
in the middle with their registers in the channels, the chroma line buffer north-east, M1 to M6 drawn.

## Targets and results

Figures come from the runs named, each recorded under `runs/`. Runs up to full_1 are of the RTL frozen at commit
15aacf4. full_2 is of that RTL with the interface change of design review R2-1 (efd6619), and its flow commit is
b7ceab2. full_3 (flow 358f055) stopped in the ECO route, and its figures are our own timing of the routed database. Slack is at SS (0.63 V, 100 C) with 5% derates and the limits' uncertainty.

| Target | Specification | Measured | Run | Flow commit |
|---|---|---|---|---|
| Output rate | at least 7470 pixels per 1000 clk_d2 cycles | 7989 | bench run test=workload (`make bench`) | c445fe9 |
| Lanes | 7 to 10, nearest 50,000 cells | 7 (74,186 cells; 80,194 at 8; 93,801 at 10) | synth_lanes | 551fa66 |
| Cells | about 50,000 | 73,483 synthesized, 82,059 in the final database | full_2 | b7ceab2 |
| Outline | 1.5:1 at 52% starting utilization, die at most 41,135 um2 | 243.0 x 162.0 um core, 247.32 x 166.32 um die (41,134 um2) | full_2 | b7ceab2 |
| clk_mem setup, placed, ideal clocks | within 5% of 938 ps (-47 ps) | +94.6 ps | full_2 | 2b7c4ea |
| Floorplan and scan targets (`make check_floorplan`) | utilization, outline, keep-outs, pin sides, orientation, chains, layers | all items pass (check on full_2's detailed placement) | full_2 | b7ceab2 |
| SLVT share | at most 35% | 5.97% of 82,059 cells | full_2 | b7ceab2 |
| Scan chains | 16, lengths within 10% | 16 chains of 1,162 to 1,163 flops, 1,355 shifts in simulation on the final database | full_2 (`make scan-shift`) | b7ceab2 |
| Reset phase and div_phase | first clk_d2 and clk_d4 rises on one clk_mem edge, div_phase known and right, no unknown control output | pass in Icarus on the synthesized netlist; div_phase reads 3 3 3 3, then 0 1 2 3, after each release | full_2 (`make reset-four-state`) | b7ceab2 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | mutants_2 (`make function`) | c445fe9 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | `make function` | c445fe9 |
| Insertion delay at SS, routed | every sink in 310-390 ps (clk_mem), 380-460 ps (clk_d2, clk_d4) | clk_mem 316.1-383.1, clk_d2 386.4-431.0, clk_d4 402.3-405.5, none outside (derates off); the flow's report, midway between early and late, has one clk_d2 sink at 377.0 | full_2 (`make clock-tree`) | b7ceab2 |
| Skew, routed | 80 ps | 67.0 / 44.6 / 3.2 ps | full_2 (`make clock-tree`) | b7ceab2 |
| Global routing | no overflow | 0 | full_2 | b7ceab2 |
| Detailed routing | no violation | 0 after eight passes, no antenna violation, filled (2 h 9 min on 12 threads); full_3: 0 after seven passes in 1 h 59 min | full_2, full_3 | b7ceab2, 358f055 |
| Routed timing, sign-off extraction | 0 or better in both modes at SS, TT and FF | setup met (clk_mem +33.4 ps at SS); hold -19.4 ps at FF (118 endpoints) and -5.3 ps at TT (9) in func, -19.4 ps at FF (294) in shift, all before any ECO round | full_2 (no ECO round) | b7ceab2 |
| Slew and capacitance | Liberty limits; clock slew 60 ps at TT | 53 / 54 / 69 data pins over 0.32 ns at SS / TT / FF (worst 0.403 ns), 31 clock pins at 90.9 ps (TT); capacitance met | full_2 | b7ceab2 |
| Static IR drop | 2% per rail | VDD 1.11%, VSS 1.11% (7.0 mV) at 71.5 mW by our own check; sign-off's power and IR checks stop on the locked 0.0 mW macro additions | full_2 | b7ceab2 |
| RTL match (`rtl`) | every register proved | 88 outputs, 1,565 registers and 203 macro inputs unproved; 252 RTL and 31 netlist registers without a partner (full_1: 1,669 and 1,448) | full_2 | b7ceab2 |
| Liberty models against the block (`make check-model`) | every port within 1 ps or 1% of its slack | every port of every interface at 0.0 ps, SS and FF, func and shift mode | views_2 (full_2's database) | 3cb896a |
| GDS, DRC, LVS | `signoff run` passes | GDS written; routing, DRC and LVS pass | full_2 | b7ceab2 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: power and ir cannot run (tool), slack fails; rtl, clocks and electrical open; 23 checks pass | full_2 | b7ceab2 |
| ECO on the routed database | hold and slew repaired, changed nets routed | full_3: before the ECO, FF hold -13.7 ps (43 func endpoints) and -14.6 ps (127 shift), 18 slew violations at SS; the rounds changed 1,007 nets, and their route (changed nets only) stopped on DRT-1231 in its first attempt and stalled at 317 markers in its second | full_3 | 358f055 |

## Status

Signed off: nothing. The second whole `signoff run` (full_2, both modes at SS, TT and FF) gives SIGNOFF FAIL with 23
checks passing. Its layout is the routed database without an ECO round: the ECO stage's repair rounds ran, but the
whole-block route after them did not fit the session, so the final views and the sign-off run were made from the
routed database, as in full_1 (runs/full_2.rst). Each miss stands in `signoff/pending` with its figure. The third
run (full_3, runs/full_3.rst) routed only the changed nets after the ECO rounds; that route stalled, and full_3 has no
sign-off run.

Closed:
- Every unit and macro is in at full size, with LANES = 7 set from the synthesis count. The RTL is frozen at commit
  15aacf4 (see the specification, section Flow), and the one change since, the exported divider phase of design
  review R2-1 (efd6619), names its reason. The block is about 82,000 cells, and the specification says what makes up
  the difference from 50,000.
- The testbench's twelve runs pass, with coverage and mutants passing too, and the workload meets its rate. The
  bench divides its own clk_mem in the exported phase and checks div_phase on every clk_mem edge. Coverage and
  mutants run in CI.
- `make signoff` runs from an empty build folder through synthesis, floorplan, grid, placement, tree, global and
  detailed route and the ECO repair rounds without a hand step (full_2).
- Synthesis names every array flop after its RTL element, with the netlist otherwise the same cell for cell
  (runs/synth_names_1.rst).
- The grid is sized from the measured power and reaches the row ends beside every macro (runs/grid_1.rst).
- The clk_d2 and clk_d4 trees get scan_clk through delay chains at their muxes, so the three trees keep their
  functional offsets in shift mode, and the divider flops' scan links have lockup latches (runs/cts_3.rst).
- Static IR drop is inside 2% on both rails with the new grid: 1.11% (7.0 mV) on the routed full_2 by our own check
  at the measured power (26.4 mW of cells, 45.1 mW of macros). Sign-off's own IR check cannot run, see Open.
- The clock trees lie inside their windows on the routed full_2 at SS (`make clock-tree`: clk_mem 316.1 to 383.1 ps,
  skew 67.0 ps), and `make clock-tree` also writes the integration reports per domain, corner and mode.
- Setup is met in both modes at every corner with sign-off's extraction (clk_mem +33.4 ps at SS), and output hold in
  shift mode is met. The shift-mode misses between the trees (full_1: -55.8 ps on 166 paths) are gone.
- The block goes to GDS with routing, DRC, LVS, grid, placement, macros, equivalence, structure, crossings,
  constraint checks, gatesim (24 of 24) and the views' rebuilt check passing (full_2).
- On full_2's final database the scan shift (16 chains, 1,355 shifts), four-state reset, design-figure and
  floorplan checks pass.
- The Liberty models have arcs for every port, the block's derates and an early library, in func and shift mode at
  SS and FF. `make check-model` finds every port within 0.0 ps of the block's own slack on full_2 (views_2). The
  stream and configuration ports are related to clk_mem, and the integration notes give the multicycles.

Open:
- `make signoff` does not yet reach GDS by itself inside a session. In full_3 detailed routing took 1 h 59 min, and
  the ECO stage now routes only the nets that its rounds changed (1,007), so that every other wire stays where the
  repair saw it. Each pass of that route still walks the whole block (24 and 28 minutes for the first two on 12
  threads). Its first attempt stopped in the third pass on DRT-1231, on the scan-enable pin of a flop that no round
  touched, as in eco_1. The stage now runs again with that pin's net routed too, and the second attempt passed that
  point but stalled at 317 markers between new nets and kept nets without guides, and was stopped after seven passes
  (runs/full_3.rst). A route that also stripped the 155 kept nets named by those markers fell to 21 markers after
  four passes and to one after six, where it stood when this README was written. The final stage also grew, by four
  model sessions of about 15 minutes each, which `make signoff` now runs four at once (not yet in a run).
- Hold at sign-off (full_2): -19.4 ps at FF on 118 functional and 294 shift-mode endpoints, -5.3 ps and -12.7 ps at
  TT. In full_3 our timing of the routed database before the ECO has -13.7 ps (43) and -14.6 ps (127) at FF, which
  the ECO's rounds repair once their nets are routed.
- Slew at sign-off (full_2): 53 to 69 data pins over 0.32 ns, which the ECO's setup round repairs, and 31 clock pins at
  90.9 ps on one g_lane[4] leaf. The tree step now splits such leaves, and full_3's worst leaf after it is 49.0 ps
  (estimate), not yet measured at sign-off.
- Clock windows: with the measured clock wire model, full_3's routed clk_mem tree lies 17 ps later than full_2's
  (332.5 to 392.1 ps at SS), and six sinks are up to 2.1 ps over the 390 ps bound. The tree step's padding added one
  buffer of about 15 ps, and without it the tree would have fitted; it has to aim with the 11 ps that the estimate
  now misses (runs/full_3.rst).
- Power and IR in sign-off: signoff 1.6d stops with "fakeram_256x64 must be a macro of the layout, with a power above
  zero" on the locked macro additions of 0.0 mW, so both rows are 'tool:' rows and `scripts/power_table.tcl` with
  `scripts/ir_placed.tcl` stand in. Tried again on full_2's final database (`--only power,ir`), with the same message.
- RTL match: with the array flops named, 252 RTL registers have no partner in full_2 (1,669 in full_1). The 62
  registers that it reports as differing were legal merges of equal registers by synthesis (synth_apart_1), which
  left 1,503 registers and 88 outputs downstream unproved. equiv and gatesim pass.
- Synthesis merged the div_phase register with the divider in full_2 and full_3, as it did the walkers' equal
  registers. Synthesis now keeps both flops of each such pair (runs/synth_apart_1.rst), and on the synthesized
  netlist the rtl check then proves every output and macro input and all but 39 registers (skid_data of the address
  slice, undecided), after which its random runs still differ on merged port bits. No layout has been built from it.
- The block is about 82,000 cells against the planned 50,000; the specification gives the parts of the difference.
- Mutant survivors that the bench does not catch (runs/mutants_2.rst): a barrier request on bank 3 and the formatter's
  idle flag are argued equivalent, and `make mutant-survivors` finds every block output unchanged in all twelve runs.
  The bank-1 arbiter's fairness pointer changes only the output timing, which no specification bounds.

The block is one flat level, so the timing of `signoff run` is the flat timing and no script of our own is needed
for it. Figures above come from the runs and commits that the table names. This README is at the commit that last
changes it.

`bash .ci/run` passed all ten steps in a fresh clone at e7529a4 (35 minutes, with the synthesis of synth_apart_1).
The later commits change the models' step, the check-model scripts, documents and records, none of which CI runs.

## Using the repository

The specification is in `doc/`: `specification.rst` (units, rates, clocking, floorplan, grid, flow),
`interface.rst` (ports, registers, compressed format, output order), `integration.rst` and `design_review.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model self-test, case check, lint, the testbench with coverage and mutants, synthesis through detailed placement, `signoff run --early` on the placed database, and the floorplan and scan checks |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | The testbench, coverage and mutants through `signoff` |
| `make detail_place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitch and detailed placement, each saving a database in `build/flow/` |
| `make cts`, `make route`, `make eco`, `make final` | Clock trees with setup and hold repair, global and detailed route, the ECO rounds on the routed database, then the final database, GDS, netlist, SPEF, late and early Liberty at SS and FF in both modes, abstract LEF and the SDC of each mode |
| `make views` | The hand-off views from the final database into `build/flow/views/`: GDS, netlist, SPEF at SS and FF (built only), abstract LEF, late and early Liberty at SS and FF in both modes and the SDC of each mode (also copied to `views/` and committed) |
| `make signoff` | Everything above from a clean checkout, then `signoff run` in full and the project's own checks on the final database |
| `make checks` | The project's own checks: scan shift, four-state reset, clock tree (with the integration reports at SS and FF), design figures, known-risk report |
| `make check-model` | The Liberty models against the block's flat timing, port by port, in both modes (run by hand, about 25 minutes with NUM_CORES=3) |
| `make ir-placed IR_POWER=...` | Static drop of a placed database at a sign-off power table |
| `make risk-report RISK_SPEF_SS=... RISK_SPEF_FF=...` | Figures of the known risks on the final database (row buffer read into clk_d2, crossbar and bank area congestion, configuration registers, add and clamp, bit reader loop) into `build/checks/risk_report/`, failing when a figure cannot be found |
| `make mutant-survivors` | The mutants argued equivalent, simulated beside the RTL in every run |
| `make cases` | Rewrites `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes. `build/` is not committed; every result is rebuilt from the
committed files.

## Tools

The project needs these tools on the machine: the `signoff` command (version 1.6d), which is the project's sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator 5, Icarus Verilog, KLayout with its
Python module, and Python 3. `.ci/run` installs the Debian packages it uses and stops with a message when one of the
EDA tools is missing.
