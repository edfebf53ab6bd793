Cumbia-OFMT design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases through it and
recomputing its budgets. Rows DR-1 to DR-12 are the faults that this review showed. The changes that followed were
reviewed the same way, and rows R2-1 to R2-4 are the faults found then. Row R3-1 is a fault that sign-off's rtl check
showed after the RTL freeze, row R3-2 a fault at reset entry found after it, and row R3-3 a fault in two RTL checks
that R3-2's mend brought.

Each row names what covers it as built: a testbench run, one of our own checks (a make target and its script under
``scripts/``) or a run record under ``runs/``. Where a cover is still missing, the row says so.

Bench runs
----------

Sign-off runs the testbench once for each line of the bench arguments in ``design.json``, and names each run by those
arguments. Every run compares each stream beat, with its TLAST and TUSER, against the cases written by the reference
model. In every run the testbench's memory fails a burst that is misaligned, longer than 16 beats or crosses 4 KB, an
address withdrawn or changed before arready, and rready low with a burst outstanding. The stream checker fails tvalid
dropped without a handshake and data changed in a stall. The configuration master and the compositor divide their
clocks from div_phase and stay out of reset while rst_n is low, with their readies high. The ports must be closed
from the third clk_mem edge after rst_n falls, no handshake may complete until cfg_req_ready rises after the
release, no divided period of theirs may be short, TLAST and TUSER must be low without TVALID, and div_phase must
follow the bench's model of the divider on every clk_mem edge. Every run offers a read while rst_n is low from
power-up. The first and last beat of every frame and the end of the run
must fall on the clk_mem cycles of the frozen RTL, which ``make frame-timing`` writes into a table.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Run (bench arguments)
     - What it checks
   * - ``+test=workload``
     - The 1536x32 workload frame with tready held high and a read latency of 100 clk_mem cycles. It prints
       ``FIGURE d2_pixels_per_kcycle``
   * - ``+test=cases +cases=depth_8to8,depth_10to8,depth_8to10,high_address +registers +junk_header``
     - Register reset values, field masks, unmapped and read-only addresses, then four frames at every depth pair and
       at a high address window, with junk in the ignored header bits of every request
   * - ``+test=cases +cases=errors,errors_8bit,errors_axi +decerr=depth_10to8``
     - Every header fault and both overrun kinds at 10 and 8 bits, SLVERR on a header beat and on two payload beats,
       then a frame whose every read returns DECERR (grey frame, ERR_AXI alone, header beats read only)
   * - ``+test=cases +cases=split4k,chroma_edge +latency=120 +ar_gap=20 +r_gap=20``
     - Payloads and header runs across 4 KB, and chroma and luma steps across the stripe edge, under a slow memory
   * - ``+test=backpressure``
     - chroma_edge and errors_axi at a read latency of 200, with tready high half the time at random and a slow
       configuration response path
   * - ``+test=crop``
     - The crop cases (tops at 4t, 4t+1, 4t+2 and 4t+3, a crop inside the second stripe), then five crops of the
       workload frame, among them crops that skip a stripe and end inside one
   * - ``+test=b2b``
     - Frame 2's registers and START written while frame 1 runs, a second START dropped, frame 2 with its own
       ARCACHE and ARPROT
   * - ``+test=fullscale``
     - A 64x4 frame of 10-bit samples near full scale, sent as 8 bits and checked against pixel words typed from the
       rule, then the fullscale case
   * - ``+test=reset``
     - rst_n in mid-frame with bursts in flight, requests posted during the reset, register values after it and the
       next frame, then rst_n asserted in traffic at each of the four divider phases, with a read held, a response
       waiting, beats flowing and an address offered. Last, rst_n is first sampled low on each of the eight clk_mem
       edges after the clk_d4 edge that takes the data word of a START (block idle) and of an ABORT (frame
       streaming), with the registers read after each reset and a frame at the end
   * - ``+test=abort_stall``
     - An ABORT while idle, then an ABORT in a tready stall in mid-line, with register accesses and a START during the
       abort
   * - ``+test=abort_address``
     - An ABORT with an address waiting on arready and a START pending
   * - ``+test=backpressure +cases=workload,crop_top_4t1,b2b_b +seed=5``
     - The workload and two cropped frames at a read latency of 200 with random tready

