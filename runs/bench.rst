Top-level testbench at both bank counts
=======================================

The runs below are of the working tree on 966bec7, which holds the
restructured summary select in ``rtl/summary_sel.sv`` and the RTL of that
commit elsewhere. The sign-off bench was run with
``signoff run signoff/canalo_sch.toml --only lock,design,bench``, and the
bench builds of ``tb/bench.mk`` with ``make bench-banks`` and
``make bench-banks-test``, all with at most 3 threads.

Timing signature
----------------

Every run folds the edge of each ingest, response and reject handshake into
a 64-bit signature, and at 8 banks compares it with a table in the bench.
The table held zeros, so all 12 sign-off runs failed. The cycle model
(``model/cycle_model.py``) models the plan's pipeline with held words, the
squash and no select table, and cannot give the handshake edges of the
design. The values were therefore taken from the RTL of commit 966bec7,
checked out into a scratch copy outside ``rtl/``. They are a regression
golden and not an independent expectation, and the bench says so beside the
table.

The working tree gave the same 12 values as the committed RTL, both from
zeros in the sign-off bench and from a random start with the RTL's
assertions in the 8-bank build. The restructured summary select therefore
moves no handshake by a cycle in any of the 12 runs. This is evidence for the
change and not a proof of equivalence. The values did not depend on the
starting state either. The 8-bank build matched them from a random start,
the mutant check found every run passing from all ones with no mutant on,
and runs ``latency`` and ``random`` with seed 2 matched from six further
random starts. This matters because the sign-off's gate-level runs start
from random state.

Rate and assertions
-------------------

``tb/bench.mk`` builds the bench with ``-DBENCH_BANKS=4`` and ``8`` and
Verilator's ``--assert``, so the parameter itself sets the bank count and
the bench fails when the ``ID`` register reports another one.
``tb/run_bench.py`` starts every run from random flop and memory contents
and prints the figures of each bank count. The figures below are from the
builds and from the sign-off bench.

=========================================  ===========  ===========  ===================
Figure                                     4 banks      8 banks      Target
=========================================  ===========  ===========  ===================
Workload dispatch rate (per mille)         922          954          at least 800 and 900
Sparse dispatch rate (per mille)           1000         1000         none
Dispatch latency (cycles)                  6            6            at most 9
Longest response gap in a jump (cycles)    19           19           at most 41
Runs passed, own builds                    12 of 12     12 of 12
Runs passed, sign-off bench                \-           12 of 12
=========================================  ===========  ===========  ===================

The figure lines are ``FIGURE bench_dispatch_rate_4banks_permille 922`` and
``FIGURE bench_dispatch_rate_8banks_permille 954``. The 4-bank rate was
measured before only on an RTL copy with the default changed (record "Core
timing loops in the RTL", 922 per mille), and now comes from the
parameter.

No assertion of the RTL fired in the 24 runs, nor in the 12 runs of the
committed RTL at 8 banks. Without a hold-off, ``cal_bank.sv`` line 483 or
``pop_pipe.sv`` line 377 failed at the first edge of run ``latency`` in 4 of
10 random starting states::

   [1000] %Error: cal_bank.sv:483: Assertion failed in canalo_sch_tb.dut.g_bank[3].u_cal_bank
   [1000] %Error: pop_pipe.sv:377: Assertion failed in canalo_sch_tb.dut.u_pop_pipe

Both assertions are qualified by the registered reset ``rst_n``, which is
itself undefined until ``core_rst_n`` has passed the two stages of
``reset_pipe``, so they judge random state before any reset. The cause is in
the RTL, which was not changed. The bench switches assertions off at time 0
and on once the first core reset is over.

Counter carry and now_slot jumps
--------------------------------

Run ``limits`` now reads ``CNT_STALL`` in the one cycle after its low half
wraps. A request is placed on a computed edge with nothing due, so the
counter rises by one per cycle, and the read is sent a whole number of
common clock periods (500 core cycles at 1.112 ns and 4.0 ns) after a first
read that fixes the offset. The read returned 65,536, 65,571 cycles after
the request. On a scratch copy with bit 1 of the carry select forced high it
returned 0 and the run failed. The run grew from about 14,000 to 79,500
cycles, and its watchdog to 200 us. All 12 sign-off runs took 3.9 s of
simulation.

Run ``wrap`` jumps ``now_slot`` by more than a group, back and forth, with
flows in the leaving groups and no request waiting, and reads
``CNT_OVERRUN`` after every jump (3, 0, 1, 0, 1 and 1 counts expected). It
then jumps five times with every class due in eight groups and requests
waiting, and bounds the gap between responses by the visibility delay plus
the latency bound. Two scratch copies of ``summary_sel.sv`` failed it:
counting only the lowest leaving group read 0 overruns against 3, and
moving the window one group per jump read 6 against 3.

Mutants and coverage
--------------------

The sign-off mutant check caught 29 of 30 over all modules and 19 of 20 in
control logic, and coverage reached 99.8% of lines and 99.2% of branches
(``runs/mutants.rst`` gives the survivors). With the signature alone, before
the carry read and the bank chains, the same draw gave 28 of 30 and 18 of
20.

Checks of the checks
--------------------

``make bench-banks-test`` hands ``tb/run_bench.py`` six stand-ins from
``tests/cases/bench_*.sh`` and a bank count that was never built. Each was
judged a failure: an assertion message before the pass line, a crash after
it, a failure line before it, a hang, no pass line, and a 4-bank build that
reports 8 banks.

Not run or open
---------------

* The gate-level runs of the sign-off were not run with this bench, so the
  signature has not been seen on a netlist.
* ``scripts/ci_steps.sh`` was not run end to end. Its bench steps were run
  by hand with 3 threads, where the two builds and 24 runs took 4 min 41 s.
* Coverage leaves out two case defaults (``csr.sv`` line 184 and
  ``summary_sel.sv`` line 760) and the branch of ``ring_node.sv`` line 133
  in which ``ack`` is still high during the quiet wait after a ring reset.
* Any intended change of the RTL's timing fails all 12 signatures until the
  table is rewritten from the printed values, and a change of Verilator's
  random generator would do the same. The signature is checked at 8 banks
  only.
* The carry read rests on the periods that the simulator applies. Another
  core period changes the common period and the run's length, but not the
  check.
