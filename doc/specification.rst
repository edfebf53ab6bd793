Cumbia-OFMT specification
=========================

Cumbia-OFMT is the compressed-reference output formatter of the video decoder. It reads lossless-compressed reference
frames over a 256-bit AXI4 read port, decodes them in parallel lanes and sends raster-order 4:4:4 pixels to the
display compositor on a 256-bit AXI4-Stream port. It is one flat level, ``cumbia_ofmt``, in ASAP7. The memory clock
clk_mem runs at 1066 MHz (938 ps), and the block divides it by 2 and by 4 for its output and configuration sides.

What is seen at the ports and in the registers, the compressed format and the output order are given in the interface
specification. This document gives the design behind them: units, rates, clocking, reset, test, memories, floorplan,
power grid, flow and sign-off.

We keep the block flat. Flat timing is then the sign-off timing itself, with no budgets between partitions to keep
true.

This document quotes no run result. Every figure below that rests on the plan or on the typical-only SRAM models is
marked as an estimate, and where a figure will come from a run, the check or script that gives it is named.


Units and pipeline
------------------

Data move west to east: fetch on clk_mem, decode in the lanes on clk_mem, the row buffer written on clk_mem and read
toward the clk_d2 output side, and the configuration decoder on clk_d4.

================== ========= ==========================================================================================
Unit               Clock     Work
================== ========= ==========================================================================================
tile_fetcher       clk_mem   Walks the frame by stripe and tile row, reads headers one tile row ahead, reads each
                             payload (split at 4 KB), keeps payload beats in flight within the fetch FIFO's free room
header_cache       clk_mem   256 headers of 64 bits, four tile rows of a 1024-pixel stripe
fetch_fifo         clk_mem   64 beats in four 64x64 two-port macros, one 64-bit slice of each beat in each
distributor        clk_mem   Hands tile n of the frame to lane n mod LANES and moves its beats into that lane
residual_decoder   clk_mem   Per lane: payload buffer of 4 beats, bit reader, Rice decoder, tile state machine
recon_lane         clk_mem   Per lane: prediction, add and clamp, chroma store, row word assembly
bank_crossbar      clk_mem   Steers each lane word onto its bank's write bus beside the lanes, reads first
row_buffer         clk_mem   Four 256x128 banks in two ping-pong halves, tile-row barrier, read sequencer
output_formatter   clk_d2    Crop, 4:2:0 to 4:4:4 upsampling, requantizing, pixel packing, stream port
chroma_line        clk_d2    64x256 macro holding the previous chroma line of the stripe
cfg_decoder        clk_d4    Packet decode, register file, read responses
frame_control      clk_mem   Start, parameter shadow, busy, error collection, abort sequence, frame count
clock_reset        all       Divider, clock muxes, reset register and sequencer, datapath reset for an abort
================== ========= ==========================================================================================

The top parameter ``LANES`` sets the number of decode lanes. It is 8 as planned, and 6 to 10 is legal. At the first
synthesis it is set to come nearest 50,000 placed cells within 7 to 10, because six lanes cannot carry 8K120 through
the tile-row barrier (see Rates and latency).

A lane decodes a whole tile. It decodes the 32 chroma samples first and holds them, then the 64 luma samples, and
emits a row word as soon as its 8 luma samples are known. The decoder takes one residual per clk_mem cycle, and the
add and clamp of each sample take one clk_mem cycle.

The bit reader's loop is a 64-bit window with a 5-bit offset (prefix count, length, shift). The next 32-bit word of
the payload buffer is fetched outside the loop and the escape length is formed in parallel. The longest code, the
escape, is 16 + 11 = 27 bits, which the window with a 5-bit offset always covers. At SS about 844 ps of cell delay
remain in 938 ps after the 3% uncertainty, register overhead and 5% OCV. We estimate the loop at about 800 ps and
allow SLVT on it. A bit pointer straight into the 1024-bit payload buffer would take about 1,065 ps and is not used.
Both loop figures are estimates until the placed timing at SS lists the loop paths.


