============================================
 Canalo-SCH Specification and Physical Plan
============================================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Design
======

Canalo-SCH schedules flows for one packet-engine cluster with a calendar
queue. The calendar holds one bucket per slot and strict-priority class, and
each bucket is a linked list of flows with a head, a tail and a count. A
bitmap holds one bit per bucket, and a summary in flops holds one bit per
class and 64-slot group. The select reads the summary and keeps the bitmap
words of the best due groups in a small table. A request from an idle thread
finds its bucket in that table, takes the head flow from the bucket and
follows its link to the next flow. An ingest appends the flow behind the tail
of its bucket.

The behaviour at the ports and registers is given in the Canalo-SCH Interface
and Register Datasheet, which this document does not repeat. The block is one
flat level, ``canalo_sch``, in the ASAP7 kit at 900 MHz, with about 48,000
standard cells and 17 SRAM macros. The reference model
(``model/reference.py``) follows the datasheet at transaction level.

The calendar organization (buckets by slot and class, due once the slot is at
or before the current slot, rejection at a full bucket) follows "Advanced
Calendar Queue Scheduler Design Methodology" (Kim, Chung, Lee and Lee),
section III. Its fixed-depth buckets and overflow table are replaced here by
linked lists.

The fixed names are listed below, because the limits, the constraints and the
flow scripts match on them.

=========================  ==============================================
Item                       Name
=========================  ==============================================
Level and top module       ``canalo_sch``
Core clock                 ``core_clk``, 1.111 ns
Ring clock                 ``ring_clk``, 4.0 ns, asynchronous
Resets                     ``core_rst_n``, ``ring_rst_n``
Modes                      ``func``, ``shift``
Sizing parameter           ``CALENDAR_BANKS``, 8 planned, 4 allowed
=========================  ==============================================

Memories
========

Macros
------

All macros are the kit's, with every signal pin on one edge on M4. The
macros and their organization are listed below.

==============  =====================  =====  =============  ====================================
Function        Macro                  Count  Size (um)      Organization
==============  =====================  =====  =============  ====================================
Calendar        ``fakeram7_256x256``   8      33.25 x 84.0   one slot per word, 8 buckets of 32 bits
Link            ``fakeram7_2048x39``   4      20.33 x 166.6  macro a fold of the flow, word ``flow[12:2]``
Bitmap          ``fakeregfile_64x64``  4      8.36 x 28.0    macro ``class[2:1]``, word ``{class[0], group}``
Reject queue    ``fakeregfile_32x46``  1      6.08 x 16.8    FIFO of ``{flow, handle, slot, cause}``
==============  =====================  =====  =============  ====================================

Calendar
--------

A bucket is ``{head[12:0], tail[12:0], count[5:0]}`` with the head in the top
bits, and class ``c`` occupies bits ``32c+31`` to ``32c`` of its slot's word.
A count of 0 means empty, and head and tail are then meaningless. At 8 banks
the bank is ``slot[2:0]`` and the word ``slot[10:3]``. At 4 banks the bank is
``slot[1:0]``, the bank is a stack of two macros selected by ``slot[2]``, and
the two share one bank pipeline and one access per cycle.

Link and bitmap
---------------

A link word is ``{6'b0, next[12:0], handle[19:0]}``, and the macro of a flow
is chosen by the fold of section 3.8. The link macro has no write mask, so
appending to a non-empty bucket reads the old tail's word and writes it back
with the new next pointer. A bitmap word holds the 64 buckets
of one class and group, bit ``slot[5:0]``, and is written through its bit
mask. The summary holds 8 x 32 = 256 flops, one per class and group, and each
class also keeps the bitmap word of the current group in flops (8 x 64 = 512
flops).

Sweep and models
----------------

After a core reset every calendar word and every bitmap word is written to
zero, all banks in parallel, in 256 cycles. The link and reject memories are
not swept, because each of their words is written before it is read. The
kit's own simulation models are not usable (the fakeram7 models OR each write
into the word, and the regfile models have other ports), so the project keeps
an overwrite model of each macro in ``rtl/macros/``. Synthesis reads the
Liberty and LEF views instead.

Pipelines
=========

Dispatch
--------

The dispatch path is loaded at 7 consecutive edges, from the request input
register at the edge that takes the request (edge 0) to the response output
register at edge 6. The latency is therefore 6 cycles, three under the bound
of 9, and the spare stages are kept for stations on long buses. The stages
are listed below for a request that finds its bucket at once.

====  =======  ================================================================  ===============
Edge  Stage    Work                                                              Place
====  =======  ================================================================  ===============
0     P1       request input register, find against the select table             north-west row
1     R        pop issue register                                                centre
2     P4       bank operation, address latched in the macro, cancel if needed    bank channel
3     P5       bucket picked, count and head registered, request bound           bank channel
4     P6       link address of the head latched                                  link strip
5     P7       link word registered, handle and next flow                        link channel
6     output   response output register, loaded from P7                          north-west row
====  =======  ================================================================  ===============

Every path that crosses the block starts and ends at a register. The find
ends at R in the centre, the late count from the bank reaches only registers
of the centre, and the response register is loaded from P7 with no logic
between them.

Select table
------------

The select does not feed the request path directly. In every cycle it picks
the best class and group from the 256 summary flops, leaving out groups that
are already fetched, and reads that group's bitmap word into a free entry of
a 6-entry table (``TABLE_ENTRIES``). In the current group it uses the word in
flops masked to the slots at or before ``now_slot``, so a group holding only
future slots is never fetched. A group that outranks the worst entry of a
full table retires that entry. A newly due bucket of a higher class
therefore does not wait for the table to drain.

