==========================================================
 Ingest rate, busy bank and select order: RTL mends
==========================================================

.. sectnum::

Reason
======

Four defects of the RTL of commit 91bea89 were shown at the ports, at 8 and
at 4 calendar banks, with legal inputs. Ingests held on every cycle, each to
an empty future bucket of the next bank, were taken at 0.88 per cycle. A
stream of ingests into one bank cut the dispatch of every other bank to
about half. In the first cycle after each reload the select acted on the
due flags of the old group, so after a long change of group a class 0 flow
was answered at N+32 while a class 7 flow accepted at N waited. A group
written back with flows left could be passed by a later group of its class
in the cycle of its release. The four-state reset simulation drove no
traffic and did not see unknown outputs after the sweep, and no check
measured the full-rate enqueue and dispatch of the requirements.

Causes and mends
================

The table gives each cause and the mend in the RTL of commits aff5c21,
f4b5ff6 and 9d15350. Commit 6f7d5bc moved two of the mends off the find
paths without changing behaviour (section 5).

==========================  =======================================================  ==============================================================
Defect                      Cause                                                    Mend
==========================  =======================================================  ==============================================================
Ingest rate                 the link claim counts an unknown old tail of each        ``LINK_ENTRIES`` 8 to 12, the size the cycle model chose
                            ingest in flight in every link macro, and 8 entries
                            stalled the skid head when two ingests in flight
                            shared its macro
Busy bank                   a late skid head stopped the find on every bank,         each skid entry keeps a due flag; a late head stops the find
                            also for a slot that is not due                          only when due, and every late head holds the credits back
Busy bank, dispatch         a starved link buffer paused the find whether or not     the pause needs a registered flag that the skid head waits for
                            an ingest needed the room                                link room
Port closed past 64 cycles  after the busy-bank mend, a late head that is not due    a late head that waits for link room stops the find, due or not
                            and waits for link room no longer stopped the find, so   (commit 9d15350)
                            pops that kept its link macro busy held ``ing_ready``
                            low for 65 to 80 cycles
Select after a reload       ``current_due`` was registered from the words loaded     state ``SETTLE`` between ``RELOAD_DONE`` and ``RUN``; a set into
                            on the edge into ``RUN``                                 the current group is merged into ``current_due`` at its edge
Retire release              a group written back with flows left stayed in the       such a group is a candidate again in its release cycle
                            fetched set one cycle with ``evicting`` already low      (``fetched_live``)
==========================  =======================================================  ==============================================================

The due flag of a skid entry is taken from the classification in X and set
in any later cycle in which ``now_c`` reaches the slot. A late ingest that
is not due cannot be passed over by a response, and the derivation of the
visibility delay for one that becomes due while it waits is in the
specification, section 4.10.

Bench figures
=============

The new cases live inside existing runs: the full-rate case in
``workload``, the ingest-only case in ``sparse``, the busy bank in
``collide``, the reload jumps in ``wrap`` and the retire schedule in
``latency``. Each defect case fails on the RTL of commit 91bea89 and passes
on commit f4b5ff6. The figures were printed by builds of the testbench of
commit f4b5ff6 with ``tb/bench.mk``'s flags and ``--assert``, on frozen
copies of each RTL.

==================================  ================  ================  ==========
Figure, 8 banks (4 banks)           91bea89           f4b5ff6           Target
==================================  ================  ================  ==========
Workload dispatch                   943 (917)         949 (908)         900 (800)
Full-rate ingest                    862 (784)         976 (925)         1000
Full-rate dispatch                  980 (950)         1000 (1000)       1000
Ingest-only rate                    880 (880)         1000 (1000)       1000
Busy bank, ingest every cycle       541 (539)         1000 (1000)       900
Busy bank, ingest on half           660 (655)         1000 (1000)       900
Sparse dispatch                     751 (751)         751 (751)         none
Dispatch latency, cycles            9                 9                 9
Same bucket, 20 pops, cycles        96                96                none
==================================  ================  ================  ==========

