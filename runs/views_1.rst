Hand-off views and the Liberty model check on the flow5 set (views_1)
=====================================================================

This run tried ``make views``, the rebuilt check and ``make check-model`` on the final files of the flow5 build
(final.odb, final.lef, final_SS.lib, final_FF.lib, both SPEFs, final_func.sdc, final_shift.sdc, final.gds and
final.v), copied into a build folder of their own. That design still had the forwarded clocks m_axis_aclk and cfg_clk
and no div_phase, so the block was timed with the constraints of commit 7ac69a2. By the stage logs of that build, the
SS model was written again after the routed SPEF was read back into the timer, and the FF model was written before
that fix, with no wire parasitics.

Views
-----

``make views FLOW_BUILD=build/flow5`` ran with ``-o`` on final.odb, both models, final_shift.sdc and final.gds, so
that no stage of the flow could start. It wrote the five headed views and the four links, and copied the five into
views/. Every header named design commit f737c0e, the commit that added flow/views.mk.

``signoff run signoff/cumbia_ofmt.toml --only rebuilt -D flow=flow5`` passed 5 of 5 items. With the commit in the
header of the committed LEF and SS Liberty altered, the LEF failed (``differs from build/flow5/views/cumbia_ofmt.lef``)
and the Liberty still passed, because sign-off ignores Liberty comments. After six later commits of scripts,
documents and sign-off files, ``make views`` rebuilt nothing and the header still named f737c0e. The views of this
run were not committed.

Liberty model against the block
-------------------------------

``make check-model`` timed the flat block (final.odb with the SPEF of the corner and the block's SDC) and the model in
a top level with the same budgets, drive, loads, uncertainty and global derates. The four flat sessions took 23
minutes on 2 threads, with a peak of 1.7 GB, and are kept for later runs of the check. Slacks in ps, at the interface's
worst port in the block, and the largest difference (model less block) over all its ports:

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Setup, block / model
     - Largest difference
     - Hold, block / model
     - Largest difference
   * - AXI inputs (260)
     - SS
     - 114.4 / 148.2 (m_axi_arready)
     - +33.8
     - 24.2 / 40.8 (m_axi_rdata[45])
     - +22.2
   * - AXI outputs (48)
     - SS
     - 191.6 / 193.9 (m_axi_arprot[2])
     - +2.9, within 1%
     - 128.8 / 142.8 (m_axi_rready)
     - +19.3
   * - rst_n
     - SS
     - 417.7 / 441.9
     - +24.3
     - 53.4 / 72.9
     - +19.5
   * - AXI inputs
     - FF
     - 280.2 / 291.0 (m_axi_arready)
     - -47.7
     - 5.1 / 58.6 (m_axi_rdata[45])
     - +78.8
   * - AXI outputs
     - FF
     - 332.9 / 537.3 (m_axi_arprot[2])
     - +204.4
     - 60.2 / -21.6 (m_axi_rready)
     - -170.1
   * - rst_n
     - FF
     - 513.1 / 464.0
     - -49.0
     - 20.6 / 100.7
     - +80.1
   * - Stream (261), configuration (68)
     - SS, FF
     - no arc in the model
     -
     - no arc in the model
     -
   * - Scan in shift mode (33)
     - SS, FF
     - no arc in the model
     -
     - no arc in the model
     -

The check failed at both corners, in both modes. We found four causes:

- The model's arcs carry no derate. With the derates set to 1.0 in both the block and the top level, the SS
  differences fell to +4.4 and -3.9 ps on the AXI inputs and +2.5 and -2.0 ps on rst_n. A chip level that applies
  its derates to the model gets the clock-to-output delays about right, but not the setup and hold of the inputs.
- The early clock-to-output arc of m_axi_arvalid is about 20 ps later than the block's earliest path, with or
  without derates. This has not been traced further.
- write_timing_model gives arcs only toward clocks that enter at a port. clk_d2 and clk_d4 start at the clock muxes
  inside the block, so the stream and configuration ports have none. The present design has the same clocks.
- The model is written in func mode only, so the scan ports have no shift-mode arcs.

The FF model of this set was also written without the wires, and its differences reach 204 ps. The SS figures are
therefore the ones that describe the model's method.

A changed arc
-------------

``tests/faults/scale_arc.py`` scaled the rising delay table of m_axi_arvalid by 1.2 in a copy of the SS model, and
the check ran on it with ``MODEL_DIR`` pointing at the copy. The AXI output setup went from +2.9 ps, within the
tolerance, to::

    MODEL FAIL at SS in func mode: axi_out setup: model and block differ by -116.7 ps at m_axi_arvalid

The same scaling is not yet a sign-off [[fault]] entry. Sign-off rejects a fault whose command fails without the
fault, which ``make check-model`` does on every model so far, so the entry waits for a model that agrees.

Not checked
-----------

- The div_phase interface, which this design does not have. The check reports it as a failure.
- The sign-off faults check, for the reason above. ``make signoff`` does not run ``make check-model`` either (23
  minutes on two threads, and it fails on the present model); it is run by hand.
- ``make views`` through the final stage, and the rebuilt check on a full run's build folder.
- The GDS, netlist and SPEF views, which are links to the final stage's files and were not opened.
