Survivors of the mutants check (mutants_2)
==========================================

Sign-off's mutants check draws 30 mutants over the RTL and 20 more in control logic and runs the twelve bench runs
on each. With the bench of commit c2d3760, ``make function`` caught 27 of 30 and 18 of 20, and five mutants survived.
We added two bench checks, which kill two of them, and compared two more with the RTL run by run. The last one changes
only the timing of the outputs and stays a survivor.

``make function`` at commit d10f715 (bench with both new checks, RTL unchanged) drew the same 50 mutants:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (c2d3760)
     - After (d10f715)
   * - Mutants caught, all
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control
     - 18 of 20
     - 19 of 20
   * - Survivors
     - 1, 12, 19, 95, 100
     - 1, 19, 95
   * - Workload, pixels per 1000 clk_d2 cycles
     - 7989
     - 7989
   * - Coverage, lines / branches
     - 99.83% / 99.68%
     - 99.83% / 99.68%

Every one of the twelve runs passes on the RTL. The fullscale run now ends at 6.4 us of simulated time in place of
1.2 us, and all twelve runs took 5.8 s together.

Killed
------

**Mutant 12, the capture condition of the configuration response skid buffer** (inverted, in u_cfg_decoder.u_response).
The skid register then loads in every cycle except the one in which it should capture. A second read that arrives
while the first response waits on cfg_rsp_ready comes back with whatever response stands in front of the skid buffer
when the port moves again, here the value of the read behind it. The interface specification (Configuration network) lets several reads be in flight, since responses come in
request order and cfg_req_ready only falls once the response path is full. The bench issued one read at a time, so the
skid register was never used.

The register checks of run 2 now post ten reads back to back while the configuration driver holds cfg_rsp_ready low
for 24 clk_d4 cycles. Neighbouring reads name registers of different values (ID, FRAME_SIZE, FORMAT, the base and
crop registers after they were written with ones). The check also fails if every read is taken during the hold or a
response is taken while cfg_rsp_ready is low. On the mutant, sign-off's log of run 2 reads::

    BENCH FAIL at 661.759 ns: read 2 of 10 in flight: register 008 reads 03ff07f3, expected 3fff3fff

**Mutant 100, the stripe-start constant** (bit 1 of the 64 in ``stripe_index + 21'd64`` inverted, in the header walk
of tile_fetcher). The earlier note that it matters only for widths the format does not allow was wrong. At each stripe
end the start index then grows by 66 tiles in place of 64, and the next stripe's header run starts from the old start
plus 64. The two extra tiles per stripe lie below a header beat (row index bits 1:0) until they add up to four, so
stripes 1 and 2 still read the right beats and stripe 3 reads its headers one beat (four tiles) too far on. It shows
on every frame that walks four stripes or more, which needs a WIDTH above 3072. No case is wider than 2048.

The fullscale run now also sends a 4096x4 frame of raw 8-bit tiles, built in the bench like the typed full-scale
frame. Chroma is flat in each tile and set from the tile number, so tiles four apart differ, and the expected beats
come from the interface specification's rules. On the mutant the first beat of stripe 3 (beat 1536) fails::

    BENCH FAIL stream at 4716.030 ns: frame 1 beat 1536 (line beat 0): pixel 0 got 555dc4c4 expected 5551c0c0

Argued equivalent
-----------------

``make mutant-survivors`` builds the bench on the RTL and on a copy with the mutant in it, runs all twelve runs on both
and compares a signature of every block output (AXI address and ready, stream, configuration, div_phase, scan_out) on
every clk_mem edge. The target fails on a difference in any run. It also counts, on the RTL, how often the condition
that the mutant needs came up. The check fails on mutant 19 (below), which changes only the timing. The
comparison is simulation, not proof. What each argument assumes is stated with it.

**Mutant 1, a barrier request on bank 3** (lane_open[2] stuck at 1 in bank 3's request). The mutant differs from the
RTL only when lane 2 offers a word for tile line 3 while the barrier of its oldest tile is closed. We argue that this
cannot happen. It assumes the following:

* A tile's row words leave a lane in tile-line order, and its first word is always for line 0 (bank 0). This holds for
  decoded tiles, since the luma is in raster order, and for the grey rewrite of a bad tile, which sends lines 0, 0, 1,
  1, 2, 2, 3, 3.
* A word is taken only while the barrier is open, so a line-3 word can only be offered after the tile's line-0 word
  has passed an open barrier.
* Once open for a tile, the barrier stays open until that tile reports done. A half closes only when it is released,
  after every tile of its row has finished (specification, Halves and barrier), and tile_order looks at the next tile
  only from the cycle after tile_done, in which the lane offers no word (an RTL assertion).
* frame_start comes only while the datapath is idle, and an abort resets the lanes and tile_order together.

On the RTL, words waited at a closed barrier in 11 of the 12 runs, 918,366 lane cycles in all (625,683 in the last
backpressure run), and every one of them was for tile line 0. The signatures of all twelve runs match.

**Mutant 95, the formatter's idle flag** ('count == 0' stuck at 1 in the formatter's quiet, so a beat in its input
FIFO is ignored). The flag has one load, line_idle in the back end, where it is ANDed with the row buffer's quiet. It
differs from the RTL only while a beat waits in the FIFO with the pixel stage empty. Each such beat was read from the
row buffer against a credit that returns only when the formatter pops the beat, so the row buffer's credit is below 4
from the issue to the pop. Its quiet, loaded on the clk_mem edge midway before the clk_d2 edge that samples line_idle,
is then low, and line_idle is the same with or without the mutant. This assumes the credit accounting that the row
buffer's assertions check (no read without credit, no credit returned twice) and that the formatter's reset and the
row buffer's come from one register.

On the RTL the condition came up 74 times over the twelve runs (39 in the crop run, 2 in abort_stall around its abort
drain), and the row buffer's quiet was low each time. The signatures of all twelve runs match.

Survivor
--------

**Mutant 19, the fairness pointer of bank 1's arbiter** (taken stuck at 0, so the pointer never moves past a grant).
The arbiter of bank 1 then always picks the lowest requesting lane, so the order of bank-1 writes and the cycles on
which the lanes go on change. The data, their order on the ports and every register read are unchanged, and all twelve
runs pass. The timing differs: the workload takes 6167 in place of 6152 clk_d2 cycles (7970 against 7989 pixels per
1000 cycles, bar 7470), and ``tests/mutants/compare.sh arbiter_pointer`` finds the signatures of 11 of the 12 runs
different from the RTL's (b2b matches).

Neither specification bounds the order in which lanes are served or the time a lane waits for its bank, so no check
drawn from them fails on this mutant. Killing it would need a cycle-exact reference of the output timing. We leave it
as a survivor.

Not checked
-----------

* Mutants 1 and 95 are argued and compared in simulation, not proved. A proof of mutant 95 was tried with SymbiYosys
  on the row buffer and two output formatters (the RTL's and the mutant) under the block's clock_reset, with the
  banks' read data left free. abc pdr reached frame 90 in 25 minutes without a result, and smtbmc k-induction at
  depth 40 failed in the induction step from a state that a reset cannot reach (credit out of step with the
  pipeline). A proof needs the credit invariant stated as an auxiliary invariant, which we did not write. The files were not kept.
* No mutant of sign-off's draw was run on the netlists.
