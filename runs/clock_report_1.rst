Clock-tree integration reports on full_1's final data (clock_report_1)
======================================================================

``make clock-tree`` now writes a report for the chip integrator at each corner, integration_SS.txt and
integration_FF.txt next to its logs. Each holds both modes: insertion min / mean / max, skew, worst leaf slew, sink
count and tree gates per functional domain, and the data arrival of div_phase at its port. The func session of a
corner runs the windows check as before and keeps its sinks and figures. A second session reads the shift constraints
alone, measures the same sinks from the scan_clk pin and writes the report. The two SDCs are not read into one
session, so that no func constraint stays in force in shift mode.

We ran it on full_1's final database (flow5 build: final.odb with final_SS.spef and final_FF.spef) with the
constraints of commit 7ac69a2, since that design still had the forwarded clocks m_axis_aclk and cfg_clk and no
div_phase. Both SDCs were taken from that commit into the scratch folder::

    make clock-tree CLOCK_DB=flow5/final.odb CLOCK_SPEF_SS=flow5/final_SS.spef CLOCK_SPEF_FF=flow5/final_FF.spef \
      FLOW_BUILD=<scratch>/flow_full_1 FLOW_SDC=<scratch>/sdc_7ac69a2/cumbia_ofmt_func.sdc \
      CLOCK_SHIFT_SDC=<scratch>/sdc_7ac69a2/cumbia_ofmt_shift.sdc CLOCK_CORES=2

``make -n`` with the same variables listed only the four openroad sessions and the verdict. The target's one
prerequisite is CLOCK_DB, which lies outside FLOW_BUILD, so no stage rule matches it. The four sessions took 376 s on
2 threads, with a peak of about 1.8 GB each.

Report
------

integration_SS.txt of this run::

    mode   domain    sinks     min    mean     max   skew leaf_slew  gates buffers inverters clock_gates muxes
    func   clk_mem   16970   296.5   324.5   377.5   80.9      73.4   1444    1408         0          35     1
    func   clk_d2     1322   373.1   399.3   412.8   39.6      32.0     87      84         1           0     2
    func   clk_d4      318   393.6   395.4   397.4    3.8      23.6     27      24         1           0     2
    shift  clk_mem   16970   347.0   375.0   427.9   80.9      73.4   1446    1410         0          35     1
    shift  clk_d2     1322   279.4   305.6   319.0   39.6      32.0     86      85         0           0     1
    shift  clk_d4      318   300.1   301.9   303.9    3.8      23.6     26      25         0           0     1

    port           mode   from           max      min
    div_phase      func   absent, the database has the forwarded clocks m_axis_aclk and cfg_clk
    div_phase      shift  absent, the database has the forwarded clocks m_axis_aclk and cfg_clk

Insertion in ps, min / mean / max, at both corners:

.. list-table::
   :header-rows: 1

   * - Domain
     - func SS
     - shift SS
     - func FF
     - shift FF
     - Leaf slew SS / FF
   * - clk_mem
     - 296.5 / 324.5 / 377.5
     - 347.0 / 375.0 / 427.9
     - 202.0 / 217.6 / 258.4
     - 233.9 / 249.5 / 290.3
     - 73.4 / 70.6
   * - clk_d2
     - 373.1 / 399.3 / 412.8
     - 279.4 / 305.6 / 319.0
     - 235.3 / 250.5 / 259.8
     - 188.7 / 203.9 / 213.2
     - 32.0 / 27.2
   * - clk_d4
     - 393.6 / 395.4 / 397.4
     - 300.1 / 301.9 / 303.9
     - 229.9 / 231.6 / 233.9
     - 183.4 / 185.2 / 187.5
     - 23.6 / 16.4

The skew of each domain is the same in both modes, because the modes differ only above the clock muxes. full_1 had
no scan clock branch balance, so its divided trees come about 70 ps ahead of clk_mem in shift mode, as the cts_3
record found on the routed database. The worst leaf slew of clk_mem is the ``g_lane[4]`` luma leaf that sign-off
reported (``luma_line[0][77]``).

The windows part is unchanged. The script of the previous commit ran on the same data at SS and FF, and on the
present tree database below at SS, and its CLOCK, FIGURE, PASS and FAIL lines and sink listings matched those of this
run line for line. At SS clk_mem has 200 of 16,970 sinks outside 310..390 ps and clk_d2 1 of 1,322 outside
380..460 ps, so the target fails on this database with either script.

Gate counts
-----------

The walk goes up from every sink through the clock input of each gate. At a clock mux it takes the input whose
select partner the mode holds at 1. In a separate session on the same database, we classified every cell whose output
carries a func clock in the timer. clk_mem has 1,409 buffers with a load, 35 clock gates and its mux, one buffer more
than the report. That buffer feeds only the divider branch and is counted in clk_d2 and clk_d4 (84 and 24 buffers
against 83 and 23 on their own networks). The one inverter of each divided tree lies between the divider flop and its
mux. The dummy loads of the tree builder (62 buffers and 267 inverters on clk_mem, 9 and 8 cells on the divided trees)
drive nothing and are not counted. In shift mode the two buffers on the way from the scan_clk pin to each mux are
added, and the divider branch drops out.

Present design
--------------

The full_1 database has no div_phase. To exercise that part, the same target ran on a copy of the tree database
``8_cts`` of the flow build in progress, with the present constraints and the placement estimate (no SPEF). The port
was found and measured, in ps from the clk_mem pin (func) or the scan_clk pin (shift):

.. list-table::
   :header-rows: 1

   * - Port
     - func SS, max / min
     - shift SS
     - func FF
     - shift FF
   * - div_phase[1]
     - 469.1 / 443.7
     - 508.3 / 482.6
     - 273.8 / 263.4
     - 298.8 / 288.5
   * - div_phase[0]
     - 521.5 / 499.4
     - 560.8 / 538.3
     - 296.4 / 286.1
     - 321.4 / 311.3

These are not figures of the block. On the estimate the check reads the trees far earlier than the tree step does
(clk_mem mean 234.9 ps at SS), as noted in cts_3, and every window fails.

Bad input
---------

The scan_clk net was disconnected from the clk_d4 mux (``u_clock_reset.u_clk_d4_mux.u_select/B1``) in a copy of
full_1's final database, and the target ran on it with the same SPEFs. The func figures were as above, and both shift
sessions failed::

    REPORT FAIL: shift clk_d4: 318 of 318 sinks without a scan_clk arrival, scan_lockup_1/CLK first
    REPORT FAIL: shift clk_d4 gates: u_clock_reset.u_clk_d4_mux.u_select/B1 is not connected
    shift  clk_d4      318    none    none    none   none      none   none    none      none        none  none
    REPORT FAIL at SS: figures not measured for 2 reasons, see .../integration_SS.txt
    clock-tree: failed at SS
    clock-tree: no integration report at SS
    clock-tree: no integration report at FF

Unchecked
---------

- The report uses the check's own measure, the late rising arrival with the derates off. It was not compared with the
  sign-off clock figures, which take each sink midway between early and late.
- div_phase was measured only on the tree database with the placement estimate, not on a routed database with SPEF.
- The FF report uses the typical SRAM views, as the check always did. TT was not run.
- The early reading of the estimate on the tree database was not looked into.
