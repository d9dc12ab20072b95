==========================================================
 Find loop, flag copies and registered turn claims
==========================================================

Reason
======

The route of commit 35fa384 failed setup by 300.8 ps at SS in sign-off,
on 1,553 of 25,773 endpoints (168.5 ns). Its sign-off paths were grouped by
start and end register (``timing/func/SS/sta.tsv`` of that run). 943 of the
failing endpoints, 150 ns of the total, started at the pop pipe's F flag
``f_live``. The flag fans out through the squash and the clear of the pop in
F to every bit of the six table words in the find and in the select, and its
buffer tree took about 420 ps before the first gate of the logic. The worst
paths then ran through the select's spent test and write-back to the bitmap
write data, crossing the centre column from the south rows to the north rows
and back. The skid pointers ended a second family at -297 ps: the skid head
feeds the find (bank claim, class stop, held bucket), and the find's pop
selects the next skid head, so both lay in one cycle.

The placement of the same RTL read -322.8 ps and -94.9 ns, with the worst
endpoints at the skid pointers and 524 endpoints starting at the G valid
flag of the enqueue pipe.

Changes
=======

The table gives each cause and its change. The first five are register
copies or restructured logic with the same cycle behaviour, which the
testbench's timing signatures confirmed unchanged on all 12 runs. The last
changes the turns between the skid head and the find.

==============================  ===============================================  ==================================================
Cause                           Change                                           Behaviour
==============================  ===============================================  ==================================================
``f_live`` fanout into the      Registered copies of the squash and of each      same
find and the select             entry's clear, one set for the find
                                (``find_squash``, ``find_clear``) and one for
                                the select (``clear_hit``), loaded like F
Spent and empty tests after     Reduced from the registered word, the clear      same
the clear                       and set of the cycle join after the reduction
Set flag of the select          ``set_valid_copy``, loaded from the D terms      same
                                of G's flags
Current-group flag and clear    ``find_current`` for the find's words, and a     same
slot decode                     one-hot clear slot register (``clear_bit``)
Pop on the head's bank read     Matched per entry before ``find_best`` settles   same
through ``pop_issue``           (``pop_head``) and registered beside the find
                                (``turn_taken``). Every enqueue register that
                                depends on it holds two prepared next states
Skid head read by the find in   Bank claims, class stops and the held bucket     claims and stops one cycle later,
the cycle it is selected        reach the find from registers, and the claim     dropped when the head leaves
                                and the hold are dropped when the head leaves
==============================  ===============================================  ==================================================

A review of the last change (``doc/design_review.rst``, section 4) worked
cases through it and found one fault that was already in commit 35fa384: a
horizon reject at the skid head is never late, so the stop of the due
ingests waiting behind a late head lapsed for a cycle, and a class 6 pop
answered 32 edges after a class 7 ingest. A due ingest that has waited
``AGE_LIMIT`` cycles now stops its classes wherever it waits in the skid.
The case ``due_behind_link_wait`` of run ``collide`` (seven appends that wait
for link room in turn, then four appends and a horizon reject, each ahead of
a class 7 due ingest) fails on the RTL of commit 35fa384 at 8 and 4 banks:

::

   BENCH FAIL collide: flow 7461 from class 6 slot 191 left at 63489, but class 7
   slot 1 (head 4260 accepted at 63457) ranks higher at now_slot 1023

and passes after the change. The review's three low findings (the yield
turn taken twice, a claim kept through a wait for link room, a plan
sentence) were fixed as well.

Placement
=========

Each placement was made by the flow's placement stage at 12 threads from a
new synthesis, and read by OpenSTA with placement parasitics. The B column
is the RTL with the copies and the registered claims, before the prepared
states took the head's outcome.

=========================================  ============  ============  ============  ============
Placement (ps, ns)                         35fa384       copies        B             de6aa7f
=========================================  ============  ============  ============  ============
Logic cells at synthesis                   89,600        92,152        92,007        92,822
Worst slack                                -322.8        -253.8        -297.6        -277.0
Total negative slack                       -94.9         -47.0         -5.5          -25.9
Failing endpoints                          752           810           57            434
Worst start                                skid pointer  turn flag     find squash   ``turn_taken``
=========================================  ============  ============  ============  ============

In B the bitmap write data, the select's fetched sets and every path from
the G valid flag met timing. All 57 failing endpoints began at the find and
ended in the enqueue pipe (claim and hold registers, turn count, late marks,
I valid), where the pop on the head's bank reached a register through the
enqueue logic and back.

In the placement of commit de6aa7f those endpoints moved to the next cycle.
``turn_taken`` is placed in the south rows beside the find, and the enqueue
pipe in the north rows, so its select crosses the macro band (about 600 ps
of buffered wire after the tree) before the skid head, the head's ready
test and the claim it raises. The other groups were the due mask through
the select's spent test to the bitmap write data (249 endpoints, -89.0 ps)
and the find's own cycle from ``flight_hot`` (97 endpoints, -183.6 ps). The
same placement differs by up to 100 ps per endpoint group between runs, so
single groups were not compared further.

