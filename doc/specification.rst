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

A figure measured in a run names its run record (``runs/NAME.rst``). Figures that rest on the plan or on the
typical-only SRAM models are marked as estimates, and where a figure is still to come from a run, the check or script
that gives it is named.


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
tile_order         clk_mem   Replays the hand-out of tiles to lanes, gives each lane's tile its row-buffer half and
                             its tile-row barrier, reports finished tiles by walk row
bank_crossbar      clk_mem   Steers each lane word onto its bank's write bus beside the lanes, reads first
row_buffer         clk_mem   Four 256x128 banks in two ping-pong halves, the output walk with the crop, the read
                             sequencer and the launch registers toward clk_d2
row_walker         clk_mem   Walks the fetched tile rows stripe by stripe, for tile_order and row_buffer
output_formatter   clk_d2    4:2:0 to 4:4:4 upsampling, requantizing, pixel packing, stream port
chroma_line        clk_d2    64x256 macro holding the previous chroma line of the stripe
cfg_decoder        clk_d4    Packet decode, register file, read responses
frame_control      clk_mem   Start, parameter shadow, busy, error collection, abort sequence, frame count
clock_reset        all       Divider, clock muxes, reset register and sequencer, datapath reset for an abort
================== ========= ==========================================================================================

The top parameter ``LANES`` sets the number of decode lanes, and 6 to 10 is legal. It is 7. The plan set it to come
nearest 50,000 placed cells within 7 to 10, because six lanes cannot carry 8K120 through the tile-row barrier (see
Rates and latency). Synthesis of the same RTL gave 74,186 cells at 7 lanes, 80,194 at 8 and 93,801 at 10
(runs/synth_lanes.rst). Every count is above 50,000, so we took the lowest, 7. Seven lanes still carry 8K120, as the
next section shows.

The block was therefore about 82,000 cells in release 1.1, and is 73,086 in release 1.2 (full_8), not 50,000. full_1's final database holds 81,920 standard cells for
73,402 after synthesis. The difference from the estimate has three parts:

- Flops. Synthesis keeps 18,596, where the plan allowed about 16,000 (see Floorplan, Size).
- Inverters beside the flops. ASAP7's DFFHQN has only an inverted output, and DFFHQx4 has no scan twin, so synthesis
  puts an INVx1 beside most flops, 13,855 at the sizing run (runs/synth_lanes.rst).
- The back end. Port buffers, the clock and scan-enable trees, lockup latches, and the setup, slew and hold repair
  add 8,518 cells between synthesis and full_1's final database.

Neither the RTL nor the flow is padded or cut for the estimate.

A lane decodes a whole tile. It decodes the 32 chroma samples first and holds them, then the 64 luma samples, and
emits a row word as soon as its 8 luma samples are known. The decoder takes one residual per clk_mem cycle, and the
add and clamp of each sample take one clk_mem cycle.

The bit reader's loop is a 64-bit window with a 5-bit offset (prefix count, length, shift). The next 32-bit word of
the payload buffer is fetched outside the loop and the escape length is formed in parallel. The longest code, the
escape, is 16 + 11 = 27 bits, which the window with a 5-bit offset always covers. At SS about 844 ps of cell delay
remain in 938 ps after the 3% uncertainty, register overhead and 5% OCV. We estimated the loop at about 800 ps and
allow SLVT on it. A bit pointer straight into the 1024-bit payload buffer would take about 1,065 ps (estimate) and is
not used. In the first placement, after setup repair in a scratch session had mended the paths of the handshake
between the lanes and the crossbar, the worst path was the bit reader's offset register at -0.4 ps, at SS with ideal
clocks (runs/place_1.rst).


Rates and latency
-----------------

8K120 4:2:0 is 7680 x 4320 pixels at 120 frames per second. It needs 3.98 Gpixels/s out and 5.97 Gsamples/s in (1.5
samples per pixel).

* Decode. Seven lanes at one sample a cycle give 7 x 1066 MHz = 7.46 Gsamples/s. A 96-sample tile takes a lane
  about 100 cycles (estimate), which brings the delivered rate to 7 x 96 / 100 x 1066 MHz = 7.16 Gsamples/s.
* Output. One beat of 8 pixels per clk_d2 cycle gives 8 x 533 MHz = 4.26 Gpixels/s. 8K120 needs
  3.98 G / 533 MHz = 7.47 pixels per clk_d2 cycle. The testbench's workload run prints
  ``FIGURE d2_pixels_per_kcycle N`` (pixels per 1000 clk_d2 cycles, first beat to last, tready held high), which must
  reach 7470. Its frame holds one full 1024-pixel stripe and a 512-pixel last stripe, read with a latency of 100
  clk_mem cycles. At LANES = 7 it gave 8000 (runs/synth_lanes.rst), the full rate of the port.
