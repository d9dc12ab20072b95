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
class and 64-slot group. A request from an idle thread reads the summary to
choose a class and a group, reads the bitmap word of that group to find the
bucket, takes the head flow from the bucket and follows its link to the next
flow. An ingest appends the flow behind the tail of its bucket.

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
Link            ``fakeram7_2048x39``   4      20.33 x 166.6  macro ``flow[1:0]``, word ``flow[12:2]``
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

A link word is ``{6'b0, next[12:0], handle[19:0]}``. The link macro has no
write mask, so appending to a non-empty bucket reads the old tail's word and
writes it back with the new next pointer. A bitmap word holds the 64 buckets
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

The dispatch path is loaded at 9 consecutive edges, from the request input
register at the edge that takes the request (edge 0) to the response output
register at edge 8. The latency is therefore 8 cycles, one under the bound of
9, so one stage is left for a station on a long bus if a transit fails at
placement. The stages are listed below.

====  ======  ==================================================================  ===============
Edge  Stage   Work                                                                Place
====  ======  ==================================================================  ===============
0     P1      request input register                                              north-west row
1     P2      request queue head, summary select, issue, bitmap address           centre
2     P3      bitmap word registered                                              centre
3     P4      find after in-flight corrections, bank granted, address latched     bank channel
4     P5      pick the class's bucket, count and head registered                  bank channel
5     P6      link address of the head latched                                    link strip
6     P7      link word registered, handle and next flow                          link channel
7     P8      response transit register                                           centre row
8     output  response output register                                            north-west row
====  ======  ==================================================================  ===============

Select and find
---------------

The summary select reads the 256 summary flops and the 8 current-group words,
masks the due window, and picks the highest class with a due bucket and then
its earliest group, all in one cycle. In the current group it uses the word
masked to the slots at or before ``now_slot``, so it never picks a group that
holds only future slots. The current-group words take every bitmap set and
clear, and are reloaded from the bitmap when ``now_slot`` enters a new group.
The reload merges the bitmap's write-combining register and the sets and
clears of its own cycle, because a set made just before the group change may
not have reached the macro yet. A set or clear in one cycle is seen by the
select in the next.

The find of pop k+1 runs in the cycle of the pick of pop k. When both name the
same bucket, the find computes both candidates (the same bucket and the next
set bit after it), and the count of pop k, which arrives late from the bank,
chooses between them. If the bucket keeps a flow, pop k+1 takes it again,
uses the word that the bank holds, and its head is the next flow that pop k
reads from the link macro in that cycle. That link output goes straight to
the link address of pop k+1, so back-to-back pops from one bucket chain one
link read into the next. The find also masks buckets that older pops in
flight will empty and applies bitmap sets in flight.

Squash and rewind
-----------------

A pop whose find has no candidate, because the summary still shows a group
that is emptying, is squashed together with every younger pop in flight.
Queue entries retire at P5, and the request queue rewinds to the oldest
squashed entry, so requests keep their order. Each squash costs three issue
slots (section 4.3).

Enqueue
-------

The enqueue stages are listed below.

====  =====  =======================================================================
Edge  Stage  Work
====  =====  =======================================================================
0     E1     ingest input register, east row
1     E2     horizon check against ``now_slot`` of the acceptance edge, bank and group
2     E3     bank requested in the find cycle, address latched when no pop takes the bank
3     E4     pick the bucket, full check
4     E5     bitmap and summary set if the bucket was empty, link write of the new flow,
             link read of the old tail
6     E7     link write of the old tail with its next pointer set to the new flow
====  =====  =======================================================================

Each bank arbitrates in the find cycle with the pop's one-hot bank as a late
select, and the pop wins. An ingest that loses holds in E3 and retries, and
the skid buffer takes up the stall. After 4 lost cycles the ingest wins
instead and the pop's find holds for one cycle, so that pops to one bank on
every cycle cannot keep an ingest out beyond the visibility bound. Rejects of
both causes are pushed at E4, in ingest order, so that they leave in
acceptance order.

Bank ports, held words and write-back
-------------------------------------

Every calendar bank and link macro has one port, and every bitmap macro one
read and one write port. A bank holds the words of its operations in flight
(held words). An operation on a held word uses the held copy and skips the
read. Write-backs to one word are merged, so only the last operation in
flight writes it, and the write is issued a fixed number of cycles (the
write-back offset) after the grant of that last operation. A pop's new head
reaches the held word from the link read at P7, three edges after its grant,
so the offset must be at least 3, and at 3 the head update must be bypassed
into the write data. When a bank has no free held word, the find holds P2 to
P4 for a cycle. Port priority at a bank is pop read, then write-back, then
ingest read.

The design uses 4 held words per bank and a write-back offset of 4 (section
4.2).

Bitmap writes
-------------

Each bitmap macro has a write-combining register, because in normal traffic
nearly every pop clears a bit in the served class's macro. Sets and clears of
one bucket must reach the bitmap in the order of that bucket's picks. A set
must therefore never wait behind a stall of the link port: if it did, a pop
could empty the bucket first, the late set would leave a bit for an empty
bucket, and the select would pick that group forever while every pop to it
is squashed. A later set of a bit wins over an earlier clear, and a set in
the same cycle as a summary clear of its group keeps the group.

Link ports
----------

The pop's link read at P6 always wins its macro. The ingest's writes go
through a two-entry write buffer per macro that drains on idle cycles. A
link read, by a pop or for an old tail, of a word with a write pending in the
buffer or in E5 to E7 takes the pending value.

Rate
====

Cycle model
-----------

``model/cycle_model.py`` models the ports of sections 3.5 to 3.7 cycle by
cycle: single-port calendar banks with held words and merged write-backs,
bitmap macros with one read and one write port and a write-combining
register, single-port link macros with their write buffers, the squash of
section 3.3, and an ideal select that never squashes, which bounds the fix
of section 4.3. The workload preloads one flow into every due bucket of
classes 4 to 7 (4,096 flows), keeps requests always waiting and offers an
ingest every other cycle, with flows recycled after dispatch. The rate is
counted over the last seven eighths of 4,000 cycles.

The model was run as ``python3 model/cycle_model.py`` and printed the
following (dispatches per cycle, plan select / ideal select).

.. code-block:: text

   Workload, ingests to random due buckets, dispatches per cycle (plan select / ideal select)
   banks held      offset 3      offset 4      offset 6
       8    2 0.718 / 0.977 0.697 / 0.952 0.674 / 0.876
       8    3 0.721 / 1.000 0.720 / 0.999 0.715 / 0.991
       8    4 0.721 / 1.000 0.719 / 1.000 0.725 / 1.000
       4    2 0.721 / 0.955 0.675 / 0.869 0.595 / 0.662
       4    3 0.724 / 1.000 0.708 / 0.965 0.662 / 0.834
       4    4 0.727 / 1.000 0.725 / 0.998 0.710 / 0.963

   Workload, ingests to random future buckets, dispatches per cycle (plan select / ideal select)
   banks held      offset 3      offset 4      offset 6
       8    2 0.945 / 0.989 0.913 / 0.946 0.847 / 0.886
       8    3 0.955 / 0.999 0.955 / 1.000 0.952 / 0.997
       8    4 0.955 / 1.000 0.955 / 1.000 0.955 / 1.000
       4    2 0.945 / 1.000 0.800 / 0.828 0.616 / 0.625
       4    3 0.955 / 1.000 0.911 / 0.947 0.775 / 0.797
       4    4 0.955 / 1.000 0.954 / 1.000 0.935 / 0.975

   Port figures at 4 held words, offset 4, ingests to due buckets
   banks select dispatch ingest squash freeze e3 wait bitmap
       8   plan    0.719  0.500    344      0       5     48
       8  ideal    1.000  0.500      0      0       5     50
       4   plan    0.725  0.486    333      2       8     46
       4  ideal    0.998  0.459      0      7      10     40

   Sparse due traffic, 8 classes by 15 groups, no ingest, 4 held words, offset 4
   banks per group   plan  ideal
       8         1  0.250  1.000
       8         2  0.401  1.000
       8         4  0.573  1.000
       8        16  0.843  1.000
       4         1  0.250  1.000
       4         2  0.401  1.000
       4         4  0.573  1.000
       4        16  0.843  1.000

Held words and write-back offset
--------------------------------

With ingests to future buckets, which do not refill served groups, the plan
select reaches 0.955 at 8 banks from 3 held words, and 0.954 at 4 banks with
4 held words and an offset of 4. Two held words, or an offset of 6, leave too
little margin at 4 banks. The design uses 4 held words and an offset of 4,
which keeps the rate at 8 banks over 0.9 and at 4 banks over 0.8 with a
margin of at least 0.05, and at both sizes avoids the same-edge head bypass
that an offset of 3 needs.

Sparse due traffic
------------------

When a group empties, the pops issued in the three cycles before the summary
clear is seen choose that group, find nothing and are squashed. With ``n``
due buckets per group the plan select reaches at most ``n/(n+3)``: 0.25 for
one bucket per group, as the model shows. The same cost appears in the
workload when ingests land in due buckets of the class being served, because
each such ingest reopens a group that was already drained. With ingests to
random due buckets the plan select falls to about 0.72 at both sizes, which
misses the 0.9 and 0.8 targets, while the ideal select stays at 1.0.

The select must therefore skip groups whose remaining buckets are all taken
by pops in flight, and queue the bitmap words it has fetched ahead of the
find, so that the find moves to the next word without a squash. The
testbench's workload and sparse runs show the figure of the design.

Murphi Models
=============

Model
-----

``model/murphi/bank_pipeline.m`` is a Murphi model of the dispatch and
enqueue pipelines around the calendar banks, checked with Rumur. One rule
firing is one core clock edge, with a free choice of an ingest (any idle flow,
class and bank) and of a new request. It contains the stages P2 to P8 and E3
to E7, the in-flight corrections of the find, the late count select, held
words with merged write-back at the chosen offset, the head update at P7, the
link chain, the old-tail read-modify-write with forwarding, the bitmap set
and clear, the summary select, the squash with request rewind, and the bucket
full check. It runs at the smallest size at which pops and ingests collide:
2 banks of one word each, 2 classes, 3 flows, buckets of at most 2 flows and
2 requests outstanding. A flow's handle alternates between two values on
each of its ingests, so a handle left from the previous ingest is caught.

A reference FIFO per bucket is kept beside the pipeline, and the model checks
the following properties.

==========  ==================================================================
Property    Check
==========  ==================================================================
Ownership   a flow is listed in at most one bucket, is popped only while
            listed and is answered only while popped
Data        the handle returned is the one given at the flow's last ingest,
            and each bucket's count, head and tail match the reference
Order       each pop takes the head of its reference bucket, responses leave
            in request order, and no pop takes a lower class while a higher
            class has held flows for 5 cycles
Progress    requests never wait 8 cycles beside a flow visible for 5 cycles
==========  ==================================================================

Every idle field is undefined (empty buckets, free held words, idle stages,
the link words of idle flows), so a read of stale data is reported as a read
of an undefined value.

Decisions
---------

The pipeline description leaves the points below open. The model takes the
choices listed, and the design follows them.

* The bucket's head in the held word is updated at P7 from the link read. A
  pick in the same cycle sees the updated head (bypass). A pick whose older
  pop on the same bucket is still at P5 takes the chained head from that
  pop's link read instead, and marks the older update as superseded.
* A pop that empties its bucket schedules no head update.
* An old-tail link write is forwarded to link reads from E5 until it is
  written at E7.
* Sets and clears of one bitmap bit are applied in pick order.
* The find masks buckets emptied by pops in P5 and P6, and the late count
  masks the bucket of the pop being picked.
* One bank operation is granted per bank per cycle, and the pop wins.
* The held word is written back at the offset after its last grant, with the
  head update of the same edge included.

Results
-------

The bank pipeline model was run by ``make model`` (Rumur 2025.02.02, C
compiled with ``gcc -O2 -mcx16``, 2 threads) at the write-back offset of 3,
the tightest that section 3.5 allows. It explored 3,022,872 states in 97 s
and found no error. At the offset of 4 that the design uses, the run was cut
off at 300 s after about 9.7 million states without an error, so that
configuration is checked only in part. A longer hold of a word can only merge
more operations into one write-back, and the hazards of section 5.2 are all
at the short end.

To show that the properties catch the hazards, each choice of section 5.2 was
undone in turn. The results are listed below, and each counterexample is a
planned case of the testbench (Canalo-SCH Plan Review Record, D4 to D6).

=======================================  ========================================  =====  ===========================================================
Variant                                  Result                                    Edges  Case
=======================================  ========================================  =====  ===========================================================
head update not bypassed into a pick     pop took a flow out of bucket order       11     bucket of two flows, requests two cycles apart
no old-tail forwarding                   read of an undefined next pointer         10     append to a one-flow bucket on the edge of a request
no late count                            pick of an empty bucket                   9      one due flow, requests on two consecutive edges
write-back offset 2                      head does not match the reference         10     bucket of two flows, one request, a second one later
superseded head updates applied          no error in 300 s, 10 million states      \-     \-
=======================================  ========================================  =====  ===========================================================

The last line shows that the superseded mark is not needed while the head
update is ordered ahead of a pick on the same edge. The mark is kept, because
an implementation that orders them the other way needs it.

``model/murphi/ring_handshake.m`` models the register crossing of section 6.2
with each reset alone. A ring edge follows 3 or 4 core edges, each
synchronizer's first stage may resolve one edge late, and the outcome bit may
be sampled either way when the core has already dropped ``ack``. It checks
that no access is performed twice or without a request, that ``ack`` is never
high for an access other than the current one, that a read answered done
carries the data of its own access, and that the node always returns to idle
once the resets stop (a liveness property). It found no error in 94,640
states (17 s). The two waiting times of section 6.2 were varied as listed
below.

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
core cycles and 1 ring cycle over the model's limits. With a shorter
indication the core leaves reset before the node has seen it, performs a read
that the node then aborts, and raises a late ``ack`` that the node takes as
the answer to its next read.

Limits of the model
-------------------

The bank pipeline model leaves out the following, to keep the run under
five minutes or because another check covers it.

* One word per bank, so held-word exhaustion and the stall it causes are not
  modelled. The stall only delays pops and cannot reorder them.
* The bitmap write-combining register, the link ports and their write
  buffers. Their rates are in the cycle model, and their ordering rule is
  D2 of the review record.
* Several groups, ``now_slot`` and the current-group reload (every slot is
  due). The reload is D1 of the review record.
* The rank check within a class. Only class priority is checked, and a
  class's age restarts whenever one of its buckets fills from empty.
* E1, E2, the skid buffer and the reject port, which only delay ingests,
  and the ingest's priority after 4 lost grants.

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
tied to ``scan_en``, and gate the held words, the summary and the request
queue storage.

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
sqrt(1.5 x 90,060) = 367.6 um wide and 245.0 um tall. The outline is fixed
at RTL freeze from the synthesized area and is not declared here.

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

Bus plan
--------

The bus plan file, read by the floorplan script, gives each long bus its
stations, layers and segment lengths, and a report script compares each
routed bus with it. The long buses and their planned lengths, taken from the
region table above, are listed below.

=======================  ====  ==============================  ===========
Bus                      Bits  From and to                     Length (um)
=======================  ====  ==============================  ===========
Request                  7     west pins, P1 to centre         about 180
Response                 42    link channel P7 to west row     up to 370
Ingest                   47    east pins, E1 to E3 at a bank   up to 260
Reject                   46    bank E4 to east row             up to 260
Current slot             11    north pins to centre            about 60
Bank command and result  x 8   centre to each bank channel     about 80
Link address and data    x 4   centre and banks to link strip  up to 160
Link chain               13    any link macro to any other     up to 400
=======================  ====  ==============================  ===========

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
     - bank macro output, class pick, wire to the centre, candidate select, bank grant, wire to the bank, address setup (240 + 55)
     - 295
     - 735
   * - Link chain
     - link macro output, forward select, wire of up to 400 um, link address setup (240 + 55)
     - 295
     - 735
   * - P7 to output transit
     - link channel register, wire of up to 370 um with the P8 station, response register (100 + 20)
     - 120
     - 910

A buffered 400 um M6 route is allowed 250 ps, which leaves the link chain
about 485 ps for its forward select and the wire's buffers. The worst
late-count route (west bank channel to the centre and on to the east bank
channel) is about 250 um. Worst slack of each loop is to be measured at
placement.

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
Ring in and out     1,600 of 4,000       2,280 in, 2,180 out
==================  ===================  ===========================

Area, cells and power
---------------------

The synthesized count is held to about 48,000 cells by ``CALENDAR_BANKS``,
and the size check's ceiling is twice that. At most 28% of the cells are
SLVT. Static IR drop is at most 3% per rail, with each macro's power taken
from the table in the Canalo-SCH Integration Notes, section 5.

Figures to Be Measured
======================

The figures below come from runs that have not been made, and each is to be
measured.

========================================  ========================================  ===============
Figure                                    Run                                       Value
========================================  ========================================  ===============
Synthesized cells at 8 and at 4 banks     first synthesis                           to be measured
``CALENDAR_BANKS`` chosen                 first synthesis                           to be measured
Outline                                   RTL freeze                                to be measured
Dispatch rate, workload                   testbench run workload                    to be measured
Dispatch rate, sparse                     testbench run sparse                      to be measured
Dispatch latency                          testbench run latency                     to be measured
Visibility delay of the design            testbench runs random and latency         to be measured
Worst slack of each tight loop            first placement                           to be measured
Bank channel density                      first placement                           to be measured
SLVT share, IR drop                       sign-off                                  to be measured
========================================  ========================================  ===============