Route of commit de6aa7f
=======================

The RTL of commit de6aa7f was laid out by the flow of the same commit from
a new synthesis at 12 threads in 2 hours 34 minutes. The only flow change
is the tree stage's aim for the dispatch branch (40 ps, from 25), which
left the branch 25.7 ps behind the centre by the stage's own estimate
(13.8 ps on the route of commit 35fa384). The stage figures are those of
the flow's own reports, with placement and global-route parasitics, then
the extraction of the ECO stage.

===================================  ============  ============  ============  ============  ==========
Stage                                WNS (ps)      TNS (ns)      Hold (ps)     Time (min)    35fa384
===================================  ============  ============  ============  ============  ==========
Synthesis, 92,822 logic cells                                                  4             3
Placement                            -277.0        -25.9         -5.8          36            -322.8
Tree, hold repair only               -361.3        -174.2        +8.9          14            -587.7
Global route, before repair          -317.2        -278.7        -10.2                       -369.4
Global route, after repair           -131.7        -6.0          +10.0         41            -319.5
Detailed route, 0 violations                                                   48
Vt-swap ECO (332 to SLVT, 8 slower)  -114.2        -3.9          +3.3          4             -300.8
===================================  ============  ============  ============  ============  ==========

Global route ended with no overflow at 26.2% usage, and the detailed
router with no violation and no antenna violation. The area is 51,579 um2,
57% of the core. The repair at global route met most of the paths from
``turn_taken``, which it could buffer across the band once the find no
longer shared their cycle. After the ECO the worst path is the find's own
cycle, from the in-flight one-hot entries (``flight_hot``) through the find
to the class of the pop in R (-114.2 ps), and the next runs from
``turn_taken`` through the skid head and its ready test to the late mark of
the I stage (``i_late_both``, -106.0 ps).

Sign-off
========

The whole sign-off run of this database (``signoff run
signoff/canalo_sch.toml -j 12``, both modes, 58 minutes, own checks at 2
threads beside it) reads SIGNOFF OPEN,
26 passed, open size, slack and record, and 5 not applicable.

::

   OPEN  slack   35 of 36 items passed
         fail setup/func/SS: -0.11422 ns (at least 0), u_pop_pipe.flight_hot[15]$_SDFF_PP0_/QN
         to pop_bucket_class[2]$_DFF_P_/D; 79 of 26065 endpoints miss, by 3.881 ns in all
   SIGNOFF OPEN canalo_sch (not signed off): 26 passed; open: size, slack, record

The table compares it with the run of commit 35fa384.

=================================  ======================  ======================
Check                              35fa384                 de6aa7f
=================================  ======================  ======================
Setup, func, SS (ps)               -300.8                  -114.2
Failing endpoints, total (ns)      1,553, -168.5           79, -3.9
Setup at TT, FF, shift SS (ps)     +6.0, +170.0, +890.6    +128.6, +222.2, +882.8
Hold, FF and SS (ps)               +3.3, +18.5             +3.3, +20.8
Size (logic cells)                 89,600                  92,822
rtl                                fail (3 constants)      pass, 7 of 7
goals                              fail (stale row)        pass, 8 of 8
Power at TT, workload (mW)         113.0                   113.3
Static IR drop, VSS and VDD        2.82%, 2.71%            2.82%, 2.71%
DRC windows, LVS                   190 of 950, pass        190 of 950, pass
=================================  ======================  ======================

Slack, power and drop rest on the typical-only SRAM views and are
estimates. The 79 failing endpoints fall in two groups. The find's own
cycle, from ``flight_hot``, the table words and the due mask to the
registers of the pop in R and to a bank's command register, holds the worst
(27 endpoints, -114.2 ps). From ``turn_taken`` through the skid head and
its ready test to the prepared claims, late marks and the banks' ingest
commands come 46 (-106.0 ps to ``i_late_both``, -92.5 ps to the 16 claim
registers). The other 6 miss by 18 ps or less, from a bitmap bank's set
register and the select's current-group flags.

Own checks on this database passed with their bad inputs: the floorplan,
the SLVT share (12.5%), the four-state reset simulation, the scan shift
through every chain, the GDS wires, the views and their timing check, and
the port-register clocks, whose dispatch groups now stand 29.6 ps from the
mean register arrival at SS (32.8 and 33.8 ps on the route of commit
35fa384), with the ingest group at 29.9 ps. The bus report fails 118 of its
156 lines, and its bad-input test fails as before.

Next
====

Both remaining groups come from the split of the centre logic: the find is
placed in the south rows and the enqueue pipe in the north rows, with the
macro band between them. Computing the skid head's ready test and claims
for both outcomes of ``turn_taken`` and selecting them last would leave the
crossing only ahead of a final select. The find's own cycle needs its
in-flight masks closer to the table words or one level less between them.
A placement that holds the find, the skid and the select in one region was
not tried on this floorplan, where region fences stopped legalization
before.

Not done
========

* The summary select proof ran on this RTL (both tasks pass) and the held
  margin proof was not run again, since ``cal_bank`` did not change.

* The 4-bank build and the formal miters were not part of the review.
