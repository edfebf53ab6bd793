Merged registers kept apart in synthesis (synth_apart_1)
=========================================================

Sign-off's rtl check on full_2 found 62 registers that differ (every register of ``u_back_end.u_buffer.u_walk``,
row and stripe of ``u_back_end.u_order.u_walk``, ``u_front_end.u_distributor.queue_read``), left div_phase
unmatched, and left 1,503 registers, 88 outputs and 203 macro inputs unproved. We traced each group through the
coarse and fine synthesis logs (``debug`` on opt and fsm) of the same checkpoint.

Cause
-----

The two walkers are one module on the same frame parameters, but they advance on different signals (the tile
enumeration's ``row_advance`` in tile_order, ``assign_take`` in row_buffer). Synthesis kept the walk registers of
each apart (row, stripe, valid, tiles, trow) and merged only registers whose next states are equal:

- ``u_order.u_walk`` stripe_start, stripe_end, row_start, row_end and frame_tiles (38 flops) load the same crop
  fields on frame_start as their ``u_buffer.u_walk`` twins. After opt_dff turns them into enable flops, opt_merge
  drops the ``u_order`` copies, which is why 38 ``u_order.u_walk`` registers had no partner.
- fsm recodes both walker states to one-hot. The LOAD bit of each loads ``datapath_run && frame_start``, as does bit 5
  of the tile fetcher's header state, and the three are merged in the fine stage (``u_buffer.u_walk.state[2]`` and
  ``u_order.u_walk.state[2]`` become ``u_front_end.u_tile_fetcher.header_state[5]``). The remaining one-hot bits
  are named state[1] and state[3], which clash with the bits of the RTL's binary code.
- ``u_clock_reset.div_phase`` loads divider_next like ``u_clock_reset.divider`` and is merged into it in the first
  opt after flatten, so div_phase is the divider's QN through an inverter.
- ``u_front_end.u_distributor.read_valid`` loads fifo_pop under rst like ``u_front_end.u_tile_fetcher.popped_late``
  and is merged into it. queue_read's next state reads read_valid through the queue's load, so the check, with
  read_valid left free, finds queue_read different.

Every one of these merges is legal, so no register differs for real. The check pairs registers by name and then
guesses the rest from simulation after reset. In the check's source, a guess that its proof refutes twice drops
every guess. In full_2 none of the other merged registers found a partner either (port bits of ``u_back_end.u_port``,
lane ten_bit, res_value[13], the read address copies of ``u_buffer``), which left most of the datapath unproved.
Which guess failed was not traced.

Fix
---

``flow/synth_names.tcl`` now also stands in for ``synth``. Before the first call it sets keep on both flops of each
pair above, and ``fsm_encoding "none"`` on the two walker state registers. opt_merge does not merge two flops that
both carry keep, so both names survive, and the walkers keep the RTL's binary state code. A keep on one flop of a
pair was tried on the coarse pass and only decides which of the two survives. A name that matches no single flop
stops synthesis, as seen on a misspelt register and a misspelt state register.

The [[retimed]] entry of the check was not used. It is meant for registers that synthesis moved. Listing the walkers
there would rest them and all that they feed (the formatter and m_axis_tdata) on random runs instead of a proof,
and those random runs already differ on merged port bits (below).

Synthesis
---------

Run with ORFS's synth target, on the RTL of full_2 (efd6619). A baseline with the committed script
(``build/synth_base``) equals full_2's netlist statement for statement, source attributes aside.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Area (um2)
     - INVx1
   * - full_2 (``build/synth_base``)
     - 73,483
     - 18,596
     - 18,842.4
     - 13,432
   * - synth_apart_1 (``build/synth_keep``)
     - 73,291
     - 18,637
     - 18,844.6
     - 13,552

The flops differ by exactly the 41 kept apart, and the walker state bits are state[0] and state[1] of the binary
code. div_phase[0] is now driven by ``\u_clock_reset.div_phase[0]$_DFF_P_`` through an inverter, and both flops
load ``u_clock_reset.divider_next``.

