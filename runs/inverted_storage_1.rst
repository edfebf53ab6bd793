Flops storing the inverted value (inverted_storage_1)
=====================================================

DFFHQN and SDFH, the only flops that scan can use in ASAP7, have just an inverted output. A flop that stores its
register's true value therefore needs an inverter wherever that value is read, and release 1.1 synthesized 13,646
INVx1 cells on 18,597 flops. Of these, 7,794 drove nothing but flop inputs, mostly between the stages of the lanes'
shift registers (payload buffer slots, chroma stores and luma lines). A flop that stores the inverse gives the
register itself on QN and needs its next state inverted, which costs nothing where the logic in front can take the
inversion, or where the flop in front stores the other polarity.

Synthesis now stores the inverse in a chosen set of flops. The RTL, function and cycle timing are unchanged. The
choice is read off a trial mapping in which every flop stores the true value. ``flow/synth_polarity.py`` counts the
inverters that each flop's QN and each logic net in front of a flop need to give every reader the polarity it wants,
then flips flops while the count falls. On a tie, a flop with logic in front stores the inverse, since that logic
mostly takes the inverter (an inverting mux on a hold path, a NAND for an AND). In a shift register every second
stage stores the inverse and no stage needs an inverter. The chosen flops get an inverter on each side ahead of the
flop mapping. The mapper's own inverter behind QN cancels the output one, and ABC takes the input one into the logic
in front. Enables and synchronous resets become logic first, so a reset value flips with the rest. The divider,
reset register and reset sequencer of clock_reset and the flops that the constraints name keep their polarity.

Each step below was synthesized with ``make synth`` and checked with
``signoff run signoff/cumbia_ofmt.toml -D database=1_synth --only rtl`` on its own build folder, about 4 minutes
together. Cell counts are the synthesis report's (macros included).

.. list-table::
   :header-rows: 1

   * - Step
     - Flops stored inverted
     - INVx1
     - Cells
     - rtl check
   * - Release 1.1 synthesis
     - none
     - 13,646
     - 72,737
     - pass, 6 of 6 items
   * - 1: inverted flops keep their names
     - 5,148
     - 4,692
     - 63,475
     - fail, 5 of 6 items
   * - 2: inverted flops named <register>_inverted
     - 5,148
     - 4,692
     - 63,475
     - fail, 3 of 6 items
   * - 3a: as 2, with keep on every flop
     - 5,134 (lane arrays only)
     - 5,169
     - 65,547
     - fail, 4 of 6 items
   * - 3b: as 3a, with ``-nordff``
     - 5,131 (lane arrays only)
     - 5,247
     - 66,428
     - pass, 6 of 6 items
   * - 3c: as 3b, every flop a candidate (0ad597a)
     - 5,149
     - 5,205
     - 65,006
     - pass, 6 of 6 items
   * - 3d: as 3c, ties to inverted storage
     - 5,824
     - 4,277
     - 63,970
     - fail, 5 of 6 items
   * - 3e: as 3d, QN nets named after their registers (d870879)
     - 5,824
     - 4,277
     - 63,970
     - pass, 6 of 6 items

A first run inverted every flop but clock_reset's, and its list of flops to keep was wrong (a helper that turns
brackets into wildcards also turned ``*`` into ``?``), so clock_reset's divider was inverted too. Its rtl check
failed with 2 of 6 items (18,036 registers, 342 outputs, 1,474 clocks and 1,075 macro inputs differing). It is not
counted as an attempt.

Attempt 1: names kept
---------------------

The rtl check pairs a flop named after its register as one that stores the true value, so every inverted register
and every register that reads one differed::

    FAIL  rtl          5 of 6 items passed, 218 s
        fail registers: 10582 of 18741 registers' next states differ from the RTL:
        g_lane[0].u_decode_lane.u_recon_lane.cb_store[0][0], ... and 10577 more

points.txt held 10,582 ``differs registers`` lines and 3 ``undecided registers`` (u_front_end.u_fetch_fifo
.head_meta[0] to [2]). The other five items passed.

Attempt 2: inverted flops renamed
---------------------------------