* Tile-row barrier. Row words of tile row t+2 wait until tile row t has left its half of the row buffer. A tile row
  of a 1024-pixel stripe is 64 tiles. At 7 lanes they take about 64 / 7 x 100 = 914 clk_mem cycles, and at most
  10 rounds of about 100 cycles, 1,000 cycles, against 4 lines x 128 beats = 512 clk_d2 cycles = 1,024 clk_mem
  cycles of output. At 6 lanes it is 11 rounds, 1,100 cycles, so decode falls behind the output. Over an 8K frame
  (seven 1024-pixel stripes and one of 512) six lanes give (7 x 4096 + 2048) pixels in (7 x 550 + 300) clk_d2 cycles
  per tile row, 7.40 pixels per clk_d2 cycle against 7.47.
* Row buffer. Per tile row of a 1024-pixel stripe there are 64 x 8 = 512 word writes and 4 x 128 x 2 = 1,024 word
  reads, in the 1,024 clk_mem cycles that the output takes. Four banks give 4,096 slots in that time, of which
  1,536 are used (37.5%).
* Fetch. A tile row of raw 10-bit tiles is 64 x 4 = 256 payload beats, plus 16 beats of headers (64 x 8 bytes).
  At the output's pace of 1,024 cycles per tile row the payload needs 0.25 beats a cycle. With the plan's 200 cycles
  of read latency that is 50 beats in flight, within the fetch FIFO's 64. Seven lanes at full speed would take
  0.28 beats a cycle (4 beats per 100 cycles per lane), 56 beats in flight at 200 cycles. A row of raw tiles
  therefore decodes within the FIFO's limit. The backpressure runs of the testbench read at 200 cycles of latency.
* Latency. A row-buffer read reaches the launch register toward clk_d2 within 12 clk_mem cycles. The RTL carries an
  assertion of it.

The decode and fetch figures rest on the estimated 100 cycles per tile and on the plan's memory latency. The output
figure is measured by the workload run and checked by sign-off as the goal ``bench_d2_pixels_per_kcycle``. No run
has yet measured a full 8K frame.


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
is {half, x/8}, where x/8 = 2 tx + h is the beat position within the stripe. One half holds one tile row of a
1024-pixel stripe, 128 words of each line in its own bank. The two halves together fill the four 256-word banks.

Halves and barrier
~~~~~~~~~~~~~~~~~~

The row buffer takes its half and barrier from the walk, not from the lanes. Row w of the walk (counted over the whole
frame, across stripes) fills half w mod 2. Tiles go to lane n mod LANES in walk order and each lane finishes its tiles
in order, so tile_order replays the hand-out with its own row walker and keeps a queue of up to four tiles per lane,
each tagged with its walk row mod 8. A lane's word is taken only while the half of its oldest tile is filling that
tag's row.

The lanes also carry a 2-bit tag, the tile row mod 4, and the upper address bit, the tile row mod 2. Both restart at
the top of each stripe. A stripe with an odd number of fetched tile rows would then give the first row of the next
stripe the same half as the last row before it, and two rows in flight across a stripe boundary can carry the same
tag. The lanes' tag
and upper address bit are therefore only compared by assertions.

The crossbar takes a lane word only when its half is open, and reads have priority over writes. Each bank grants its
write bus to the lanes in round-robin order, from the lane above the last one granted. A lane that holds a word for a
bank is therefore served before any other lane is granted that bank twice. The arbiter picks one cycle ahead of the
grant, from the requests of the cycle before. A half is full when
the count of finished tiles for its row equals the stripe's tile count. It is then read line by line and released
after its last line.

The half counts finished tiles rather than word writes because a tile found bad late in decoding is rewritten. The
lane then sends all eight of its row words again as mid-grey before it reports the tile done. A count of word writes
would reach its total early and release the half while grey words are still on their way.

Reads and output
~~~~~~~~~~~~~~~~

The output walk reads, in each tile row, the lines from the one above an even crop top (an odd top needs none) to the
crop bottom, and only the beats inside [LEFT, RIGHT). Output line y of the tile row reads bank y and bank y^1 (y here
taken mod 4) at the same address, once per clk_d2 cycle. Of the 256 bits read, the beat takes 8 Y from bank y and
4 Cb and 4 Cr from the pair. The line above the crop top is read for its chroma and not sent.

A read is issued only with credit from the output formatter, whose input FIFO holds 4 beats. The read register loads
on a clk_mem edge midway between clk_d2 edges, the banks read on the next edge, and the data reach the launch
registers on the midway edge after that. The crossing to clk_d2 is 175 bits: 80 of luma, 40 of Cb, 40 of Cr and 15 of
beat tags (send, first and last beat of the line, odd line, frame top, beat number, first beat of the stripe and of the
frame, last beat of the frame).

The stream port registers are a skid buffer on clk_d2. TLAST, TUSER and the internal frame-end flag are forced low
in every cycle without a beat, so they are never unknown at the port after reset. At the port, TLAST and TUSER are
also gated with TVALID, so a beat stalled when the resets assert leaves no marker behind it.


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
second beat on odd lines, and one port is enough for that. The macro has no write mask, so an even beat waits in a
register and the entry is written with the odd beat or at the end of the line.