The rest of the netlist is not the same. Any change in the logic ahead of ABC moves its mapping across the block:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
   * - keep on the divider alone (no structural change)
     - 73,483, the baseline netlist but for the keep attributes
   * - div_phase and the divider apart, nothing else
     - 73,050
   * - walker state left binary, nothing else
     - 73,365

So the netlist can only stay the same cell for cell if the flops are separated after ABC, with the logic that reads
each copy split by hand. That was not attempted.

rtl check
---------

``signoff run <copy of the configuration with files.synth and files.odb on the run's netlist and 1_synth.odb> --only
rtl``, on the synthesized netlists, before and after::

    base:  fail outputs: 88 of 358 outputs differ from the RTL
           fail registers: 1531 of 18588 registers' next states differ from the RTL
           fail macros: 200 of 1472 macro inputs differ from the RTL
    after: pass outputs: 358 of 358 outputs proved equal to the RTL
           pass registers: 18820 of 18859 registers' next states proved equal to the RTL
           pass macros: 1472 of 1472 macro inputs proved equal to the RTL
           fail random: 128 differences from the RTL in 64 random runs of 20000 cycles: m_axis_tdata[0] in cycle 0,
           m_axis_tdata[1] in cycle 0, m_axis_tdata[2] in cycle 0, m_axis_tdata[3] in cycle 0, m_axis_tdata[4] in
           cycle 0 and 123 more

.. list-table::
   :header-rows: 1

   * - Points (points.txt)
     - full_2's synthesized netlist
     - synth_apart_1
   * - RTL registers without a partner
     - 252
     - 0
   * - netlist registers without a partner
     - 27
     - 0
   * - registers that differ, not shown equal
     - 62, 1,469
     - 0, 0
   * - registers undecided
     - 0
     - 39 (``u_front_end.u_address_slice.skid_data``)
   * - outputs, macro inputs not shown equal
     - 88, 200
     - 0, 0

The check took 771 s before and 336 s after, and gave the same points when run again. The 39 undecided registers
send the check to its random runs. These pair registers by name alone, so the RTL's port bits that synthesis merged
(m_axis_tdata[0] is driven by the flop of ``u_back_end.u_port.out_data[32]``) run on their own copies there, and
the first five differences listed are such bits. This reading of the random runs was not traced bit by bit.

The outcome depends on the guesses. Two more trials kept further pairs apart, and in both the guesses failed again:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells, flops
     - rtl check
   * - also ``u_back_end.u_port`` out_data and skid_data (172 flops)
     - 73,562, 18,809
     - 1,304 registers and 198 macro inputs not shown equal, 26 RTL registers without a partner
   * - also the ten_bit of the seven lanes
     - 72,851, 18,643
     - 86 outputs, 945 registers and 196 macro inputs not shown equal, 192 RTL registers without a partner

Other checks on synth_apart_1
-----------------------------

- gatesim passes 24 of 24 on the synthesized netlist (426 s).
- ``scripts/reset_four_state.sh`` passes, and div_phase reads 3 3 3 3, then 0 1 2 3, after each release. The
  reset_park_dropped fault, planted in a copy, still fails it with ``RESET FAIL: release 0: div_phase xx``.
- size passes. structure fails only on the scan ports and lockup latches, which the synthesized netlist lacks.

Not checked
-----------

- No layout was built from this netlist, so timing, the final netlist and the rtl check on it are not known.
- The random runs still fail, so the rtl check stays open.
- The remaining merged registers (86 port bits with their skid copies, ten_bit of six lanes, res_value[13] of seven
  lanes, read_addr, read_line and data_line of ``u_buffer``, ``u_chroma.slot``) and the 10 memory read flops with
  generated names rest on the check's guesses. res_value[13] is merged into res_value[12] bit by bit, as both load
  the sign of the residual.
