Fairness of the banks' write arbiters (mutants_3)
=================================================

Each bank of the row buffer grants its write bus to the lanes in round-robin order, from the lane above the last one
granted, and the arbiter picks one cycle ahead of the grant (specification, Halves and barrier). A lane that holds a
word for a bank is therefore served before any other lane gets that bank twice. Mutant 19 of sign-off's draw stops
the pointer of bank 1's arbiter and broke no check of the bench (mutants_2). We added a check of the rule to the
testbench. It kills the stuck pointer in 11 of the 12 runs, but it cannot take part in sign-off's mutants check, so
the caught counts there are unchanged.

Check
-----

``tb/bank_fairness.sv`` is bound into the testbench. For each bank it reads the request and grant vectors of
``dut.u_back_end.u_crossbar.g_bank[b].u_arbiter`` with the arbiter's clock and reset, and samples them on the
arbiter's clock edge. A lane's wait starts in the cycle its request rises and ends at its grant. Every grant of the
bank to another lane in the wait is counted, and a second grant to the same lane fails the run through the bench's
own failure report::

    BENCH FAIL at <time>: bank B granted lane O a second time while lane L waited N cycles for it

A request that falls before its grant (an abort) or a reset of the arbiter ends the wait with nothing judged. Nothing
is judged before the arbiter's first reset.

The bound is one grant for each other lane, and the grant in the cycle the request rises is counted. That grant was
picked a cycle earlier from requests without the waiting lane, so it can go to a lane that comes after it in
round-robin order. The pointer then moves past that lane, which comes round again only after the waiting lane has been
served. We found no legal sequence that gives a lane two grants, so the bound is exactly one.

A probe that was built only for this record counted the waits on the RTL over the twelve runs and the four banks.
Of 91,414 waits, 16,907 saw other lanes granted first, up to 6 of them (every other lane) and never one lane twice.
The longest wait was 14 cycles, and one wait ended without a grant, in the reset run at its reset.

Where it runs
-------------

Sign-off's bench must not reach inside the design, and its design check fails with the new file in the bench list::

    fail bench/inside: 5 places where the bench reaches inside the design: tb/bank_fairness.sv:12 dut.u_back_end, ...

As an extra bench of the configuration, the check passes design and coverage, but the mutants check simulates the RTL
flattened by Yosys, where the arbiters' nets have no names, and stops::

    error run: the bench does not build: %Error: tb/bank_fairness.sv:12:51: Can't find definition of 'u_back_end' in
    dotted scope/variable: 'cumbia_ofmt_tb.dut.u_back_end'

The gate-level runs would meet the same problem, since the netlists are flattened too. The check therefore runs outside sign-off's function checks:

* ``make fairness`` (``scripts/bank_fairness.sh``) builds the bench of the design description with the check bound
  into it and runs the twelve runs. It fails on any run that does not end with ``BENCH PASS``, and CI runs it after
  ``make function``.
* ``tests/mutants/compare.sh`` builds the check into both benches that it compares, and prints the first failure of
  each mutant run.
* Sign-off's faults check has the entry ``arbiter_pointer_stuck``. It plants the stuck pointer of bank 1 in a copy of
  the project with ``tests/faults/stick_arbiter_pointer.sh`` and expects ``scripts/bank_fairness.sh`` to pass on the
  clean copy and to print ``bank 1 granted lane`` on the faulty one.

Results
-------

Sign-off's function checks ran at 892f773 (before) and at 342d637 (after), each as ``make function`` with three
threads. Sign-off's bench, design description and RTL are the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (892f773)
     - After (342d637)
   * - Mutants caught, all
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20
   * - Survivors
     - 1, 19, 95
     - 1, 19, 95
   * - ``make fairness`` on the RTL
     - no check
     - 12 of 12 runs pass
   * - Runs failing with bank 1's pointer stuck
     - 0 of 12 (mutant 19 survives)
     - 11 of 12 with ``make fairness`` (b2b passes)
   * - Faults check, ``arbiter_pointer_stuck``
     - no entry
     - pass

``make bench`` took 24 s, ``make fairness`` 57 s (the build takes all but about 3 s of it) and ``make function``
5 min 19 s at 342d637 and 5 min 55 s at 892f773, each with three threads. Both compares of
``make mutant-survivors`` still pass with the check built in.

With the stuck pointer planted in a copy of the RTL as ``compare.sh`` plants it, the first run fails like this::

    BENCH FAIL at 2513.371 ns: bank 1 granted lane 0 a second time while lane 6 waited 12 cycles for it

On the RTL no wait of the b2b run saw more than one grant to another lane, so a stuck pointer has little to reorder
there. That run's outputs with the stuck pointer also match the RTL's, in mutants_2 and again in the run of
``compare.sh arbiter_pointer`` made for this record.

Mutant 19
---------

Sign-off's mutant 19 is not quite the mutant of ``compare.sh arbiter_pointer``. Its log reads::

    survivor 19 (all): rtl/round_robin.sv:46: u_back_end.u_crossbar.g_bank[1].u_arbiter.taken stuck at 0 as the
    condition of 'end else if (taken) begin', in the logic of u_back_end.u_crossbar.g_bank[1].u_arbiter.mask

It holds only the mask, and the choice still moves past a grant, whereas ``compare.sh`` holds both. The write
register is full in the cycle after each grant, so in that cycle the arbiter picks again from the mask alone. Both
forms then make the same picks. We planted the mask-only form in a copy of the RTL as well, and
``scripts/bank_fairness.sh`` failed the same 11 runs there with the same first lines.

Not run
-------

* The check does not take part in sign-off's mutants check, so mutant 19 stays a survivor there.
* The gate-level runs, the whole sign-off and the full faults check were not run. The faults check ran alone on a
  build folder without flow results. It judged ``arbiter_pointer_stuck`` (pass), and the five entries that need the
  final database or the netlist could not run.
* The bound was argued from the specification and seen in simulation. It was not proved.
* ``make lint`` covers the RTL only, and the testbench files are not linted.
