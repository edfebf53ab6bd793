# Cumbia-OFMT

Cumbia-OFMT is the compressed-reference output formatter of the 8K video decoder. It reads lossless-compressed
reference frames over a 256-bit AXI4 read port, decodes them in seven parallel lanes and sends raster-order 4:4:4
pixels, 10 or 8 bits, to the display compositor on a 256-bit AXI4-Stream port. It is one flat block, `cumbia_ofmt`,
in ASAP7, with clk_mem at 1066 MHz and clk_d2 and clk_d4 divided from it on the block.

![Placed layout](runs/place_4.png)

The placed block (place_4): fetch FIFO column west, header cache south-west, the row-buffer banks as two facing pairs
in the middle with their registers in the channels, the chroma line buffer north-east, M7 straps in purple.

## Targets and results

Figures come from the runs named, each recorded under `runs/`, on the commit given. Slack is at SS (0.63 V, 100 C)
with 5% derates and the limits' uncertainty.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Output rate | at least 7470 pixels per 1000 clk_d2 cycles | 7989 | bench run test=workload (`make bench`) | 15aacf4 |
| Lanes | 7 to 10, nearest 50,000 cells | 7 (74,186 cells; 80,194 at 8; 93,801 at 10) | synth_lanes | 551fa66 |
| Placed cells | about 50,000 | 72,662 (145.3%) | place_4 | 15aacf4 |
| Outline | 1.5:1 at 52% starting utilization | 243.0 x 162.0 um core, 1.5000, 51.72% | place_4 | 15aacf4 |
| clk_mem setup, placed, ideal clocks | within 5% of 938 ps (-47 ps) | +82.6 ps | place_4 | 15aacf4 |
| clk_d2 / clk_d4 setup, placed, ideal clocks | 0 or better | +297.0 / +466.0 ps | place_4 | 15aacf4 |
| Floorplan and scan targets (`make check_floorplan`) | utilization, outline, keep-outs, pin sides, orientation, chains, layers | all items pass | place_4 | 15aacf4 |
| SLVT share | at most 35% | 4.26% | place_4 | 15aacf4 |
| Scan chains | 16, lengths within 10% | 16 chains of 1162 to 1163 flops, flushed in simulation | `make scan-shift` in a CI run of the place_4 scripts | 15aacf4 |
| Reset phase | first clk_d2 and clk_d4 rises on one clk_mem edge, no unknown control output | pass in Icarus on the netlist | place_2 (`make reset-four-state`) | 15aacf4 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `make function` | 15aacf4 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | `make function` | 15aacf4 |
| Insertion delay at SS | every sink in 310-390 ps (clk_mem), 380-460 ps (clk_d2, clk_d4) | clk_mem 346-418 (3,910 sinks late), clk_d2 431-463 (1 late), clk_d4 405-409 | cts_1 | 551fa66 |
| Skew | 80 ps | 71.5 / 31.8 / 3.3 ps | cts_1 | 551fa66 |
| Setup at SS / hold at FF after the tree | 0 or better | -2.1 ps (one endpoint) / +7.5 ps | cts_1 | 551fa66 |
| Global routing | no overflow | 104,846 after the first tree (capped trial); 0 on the placed database once the scan stitch was fixed | cts_1, groute_2 | 551fa66, 15aacf4 |
| Detailed routing, IR drop, DRC, LVS, sign-off | `signoff run` passes | not run | | |

## Status

Signed off: nothing yet. No whole `signoff run` has been made, because the design does not route yet.

Closed:
- Every unit and macro is in at full size, with LANES = 7 set from the synthesis count.
- The testbench's twelve runs pass under `signoff run --only lock,design,bench`, with coverage and mutants passing too,
  and the workload meets its rate.
- The block is placed on the floorplan designed from the data flow at 938 ps, with placed slack met at SS with ideal
  clocks, and `signoff run --early` passes lock, placement, sdc, constrained and exceptions on the placed database.
- The floorplan, scan, reset and design-figure checks pass.

Open:
- Global routing overflowed in a band at the bank row's height (cts_1). The cause was the scan stitch's sort order,
  which sent every scan link across the middle of the core; with it fixed a capped global route of the placed
  database has no overflow (groute_2). The clock tree, routing after it, GDS, hand-off views and the whole sign-off
  have not been run with the fix yet.
- The clk_mem tree is 32 ps late on average, so 3,910 sinks pass 390 ps (cts_1).
- The block is 50% over its planned 50,000 cells. 13,855 of the cells are the inverters beside QN-only flops
  (runs/synth_lanes.rst).
- The exported clocks m_axis_aclk and cfg_clk leave the receivers no tree delay of their own (design review R2-1). The
  integration notes state the condition the receivers must meet. The interface change is not made.
- Mutant survivors that the bench does not catch: a barrier request on bank 3 (a closed barrier only meets a tile's
  first word, which is always for bank 0), the configuration response skid buffer's capture condition (one read is in
  flight at a time), an inverted clk_mem at its mux (no timing in simulation), the arbiter's fairness pointer, the
  formatter's idle flag for the abort drain, and a stripe-start constant that only matters for widths the format does
  not allow.

Figures above come from the RTL of commits 551fa66 and 15aacf4, as the table says; place_4 ran the flow scripts of commit 6b1268d. This README is at the commit that adds it.

## Using the repository

The specification is in `doc/`: `specification.rst` (units, rates, clocking, floorplan, grid, flow),
`interface.rst` (ports, registers, compressed format, output order), `integration.rst` and `design_review.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model self-test, case check, lint, the testbench with coverage and mutants, synthesis through detailed placement, `signoff run --early` on the placed database, and the floorplan and scan checks |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | The testbench, coverage and mutants through `signoff` |
| `make detail_place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitch and detailed placement, each saving a database in `build/flow/` |
| `make checks` | The project's own checks: scan shift, four-state reset, clock tree, design figures |
| `make cases` | Rewrites `tests/cases/` from the reference model |

A stage reruns when the content of its inputs changes. `build/` is not committed; every result is rebuilt from the
committed files.

## Tools

The project needs these tools on the machine: the `signoff` command (version 1.6d), which is the project's sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator 5, Icarus Verilog, KLayout with its
Python module, and Python 3. `.ci/run` installs the Debian packages it uses and stops with a message when one of the
EDA tools is missing.
