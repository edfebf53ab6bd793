# Cumbia-OFMT

Cumbia-OFMT is the compressed-reference output formatter of the 8K video decoder. It reads lossless-compressed
reference frames over a 256-bit AXI4 read port, decodes them in seven parallel lanes and sends raster-order 4:4:4
pixels, 10 or 8 bits, to the display compositor on a 256-bit AXI4-Stream port. It is one flat block, `cumbia_ofmt`,
in ASAP7, with clk_mem at 1066 MHz and clk_d2 and clk_d4 divided from it on the block.

![Placed layout](runs/place_4.png)

The placed block (place_4): fetch FIFO column west, header cache south-west, the row-buffer banks as two facing pairs
in the middle with their registers in the channels, the chroma line buffer north-east, M7 straps in purple.

## Targets and results

Figures come from the runs named, each recorded under `runs/`. Every run so far is of the RTL frozen at commit
15aacf4, and the flow commit is given. Slack is at SS (0.63 V, 100 C) with 5% derates and the limits' uncertainty.

| Target | Specification | Measured | Run | Flow commit |
|---|---|---|---|---|
| Output rate | at least 7470 pixels per 1000 clk_d2 cycles | 7989 | bench run test=workload (`make bench`) | 15aacf4 |
| Lanes | 7 to 10, nearest 50,000 cells | 7 (74,186 cells; 80,194 at 8; 93,801 at 10) | synth_lanes | 551fa66 |
| Placed cells | about 50,000 | 72,662 placed (145.3%), 81,920 after the tree, scan reorder and repair | place_4, full_1 | 6b1268d, 1a25487 |
| Outline | 1.5:1 at 52% starting utilization | 243.0 x 162.0 um core (247.32 x 166.32 um die), 52.09% | place_4 | 6b1268d |
| clk_mem setup, placed, ideal clocks | within 5% of 938 ps (-47 ps) | +82.6 ps | place_4 | 6b1268d |
| Setup after the tree, global-route parasitics | 0 or better | clk_mem +12.3, clk_d2 +263.0, clk_d4 +467.8 ps | groute_3 | 3ae53ba |
| Hold after repair | 0 or better | +5.8 ps at FF, +12.0 ps at SS with global-route parasitics | groute_3 | 3ae53ba |
| Floorplan and scan targets (`make check_floorplan`) | utilization, outline, keep-outs, pin sides, orientation, chains, layers | all items pass | place_4 | 6b1268d |
| SLVT share | at most 35% | 4.26% placed | place_4 | 6b1268d |
| Scan chains | 16, lengths within 10% | 16 chains of 1162 to 1163 flops, flushed in simulation | `make scan-shift` in CI | 3ae53ba |
| Reset phase | first clk_d2 and clk_d4 rises on one clk_mem edge, no unknown control output | pass in Icarus on the netlist | `make reset-four-state` in CI | 3ae53ba |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `make function` | 15aacf4 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | `make function` | 15aacf4 |
| Insertion delay at SS | every sink in 310-390 ps (clk_mem), 380-460 ps (clk_d2, clk_d4) | clk_mem 325.2-389.2, clk_d2 390.3-442.8, clk_d4 418.0-444.2, none outside | cts_2 (tree step, placement parasitics) | 3ae53ba |
| Skew | 80 ps | 64.0 / 52.5 / 26.2 ps | cts_2 | 3ae53ba |
| Global routing | no overflow | 0 | route_1, groute_3 | 9ecf3d8, 3ae53ba |
| Routed timing, sign-off extraction | 0 or better in both modes at SS, TT and FF | setup +20.6 / +255.7 / +485.5 ps (SS); hold -19.9 ps (1 endpoint, SS) and -8.4 ps (13, FF) in func, -55.8 ps (166, FF) in shift | full_1 (no ECO round) | 1a25487 |
| Detailed routing | no violation | 0 after five passes, no antenna violation, filled (1 h 32 min on 12 threads) | full_1 | 1a25487 |
| Slew and capacitance | Liberty limits; clock slew 60 ps at TT | 107 data pins over 0.32 ns (FF), 6 clock pins at 70.8 ps (TT); capacitance met | full_1 | 1a25487 |
| Static IR drop | 2% per rail | VDD 5.92%, VSS 5.19% at 93.4 mW (SS workload) | full_1 | 1a25487 |
| GDS, DRC, LVS | `signoff run` passes | GDS written; routing, DRC and LVS pass | full_1 | 1a25487 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: rtl, ir, slack, clocks and electrical fail, 23 checks pass | full_1 | 1a25487 |
| ECO on the routed database | hold and slew repaired, changed nets routed | repair rounds done (21 slew and 990 hold buffers); route stopped in pass 3 (DRT-1231) | eco_1 | 9b8639a |

## Status

Signed off: nothing. The first whole `signoff run` (full_1, both modes at SS, TT and FF) gives SIGNOFF FAIL, with
rtl, ir, slack, clocks and electrical failing and 23 checks passing. Each miss stands in `signoff/pending` with its
figure, and runs/full_1.rst gives the causes.

Closed:
- Every unit and macro is in at full size, with LANES = 7 set from the synthesis count. The RTL is frozen at commit
  15aacf4 (see the specification, section Flow). After freeze an RTL change needs a reason from a run report, a review
  row or a failing test, and its commit names it.