Only the crop columns pass through the line buffer, and they are the same on every line. The line above the crop top
runs through the schedule without being sent. This is why the fetch of a stripe starts at the tile row that holds the
line above the crop top.


Clocks and crossings
--------------------

============= ================================== ========= =========================== ============ ==========
Clock (SDC)   Source                             Period    Defined on                  Insertion    Window
============= ================================== ========= =========================== ============ ==========
clk_mem       pin clk_mem, clock mux             938 ps    port clk_mem                350 ps       310-390 ps
clk_d2        divider flop, clock mux            1876 ps   clock mux output, divide 2  420 ps       380-460 ps
clk_d4        divider flop, clock mux            3752 ps   clock mux output, divide 4  420 ps       380-460 ps
scan_clk      pin scan_clk, shift mode only      10 ns     port scan_clk
============= ================================== ========= =========================== ============ ==========

Insertion delay is counted at SS from the clk_mem pin to every flop and macro clock pin, divider included for the
divided clocks. With a skew limit of 80 ps within a domain, every sink must lie within 40 ps of its domain's target,
which gives the windows in the table. clk_d2 and clk_d4 sinks are 420 - 350 = 70 ps later than clk_mem sinks.
``make clock-tree`` measures the windows with ``scripts/clock_tree.tcl`` on the clock-tree database, with the OCV
derates taken off. The windows are bars at SS, and FF is reported only. full_4b, full_6 and full_7 meet them
(runs/full_4.rst, runs/full_6.rst, runs/full_7.rst).

Divider
~~~~~~~

The divider is a 2-bit phase counter s on clk_mem. Two flops hold ~s[0] and ~s[1] and drive the clk_d2 and clk_d4
trees through their clock muxes. s only ever steps on by one phase or holds, so no divided clock period is cut short.
Each move is planned one edge ahead in the register ``move`` (step, hold, step toward phase 3, or take phase 3), from
rst_n as the pin register samples it. The 2-bit port register div_phase loads the phase that s will take on the edge
after its own, minus one. After each clk_mem edge div_phase + 1 is therefore the phase of the next edge, and while
the divider runs freely div_phase equals s. A neighbour that takes div_phase + 1 on each edge has the block's divided
clock edges, holds included. No divided clock leaves the block.

===== ======= ======= ============= =============
s     clk_d2  clk_d4  d2_edge_next  d4_edge_next
===== ======= ======= ============= =============
0     1       1       0             0
1     0       1       1             0
2     1       0       0             0
3     0       0       1             1
===== ======= ======= ============= =============

clk_d2 rises on the edges that take s to 0 and to 2, and clk_d4 on the edge that takes s to 0. The edges into
phases 1 and 3 raise neither divided clock. The phase enables ``d2_edge_next`` and ``d4_edge_next`` are registered in
clock_reset and are high in the clk_mem cycle whose ending edge is a clk_d2 or clk_d4 rising edge.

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
enough for ordinary logic. Because the divided sinks are 70 ps late, the clk_mem to clk_d2 and clk_d4 paths set hold at
FF and the paths the other way lose 70 ps of setup.

Every clk_mem register that clk_d2 or clk_d4 logic reads changes only on the clk_mem edges into divider phases 1 and 3,
which raise neither divided clock. There are two reasons. The divided clocks come out of flops clocked by clk_mem, so in
a zero-delay simulation of the netlist a divided-clock flop is clocked after the clk_mem flops of the same edge and
would take a value changed on its own edge. At FF the divided sinks lie later than the clk_mem sinks, so a launch on a
divided edge would need hold buffers on every bit that crosses.

Each such register carries an RTL assertion that it holds across the divided edges, and the SDC gives its group a
hold multicycle of one clk_mem period (``set_multicycle_path -hold 1 -start``) toward the capturing clock. Hold is then
checked against a launch one clk_mem cycle after the capturing edge, the earliest real launch. Setup keeps its one
clk_mem period up to the capturing edge. The table gives the divider phases on whose entering edges each register may
change.

============================== =============== ======================== ======== ==========================================
Register                       Module          Read by                  Phase    Assertion
============================== =============== ======================== ======== ==========================================
block_run (rst_mem, rst_d4)    clock_reset     cfg_decoder (clk_d4)     3, held  a reset changed on a clk_d2 rising edge
block_run (port gates)         cumbia_ofmt     stream and configuration 3, held  a divided clock rose within three clk_mem
                                               ports (clk_d2, clk_d4)            edges of the ports closing; the ports
                                                                                 opened with a port register full
datapath_run (dp_rst_d2)       clock_reset     back end (clk_d2)        3        a reset changed on a clk_d2 rising edge
busy, start_pending,           frame_control   cfg_decoder (clk_d4)     3        status register loaded on a clk_d4 edge
abort_busy, error_events,
frame_count
unit_params                    cumbia_ofmt     output formatter         1 and 3  parameter pipeline loaded on a clk_d2 edge
                                               (clk_d2)
