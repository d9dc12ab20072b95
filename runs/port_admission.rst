==========================================================
 Full-rate enqueue and due ingests to a busy bank
==========================================================

Reason
======

Two port cases still missed the rate rule (one enqueue and one dispatch per
cycle when banks differ) on the RTL of commit b527bc2, at 8 and at 4
calendar banks:

* Enqueue beside dispatch at full rate. With one due flow per bucket in the
  even slots, requests always waiting and an ingest offered on every cycle to
  the odd banks in turn, ``ing_ready`` fell for single cycles.
* Due ingests queued for one busy bank. With flows of classes 7 to 4 due in
  banks 1 and up and class 0 ingests offered to bank 0, half or one in eight
  of them due, the dispatch of the other banks fell to 0.56 per cycle.

The testbench got a case for each, written from the port behaviour. The
full-rate case in the workload run now follows the locked limits (each
ingest to another bank than the one before, 4,000 flows, 1,500 cycles), and
``due_busy_bank`` in the collide run measures four variants and fails below
900 per mille.

Causes and mends
================

The causes were read from counters added to a scratch copy of the RTL and
from per-cycle traces of the skid head. The table gives each cause and its
mend.

==========================  =======================================================  ==============================================================
Case                        Cause                                                    Mend
==========================  =======================================================  ==============================================================
Full rate, link room        The head claims link buffer room for the old tails of   A new flow's word that meets an empty buffer and an idle port
                            every ingest in flight, and writes waited behind pop     is written at once and takes no entry (``link_bank``)
                            reads, so the claims failed now and then
Full rate, bitmap hold      Every set that took the bitmap port from a write-back   The head waits only when the hold comes twice in a row and its
                            stopped the skid head in the next cycle                  set would use the same bitmap macro (``enq_pipe``)
Busy bank, queue            Five ingests were admitted for a bank that takes one    Two ingests in the 8 cycles after the head found its bank full
                            in three cycles, so the later ones turned late          (``SLOW_LIMIT``, ``SLOW_HOLD``), so the source waits outside
Busy bank, stop             A late due ingest stopped the find on every bank        It stops only its own and lower classes, and its own bank
                                                                                     (``class_stop`` into the find)
==========================  =======================================================  ==============================================================

The first version of the class stop failed the visibility check of run
``random`` with seed 1: a class 2 flow left 32 edges after a class 5 ingest
was accepted. The trace showed two late ingests setting empty buckets two
cycles apart. The second restarted the ``LATE_TAIL`` count and replaced the
stopped class 5 by its own class 1. The tail now keeps the classes of the
tail still running. Before the trace was read, the classes of the due
ingests waiting behind a late head were added to the stop, on the reasoning
that they cannot issue before the head. That did not mend the failure and
stays in the design, but no case of the testbench needs it, which is listed
below.

Bench figures
=============

Before is the RTL of commit b527bc2 with the new testbench, after is the
mended RTL. Both were run with ``tb/run_bench.py`` at 8 and 4 banks, and the
8-bank figures after the mend were printed again by the sign-off bench
(``signoff run --only lock,design,bench,mutants,coverage -j 3``, 5 of 5
passed).

==================================  ================  ================  ==========
Figure, 8 banks (4 banks)           b527bc2           mended            Target
==================================  ================  ================  ==========
Full-rate ingest, per mille         994 (989)         1000 (1000)       1000
Full-rate dispatch, per mille       1000 (1000)       1000 (1000)       1000
Due busy bank, half due             559 (649)         1000 (1000)       900
Due busy bank, one in eight due     863 (856)         1000 (1000)       900
Same, ingests on half the cycles    773 (896)         1000 (1000)       900
Same, one in eight, half cycles     885 (940)         1000 (1000)       900
Workload dispatch, per mille        949 (908)         944 (910)         900 (800)
Dispatch latency, cycles            9                 9                 9
Same bucket, 20 pops, cycles        96                96                none
Sparse dispatch, per mille          751               751               none
Ingest-only rate, per mille         1000              1000              1000
==================================  ================  ================  ==========

The 4-bank due busy-bank figures before the mend are those of the case run
on its own, before it was moved into the collide run. The admission limit
alone raised the half-due figure to 653 at 8 banks, because a bank that
stays full for 7 cycles makes even a lone ingest late. Forty more seeds of
run ``random`` at each bank count passed after the mend.

Size
====

With the direct write the link buffers were tried at fewer entries, to bring
the netlist under the size bar. The claims of six ingests in flight do not
depend on the buffer's fill, so the entries cannot go below the worst claim.

=============  ==================  ====================  =================
Link entries   Ingest-only rate    Full-rate ingest      Run
=============  ==================  ====================  =================
8              914                 910 (894 at 4)        bench, scratch
10             995                 996 (991 at 4)        bench, scratch
12             1000                1000 (1000 at 4)      bench
=============  ==================  ====================  =================

The synthesis of the mended RTL has 89,600 logic cells, against 89,071 for
commit d71ef0c.

Other checks
============

* Mutants: 30 of 30 caught in the whole design and 18 of 20 in the control
  logic, with 3 equivalent. The survivors are the two known ones (the
  ``g_slot`` enable and the ring node's busy flag).
* The four-state reset simulation passed on the mended netlist
  (``scripts/reset_sim.py``).
* Not covered by a case: the stop for the classes of due ingests behind a
  late head.
