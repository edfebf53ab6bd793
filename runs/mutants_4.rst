Frame timing in the bench (mutants_4)
=====================================

Mutant 19 of sign-off's draw holds the pointer of bank 1's write arbiter (``taken`` stuck at 0 in the logic of
``mask``), so the lowest requesting lane always wins bank 1. The pixels and their order on the ports are unchanged,
and only the cycles on which the outputs appear move. ``make fairness`` catches it from inside the block
(mutants_3), but sign-off's bench sees only the ports and the mutant survived there. We added a check of each frame's
output timing to sign-off's bench, and the mutants check now catches it.

No rule of the specification that shows at the ports is broken by the mutant. The workload still reaches 7970 pixels
per 1000 clk_d2 cycles against the bar of 7470, and the bound on a lane's wait for its bank (specification, Halves and
barrier) is visible only inside the block. The new check is therefore a cycle-exact regression check against the
frozen RTL.

Measurement
-----------

The mutant was planted in copies of the RTL in both forms, the mask-only form of sign-off's mutant 19 and the form of
``tests/mutants/compare.sh arbiter_pointer``, which holds ``choice`` as well. A probe outside the repository recorded
the clk_mem cycle of each frame's first and last beat and of the run's end, counted from the first clk_mem edge that
samples rst_n high. Both forms gave the same cycles in every run, on the bench before and after the change.

On the bench of 8c20f29 the mutant moved frames or the run's end in 7 of the 12 runs (workload, the error cases,
backpressure, crop, reset, abort_address, and the end of the seeded backpressure run). The table below is from the
bench as committed (9663100), where the random runs draw other sequences (see Stimulus). Cycles are clk_mem cycles, so
a clk_d2 cycle is two of them, and moved figures are in bold.

.. csv-table::
   :header: "Run", "Frame", "RTL first", "RTL last", "Mutant first", "Mutant last"
   :widths: 22, 8, 12, 12, 14, 14

   "1 workload", 1, 1601, 13903, "1601", "**13933** (+30)"
   "", end, , 14173, , "**14205** (+32)"
   "2 cases (depths)", 1, 1643, 3309, "1643", "3309"
   "", 2, 4287, 5875, "4287", "5875"
   "", 3, 6809, 8397, "6809", "8397"
   "", 4, 9401, 12745, "9401", "12745"
   "", end, , 13017, , "13017"
   "3 cases (errors)", 1, 1557, 11511, "1557", "11511"
   "", 2, 12441, 14117, "**12443** (+2)", "**14119** (+2)"
   "", 3, 15733, 25617, "15733", "25617"
   "", 4, 26189, 27855, "**26183** (-6)", "**27849** (-6)"
   "", end, , 28109, , "**28105** (-4)"
   "4 cases (split4k)", 1, 1645, 21485, "1645", "21485"
   "", 2, 23179, 29795, "**23181** (+2)", "**29797** (+2)"
   "", end, , 30065, , "**30069** (+4)"
   "5 backpressure", 1, 1815, 10301, "1815", "10301"
   "", 2, 12211, 24439, "12211", "24439"
   "", end, , 24713, , "24713"
   "6 crop", 1, 2437, 8759, "2437", "**8751** (-8)"
   "", 2, 10333, 16439, "**10325** (-8)", "**16425** (-14)"
   "", 3, 18271, 25235, "**18259** (-12)", "**25209** (-26)"
   "", 4, 26745, 29211, "**26723** (-22)", "**29181** (-30)"
   "", 5, 30233, 31729, "**30207** (-26)", "**31701** (-28)"
   "", 6, 34309, 48181, "**34283** (-26)", "**48165** (-16)"
   "", 7, 49705, 61405, "**49691** (-14)", "**61399** (-6)"
   "", 8, 62465, 66015, "**62455** (-10)", "**66007** (-8)"
   "", 9, 67537, 73617, "**67531** (-6)", "**73611** (-6)"
   "", 10, 75235, 75839, "**75225** (-10)", "**75825** (-14)"
   "", end, , 76109, , "**76097** (-12)"
   "7 b2b", 1, 841, 2379, "841", "2379"
   "", 2, 3135, 4045, "3135", "4045"
   "", end, , 6333, , "6333"
   "8 fullscale", 1, 335, 397, "335", "397"
   "", 2, 1931, 6025, "1931", "6025"
   "", 3, 6423, 6565, "6423", "6565"
   "", end, , 6837, , "6837"
   "9 reset", 1, 1797, 7039, "1797", "7039"
   "", 2, 12378, 17492, "**12380** (+2)", "**17494** (+2)"
   "", end, , 17762, , "**17764** (+2)"
   "10 abort_stall", 1, 5431, 11573, "5431", "11573"
   "", end, , 11845, , "11845"
   "11 abort_address", 1, 6941, 20633, "**6955** (+14)", "**20649** (+16)"
   "", end, , 20905, , "**20921** (+16)"
   "12 backpressure, seed 5", 1, 3403, 105689, "3403", "105689"
   "", 2, 108803, 119029, "108803", "119029"
   "", 3, 122403, 125977, "122403", "125977"
   "", end, , 126253, , "126253"

