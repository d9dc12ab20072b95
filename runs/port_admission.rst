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

Placement trials
================

The paths of a placement of the route of commit d71ef0c were sorted by
endpoint group (OpenSTA, placement parasitics, 12 threads). Most of the
total started at ``f_live`` (``head_take``), a flag that the find, the
select and the request queue by the west port read in the same cycle. A
chain of about 15 buffers carried it from the west to the select. A copy
for the west readers (``take_west``) was placed with the first part of the
change, before the class stop.

=========================================  ============  ============  ============
Endpoints, placement (ps, ns)              d71ef0c       copy, trial   35fa384
=========================================  ============  ============  ============
``fetched_live`` of the select, worst      -261.8 (1)    -50.5         -154.2
Bitmap write data, worst                   -243.0 (1)    -59.0         -212.3
Skid read pointer, worst                   -279.0 (1)    -337.3        -322.8
Worst slack                                -339.9        -337.3        -322.8
Total negative slack                       -54.7         -29.1         -94.9
=========================================  ============  ============  ============

(1) On the final database of that route, since its placement was not kept.

On the placement of the final RTL, 524 of the failing endpoints start at
the G valid flag of the enqueue pipe, which the select reads through
``set_valid``, and the skid pointers still end the worst paths: the find
ends after about 1,160 ps at placement, and the pointers select between
two prepared states by the pop that it issues. A scratch placement at 3
threads with a copy of the set flag for the select and a registered copy of
the waiting due classes moved the start of the same paths to the F emptied
flag of the pop pipe (684 endpoints) and read -493.6 ps and -112.7 ns. The
same placement differs by up to 100 ps per endpoint group between thread
counts, so the trial does not decide either copy, and neither is in the
RTL.

Route of commit 35fa384
=======================

The RTL of commit 35fa384 was laid out by the flow of commit 24cd984
(unchanged) from an empty build folder at 12 threads in 2 hours 52
minutes. The stage figures are those of the flow's own reports (placement
and global-route parasitics, then the extraction of the ECO stage).

===================================  ==========  ==========  ==========  ==========
Stage                                WNS (ps)    TNS (ns)    Hold (ps)   Time (min)
===================================  ==========  ==========  ==========  ==========
Synthesis, 89,600 logic cells                                            3
Placement                            -322.8      -94.9       -10.7       40
Tree, hold repair only               -587.7      -564.4      +6.4        14
Global route, before repair          -369.4      -397.5      +8.9
Global route, after repair           -319.5      -211.7      +10.0       47
Detailed route, 0 violations                                             57
Vt-swap ECO (353 to SLVT, 42 slower) -300.8      -168.7      +3.4        5
===================================  ==========  ==========  ==========  ==========

Global route ended with no overflow at 24.6% usage. The area is 51,343 um2,
57% of the core.

The whole sign-off run of this database (``signoff run
signoff/canalo_sch.toml -j 12``, both modes, about 70 minutes) reads SIGNOFF
FAIL, 24 passed and 5 not applicable. The table gives the checks that did
not pass and the main figures.

==========  ====================================================================================
Check       Result
==========  ====================================================================================
slack       open: setup -300.8 ps at SS in func, 1,553 of 25,773 endpoints, 168.5 ns, worst from
            ``u_pop_pipe.f_live`` to the bitmap write data; TT +6.0 ps, FF +170.0 ps, shift
            +890.6 ps; hold +3.3 ps at FF, +18.5 ps at SS (estimates, typical-only SRAM views)
size        open: 89,600 cells against 87,000
rtl         fail: 3 constant registers of the RTL (``tail_classes[0]``, ``due_mask[0]``,
            ``upper_mask[31]``) had no partner, and 750 registers behind them were not proved
goals       fail: the pending row of the full-rate ingest goal found nothing failing; the goal
            passes (1000 per mille)
record      open: not a release, not recorded
power, ir   pass: 113.0 mW at TT on the workload, drop 2.82% on VSS and 2.71% on VDD (estimates)
drc, lvs    pass: deck on 190 of the 950 windows, 0 judged markers; LVS 7 of 7
==========  ====================================================================================

The three constant registers are now listed under ``[[retimed]]`` in
``signoff/canalo_sch.toml``, with their reason. The rtl check run alone on
the same database then passed 7 of 7 items, with 1,109 of 37,229 compare
points resting on 20,000 random cycles and 130 points behind the listed
registers never changed in them. The whole run was not repeated.

Own checks on this database passed: the floorplan, the SLVT share (10.2%),
the scan shift through every chain, the four-state reset simulation on the
flow's synthesis, the GDS wires, the views with their timing check against
the block, and the bad-input test of each. Three failed:

* the port-register clocks, only the two dispatch groups at SS, 32.8 and
  33.8 ps ahead of the mean register arrival against 30 ps (the ingest
  group was 34.4 ps of skew on the route of commit d71ef0c and is 2.9 ps
  now, since its registers sit together),
* the bus report, 117 of its 156 lines over (119 on the route of commit
  d71ef0c),
* the bus report's bad-input test, as before: the cut register is
  rejected, but the line naming it is not printed.

The summary select and held-margin proofs were not run again, since
neither unit changed; the enqueue result proof and its bad input passed on
this RTL.