On commit 91bea89 the scoreboard rejected the retire schedule with
``flow 7450 from class 1 slot 766 left at 1383, but class 1 slot 590 (head
5262 accepted at 1340) ranks higher`` and the reload case with ``flow 1757
from class 0 slot 2017 left at 17703, but class 7 slot 855 (head 2205
accepted at 17671) ranks higher``. The reload case needs two flows per
class 0 bucket to land at N+32: with one, the class 0 response came at N+30.

On commit aff5c21, before the starvation mend, the full-rate case read 974
ingests and 985 dispatches per mille. A copy of the testbench with counters
on the skid head (not committed) counted, in the 1,024-cycle window, 15
cycles of the find paused by a starved link buffer and no other lost
dispatch, and on commit f4b5ff6 24 cycles with ``ing_ready`` low, while the
head waited 17 cycles on its bank's full flag and 3 on the bitmap hold. The
odd banks take the ingests at random, and consecutive ingests to one bank
leave its macro port no cycle to write the picked buckets through, so the
held buckets fill. The full-rate ingest goal is therefore missed.

The link buffer's size was chosen from the ingest-only case in a scratch
copy of the testbench (random flows and classes, 8 banks, not committed):
883, 997 and 1000 ingests per mille at 8, 10 and 12 entries. Synthesis of
the same RTL gave 82,585, 85,632 and 89,188 logic cells.

Other checks
============

* Four-state reset simulation (commit d70f9fa): on the synthesis of commit
  67d00bd ``ing_ready``, ``rej_valid``, ``disp_req_ready`` and
  ``disp_rsp_valid`` turned unknown 8 to 15 cycles after the first ingest
  and no response came; on the synthesis of the mended select every output
  was known through the ingest, the response, the reject and the change of
  group.
* Proofs on commit f4b5ff6: the summary select against the select of commit
  cb16d06 with the three mends of ``formal/summary_sel_mends.patch``
  (lemmas 453 s, equivalence 667 s), the enqueue result proof and its cover,
  the held margin, and the bad input of each.
* Sign-off function step (``signoff run ... --only
  lock,design,bench,mutants,coverage -j 4``) on commit f4b5ff6: lock,
  design, bench (16 of 16), coverage and mutants passed, but the control
  draw kept a second survivor, the allocation loop of the link buffer
  (``rtl/link_bank.sv`` line 179). Its case in run ``sparse``
  (``link_buffer_pairs``) loses a tail's word on the mutated RTL (``flow 0
  is not in the calendar``). A second case written with it,
  ``link_port_contention``, found the fault mended in commit 9d15350.
* The same step on commit 9d15350 (-j 3): every check passed, mutants 30 of
  30 and 19 of 20 (the survivor is the proved g_slot enable), coverage
  99.9% of lines and 99.4% of branches. All 24 runs of ``make
  bench-banks`` passed.
* Four-state reset simulation on the synthesis of commit 6f7d5bc, the
  routed netlist: passed.
* Synthesis of commit 6f7d5bc: 89,439 logic cells, against 82,025 at
  commit 34f7bc8. The 12-entry link buffers take about 6,600 of them. The
  size check's bar is 87,000.

Paths moved off the find
========================

The placement of commit f4b5ff6 (8 threads) ended at -277.4 ps and
-80.4 ns, against -240.4 ps and -15.3 ns for commit 34f7bc8. Two of the
new terms sat on the select and the skid paths:

===================================================  ==========  ===============
Endpoints                                            Worst (ps)  Count
===================================================  ==========  ===============
release_valid to the bitmap read address             -238.8      24
select to the fetched set                            -146.6      256
find to the skid due flags                           -276.8      8
===================================================  ==========  ===============

Commit 6f7d5bc registers the released group's keep mask into its own copy
of the fetched set and loads the due flag at the skid write index whenever
X is valid. The bench's signatures did not move and the select proof
passes. The placement of that commit (12 threads) ended at -295.3 ps and
-64.3 ns. The worst group is again the find and the skid head (-295.3 ps,
the find into ``skid_count``), and the largest share of the total is now
the keep mask's decode from the write-back select into the 256 copies
(-136.3 ps, -30.1 ns), which the release register had kept off the select
before.