The select and its update take one cycle. The first candidate group of each
class is found one-hot by a prefix OR of logarithmic depth, in window order
from the window base, and the class priority picks one of them with a
one-hot AND-OR. The replace decision does not wait for the best key. Each
entry is outranked when a higher class has a candidate, or when its own
class has a candidate ahead of its group in the window, and the worst entry
is found one-hot by pairwise key compares. This is exact because every
window register is loaded from the window group in the same cycle, so every
candidate lies in the 16-group window. The select is proved equivalent,
cycle by cycle from reset, to the select of commit cb16d06 (run record
"Summary select without the best key in the replace decision").

Each entry tracks every bitmap set and clear of its group. Pop clears are
merged into the entry and reach the bitmap macro only when the entry leaves
the table, in one write-back of the whole word. Ingest sets are written
straight to the macro through the bit mask, and a set that meets a write-back
of the same macro takes the port, while the write-back waits one cycle and
carries the set in its word. A set that lands while the word of its group is
being read is merged into the loaded word. A group leaves the fetched set one
cycle after its write-back, and its summary bit is cleared then if the word
had emptied. A set in that cycle wins over the clear.

When ``now_slot`` enters a new group, the find stops, every entry is written
back, and the window is moved forward one group per cycle to the new group,
counting overruns at each step. The current-group words are then reloaded
from the bitmap (two cycles, even and odd classes), and the find restarts.

Find and issue
--------------

The find looks at every usable entry, takes the best entry by class and rank,
and within it the first set bit. It leaves out the buckets of the pops in R
and P4 as if both pops empty them, and masks a bucket that the pop at P5 has
emptied. It issues a pop only while the request queue holds more requests
than the pops in R and P4, and a request is bound to its pop only when the
pop leaves P4.

A new pop is speculative when the bucket of the pop in R or P4 would still
rank first. The count that the bank returns in the P4 cycle confirms it when
that bucket empties. Otherwise the speculative pop is cancelled at its bank
in its operation cycle (``pop_cancel``, from a register), where only the
bucket update and the write-through look at the cancel. A cancelled pop has
taken no request, so requests keep their order and nothing is replayed.

The best bucket is not passed over when its bank is busy. The find waits
while the bank is full of held buckets or holds pops off for an ingest, and
it sends no second pop in a row to a bank where an ingest waits. It also
pauses while a link write buffer is starved (section 3.8). Every cycle in
which a request waits and no pop is issued is a stall, counted by
``CNT_STALL``.

Visibility
----------

An entry can be outranked by a group outside the table that the select has
not yet fetched, for example when a higher-ranked bucket of the same class
becomes due while the table is full of settled entries. Short inversions are
left alone, because most end within a few cycles. When an outside group has
outranked a usable entry for 8 cycles (``INVERSION_LIMIT``), every entry below
that group is held back from the next cycle until it is fetched.

An ingest reaches the bitmap and summary about 14 cycles after acceptance
under load (input register, skid buffer, bank grant, pick, bitmap set), and
the hold-back can delay its first pop by up to 9 more cycles. The resulting
figure of about 23 cycles stays under the specification's bound of 32, which
every testbench run checks on every response. There is no proof of the
figure, and a pattern of bank conflicts that delays a grant further has not
been excluded.

Same-bucket pops
----------------

Because the find leaves out the buckets of R and P4, two pops of one bucket
are at least three cycles apart. A pop that leaves flows behind keeps its
bucket head pending until the link word of the old head returns at P7 and is
filled into the bank, which always happens before the next pick of that
bucket. The same-bucket chain therefore runs from the link macro through P7
to the bank's fill, with a register at every crossing, and a single deep
bucket is served at one flow every three cycles. In the testbench run
``same_bucket``, 20 pops from one bucket took 58 cycles. The rate
requirement asks for one dispatch a cycle only when banks differ.

Enqueue
-------

The enqueue stages are listed below for an ingest that wins its bank at once.

====  ======  ==========================================================================
Edge  Stage   Work
====  ======  ==========================================================================
0     E1      ingest input register, horizon check against ``now_slot`` of this edge
1     skid    head of the two-entry skid buffer, bank request
2     E4      bank granted, address latched in the macro
3     E5      bucket picked, full check, count and tail registered
4     write   bitmap set if the bucket was empty, link words queued in the write buffers
====  ======  ==========================================================================

An ingest requests its bank only when the link write buffers have room for its
own flow and for its old tail. The free counts of the buffers are registered
in the ingest unit, which adds the claims of the ingest that left E5 in the
previous cycle. The grant is computed on both sides. The bank exports a block
flag from its own state, and the ingest unit combines it with its request and
the pop in R, so the request and the grant make no round trip. Every ingest
also waits for one cycle after a bitmap set has delayed a table write-back, so
that the write-back gets the port. A full-bucket reject is pushed at E5. A
horizon reject is pushed from the skid head only when no older ingest is still
in E4 or E5, so rejects of both causes leave in acceptance order.

Bank ports and held buckets
---------------------------

Every calendar bank has one port. A pop and an ingest that want the same bank
take turns. An ingest that lost the port to a pop, or found the held buckets
full, turns urgent and the find leaves that bank alone for a cycle, and a pop
that found the bank full or urgent holds off new ingests for a cycle. When
both keep coming, each side therefore gets every other cycle. Because a pop
found now reaches the port one cycle later, a bank reports full while two held
buckets are still free, and raises its pop hold already in the cycle in which
a forced read-modify-write starts.