Rates and latency
-----------------

8K120 4:2:0 is 7680 x 4320 pixels at 120 frames per second. It needs 3.98 Gpixels/s out and 5.97 Gsamples/s in (1.5
samples per pixel).

* Decode. Eight lanes at one sample a cycle give 8 x 1066 MHz = 8.53 Gsamples/s. A 96-sample tile takes a lane
  about 100 cycles, which brings the delivered rate to 8 x 96 / 100 x 1066 MHz = 8.19 Gsamples/s.
* Output. One beat of 8 pixels per clk_d2 cycle gives 8 x 533 MHz = 4.26 Gpixels/s. 8K120 needs
  3.98 G / 533 MHz = 7.47 pixels per clk_d2 cycle. The testbench's workload run prints
  ``FIGURE d2_pixels_per_kcycle N`` (pixels per 1000 clk_d2 cycles, first beat to last, tready held high), which must
  reach 7470. Its frame holds one full 1024-pixel stripe and a 512-pixel last stripe.
* Tile-row barrier. Row words of tile row t+2 wait until tile row t has left its half of the row buffer. A tile row
  of a 1024-pixel stripe is 64 tiles. At 8 lanes that is 8 rounds of about 100 cycles, 800 clk_mem cycles, against
  4 lines x 128 beats = 512 clk_d2 cycles = 1024 clk_mem cycles of output. At 6 lanes it is 11 rounds, 1,100 cycles,
  so decode falls behind the output. Over an 8K frame (seven 1024-pixel stripes and one of 512) six lanes give
  (7 x 4096 + 2048) pixels in (7 x 550 + 300) clk_d2 cycles per tile row, 7.40 pixels per clk_d2 cycle against 7.47.
* Row buffer. Per tile row of a 1024-pixel stripe there are 64 x 8 = 512 word writes and 4 x 128 x 2 = 1,024 word
  reads, in the 1,024 clk_mem cycles that the output takes. Four banks give 4,096 slots in that time, of which
  1,536 are used (37.5%).
* Fetch. A tile row of raw 10-bit tiles is 64 x 4 = 256 payload beats, plus 16 beats of headers (64 x 8 bytes).
  At the output's pace of 1,024 cycles per tile row the payload needs 0.25 beats a cycle. With the plan's 200 cycles
  of read latency that is 50 beats in flight, within the fetch FIFO's 64. The lanes at full speed would take
  0.32 beats a cycle (4 beats per 100 cycles per lane), which at 200 cycles would need all 64 beats of the FIFO.
  A row of raw tiles therefore decodes at the FIFO's limit, which is still ahead of the output.
* Latency. A row-buffer read reaches its output beat within 12 clk_mem cycles when no write contends. The RTL carries
  an assertion of it.

The decode and fetch figures rest on the estimated 100 cycles per tile and on the plan's memory latency. The output
figure is measured by the workload run and checked by sign-off as the goal ``bench_d2_pixels_per_kcycle``.


Row word and row buffer
-----------------------

A row word is 128 bits. It holds the luma of 8 pixels and 4 chroma samples, all in 10-bit fields (8-bit samples are
zero-extended).

================ ==========================================================================================
Bits             Contents
================ ==========================================================================================
10i+9:10i        Y of pixel 8h + i of the tile line, i = 0..7, h = 0 for the left and 1 for the right 8 pixels
80+10j+9:80+10j  Chroma sample 4h + j, j = 0..3. Cb of chroma row r/2 on an even tile line r, Cr of chroma
                 row (r-1)/2 on an odd line r
127:120          Zero
================ ==========================================================================================