Route of commit 6f7d5bc
=======================

The flow of commit 6f7d5bc (``make final NUM_THREADS=12``, from an empty
build folder, started at 18:58) took the RTL of that commit to GDS in 3
hours 7 minutes: synthesis, floorplan and grid 6 minutes, placement 38,
tree and its repair 22, global route with its repair rounds 61, detailed
route 49, extraction, ECO, finish and stream 12.
The table gives the stage figures of the flow's own reports (SS, 5% OCV).

==============================  ==========  ==========  ==========  ===========
Stage                           WNS (ps)    TNS (ns)    Hold (ps)   Area (um2)
==============================  ==========  ==========  ==========  ===========
Placement                       -295.3      -64.3       -10.5       50,620
Tree and repair                 -422.1      -41.9       +8.9
Global route, after repair      -332.4      -43.8       +10.1
ECO (Vt swap)                   -353.3      -39.9       +6.4        51,381
==============================  ==========  ==========  ==========  ===========

Global route ended with no overflow (24.6% of the resources), and detailed
route with 0 violations after its fifth pass. The SLVT share of the final
database is 11.7% (``make check-slvt``). Setup is far from closed, with
the find and skid head loop of the first route at the worst end and the
keep mask, the bitmap write data and the fetched set at the bulk of the
total.

The whole ``signoff run signoff/canalo_sch.toml -j 14`` ran on this
database from a work tree of commit 6f7d5bc (70 minutes). It read SIGNOFF
FAIL with 22 checks passed and 6 not applicable. The lock check had no lock
beside the work tree and was not applicable; it passed in the function step
of commit 9d15350.

======================  ==============================================================
Check                   Result
======================  ==============================================================
slack                   setup -353.3 ps func SS (559 of 25,658 endpoints, 39.93 ns),
                        -44.3 ps func TT (1 endpoint), +118.0 ps func FF, shift
                        +892.2 ps; hold +6.2 ps FF, +15.2 ps SS
electrical              3 pins over the slew limit of 0.32 ns (0.3305 ns at SS)
size                    89,439 cells, at most 87,000
rtl                     2,334 of 11,269 registers and 312 macro inputs unmatched or
                        differing; equiv passes on the same netlist
goals                   full-rate ingest 976 per mille, at least 1000
record                  Release 2.0 is not recorded, 13 of 23 items differ from
                        Release 1.1
passed                  design, structure, bench, equiv, coverage, gatesim, mutants,
                        lvs, crossings, placement, drc (190 of 950 windows), grid,
                        parasitics, corners, power (112.8 mW), macros, constrained,
                        exceptions, clocks, sdc, ir (2.83%), routing
======================  ==============================================================

Power and drop rest on the typical-only SRAM views and are estimates. The
mutant draw of that commit kept survivor 107, which the bench of commit
9d15350 kills. The worst setup path runs from the find's in-flight flags
(``flight_hot``) to the skid's clock gate, the same loop as in the first
route.

Shorter find paths and register names
=====================================

The route of commit 6f7d5bc holds the RTL of that commit, and commit
9d15350 added one term of the late-ingest stop after it. Commit d71ef0c
is laid out in its place. It shortens three paths without a change of
behaviour, and the synthesis now keeps the RTL's register names.

* The usable flag of an entry gates its find after the reduction of its
  word, not every bit of the word, so the retiring and current flags no
  longer reach the find through a fanout of 64.
* The skid clock gate opens whenever X is valid, and each bank's ingest
  command masks the pop issued to that bank instead of a select of
  ``pop_issue`` by the head's bank.
* The keep mask of a released group is decoded from the one-hot
  write-back as a class row and a group row.
* ``flow/synth.tcl`` marks the nets that hold a register before
  optimisation, and keeps duplicate flops apart. ``due_mask[0]`` folds to
  1, which had made ``entry_word`` the name of bit 0 of each table word,
  and merged copies without a reset had no start state that matched both
  RTL registers. On a floorplan database of this RTL the ``rtl`` check
  failed with 1,557 of 11,295 registers differing and passed with both
  changes (6 of 6 items). The netlist has 45 more flops (11,398) and
  89,071 logic cells.