launch_valid, launch_data      row_buffer      output formatter         1 and 3  launch register loaded next to a clk_d2
(175 bits)                                     (clk_d2)                          edge
quiet                          row_buffer      line_idle (clk_d2)       1 and 3  quiet loaded on a clk_d2 edge
============================== =============== ======================== ======== ==========================================

A register that loads only while ``d2_edge_next`` is low changes only on the edges into phases 1 and 3. The status
registers load only on the edge into phase 3. The reset registers load on the edges into phase 3 and while the
reset request is high. The first edge of a request is a held edge, on which no divided clock rises, and its later
edges load the same value. The comments of ``constraints/cumbia_ofmt_func.sdc`` give the same reasons beside each
exception.

Slower-domain signals toward clk_mem (START, ABORT and the parameter registers from clk_d4, frame done from clk_d2)
are sampled only in the first clk_mem cycle after their own clock edge, so a one-cycle pulse there is seen once. The
credit return from the output formatter holds for two clk_mem cycles and is counted only in the cycle before a clk_d2
edge. These paths keep the default one clk_mem period. ``frame_start`` and ``abort_drain`` are read by clk_mem logic
only. frame_control still asserts that frame_start is high, and that abort_drain changes, only after an edge into
phase 3. The assertions take such an edge to be one that raises no divided clock and after which the first divided
clock edge is a clk_d4 rising edge, so they also hold where the held edges of a reset entry come between the two.

Parameter shadow
~~~~~~~~~~~~~~~~

The configuration registers live on clk_d4. When a frame starts, frame_control copies them into a clk_mem shadow in
the first clk_mem cycle after a clk_d4 rising edge, on the edge into phase 1. The registers change only on clk_d4
edges, which makes the copy an ordinary one-period path with no exception. One more register stage, ``unit_params`` in
the top level, takes the shadow on the edge into phase 3, and ``frame_start`` is high in the cycle that follows, which
ends on the clk_d4 rising edge while the divider steps. The stage gives the long nets to the units a full cycle, and
each lane registers its copy of IN_10BIT again before use. No path from the register file reaches all lanes in one
cycle.

Clock gates
~~~~~~~~~~~

Clock gates are ICGx1 cells behind the wrapper ``clock_gate``, with their test enable on scan_en. They gate the wide
register banks that are rarely written: in each lane the payload buffer, the luma, Cb and Cr stores and the output
word, five a lane and 35 at LANES = 7 (runs/synth_lanes.rst). No input is asynchronous, so the block has no
synchronizer.


Reset and abort
---------------

rst_n is synchronous to clk_mem. The SoC releases it on a clk_mem edge, as for every block that divides clk_mem, and
holds it low for at least 16 clk_mem cycles. It is registered at the pin and timed like any clk_mem input, with no
synchronizer, which fixes the divider phase after reset. rst_n also resets the fabric side of the AXI port, and no
burst is outstanding after it.

