Merged port bits and the rtl check's random runs (synth_apart_2)
===================================================================

The flow run on 266fb7c, which keeps the registers of synth_apart_1 apart, was checked with sign-off's rtl check at
detailed placement. The proof is complete but for 39 registers, and the random runs that stand in for those fail::

    signoff run signoff/cumbia_ofmt.toml -D flow=full4 -D database=7_detail_place --only rtl --out build/signoff/rtl_placed -j 3

    pass outputs: 358 of 358 outputs proved equal to the RTL
    pass registers: 18820 of 18859 registers' next states proved equal to the RTL
    pass macros: 1472 of 1472 macro inputs proved equal to the RTL
    fail random: 128 differences from the RTL in 64 random runs of 20000 cycles: m_axis_tdata[0] in cycle 0,
    m_axis_tdata[1] in cycle 0, m_axis_tdata[2] in cycle 0, m_axis_tdata[3] in cycle 0, m_axis_tdata[4] in cycle 0
    and 123 more
    note: not a full proof: 39 of 58323 compare points rest on 20000 random cycles

Ports, clocks (18,817) and resets (18,817) pass as well. The same figures come from the synthesized netlist
(``1_synth``, 131 s against 121 s placed). points.txt lists the 39 bits of ``u_front_end.u_address_slice.skid_data``
as undecided and the two scan lockup latches as netlist only.

Cause
-----

The undecided registers are the skid register of the read address slice, which the RTL never loads. Its load enable
is ``in_valid && in_ready && out_valid && !out_ready``, and front_end drives ``in_valid`` with ``ar_valid && ar_ready``
where ``ar_ready`` holds ``!m_axi_arvalid``, the slice's own ``out_valid``. The enable is therefore always false, as the
front end intends (the port register is empty whenever an address enters). ABC finds this, and each flop holds its
own value::

    DFFHQNx1_ASAP7_75t_L \u_front_end.u_address_slice.skid_data[0]$_DFFE_PP_  ( .D(_022410_), .QN(_003995_) );
    INVx1_ASAP7_75t_L _102585_ ( .A(_003995_), .Y(_022410_) );

Neither design ever writes these registers. The check leaves them undecided and sends the block to its random runs.

The random runs fail on port bits that synthesis merged. The formatter drives the same value on 86 bit pairs of
``m_axis_tdata`` in every mode, because pixels 2i and 2i+1 share their Cb and Cr and all eight pixels carry the same
alpha bits. opt_merge keeps one ``u_back_end.u_port`` out_data flop and one skid_data flop for each pair (174 of 260
of each remain)::

    DFFHQNx1_ASAP7_75t_L \u_back_end.u_port.out_data[32]$_DFFE_PP_  ( .CLK(clk_d2_root), .D(_019645_), .QN(_006610_) );
    INVx1_ASAP7_75t_L _063300_ ( .A(_006610_), .Y(m_axis_tdata[0]) );
    BUFx2_ASAP7_75t_L _117356_ ( .A(m_axis_tdata[0]), .Y(m_axis_tdata[32]) );

The proof partners the RTL's out_data[0] with that flop and shows m_axis_tdata[0] equal, so the merge is legal. The
random runs appear to start the RTL's out_data[0] at a value of its own, so m_axis_tdata[0] differs in cycle 0,
before the first load. The first five differences printed are such bits (0 to 7 are merged, 8 to 19 are not). The
port data has no reset and is qualified by m_axis_tvalid, so no real mismatch is seen. The report prints only five
differences, so the other 123 were not read. gatesim passes 24 of 24 on the same database (330 s).

Trials
------

Keeping the port pairs apart removes the cycle-0 differences, but in every trial the check then lost the partners
of the other merged registers and failed far more points. Synthesis ran with ORFS's synth target, the rtl check on
each netlist's ``1_synth`` database.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells, flops
     - rtl check
   * - 266fb7c as it is
     - 73,291, 18,637
     - proof complete but for 39 skid bits, random runs fail (128 differences)
   * - keep on u_port out_data and skid_data
     - 73,562, 18,809
     - 1,304 registers and 198 macro inputs differ, 26 RTL and 14 netlist registers without a partner
   * - also ten_bit, res_value of the seven lanes and read_addr, read_side, read_line, data_line, data_side of
       u_buffer
     - 73,853, 18,824
     - 1,051 registers and 171 macro inputs differ, 11 RTL and 14 netlist registers without a partner
   * - the 86 port pairs split after mapping, the rest cell for cell as it is
     - 73,950, 18,809
     - 358 of 358 outputs proved, 1,309 registers and 199 macro inputs differ, 26 RTL and 14 netlist registers
       without a partner
   * - the 86 out_data flops split after mapping, skid_data left merged
     - 73,587, 18,723
     - 358 of 358 outputs proved, 1,217 registers and 196 macro inputs differ, 112 RTL (the 26 and the 86 skid bits)
       and 14 netlist registers without a partner

The first keep trial repeats the first trial of synth_apart_1, with the same cell and flop count. The splits were
scratch edits of the mapped netlist, outside the flow. Each copies the merged flops with the gates between their
outputs and inputs, and drives the port from the copy. In the first split the 26 registers without a partner are the
remaining merged ones (read_addr, read_line and data_line of u_buffer, ``u_front_end.cache_read_addr[7:6]``, ten_bit
of six lanes, res_value[13] of seven lanes, ``u_chroma.slot``, payload_rows[2]), and the 14 are the ten unnamed memory
read flops (``_117330_`` to ``_117339_``), formatter stage[165] and payload_rows[2:0]. All of these were partnered in
the unchanged netlist. The check notes ``every difference comes through those registers``.

So the check pairs the remaining merged registers only while the port bits stay merged, even when nothing else in
the netlist changes. We made no change to synthesis. A working change would have to leave no merged register for the
check to pair, and res_value[13] merges bit by bit inside one flop, which keep cannot prevent.

Not checked
-----------

- Why separating the port bits costs the other partners was not traced.
- The 123 random-run differences that are not printed were not seen.
- Nothing was run to decide the 39 skid bits other than the random runs.
