Register names of the arrays after synthesis (synth_names_1)
============================================================

Sign-off's rtl check on full_1 left 1,669 RTL registers and 1,448 netlist registers without a partner, most of them
in the register arrays of the reconstruction lanes (luma_line, cb_store, cr_store) and the distributor's queue.
Coarse synthesis widens an array whose ports all read or write several elements at once (opt_mem_widen), and
memory_map then names a flop after the widened word. A 16 x 10 store read eight elements at a time became two 80-bit
words, so cb_store[9] bit 3 came out as ``cb_store[1][13]$_DFF_P_``. Some of these names equal the name of another RTL
element, which paired flops with the wrong register. The 30 word_data registers of lane 1 that differed read
luma_line[2], [4] and [6], whose flops carried the names of luma_line[1], [2] and [3] because lane 1's luma line was
widened to 20-bit words. The 22 differing queue[1] registers are the same case.

Fix
---

``flow/synth_names.tcl`` is the ORFS ``SYNTH_SCRIPT``. It defines two procs and then sources the stock
``synth.tcl``. Because ``yosys -import`` skips names that are already taken, the stock script calls our procs:

- ``json`` (the stock memory dump after coarse synthesis) reads the width and depth of every memory cell, takes the
  declared element width from the canonicalized checkpoint by the declaration's source location, and notes each
  widened array.
- ``splitnets`` (after ABC) splits the buses as before, then renames every flop of a widened array and its output
  net from word and bit to element and bit, in two passes so that no new name is still held.

Nothing is renamed before ABC. A first version renamed before ``dfflibmap`` and gave 72,916 cells. A second marked
the memories with an attribute and gave 73,602 cells. A new name in Yosys moves its hash order, and ABC then maps
the logic differently. The script stops synthesis if an array has no single declared width (seen once on a test
design with one module at two widths), starts at a non-zero address, or has no flop to rename.

Synthesis
---------

Run in ``build/flow`` of this branch with ``make synth``, and once more with the committed script in
``build/flow_final``. A baseline with the stock script on the same RTL (``build/flow_base``) equals full_1's netlist
statement for statement, source attributes aside. Mapping the new names back to the old ones and comparing the
sorted statements with the baseline gives 147,576 statements in each and no difference.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Statements differing from full_1
   * - full_1 (``synth_stat.txt``)
     - 73,402
     - 18,596
     - 0
   * - synth_names_1
     - 73,402
     - 18,596
     - 0 after mapping the names back

The log reports 7,808 renamed objects, that is 3,904 flops and their 3,904 output nets in 21 arrays (luma_line and
cb_store of seven lanes, cr_store of six, the queue). Lane 1's cr_store was not widened and kept its names.

Names matched by the flow
-------------------------

Counted with OpenSTA on both netlists with ``constraints/cumbia_ofmt_func.sdc`` read. No pattern of the
constraints, flow scripts, benches or sign-off configuration names a register of the renamed arrays, so none needs
a change.

.. list-table::
   :header-rows: 1

   * - Pattern (where)
     - full_1
     - synth_names_1
   * - ``*u_clk_d2_mux*``, ``*u_clk_d4_mux*``, AO22 (func and shift SDC)
     - 1, 1
     - 1, 1
   * - ``*u_clk_mem_mux*``, AO22 (``flow/backend_common.tcl``)
     - 1
     - 1
   * - ``u_frame_control.busy*`` and four more (func SDC, clk_d4 hold)
     - 23
     - 23
   * - ``u_clock_reset.block_run*`` (func SDC)
     - 1
     - 1
   * - ``*u_buffer*launch_*`` (func SDC)
     - 176
     - 176
   * - ``*u_buffer*quiet*`` (func SDC)
     - 1
     - 1
   * - ``unit_params*`` (func SDC)
     - 143
     - 143
   * - ``u_clock_reset.datapath_run*`` (func SDC)
     - 1
     - 1
   * - clock mux ``u_select`` cells and the two run nets (``tb/reset_four_state_tb.sv``)
     - 3, 2
     - 3, 2
   * - ``scan_lockup_*`` (sign-off allow list, made at layout)
     - 0
     - 0

The scan, clock tree and placement scripts select cells by master name, by macro name or by names they make
themselves. Older run records quote instances such as ``luma_line[0][62]$_DFF_P_``, which now carry element names.

rtl check
---------

``signoff run signoff/cumbia_ofmt.toml --only rtl --out build/so_rtl -D flow=names_v3 -D database=1_synth -j 3``
read the synthesized netlist through ORFS's ``1_synth.odb`` (``build/names_v3`` holds a copy of the results of
``build/flow``) and took 682 s::

    fail registers: 1565 of 18588 registers' next states differ from the RTL
    note: 250 registers of the RTL have no partner
    note: 27 registers of the final netlist have no partner

.. list-table::
   :header-rows: 1

   * - Points (points.txt)
     - full_1 (final netlist)
     - synth_names_1 (synthesized netlist)
   * - RTL registers without a partner
     - 1,669
     - 250
   * - netlist registers without a partner
     - 1,448
     - 27
   * - registers not shown equal (unmatched)
     - 2,361
     - 1,503
   * - registers that differ
     - 114
     - 62
   * - outputs, macro inputs not shown equal
     - 86, 200
     - 86, 203

No word_data register differs now, and neither does the queue. The 62 that still differ are the same 62 as in full_1:
the registers of the two row walkers (``u_back_end.u_buffer.u_walk`` and ``u_back_end.u_order.u_walk``) and
``u_front_end.u_distributor.queue_read``. The 250 names without a partner on the RTL side are 86 tdata output bits
and the 86 skid_data bits of the same indices, 38 registers of ``u_order.u_walk`` that synthesis removed (row_start,
row_end, frame_tiles and the stripe bounds), res_value[13] and ten_bit of the lanes (13), and 27 pointer and control
bits. Of the array registers, only element 0 of luma_line, cb_store and cr_store (10 bits each, in every lane) and 24
word_data bits in six of the lanes stay unproved. Element 0 loads the lane's sample, so these most likely wait on the
lane registers without a partner; this was not traced. The netlist side has 10 flops with
generated names (``_117595_`` to ``_117604_``), 12 read pointer bits and 5 more.

Not checked
-----------

- The cause of the 62 walker differences was not read.
- The check ran on the synthesized netlist, not on a layout. Scan and the tree are not in it.
- No layout was built from the renamed netlist. The full flow run picks the names up from synthesis.