The sign-off function step (``-j 3``) passed lock, design, bench (every
signature and figure unchanged), coverage and mutants (survivor 91, as
before). ``make proof-summary-sel`` passed (lemmas 354 s, equivalence
1,257 s), and so did ``make proof-enq-result``.

Two placements of the head RTL were read against each other, both with
the flow's settings: commit 9d15350 at 8 threads (-393.2 ps, -50.96 ns) and
commit d71ef0c at 12 threads (-339.9 ps, -54.71 ns). The table gives the
groups of failing endpoints that moved. The rest, the keep mask into
``fetched_live`` and the bitmap write data above all, differ by
placement alone; a placement of the same RTL at 6 threads read -343.2 ps
and -108.5 ns, so single placements differ by up to 100 ps a group.

===========================================  =====================  =====================
Endpoints (worst ps, count)                  9d15350                d71ef0c
===========================================  =====================  =====================
bank ingest commands (``ingest_valid``)      -393.2, 8              -93.8, 8
skid gate enable                             -307.2, 1              met
``i_valid``                                  -337.8, 1              -150.5, 1
``owed``                                     -369.0, 4              -219.8, 4
skid pointers and count                      -315.1, 10             -339.9, 10
===========================================  =====================  =====================

The skid pointers remain the worst endpoints. They select between two
prepared next states by the pop found in the same cycle, and the find
itself ends after about 1,050 ps at SS from the table's flags, so no
rewrite of the select after it can close the loop. One side must come
from a register, which changes the turns between ingests and pops.

Route of commit d71ef0c
=======================

The flow of commit 24cd984 took the RTL of commit d71ef0c to GDS at 12
threads from an empty build folder (synthesis started at 00:31). Its tree
repair stopped twice on the resizer's journal assertion at the first move
of setup repair, after the hold repair and then alone in a fresh session::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -511.749 | -280424.4 | -319607.0 | 3922 | u_enq_pipe.skid_write\[1\]...
   std::stack<...odb::dbJournal*...>::top(): Assertion '!this->empty()' failed.

Two scratch sessions on the saved tree stopped the same way with pin swaps
left out and with sizing as the only move. Commit 24cd984 leaves setup to
the repair inside the incremental global route, where it ran, and the
tree stage repairs hold only. The tree of commit 6f7d5bc started its
repair at the same point (-513.6 ps, -283.4 ns) and ended it at -422.1 ps
and -41.9 ns.

The flow then ran from the tree repair to GDS: placement 36 minutes, tree
11, tree repair (hold only) 4, global route with its repair rounds 85,
detailed route 55, extraction, ECO, finish and stream 13. The table gives
the stage figures of the flow's own reports (SS, 5% OCV).

==============================  ==========  ==========  ==========  ===========
Stage                           WNS (ps)    TNS (ns)    Hold (ps)   Area (um2)
==============================  ==========  ==========  ==========  ===========
Placement                       -339.9      -54.7       -9.6
Tree, hold repaired             -512.1      -305.9      +6.6        51,160
Global route, before repair     -609.1      -478.0      -11.2
Global route, after repair      -321.0      -173.9      +9.5        51,406
ECO (Vt swap)                   -284.7      -146.2      +0.4        51,406
==============================  ==========  ==========  ==========  ===========

Global route ended with no overflow (25.0% of the resources), and detailed
route with 0 violations. The ECO swapped 438 cells to SLVT and 35 to a
slower flavour; the SLVT share of the final database is 12.0%
(``make check-slvt``). Against the route of commit 6f7d5bc the worst slack
is better and the total three times worse: the setup repair of that tree
had taken the total from -283.4 to -41.9 ns before global route, and
here the repair at global route started from -467.0 ns with four passes.

