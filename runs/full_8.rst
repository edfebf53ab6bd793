Eighth full pass, flops storing the inverse (full_8)
===================================================

full_8 is ``make signoff`` in a fresh clone with an empty build folder at commit aa3d2c8, the synthesis of
inverted_storage_1 with the ECO route's DRT-1231 remedy and a setup margin of 30 ps in the ECO setup round. The design
commit of the views is aa3d2c8. Each stage ran on 4 threads, global route on 8 and the detailed and ECO routes on 12.
The run took 2 h 45 min, from 07:47 to 10:32.

.. image:: full_8.png

Two earlier builds were stopped and are not full_8. The first, at 0582921, left the route at +16.5 ps of setup at SS,
which a setup margin of 5 ps did not repair (full_7's round had started from -47.3 ps and ended at +28.2); it was
stopped in its ECO route and the margin was raised to 30 ps (aa3d2c8). Its ECO stages, run again at aa3d2c8, were
killed by the kernel's out-of-memory guard when they met full_8's detailed route.

Sign-off
--------

The sign-off run inside ``make signoff`` passed 30 checks and failed record, whose synthesized cells, cell area and
excepted endpoints moved by more than their bars (63,960 against 72,727 cells, 12,245 against 12,500 um2).
``signoff run --record --out build/signoff/record`` on the same build wrote runs/signoff.csv (5395e39). At 5395e39,
which changes no stage input, the whole run and the release run went side by side on full_8's build, each with
``-j 6``::

    signoff run signoff/cumbia_ofmt.toml -j 6 --out build/signoff/whole
    PASS  lock         3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

    signoff run signoff/cumbia_ofmt.toml --release --out build/signoff/release -j 6
    SIGNOFF PASS cumbia_ofmt: 31 passed; not applicable: frozen, antenna, levels

Checks against full_7
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - full_7
     - full_8
   * - INVx1 after synthesis
     - 13,646 (13,855 at the sizing run)
     - 4,277; 4,243 in the final database
   * - Cells, synthesized and final
     - 72,727, 81,899
     - 63,960, 73,086
   * - Flops
     - 18,597
     - 18,951 (every register in a flop of its own)
   * - Cell area, die
     - 12,500 um2, 246.51 x 165.78 um (40,866 um2)
     - 12,245 um2, 244.89 x 164.70 um (40,333 um2)
   * - Utilization, SLVT share
     - 54.94%, 5.37%
     - 55.02%, 7.37%
   * - Setup, func SS
     - +28.2 ps
     - +30.4 ps (res_luma to cb_store[0][8] in g_lane[2], add and clamp)
   * - Hold, func SS / TT / FF
     - +13.5 / +10.1 / +2.8 ps
     - +14.1 / +9.3 / +4.5 ps
   * - Hold, shift SS / TT / FF
     - +12.0 / +9.6 / +2.8 ps
     - +9.2 / +7.5 / +4.5 ps
   * - Hold buffers
     - not recorded for the tree step; 573 in the ECO rounds
     - 6,097 in the tree step (6,145 for release 1.1's netlist rebuilt to the tree step here), 549 in the ECO
       rounds, 12 in the touch-up rounds; 6,658 in the final database
   * - Worst clock slew (TT)
     - 47.3 ps
     - 46.1 ps
   * - Power on the workload at SS
     - 71.33 mW: 55.90 internal, 7.37 switching, 3.06 leakage, 8.89 clock, 45.13 macros
     - 71.55 mW: 56.16 internal, 7.30 switching, 3.09 leakage, 9.01 clock, 45.13 macros
   * - Static drop
     - 4.01 mV (0.64%)
     - 3.51 mV (0.56%)
   * - rtl, equiv, gatesim, routing, DRC, LVS
     - pass
     - pass (rtl 6 of 6 items, no random runs; gatesim 24 of 24; 0 router violations)

Power rose by 0.22 mW (0.3%) instead of falling. The inverters taken out sat mostly between the stages of shift
registers that move only when their clock gate opens, so they switched little. The 354 flops added to keep every
register in a flop of its own load the clock tree (clock power +0.12 mW) and add internal power. Cells fell by 8,813
against the target of about 70,000, and the synthesized count by 8,767 against about 61,000: the inverters removed
are 9,369, less the 354 flops and the logic that takes the inversions. INVx1 fell by 9,369 from release 1.1's
13,646, 631 short of the 10,000 asked; the 4,277 left drive logic that no allowed cell can take inverted (2,776),
output ports (859) and flops that also feed logic (runs/inverted_storage_1.rst). Cell area fell by 2.0% and the die
by 1.3%, since INVx1 is the smallest cell.

Setup at SS rose from +16.5 ps after the route to +30.4 ps with the 30 ps margin: the setup round swapped one cell's
Vt on the add and clamp, and the touch-up round buffered one net. The worst path is the add and clamp of release 1.1,
in another lane. Hold buffers at the tree step are nearly the same as for release 1.1's netlist (6,097 against
6,145), so the shorter clock-to-output of the inverted flops cost no hold buffers there.

Worst path per clock and mode
-----------------------------

From the final stage's report (routed SPEF, 5% derates) and sign-off's slack figures.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Setup at SS
     - Hold at FF
   * - clk_mem, func
     - +30.4 ps (add and clamp, g_lane[2])
     - +4.5 ps
   * - clk_d2, func
     - +245.5 ps (m_axis_tready to out_data[91])
     - +8.8 ps
   * - clk_d4, func
     - +432.1 ps (block_run to cfg_decoder.alpha[4])
     - +11.3 ps
   * - scan_clk, shift
     - +4,383.0 ps
     - +4.5 ps

Clock trees
-----------

``make clock-tree`` on the final database, derates off, minimum / mean / maximum insertion and skew.

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - SS
     - FF
   * - clk_mem
     - 17,147
     - 315.0 / 337.6 / 374.4 ps, skew 59.3 (window 310 to 390)
     - 212.8 / 226.0 / 256.3 ps, skew 43.6
   * - clk_d2
     - 1,500
     - 415.6 / 421.8 / 437.0 ps, skew 21.3 (window 380 to 460)
     - 259.9 / 264.9 / 275.6 ps, skew 15.7
   * - clk_d4
     - 318
     - 427.0 / 429.1 / 431.3 ps, skew 4.3 (window 380 to 460)
     - 257.2 / 259.2 / 261.3 ps, skew 4.1

Static drop
-----------

``make ir-map`` from the sign-off run's node voltages, VDD left and VSS right, blue at no drop and red at the 2% limit:

.. image:: full_8_drop.png

Cells by kind
-------------

``scripts/cell_types.py`` on the synthesized netlist and the final netlist view:

.. list-table::
   :header-rows: 1

   * - Kind
     - Synthesized
     - Final
   * - Flops
     - 18,951
     - 18,951
   * - Lockups and clock gates
     - 35
     - 39
   * - INVx1
     - 4,277
     - 4,243
   * - Other inverters
     - 9
     - 298
   * - Hold buffers
     - 0
     - 6,658
   * - Other buffers
     - 4,311
     - 6,049
   * - Logic
     - 36,377
     - 36,848
   * - Macros
     - 10
     - 10
   * - All
     - 63,970
     - 73,096

Own checks on the final database
--------------------------------

Scan shift PASS (16 chains of 1,184 to 1,185 flops, 1,377 shifts), four-state reset PASS, clock tree PASS at SS,
floorplan and scan targets all pass, design figures (73,086 cells, SLVT 7.37%, utilization 55.02%), known risks:
row buffer read +332.7 ps, crossbar +150.4 ps into its registers and +397.6 ps to the banks with M2 at 80.2%,
configuration registers +570.3 ps, add and clamp +30.4 ps. ``make check-model`` was not run on full_8.

ECO route
---------

The repair rounds found 11 setup endpoints below 30 ps and 40 slew pins at SS, 44 hold endpoints at FF (-19.8 ps,
239 buffers) and 138 in shift mode (-14.2 ps, 307 buffers). The ECO route then stripped 287 kept nets with a wire
point on a pin and a gcell line and routed 1,394 nets in its first attempt, with no DRT-1231 (violations by pass
3,163, 480, 386, 6, 2, 2, 0), in 25 min 35 s. After it setup was +28.6 ps at SS, so the touch-up setup round buffered
one net, and the touch-up hold round added 12 buffers. The touch-up route stripped 146 more nets on gcell lines and
routed 178 in its first attempt (958, 190, 186, 1, 1, 0) in 23 min 42 s. For full_7 the ECO route took 108 minutes
in five attempts and the touch-up route had nothing to route.

Stage times
-----------

Synthesis 1 min 50 s (with its trial mapping), floorplan 6 s, grid 47 s, scan swap 5 s, global placement 5 min 2 s,
scan stitch 6 s, detailed placement 48 s, tree step 4 min 13 s, scan reorder 39 s, setup 1 min 3 s, hold 58 s,
global route 5 min 6 s, detailed route 42 min 21 s (32.2 GB), extraction 59 s, ECO rounds 1 min 16 s, 58 s and 53 s,
ECO route 25 min 35 s (32.8 GB), touch-up rounds 1 min 6 s, 55 s and 34 s, touch-up route 23 min 42 s, final
database 1 min 39 s, four model sessions 6 min 4 s to 6 min 28 s (four at once), sign-off run about 25 minutes.
