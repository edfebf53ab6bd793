Read address port without a skid register (address_slice_1)
============================================================

The read address port of front_end was a generic skid buffer whose skid register could never load, because the
front end offers an address only while the port register is empty. formal_skid_1 proved this on the RTL. ABC found
the same and left each of the 39 flops holding its own value, so sign-off's rtl check could give them no partner,
left them undecided and sent the block to its random runs, which then differed in cycle 0 on merged port bits
(synth_apart_2).

We replaced the skid buffer in front_end with a plain register slice: m_axi_arvalid, the 35 address bits and the
4 length bits, loaded whenever the port register is empty or arready is high, with ar_ready taken as
``!m_axi_arvalid``. This is the old slice with its skid register removed, so the ports and their cycle timing are
unchanged. The change is in commit 250708d. It is an RTL change after the freeze (specification, RTL freeze), and
its reason is the rtl check's report in synth_apart_2.

Results
-------

The rtl check ran on the synthesized netlist of 250708d (``make synth``, 1 min 8 s, then
``signoff run signoff/cumbia_ofmt.toml -D database=1_synth --only rtl``, 93 s)::

    PASS  rtl          6 of 6 items passed, 93 s
    pass registers: 18779 of 18779 registers' next states proved equal to the RTL
    note: nothing fails under the pending row cumbia_ofmt:rtl:* in signoff 1.6d: remove the row if its fault is mended

.. list-table::
   :header-rows: 1

   * - Item
     - synth_apart_2 (skid buffer)
     - 250708d (register slice)
   * - Outputs proved
     - 358 of 358
     - 358 of 358
   * - Registers proved
     - 18,820 of 18,859
     - 18,779 of 18,779
   * - Clocks, resets
     - 18,817 each
     - 18,777 of 18,777 each
   * - Macro inputs proved
     - 1,472 of 1,472
     - 1,472 of 1,472
   * - Random runs
     - 64 runs, 128 differences in cycle 0
     - none
   * - Verdict
     - fail
     - pass

The 86 merged port-bit pairs of u_back_end.u_port are still merged. With every register partnered and proved, the
check makes no random runs, so their cycle-0 values are no longer compared. The rtl pending row is removed.

``make bench`` on 250708d passes 16 of 16 runs, the frame-timing check among them, so the first and last beat of
every frame still fall on the cycles of the frozen RTL.

Address held until accepted
---------------------------

The AXI rule that the skid buffer served is checked in two places. The testbench's memory fails an address that
is withdrawn or changed before arready in every bench run, after reset and through CTRL.ABORT
(``+test=abort_address``). ``make formal-address`` (tests/formal, replacing formal-skid) proves on the RTL that
m_axi_arvalid, m_axi_araddr and m_axi_arlen hold from a cycle with arvalid high and arready low to the next, with
the fetcher's outputs, arready, abort_drain and the datapath reset free after the first cycle. The proof does not
cover the cycle of a datapath reset itself, in which the port empties. In the block, the abort sequence resets the
datapath only after the address on the port has been accepted, which the bench's abort runs check. The proof
passes by k-induction in under a second, and its cover task reaches a waiting address, one waiting during
abort_drain and one accepted.

A copy of front_end whose port register loads on every edge (tests/faults/free_address_slice.py, fault entry
address_slice_free) fails both:

.. list-table::
   :header-rows: 1

   * - Check
     - 250708d
     - Port register loading on every edge
   * - ``make formal-address``
     - prove PASS, cover PASS
     - prove FAIL
   * - ``make bench``
     - 16 of 16
     - 7 of 16, each failing run with ``BENCH FAIL axi_memory ... address changed before arready``

m_axi_arcache and m_axi_arprot follow the frame's shadow parameters and are not part of the proof. The bench's
memory checks them with the address.

Not run
-------

The change is not yet in a layout here. The whole run from an empty build folder on it is full_7.