The mutant moves frames or the end in 6 of the 12 runs. The workload frame takes 12,332 in place of 12,302 clk_mem
cycles (6167 in place of 6152 clk_d2 cycles), and the workload figure ``d2_pixels_per_kcycle`` drops from 7989 to
7970. ``compare.sh arbiter_pointer`` finds the port signatures of 11 of 12 runs different (b2b matches), so in runs 2,
5, 8, 10 and 12 the mutant changes other outputs (AXI addresses and configuration responses) without moving a frame
boundary.

Check
-----

When a run has passed every other check, the testbench reads ``tests/timing/frames.txt`` and compares each finished
frame's first and last beat and the run's end with the rows of the run. A run is keyed by its test and case names, for
example ``test=crop,cases=crop_top_4t,...,case=workload``. A difference, a missing run, frame or end row, an unread
line or a missing file fails the run through the bench's own report::

    BENCH FAIL at 13347.506 ns: frame timing: frame 1 ran from cycle 1601 to 13933, the RTL's from 1601 to 13903
    BENCH FAIL at 13347.506 ns: frame timing: the run ended on cycle 14205, the RTL's on 14173

``make frame-timing`` (``scripts/frame_timing.sh``) builds the bench on the committed RTL, runs the twelve runs with
``+frame_timing=record`` and writes the table, with a header naming the generator and the RTL commit. It stops if
``rtl/`` differs from the commit, if a run fails, or if two runs share a key. A second run gave the same file.

Stimulus
~~~~~~~~

A cycle-exact table holds only if every run does the same thing on every netlist and from every start. Two parts of
the bench broke this:

* The memory, stream and configuration models drew from ``$urandom``, whose seed the simulator sets. Sign-off's
  gatesim reseeds it for each start, and on the RTL of 8c20f29 ``+verilator+seed+7`` moved the timing of 8 runs.
* The bench's own clk_d2 and clk_d4 took their phase from div_phase before the first release, which follows the state
  the block starts in. From an all-ones start the configuration driver then presented its first word one clk_mem
  cycle later and drew a different count of values before the release, and 8 runs moved.

Each model now draws from its own xorshift generator, seeded from ``+seed`` (1 when not given), and the header words
of the configuration driver have a generator of their own because the test's process draws them. The bench's divider
counts from zero until its model of the block's divider knows the phase at the first release, and follows div_phase
from then on. The workload, fullscale and abort_stall runs drew no random numbers that change timing and kept their
cycles. The random runs now draw other sequences than before.

With the change, the twelve RTL runs matched the table at ``+verilator+seed+1`` and ``+verilator+seed+7``, and from
all-ones and random starts (``+verilator+rand+reset+1`` and ``+2``, seeds 3 and 9). The RTL's assertions were switched
off for those starts (``+verilator+noassert``), because they judge state before reset has acted.

Results
-------

Before is mutants_3's run at 342d637, whose bench, design description and RTL are those of 8c20f29. After is
``make function JOBS=4`` at 9663100.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (342d637)
     - After (9663100)
   * - Bench runs passing on the RTL
     - 12 of 12
     - 12 of 12
   * - Mutants caught, all
     - 28 of 30
     - 29 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20
   * - Survivors
     - 1, 19, 95
     - 1, 95
   * - Coverage, lines / branches
     - 99.83% / 99.68%
     - 99.83% / 99.68%
   * - Workload, pixels per 1000 clk_d2 cycles
     - 7989
     - 7989
   * - Gatesim on the synthesized netlist
     - not run
     - 12 of 12 runs from seeds 1, 2, 3 and all ones

Sign-off's log of mutant 19 reads::

    19,all,caught,test=workload,"rtl/round_robin.sv:46: u_back_end.u_crossbar.g_bank[1].u_arbiter.taken stuck at 0 ...

It simulates the netlist that Yosys flattens from the RTL, with ``+verilator+rand+reset+1``. Apart from mutant 19, no
mutant's log shows a frame timing failure. ``make bench`` took 32 s and ``make function`` 3 min 59 s with four
threads.

The check was seen to fail on bad input. With the workload frame's last beat one cycle later in a copy of the table,
the workload run failed with ``frame 1 ran from cycle 1601 to 13903, the RTL's from 1601 to 13904``. Taking out the
reset run's rows, fullscale's end row or the table, and adding an unread line, each failed its run with its own
message. The mask-only mutant with the new bench failed 6 of 12 runs on the timing alone, as in the table above.

``make fairness`` passes 12 of 12 runs, and both compares of ``make mutant-survivors`` still pass. ``make synth``
built the synthesized netlist for gatesim in 1 min 32 s. ``signoff run --only gatesim`` passed every run on it, each
run printing the frame timing line, and stopped on the final netlist::

    ERROR gatesim      12 of 13 items passed, 124 s
            error final/build: files.odb: there is no file build/flow/final.odb

Not run
-------

* Gatesim on the final netlist, which needs ``build/flow/final.odb``. The later stages were not built for this record.
* The whole sign-off and the faults check.
* The table has no entry in the faults check. ``make lint`` covers the RTL only, and the testbench is not linted.

The check judges frame boundaries and the run's end, not every beat, so a change that keeps them (as in five of the
mutant's runs) passes it. Any change of a run's arguments, a case or a model's timing moves the table, which must then
be written again with ``make frame-timing``, and whoever does so must confirm that the move comes from the bench. With
the stimulus fixed per run, gatesim's starts still vary the block's state but no longer the stimulus.
