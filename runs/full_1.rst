First full pass to GDS and sign-off (full_1)
============================================

We took the frozen RTL (15aacf4) from placement to GDS and ran the whole `signoff run` on it, both modes at SS, TT
and FF. The tree, scan reorder, repair, global route and detailed route came from ``make final`` at flow commit
1a25487, starting from the place_4 database. The ECO stage of that commit failed (see below), so the final views and
the GDS were written by ``flow/final.tcl`` of the same commit from a copy of the routed database ``10_route``, in a
build folder of their own. The run therefore has no ECO round. The sign-off configuration is the one committed with
this record, run as ``signoff run signoff/cumbia_ofmt.toml -D flow=flow5 --record -j 6``.

Verdict::

    SIGNOFF FAIL cumbia_ofmt (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every miss stands in ``signoff/pending`` with its figure. ``runs/signoff.csv`` holds the run's main figures.

Back end
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock trees (SS, placement parasitics)
     - clk_mem 325.2 / 353.2 / 389.2 ps, clk_d2 390.3 / 419.7 / 442.8, clk_d4 418.0 / 419.4 / 444.2 (min / mean / max),
       no sink outside its window
   * - Scan reorder
     - 15,966 scan inputs relinked by leaf, scan links 32,639 um to 50,377 um
   * - Hold repair after the tree (FF)
     - 5,504 buffers (13,880 in groute_3, before the reorder), 81,920 cells
   * - Global route
     - no overflow, 19.6% of the resources used (M2 34.9%, M3 30.2%, M4 19.4%, M6 16.5%), setup +9.8 ps on clk_mem
   * - Detailed route, 12 threads
     - 27,772, 3,213, 1,975, 43, then 0 violations in five passes, 1 h 32 min, peak 32.6 GB
   * - Wires
     - 580,871 um, 860,124 vias, no antenna violation in check_antennas, 489,245 filler cells

The global-route congestion picture has no overflow marker to show and is not kept. The layout of the GDS is in
``full_1.png`` (M1 to M6 drawn, the macros are black boxes).

Violations by class
-------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Result
     - Where
   * - Setup
     - none; worst +20.6 ps (clk_mem, SS), +255.7 (clk_d2), +485.5 (clk_d4), +4,413 (scan_clk, shift)
     - clk_mem: ``g_lane[6]`` residual decoder ``offset[3]`` to ``offset[5]``
   * - Hold, functional mode
     - 1 endpoint at SS (-19.9 ps), 2 at TT (-8.4), 13 at FF (-8.4)
     - ``scan_in[0]`` to ``u_back_end.line_idle`` scan input; at FF scan links between lanes
   * - Hold, shift mode
     - 133 endpoints at SS (-32.6 ps), 151 at TT (-46.2), 166 at FF (-55.8); outputs: 8 at FF (-3.6)
     - capture paths from ``u_cfg_decoder`` to ``u_frame_control.params``; ``cfg_rsp_data``
   * - Data slew (limit 0.32 ns)
     - 100 pins at SS (worst 0.429 ns), 87 at TT, 107 at FF (0.480 ns)
     - loads of three placement buffers' nets of 102 to 157 pins
   * - Clock slew (limit 60 ps at TT)
     - 6 of 18,598 clock pins, 70.8 ps
     - a leaf of the ``g_lane[4]`` reconstruction registers
   * - Capacitance
     - none
     -
   * - Routing and DRC
     - 0 router violations, no open or short; DRC passes on 85 of 425 windows (28,377 markers in 15 rules that stock
       blocks break too, not judged)
     -
   * - Antenna
     - not applicable (the kit has no antenna rules); the router's check_antennas found none
     -
   * - IR drop (limit 2%)
     - VDD 5.92% (37.3 mV), VSS 5.19% (32.7 mV)
     - VDD: the rows just above the bank macros; VSS: the fetch FIFO macros
   * - LVS
     - passes (metal and vias traced to the cells' pins; the kit has no device-level deck)
     -
   * - RTL match
     - 86 outputs, 2,475 registers and 200 macro inputs not shown equal to the RTL
     - 1,669 RTL and 1,448 netlist registers without a partner

The bench passes on the synthesised and the final netlists (gatesim 24 of 24), and equivalence between them passes.

Causes
------

The ECO stage failed twice on this database. Its first version estimated parasitics again from the global routes,
found no violation, and routed every net again over its own wires because the incremental global route leaves guides
on all of them. The second version ran extraction in the session that then saved the database. extract_parasitics
drops the router's patches, so the router saw over a million markers, climbed to 33 GB and was stopped. The stage is
now split into repair rounds on the routed SPEF (written in a session of its own), followed by one route of the
changed nets.

Our own timing of the routed database read 159.7 ps of clk_mem setup slack at SS, sign-off 20.6 ps. The SPEF that we
wrote is the same as sign-off's to the byte, but extract_parasitics does not annotate the timer, so our sessions timed
the routed block with no wire parasitics. With the SPEF read back (``flow/parasitics.tcl``) the same database gives
+20.6 ps and the same hold misses as sign-off. route_2's extracted figures, and the Liberty models of full_1's final
views, were made the old way and are optimistic.

The slew misses are on nets that placement buffered with one BUFx24 for up to 157 loads. The estimate at placement was
within the limit, the routed wire is not. The ECO rounds now repair slew and capacitance first.

In shift mode scan_clk runs through all three trees, so a capture path from the clk_mem tree (about 350 ps) to the
clk_d2 or clk_d4 tree (about 420 ps) has a same-edge hold check that the functional mode does not have. These are real
for capture at the scan clock, and the ECO now has a hold round in shift mode.

The IR drop has two parts. The M5 straps of the core grid end at the macro halo, so the first rows above the bank
macros are fed along their rails from the channels (37.3 mV at x = 149 um, y = 127 um, against 12 to 16 mV around).
The power is also three times the grid's estimate: sign-off's 93.4 mW holds 26.3 mW of standard cells (the estimate
was 4.2 mW) and 67.1 mW of macros, of which 27.0 mW are the specification's macro figures and 40.1 mW the macro
Liberty's own internal power. The grid needs its straps carried past the halo and its pitches derived from the
measured power, which means a new run from the grid stage.

The RTL match leaves open the registers that synthesis builds from RTL arrays (``cb_store``, ``cr_store``,
``queue``), whose netlist names are generated. We have not shown whether the 114 registers reported as differing
(``word_data`` of the reconstruction lanes) are real or follow from those open partners.

Worst paths per clock
---------------------

SS, functional mode, setup::

    clk_mem  +0.0206  g_lane[6].u_decode_lane.u_residual_decoder.offset[3] to offset[5]
    clk_d2   +0.2557  m_axis_tready (input) to u_back_end.u_port.skid_data[10]
    clk_d4   +0.4855  u_frame_control.frame_count[8] to u_cfg_decoder.u_response.out_data[8]

Hold::

    func  SS  clk_d2    -0.0199  scan_in[0] (input) to u_back_end.line_idle (SI)
    func  FF  clk_mem   -0.0084  g_lane[2]...luma_line[0][59] to g_lane[0]...word_data[19] (SI)
    shift SS  scan_clk  -0.0326  u_cfg_decoder.arprot[2] to u_frame_control.params[151] (D)
    shift FF  scan_clk  -0.0558  u_cfg_decoder.arprot[2] to u_frame_control.params[151] (D)

Not run here: the ECO rounds, the hand-off views from ``make final`` in one pass, and a sign-off run with the DRC deck
on other windows (``--seed``).