The sequencer in clock_reset runs one sequence at reset entry and one at release. We number the edges of entry (E1
on) and of release (E1' on) as the interface specification does in section Clocks and reset, which also gives the
edges on which a fall of rst_n during the release sequence starts an entry.

* Entry. E1 steps normally, and E2, E3 and E4 are held edges, on which the divider keeps its phase and no divided
  clock rises for the block or a neighbour. E2 asserts every reset, block and datapath, and closes the ports. The
  two further held edges give the closed ports three clk_mem periods before any divided clock rises. From E5 the divider runs freely
  through the reset, so the synchronous resets see divided edges.
* Release. E2', E3' and E4' step on toward phase 3 and stay there once reached, and E5' takes phase 3. In a running
  divider s is already 3 at E5'. That edge is what gives the divider a known phase after a power-up with rst_n low,
  since nothing else loads a value. E6' goes into phase 0 whatever the phase before, so the first clk_d2 and clk_d4 rising
  edges after reset fall on it.

The resets come from two clk_mem registers in clock_reset, ``block_run`` and ``datapath_run``. They are stored
inverted, so a two-state simulation starts with every reset asserted. They load only on the clk_mem edges into
phase 3, and also while the request is high, which is how E2 asserts them. After the request drops, the domains stay
in reset over the clk_d4 rising edges at E6' and E10'. The resets then release on the next edge into phase 3, and all
three domains first act on E14', which is a clk_d4, a clk_d2 and a clk_mem rising edge. The 16 cycles cover the pin
register, the three held edges and two clk_d4 periods of running divider, so every divided flop sees a rising edge
of its clock with its reset asserted.

``block_run`` also gates m_axi_arvalid, m_axis_tvalid, cfg_req_ready and cfg_rsp_valid at the ports, and TLAST and
TUSER are gated with TVALID. The ports therefore close on E2 without waiting for the port registers' own clock
edges, and a neighbour sees them low on every edge from E3 until the block leaves reset. At power-up with rst_n low
the pin register takes the request on the first edge and ``block_run`` loads it on the second, so the port outputs
are low from the third clk_mem edge on, whatever state the flops start in. ``block_run`` rises only while the port
registers behind the gates are empty, so its rise reaches no port.

Every flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset.

============= ================================ ==============================================================
Reset         Asserted by                      Logic reset
============= ================================ ==============================================================
rst_mem       rst_n                            frame_control (clk_mem)
rst_d4        rst_n                            cfg_decoder (clk_d4)
dp_rst_mem    rst_n or the abort sequence      fetch, lanes and the clk_mem side of the back end
dp_rst_d2     rst_n or the abort sequence      output formatter and chroma line buffer (clk_d2)
============= ================================ ==============================================================

rst_mem and rst_d4 come from ``block_run``, dp_rst_mem and dp_rst_d2 from ``datapath_run``. There is no reset of one
clock domain alone. The ping-pong state of the row buffer spans clk_mem and clk_d2, and the datapath of both is always
reset together. clk_d4 is reset by rst_n only.

Abort
~~~~~

A write of CTRL.ABORT stops the frame and resets the clk_mem and clk_d2 datapath while the registers keep their
values. STATUS.ABORT_BUSY is high from the write until the datapath has left reset.

1. The fetcher stops issuing. An address already offered completes its handshake and its data are counted.
2. Outstanding bursts drain with rready high.
3. If the stream port has sent part of a stripe line, it sends the rest of that line's beats, whatever the row buffer
   holds, and ends the line with TLAST. The read sequencer starts no new line once the drain has begun, and a line
   that it began before is sent whole.
4. clock_reset asserts dp_rst_mem and dp_rst_d2 together on the next edge into phase 3 and holds them for two clk_d4
   periods (8 clk_mem cycles). They release on an edge into phase 3, and the datapath runs again from the clk_d4
   rising edge that follows.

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
scan_out[15:0]) whose lengths lie within 10% of each other. With the 18,582 flops of the LANES = 7 netlist
(runs/synth_lanes.rst) that is about 1,160 flops a chain, 11.6 us of shift at 100 MHz. In shift mode the three trees
keep different insertion delays, so a chain that passes from one tree to another gets a lockup latch (DLLx1) there.
The stitch finds each flop's tree from the clock mux at its root, so the divider's two clock flops count with clk_mem.

The scan ports stand in the RTL with scan_out tied low. Synthesis maps plain DFFHQN flops only. After the floorplan,
which has already sized the core for the twins, ``flow/scan_swap.tcl`` swaps each of them for its SDFH twin. SDFH
keeps the QN output, so the shift path inverts at every flop. After global placement ``flow/scan_stitch.tcl``
stitches the chains by location, each tree walked as a serpentine over strips one eighth of the core high. Once the
clock trees are built, ``flow/scan_reorder.tcl`` re-links each chain inside columns of 20 um, one leaf clock buffer at
a time and latest leaf first. A scan link has no logic, so a link between two leaves misses hold on the skew, the
derates below their common buffer and the 10 ps uncertainty, while a link inside one leaf does not. The chains keep
their flops, lengths, ports and lockup latches, and ``reports/scan_chains_reordered.txt`` lists the final order for
pattern generation. Sign-off lists the scan ports as inserted in the layout and holds scan_en and scan_mode at 0 for
the RTL comparison.

``make scan-shift`` runs ``scripts/scan_shift.sh`` on the placed database. ``scripts/scan_shift.tcl`` traces every
chain from scan_in through the SI pins, lockup latches and buffers to scan_out and writes the netlist. Icarus then
shifts a 192-bit pattern through all 16 chains (``tb/scan_shift_tb.sv``) with scan_mode and scan_en high and checks
every scan_out bit from the chain's length on. The pattern differs by chain, so a short between chains or a wrong
length shows. CI runs it on the placed database, and ``make signoff`` on the final one.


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

The plan estimated the standard-cell area from the flops, because scan flops are the largest share of it. Its
estimate at eight lanes was as follows.

===================================================================== =========
Group (plan estimate, eight lanes)                                    Flops
===================================================================== =========
One lane: payload buffer 4 x 256, chroma store 32 x 10                1,344
One lane: bit reader, decoder state, reconstruction, row word         about 250
Eight lanes                                                           about 12,800
Port registers with skid buffers (AXI read, stream)                   about 1,100
Row buffer read and crossing registers, output formatter pipeline     about 1,200
Fetcher, header cache, distributor, configuration, shadow             about 900
Total                                                                 about 16,000
===================================================================== =========

Synthesis at seven lanes gave 18,582 flops (runs/synth_lanes.rst). A lane holds about 1,900, because besides its
payload buffer and chroma store it keeps a 160-bit luma line and its output word. ASAP7's DFFHQN has only an inverted
output and DFFHQx4 has no scan twin, so synthesis added 13,855 INVx1 cells beside the flops, 19% of the 74,186 cells.
Since release 1.2 about a third of the flops store their register's inverse, which leaves 4,277 INVx1 cells, and the
synthesized netlist holds 63,960 cells with 18,951 flops (runs/inverted_storage_1.rst). The 354 flops more than in
release 1.1 are registers that synthesis used to merge with another.

