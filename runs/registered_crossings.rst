=====================================================
 Registered crossings: specification, models and RTL
=====================================================

.. sectnum::

Reason
======

The routed bus report of Release 1.1 fails 29 of 34 segments, because the
bank ways run through logic that serves all eight banks and closes in one
cycle between the centre and a bank channel (run record "Bus stations held in
placement", sections 5 to 7). The pipeline is therefore being changed so that
every long bus is wire between registers held in their regions. The
specification of the change is the Canalo-SCH Specification and Physical
Plan, sections 3 and 4, and its review is in the plan review record, section
"Registered Crossings".

What landed
===========

The specification, the review rows R12 to R17 and X1 to X6, the cycle model
and the bank pipeline model of the new pipeline landed before its RTL, in
commits 11cf2eb and a9462a1. The RTL, its testbench, the proofs and the
datasheet of Release 2.0 landed in commit 85e42ca, and two timing changes
of the enqueue issue in commits 45d087f and 0e43d3c (section 7). The flow
with the bus plan of the new stations and the region holds, off by
default, landed after them (section 8). Section 4 records the first
working tree, before the RTL landed.

Model results
=============

``python3 model/cycle_model.py`` (14 s) printed the figures below for the
write-through rule of the design (write in the pick cycle from the read
pins).

=================================  ==========  ==========
Case                               8 banks     4 banks
=================================  ==========  ==========
Workload, dispatches per cycle     0.961       0.868
Same bucket, 20 pops (cycles)      96          96
Two banks taken in turn            0.540       0.540
=================================  ==========  ==========

``make model`` ran the bank pipeline model and its variants with no error
found, and each of the nine hazard runs failed on its property (plan,
section 6). ``make model-long`` passed the visibility check with 3 flows at
bounds 32 and 24 (35,512,984 and 27,161,358 states), and a bound of 23 failed
with a trace of 34 edges. The model also showed that a write-through one
cycle after the pick loses a bucket of the same word written through just
before it, which the RTL avoided by writing in the pick cycle.

First working tree
==================

The new RTL was built at 8 and 4 banks and run with the testbench updated
for the new ports (latency 9, credit readies, one case for each of R12 to
R17). The figures below were printed by ``make bench-banks`` on the working
tree at 17:00 to 17:30 and are not of any commit.

==============================  =================  ==========================
Figure                          Value              Note
==============================  =================  ==========================
Dispatch latency                9 cycles           bound 9
Ready rise after reset          260 cycles         window 256 to 272
Workload, 8 banks, 3 credits    955 per mille      every run passed
Workload, 4 banks, 3 credits    773 per mille      below 800
Same bucket, 20 pops            96 cycles          58 in Release 1.1
Sparse                          751 per mille      1000 in Release 1.1
8 ingest credits                visibility failed  most runs, both bank counts
==============================  =================  ==========================

With three ingest credits the ingest port takes at most about one ingest in
two cycles, while the requirement asks for one a cycle when banks differ.
With eight, which cover the credit loop, ingests waited in the skid behind
each other, at full banks and for link space, and responses from lower
buckets came 33 to 34 cycles after an acceptance, past the bound of 32. This
is the gap that section 4.10 of the plan leaves open. A fix of the wait
causes was in progress when work stopped.

The first synthesis of the working tree at 8 banks has 90,723 cells
(``flow/synth.tcl``, 4 threads), against the planned 58,000 and the size
check's bar of 87,000. The bank with 8 held buckets takes about 5,140 cells
against 2,880 in Release 1.1, so the eight banks add about 17,000 cells, and
the link write buffers, command registers and credit ports most of the rest.
A CI dry run of the working tree passed synthesis and reached placement,
where timing-driven global placement reported a worst slack of -2 ns with
the regions held, and the run had not finished after 40 minutes.

The region holds were tried in three ways on that netlist (91,854 cells in
that synthesis). Global placement with a group for each region stopped on
divergence (GPL-0307) in five of six runs, and the detailed placer with
fences stopped with DPL-0017. The working flow packs the stations into
their boxes, places globally without groups, moves every other cell to the
nearest point of its region and legalizes without fences. After
legalization 20,826 cells (about 22%) lay outside their region and 33
station cells outside their boxes. At placement the setup WNS was -235.6 ps
(TNS -150.1 ns, ideal clocks), the utilization 55%, and the bus report at
placement failed 56 of its 155 lines. Every bank command and link line was
over, the port, credit, command-register and flag crossings were within
their limits. The bad inputs of the new report (a logic cell cut into a
crossing, a station register moved out of its box) were both rejected.
Synthesis had merged the two channels' fill registers and the eight banks'
squash copies, because its keep rule still named the old hierarchy.

Function checks of the landed RTL
=================================

On the RTL and bench of commit 85e42ca, ``signoff run
signoff/canalo_sch.toml --only lock,design,bench,mutants,coverage -j 8``
(3.5 minutes) passed its five checks: bench 16 of 16 items, coverage 99.9%
of lines and 99.2% of branches, mutants 30 of 30 and 18 of 20 with two
survivors. One is the ring node survivor of earlier draws, and the new one,
in the load enable of the enqueue result's slot register, is proved to
change no output (``make proof-enq-result``, ``runs/mutants.rst``, last
section). The figures of the sign-off bench at 8 banks and of ``make
bench-banks`` at 4 banks are listed below. Every run passes at both bank
counts, with the timing signatures of the 8-bank runs retaken for the new
pipeline.

==============================  ==========  ==========
Figure                          8 banks     4 banks
==============================  ==========  ==========
Dispatch latency (cycles)       9           9
Workload (per mille)            943         917
Same bucket, 20 pops (cycles)   96          96
Sparse (per mille)              751         751
Ready rise after reset          260         260
==============================  ==========  ==========

``make proof-held-margin`` (both bank counts and the cover, about 2 s) and
``make proof-held-margin-test`` (both bad inputs fail the pick rule at
step 12), ``make proof-summary-sel`` (6 min 18 s, both tasks) and its test,
``make bench-banks-test`` and ``make bench-race-test`` passed on the same
tree. The ``tool:`` row ``ci_function_retry`` was tried again with the
function step above, and "Text file busy" did not appear.

Synthesis
=========

``make synth`` (4 threads, 2 min 42 s) gave 92,643 standard cells, of which
81,549 logic cells, 11,015 buffers, 79 ties and 10,302 flops, with 14.6%
SLVT. ``signoff run --only size`` passes (81,549 against the bar of 87,000,
1.5 times the planned 58,000). Against Release 1.1 (57,845 logic cells) the
count rose by 41%, where the plan had allowed about 2,000 cells. A
unit-by-unit synthesis to generic cells (Yosys ``synth``, each unit as its
own top) shows where it went.

================  ============  ============  ==========
Unit              Release 1.1   Release 2.0   Copies
================  ============  ============  ==========
cal_bank          3,231         5,419         8
link_bank         1,503         3,354         4
enq_pipe          1,150         1,803         1
pop_pipe          7,546         7,089         1
summary_sel       21,337        21,337        1
================  ============  ============  ==========

The eight held buckets of each bank (their compare, merge and write-back
select) add about 17,500 cells, and the link write buffers with their
merge and old-tail reads about 7,400. The planned count in the locked
limits no longer describes the design and needs correcting.

Placement timing and the enqueue issue
======================================

The flow of Release 1.1 placed the new netlist (4 threads, 31 min) at a
setup WNS of -254.2 ps and TNS of -21.4 ns (ideal clocks, slow corner,
placement parasitics), 55% utilization. The worst 40 endpoints were the
enqueue's I registers and skid counters, reached from the ``HORIZON``
register through 190 ps of buffered wire, the horizon check, the skid
head, the leave decision and the data enables of I::

   cfg_horizon[0]$_SDFFE_PN1P_/QN        79.2
   place26758/Y (BUFx2_ASAP7_75t_SL)    269.1
   _136178_/Y (OA21x2_ASAP7_75t_SL)    1046.8
   place14063/Y (BUFx12f_ASAP7_75t_SL) 1239.7
   ingest_handle[17]$_DFFE_PP_/D       1311.9   slack -254.2

Commit 45d087f loads I whenever a head is present, since every reader is
qualified by ``i_valid`` or the bank's ``ingest_valid``, and gives the
horizon check a local copy of ``HORIZON`` (one cycle later, inside the
datasheet's window of 16 cycles). The same flow then placed at -105.4 ps
and -3.5 ns, the worst path running from the X flow register through the
link-macro fold into the skid head's link-buffer check and the credit
count. Commit 0e43d3c takes the fold ahead of E1 in the east port box, on
the input path, which has about 580 ps to spare. Both changes keep every
timing signature of the bench. On commit 0e43d3c the flow of Release 1.1
placed at -268.6 ps (TNS -17.8 ns), and the landed flow without holds (8
threads, 25 min 15 s, partly beside a CI run) at -259.6 ps (TNS -22.6 ns),
55% utilization. The worst paths of both now run from the select table
through the find's one-hot pop bank into the skid head's leave decision and
on to the skid counters, the skid clock gate and the credit count::

   u_summary_sel.table_current[2]$_DFF_P_/QN   66.5
   _094663_/Y (AO222x2_ASAP7_75t_SL)          673.7
   _095108_/Y (AO31x2_ASAP7_75t_SL)          1112.8
   u_enq_pipe.u_skid_gate.gate/ENA           1290.6   slack -268.6

The same path lay behind the x_flow path in the run at -105.4 ps, and the
timing-driven placer puts the select and the skid apart by different
amounts from run to run, so the gain of commit 0e43d3c is hidden here. The
skid's state must stop depending on the find's late bank select in the same
cycle, which is the next change to the RTL.

Region holds in placement
=========================

The flow writes every region and station box of ``flow/bus_plan.tcl`` into
the floorplan, and with ``PLACE_REGIONS=1`` holds the cells in them. The
timing-driven global placer took about 17 minutes for each of its two
virtual repair passes on this netlist, so with the holds it runs without
timing. Region groups in global placement did not converge (overflow 0.78
and rising at iteration 1,880), and legalization in fences stopped with
DPL-0017 while the pulled cells lay piled on the region edges. Pulling the
cells into bins of their region filled to 80%, assigning each logic cell of
a split link region to the part that holds most of its loads (one path had
crossed the band six times, -2,390 ps before repair), and adding repair
buffers to the nearest region let the fenced legalization pass. A journal
assertion of ``commitEco`` stopped ``repair_timing`` in 3 of 6 trial runs,
and none of the final runs.

On commit 0e43d3c the held placement (8 threads, 16 min 9 s) left no region
cell outside its region and 41 station cells outside their boxes, at 56%
utilization. The setup WNS is -389.0 ps and the TNS -371.4 ns. The worst
paths are the reset pin to the ingest ready and E1 valid (the pin sits on
the south edge, the ingest box at the east end of the north rows), then the
link free counts, P7 words, bitmap and link macro inputs. The bus report at
placement (``BUS_LENGTHS=placement``) fails 75 of its 156 lines, every bank
command, bank result, link address and link data segment among them.

The same report on the free placement of section 7 is given beside it.

=====================  ==============  ==============
Kind                   Regions held    Free placement
=====================  ==============  ==============
bank_cmd               8 of 8          8 of 8
bank_rsp               8 of 8          8 of 8
issue                  9 of 12         10 of 12
link_addr              4 of 4          4 of 4
link_data              4 of 4          4 of 4
link_word              6 of 6          0 of 6
result                 6 of 6          0 of 6
reject                 3 of 4          2 of 4
ring                   1 of 2          0 of 2
ports, confirm         0 of 8          3 of 8
full, now_slot,        0 of 12         0 of 12
link_space
stations               26 of 82        74 of 82
all lines              75 of 156       113 of 156
=====================  ==============  ==============

The picture ``canalo_sch_placed.png`` is of this placement. The bank
channels are full from the top of the band to its bottom, the link logic
sits in the boxes above and below each link pair, and the centre column
holds the rest.

The holds keep the stations in their boxes, but they cost about 130 ps
against free placement of the same netlist, bring no bank or link segment
within its limit, and put the link words and the response over, because
repair buffers on those crossings stand over the macros. They stay off by
default and CI places without them.

A CI dry run of commit f8f2fc3 from a clean clone with an empty ``HOME``
passed 16 of 16 steps in 34 min 15 s, of which placement took 1,764 s at 8
threads beside the function checks.

Centre paths at placement
=========================

The free placement of commit 0e43d3c (section 7) was read path by path with
the cell locations. The worst path started at the pop in F (``head_take``),
ran through the request-count compare, the find's pop bank, the skid head's
leave decision and the skid's pointer and count adders, and crossed the
centre three times on wires of 100 to 130 ps each::

   head_take$_SDFF_PN0_/QN                     68.8
   place17254/Y (BUFx12f_ASAP7_75t_SL)        585.7   114.3 ps of wire
   place16268/Y -> _094930_/Y (NOR2x2)        765.0   101.4 ps of wire
   place14331/Y -> _135886_/Y (OR4x1)        1263.9   133.2 ps of wire
   u_enq_pipe.skid_read[2]$_SDFFE_PN0P_/D    1312.4   slack -259.6

The units of the centre lay far apart. The request queue sat at the west
pins, the pop pipe along the south edge, the enqueue's X and skid at the
north-east corner, and the select's registers north and south of the
bitmap macros, which stood in two columns about the centre line and left
the centre logic a 16 um gap through the band.

Three changes followed, each judged by a placement of its own (6 threads,
timing-driven, ideal clocks, slow corner). None changes the behaviour: the
24 bench runs of ``make bench-banks`` keep every timing signature, ``make
proof-enq-result`` and ``make proof-held-margin`` pass, and the function
step passes with mutants 30 of 30 and 19 of 20, the survivor being the
g_slot enable that ``make proof-enq-result`` proves.

1. The skid's pointers, count, clock-gate enable and credit count are
   computed for both outcomes of the find and selected by the pop bank,
   and the find decodes each table entry's one-hot slot before the select
   by ``find_best``. The find's own registers went from -121.0 ps to
   -12 ps, but the worst path became the request queue's head register
   at the west edge through the request-count compare to the bank issue
   registers, a path that crossed the centre five times between y = 21
   and y = 217 um.
2. The request-count compare is made a cycle ahead for each outcome of the
   issue and the squash (three registers, with an assertion that they
   agree with the compare they replace), and the bitmap macros stand in one
   column against the west calendar pair (commits c815eef and a8b7b93).
   This is the state that carries on, as commit 34f7bc8.
3. A register copy of the skid entry at the read pointer made the copy's 56
   bits the worst endpoints, because each took the late pop-bank select.
   It was taken out again (commit 34f7bc8).

The figures of the placements are below.

=====================================  ==========  ==========  ==========
Placement                              WNS (ps)    TNS (ns)    Area (um2)
=====================================  ==========  ==========  ==========
Commit 0e43d3c, 8 threads              -259.6      -22.6       49,298
Change 1                               -329.4      -9.8        49,354
Change 2, commit 34f7bc8               -240.4      -15.3       49,414
Change 3                               -263.9      -33.5       49,375
Change 2 without timing-driven mode    -541.9      -178.5      
=====================================  ==========  ==========  ==========

The worst paths of change 2 run from the skid's read pointer through the
head select, the compare of the head's bucket with the pops in flight
(whose registers were placed about 130 um south of the skid), the head's
readiness and the leave select to the credit count (-240.4 ps, five
endpoints within 120 ps of it). The bank pipelines' held-bucket compares
follow at -101.6 ps, and the select table, bitmap addresses and pop
registers at -60 to -86 ps. The bus report at placement fails 116 of its
156 lines, against 113 on commit 0e43d3c.

Placement without timing-driven mode took 351 s at 4 threads against about
25 minutes with it, so CI now places with ``PLACE_TIMING_DRIVEN=0`` (commit
c031c79). CI judges legality, constraints and the early sign-off of the
placed design, not its slack. A CI dry run of commit 34f7bc8 from a clean
clone with an empty ``HOME`` and ``CI_THREADS=4``, beside a detailed route
at 10 threads, passed 16 of 16 steps in 896 s, placement taking 555 s.

The region holds (``PLACE_REGIONS=1``) were tried once on the netlist of
change 2 with the new bitmap column. Legalization in the fences stopped
with DPL-0017 after 256 s, so no held placement of this floorplan exists.

First route of Release 2.0
==========================

The placement of change 2 (commit 34f7bc8, the same netlist byte for byte)
was taken through the tree, global and detailed route, extraction, the
Vt-swap ECO and finishing with the flow of commit c031c79 (6 threads to
global route, 10 from detailed route on). The clock tree ended with register
arrivals of 288 to 358 ps in the centre, 318 to 369 ps in the north rows and
352 to 394 ps at the bitmap macros, and 477 of the worst 649 failing setup
paths would pass without their clock skew. Global route had no overflow
(22.3% of the resources used), and its setup repair took the TNS from
-56.7 ns to -3.5 ns. Detailed route took 52 minutes and ended with no
violation after four optimization passes (24,505, 2,803, 1,640, 19, 0). The
ECO moved 406 cells in eight rounds of Vt swaps.

The figures by stage are below (slow corner, hold over both corners).

=========================  ==========  ==========  ==========
Stage                      WNS (ps)    TNS (ns)    Hold (ps)
=========================  ==========  ==========  ==========
Placement (ideal clocks)   -240.4      -15.3       -10.2
Tree, after repair         -298.3      -18.8       -3.8
Global route, after repair -200.4      -3.4        +10.0
Detailed route             -200.4      -3.6        +10.0
ECO, extracted             -180.8      -2.2        +3.7
=========================  ==========  ==========  ==========

The whole ``signoff run signoff/canalo_sch.toml -j 10`` on the final
database reads setup -180.8 ps in the functional mode at SS (27 of 23,589
endpoints miss, by 2.18 ns in all), the worst path running from the pop in
R through the find and the skid head's issue decision to the credit count::

   fail setup/func/SS: -0.18077 ns (at least 0),
   u_pop_pipe.flight_hot[0]$_SDFF_PN0_/QN to u_enq_pipe.owed[3]$_SDFF_PN1_/D

The run took 59 minutes and ends::

   SIGNOFF FAIL canalo_sch (not signed off): 26 passed; failed: rtl, slack,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

Hold (+6.0 ps at FF, +20.7 ps at SS), the corners, electrical rules,
parasitics, routing, clocks, constraints, the grid, power (110.7 mW), IR
drop (2.81% on VSS, 2.70% on VDD, estimates) and LVS and DRC (190 of the
950 windows) pass. The record check compares the figures with
``runs/signoff.csv``, which holds those of Release 1.1, so every figure
that the new pipeline changed differs there. It was not run with
``--record``, since this database is not a release. The check of the final netlist
against the RTL fails: it finds no partner for 52 registers of the RTL
(``u_pop_pipe.flight_live``, ``u_summary_sel.read_address_q``,
``table_key`` and others) and 17 of the netlist, and 1,732 of the 10,278
registers and 312 macro inputs that depend on them are not matched or
differ. Most registers without a partner lie in the select, whose RTL the
changes of this section did not touch (``read_address_q``, ``table_key``,
``inversion_age``, ``window_mask[31]``), so the failure need not come from
them, but no final netlist of Release 2.0 had been checked before. The netlist is the synthesis of the RTL of commit 34f7bc8 (the
files compare equal), the check against the synthesized netlist passes,
and the gate-level bench passes 24 of 24 runs, so the cause lies in the
register matching and has not been found. The routed picture
``canalo_sch_layout.png`` is of this database, and ``canalo_sch_placed.png``
of its placement. The link channels stay empty at placement, because free
placement puts the link logic in the bank channels and the centre.

Of the project's own checks, the floorplan, SLVT share (10.4%), scan shift,
four-state reset, port-register clocks (widest group skew 14.6 ps),
abstract, timing model, GDS wires and the three proofs pass, each with its
bad input. The routed bus report fails 116 of its 156 lines. Its bad-input
test fails as well. The case that cuts a logic cell into the confirm
crossing stopped extraction on the shorts of the crossing's old wire
(ODB-0390) and now removes that wire first, after which the report rejects
it. The case that cuts a register into the way of bank 2 is rejected, but
the line that names the register is not printed, because the report lists
the first ten logic cells of a way and that way now passes 30. That test
stays in as a listed miss.

Open
====

* Setup of Release 2.0: -180.8 ps at sign-off on the first route, in the
  skid head's issue decision, where the find and the skid head still
  decide within one cycle on each other's results and the centre's units
  are placed up to 200 um apart. The next change is the one named before:
  one side must come from a register, for example a yield turn in which
  the head does not issue at all. The bank pipelines' held-bucket compares
  and the select table follow about 100 ps behind.
* The sign-off check of the netlist against the RTL (register matching,
  above).
* Region holds on the new floorplan (legalization stops with DPL-0017),
  and the bus plan (116 of 156 lines over on the routed database).
* The planned cell count of the locked limits (58,000) against 81,549 logic
  cells.

The tool row ``ci_function_retry`` was tried again: ``signoff run
signoff/canalo_sch.toml --only lock,design,bench,mutants,coverage -j 8`` on a
clean clone of commit b277a64 passed its four checks (bench 16 of 16,
mutants 2 of 2 items, coverage 3 of 3) without "Text file busy".