A tile gives 8 row words, for tile lines 0 to 3 and h = 0 and 1. The bank is the tile line (0 to 3). The 8-bit address
is {trow[0], x/8}, where trow is the tile row and x/8 = 2 tx + h is the beat position within the stripe. The upper
address bit picks the ping-pong half. One half holds one tile row of a 1024-pixel stripe, 128 words of each line in
its own bank. The two halves together fill the four 256-word banks.

The crossbar takes a lane word only when its half is open for that tile row, and reads have priority over writes. A
half is full when the count of finished tiles for its tile row equals the stripe's tile count. It is then read line by
line and released after its last line. Output line y of the tile row reads bank y and bank y^1 (y here taken mod 4) at
the same address, one 256-bit read per clk_d2 cycle that gives 8 Y, 4 Cb and 4 Cr for 8 pixels.

The half counts finished tiles rather than word writes because a tile found bad late in decoding is rewritten. The
lane then sends all eight of its row words again as mid-grey before it reports the tile done. A count of word writes
would reach its total early and release the half while grey words are still on their way.


Chroma schedule
---------------

Upsampling is causal. Frame line 2c takes the average of chroma lines c-1 and c, line 2c+1 takes chroma line c, and
the top line of the frame takes chroma line 0 alone. Across, both pixels of a pair take their co-sited sample. No
pixel then needs chroma from the next stripe.

Within tile row t, chroma lines 2t and 2t+1 are in the row buffer. The chroma line buffer supplies the line before.

========= ========================= ========================== =================================
Tile line Chroma of the line        From the row buffer        Chroma line buffer
========= ========================= ========================== =================================
0         (C[2t-1] + C[2t] + 1)>>1  C[2t] from banks 0 and 1   read C[2t-1] (not on frame line 0)
1         C[2t]                     C[2t] from banks 0 and 1   write C[2t]
2         (C[2t] + C[2t+1] + 1)>>1  C[2t+1] from banks 2 and 3 read C[2t]
3         C[2t+1]                   C[2t+1] from banks 2 and 3 write C[2t+1]
========= ========================= ========================== =================================

Each output line therefore reads only the two banks that hold its own luma. Without the line buffer, line 2 would need
C[2t] from banks 0 and 1 as well as its luma from banks 2 and 3. The row buffer would then serve all four banks in one
cycle, and the crossing to clk_d2 would double. Line 0 needs C[2t-1], which was in the other half and is gone once
that half has been released. It is therefore saved on line 3 of the tile row before.

The chroma line buffer is a 64x256 macro on clk_d2. One entry holds the chroma of two beats (2 x 80 bits), and 64
entries cover the 128 beats of a 1024-pixel stripe line. It is read every second beat on even lines and written every
second beat on odd lines, and one port is enough for that.

Lines of fetched tile rows outside [TOP, BOTTOM) run through this schedule but are not sent. This is why the fetch of
a stripe starts at the tile row that holds the line above the crop top.


Clocks and crossings
--------------------

============= ================================== ========= =========================== ============ ==========
Clock (SDC)   Source                             Period    Defined on                  Insertion    Window
============= ================================== ========= =========================== ============ ==========
clk_mem       pin clk_mem, clock mux             938 ps    port clk_mem                350 ps       310-390 ps
clk_d2        divider flop, clock mux            1876 ps   clock mux output, divide 2  420 ps       380-460 ps
clk_d4        divider flop, clock mux            3752 ps   clock mux output, divide 4  420 ps       380-460 ps
m_axis_aclk   clk_d2 at the stream port level    1876 ps   output port                 about 420 ps
cfg_clk       clk_d4 at the cfg port level       3752 ps   output port                 about 420 ps
scan_clk      pin scan_clk, shift mode only      10 ns     port scan_clk
============= ================================== ========= =========================== ============ ==========

Insertion delay is counted at SS from the clk_mem pin to every flop and macro clock pin, divider included for the
divided clocks. With a skew limit of 80 ps within a domain, every sink must lie within 40 ps of its domain's target,
which gives the windows in the table. clk_d2 and clk_d4 sinks are 420 - 350 = 70 ps later than clk_mem sinks. The
windows are measured by scripts/check_clock_tree.* on the clock-tree database. The script is not written yet.