The core is sized for a utilization u = 0.52 and a ratio of 1.5:1, long side east-west::

   A = (cell area + macro area) / u
   H = sqrt(A / 1.5)
   W = 1.5 H

The floorplan stage (``flow/floorplan.tcl``) applies the formula to the synthesized netlist, with each DFFHQN counted
at the area of its SDFH twin. It rounds the height up to whole pairs of 0.54 um rows and the width to whole 0.054 um
sites, and prints each step as ``FLOORPLAN`` lines. The outline is fixed from the first synthesis. At LANES = 7 it gave
(runs/place_1.rst):

======================================== ==================================
Step                                     Value
======================================== ==================================
Standard cells                           10,234.1 um2 in 74,176 cells
SDFH twins of 18,582 DFFHQN              1,354.6 um2 more
Macros                                   8,812.6 um2 in 10 macros
Core target A                            20,401.3 / 0.52 = 39,233.2 um2
Core                                     243.0 x 162.0 um, 51.82%
Die                                      247.32 x 166.32 um
======================================== ==================================

The plan's estimate of 9,200 um2 of cells with scan flops gave a core of 228.0 x 152.0 um. Macros now take 22% of the
core.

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
``make check_floorplan`` holds the placed design to these rules with ``scripts/check_floorplan.tcl`` (see Sign-off).

Bank row
~~~~~~~~

The banks block M1 to M4. Over the bank row only M5 to M7 are free, and M6 is the only horizontal layer among them. A
bank is 84.0 um tall, which gives 84.0 / 0.064 = 1,312 M6 tracks across it, fewer where the M6 power straps lie.

Each bank's write bus is 128 data bits, 8 address bits, write enable and chip enable, 138 nets. Its read data are 128
nets. Because the crossbar steers lane words to their bank beside the lanes, an inner bank (1 or 2) is crossed by the
east pair's two write buses and the west pair's two read buses, 2 x 138 + 2 x 128 = 532 nets, 41% of the M6 tracks
before the straps. Had the crossbar sat in the channels, all eight lane words would cross (design review table,
DR-11). The floorplan stage prints both crossing counts against the track count, and the placement stage counts the
placed nets that span each bank. The first placement counts 439 nets across bank 3, 33% of the 1,312 tracks
(runs/place_1.rst). The congestion over the bank row will come from global route, which has not been run.

Pins
~~~~

The AXI read port and clk_mem are on the west edge, the stream port on the east edge, the configuration port,
rst_n, div_phase and the scan ports on the south edge. Signal pins are on M4 on the west and east
edges and on M5 on the south edge. Signals route on M1 to M7.


Power grid
----------

The block has one supply, VDD and VSS. The grid has M1 and M2 rails along the rows, an M5 and M6 mesh, and M7 straps
that carry the supply pins, M7 being the top supply layer. Each macro brings VDD and VSS as M4 stripes, which a finer
M5 grid over the macro picks up and joins to M6.

================== ========== ================ ==============================================================
Layer              Width      Pitch per net    Where
================== ========== ================ ==============================================================
M1, M2             0.018 um   0.54 um          rails on every row, joined along their length
M5                 0.12 um    5.4 um           core, placed to reach the ends of the rows beside macros
M5                 0.12 um    2.16 um          over the RAMs, joined to their M4 pins
M5                 0.12 um    1.08 um          over the fetch FIFO register files
M6                 0.288 um   10.8 um          core and RAMs
M6                 0.288 um   2.7 um           over the fetch FIFO register files
M7                 0.544 um   10.8 um          core, a VDD and VSS pair centred on the fetch FIFO column
================== ========== ================ ==============================================================

The macro grids have no halo, so the core M5 straps run on up to each macro and feed the first rows above and below
it. The rows end 4 um short of a macro's east and west edges, and these ends are fed from one side only. The clock
buffers of the macro clock pins sit there, so the core M5 offset is chosen to bring a strap pair within about 4 um of
every such row end.

The static drop budget is 2% per rail at SS. The kit's SS Liberty, which the flow and the sign-off IR check read, has
a supply of 0.63 V. The budget is therefore 0.02 x 0.63 V = 12.6 mV on VDD and the same on VSS.

The grid is sized for the power that the sign-off power check measured in full_1 (SS, bench workload, routed
parasitics), with the macros at their own Liberty power plus the locked sign-off additions.