The whole ``signoff run signoff/canalo_sch.toml -j 12`` ran on this
database in the project's tree (68 minutes). It read SIGNOFF FAIL with 23
checks passed and 5 not applicable. Both failed checks failed only on
their pending rows, which the run read from commit 1004afb: every item of
``rtl`` and ``electrical`` passed, and the command fails a row that holds
nothing.

======================  ==============================================================
Check                   Result
======================  ==============================================================
slack                   setup -284.7 ps func SS (1,260 of 25,743 endpoints, 146.2 ns),
                        +30.3 ps func TT, +186.5 ps func FF, shift +915.5 ps; hold
                        +0.4 ps FF, +11.2 ps SS, +6.4 ps TT
size                    89,071 cells, at most 87,000
goals                   full-rate ingest 976 per mille, at least 1000
record                  Release 2.0 is not recorded, 13 of 23 items differ from or are
                        missing in Release 1.1's record
rtl, electrical         every item passed; failed on their stale pending rows
passed                  lock, design, structure, bench, equiv, coverage, gatesim,
                        mutants, lvs, crossings, placement, drc (190 of 950 windows),
                        grid, parasitics, corners, power (113.1 mW), macros,
                        constrained, exceptions, clocks, sdc, ir (2.83%), routing
======================  ==============================================================

Power and drop rest on the typical-only SRAM views and are estimates. The
worst setup path runs from the pop pipe's take flag (``head_take``) to the
skid head's read pointer. Hold at FF has 0.4 ps left, against 6.2 ps on
the route of commit 6f7d5bc. The ECO made 35 cells slower in its first
round and none after it, because no cell on the remaining hold paths
passed the swap's guards, so hold stayed below the ECO's target of 6 ps.

Own checks on this database, one ``make`` target each at 2 threads:

==================================  ======  =============================================
Check                               Result  Note
==================================  ======  =============================================
floorplan, and bad input            pass
SLVT share, and bad input           pass    12.0% of 109,116 cells
scan shift, and bad input           pass
four-state reset simulation         fail    ``ing_ready``, ``rej_valid`` unknown from the
                                            sweep on; no ingest, response or reject
reset simulation, bad input         pass
port-register clocks                fail    4 of 5 core groups at SS, 2 at FF; current
                                            slot 42.3 ps of skew at SS
port-register clocks, bad input     pass
bus report                          fail    119 of 156 lines
bus report, bad input               fail    the line naming the cut register is missing,
                                            as on the first route
GDS wires, and bad input            pass
==================================  ======  =============================================

The reset simulation reads the synthesized netlist. It passes on the RTL
of commit d71ef0c synthesized by the script of commit 1004afb, and on the
RTL of commit 9d15350 synthesized by the script of commit d71ef0c (both
scratch syntheses), so the failure comes from the two changes together.
Its cause was not found, and the check stays in as a listed miss. The
views were not built and the proofs other than those named above were not
run again.

Reset simulation of the routed netlist
======================================

A dump of the four-state simulation showed the skid count turning unknown
one cycle after the core reset rises, and the skid pointers, ``i_valid``
and the bank ingest commands after it. While the skid is empty the head's
bank comes from X's slot, which has no reset, and the skid's next state is
selected by ``pop_issue`` at that bank. Both next states are equal then,
but the synthesized select reads unknown. The script of commit 1004afb
synthesized the same RTL into gates that happened to hide it, and so did
the script of commit d71ef0c on the RTL of commit 9d15350.

The head commit qualifies the select by ``head_valid``. That changes no
cycle: with no head, nothing enters or leaves the skid under either
outcome. The bench's signatures at 8 banks are unchanged, and a scratch
synthesis of that RTL (89,306 logic cells) passes the reset simulation.
The term is not in the routed database.

The sign-off function step of the head commit (``-j 4``) passed lock,
design, bench (every figure unchanged), coverage and mutants. Its draw
kept two control survivors of 20: number 91, the load enable of
``g_slot``, which ``make proof-enq-result`` shows changes no output (the
proof and its bad-input test pass on the head commit), and number 111,
the ring node's ``!busy_sync`` term.