Divider
~~~~~~~

The divider is a 2-bit phase counter s on clk_mem. Two flops hold ~s[0] and ~s[1] and drive the clk_d2 and clk_d4
trees through their clock muxes. Reset parks s at 3, where both divided clocks are low, and the next edge takes s to
0, so both divided clocks rise on the same clk_mem edge.

===== ======= ======= ============= =============
s     clk_d2  clk_d4  d2_edge_next  d4_edge_next
===== ======= ======= ============= =============
0     1       1       0             0
1     0       1       1             0
2     1       0       0             0
3     0       0       1             1
===== ======= ======= ============= =============

clk_d2 rises on the edges that take s to 0 and to 2, and clk_d4 on the edge that takes s to 0. The phase enables
``d2_edge_next`` and ``d4_edge_next`` are registered in clock_reset and are high in the clk_mem cycle whose ending
edge is a clk_d2 or clk_d4 rising edge.

Three clock muxes (wrapper ``clock_mux``, an AO22x2 with an inverter on the select) sit at the roots of the clk_mem,
clk_d2 and clk_d4 trees. In shift mode they put scan_clk on all three trees, and all flops shift on scan_clk, the
divider included. The generated clocks are defined on the mux outputs, not on a flop output, so that the SDC names a
fixed cell pin.

The divided clocks must reach their sinks at 420 ps from the clk_mem pin, through a divider flop, a mux and a tree
that spans the east band. If the divider flops hung at the end of the ordinary clk_mem tree, only 70 ps would remain
for the flop, the mux and that tree. We therefore clock the two clock flops from a short early branch near the clk_mem
pin. They belong to the divided trees and are left out of the clk_mem window. The phase counter that feeds them stays
on the ordinary clk_mem tree. Its paths into the early flops lose setup time, which a two-bit counter can spare, and
gain hold margin.

Crossings
~~~~~~~~~

The three functional clocks are one synchronous family. There is no false path and no clock group among them, and all
paths between them are timed. Default timing gives a clk_mem to clk_d2 or clk_d4 path one clk_mem period, which is
enough for ordinary logic. Because the divided sinks are 70 ps late, the clk_mem to clk_d2 paths set hold at FF and
the clk_d2 or clk_d4 to clk_mem paths lose 70 ps of setup.

Slower-domain signals (START, ABORT, frame done) are sampled on clk_mem only in the first clk_mem cycle after their
own clock edge. A one-cycle pulse there is then seen once. Signals toward the slower domains (``frame_start``,
``abort_drain``) change only in a cycle with ``d4_edge_next`` high. A clk_d2 or clk_d4 register then sees such a pulse
in one of its own cycles.

The 256-bit row-buffer read data are the only multicycle path. The launch register loads only when ``d2_edge_next`` is
low, that is on the clk_mem edge midway between two clk_d2 rising edges, and it holds its value across the next clk_d2
rising edge, which captures it. Setup keeps its one clk_mem period (938 ps, plus the 70 ps of later capture). The
default hold check would pair the capture with a launch on the same clk_d2 edge, which never happens, and would put
hold buffers on 256 bits for no reason. The SDC therefore carries a hold multicycle of one clk_mem period from the
launch register to clk_d2, with its reason written beside it. The RTL asserts that the register never loads on the
clk_mem edge that ends a cycle with ``d2_edge_next`` high.

Parameter shadow
~~~~~~~~~~~~~~~~

The configuration registers live on clk_d4. When a frame starts, frame_control copies them into a clk_mem shadow at a
fixed divider phase, in the first clk_mem cycle after a clk_d4 rising edge. The registers change only on clk_d4 edges,
which makes the copy an ordinary one-period path with no exception. ``frame_start`` follows in the next cycle with
``d4_edge_next`` high. The shadow is pipelined to each lane (each lane registers its copy before use). No path from
the register file reaches all lanes in one cycle.

