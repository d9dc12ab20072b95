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
as its tail. The workload run also fails below the specification's 900 per
mille at eight banks. No check was relaxed and the RTL was not changed.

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

The commands were ``signoff run signoff/canalo_sch.toml --only mutants -j 4``
and ``--only coverage``. The overall figure meets its bar with no margin, and
the catches depend on the seeds of the random rounds, so an RTL change can
move it.

Survivors that remain, with the reason no port-level test was found:

* ``counters.sv`` line 81, the carry select between the 16-bit halves of a
  counter. It shows only on a read in the one cycle after a low half wraps,
  which needs 65,536 events of one counter and is out of reach in the bench's
  time.
* ``link_bank.sv`` lines 74 and 220. One entry of a link write buffer is
  never written back or never read. Forwarding still returns the right word,
  so the only effect is one entry less of buffer.
* ``ring_node.sv`` line 119. It matters only when the synchronized ``ack``
  and the core's in-reset indication rise on the same ring edge, and the
  answer is then done with the value read before the reset.
* ``cal_bank.sv``, five mutants in the management of held buckets
  (``rmw_needed``, ``rmw_first``, ``full``, ``pending_in``,
  ``rmw_candidate``). They look like slowdowns or paths that the ingest
  pipeline does not reach, which is not proved.

A bound of about 20 cycles for 20 pops from one bucket was tried and failed,
because the re-pipelined core spaces pops of one bucket three cycles apart
(58 cycles for 20 pops). The datasheet specifies that spacing, so the bound
is not in the bench. The slower same-bucket chain is listed in the review
table (T2).
