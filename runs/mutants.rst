Mutants and coverage of the testbench
=====================================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and asks the bench to catch 85% and 70% of them. The first
run on the bench as written from the datasheet fell short of both bars::

   fail all: 83.333 % (at least 85), 25 of 30 caught
   fail control: 60 % (at least 70), 12 of 20 caught

The survivors sat in the held buckets of the calendar banks, the link write
buffers, the select table and the enqueue link tail. Each of them needs a
bucket that is popped and refilled while its bank still holds it, which the
directed runs reached only briefly. The bench now ends most runs with rounds
of 400 cycles on two to seven due slots of one bank and one to three
classes, with bursty requests and flow numbers reused as soon as they leave,
so that an empty bucket still names a flow that has moved to another bucket
as its tail. No check was relaxed and the RTL was not changed.

Nine mutants still survived that bench. Most of them only slow the design
down or need a rare alignment, so the bench then gained three checks:

* a timing signature, in which every run folds the edge of each ingest,
  response and reject handshake into one value and compares it at 8 banks
  with a table taken from the RTL of commit 966bec7 (a regression golden,
  see record "Top-level testbench at both bank counts"),
* a read of ``CNT_STALL`` placed on the one cycle after its low half wraps
  (run ``limits``),
* short class 7 chains on three buckets of one bank against ingests to
  other buckets of that bank, in every bank in turn (run ``same_bucket``).

The figures are listed below.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - All modules
     - Control logic
     - Lines, branches covered
   * - as first written
     - 63ec7db
     - 25 of 30
     - 10 of 20
     - passed
   * - as first written
     - 33b980c
     - 25 of 30
     - 12 of 20
     - not run
   * - with the hot-bucket rounds
     - 33b980c
     - 26 of 30
     - 15 of 20
     - 99.8%, 99.2%
   * - with the timing signature only
     - working tree on 966bec7
     - 28 of 30
     - 18 of 20
     - not run
   * - with the signature, carry read and bank chains
     - working tree on 966bec7
     - 29 of 30
     - 19 of 20
     - 99.8%, 99.2%

The commands were ``signoff run signoff/canalo_sch.toml --only mutants -j 3``
and ``--only coverage``. The working tree holds the restructured summary
select, whose new expressions changed part of the draw, so the last two rows
were not drawn from the same mutants as the rows above them. One mutant of
the draw was set aside by the check's rule (a macro address bit).

The nine survivors of the earlier draw fare as follows in the last run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``counters.sv`` line 81, carry select between the counter halves
     - the carry read of run ``limits``
   * - ``link_bank.sv`` line 74, a write-buffer entry never written back
     - the timing signature
   * - ``link_bank.sv`` line 220, a write-buffer entry read again
     - the timing signature
   * - ``ring_node.sv`` line 119, ``complete`` without ``!busy_sync``
     - survives, see below
   * - ``cal_bank.sv``, ``rmw_first``, ``full`` and ``rmw_candidate``
     - the timing signature, or wrong responses
   * - ``cal_bank.sv`` line 204, ``pending_in`` of held bucket 3 in bank 3
     - the bank chains of run ``same_bucket``
   * - ``cal_bank.sv`` line 335, ``rmw_needed`` stuck at 0
     - survives, see below

Two mutants survive, and no port-level test was found for them:

* ``cal_bank.sv`` line 335. The term ``rmw_valid && rmw_needed`` of
  ``pop_hold`` only matters in the write cycle of a read-modify-write that
  started because the held buckets ran out. The bank is still full in that
  cycle, so the find can send it a pop only for the bucket of the pop at P5.
  That pop was in the bank's operation register in the cycle before, which
  keeps a read-modify-write from starting then, so the term never changes
  the issue.
* ``ring_node.sv`` line 119. It matters only when the synchronized ``ack``
  and the core's in-reset indication are high on the same ring edge. The
  core clears ``ack`` in the same cycle that it raises the indication, and
  both pass through synchronizers of equal depth, so zero-delay simulation
  never shows them high together.

The held-bucket catch rests on the random stream of run ``same_bucket``.
With the same mutant placed in held bucket 3 of each bank in turn, a copy of
the RTL failed only in banks 3 and 4, and a change of the chain length moved
the catch to other banks. The same mutant in held buckets 0 to 2 of bank 3
failed most runs.

A bound of about 20 cycles for 20 pops from one bucket was tried and failed,
because the re-pipelined core spaces pops of one bucket three cycles apart
(58 cycles for 20 pops). The datasheet specifies that spacing, so the bound
is not in the bench. The slower same-bucket chain is listed in the review
table (T2).