Clock gates
~~~~~~~~~~~

Clock gates are ICGx1 cells behind the wrapper ``clock_gate``, with their test enable on scan_en. They gate each
lane's payload buffer and chroma store, the wide register banks that are rarely written. No input is asynchronous, so
the block has no synchronizer.


Reset and abort
---------------

rst_n is synchronous to clk_mem. The SoC releases it on a clk_mem edge, as for every block that divides clk_mem, and
holds it low for at least 16 clk_mem cycles. It is registered at the pin and timed like any clk_mem input, with no
synchronizer, which fixes the divider phase after reset. rst_n also resets the fabric side of the AXI port, and no
burst is outstanding after it.

The sequencer in clock_reset parks the divider at s = 3 for four clk_mem cycles when the registered reset request
changes, and then lets it run. The divided domains therefore see clock edges while their resets are held. The park on
release as well as on assertion matters at power-up, when rst_n is already low at the first edge and no assertion is
seen. On release the clk_mem, clk_d2 and clk_d4 resets leave together on a clk_d4 rising edge, which is also a clk_d2
rising edge. The 16 cycles cover the pin register, the four-cycle park and two clk_d4 periods of running divider.
Every divided flop therefore sees a rising edge of its clock with its reset asserted.

Every flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset.

============= ================================ ==============================================================
Reset         Asserted by                      Logic reset
============= ================================ ==============================================================
rst_mem       rst_n                            frame_control (clk_mem)
rst_d4        rst_n                            cfg_decoder (clk_d4)
dp_rst_mem    rst_n or the abort sequence      fetch, lanes and the clk_mem side of the row buffer
dp_rst_d2     rst_n or the abort sequence      output formatter and chroma line buffer (clk_d2)
============= ================================ ==============================================================

All four are clk_mem registers in clock_reset and change together. There is no reset of one clock domain alone. The
ping-pong state of the row buffer spans clk_mem and clk_d2, and the datapath of both is always reset together. clk_d4
is reset by rst_n only.

Abort
~~~~~

A write of CTRL.ABORT stops the frame and resets the clk_mem and clk_d2 datapath while the registers keep their
values. STATUS.ABORT_BUSY is high from the write until the datapath has left reset.

1. The fetcher stops issuing. An address already offered completes its handshake and its data are counted.
2. Outstanding bursts drain with rready high.
3. If the stream port has sent part of a stripe line, it sends the rest of that line's beats, whatever the row buffer
   holds, and ends the line with TLAST.
4. The clk_mem and clk_d2 datapath resets assert together for at least four clk_mem cycles and release together on a
   clk_d4 rising edge.

An ABORT while idle runs the same sequence in a few cycles, and ABORT_BUSY pulses.

The second review of the plan changed two points here (design review table, R2-2):

* The configuration port stays usable during an abort. cfg_req_ready is not dropped, and software can read STATUS
  while the compositor stalls the stream. In the plan the port was closed for the whole abort, and a stalled
  compositor then deadlocked it.
* Only a frame start waits. A START written with the ABORT or after it is held and runs after the datapath leaves
  reset. A start already pending at the ABORT write is cancelled.

Outside an abort, a START written while a frame runs is held (STATUS.START_PENDING) and taken after the running
frame's last beat has been accepted. Only one start is held, and a second one is dropped with ERR_START. While
START_PENDING is high the parameter registers belong to the held frame (design review table, R2-3).


Test
----

================ =========== ========= =====================================================
Mode             scan_mode   scan_en   Clocks
================ =========== ========= =====================================================
func             0           0         clk_mem, clk_d2, clk_d4
shift            1           1         scan_clk on all trees through the three clock muxes
================ =========== ========= =====================================================

