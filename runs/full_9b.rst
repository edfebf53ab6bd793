full_9 signed off again with the mended phase checks (full_9b)
===============================================================

Since the held edges of R3-2, two frame_control checks stopped a simulation in which rst_n fell as a START or an
ABORT took effect (design review table, R3-3). Commit 3c648e5 mends the checks. Commits 6f55ca2 and 25ce3f0 add the
reset run's sweep and make the configuration master and the stream checker judge each handshake as it stands at their
clock edge. All of this is code that synthesis does not read, so no stage ran again. full_9b is full_9's build (runs/
full_9.rst), signed off again at the new commits.

Netlist
-------

We synthesized 3c648e5 and 2596fa7 with ``make synth SYNTH_WORK=...`` (about 2 min each) and compared the netlists
(``1_2_yosys.v``) with full_9's, which was synthesized at be404d4. They differ only in the ``src`` attributes, which
give each cell's source path and line. With the attributes taken out, the three files are the same byte for byte::

    sed -E 's/\(\*[^*]*\*\)//g' 1_2_yosys.v | grep -v '^\s*$' | sha256sum
    0b7ecf835b99383e249cd2fb0fc8457eaf8e63e41113cc81f53d795e5eb98dd7   (full_9, 2596fa7 and 3c648e5)

The list of flops that store the inverse (``1_synth_inverted.txt``) is the same too. The SDC that ORFS writes after
synthesis puts the two ``set_timing_derate`` lines of fakeram_256x64 elsewhere in 3c648e5's file. The stages and
sign-off read ``constraints/cumbia_ofmt_func.sdc``, not that file. full_9's layout therefore stands.

The checks fail on bad input
----------------------------

The sweep of 6f55ca2 stops on the checks of 2596fa7. With that commit's ``rtl/frame_control.sv`` in place, the reset
run stopped at 29,419 ns, at START and T+7::

    %Error: frame_control.sv:238: Assertion failed in cumbia_ofmt_tb.dut.u_frame_control: frame_start outside a
    d4_edge_next cycle

A second build, with the START half of the sweep taken out, stopped at ABORT and T+7 with "abort_drain changed outside
a d4_edge_next cycle". Four mutants of 3c648e5 (not committed) each fire one of the four new messages, in
``+test=b2b`` or ``+test=abort_stall``:

.. list-table::
   :header-rows: 1

   * - Mutant of frame_control
     - Message
   * - frame_start loaded when d2_edge_next is high (high after edges into phases 0 and 2)
     - frame_start high after a divided clock edge
   * - frame_start loaded with launch (high after the edge into phase 1)
     - frame_start high after an edge into a phase other than 3
   * - abort_drain set in ABORT_ENTER when d2_edge_next is high
     - abort_drain changed on a divided clock edge
   * - abort_drain set in ABORT_ENTER on phase_zero (edge into phase 1)
     - abort_drain changed on an edge into a phase other than 3

Two other mutants were equivalent and fired nothing: frame_start or abort_drain loaded when d2_edge_next is low, which
with launch_armed and the abort states still gives the edge into phase 3. A third, frame_start loaded on phase_zero,
never raises frame_start, and the bench fails on a frame that does not end.

Sign-off
--------

On full_9's build, ``signoff run --record -j 12`` at 4945345 took 32 min beside a CI run::

    PASS  bench        16 of 16 items passed, 71 s
    PASS  gatesim      24 of 24 items passed, 730 s
    PASS  rtl          6 of 6 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 933 s
    SIGNOFF PASS cumbia_ofmt: 30 passed; not applicable: frozen, antenna, levels, record

It wrote the same 14 figures as full_9's record, so runs/signoff.csv is unchanged. The reset run now takes 0.56 s
(0.21 s before) and simulates 59 us.

.. list-table::
   :header-rows: 1

   * - Figure
     - full_9
     - full_9b
   * - Setup, func SS
     - +39.1 ps
     - +39.1 ps
   * - Hold, worst of both modes and all corners
     - +4.7 ps
     - +4.7 ps
   * - Power on the workload at SS
     - 71.43 mW
     - 71.43 mW
   * - bench_d2_pixels_per_kcycle
     - 7989
     - 7989
   * - Line and branch coverage
     - 99.84%, 99.69% (1,216 of 1,218 lines)
     - 99.84%, 99.69% (1,221 of 1,223 lines)
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

At 734004e, which adds this record, the whole run and the release run went side by side on the same build, each with
``-j 6``, in 25 min beside a CI run::

    signoff run signoff/cumbia_ofmt.toml -j 6 --out build/signoff/whole_b
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

    signoff run signoff/cumbia_ofmt.toml --release -j 6 --out build/signoff/release_b
    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

The own checks ran at 734004e on the final database, with the arguments that ``make signoff`` gives them and with the
netlist and databases marked old (``make -o``), so that make did not rebuild the stages for the new RTL files. All
pass with full_9's figures (7 min 46 s): scan shift (16 chains of 1,184 to 1,185 flops, 1,377 shifts), four-state
reset, clock tree at SS (clk_mem 313.7 / 332.9 / 373.7 ps, skew 60.0), the integration reports at SS and FF, design
figures, known risks (crossbar +214.4 ps into its registers and +568.1 ps to the banks) and the floorplan and scan
targets. ``bash .ci/run`` passed 13 of 13 steps in fresh clones at 4945345 and at 734004e.

Not run again: the stages, the views and ``make check-model``, whose inputs did not change.