A bucket changed by a pick is written straight back into the word it was
read from when the port is free in the next cycle. When a new operation takes
the port, the bucket is held instead, in one of 4 held buckets per bank
(``HELD_BUCKETS``), and is written later by a read-modify-write of its word.
A pop that leaves flows behind also holds its bucket until the head arrives
from the link read, which happens while the entry is 2 cycles old, and the
bucket is then written again. An operation on a held bucket uses the held
copy. With one free held bucket left, a write-back goes ahead of a waiting
ingest, and a read-modify-write started because the held buckets ran out is
not broken off by a pop.

Link ports
----------

Every link macro has one port, and the pop's link read at P6 always wins it. Ingest writes wait in a 4-entry write buffer per
macro (``LINK_ENTRIES``), and a pop read of a word with a write pending takes
the pending value. An entry for an old tail has no handle yet, so its word is
read and written back with the new next pointer. When pop reads have kept a
buffer waiting for three cycles in a row, a registered starved flag pauses the
find so that the port frees up.

The link macro of a flow is the XOR fold of the flow number, ``flow[1:0]``
xor ``flow[3:2]`` and so on up to ``flow[12]``, and the word address is
``flow[12:2]``. With the plan's ``flow[1:0]`` a numbering in which every flow
of one class shares its two low bits put every access of that class on one
macro and starved its ingests. The fold spreads such strides over the four
macros but cannot spread every pattern. Flows 0, 5, 10 and 15 still share
macro 0. The mapping is internal and is not visible at the ports.

Rate
====

Testbench figures
-----------------

The dispatch rate is measured by the testbench. The workload preloads one
flow into every due bucket, keeps requests waiting and offers an ingest on
half of the cycles. The sparse run spreads one due flow over each of the 15
older groups of every class, with requests always waiting. The figures below
were printed by ``signoff run signoff/canalo_sch.toml --only design,bench``
at 8 calendar banks.

=======================  ===============  ===============
Figure                   Value            Target
=======================  ===============  ===============
Workload dispatch rate   954 per mille    at least 900
Sparse dispatch rate     1000 per mille   none set
Dispatch latency         6 cycles         at most 9
=======================  ===============  ===============