The design is full scan, with all flops scan flops. scan_mode is static. There are 16 chains (scan_in[15:0],
scan_out[15:0]) whose lengths lie within 10% of each other. With about 16,000 flops (estimate, see Floorplan) that is
about 1,000 flops a chain, 10 us of shift at 100 MHz. In shift mode the three trees keep different insertion delays,
so a chain that passes from one tree to another gets a lockup latch there. The divider's two clock flops on their
early branch count as a tree of their own for this rule.

The scan ports stand in the RTL with scan_out tied low. Synthesis maps plain DFFHQN flops only. An odb script swaps
each of them for its SDFH twin after the floorplan, which has already sized the core for the twins, and the chains are
stitched by location after global placement. Sign-off lists the scan ports as inserted in the layout and holds scan_en
and scan_mode at 0 for the RTL comparison. A scan shift simulation through all 16 chains is our own script, not
written yet.


Memories
--------

==================== ================== ===== ========= ================ ============
Use                  Macro              Count Clock     Size (um)        Area (um2)
==================== ================== ===== ========= ================ ============
Header cache         fakeram_256x64     1     clk_mem   16.72 x 42.00    702.2
Fetch FIFO           fakeregfile_64x64  4     clk_mem   8.36 x 28.00     4 x 234.1
Row buffer           fakeram_256x128    4     clk_mem   16.72 x 84.00    4 x 1,404.5
Chroma line buffer   fakeram7_64x256    1     clk_d2    33.25 x 46.80    1,556.1
Total                                   10                               8,812.6
==================== ================== ===== ========= ================ ============

The fetch FIFO macros have separate read and write clock pins, both on clk_mem. Each macro sits behind a wrapper
(``sram_256x64``, ``regfile_64x64``, ``sram_256x128``, ``sram_64x256``), and the simulation models of the four are our
own. The kit gives their Liberty at a typical corner only. Each timing figure through a macro is therefore an
estimate. The SDC gives the macro instances a 10% derate, early and late, in place of the 5% on the rest of the
design.


Floorplan
---------

Size
~~~~

We estimate the standard-cell area from the flops, because scan flops are about two thirds of it.

===================================================================== =========
Group                                                                 Flops
===================================================================== =========
One lane: payload buffer 4 x 256, chroma store 32 x 10                1,344
One lane: bit reader, decoder state, reconstruction, row word         about 250
Eight lanes                                                           about 12,800
Port registers with skid buffers (AXI read, stream)                   about 1,100
Row buffer read and crossing registers, output formatter pipeline     about 1,200
Fetcher, header cache, distributor, configuration, shadow             about 900
Total                                                                 about 16,000
===================================================================== =========

At 1.35 x 0.27 = 0.365 um2 per SDFHx1 the flops take about 5,800 um2. The other 34,000 cells at an average of about
0.10 um2 (an INVx1 is 0.044 um2, a NAND2x1 0.087 um2, an AO22x1 0.131 um2) take about 3,400 um2. The estimate is
therefore about 9,200 um2 of cells with scan flops, beside 8,813 um2 of macros.

The core is sized for a utilization u = 0.52 and a ratio of 1.5:1, long side east-west::

   A = (cell area + macro area) / u
   H = sqrt(A / 1.5)
   W = 1.5 H

With the estimate, A = (9,200 + 8,813) / 0.52 = 34,640 um2, H = 152.0 um and W = 228.0 um. Macros take 25% of the core
and cells 27%. The floorplan stage (``flow/floorplan.tcl``) applies the same formula to the synthesized netlist, with
each DFFHQN counted at the area of its SDFH twin, rounds the height up to whole pairs of 0.54 um rows and the width to
whole 0.054 um sites, and prints each step as ``FLOORPLAN`` lines. The outline is fixed from the first synthesis.

Bands
~~~~~

The floorplan follows the data flow west to east.