- The testbench's twelve runs pass, with coverage and mutants passing too, and the workload meets its rate. Coverage
  and mutants run in CI.
- The block is placed on the floorplan designed from the data flow at 938 ps, and `signoff run --early` passes.
- The block goes to GDS (full_1). Detailed routing ends with no violation, and sign-off's routing, DRC, LVS, grid,
  placement, macros, equivalence, structure, crossings, constraint and power checks pass, as does the bench on the
  synthesised and final netlists.
- Setup is met in both modes at every corner with sign-off's extraction (clk_mem +20.6 ps at SS).
- On the final database of full_1 the scan shift (16 chains, 1,355 shifts), four-state reset, design-figure and
  floorplan checks pass.

Open:
- Hold: full_1 had no ECO round. It misses hold by 19.9 ps at SS on one scan input in the functional mode, and by up
  to 55.8 ps at FF on 166 capture paths in shift mode, where scan_clk runs through the clk_mem tree and the later
  clk_d2 and clk_d4 trees. The ECO stage failed on this database twice (it re-estimated parasitics from the global
  routes, then extracted in the session that saved the database, which drops the router's patches). It now repairs
  on the routed SPEF in four rounds, shift-mode hold among them. On full_1 the rounds added 21 slew and 990 hold
  buffers, and a route of only the 1,576 changed nets stopped in its third pass on a pin without an access point
  (runs/eco_1.rst). The stage now routes the whole block again after the rounds (about 1.5 hours), which has not
  run to the end yet, so no repaired design has been signed off.
- Slew: 107 data pins over 0.32 ns on the routed nets of three placement buffers with up to 157 loads, and 6 clock
  pins at 70.8 ps against 60 ps at TT. The ECO rounds now repair slew first.
- IR drop: 5.92% (VDD) and 5.19% (VSS) against 2%. The core M5 straps stop at the macro halo, so the rows above the
  bank macros are fed along their rails, and the grid was sized for a third of the measured 93.4 mW. Sign-off also
  counts each macro's Liberty power on top of the specification's macro figures (40.1 mW more). The grid needs a new
  run from its stage.
- RTL match: 1,669 registers that synthesis builds from RTL arrays carry generated names, so sign-off leaves their
  fan-out unproved, and it reports 114 registers as differing. We have not yet shown whether those are real. The
  bench passes on both netlists.
- Clock tree on the final database: with the routed SPEF, 200 of 16,970 clk_mem sinks arrive under 310 ps at SS
  (296.5 ps at the earliest) and the skew is 80.9 ps against 80.
- Before the fix in `flow/parasitics.tcl`, our sessions timed the routed block without its extracted parasitics,
  because extract_parasitics does not annotate the timer and the SPEF was not read back. route_2's extracted setup
  (+159.7 ps) and full_1's Liberty models were optimistic. With the SPEF read back, our timing of full_1 matches
  sign-off's (+20.6 ps).
- The block is 64% over its planned 50,000 cells after the tree (81,920). 13,855 of the cells are the inverters beside
  QN-only flops (runs/synth_lanes.rst).
- The divider flops' scan links miss hold by 170 to 235 ps in any order and are mended by buffers, not lockup latches.
- The exported clocks m_axis_aclk and cfg_clk leave the receivers no tree delay of their own (design review R2-1). The
  integration notes state the condition the receivers must meet. The interface change is not made.
- Mutant survivors that the bench does not catch (runs/mutants_2.rst): a barrier request on bank 3 (a closed barrier
  only meets a tile's first word, which is always for bank 0) and the formatter's idle flag (a beat in its FIFO always
  holds a row-buffer credit) are argued equivalent, and `make mutant-survivors` finds every block output unchanged
  in all twelve runs. The bank-1 arbiter's fairness pointer changes only the output timing, which no specification
  bounds. The response skid buffer's capture and the stripe-start constant are now caught.

The block is one flat level, so the timing of `signoff run` is the flat timing and no script of our own is needed
for it. Figures above come from the runs and commits that the table names. This README is at the commit that last
changes it.

## Using the repository

The specification is in `doc/`: `specification.rst` (units, rates, clocking, floorplan, grid, flow),
`interface.rst` (ports, registers, compressed format, output order), `integration.rst` and `design_review.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model self-test, case check, lint, the testbench with coverage and mutants, synthesis through detailed placement, `signoff run --early` on the placed database, and the floorplan and scan checks |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | The testbench, coverage and mutants through `signoff` |
| `make detail_place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitch and detailed placement, each saving a database in `build/flow/` |
| `make cts`, `make route`, `make eco`, `make final` | Clock trees with setup and hold repair, global and detailed route, the ECO rounds on the routed database, then the final database, GDS, netlist, SPEF, Liberty at SS and FF, abstract LEF and the SDC of each mode |
| `make signoff` | Everything above from a clean checkout, then `signoff run` in full and the project's own checks on the final database |
| `make checks` | The project's own checks: scan shift, four-state reset, clock tree, design figures |
| `make cases` | Rewrites `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes. `build/` is not committed; every result is rebuilt from the
committed files.

## Tools

The project needs these tools on the machine: the `signoff` command (version 1.6d), which is the project's sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator 5, Icarus Verilog, KLayout with its
Python module, and Python 3. `.ci/run` installs the Debian packages it uses and stops with a message when one of the
EDA tools is missing.