The runs also check the RTL assertions of every unit, among them the phase rules of the clock crossings (see the
specification, section Clocks and crossings).

Review table
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The stream and configuration ports had no divided clock or phase at the boundary, and rst_n went through a
       synchronizer, so the divider phase after reset could be any clk_mem edge. With the compositor one clk_mem cycle
       off, tready arrives at 938 + 1030 = 1968 ps against a capture at 1876 ps. Three cycles off on clk_d4 leave a
       slack of -762 ps.
     - High
     - The divider phase leaves on div_phase (first as the clocks m_axis_aclk and cfg_clk, withdrawn by R2-1). rst_n
       is synchronous to clk_mem and registered without a synchronizer, and the reset sequencer fixes the divider
       phase. The resets
       release on an edge into divider phase 3, so every domain first runs on the clk_d4 rising edge after it.
     - ``make reset-four-state``, which releases four resets at every divider phase and requires the first rise of
       clk_d2 and clk_d4 on the clk_mem edge after the release and div_phase known and right. Every bench run checks
       div_phase on every clk_mem edge, and ``+test=reset`` resets in mid-frame. The four-state result passes in CI
       on the synthesized netlist. runs/full_1.rst (with the forwarded clocks of that time): sign-off times both modes on the
       routed database, the port budgets and skew at the port registers pass, and m_axis_tready meets its clk_d2
       capture with +255.7 ps at SS.
   * - DR-2
     - AXI bursts crossed 4 KB. A 4-beat payload at beat 127 of a page covers bytes 4064 to 4191. On an 8K frame the
       headers of stripe 0, tile row 1 span bytes 3840 to 4351.
     - High
     - The fetcher splits every read at 4 KB. FIFO credit and the distributor count beats per tile, not bursts.
     - ``+test=cases +cases=split4k,chroma_edge``, where split4k places 256 payloads and two header runs across 4 KB.
       ``+test=abort_address`` reads the same case. The testbench's memory fails any burst that crosses 4 KB in every
       run.
   * - DR-3
     - ABORT broke both master handshakes. tvalid dropped without a handshake and left a line without TLAST. An
       offered address was withdrawn, or its data returned after the datapath reset. A start written during the drain
       was lost or half run.
     - High
     - An address already offered completes and its data count in the drain. The output finishes the line it has
       started, ending with TLAST, and then the datapath resets. A start written during the abort is held (R2-2).
     - ``+test=abort_stall``: the ABORT comes in a tready-low stall in mid-line, no beat moves in the stall, and
       exactly the rest of the line follows, ending in TLAST. ``+test=abort_address``: the ABORT comes with arvalid
       high and arready held low, the address stays offered for 200 cycles, only that burst is taken, and no burst is
       owed when the abort ends.
   * - DR-4
     - rst_n in mid-frame left about 50 read beats in flight. Their data returned after release and were taken as the
       header reads of the next frame.
     - Medium
     - rst_n also resets the fabric side of the AXI port under the ARESETn rules, as the interface specification
       states.
     - ``+test=reset``. rst_n falls in frame 2 with bursts owed, which the testbench's memory drops with the reset. A
       START and three reads posted during the reset are taken only after it, the registers read 0, and every pixel
       of the next frame is checked.
   * - DR-5
     - Requantizing 10 to 8 bits gave (v + 2) >> 2 = 256 for v = 1022 and 1023, which wraps or carries into the next
       channel. A model written from the same rule would agree with the RTL.
     - Medium
     - Clamp to 255 after rounding, in the interface specification, the model and the RTL.
     - ``+test=fullscale``, against pixel words typed from the rule. ``+test=cases`` with the depth cases.
   * - DR-6
     - Frame raster order at 8K needs 7,680 row words in ping-pong (two tile rows of 960 words a line) against the
       1,024 of the four banks.
     - High if unstated
     - None to the memories. Output is in raster order within each 1024-pixel stripe, with TLAST per stripe line,
       TUSER[0] per frame and TUSER[1] per stripe, as the interface specification and the model state.
     - ``+test=workload`` and ``+test=crop``, which check each beat's position, TLAST and TUSER over two stripes.
   * - DR-7
     - With chroma averaged across, pixel 1023 needs C[512], which is decoded only in the next stripe.
     - Medium
     - Across, both pixels of a pair take their co-sited chroma sample. Down, the causal average stays.
     - ``+test=cases +cases=split4k,chroma_edge``, with chroma and luma steps at x = 1016 to 1031. ``+test=backpressure``
       and ``+test=reset`` run chroma_edge too.
   * - DR-8
     - At 6 lanes a 1024-pixel tile row takes 11 rounds of about 100 cycles, 1,100 cycles against 1,024 of output.
       An 8K frame comes to 7.40 pixels per clk_d2 cycle against 7.47.
     - Medium
     - LANES is 7, the lowest count within 7 to 10 and the nearest to 50,000 cells (runs/synth_lanes.rst). At 7 lanes
       the 64 tiles of a tile row take at most 10 rounds, about 1,000 cycles against 1,024 (estimate).
     - ``FIGURE d2_pixels_per_kcycle`` of ``+test=workload`` at LANES = 7, 8000 against 7470 (runs/synth_lanes.rst),
       checked by sign-off as the goal bench_d2_pixels_per_kcycle. The workload frame is 1536 pixels wide at a read
       latency of 100 cycles. No run measures an 8K frame or the plan's 200 cycles of latency at full tready.
   * - DR-9
     - A crop top at 4t+2 averages chroma 2t and 2t+1, but chroma 2t is written to the line buffer on line 4t+1,
       which is not sent. A crop top at 4t needs chroma 2t-1 from the tile row above.
     - Medium
     - The crop applies after upsampling. The fetch starts at the tile row that holds the line above the crop top,
       and the chroma schedule runs through the line above an even crop top without sending it.
     - ``+test=crop``, with tops at 4t, 4t+1, 4t+2 and 4t+3, crops that end inside a stripe, skip a stripe or end
       inside a tile row.
   * - DR-10
     - A bit pointer straight into the 1024-bit payload buffer takes about 1,065 ps at SS (word select 410 ps, prefix
       count 170 ps, 10-bit add 270 ps) against about 844 ps of cell delay. At two cycles a residual, even 10 lanes
       give 5.3 Gsamples/s against 6.0.
     - Medium
     - The loop is a 64-bit window with a 5-bit offset. The next word is fetched outside it, the escape length is
       formed in parallel, and SLVT is allowed on it.
     - runs/place_1.rst. Placed timing at SS with scan flops and ideal clocks. After setup repair in a scratch
       session had mended the paths of the lane handshake, the worst path was the bit reader's offset register at
       -0.4 ps. runs/groute_3.rst: with the built tree and global-route parasitics at SS, the offset loop has
       +15.0 ps (lane 6). runs/full_1.rst: after detailed routing, with sign-off's extraction at SS, this loop
       (lane 6, offset[3] to offset[5]) is the worst clk_mem path at +20.6 ps.
   * - DR-11
     - A crossbar in the bank channels would send all 8 lane words to both channels, about 1,290 nets across banks 1
       and 2 against about 1,150 free M6 tracks (112%).
     - Medium
     - Lane words are steered to their bank beside the lanes, and each channel receives only its two banks' buses.
       The count over an inner bank is derived in the specification, section Floorplan.
     - runs/place_1.rst. The floorplan counts 1,312 M6 tracks over a bank, and the placement counts 439 nets across
       bank 3, 33% of them. runs/route_1.rst and runs/groute_3.rst: global route has no overflow, with M6 at
       17% and M5 at 11% of their resources, and the first detailed route converged to no violation.
       runs/full_1.rst: M6 at 16.5% and M5 at 9.0%, detailed routing with no violation after five passes.
       ``make check_floorplan`` holds the keep-outs and pin sides and passes in CI.
   * - DR-12
     - The locked size of 100,000 cells lets the size check pass up to 150,000 synthesized cells, three times the
       planned 50,000.
     - Medium
     - Not changed. The locked figure is a ceiling against runaway synthesis, since synthesis settings alone move the
       count by half. LANES is at the lowest count that carries 8K120, and even so the block is about 1.5 times the
       planned 50,000 cells.
     - runs/synth_lanes.rst: 74,186, 80,194 and 93,801 cells at 7, 8 and 10 lanes. ``make design-figures``
       (scripts/design_figures.tcl) reports the placed count against 50,000. The first placement held 76,417 cells
       (runs/place_1.rst).
   * - R2-1
     - The exported clocks are tapped at the port-register level and leave the receivers no tree delay. m_axis_aclk
       leaves at about 420 ps. A compositor that adds its own tree of 200 ps gets tready to the block 200 ps later
       than the block's sign-off assumes, so 790 ps inside the block become 590 ps, and tdata loses 200 ps of hold
       margin. No data are timed against the exported clock, and both blocks sign off clean. cfg_clk has the same
       fault.
     - High
     - Fixed. m_axis_aclk and cfg_clk are removed. div_phase[1:0] leaves from a clk_mem register that copies the
       divider, timed like any clk_mem output (30% of 938 ps), and the neighbours divide their own clk_mem in that
       phase on their own 420 ps trees (integration notes, Divider phase).
     - The bench checks div_phase against its own model of the divider on every clk_mem edge, through rst_n in
       mid-traffic and through CTRL.ABORT, and runs the stream and configuration ports on clocks it divides in that
       phase. ``make reset-four-state`` requires div_phase known and right after each release. The clock report
       gives the arrival of div_phase at its port. In full_2 (runs/full_2.rst) the bench runs pass on the RTL and
       both netlists, and div_phase leaves at 573.3 and 607.7 ps at SS with +408.6 and +374.1 ps of slack against
       its 281 ps budget. Synthesis merged the copy register with the divider in full_2, so the port is driven from
       the divider flop. Synthesis now keeps the two apart (runs/synth_apart_1.rst), and div_phase is driven by its
       own flop in the synthesized netlist. No layout has been built from that synthesis yet.
   * - R2-2
     - ABORT closed the configuration port until the datapath left reset. The output waits for the compositor to take
       the rest of its line, so while the compositor stalls, software can neither read STATUS nor act, and the two
       wait on each other.
     - High
     - The configuration port stays usable during an abort. STATUS.ABORT_BUSY shows it, and only a frame start is
       held until the datapath has left reset.
     - ``+test=abort_stall``. With tready held low, STATUS is read six times and FRAME_SIZE once during the abort, and
       a START written then is held (ABORT_BUSY and START_PENDING) and runs after the abort.
   * - R2-3
     - A START written while a frame ran had no defined outcome. It could be lost, restart the frame, or run the next
       frame with parameters rewritten under it.
     - Medium
     - One start is held and taken after the running frame's last beat has been accepted. STATUS.START_PENDING tells
       software when the registers may be rewritten. A second start is dropped and sets ERR_START.
     - ``+test=b2b``. The second frame's registers and START written during frame 1 set START_PENDING, a second
       START sets ERR_START, frame 1 keeps its own ARCACHE and ARPROT, and frame 2 reads with its own only after
       frame 1 has ended. ``+test=abort_address`` cancels a START pending at the ABORT.
   * - R2-4
     - A tile error found late (an overrun or an AXI error on a later beat) came after some of the tile's row words
       were in the row buffer, and a count of word writes could release the half before the rest was grey. The
       tile could not be turned grey as a whole.
     - Medium
     - The lane rewrites all eight row words of the tile as mid-grey before it reports the tile done. The row buffer
       counts finished tiles, not word writes.
     - ``+test=cases +cases=errors,errors_8bit,errors_axi +decerr=depth_10to8``. errors holds both overrun kinds, and
       errors_axi puts SLVERR on the last beat of a raw tile. ``+test=backpressure`` runs errors_axi under stalls.
   * - R3-1
     - The read address port was a skid buffer, but the front end offers an address only while the port register is
       empty, so the 39-bit skid register never loads. Synthesis leaves each of its flops holding its own value, the
       rtl check finds no partner for them, and sign-off falls back to random runs, which differ in cycle 0 on port
       bits that synthesis legally merged (runs/synth_apart_2.rst, runs/formal_skid_1.rst).
     - Low
     - Fixed in 250708d. The port is a plain register slice with the same ports and cycle timing and no skid
       register.
     - The rtl check on the synthesized netlist proves 18,779 of 18,779 registers with no random runs
       (runs/address_slice_1.rst). The bench's memory fails an address withdrawn or changed before arready in every
       run, ``+test=abort_address`` among them, and ``make formal-address`` proves m_axi_arvalid, m_axi_araddr and
       m_axi_arlen held until arready. Both fail on a port register that loads on every edge.
   * - R3-2
     - At reset entry the ports took transfers after the resets had asserted. A neighbour that follows div_phase got a
       divided edge while the block's divider was parked. The jump to phase 3 at each change of the registered rst_n
       also gave a neighbour's clk_d4 a period of three clk_mem cycles.
     - High
     - Fixed in 62d5446, 585e3f8 and 5e3346c. The divider holds instead of jumping to phase 3, so it only ever steps on
       by one phase or holds. div_phase announces each move one edge ahead, so div_phase + 1 is the phase of the next
       edge. The edge that asserts the resets also takes m_axi_arvalid, m_axis_tvalid, cfg_req_ready and cfg_rsp_valid
       low through gates on the reset register, and two more held edges follow it, also where rst_n falls on the edge
       that releases the resets. The release timing is unchanged.
     - ``+test=reset`` asserts rst_n in traffic at each divider phase after its mid-frame reset, with the stream and
       configuration neighbours dividing from div_phase and staying out of reset. It fails on any handshake from E3
       until cfg_req_ready rises after E14', on a neighbour clk_d2 or clk_d4 period below two or four clk_mem cycles,
       and on TLAST or TUSER high without TVALID. Every run starts with the readies high and a read offered while rst_n
       is low from power-up, and sign-off's gatesim check runs them from random starts and from all ones. The RTL
       checks fail a divided clock that rises within three clk_mem edges of the ports closing and ports that open
       with a port register full. No bench run asserts rst_n again during the release sequence. A sweep outside the
       bench that does so 1 to 24 edges after a release, at each phase, passes the RTL checks on 5e3346c and fails
       them on 585e3f8.
   * - R3-3
     - Since R3-2's held edges, two frame_control checks stopped a simulation where rst_n fell as a START or an
       ABORT took effect. They took d4_edge_next in the cycle after an edge as the sign that the edge went into
       phase 3, and a held edge after E1 drives it low. The block itself did nothing wrong.
     - Low
     - Fixed in 3c648e5, in code that synthesis does not read. The checks now require that the edge raised no
       divided clock and that the first divided edge after it raises clk_d4, held edges allowed between. The
       synthesized netlist is unchanged and full_9's layout stands (runs/full_9b.rst). The testbench's configuration
       master and stream checker judged a handshake from the port as sampled after their last edge, which E2 can
       change. They now judge it as the port stands at their edge (6f55ca2, 25ce3f0).
     - ``+test=reset`` lets rst_n fall on each of the eight clk_mem edges after a START's data word is taken and
       after an ABORT's. It stops on the checks of 2596fa7 at T+7 in both cases and passes on 3c648e5. Four
       mutants of frame_control, each moving frame_start or abort_drain to another phase, fire each of the four
       new messages (runs/full_9b.rst).
