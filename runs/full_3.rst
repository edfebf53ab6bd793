Third full pass, with the clock wire model and a route of the changed nets (full_3)
===================================================================================

full_3 is the second run of ``make signoff`` from an empty build folder. Against full_2 it carries the tree step of
cts_4 (measured clock wire model in every back-end session, long leaf wires split), and, from the ECO stage on, the
route of only the changed nets (flow commit 358f055). Synthesis and everything before the tree are those of full_2.
The make ran in a worktree of its own at eee1423, and the ECO change was taken into it while detailed routing ran.

Stage times
-----------

Each stage ran on 4 threads, global route on 8 and the detailed and ECO routes on 12. A second synthesis and a CI
run shared the machine during placement and detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - Synthesis (ORFS, with the renaming wrapper)
     - 2 min 13 s
     - 0.5 GB
   * - Floorplan, grid, scan swap
     - 13 s, 1 min 57 s, 14 s
     - 1.2 GB
   * - Global placement
     - 15 min 22 s
     - 1.4 GB
   * - Scan stitch, detailed placement
     - 15 s, 2 min 28 s
     - 1.1 GB
   * - Tree step, scan reorder, setup, hold
     - 10 min 48 s, 1 min 49 s, 3 min 48 s, 3 min 54 s
     - 1.4 GB
   * - Global route
     - 19 min 26 s
     - 2.2 GB
   * - Detailed route
     - 1 h 59 min 26 s
     - 32.3 GB
   * - Extraction, ECO setup, hold and shift rounds
     - 2 min 25 s, 2 min 30 s, 2 min 5 s, 1 min 51 s
     - 2.6 GB
   * - ECO route, first attempt (stopped on DRT-1231)
     - 1 h 3 min 22 s
     - 33.5 GB

The first attempt of the ECO route stopped in its third pass (DRT-1231, below). The second attempt, started by hand
in the same way as the stage's new retry (the running make had read the rule before the retry was merged), stalled at
317 markers and was stopped after seven passes. full_3 therefore has no final database and no sign-off run.