================== ===== =========== =========== ============ =================
Load               Count Power each  Power all   Current all  Current density
================== ===== =========== =========== ============ =================
fakeram_256x128    4     4.0 mW      16.0 mW     25.4 mA      4.5 uA/um2
fakeram_256x64     1     3.0 mW      3.0 mW      4.8 mA       6.8 uA/um2
fakeram7_64x256    1     2.6 mW      2.6 mW      4.1 mA       2.7 uA/um2
fakeregfile_64x64  4     5.9 mW      23.6 mW     37.5 mA      40 uA/um2
Standard cells           26.3 mW     26.3 mW     41.7 mA      1.4 uA/um2
Total                                71.5 mW     113.5 mA
================== ===== =========== =========== ============ =================

The first grid was sized for a vectorless estimate of 4.2 mW of standard cells, and full_1 measured 5.92% on VDD and
5.19% on VSS (runs/full_1.rst). The fetch FIFO register files are the densest load by far and have a grid of their
own.

Each level of the grid is treated as parallel lines fed at both ends by the level above and loaded evenly. The drop at
mid-span is then i r P^2 / 8, where i is the current a line collects per um, r its resistance per um and P the pitch
of the level above. The budget is shared out as 15% to the rails, 30% to M5, 35% to M6 and 20% to vias and pin spread,
and each pitch is the largest that keeps its level within its share, with the cell current taken at twice the
average. The grid stage prints each pitch as it is derived. M5, M6 and M7 are held below their derived pitch (to
5.4, 10.8 and 10.8 um) because the clock buffers load the rows in clusters and a row end beside a macro has no second
feed.

``make ir-placed`` measures the drop of a placed database with OpenROAD's analyze_power_grid, at the layer
resistances and per-instance power of the sign-off IR check, and fails above 2% on a rail. On full_1's placement the
grid gives 3.67 mV (0.58%) on VDD and 3.61 mV (0.57%) on VSS, and on full_1's clock-tree database 7.91 mV (1.26%) and
7.71 mV (1.22%), worst beside fetch FIFO slice 0 (runs/grid_1.rst). On the routed full_2, with the power of its own
workload run (26.4 mW of cells, 45.1 mW of macros), it gives 6.99 mV (1.11%) on VDD and 7.00 mV (1.11%) on VSS, again
at the top edge beside fetch FIFO slice 0 (runs/full_2.rst). Sign-off's own IR check judges the final database since
full_7, at the power of its own workload run (71.33 mW, 45.13 mW of it in macros). It gives 4.01 mV (0.64%) on VDD and
3.99 mV (0.63%) on VSS, worst at the clock buffer beside the north end of the fetch FIFO column, and ``make ir-placed``
on the same database and power gives 4.02 and 3.99 mV (runs/full_7.rst).


Flow
----

OpenROAD-flow-scripts synthesizes the RTL (``flow/synth.mk`` with ``flow/config.mk``) at the SS corner with LVT and
SLVT cells and an ABC target of 938 ps. Scan flops, clock gates (other than those of the wrapper), DFFHQx4 and the
cells of fractional drive are kept out of synthesis. Each flop is then a DFFHQN with an SDFH twin. SLVT is allowed up
to 35% of cells.

Every register keeps a flop of its own, named after it, so that the rtl check of sign-off can pair each one. No two
registers are merged, and none moves into the read port of a memory mapped to flops. A flop stores its register's
inverse where that saves an inverter, as chosen by ``flow/synth_polarity.py`` from a trial mapping, and is then named
``<register>_inverted`` with the register's name on its QN net. The divider, reset register and reset sequencer of
clock_reset and the flops that the constraints name keep their polarity (runs/inverted_storage_1.rst).

Our own Tcl stages then follow, each reading the database of the stage before and saving its own under
``build/flow/``. Each stage reruns when the content of its script or of the shared files changes, and runs on four
threads.

1. Floorplan: core size, macros, keep-outs, channel blockages, tap cells, pins, bank-row crossing counts
   (``flow/floorplan.tcl``).
2. Power grid (``flow/pdn.tcl``).
3. Scan swap: each DFFHQN to its SDFH twin (``flow/scan_swap.tcl``).
4. Global placement (``flow/place.tcl``).
5. Scan stitch: 16 chains by location, lockup latches between trees (``flow/scan_stitch.tcl``).
6. Detailed placement with setup repair (``flow/place.tcl``). The CI flow stops here.
7. Clock trees: clk_mem with the divider's early branch, then the clk_d2 and clk_d4 trees to their 420 ps targets,
   and the scan chains reordered by leaf (``flow/cts.tcl``, ``flow/scan_reorder.tcl``). The SDC is read again after
   the trees are built, and the port budgets then count from the real mean arrivals.
8. Timing repair for setup and hold.
9. Global and detailed route.
10. ECO on the routed database (``flow/eco.tcl``). Extraction runs in a session of its own (``flow/extract.tcl``),
    because it drops the router's patches, and its SPEF is read back into the timer. The first round swaps the clock
    buffers on the path of any sink that lies within 5 ps of its window's upper bound to faster masters, gives the
    sinks of a leaf with a clock slew near the limit a buffer of their own, and splits
    a net of more than 32 loads with a slew violation into groups of at most 32. The rounds then repair slew and
    capacitance, setup and hold at SS, hold at FF and hold in shift mode at FF. Only the nets
    that the rounds changed are then routed; every other net keeps its wires and its guides, so the router can move
    it out of a new net's way. When the router stops on a pin without an access point (DRT-1231), the stage is run
    again with that pin's net routed as well, up to five times.
