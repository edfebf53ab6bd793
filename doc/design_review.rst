Cumbia-OFMT design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases through it and
recomputing its budgets. Rows DR-1 to DR-12 are the faults that this review showed. The changes that followed were
reviewed the same way, and rows R2-1 to R2-4 are the faults found then.

Bench runs are named by the testbench's test argument (``test=NAME``). Scripts are under ``scripts/`` and run records
under ``runs/``. Coverage that is not in place yet is marked planned.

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
     - clk_d2 leaves on m_axis_aclk and clk_d4 on cfg_clk, each a generated clock on its port. rst_n is synchronous to
       clk_mem and registered without a synchronizer, and the reset sequencer fixes the divider phase.
     - Four-state reset run (planned). Sign-off timing of both modes with the forwarded clocks defined (planned).
       Bench run reset.
   * - DR-2
     - AXI bursts crossed 4 KB. A 4-beat payload at beat 127 of a page covers bytes 4064 to 4191. On an 8K frame the
       headers of stripe 0, tile row 1 span bytes 3840 to 4351.
     - High
     - The fetcher splits every read at 4 KB. FIFO credit and the distributor count beats per tile, not bursts.
     - Bench run split4k. The testbench's memory fails any burst that crosses 4 KB.
   * - DR-3
     - ABORT broke both master handshakes. tvalid dropped without a handshake and left a line without TLAST. An
       offered address was withdrawn, or its data returned after the datapath reset. A start written during the drain
       was lost or half run.
     - High
     - An address already offered completes and its data count in the drain. The output finishes the line it has
       started, ending with TLAST, and then the datapath resets. A start written during the abort is held (R2-2).
     - Bench run abort, with the ABORT in a tready-low stall in mid-line, with arvalid high and arready low, and a
       configuration access and a start in the first cycle after the abort.
   * - DR-4
     - rst_n in mid-frame left about 50 read beats in flight. Their data returned after release and were taken as the
       header reads of the next frame.
     - Medium
     - rst_n also resets the fabric side of the AXI port under the ARESETn rules, as the interface specification
       states.
     - Bench run reset. rst_n in mid-frame resets the testbench's memory too, a new frame starts in the first cycle
       after reset, and every pixel is checked.
   * - DR-5
     - Requantizing 10 to 8 bits gave (v + 2) >> 2 = 256 for v = 1022 and 1023, which wraps or carries into the next
       channel. A model written from the same rule would agree with the RTL.
     - Medium
     - Clamp to 255 after rounding, in the interface specification, the model and the RTL.
     - Bench run fullscale, against pixel words typed from the rule. Bench run depths.
   * - DR-6
     - Frame raster order at 8K needs 7,680 row words in ping-pong (two tile rows of 960 words a line) against the
       1,024 of the four banks.
     - High if unstated
     - None to the memories. Output is in raster order within each 1024-pixel stripe, with TLAST per stripe line,
       TUSER[0] per frame and TUSER[1] per stripe, as the interface specification and the model state.
     - Bench runs workload and crop, which check each beat's position, TLAST and TUSER over several stripes.
   * - DR-7
     - With chroma averaged across, pixel 1023 needs C[512], which is decoded only in the next stripe.
     - Medium
     - Across, both pixels of a pair take their co-sited chroma sample. Down, the causal average stays.
     - Bench run chroma_edge, with chroma and luma steps at x = 1016 to 1031.
   * - DR-8
     - At 6 lanes a 1024-pixel tile row takes 11 rounds of about 100 cycles, 1,100 cycles against 1,024 of output.
       An 8K frame comes to 7.40 pixels per clk_d2 cycle against 7.47.
     - Medium
     - LANES is set nearest 50,000 cells within 7 to 10. It is 8 as planned.
     - Bench run workload, whose d2_pixels_per_kcycle must reach 7470 (sign-off goal bench_d2_pixels_per_kcycle).
   * - DR-9
     - A crop top at 4t+2 averages chroma 2t and 2t+1, but chroma 2t is written to the line buffer on line 4t+1,
       which is not sent. A crop top at 4t needs chroma 2t-1 from the tile row above.
     - Medium
     - The crop applies after upsampling. The fetch starts at the tile row that holds the line above the crop top,
       and the chroma schedule runs through the lines that are not sent.
     - Bench run crop, with tops at 4t, 4t+1, 4t+2 and 4t+3 and a crop that ends inside a stripe.
   * - DR-10
     - A bit pointer straight into the 1024-bit payload buffer takes about 1,065 ps at SS (word select 410 ps, prefix
       count 170 ps, 10-bit add 270 ps) against about 844 ps of cell delay. At two cycles a residual, even 10 lanes
       give 5.3 Gsamples/s against 6.0.
     - Medium
     - The loop is a 64-bit window with a 5-bit offset. The next word is fetched outside it, the escape length is
       formed in parallel, and SLVT is allowed on it.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty, with the loop paths listed in the run
       record of the first placement (planned).
   * - DR-11
     - A crossbar in the bank channels would send all 8 lane words to both channels, about 1,290 nets across banks 1
       and 2 against about 1,150 free M6 tracks (112%).
     - Medium
     - Lane words are steered to their bank beside the lanes, and each channel receives only its two banks' buses.
       The count over an inner bank is derived in the specification, section Floorplan.
     - Crossing counts printed by the floorplan stage. Congestion and overflow in the run record of the first global
       route (planned). scripts/check_floorplan.* (planned).
   * - DR-12
     - The locked size of 100,000 cells lets the size check pass up to 150,000 synthesized cells, three times the
       planned 50,000.
     - Medium
     - Not changed. The locked figure is a ceiling against runaway synthesis, since synthesis settings alone move the
       count by half. The planned size is held by LANES and by our own count of placed cells against 50,000.
     - Cell count in each run record and in the README's table of targets (planned).
   * - R2-1
     - The exported clocks are tapped at the port-register level and leave the receivers no tree delay. m_axis_aclk
       leaves at about 420 ps. A compositor that adds its own tree of 200 ps gets tready to the block 200 ps later
       than the block's sign-off assumes, so 790 ps inside the block become 590 ps, and tdata loses 200 ps of hold
       margin. No data are timed against the exported clock, and both blocks sign off clean. cfg_clk has the same
       fault.
     - High
     - Open. The fix considered is to export the divider phase, timed on clk_mem, in place of the clocks. Until then
       the integration notes require the receivers' port registers to be clocked at the same 420 ps insertion from
       the clk_mem source, not through a tree hung from m_axis_aclk or cfg_clk. The interface is not changed yet.
     - None in the block's own sign-off, which cannot see it. scripts/check_clock_tree.* will report the insertion at
       m_axis_aclk and cfg_clk (planned). The receivers' side is checked only at chip level.
   * - R2-2
     - ABORT closed the configuration port until the datapath left reset. The output waits for the compositor to take
       the rest of its line, so while the compositor stalls, software can neither read STATUS nor act, and the two
       wait on each other.
     - High
     - The configuration port stays usable during an abort. STATUS.ABORT_BUSY shows it, and only a frame start is
       held until the datapath has left reset.
     - Bench run abort.
   * - R2-3
     - A START written while a frame ran had no defined outcome. It could be lost, restart the frame, or run the next
       frame with parameters rewritten under it.
     - Medium
     - One start is held and taken after the running frame's last beat has been accepted. STATUS.START_PENDING tells
       software when the registers may be rewritten. A second start is dropped and sets ERR_START.
     - Bench run restart (planned). Bench run cfg_during_frame for parameter writes while BUSY (planned).
   * - R2-4
     - A tile error found late (an overrun or an AXI error on a later beat) came after some of the tile's row words
       were in the row buffer, and a count of word writes could release the half before the rest was grey. The
       tile could not be turned grey as a whole.
     - Medium
     - The lane rewrites all eight row words of the tile as mid-grey before it reports the tile done. The row buffer
       counts finished tiles, not word writes.
     - Bench run errors.
