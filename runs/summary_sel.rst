Summary select without the best key in the replace decision
============================================================

The worst setup path of the frozen RTL (commit cb16d06) has been in the
summary select since placement. After the second route it runs from
``u_summary_sel.current_onehot[12]`` to ``table_retiring[3]``, with 1,108 ps
of data path against the 1,111 ps period (record "Second route of the frozen
RTL: grid, macro clock taps, post-tree repair"). The path crosses the whole
select in series: candidate masks, first group of each class, class
priority, group number, best key, and a compare of the best key with the
key of the worst entry. The select and its update must stay within one
cycle, so the logic was restructured and no register was added.

1. Change
---------

The revised ``rtl/summary_sel.sv`` of commit 937c4db changes two parts of
the select. The proof and the bench below ran on the same file (blob
9ede4cb) in the working tree, before it was committed.

* The first candidate group of each class is found one-hot by a prefix OR
  of logarithmic depth, and the class priority is a one-hot AND-OR. The group
  number is encoded only for the bitmap address and the key.
* Each table entry decides from the candidates whether it is outranked: a
  higher class has a candidate, or its own class has a candidate ahead of
  its group in the window. The worst entry is a one-hot vector from pairwise
  key compares, the lowest index winning a tie. A replace needs every entry
  valid, none loading and none retiring, so the worst entry is taken among
  all of them.

The registers are the same as in the frozen module.

2. Fault found and fixed
------------------------

The first version formed the end of the positions ahead of an entry as
``6'(window_base) + 6'(~table_key[e][3:0])``. A size cast gives its operand
the width of the cast, so the key bits were widened to 6 bits before the
inversion and bits 5 and 4 came out as 1. The testbench runs ``sparse`` and
``random`` with seed 3 then failed on dispatch order. The offset is now
inverted into a 4-bit variable before it is added.

3. Equivalence proof
--------------------

``make proof-summary-sel`` builds a miter of the select of commit cb16d06,
taken from the history at run time, and the revised select on the same
inputs, with 6 table entries as in the design. Both start from the same
power-up state with reset at the first edge, and every input is free after
that, reset and ``scan_en`` included. The clock gates use the latch model of
the netlist simulations and the core clock toggles at every solver step, so
one cycle is two steps. Every output and every flop of the two copies must
be equal at every step. The latches of the clock gates are not compared,
since they follow the same enables.

The replace shortcut needs one fact of the reachable states, which the miter
asserts and proves with the rest: from ``RELOAD_ODD`` until the window moves
again, ``window_base``, ``current_onehot``, ``window_mask`` and
``upper_mask`` agree with ``window_group``. Every candidate then lies in the
16-group window, and an entry's outranked flag equals the frozen compare of
the best key with its key for any key value. Consistency of the keys with
the window and the flush of the table at a window move were not needed.

A single query over both selects did not finish. Its base case passed 8
steps from reset in 12 minutes, but its induction step, three steps long,
was still open after 28 minutes and was stopped. The proof is therefore
split in two tasks. The lemma task proves seven one-cycle lemmas, asserted at one
step from a free state, which covers every state that meets their
condition. They equate the revised ``best_valid``, ``best_class``,
``best_group``, ``best_key`` and fetch bits with the frozen ones, the one-hot
worst entry with the frozen index when the table is settled, and
``replace`` when the window registers agree with the window group. The
equivalence task assumes the same lemmas, cuts those revised signals loose,
and proves the outputs, the registers and the window fact by k-induction.
The cut signals are free apart from the lemmas, whose conditions depend on
registers only, so the assumptions cannot exclude a step.

``make proof-summary-sel`` ran both tasks in one SymbiYosys run with the
yices solver on two processes, in 17 min 37 s. The results and the bad
inputs of ``make proof-summary-sel-test`` are listed below, with wall-clock
times.

=========================  ===========  ===============================  =======================  ========
Input                      Task         Method, depth                    Result                   Time (s)
=========================  ===========  ===============================  =======================  ========
revised select             lemmas       one step from a free state       PASS, 7 lemmas           653
revised select             equivalence  base case 4 steps from reset,    PASS                     1,056
                                        induction closed at 3 steps
offset widened             lemmas       one step from a free state       FAIL, replace lemma      13
fetch ignores eviction     equivalence  base case                        FAIL, outputs, step 0    15
=========================  ===========  ===============================  =======================  ========

The bad inputs are patches in ``tests/cases`` that the test target applies
to the current file. The first is the fault of section 2. Its counterexample
is a full, settled table with the window base at group 19, a class 1
candidate at group 19 and the worst entry, also of class 1, at window
position 5. The frozen select replaces that entry, while the widened offset
leaves no position ahead of it. The second drops the wait for an eviction
from the fetch, outside the cut signals, and shows that the equivalence task
itself rejects a change.

4. Testbench
------------

The sign-off bench on the working tree
(``signoff run signoff/canalo_sch.toml --only lock,design,bench -j 2``)
passed, with the same figures as the frozen RTL. The tree also held
uncommitted testbench changes of other work::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  bench        16 of 16 items passed, 101 s
   figures: ... bench_dispatch_rate_permille=954 bench_dispatch_latency_cycles=6 ... bench_sparse_dispatch_rate_permille=1000

The mutant and coverage checks were run on the revised select with the bench of commit a2e824b (record "Top-level testbench at both bank counts").

5. Not covered
--------------

* Timing was measured at placement only here: the ``table_retiring`` group
  has +5.9 ps with 1,052.2 ps of data path, against -26.0 ps and 1,078.7 ps
  for the frozen select (record "Route of the restructured select"). The
  later stages are in that record.
* The proof covers 6 table entries and an ``INVERSION_LIMIT`` of 8, the
  design's values, and no other parameters.
* The clock gates are the latch model of the netlist simulations, not the
  kit's Liberty cell.
* The counterexample of the bad input is a single state that meets the
  lemma's condition, not a trace from reset. That the fault is reachable
  rests on the testbench runs of section 2.
* The bench failures of the widened offset in section 2 were not run again
  for this record.
* The fault given to the equivalence task shows at the power-up step. No
  fault that appears only after reset, and so only to the induction, was
  tried.