Back end
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - full_2
     - full_3
   * - Clock trees (SS, tree step's own estimate)
     - clk_mem 346.1 / 362.9 / 389.2 ps, clk_d2 394.3 / 422.2 / 453.2, clk_d4 427.8 / 429.5 / 455.4
     - clk_mem 318.2 / 343.3 / 374.6 ps (skew 56.4), clk_d2 397.5 / 404.0 / 434.7, clk_d4 419.1 / 420.6 / 456.6
   * - Worst leaf slew after the tree step
     - 64.7 ps, 9 leaves over 45 ps
     - 49.0 ps, 4 leaves over 45 ps (7 buffers added on long leaf wires); branch nets 72.6 ps, 10 over 45 ps
   * - Scan clock branches, shift-mode means (clk_mem / clk_d2 / clk_d4)
     - 424.3 / 430.7 / 413.5 ps
     - 399.2 / 394.5 / 411.2 ps, 3 delay buffers at each divided mux
   * - Setup after the tree (SS), hold buffers at FF
     - +38.8 ps, 5,648
     - +31.9 ps, 5,241
   * - Global route
     - no overflow, clk_mem setup -0.7 ps (2 endpoints)
     - no overflow, 20.2% of the resources, clk_mem setup -17.7 ps (38 endpoints) with global-route parasitics
   * - Detailed route, 12 threads
     - 0 violations after eight passes, 2 h 9 min
     - 29,600, 3,571, 2,132, 86, 11, 8, then 0 violations, 1 h 59 min, peak 32.3 GB; 590,504 um, 870,196 vias
   * - Routed timing, our extraction
     - SS setup +33.4 ps; FF hold -19.4 ps (116 endpoints)
     - SS setup +15.8 ps, hold +2.3; FF hold -13.7 ps (43 endpoints, clk_mem) and -5.6 (1, clk_d2); shift mode at
       FF -14.6 ps (127)
   * - ECO repair rounds
     - 20, 786 and 779 nets changed
     - setup round: 18 slew violations, 6 buffers, 16 nets changed; hold round at FF: 206 hold buffers, 406 nets;
       shift round at FF: 298 hold buffers, 594 nets

The tree's estimated insertion now sits 20 ps lower than full_2's, nearer the middle of the 310 to 390 ps window,
which is what the measured clock wire model was for. Setup after routing is 17.6 ps less than in full_2 and still met.
The hold misses before the ECO are fewer and smaller than full_2's in both modes.

Clock trees on the routed database
----------------------------------

``scripts/clock_tree.tcl`` (the check behind ``make clock-tree``) on ``10_route`` with the flow's SS extraction, OCV
derates off, ran while the ECO route went on::

    FIGURE insertion_ss_clk_mem_mean 354.8
    FIGURE insertion_ss_clk_mem_max 392.1
    FIGURE skew_ss_clk_mem 59.6
    FAIL clk_mem: 6 of 16970 sinks outside 310..390 ps
    PASS clk_d2: 1322 sinks within 380..460 ps
    PASS clk_d4: 318 sinks within 380..460 ps

.. list-table::
   :header-rows: 1

   * - Domain
     - full_2, routed (min / mean / max, skew)
     - full_3, tree step's estimate
     - full_3, routed
   * - clk_mem
     - 316.1 / 337.3 / 383.1 ps, 67.0
     - 318.2 / 343.3 / 374.6 ps, 56.4
     - 332.5 / 354.8 / 392.1 ps, 59.6
   * - clk_d2
     - 386.4 / 412.8 / 431.0 ps, 44.6
     - 397.5 / 404.0 / 434.7 ps, 37.2
     - 421.1 / 428.7 / 448.1 ps, 26.9
   * - clk_d4
     - 402.3 / 404.0 / 405.5 ps, 3.2
     - 419.1 / 420.6 / 456.6 ps, 37.5
     - 423.1 / 424.9 / 428.7 ps, 5.6

With the measured wire model the tree's estimate now falls short of the routed insertion by about 11 ps (mean), where
the platform's model overstated it by 26 ps in full_2. The clk_mem tree therefore moved up by 17 ps, and six sinks
(two of the distributor's beat_data, two crossbar write addresses, a row-buffer read_side flop and one lane's
word_data) lie 0.0 to 2.1 ps above the window at SS. The skew and the
divided trees pass. Before padding, the tree step's estimate was 301.2 / 326.3 / 357.6 ps, and one delay buffer of
about 15 ps brought the mean to 341.2 ps for a target of 346.9 (the window's middle, less the half-spread offset).
Without that buffer the routed tree would have lain at about 318 to 377 ps. The padding has to aim with the offset
measured here, and a step of 15 ps is coarse against margins of about 10 ps at each end of the window.
div_phase leaves at 570.9 / 541.8 ps (bit 1, max / min) and 603.7 / 581.0 ps (bit 0).

ECO route
---------

The repair rounds left 1,007 nets without wires. The stage gave guides to those only and kept the wires of the other
82,185 nets.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Violations after each pass
     - Result
   * - 1
     - 1,007
     - 1,672, 367
     - stopped in the third pass after 1 h 3 min, ``[ERROR DRT-1231] Pin u_back_end.u_formatter.fifo\[0\]\[94\]$_DFFE_PP_/SE
       does not have access point``
   * - 2
     - 1,008 (the scan-enable net ``scan_enable_tree_net_0_728`` of that pin too)
     - 1,688, 363, 360, 328, 317, 317, 317
     - passed the third pass, then stalled; stopped after seven passes (1 h 32 min)

As in eco_1, the pin is the scan-enable input of a flop that no round touched, and the router stopped in its third
pass. With the net's wires removed it passed that point. Each pass still walks the whole block (24 minutes for the
first, 28 for the second, on 12 threads with a peak of 33.5 GB), and after the fourth pass the count stayed at 317.

The router's report after the fifth pass of the second attempt lists 317 markers: 275 metal spacing, 39 shorts and 3
end-of-line keep-outs, 224 on M2, 91 on M1 and 2 on M3. Every one that we read pairs a new net of the repair rounds
(``net11xxx`` to ``net12xxx``) with a net that kept its wires, a scan-enable or clock leaf net among them. Of the 196
nets named, 155 kept their wires, so they have no guides and the router moves them rarely, which is why the count
stays near 320. A scratch script (not in the repository) found 710 kept nets with an M1 or M2 wire or a V1 via over
one of the 512 new or changed cells. Only 39 of the 155 are among them, so stripping the nets over the new cells
beforehand would not have taken most of these markers away. The nets that the markers name, stripped after a few
passes and routed with guides, are the more direct remedy, at the cost of a second route whose first pass again walks
the whole block.

A third route was then tried outside the flow, from the same ``11_3_eco_shift`` on 12 threads, with the 155 kept
nets that those markers name, and the net of the DRT-1231 pin, stripped as well (1,163 nets routed, a scratch
variable in a copy of ``flow/eco.tcl``, not committed):

.. list-table::
   :header-rows: 1

   * - Route
     - Nets routed
     - Violations after each pass
   * - Second attempt
     - 1,008
     - 1,688, 363, 360, 328, 317, 317, 317 (stopped)
   * - Marker nets stripped too
     - 1,163
     - 2,978, 140, 54, 21, 21, 1, 1, 1, 1

With the marker nets routed on guides, the count after the second pass is less than half, and after the fourth it is
21 against 317. From the sixth pass on one marker is left, an M4 short between a lane's luma_line net, which kept its
wires, and a clock net of the g_lane[4] data_clk tree, which was among the stripped nets. The first pass took 21 minutes and the second 25, as
before, and the later passes 2 to 8 minutes. The route had not ended after nine passes when this record was written,
so whether it reaches 0 is not known (eco_2's window stood at one or two markers for 20 passes before it did). In the flow this would take a
first route of a few passes to find the nets, and a second one, which together cost about as much as routing the
whole block again, but every other wire stays where the repair saw it.

Not done
--------

* The final views, the GDS and the sign-off run of full_3 were not made, because the ECO route did not end. Hold,
  slew and the clock windows after the ECO are therefore not measured at sign-off, and the figures above are our own
  timing of the routed database.
* full_3 has neither synth_apart_1 nor the Liberty models of views_2, which came to main while it ran.
