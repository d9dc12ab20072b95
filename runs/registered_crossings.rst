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
commits 11cf2eb and a9462a1. The RTL, the testbench changes, the bus plan of
the new stations and the region holds of the flow were written and run in a
working tree, and did not land, for the reasons of section 4. Main keeps the
RTL and flow of Release 1.1.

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

Working-tree RTL
================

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

Open
====

* Visibility with a credit pool that covers the ingest loop, and the 4-bank
  workload rate.
* The cell count, which moves the planned 58,000 by 56% and is over the
  size check's bar.
* Placement timing with the regions held, the bus report at placement, and
  everything after it.

The tool row ``ci_function_retry`` was tried again: ``signoff run
signoff/canalo_sch.toml --only lock,design,bench,mutants,coverage -j 8`` on a
clean clone of commit b277a64 passed its four checks (bench 16 of 16,
mutants 2 of 2 items, coverage 3 of 3) without "Text file busy".