* West band. The AXI pins and port registers in a 16 um strip at the edge. The four fetch FIFO macros in a column
  from the north edge, pins facing east, then a 14 um pin channel and the header cache at the south edge, pins facing
  east. The fetcher and the distributor sit beside them. The divider and reset logic sit near the clk_mem pin at the
  south end of the west edge.
* Centre. The lanes in horizontal strips, payload buffer at the west end and the lane side of the crossbar at the
  east end, next to the bank row.
* East-centre. The row buffer's four banks in one row, centred north to south. Banks 0 and 1 face each other across a
  15 um channel, as do banks 2 and 3. Each channel holds its two banks' input and output registers. The row is
  4 x 16.72 + 2 x 15 = 96.9 um wide and 84.0 um tall.
* East band. A 20 um band for the read pipeline, the clk_d2 crossing registers and the output formatter, then the
  chroma line buffer in the north-east corner, pins facing west. The stream pins are on the east edge below it.
* South centre. The configuration pins in the middle of the south edge and cfg_decoder above them. The reset and
  scan pins are on the south edge at its west end.

Macros lie flush with a core edge or at least 15 um from it. Rows stop 4 um short of the east and west edges of each
macro, its pin edge among them, and 2 um short of its north and south edges. Each macro input then has room for its
hold buffers. Soft blockages at the mouths of the two bank channels keep placement out of the routes that enter them.
scripts/check_floorplan.* (not written yet) will hold the placed design to these rules (utilization, outline ratio,
keep-outs, pin sides, macro orientation, chains, routing layers).

Bank row
~~~~~~~~

The banks block M1 to M4. Over the bank row only M5 to M7 are free, and M6 is the only horizontal layer among them. A
bank is 84.0 um tall, which gives 84.0 / 0.064 = 1,312 M6 tracks across it, fewer where the M6 power straps lie.

Each bank's write bus is 128 data bits, 8 address bits, write enable and chip enable, 138 nets. Its read data are 128
nets. Because the crossbar steers lane words to their bank beside the lanes, an inner bank (1 or 2) is crossed by the
east pair's two write buses and the west pair's two read buses, 2 x 138 + 2 x 128 = 532 nets, 41% of the M6 tracks
before the straps. Had the crossbar sat in the channels, all eight lane words would cross (design review table,
DR-11). The floorplan stage prints both crossing counts against the track count. The congestion over the bank row
comes from global route.

Pins
~~~~

The AXI read port and clk_mem are on the west edge, the stream port and m_axis_aclk on the east edge, the
configuration port, cfg_clk, rst_n and the scan ports on the south edge. Signal pins are on M4 on the west and east
edges and on M5 on the south edge. Signals route on M1 to M7.


Power grid
----------

The block has one supply, VDD and VSS. The grid has M1 and M2 rails along the rows, an M5 and M6 mesh, and M7 straps
that carry the supply pins, M7 being the top supply layer. Each macro brings VDD and VSS as M4 stripes, which a finer
M5 grid over the macro picks up and joins to M6.

The static drop budget is 2% per rail at SS. The kit's SS Liberty, which the flow and the sign-off IR check read, has
a supply of 0.63 V. The budget is therefore 0.02 x 0.63 V = 12.6 mV on VDD and the same on VSS.

================== ===== =========== =========== ============ =================
Macro              Count Power each  Power all   Current all  Current density
================== ===== =========== =========== ============ =================
fakeram_256x128    4     4.0 mW      16.0 mW     25.4 mA      4.5 uA/um2
fakeram_256x64     1     2.5 mW      2.5 mW      4.0 mA       5.7 uA/um2
fakeram7_64x256    1     2.5 mW      2.5 mW      4.0 mA       2.6 uA/um2
fakeregfile_64x64  4     1.5 mW      6.0 mW      9.5 mA       10.2 uA/um2
Total              10                27.0 mW     42.9 mA
================== ===== =========== =========== ============ =================

The macro powers are the estimates given with the drop target and stand in for the typical-only Liberty. The fetch
FIFO macros are the densest load per area and set the mesh pitch over the macros.

