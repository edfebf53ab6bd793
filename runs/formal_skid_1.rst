Skid register of the read address slice never loaded (formal_skid_1)
======================================================================

Sign-off's rtl check leaves the 39 bits of ``u_front_end.u_address_slice.skid_data`` undecided, as described in
Merged port bits and the rtl check's random runs (synth_apart_2), section Cause. We now prove on the RTL that the
slice never loads its skid register after reset, so those bits keep their value. ``make formal-skid`` runs the
proof with SymbiYosys in build/formal and fails unless both of its tasks end in PASS. No RTL file was changed.

Set-up
------

The testbench ``skid_unused`` (tests/formal) instantiates front_end with LANES = 7, as the block does, and reaches
the slice by hierarchical names. read_slang reads ofmt_pkg, front_end and skid_buffer in full. tile_fetcher,
header_cache, fetch_fifo and distributor are read as black boxes and their cells are deleted, so their outputs
(ar_valid, ar_addr and ar_len among them) are free in every cycle. The result therefore holds for any address
stream the fetcher can offer. The memory wrappers and macro models are read only to let the black boxes elaborate.

The front end's ``rst`` is the block's ``dp_rst_mem``, active high and synchronous, which clock_reset asserts once
``rst_n`` is sampled low. The testbench assumes ``rst`` in the first cycle and leaves it free afterwards, so aborts
and later resets are included. The checks start after the first edge.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Condition
   * - skid_never_loads
     - assert, from cycle 1
     - ``!(in_valid && in_ready && out_valid && !out_ready)`` on the ports of u_address_slice
   * - skid_data_held
     - assert, from cycle 2
     - skid_data equal to its value one cycle earlier
   * - address_taken
     - cover
     - in_valid of the slice after reset
   * - address_waits
     - cover
     - ar_valid while m_axi_arvalid is high and m_axi_arready low

The covers show that an address enters the slice and that the fetcher can offer the next one while the port is
stalled, which is the case a skid register exists for. The assumptions therefore do not make the proof vacuous.

Result
------

The prove task is k-induction with smtbmc and yices at depth 4. Induction closes at step 2::

    make formal-skid

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)
    summary:   reached cover statement skid_unused.address_taken at skid_unused.sv:104.7-104.67 step 1
    summary:   reached cover statement skid_unused.address_waits at skid_unused.sv:105.7-105.86 step 2
    DONE (PASS, rc=0)

The target takes 0.65 s and 40 MB. The enable is false in every state, because ``in_valid`` carries
``!m_axi_arvalid``, which is the slice's own ``out_valid``.

To see the proof fail, a copy of front_end was written to build/formal_bad with ``assign ar_ready = slice_ready;``,
so that a new address no longer waits for the port register to empty::

    make formal-skid FORMAL_FRONT_END=build/formal_bad/front_end.sv FORMAL_BUILD=build/formal_bad

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion skid_unused.skid_never_loads at skid_unused.sv:94.7-94.45 step 2
    DONE (FAIL, rc=2)
    formal-skid prove: FAIL
    make: *** [tests/formal/formal.mk:16: formal-skid] Error 1

In the counterexample ``rst`` is high in step 0, an address enters in step 1 and is on the bus in step 2 with
m_axi_arready low, while ar_valid offers the next address and the skid register would load it. A front end file
that does not exist ends in an sby error with no task status, and the target fails as well.

.. list-table::
   :header-rows: 1

   * - front_end
     - prove
     - cover
     - make formal-skid
   * - as in rtl
     - PASS (basecase and induction)
     - PASS, both reached
     - passes
   * - ``ar_ready = slice_ready``
     - FAIL, skid_never_loads at step 2
     - PASS, both reached
     - fails
   * - file missing
     - ERROR, no status
     - ERROR, no status
     - fails

Not checked
-----------

- The proof reads the RTL only. That the netlist's 39 flops hold their value rests on the netlist lines quoted in
  synth_apart_2 and was not proved here.
- The power-up cycle before the first reset edge is outside the checks.
- clock_reset is not in the proof. ``rst`` is free after the first cycle, which includes every sequence it drives.
- Only k-induction was run. abc pdr was not tried.
- The 600 s time-out of the tasks was never reached, so the target's failure on a time-out was not seen.
- Sign-off's rtl check was not run again and still reports the 39 points as undecided.