11. Touch-up rounds on the routed ECO (``flow/eco.tcl`` again). The ECO's routed database is extracted, and the
    rounds of step 10 run once more on that SPEF, without the clock step and the slew split, followed by a route of
    what they change. A round that finds nothing to repair passes its database on unchanged. The faster clock
    buffers of the clock step are wider, so their nets are routed again by the ECO, and the new wires can move hold
    by several picoseconds (runs/full_5.rst).
12. Final views: GDS, LEF, Liberty, netlist, SPEF and the SDC of each mode.

The run records and their table are in ``runs/``.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 15aacf4. The first clock tree, repair and routing on it called for no RTL change: setup
closed after the tree and long paths, crossings and congestion were mended in the flow (runs/cts_2.rst). From here
an RTL change needs a reason from a run report, a review row or a failing test, and its commit names that reason.

Three changes followed the freeze:

* Design review table, R2-1 (commit efd6619). The divided clocks no longer leave the block, and div_phase gives the
  neighbours the divider phase instead.
* R3-1 (commit 250708d). The read address port in front_end was a skid buffer whose skid register never loaded,
  which left sign-off's rtl check 39 registers without a partner. The port is now a plain register slice with the
  same ports and cycle timing (runs/address_slice_1.rst).
* R3-2 (commits 62d5446, 585e3f8 and 5e3346c). At reset entry the ports could take transfers after the resets had asserted,
  and a neighbour's clk_d4 could get a short period. The divider now holds instead of jumping, div_phase announces
  each move, and the reset register gates the handshake outputs (runs/full_9.rst).


Sign-off
--------

Sign-off is the installed ``signoff`` command on ``signoff/cumbia_ofmt.toml``, which includes the locked limits. It
times modes func and shift (``constraints/cumbia_ofmt_func.sdc``, ``constraints/cumbia_ofmt_shift.sdc``) with clocks
clk_mem, clk_d2, clk_d4 and scan_clk, at the kit's SS, TT and FF corners, SS with maximum RC and FF with minimum RC,
with extracted parasitics and 5% OCV. It also runs the testbench on the RTL and the netlists, coverage, mutants,
equivalence, crossings, electrical limits, placement, routing, the power grid, power and static IR drop, DRC and LVS.
The testbench's runs are listed in the design review.

Our own checks cover what the command does not measure. Each is a make target, and each fails when its script fails
or cannot run.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Make target
     - Scripts
     - Checks
   * - check_floorplan
     - scripts/check_floorplan.tcl on the detailed placement
     - Outline 1.5:1 within 2%, utilization 50 to 60%, ten macros inside the core and flush with its edge or 15 um
       from it, macro pins on M4 tracks, pin edges facing open core, keep-outs, port sides and layers, supply pins on
       M7, every flop a scan flop, 16 chains within 10% that hold every flop, signal layers up to M7
   * - design-figures
     - scripts/design_figures.tcl on the detailed placement
     - Placed cells against 50,000 (reported), SLVT share at most 35%, outline ratio, utilization
   * - clock-tree
     - scripts/clock_tree.tcl on the clock-tree database
     - Insertion and skew per domain, windows judged at SS and reported at FF, the two divider flops listed apart
   * - reset-four-state
     - scripts/reset_four_state.sh and tb/reset_four_state_tb.sv on the synthesized netlist
     - From an all-unknown start, four resets of 16 to 19 cycles released at every divider phase. Block and datapath
       resets leave together on an edge without a divided rising edge, clk_d2 and clk_d4 first rise on the next
       clk_mem edge, div_phase is known and right, and no control output is unknown after the first release
   * - scan-shift
     - scripts/scan_shift.sh, scripts/scan_shift.tcl and tb/scan_shift_tb.sv on the detailed placement
     - Every chain shifts from scan_in to scan_out (see Test)
   * - (every bench run)
     - RTL assertions
     - Phase rules of the crossings, read latency of the row buffer, credit, tile order

``make checks`` runs the four targets of ``flow/checks.mk`` (scan-shift, reset-four-state, clock-tree,
design-figures). The four-state test runs on the synthesized netlist, because the full RTL does not compile in the
installed Icarus. No run record holds the results of these targets yet.

CI (``scripts/ci.sh``) runs the model self-test, the check that the committed cases match the model, lint,
``signoff run --only lock,design,bench,coverage,mutants``, the flow through detailed placement, ``signoff run
--early`` on the placed database and ``make check_floorplan``. ``make signoff`` rebuilds from a clean checkout to GDS
and runs the command. Until one such run passes, each miss stands in ``signoff/pending`` with its figure.
