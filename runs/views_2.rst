Liberty models from the block's own timing on full_2 (views_2)
==============================================================

This run rewrote the data arcs of the Liberty models, added an early library and a shift-mode model at SS and FF,
and made ``make check-model`` time its top level by the rules that the integration notes now give. Everything ran on
the final database of full_2. The model step (flow/final.tcl, step model, with flow/model_arcs.tcl) ran by hand with
openroad on 3 threads, one session per corner and mode, in a build folder of its own that links full_2's database.
The func sessions extracted the SPEF of their corner again, and the shift sessions read it. ``make views`` then ran
with ``-o`` on every stage file, so that no stage could start, and copied the views into views/. Their header names
design commit 3cb896a.

Before
------

``make check-model`` with full_2's own models and the check of commit eee1423 failed at both corners in both modes.
The worst lines at SS were::

    MODEL FAIL at SS in func mode: axi_in setup: model and block differ by 35.2 ps at m_axi_arready
    MODEL FAIL at SS in func mode: axi_out hold: model and block differ by 16.4 ps at m_axi_arvalid
    MODEL FAIL at SS in func mode: stream setup: 261 ports have no arc in the model, m_axis_tlast first
    MODEL FAIL at SS in func mode: config setup: 68 ports have no arc in the model, cfg_req_ready first
    MODEL FAIL at SS in shift mode: scan setup: 33 ports have no arc in the model, scan_en first

Causes and fixes
----------------

write_timing_model relates arcs only to clocks that start at a port, leaves the derates out and gives each output
edge a single delay, that of its latest path. The model step now keeps its pins, capacitances and clock tree arcs,
and replaces every data arc with one measured on the routed block with the block's own constraints. A setup arc is
the late data delay plus the setup time less the early clock latency, and a hold arc the reverse. The clock-to-output
delays are measured at eight loads from 0 to 80 fF, the budgets' 4, 6 and 10 fF among them, with the latest in the
late library and the earliest in the early one. The timer keeps the load of its first reduction of a net, so the
SPEF is read again after each set_load. Without that, every load up to 7.2 fF on m_axi_arvalid gave the same delay.

Every arc counts from the mode's clock pin. A register on clk_d2 or clk_d4 is reached from clk_mem through the
divider and its clock mux, so the stream and configuration ports now have arcs from clk_mem. The top level of the
check, like the chip level in the integration notes, times these ports with the division as multicycle and the
divided clock's uncertainty. The block's own timing takes back the pessimism of the divider path that a port register
shares with its budget's reference register, 29.9 ps on clk_d2 and 27.8 ps on clk_d4 at SS. The check's budgets now
carry that credit, because the ideal clock of the top level has no such path.

The arcs carry the block's derates, and the top level sets a derate of 1.0 on the block's instance. The shift-mode
models come from sessions with the shift constraints and relate every port to scan_clk.

The early arc of m_axi_arvalid came from the single delay. For a rising m_axi_arvalid at the budget's load the old
model gave 604.8 ps, and the top level's early derate made it 574.5 ps from the clock pin. The block's earliest
arrival is 558.1 ps (559.7 ps at the port, 1.6 ps of it before the clock pin), because its early timing has the early
slews as well as the early derate. These count most on this port, whose register drives 12.7 fF at a late slew of
164 ps. The early library now has 558.1 ps.

A first version measured each arc from the first pin behind the port. Its check passed in func mode (at most 1.2 ps
on m_axi_rdata[200] at SS) and failed in shift mode::

    MODEL FAIL at SS in shift mode: scan hold: model and block differ by 2.5 ps at scan_en
    MODEL FAIL at FF in shift mode: scan hold: model and block differ by 2.4 ps at scan_in[1]

The timer puts a port's driver and the wire behind it into one delay, and scan_clk's pin lies about 50 um from its
first buffer. At SS the block's scan_clk reaches that buffer 10.8 ps after the edge, where a top level with the same
driver and the pin's capacitance has it at the pin after 8.5 ps. Each arc now counts from the arrival that such a
top level gets at the pin, found in an sta session on the write_timing_model output, and the wire stays inside the
arc.

After
-----

``make check-model`` on full_2's final database and SPEFs with the committed views passed at both corners in both
modes, and the shift mode now compares every interface::

    MODEL PASS at SS in func mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at SS in shift mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at FF in func mode: every port within 1.0 ps or 1.0% of its slack
    MODEL PASS at FF in shift mode: every port within 1.0 ps or 1.0% of its slack

The largest difference over the ports of each interface, model less block, in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Before, setup / hold
     - After, setup / hold
   * - AXI inputs (260)
     - SS
     - +35.2 / +26.0
     - 0.0 / 0.0
   * - AXI outputs (48)
     - SS
     - +3.1 / +16.4 (m_axi_arvalid)
     - 0.0 / 0.0
   * - Stream (261)
     - SS
     - no arc
     - 0.0 / 0.0
   * - Configuration (68)
     - SS
     - no arc
     - 0.0 / 0.0
   * - rst_n
     - SS
     - +25.4 / +20.5
     - 0.0 / 0.0
   * - div_phase (2)
     - SS
     - +2.3 / +21.5
     - 0.0 / 0.0
   * - AXI inputs
     - FF
     - +21.7 / +16.8
     - 0.0 / 0.0
   * - AXI outputs
     - FF
     - +2.1 / +9.4 (m_axi_arvalid)
     - 0.0 / 0.0
   * - Stream, configuration
     - FF
     - no arc
     - 0.0 / 0.0
   * - rst_n
     - FF
     - +15.7 / +13.5
     - 0.0 / 0.0
   * - div_phase
     - FF
     - +1.4 / +10.8
     - 0.0 / 0.0
   * - Scan in shift mode (33)
     - SS, FF
     - no arc
     - 0.0 / 0.0
   * - Other ports in shift mode
     - SS, FF
     - not compared
     - 0.0 / 0.0

The block's own worst slacks are those of full_2, among them an AXI input hold of -13.8 ps at FF (m_axi_rdata[151])
and -2.6 ps on scan_in[11] in shift mode at FF, which the model reproduces.

A model session takes 14 to 18 minutes on 3 threads with a peak of 1.9 GB, about 6 minutes of it in the eight SPEF
reads of the load table. The check's four flat sessions of the block took about 6 minutes each on 3 threads, and its top levels 10
seconds together.

A changed arc
-------------

``tests/faults/scale_arc.py`` scaled the rising delays of m_axi_arvalid by 1.2 in a copy of the late SS model, and
the check at SS in func mode gave::

    MODEL FAIL at SS in func mode: axi_out setup: model and block differ by -120.3 ps at m_axi_arvalid

The same is now a sign-off [[fault]] entry, on one corner and mode to keep it to one flat session.
``signoff validate`` reads the file without error. The faults check itself was not run.

Not checked
-----------

- Loads other than the budgets' and drivers other than BUFx4_ASAP7_75t_L. The tables hold measured points from 0 to
  80 fF, and the wire inside the input arcs was measured with that driver.
- The clock tree arcs of the clock pins, which come from write_timing_model as before.
- A chip level's own common-path credit, and whether tools other than OpenSTA read the early library as the min
  library.
- ``make views`` through the final stage, since the model step ran by hand, and the rebuilt and faults checks of
  sign-off on these views.
- The TT corner, which has no model.