The testbench also runs at 4 banks, set from the parameter, with the RTL's
assertions enabled (``make bench-banks``). The workload reached 922 per mille
against a target of 800 (run record "Top-level testbench at both bank
counts").

Cycle model
-----------

``model/cycle_model.py`` is a cycle model of the plan's pipeline, with held
words, a write-combining register per bitmap macro, the squash and rewind,
and an ideal select that never squashes. It was not brought up to date with
the design, and its figures below are of the plan's pipeline only. They were
printed by ``python3 model/cycle_model.py`` (dispatches per cycle, plan
select / ideal select).

.. code-block:: text

   Workload, ingests to random due buckets, dispatches per cycle (plan select / ideal select)
   banks held      offset 3      offset 4      offset 6
       8    4 0.721 / 1.000 0.719 / 1.000 0.725 / 1.000
       4    4 0.727 / 1.000 0.725 / 0.998 0.710 / 0.963

   Sparse due traffic, 8 classes by 15 groups, no ingest, 4 held words, offset 4
   banks per group   plan  ideal
       8         1  0.250  1.000
       8        16  0.843  1.000

The plan select lost three issue slots every time a group emptied, which gave
``n/(n+3)`` with ``n`` due buckets per group and about 0.72 on the workload.
The select table removes that loss, and the testbench figures above come close
to the model's ideal select.

Murphi Models
=============

Bank pipeline model
-------------------

``model/murphi/bank_pipeline.m`` is a Murphi model of the RTL's dispatch and
enqueue pipelines around the calendar banks, checked with Rumur. One rule
firing is one core clock edge, with a free choice of an ingest (any idle
flow, class and slot) and of a new request. It is the 8-bank RTL with
traffic confined to slots 0 and 1 of group 0, which lie in banks 0 and 1,
with 2 classes, 3 flows, buckets of at most 2 flows and 2 requests
outstanding. At this size the 6-entry select table behaves as its 2 entries,
and the 4 held buckets of a bank never run out. Variants replace single
constants, and the sizes, the parts modelled and the writer's decisions are
given in run record "Bank pipeline model of the RTL as built".

The model follows the RTL cycle by cycle from the select table to the
response register: the find with the buckets of R and P4 left out, the
speculative pop and its cancel, the late count, the held buckets with
write-through and read-modify-write, the pending head and its fill, the
turns between pops and ingests, the link write buffer with its forwarding
and the starved pause, and the table's fetch, retire, write-back and
hold-back. Every idle field is undefined, so a read of stale data is
reported as a read of an undefined value.

The properties are listed below.

==========  ==================================================================
Property    Check
==========  ==================================================================
Ownership   a flow is listed in at most one bucket, is popped only while
            listed and is in exactly one pop stage while popped
Data        each bucket's count, head and tail match a reference, and a
            response carries the handle written by the flow's last ingest
Order       each pop takes the head of its bucket, and a pop is bound only
            to a waiting request
Visibility  no response comes from a bucket ranked below one whose head was
            accepted 32 or more edges earlier (visibility variants only)
Progress    a request never waits 24 edges beside a listed flow without a pop
Deadlock    from every state some rule firing changes the state
==========  ==================================================================

Ring handshake model
--------------------

``model/murphi/ring_handshake.m`` models the register crossing of section 6.2
with each reset alone. A ring edge follows 3 or 4 core edges, each
synchronizer's first stage may resolve one edge late, and the outcome bit may
be sampled either way when the core has already dropped ``ack``. It checks
that no access is performed twice or without a request, that ``ack`` is never
high for an access other than the current one, that a read answered done
carries the data of its own access, and that the node always returns to idle
once the resets stop (a liveness property). The register crossing was built
as the plan describes, and the model still applies to the design.

The two waiting times of section 6.2 were varied with the results below.

============================================  =========================================
Variant                                       Result
============================================  =========================================
core in-reset indication of 13 core cycles    ``ack`` high for a newer access
core in-reset indication of 14 core cycles    no error
ring guard of 2 ring cycles                   read answered done with another read's data
ring guard of 3 ring cycles                   no error
node never leaves the release state           liveness violated
============================================  =========================================

The specified 16 core cycles and 4 ring cycles therefore keep a margin of 2
core cycles and 1 ring cycle over the model's limits.

Results
-------

``make model`` builds every model with Rumur 2025.02.02 (stuttering deadlock
detection, C compiled with ``gcc -O2 -mcx16``, 2 threads) and runs each with
a limit of 300 s. The results are listed below.

==================  ==================================  =========  ========  ===============
Model               Change from the base model          States     Time (s)  Result
==================  ==================================  =========  ========  ===============
bank_pipeline       none                                337,735    42        no error found
bank_table_one      1 table entry                       151,713    13        no error found
bank_held_two       2 held buckets per bank             291,531    27        no error found
bank_visibility     visibility check, 2 flows           230,445    15        no error found
ring_handshake                                          94,640     19        no error found
==================  ==================================  =========  ========  ===============

The visibility check with 3 flows runs past the limit and is made by ``make
model-long`` (limit 900 s). At 3 flows it passes with the bound of 32
(5,964,247 states, 483 s) and with a bound of 15 (2,838,601 states, 238 s),
and it fails with a bound of 14, where a class 1 flow is passed over 14
edges after its acceptance. The 32-cycle bound is therefore proven in the
model, with a longest wait of 15 edges, but only at the model's size. The
design's traffic (8 banks, 8 classes, groups, 64 requests) is not covered,
and its estimate of about 23 cycles under load rests on the testbench.

Deadlock detection of the ring model was shown to work on a variant that
stops: with the ring edge disabled, the deadlock is reported after 6 states.
Each hazard run of the bank model turns off one feature of the RTL and must
fail. The results are listed below.

==========================================  =======================================  =====
Hazard run                                  Result                                   Edges
==========================================  =======================================  =====
head fill not bypassed into a pick          pop of a bucket whose head is pending    14
no forwarding from the link write buffer    read of an undefined next pointer        13
pop cancel ignored at the bank              popped flow in no pop stage              12
no late count                               response from a lower bucket             17
==========================================  =======================================  =====

Only the visibility check sees the missing late count, so that run is made
with 3 flows and a bound of 15 cycles, which the design meets. The base
model finds no error without the late count.

Limits of the models
--------------------

The bank model leaves out the following to keep each run under five
minutes.

* Several groups, ``now_slot`` changes, the reload and the overrun count
  (every slot is due).
* Horizon rejects and the reject queue.
* More than one word per bank, and a bank with more buckets than held
  buckets, where the reserve in the full flag matters.
* The link macro fold. Every flow lies on one link macro.
* A rank check in the base model. Rank is checked only by the visibility
  variants.

The ring handshake model covers one register address and holds no data
beyond a mark of which access produced it.

Clocks, Resets and Test
=======================

Clocks
------

The core clock reaches every register of the scheduler and all 17 macros,
with both regfile clocks tied to it. The ring clock runs only the ring node
and the ring side of the register crossing. There is no generated or divided
clock. Clock gates are ICG cells of the kit behind ``clock_gate``, with SE
tied to ``scan_en``, and gate the held buckets, the summary, the
current-group words and the request queue storage.

Register crossing
-----------------

Configuration registers and counters live in the core domain and are reached
through a four-phase handshake. The ring side raises ``req`` with the
address, the write flag and the write data, which stay stable while ``req``
is 1. The core performs the access and raises ``ack`` with the read data and
an outcome bit (done or aborted), which stay stable while ``ack`` is 1. The
ring side then lowers ``req`` and the core lowers ``ack``. Only ``req``,
``ack`` and the core's in-reset indication pass through two-flop
synchronizers (``sync_2ff``), and every other crossing signal is stable when
it is sampled.

Both ``req`` and ``ack`` reset to 0 in their own domain. After a ring reset
the node starts no access until it has seen the synchronized ``ack`` low for
4 consecutive ring cycles, so an access that the core was finishing cannot be
taken as a new one. The core holds its in-reset indication from the reset
until at least 16 core cycles after ``core_rst_n`` rises and until it has
seen the synchronized ``req`` low, and ignores ``req`` meanwhile. While the
synchronized indication is 1 the node answers error, marks its access in
flight aborted and lowers ``req``.

Resets
------

Both resets are synchronous and active low, each registered in its own domain
by ``reset_pipe`` before use. Control state is reset, and wide data registers
are not. A core reset restores the configuration, drops waiting requests and
runs the sweep. A ring reset alone leaves scheduling and configuration
untouched.

Scan
----

In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. Flops map to
DFFHQN cells and the flow replaces them with scan flops and stitches 8 chains.
Chains 0 to 6 hold core flops and chain 7 holds ring flops, so no chain
crosses a domain, and no chain ends on the first stage of a synchronizer. In
RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread.

Floorplan
=========

Outline
-------

The macros take the area below.

==================  =====  ============  ==========
Macro               Count  Area (um2)    Total (um2)
==================  =====  ============  ==========
fakeram7_256x256    8      2,793.0       22,344.0
fakeram7_2048x39    4      3,387.0       13,547.9
fakeregfile_64x64   4      234.1         936.3
fakeregfile_32x46   1      102.1         102.1
Total               17                   36,930.3
==================  =====  ============  ==========

With about 6,300 um2 of standard cells (48,000 cells at a mean of
0.13 um2) and 48% utilization counted over macros and cells, the core area is
(36,930 + 6,300) / 0.48 = 90,060 um2. A 3:2 rectangle of that area is
sqrt(1.5 x 90,060) = 367.6 um wide and 245.0 um tall.

The RTL is frozen at commit cb16d06, and the outline is fixed from that
commit's synthesized netlist (60,687 standard cells, 53,723 of them logic).
Its area, read by the floorplan script, is 36,930.4 um2 of macros and
7,031.1 um2 of standard cells. The outline follows as below.

==========================  ==============================================  ============
Quantity                    Arithmetic                                      Value
==========================  ==============================================  ============
Area at 48% utilization     (36,930.4 + 7,031.1) / 0.48                     91,586 um2
Width at 3:2                sqrt(1.5 x 91,586), rounded up to 0.432 um      370.656 um
Height                      370.656 / 1.5, rounded up to one 0.54 um pair   247.320 um
die_area_um2                370.656 x 247.320                               91,670.6
Starting utilization        43,961.5 / 91,670.6                             48.0%
==========================  ==============================================  ============

The width grid is eight placement sites and the height grid two rows. The
outline is set in ``flow/config.tcl`` and the floorplan check fails on any
other die. Later RTL changes need a reason from a report, a review or a
failing test.

Macro band
----------

The 12 large macros form a band 168 um tall across the middle (two calendar
macros of 84.0 um stacked, or one link macro of 166.6 um), which leaves two
rows of logic of (245.0 - 168.0) / 2 = 38.5 um north and south of it. The
band is arranged from west to east as below.

============  ======================  ====================================================
x (um)        Region                  Contents
============  ======================  ====================================================
0 to 61       west link pair          L0 (MY) and L1 (R0), pins facing a 16 um link channel
61 to 154     west calendar pair      two stacks of two macros, pins facing a 26 um bank channel
154 to 213    centre                  summary, select, find, bitmaps, request queue, issue
213 to 306    east calendar pair      mirror of the west pair
306 to 367    east link pair          L2 and L3 around a link channel
============  ======================  ====================================================

The widths add up to 4 x 20.33 + 2 x 16 (link) + 4 x 33.25 + 2 x 26 (calendar)
+ 59 (centre) = 357.3 um, which leaves about 10 um of the 367.6 um outline
for halos and edge margins. The floorplan script therefore places every macro
by query from the die size and the bus plan, and the widths are checked again
when the outline is fixed.

Each bank channel holds four bank pipelines of about 2,600 cells, near
1,400 um2 in its 26 x 168 = 4,368 um2, or about 31% before the hold buffers
of the 4 x 267 = 1,068 macro inputs that it serves. The banks sit next to the
centre because the find and the late count run between them in one cycle,
and the link pairs sit outside them. The longest same-bucket chain runs from
L0 to L3, about 400 um pin to pin.

Pins
----

The port registers sit in the four corners of the rows, and the pins of each
edge lie beside the rows, clear of the band. Pins are on M4 on the east and
west edges and on M5 on the north and south edges. The pin counts are listed
below.

=====  ========================================  =====
Edge   Interfaces                                Pins
=====  ========================================  =====
East   ingest 49, reject 48                      97
West   request 8, response 43                    51
North  current slot                              11
South  ring 96, clocks and resets 4, scan 17     117
=====  ========================================  =====

Layers
------

Signals use M1 to M7. Every third M7 track is left to the cluster's memory
fabric across the whole block, as routing blockages in the layout and as free
tracks in the abstract, so signals have two thirds of M7. M8 and M9 carry the
power grid, and its M7 straps avoid the reserved tracks. East-west buses
cross the band on M6.

The supply grid has M1 and M2 rails on every row, M5 and M6 strap pairs
every 5.4 um, one-track M7 straps in pairs every 21 tracks (1.34 um) on the
free tracks, and M8 and M9 straps 1.6 um wide every 10.8 um and 21.6 um. The
M7 pitch and the M8 pitch were set from the static-drop study in run record
"Power-grid study", which estimates about 2.6% and 2.7% at sign-off.

Bus plan
--------

The bus plan file (``flow/bus_plan.tcl``) holds two tables, the stations and
the bus segments, and a report script compares each routed segment with its
plan. The floorplan script takes only the band, channel and pin group sizes
from the same file.

A bus runs as a trunk from its source region to the point where it splits,
and then as one branch to each group of its pins. A group is one macro, or
the ports of the bus. The plan of a segment for one group is the trunk plus
the branch of that group. Lengths are Manhattan distances between the points
below, taken from the floorplan of the 370.656 x 247.320 um outline. The band
runs from y = 39.5 to 207.7 um, so its mid-height is 123.6 um.

==========================  =========  =========  ==========================================
Point                       x (um)     y (um)     Position
==========================  =========  =========  ==========================================
Centre                      185.3      123.6      middle of the centre region (152.5 to 218.2)
West, east bank channel     106.2      123.6      middle of each channel, 264.4 in the east
West, east link channel     29.4       123.6      middle of each channel, 341.2 in the east
North row                   \-         227.5      mid-height of the row above the band
==========================  =========  =========  ==========================================

The branches run along a channel from the point where the trunk enters it to
the farthest pin of the macro. Their lengths are listed below.

==================================  ==========================================  ======
Branch                              Arithmetic                                  um
==================================  ==========================================  ======
Calendar macro, lower row           13.0 across + (123.6 - 39.5) to pin          97
Calendar macro, upper row           13.0 across + (204.1 - 123.6) to pin         94
Link macro, from the band middle    8.0 across + (123.6 - 40.3) to pin           91
Link macro, from the north row      8.0 across + (227.5 - 40.3) to pin           195
==================================  ==========================================  ======

The trunks are 79 um from the centre to either bank channel and 156 um from
the centre to either link channel, or along the north row from above the
centre to either link channel. The calendar banks 0, 2, 4 and 6 are in the
lower row and banks 1, 3, 5 and 7 in the upper row.

Stations are the pipeline registers that end a segment. A station is named
as in the pipeline tables and is matched by instance patterns on the netlist
name without backslashes, cell suffix (``$_DFFE_PP_``) and bit index. Brackets
are literal, and ``%`` stands for the index of the macro of the segment's
group (3 for ``g_bank[3]``). Flattening names a register that serves every
bank or link macro after the first one, so ``g_bank[*]`` matches single
registers.

The inputs of a calendar macro are loaded from two kinds of register. The
P4 operation and held bucket registers are one set per bank and belong in
its bank channel. R, the sweep counter, the skid head, E4 to E6, the P7 fill
and the link free counts and addresses are single registers that serve all
eight banks, so they belong in the centre, one trunk and one branch from the
farthest bank. The cancel and waiting flags are one per bank, but they are
the pop pipeline's registers, loaded from the find and from the result of
every bank, so they belong in the centre as well. P5 is planned in the
centre. P7 sits in the centre above the bitmaps, where it is one trunk from
the response register in the north-west row and one trunk and branch from
the farthest calendar pin. The port registers (P1, E1, ``now_q`` and the
response and reject output registers) sit beside their pins, together with
the other registers that capture their inputs (the ingest count in flight,
and the reject queue skid, read pointer, space and count behind ``rej_ready``). The place of each station is given in the table below.

=============  ============  =====================================================
Station        Place         Registers
=============  ============  =====================================================
P1             west pins     request input registers, ``disp_req_ready``
response_out   west pins     response output registers
E1             east pins     ingest input registers, count in flight, ``ing_ready``
reject_out     east pins     reject output registers, reject queue skid and read pointer, reject space and count
now_q          north pins    current slot register
R              centre        R stage, bank pop address and class
sweep          centre        sweep counter
skid           centre        skid head
E4-E6          centre        E4 to E6
link_space     centre        link free counts, new and tail addresses, bitmap hold
P5             centre        P4 and P5 of the pop pipeline, clear, head take, issue stall
P6             centre        link read addresses
P7             upper centre  P7
fill           centre        P7 fill
P4             bank          bank operation, read-modify-write, ingest urgency
held           bank          held buckets
waiting        centre        every bank's pop waiting flag
cancel         centre        every bank's pop cancel flag
fetch          centre area   summary select fetch, read address and due mask
link_write     free          link entries, fill, blocked count, starved flag
=============  ============  =====================================================

Eight further stations are free, because they only complete the cone of a
segment and have no planned place. They are the request queue (``queue``)
and its head (``queue_head``), the ring read data (``csr_read``), the skid
clock gate (``skid_gate``), the reject queue's pointers (``reject_queue``),
the other summary select registers and table entries that the current slot
loads (``select``, ``select_entry``), and ``link_write``.

With ``STATION_HOLDS=1`` the placement script holds the stations at their
places (``flow/station_place.tcl``). The holds stay off by default until a
route with them closes (run record "Bus stations held in placement"), and
without them the placer puts the stations by their connections. Before
global placement, each port register is
fixed in the free slot nearest to the pin that it captures or drives, and the
centre and upper centre stations are fixed on a grid of points in their boxes,
filled from the middle outward. The centre box spans the centre channel and
35 um either side of the band's mid-height. After global placement the
registers are freed for repair and legalization, and four kinds of cell are
pulled to the nearest point of their box: the bank's own registers that lie
outside its channel, the logic between a port and its registers (into a box
10 um around those registers), the ``centre area`` stations, and the logic
cells that feed every calendar macro or take the result of every one (into
the centre box).

A segment runs from the ends in its from list to those in its to list. An
end is a station, a port pattern (``port disp_req_*``) or macro pins
(``macro fakeram7_256x256/addr_in*``). A segment passes through buffers and
inverters only, or through any logic. A segment whose ways start at macro
pins has one group for each macro, and the others have one group. The
segments are listed below with their plans, from source to sink.

=============  =======  ====  =========================================  =========================================  =======  ==============  ======
Bus            Segment  Bits  From                                       To                                         Through  Plan (um)       Layers
=============  =======  ====  =========================================  =========================================  =======  ==============  ======
Request        first    7     ``disp_req_*`` inputs                      P1                                         logic    5               M4
Request        second   7     P1                                         queue, queue_head, R, P5, waiting,         logic    200             M6
                                                                         csr_read, ``disp_req_ready``
Response       before   43    P7, P5, fill                               response_out                               logic    180             M6
Response       last     43    response_out                               ``disp_rsp_*``                             buffers  5               M4
Ingest         first    48    ``ing_*`` inputs                           E1                                         logic    5               M4
Ingest         second   48    E1                                         skid, skid_gate, ``ing_ready``             logic    200             M6
Reject         before   47    reject_queue, queue macro, ``rej_ready``   reject_out                                 logic    185             M6
Reject         last     47    reject_out                                 ``rej_*``                                  buffers  5               M4
Current slot   first    11    ``now_slot*``                              now_q                                      buffers  60              M5
Current slot   second   11    now_q                                      select, select_entry, R, P5, waiting,      logic    120             M7
                                                                         skid, fetch, bitmap macro read address
Bank command   last     x 8   R, sweep, skid, E4-E6, link_space, P7,     calendar macro inputs                      logic    79 + 97 or 94   M6, M5
                              fill, P4, held, waiting, cancel, own
                              macro outputs
Bank result    first    x 8   calendar macro outputs                     P4, held, P5, E4-E6, P6, R, link_space,    logic    79 + 97 or 94   M6, M5
                                                                         waiting, cancel, own macro write data
Link address   last     x 4   P5, P6, link_write                         link macro inputs                          logic    156 + 91        M6, M5
Link data      first    x 4   link macro outputs                         P7, fill, link_write                       logic    156 + 195       M6, M5
=============  =======  ====  =========================================  =========================================  =======  ==============  ======

The port segments follow from the same points. The request and ingest
registers are 5 um from their pins, and the way on to the centre is 180 um
across and 20 um down to the band, or 200 um. The response register is 180 um
west of P7 along the north row. The bank result's way on from P5 and P6 to
the link macros is measured as the link address, and the link data's way on
from P7 as the response and the head fill of the bank command, so each way
is measured once under its own bus. The read-modify-write way from a calendar
macro's read data to its own write data belongs to both the bank result and
the bank command and is measured in both.

Trunks run east to west on M6 and branches north to south on M5. The router
cannot be held to these layers. OpenROAD sets a layer range for all signal
nets and one for clock nets, but none for a single net, and a non-default
rule gives a net its own width, spacing and vias on the layers it names while
leaving every other layer open. In a global-route trial after the clock
tree, a rule on M5 and M6 for the 4,699 nets on bus pins lowered their share
of guide length on those layers from 49% to 38% (run record "Bus plan
against the placed netlist", section 4). The flow therefore routes every
signal net on M2 to M7. The report prints the share of each segment's wire
on its planned layers but does not judge it.

Bus lengths
-----------

``scripts/check_bus_report.tcl`` follows the ways of each segment on the
routed database and adds up the routed wire from each driver to the load on
the way. First and second segments are followed forward from the pins of
their from ends (input ports, macro outputs or the station registers'
outputs) to the loads. Before and last segments are followed backward from
the pins of their to ends (output ports, macro inputs or the station
registers' data inputs) to the drivers, so every way starts at the end nearer
the bus pins. A way ends at a register, clock gate, macro or port. Every one
that it meets must belong to the far end of the segment, and a way back into
the near end's own station (its hold or enable logic) is dropped. A buffers
segment also fails on a way through any cell but a buffer, an inverter or a
hold buffer. A segment that meets anything else fails with one line for
each, for example ``way through register inserted_register outside the
stations``.

The reset and scan enable nets are left out of the ways up to the first cell
that is not a buffer or an inverter, because they reach the port registers
straight from their pins. The reset synchronizer stages only retime the
reset, so the nets behind them are left out as well. Scan inputs and clock
pins are never followed. Each group is judged on its own, so every bank and
link macro gets one line per segment with its trunk, branch and plan,
followed by the two ends of its longest way and their positions. The longest
way of each group may exceed the plan by 25% plus 40 um.

The 40 um covers the spread of one station across its region, since the rows
beside the band are 38.5 um tall and a bit on the far side of a row travels
that much further than the plan's figure. The 25% covers the router's detours
around halos and onto free tracks. On the longest planned segment, 351 um
from a link macro to P7, the margin admits 128 um of extra wire, or about
80 ps of buffered M6 route at the rate of section 8.2, against the 770 ps
that the head fill leaves for logic and wire.

Every net on a way must be routed, and a net whose wire does not reach its
load counts as unrouted. The routed check refuses a database with global
routes only. The worst setup slack at SS through the start pins and the far
end pins that the ways reach is reported beside each length, from the SPEF
of the database or from an extraction of its wires where there is none. The
share of routed wire on the segment's planned layers is reported over the
whole wire of the nets of the longest way. Neither slack nor layers is judged
by this check, because sign-off judges slack and the router cannot be held
to the layers.

A placed or globally routed database can be judged on estimates before its
detailed route. With ``BUS_LENGTHS=placement`` every net counts the
Manhattan distance from its driver to each load, and slack comes from
placement parasitics, with ideal clocks where there is no clock tree. With ``BUS_LENGTHS=guides`` a net
counts the way through its global-route guides from gcell to gcell, which
is good to about one gcell at each end, and a net without guides counts as
unrouted. Slack then comes from global-route parasitics. An estimate can
fail a segment but never passes the check. Estimates and runs on another
plan write their reports beside the database under names of their own, so
that the routed report is kept.

Budgets
=======

Timing targets
--------------

Timing is signed off at SS 0.63 V 100 C with 5% OCV, and hold also at FF.
The core clock has 30 ps of setup and 8 ps of hold uncertainty, and the ring
clock 120 ps of setup uncertainty. SRAM views are typical only and are
derated by 10%, so the 218 ps clock-to-output counts as 240 ps and the 50 ps
setup as 55 ps. A DFFHQNx1 flop at SS has about 100 ps clock-to-output at
normal load and about 20 ps setup in the kit's Liberty.

Tight loops
-----------

After 30 ps of uncertainty and a 5% derate of the data path, a path of
1,111 ps may take about 1,030 ps. The loops that decide the cycle time are
budgeted below. Wire allowances are estimates from the kit's layer RC for a
buffered M6 route, and every line marked measured is judged at placement from
the first run, with scan flops, clock gates, OCV and uncertainty in.

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 18

   * - Loop
     - Path
     - Fixed (ps)
     - Left for logic and wire (ps)
   * - Summary select
     - summary flops, due-window mask, class priority, earliest group, bitmap address setup (100 + 55)
     - 155
     - 875
   * - Late count
     - bank macro output, class pick, wire to the centre, keep and issue selects, register setup in the centre (240 + 20)
     - 260
     - 770
   * - Head fill
     - link macro output, P7 register, then P7 to the bank's held bucket over up to 400 um (240 + 20, and 100 + 20)
     - 260
     - 770
   * - P7 to output
     - P7 register in the link channel, wire of up to 370 um, response register (100 + 20)
     - 120
     - 910

A buffered 400 um M6 route is allowed 250 ps. The head fill splits into two
cycles at P7, so neither half carries that route together with a macro output.
The link macro fold of section 3.8 adds three XOR levels to the link enable
only, because the word address is ``flow[12:2]``. The late count now ends in
the centre, and its longest route (outer bank column to the centre) is about
150 um. Worst slack of each loop is to be measured at placement.

Port budgets
------------

An input with an external delay of d ps leaves 1,111 - d - 30 - 20 ps from
the pin to the input register, and an output with an external delay of d ps
leaves 1,111 - d - 30 - 100 ps from the output register to the pin. The
budgets are listed below.

==================  ===================  ===========================
Interface           External delay (ps)  Left inside the block (ps)
==================  ===================  ===========================
Ingest in           500                  561
Reject out          500                  481
Request in          450                  611
Response out        600                  381
Current slot in     550                  511
Ring in and out     1,600 of 4,000       2,260 in, 2,180 out
==================  ===================  ===========================

Port register clocks
--------------------

The port budgets count from the mean clock arrival at the registers, which
the constraints take from the register nearest that mean. The specification
sets no limit on how far a port register may be clocked from it, so the plan
proposes the limits below from the budgets.

A port register clocked d ps away from the assumed arrival moves the timing
at its pins by d, and the neighbouring block sees one side of the port
shortened by d. The budgets above set aside the clock's setup uncertainty for
the clock difference between the two blocks, so a port register may be
clocked at most that far from the assumed arrival. The registers of one
interface are launched or captured together by one neighbour, and their
spread is held to the same figure. The limits are listed below.

============  ============  =========================  ======================
Clock         Period (ps)   Offset from assumed (ps)   Skew within group (ps)
============  ============  =========================  ======================
``core_clk``  1,111         30                         30
``ring_clk``  4,000         120                        120
============  ============  =========================  ======================

``scripts/check_port_clock.tcl`` judges them at SS and at FF, each corner in
a session of its own, on a database after the clock tree with propagated
clocks. A group holds every register or macro that captures an input or
launches an output of its ports (``ing_*``, ``rej_*``, ``disp_req_*``,
``disp_rsp_*``, ``now_slot``, ``ring_in_*``, ``ring_out_*``). The insertion
delay of a register is the midpoint of its early and late arrival, and the
assumed arrival is the mean of that figure over the clock's registers, with
macros and clock gates left out.

Area, cells and power
---------------------

The first estimate of about 48,000 cells is corrected to the 8-bank
synthesis, so the planned count is 58,000 and the size check bars at 1.5
times it (87,000). The measured
counts are in section 9. At most 28% of the cells are SLVT. Static IR drop is
at most 3% per rail, with each macro's power taken from the table in the
Canalo-SCH Integration Notes, section 5.

Measured Figures
================

The dispatch rate and latency measured by the testbench are given in section
4.1. The other figures measured so far are listed below, each with the run
that made it. The channel density has not been measured on the design as
built; the outline and the 4-bank rate are under "Outline" and "Testbench
figures" above.

===============================  ==============================  =========================================================
Figure                           Value                           Run
===============================  ==============================  =========================================================
Synthesized logic cells          50,512 at 8 banks, 43,922 at 4  run record "Core timing loops in the RTL"
``CALENDAR_BANKS`` chosen        8                               run record "Calendar bank count from the first synthesis"
Worst setup slack, placement     -411.7 ps                       run record "First placement of the full netlist"
Worst setup slack, clock tree    -508.9 ps                       run record "Clock tree and the SRAM clock pins"
Worst setup slack, global route  -576.1 ps                       run record "First route with the M7 reservation"
Frozen netlist, placement        -26.0 ps                        run record "Placement of the frozen RTL"
Frozen netlist, clock tree       -52.9 ps, hold +9.0 ps          run record "Second route of the frozen RTL"
Frozen netlist, global route     -83.9 ps, hold +8.5 ps          run record "Second route of the frozen RTL"
Frozen netlist, routed           -73.1 ps, hold +2.5 ps          run record "Second route of the frozen RTL", flow extraction
Detailed-route markers           0 after eight passes            run record "Second route of the frozen RTL"
SLVT share, final database       9.1% (5,745 of 63,376 cells)    ``check_slvt`` on the second route
Sign-off, second route           setup -73.1 ps, hold +2.5 ps    run record "Second route of the frozen RTL", SIGNOFF OPEN
Static IR drop, second route     2.70% VDD, 2.81% VSS            same sign-off run (estimates: SRAM power from a table)
===============================  ==============================  =========================================================

The cell counts are of the RTL described here, after the timing work. The
placement, clock tree and route runs started from the first netlist (73,162
cells at 8 banks), which still had held words, and their slack predates the
timing work on the bank and find paths. The visibility delay of the design is
estimated in section 3.4 and has not been measured.