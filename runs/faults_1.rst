Faults for the own checks (faults_1)
====================================

The project's own checks now each have a sign-off ``[[fault]]`` entry, except the clock-tree check and the model
check. The faults check plants each fault in a copy of the project and its build, runs the entry's command on the
clean copy, where it must pass, and on the faulty copy, where it must fail and print the entry's line. Every fault is
a script under ``tests/faults/`` that edits one built file in place. The printed lines below are from the flow5 run
where it judged the entry, and from the run on the present pieces otherwise.

.. list-table::
   :header-rows: 1

   * - Entry
     - Check
     - Bad input
     - Line printed on the faulty copy
   * - scan_link_cut
     - scan-shift on final.odb
     - SI of the first scan flop in the database left open
     - ``SCAN FAIL: chain 2 from scan_in[2] does not end at scan_out[2]: net _013982_ reaches 0 chain elements``
   * - reset_park_dropped
     - reset-four-state on the synthesized netlist
     - drivers of ``divider_next`` replaced by a plain increment (a BUFx2 and an XOR2 on the divider's QN)
     - ``RESET FAIL: release 0: div_phase xx after edge 1 of the release, expected 3``
   * - slvt_share_raised
     - design-figures on final.odb
     - LVT cells swapped to their SLVT twins in database order until 36% are SLVT
     - ``FAIL slvt_share: 36.00% of 81920 standard cells, 35% at most``
   * - pin_wrong_edge
     - check_floorplan on final.odb
     - rst_n moved from the south edge to the same x on the north edge
     - ``FAIL pins: 693 ports, 1 off their side or above M7, 40 supply pin shapes on M7 {rst_n (north, M5)}``
   * - m7_strap_removed
     - ir-placed on 7_detail_place.odb
     - westmost VDD strap on M7 (x = 11.3 um) removed with its 15 vias and its pin shape
     - ``IR FAIL VDD 235.63 mV 37.40% (limit 2.0%) at x = 3.0 um, y = 148.8 um``

Build folder
------------

The latest complete final build is flow5 (full_1, RTL 15aacf4), of the older design with the forwarded clocks
m_axis_aclk and cfg_clk and no div_phase. Its final.odb, final.v and both SPEFs were copied to ``build/flow`` with
full_1's synthesized netlist. flow5 has no placed database with the present grid, so the present build's
``7_detail_place.odb`` was copied beside them for ir-placed, and the instances.tsv of full_1's sign-off power check to
``build/power/full_1.tsv``. A fresh build folder has no such table, so the ir-placed entry was taken out of the
sign-off configuration after this run. Its fault script stays in ``tests/faults``.

By hand
-------

Each command was first run by hand from the worktree on a clean and a faulty copy, one thread each:

.. list-table::
   :header-rows: 1

   * - Check
     - Clean input
     - Clean
     - Faulty
   * - scan-shift
     - flow5 final.odb
     - trace passes, bench does not compile (div_phase), 47 s
     - not run
   * - scan-shift
     - present 7_detail_place.odb
     - ``SCAN PASS: 16 chains, 1355 shifts``, 3 min 26 s
     - ``SCAN FAIL: chain 2 ...``, 8 s
   * - reset-four-state
     - present synthesized netlist
     - ``RESET PASS``, 36 s
     - ``RESET FAIL: 4798 failures``, 35 s
   * - design-figures
     - flow5 final.odb
     - ``PASS slvt_share: 5.90% of 81920 standard cells``, 29 s
     - ``FAIL slvt_share: 36.00%``, 25 s
   * - check_floorplan
     - flow5 final.odb
     - ``check_floorplan: all passed``, 71 s
     - ``check_floorplan: 1 failed``, 75 s
   * - ir-placed
     - present 7_detail_place.odb
     - ``IR PASS VDD 4.46 mV 0.71%``, 2 min 52 s
     - ``IR FAIL VDD 235.63 mV 37.40%``, 2 min 40 s

Faults check on flow5
---------------------

``signoff run signoff/cumbia_ofmt.toml --only faults --out build/so_faults -j 2``::

    ERROR faults       3 of 5 items passed, 409 s
            error reset_park_dropped: the command fails without the fault: .../tb/reset_four_state_tb.sv:21: error: port ``div_phase'' is not a port of dut.
            error scan_link_cut: the command fails without the fault: .../tb/scan_shift_tb.sv:21: error: port ``div_phase'' is not a port of dut.

Both benches connect div_phase, so neither compiles on the older netlist. The scan trace itself passed on the clean
copy (16 chains of 1,162 to 1,163 flops). No other cause stopped these two entries.

Faults check on the present pieces
----------------------------------

The same command was run again with ``build/flow`` holding only the present build's ``7_detail_place.odb``, once
under that name and once as ``final.odb``, and its synthesized netlist. flow5's files were moved aside for the run and
put back afterwards::

    PASS  faults       5 of 5 items passed, 432 s

There the scan shift simulation passed on the clean copy (``SCAN PASS: 16 chains, 1355 shifts``), the four-state test
passed, and the SLVT fault swapped 22,994 cells to reach 26,154 of 72,649.

Times
-----

Seconds per step, from the start and end of each step's log. A fault's clean and faulty steps run one after the other,
two faults at a time. Between a fault's clean step and its build step, where the faulty copy is made, 0 to 4 s
passed.

.. list-table::
   :header-rows: 1

   * - Entry
     - flow5: clean / build / faulty
     - Present pieces: clean / build / faulty
   * - scan_link_cut
     - 32 (fails) / - / -
     - 194 / 1 / 7
   * - reset_park_dropped
     - 9 (fails) / - / -
     - 34 / 1 / 37
   * - slvt_share_raised
     - 17 / 19 / 24
     - 5 / 5 / 5
   * - pin_wrong_edge
     - 72 / 6 / 77
     - 12 / 1 / 13
   * - m7_strap_removed
     - 157 / 1 / 170
     - 151 / 1 / 154
   * - Whole check
     - 409
     - 432

The flow5 run took 6 min 50 s with a peak of 1.6 GB, and the other 7 min 14 s. ir-placed runs on one thread
(``NUM_CORES=1``), so two faults at a time stay on two threads.

Choice of the grid fault
------------------------

Every strap on M7 is a shape of the single VDD pin, and the analysis feeds the grid there. On the present placement:

- The VDD strap over the fetch FIFO column left the register-file grid with no other connection. The analysis
  stopped with ``PSM-0069 Check connectivity failed on VDD``, which is a crash and not a catch.
- A strap removed with its vias but not its pin shape stopped on the same error.
- With its pin shape removed too, the strap at x = 32.9 um left the drop at 0.71%, and the westmost at x = 11.3 um
  raised it to 37.40%. The rows between the west core edge and the fetch FIFO column have no other strap on M7.
- The westmost VDD strap on M5 (x = 7.6 um) gave 8.98 mV, 1.43%, which still passes.

The clean placement reads ``IR PASS VDD 4.46 mV 0.71%`` and ``IR PASS VSS 4.71 mV 0.75%``.

Clock-tree check
----------------

The clock-tree check fails on full_1's final database (200 of 16,970 clk_mem sinks under 310 ps and one clk_d2 sink
at 373.1 ps, with the routed SPEF at SS), and no complete build passes it, so it has no entry. The fault
``tests/faults/delay_clock_leaf.tcl`` puts eight BUFx2 in series before the leaf buffer with the most registers. On a
copy of the present build's ``8_cts.odb`` with the placement estimate, the check already fails without the fault,
with every sink below its window (clk_mem 199.9 to 265.3 ps). The fault moved the 21 registers of
``clkbuf_4_5_0_g_lane[1].u_decode_lane.u_recon_lane.luma_clk`` by 143.2 ps on average:

.. list-table::
   :header-rows: 1

   * - 8_cts, SS, placement estimate
     - clk_mem min / mean / max (ps)
     - Skew (ps)
   * - Clean
     - 199.9 / 234.9 / 265.3
     - 65.4
   * - Leaf delayed
     - 199.9 / 235.1 / 365.0
     - 165.1

Not checked
-----------

- The scan and reset entries on a complete build with div_phase. On the present pieces the scan check read a placed
  database, not a routed one.
- A fault that only the shift simulation sees. The open SI is caught by the chain trace before the simulation runs.
- The clock-tree entry, for the reason above, and check-model, which fails on the clean model.