With the flop named ``<register>_inverted`` and its QN net, which carries the register, named after the register,
the check paired the inverted registers through their output nets, and none of them was among those that
differed. It then left 198
registers of the RTL without a partner, all of them merged by synthesis into another register's flop, and 14 flops
without one, 10 of them unnamed::

    FAIL  rtl          3 of 6 items passed, 203 s
        fail outputs: 86 of 358 outputs differ from the RTL: m_axis_tdata[0], ... and 81 more
        fail registers: 1131 of 18601 registers' next states differ from the RTL: ...
        fail macros: 196 of 1472 macro inputs differ from the RTL: u_back_end.u_formatter.u_chroma.u_memory.u_macro/addr_in[0], ...
        note: 198 registers of the RTL have no partner: u_back_end.u_buffer.data_line[0], u_back_end.u_buffer.read_addr[6], ...
        note: 14 registers of the final netlist have no partner: _101160_, _101161_, ... and 9 more
        note: every difference comes through those registers

points.txt: 212 ``only in`` lines (u_back_end.u_port.skid_data and m_axis_tdata, 86 each, u_back_end.u_buffer
.read_addr, 7, res_value[13] and ten_bit of the lanes, cache_read_addr, payload_rows, the chroma slot), 1,131
``unmatched registers``, 86 ``unmatched outputs`` and 196 ``unmatched macros``. Inverting only the lane arrays
(5,130 flops) or only lane 0's payload slots (512 flops) failed in the same words. So did the release 1.1 netlist
with one payload-slot flop renamed and nothing inverted. A single flop that is not named after its register is
enough for the check to leave the merged and the unnamed registers without partners.

Attempt 3: every register in a flop of its own
----------------------------------------------

Every flop gets keep before coarse synthesis, so that opt_merge joins no two registers (3a). That left 10 registers
of the RTL and 13 flops unpaired: registers that memory mapping had moved into the read ports of small memories
mapped to flops (cache_read_addr[7:6], res_value[13] of each lane, payload_rows[2]). With ``-nordff`` they stay in
flops of their own, and the check passed (3b). The same with every flop a candidate (3c) passed too.

Taking ties as inverted storage (3d) saved 928 more inverters, but ABC named the QN nets of 221 inverted flops after
an alias, and where that alias was a slice of another signal (``sym_bits[21]`` on ``escape_value[5]``) the check
found no partner for 15 of them. Synthesis now renames each inverted flop's QN net to its register where that net
is no port (3e). On the netlist of d870879::

    PASS  rtl          6 of 6 items passed, 117 s

No point was left undecided and no random run was made. keep costs 354 flops (18,951 against 18,597): the registers
that opt_merge used to merge. No flop was found whose output nothing reads.

The four-state reset check (``scripts/reset_four_state.sh``) passes on the netlist of 3e, and fails with the
divider's reset park dropped (``tests/faults/drop_reset_park.py``). Its bench read the run flags of clock_reset by
net name, and those nets took other names in 3d, so it now reads them at their flops.

Inverters left
--------------

``scripts/inverter_loads.py`` on the netlists of release 1.1 and 3e:

.. list-table::
   :header-rows: 1

   * - INVx1 driving
     - Release 1.1
     - 3e
   * - Only flop inputs
     - 7,794
     - 302
   * - Flop inputs and logic
     - 1,069
     - 172
   * - Only logic
     - 3,690
     - 2,776
   * - Output ports
     - 867
     - 859
   * - Buffers, macros
     - 226
     - 168
   * - All
     - 13,646
     - 4,277

Most inverters left give logic a polarity that no allowed cell takes. The flow bars the cells whose names hold
``xp``, and with them the only inverting forms of OA211x2 and OA222x2 (OAI211xp5, OAI222xp33), of which the
netlist of 3e holds about 4,400. The 859 on output ports come from port registers whose QN is also read by logic that
wants the other polarity.

Not run or not checked
----------------------

The layout of 3e is full_8. The bench was not run on the synthesized netlist here, since gatesim runs the final
netlist in the whole sign-off run.