The standard-cell power will come from the sign-off power check (power of the final netlist with extracted parasitics
on the workload run). None has been run yet. Until it has, the grid stage (``flow/pdn.tcl``) takes a vectorless
estimate of the synthesized netlist, doubled for the clock trees and wires, and prints it as ``PDN power``.

Each level of the grid is treated as parallel lines fed at both ends by the level above and loaded evenly. The drop at
mid-span is then i r P^2 / 8, where i is the current a line collects per um, r its resistance per um and P the pitch
of the level above. The budget is shared out as 15% to the rails, 30% to M5, 35% to M6 and 20% to vias and pin spread,
and each pitch is the largest that keeps its level within its share. The grid stage prints each pitch as it is
derived. The static drop itself is measured by the sign-off IR check at the power of the sign-off power check.


Flow
----

OpenROAD-flow-scripts synthesizes the RTL (``flow/synth.mk`` with ``flow/config.mk``) at the SS corner with LVT and
SLVT cells and an ABC target of 938 ps. Scan flops, clock gates (other than those of the wrapper), DFFHQx4 and the
cells of fractional drive are kept out of synthesis. Each flop is then a DFFHQN with an SDFH twin. SLVT is allowed up
to 35% of cells.

Our own Tcl stages then follow, each reading the database of the stage before and saving its own under
``build/flow/``:

1. Floorplan: core size, macros, keep-outs, channel blockages, tap cells, pins, bank-row crossing counts
   (``flow/floorplan.tcl``).
2. Power grid (``flow/pdn.tcl``).
3. Scan swap: each DFFHQN to its SDFH twin.
4. Global placement. The CI flow stops here.
5. Scan stitch: 16 chains by location, lockup latches between trees.
6. Detailed placement.
7. Clock trees: clk_mem with the divider's early branch, then the clk_d2 and clk_d4 trees to their 420 ps targets.
   The SDC is read again after the trees are built, and the port budgets then count from the real mean arrivals.
8. Timing repair for setup and hold.
9. Global and detailed route.
10. ECO, where one is needed, as a script on the routed database.
11. Final views: GDS, LEF, Liberty, netlist, SPEF and the SDC of each mode.


Sign-off
--------

Sign-off is the installed ``signoff`` command on ``signoff/cumbia_ofmt.toml``, which includes the locked limits. It
times modes func and shift (``constraints/cumbia_ofmt_func.sdc``, ``constraints/cumbia_ofmt_shift.sdc``) with clocks
clk_mem, clk_d2, clk_d4 and scan_clk, at the kit's SS, TT and FF corners, SS with maximum RC and FF with minimum RC,
with extracted parasitics and 5% OCV. It also runs the testbench on the RTL and the netlists, coverage, mutants,
equivalence, crossings, electrical limits, placement, routing, the power grid, power and static IR drop, DRC and LVS.

Our own scripts cover what the command does not measure:

======================================= =================================================================
Script or run                           Target
======================================= =================================================================
scripts/check_clock_tree.*              Insertion delay and skew per domain, the divider's early branch
scripts/check_floorplan.*               Utilization, outline ratio, keep-outs, pin sides, macro
                                        orientation, chains, routing layers
Cell count in each run record           SLVT share at most 35%, placed cells against 50,000
Four-state reset simulation (Icarus)    Divider phase after reset, no unknown control output after reset
Scan shift simulation                   Every chain shifts from scan_in to scan_out
RTL assertions in each testbench run    Multicycle and phase-enable rules
======================================= =================================================================

Apart from the RTL assertions, none of these is written yet.

CI runs ``signoff run --only lock,design,bench``, the flow through global placement, the floorplan check, and
``signoff run --early`` on the placed database. ``make signoff`` rebuilds from a clean checkout to GDS and runs the
command and the scripts above. Until one such run passes, each miss stands in ``signoff/pending`` with its figure.
