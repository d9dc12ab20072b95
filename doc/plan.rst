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
and Register Datasheet, which this document does not repeat. Sections 3 and 4
specify the registered-crossing pipeline of Release 2.0, which is the RTL in
this repository and the design that the datasheet describes. The cycle model
of section 5.2 and the bank pipeline model of section 6.1 were written ahead
of that RTL, and the rules in which they differ from it are listed in
sections 5.2 and 6.9. Release 1.1 is specified in this document as of commit
b277a64, sections 3 to 5. The block is one flat level, ``canalo_sch``, in
the ASAP7 kit at 900 MHz, with about 48,000 standard cells and 17 SRAM
macros. The reference model (``model/reference.py``) follows the datasheet
at transaction level.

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
Sizing parameter           ``CALENDAR_BANKS``, 4 as built, 8 planned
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
``slot[1:0]``, and the bank is a stack of two macros selected by ``slot[2]``.
The two macros share one bank pipeline, which takes one command a cycle, but
each macro has its own port (section 4.6).

Link and bitmap
---------------

A link word is ``{6'b0, next[12:0], handle[19:0]}``, and the macro of a flow
is chosen by the fold of section 4.7. The link macro has no write mask, so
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

Regions and Crossings
=====================

Regions
-------

The block is divided into regions, and every long bus is wire between
registers that are held in their regions. Release 1.1 closed the find and the
bank pick in one cycle between the centre and a bank channel, through 15 to
20 levels of logic that served all eight banks, and took each port's ready
from state kept in the centre. Its routed bus report had 29 of 34 segments
over plan, because the length of such a way follows wherever the placer puts
that logic (run record "Bus stations held in placement"). The latency of 6
cycles left three stages under the bound of 9, and they are spent here on
registered crossings.

The regions and their contents are listed below. Each region is a box
written by the floorplan script from the bus plan (section 8.5), and the top
level instantiates one unit for each region, or several units that belong to
one region.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Region
     - Contents
     - Instances
   * - West port box
     - request input register and credit counter, confirm register, response output register with its select
     - ``u_west_port``
   * - East port box
     - ingest input register and credit counter, reject output FIFO
     - ``u_east_port``
   * - North slot box
     - current slot input register
     - ``u_slot_port``
   * - Centre
     - summary, select table, find, request queue, skid, horizon check, bitmaps, reject queue, counters
     - ``u_summary_sel``, ``u_req_queue``, ``u_pop_pipe``, ``u_enq_pipe``, ``u_rej_queue``, ``g_bitmap``, ``u_csr``
   * - West and east bank channels
     - four bank pipelines each (two at 4 banks), with their command, result and fill registers
     - ``u_west_banks``, ``u_east_banks``
   * - West and east link channels
     - two link ports each, with their command registers, write buffers and P7
     - ``u_west_links``, ``u_east_links``
   * - South ring box
     - ring node, core reset synchronizer
     - ``u_ring_node``, ``u_core_reset``

Bank ``b`` belongs to the west channel when ``b`` is below
``CALENDAR_BANKS / 2``, and link macro ``m`` to the west channel when ``m``
is below 2, as the floorplan places the macros.

Crossing rule
-------------

Logic sits inside one region. A signal that leaves a region leaves from a
station and reaches a station in the other region through buffers and
inverters only, so no one-cycle path runs through logic in two regions. A
station is a register or a macro pin together with its own enable, scan and
input select cells. Where a register takes the same signal from the two
channels of one kind (west and east), its two-way select by the valid bits of
the sources is counted in the station. The reset and the scan enable are
distributed by buffer trees and are outside the rule.

A station is placed in a station box a few microns across inside its region,
on the side that faces the crossing. It then has a whole cycle of wire on
that side and its region's logic on the other. Holding it there stretches no
one-cycle loop, which is what broke the earlier holds.

Pipelines
=========

Dispatch
--------

A request is answered in 9 cycles, at the bound. The stages are listed below
for a request that finds its bucket at once, from the request input register
at the edge that takes the request (edge 0) to the response output register.

====  ========  ============  ===============================================================
Edge  Stage     Region        Work
====  ========  ============  ===============================================================
0     P1        west box      request input register
1     Q         centre        request queue input register, bypass to the queue head
2     R         centre        pop issue register, after the find
3     C         bank channel  bank command register of the pop's bank
4     O         bank channel  operation register, calendar macro latches the word address
5     P5        bank channel  bucket picked, head and emptied flag in the channel's result register
6     F, L      centre, link  F: emptied flag in the centre. L: link command register
7     K         centre        confirm register (thread and class), link macro latches the address
8     W, P7     west, link    W: confirm register in the west box. P7: link word registered
9     response  west box      response output register, from W and one channel's P7
====  ========  ============  ===============================================================

The find ends at R. R drives the command registers of every bank, and P5
drives the link command registers of both link channels and the F register.
P7 drives the response register and the fill register of both bank channels.
For a pop in R at edge t, the stages follow at t+1 (C) to t+7 (response).

Select table
------------

The select does not feed the request path directly. In every cycle it picks
the best class and group from the 256 summary flops, leaving out groups that
are already fetched, and reads that group's bitmap word into a free entry of
a 6-entry table (``TABLE_ENTRIES``). In the current group it uses the word in
flops masked to the slots at or before ``now_c`` (section 4.9), so a group
holding only future slots is never fetched. A group that outranks the worst
entry of a full table retires that entry. A newly due bucket of a higher
class therefore does not wait for the table to drain.

The select and its update take one cycle. The first candidate group of each
class is found one-hot by a prefix OR of logarithmic depth, in window order
from the window base, and the class priority picks one of them with a
one-hot AND-OR. The replace decision does not wait for the best key. Each
entry is outranked when a higher class has a candidate, or when its own
class has a candidate ahead of its group in the window, and the worst entry
is found one-hot by pairwise key compares. This is exact because every
window register is loaded from the window group in the same cycle, so every
candidate lies in the 16-group window.

Each entry tracks every bitmap set and clear of its group. Pop clears are
merged into the entry and reach the bitmap macro only when the entry leaves
the table, in one write-back of the whole word. Ingest sets are written
straight to the macro through the bit mask, and a set that meets a write-back
of the same macro takes the port, while the write-back waits one cycle and
carries the set in its word. A set that lands while the word of its group is
being read is merged into the loaded word. A group leaves the fetched set one
cycle after its write-back, and its summary bit is cleared then if the word
had emptied. A set in that cycle wins over the clear. A group written back
with flows left is a candidate again in that cycle, so that no later group of
its class is fetched ahead of it.

The due flags of the current group (``current_due``) are registered from the
current-group words and the due mask. A set into the current group is merged
into its flag at the same edge as into the word, so it becomes a candidate as
early as a set into another group.

An entry is written back, at a retire or at a group change, only while no
pop of it is in R to P5. The emptied flag of a pop reaches the centre four
cycles after R, and an entry written back before it would keep the bit of a
bucket that is now empty. The clear of a pop in F is merged into the word
that a write-back in the same cycle carries. At a group change the find
stops, and the entries drain for up to five cycles and are written back.
The groups of the old window that are not in the new one are then counted
for overruns, one group per cycle, and the window is loaded with the new
group. The current-group words are reloaded from the bitmap (read in two
cycles, even and odd classes, and loaded by the third), and the find
restarts one cycle later, once the due flags hold the loaded words.

Find and issue
--------------

The find looks at every usable entry, takes the best entry by class and rank,
and within it the first set bit. The emptied flag of a pop reaches the centre
in F, four edges after R, so in the cycle that loads R at edge n+1 the pops
in R at edges n, n-1, n-2 and n-3 are in flight with no count known. The find
leaves out their buckets as if they emptied them. The pop in F at edge n has
its flag, and its bucket is masked in that cycle if it emptied.

A pop found while an older pop is in flight is provisional. When the flag of
a live pop in F shows that its bucket kept flows, every younger pop in flight
is squashed, because any of them may have been found below that bucket. The
squash clears their live bits in the centre at the next edge, and a
``squash`` register broadcast to every bank reaches the bank channels one
edge later. In the squash cycle the find uses no in-flight masks, since every
pop in flight is being squashed, and may issue at once. In the workload every
pop empties its bucket and nothing is squashed.

A pop is bound to a request in F. If it is still live there, the queue head
is taken, and K is loaded with the thread and the class. K crosses to W in the
west box, and W gates the response register. A squashed pop has taken no
request, so requests keep their order and nothing is replayed. A pop in F
that emptied its bucket clears the bit in its table entry at the same time.

A pop is issued only while the request queue holds more requests than the
live pops in R to F, so every live pop finds a request at its F. The best
bucket waits rather than being passed over when its bank's full flag is set,
when a waiting skid head takes its turn on that bank (section 4.5), and when
the ingest at the skid head, or in X while the skid is empty, targets that
bucket. The last rule keeps a deep bucket that is popped every few cycles
from holding an ingest at the skid head until it empties. No pop is issued
at all while a link channel is starved (section 4.7) or a late ingest stops
the find (section 4.5). Every cycle in which a request waits and no pop is
issued is a stall, counted by ``CNT_STALL``.

Same-bucket pops
----------------

The find leaves a bucket out until the flag of its pop arrives in F, so two
pops of one bucket are at least five cycles apart. A pop that leaves flows
behind keeps the bucket's head pending until the link word of the old head
returns in P7 and is registered in the fill register of each bank channel at
t+7. The next pop of that bucket is in R at t+5 at the earliest and picks in
the cycle after t+7, where the fill register is bypassed into the pick. The
same-bucket chain therefore runs from the link macro through P7 to the fill
register, with a register at every crossing, and a single deep bucket is
served at one flow every five cycles. The rate requirement asks for one
dispatch a cycle only when banks differ.

Enqueue
-------

An ingest is added to its bucket at edge 5 and made visible at edge 7. The
stages are listed below for an ingest that issues at once.

====  =====  ============  ===================================================================
Edge  Stage  Region        Work
====  =====  ============  ===================================================================
0     E1     east box      ingest input register, link macro of the flow
1     X      centre        ingest input register of the centre, horizon check against ``now_c``
                           and a local copy of ``HORIZON``
2     I      centre        skid entry or bypass, issue register to one bank
3     C      bank channel  bank command register
4     O      bank channel  operation register, calendar macro latches the word address
5     P5     bank channel  bucket picked, full check, count flags in the channel's result register
6     G, L   centre, link  G: ingest result in the centre. L: link writes of the new flow and the old tail
7     set    centre        bitmap set, summary set and table entry set if the bucket was empty
====  =====  ============  ===================================================================

``now_c`` at edge 1 holds ``now_slot`` as sampled at the acceptance edge, so
the classification of the datasheet is unchanged. The skid holds
``ING_CREDITS`` (8) ingests in acceptance order, and X bypasses it while it
is empty. The head is ready to issue to its bank when the bank's full flag
is clear, the link write buffers have room for its claims (section 4.7), no
pop of its bucket is in R, C or O, and it does not wait for the bitmap
port. The select raises ``bitmap_hold`` in the cycle after a set took the
bitmap port from one of its write-backs. When it does so in ``HOLD_LOSSES``
(4) cycles in a row, a head whose set would use the same bitmap macro as the
last set waits, so the write-back gets a free port cycle while ingests to the
other macros go on. The sets of the five ingests already between I and the
set stage still come, so a write-back can lose up to 9 port cycles, and a
head of its macro waits up to 6. Write-backs leave the table once per group,
far less often than sets arrive, and the rate runs lost nothing to the
longer wait, while with two losses (up to 7 port cycles) ingests of random
classes at one per cycle were held now and then. A ready head issues unless
the find sends a pop to the same bank in that cycle.

The find and the skid head take turns on a bank as follows. A head that
holds no claim yields its bank to the pop found in the same cycle, whose
bank is a late select there. A head that stays in a cycle in which it was
ready, or in which it already held a claim, claims its bank for the next
cycle, and the find leaves a claimed bank alone (``ingest_first``). The
claim is kept until the head leaves, except through a wait for link room,
which can be long and does not concern the bank. Without that rule the pops
could take every cycle in which a busy bank has room and keep the ingest out
past the visibility bound. Turns taken first are counted, and after
``YIELD_AFTER`` (7) of them the next cycle with a ready skid head goes
without a claim and clears the count, so a bank that keeps receiving ingests
still serves its pops. The count is not cleared by cycles without a turn.

The claims, the class stops below and the bucket held for the head
(``hold_valid``) reach the find from registers, one cycle after the head
that raised them, and the claim and the hold are dropped when that head
leaves. The skid head is selected by the previous cycle's find, and a head
read through the find in the same cycle made a loop of about 1.3 ns at the
slow corner. Only whether the pop found now takes the head's bank is still
decided in the cycle. The find registers that outcome beside itself
(``turn_taken``), and every register of the enqueue pipe that depends on it
(skid pointers, credit count, turn count, claims, hold, late marks and the
I valid flag) is held as two prepared next states, of which
``turn_taken`` selects one after the edge.

A skid head that has waited ``AGE_LIMIT`` (7) cycles since X is late. A late
ingest whose slot is due stops the find for the buckets that rank below it,
and for every class on its own bank. These are every lower class
(``class_stop``) and the ingest's own class from the ingest's group on
(``group_stop`` and ``stop_group``). Pops of higher classes and of older
groups of its class rank above it and go on, so due ingests queued for one
slow bank do not stop the dispatch of the other banks. When several late
ingests are present, only the highest of their classes is stopped in part,
since every class below it is stopped whole, and ``stop_group`` is the oldest
due group that holds a late ingest of that class, counted back from the
current group. Its buckets in older groups rank above every late ingest and
go on. The running tail counts as one of the late ingests. Each age is taken
afresh in every cycle from ``now_c``, and a group more than 15 groups back,
which ``now_slot`` has moved past while the ingest waited, counts as the
oldest due group, so its stop covers every due group of the class. The
find compares a table entry's group with ``stop_group`` modulo 32, which is
exact because the table holds only the 16 due groups. The stop lasts until
the ingest reaches G, and for ``LATE_TAIL`` (10) cycles more when its set
went into an empty bucket. A new tail restarts the count and keeps
whichever of the two tails ranks first. While a late head
waits, due or not, the buckets below the due ingests behind it in X and
the skid are stopped too, because they cannot issue before it. A due ingest
that has waited ``AGE_LIMIT`` cycles anywhere in the skid stops the buckets
below it as well, so the stop holds while a horizon reject, which is never
late, is the head. Each skid entry keeps a due
flag, taken from the classification in X and set in any later cycle in which
``now_c`` reaches its slot. A late ingest that is not due cannot be passed
over by a response, so the find goes on serving the other banks, and only
the credits are held back. The tail is meant to cover the fetch of
its group into the select table until the inversion hold-back of section
4.10 takes over. Without the stop a response could pass over the bucket after the
visibility bound. A late head that waits for link room stops the whole find,
because pops that keep its link macro busy would otherwise hold the ingest
port closed past 64 cycles.

A pop in R, C or O may still be undone at its bank when an ingest issued in
the same cycle picks, three edges later, so the ingest waits for it. A pop
further on is final before such an ingest picks. Together with the find's
masks this means that no ingest ever picks a bucket with a provisional
pop.
Every ingest therefore takes a fixed 4 edges from I to G, and ingests resolve
in issue order, which is acceptance order. A full-bucket reject is pushed at
G. A horizon reject leaves the skid head like any other ingest, but goes
down the stages from I to G as a slot without a bank command and is pushed
at G. Rejects of both causes therefore leave in acceptance order without a
reorder buffer, and a horizon reject does not hold the skid.

The ingest keeps its flow, handle, class and slot in a delay line of the
centre from I to G for the set and the reject. Its flow travels with the
command to the bank, and its handle in one delay line beside C and O of the
bank channel, which serves every bank of the channel because at most one
ingest picks in a cycle. The channel forwards both with the old tail to the
link channels, so every link write of an ingest enters a link command
register at G, before any later pop's read.

Bank ports and held buckets
---------------------------

Every calendar macro has one port, and the command in C always takes the
port of its macro. Write-throughs, read-modify-writes and the sweep use a
port only in cycles without a command to that macro. At 8 banks a bank has
one macro. At 4 banks a command to one macro leaves the other free, and the
bank makes at most one access besides its command in a cycle.

Every bucket changed by a pick takes one of the ``HELD_BUCKETS`` (8) held
buckets of the bank in the pick cycle. In the same cycle the new bucket is
written through, merged into the word on the macro's read pins, when C holds
no command to that macro. The read data is the only copy of the other
buckets of the word, and any later access replaces it, so the write-through
cannot wait a cycle. It is made even while the head is pending. A held
bucket is released at the next edge when it was written through, its head
is not pending and no pop of it is provisional. Otherwise it stays and is
written later by a read-modify-write, which reads the word in one cycle and
writes it in the next, each with the macro's port free. The write-through
goes first, then the write of a loaded word, then a read. A loaded word is
given up when its macro is accessed in between. An operation on a held
bucket uses the held copy.

A pop is provisional at its bank for three edges after its pick (t+3 to
t+5), because a squash caused by the flags of the four older pops reaches
the bank at t+2 to t+5. Its held bucket keeps the popped head as an undo
copy, stays valid until the pop is final even when it was written through,
and is neither written back nor cleared in that time. A squash drops a pop
that is still in O and restores every provisional bucket (count plus one,
head from the undo copy, head not pending). A restored bucket is written back
later. From t+6 the pop is final. The centre keeps every later command to
that bucket out of the bank until then, so a restore never meets another
change of the same bucket.

A pop that leaves flows behind keeps its bucket's head pending. The fill
register receives the next flow exactly four edges after the pick, and a held
bucket takes a fill only at that age. A fill of a squashed pop therefore
finds its bucket restored or already taken by a younger pop of another age,
and is ignored.

A bank raises its full flag while its free held buckets, less the commands in
C and O, are at most ``HELD_MARGIN`` (3), because the centre sees the flag
one edge late and may issue that many more commands to the bank
(section 5.2). The flag is also high through the sweep. Each bank runs its
own sweep counter after a core reset, on the same schedule as the centre's,
so no sweep signal crosses.

Link ports
----------

Every link macro has one port. The link command register L of each link
channel takes the pop read and the two ingest writes from the result
registers of both bank channels, and only those whose macro is in its
channel. Ingest writes wait in a write buffer of ``LINK_ENTRIES`` (16)
entries per macro, and a write to a word that already has an entry is merged
into it. A pop read of a word with a write pending takes the pending value.
An entry for an old tail has no handle yet, so its word is read and written
back with the new next pointer. The pop read takes the port first, then a
write, which frees an entry, then the read of an old tail's word. An old
tail's read that has lost three free port cycles to writes goes ahead of the
next write, so a steady stream of writes cannot hold its entry. A new flow's
word that meets an idle port is written in the cycle after L and takes no
entry, unless an entry holds its address, in which case it is merged. This
keeps the entries for words that wait behind pop reads. When pop reads have kept a buffer
waiting for three cycles in a row, a registered starved flag, which the
centre registers again, pauses the find so that the port frees up. The pause
applies only while the skid head waits for link room (a registered flag from
the skid), because pending writes delay nothing else.

P7 registers the link word in its link channel, after the select between the
channel's two macros and the merge of a pending write, and drives the
response register and both fill registers directly. An ingest's writes enter
L one cycle after its pick and reach the write buffer one cycle later. A pop
that picks after the ingest reads its word two cycles after its own pick, so
the merge sees every write of an earlier ingest.

The link macro of a flow is the XOR fold of the flow number, ``flow[1:0]``
xor ``flow[3:2]`` and so on up to ``flow[12]``, and the word address is
``flow[12:2]``. With the plan's ``flow[1:0]`` a numbering in which every flow
of one class shares its two low bits put every access of that class on one
macro and starved its ingests. The fold spreads such strides over the four
macros but cannot spread every pattern. Flows 0, 5, 10 and 15 still share
macro 0. The mapping is internal and is not visible at the ports.

The centre reserves link buffer entries before an ingest issues. Each ingest
from I until its writes enter a buffer may claim one entry in its new flow's
macro and one in any macro for its old tail, whose macro is not known before
the pick. From G on, the claims are the macros reported by the pick. Each
buffer's free count is registered in its link channel from the buffer's
next state and registered again in the centre, so the count that the centre
holds at edge n describes the buffer at edge n-1. An ingest's writes enter
the buffer one edge after G and show in the centre's count one edge later,
so the claims of every ingest from I to one edge after G and of the one
being issued are counted. The claims of the ingest in G are taken off the
count as it is registered, which keeps them off the issue path. On an empty
buffer the claims come to at most 14 in one macro (two for each of the five
ingests from I to G, two for the one past G and two for the new head), so
16 entries leave 2 for the writes that wait behind pop reads.

Ports and credits
-----------------

Each ready is computed at its port from a credit counter kept there, and is
1 exactly while the counter is above 0. A counter starts at zero after a
core reset. The centre owes the whole pool from the reset and pays it one
credit per cycle once the sweep has ended, through a register that drives
the port's counter directly, so every ready stays 0 through the sweep and is
first set 259 edges after ``core_rst_n`` is sampled high. The port register
and the ready flag also see ``core_rst_n`` directly, so no transfer is taken
at the first edge of a reset. The credit loops are listed below.

==========  ============  ================================================  ===========================================
Port        Pool          Credit returned                                   Round trip (edges)
==========  ============  ================================================  ===========================================
Request     64            when a request leaves the queue at its F          P1, Q, head, F, credit, port counter and ready
Ingest      8             when an ingest leaves the skid                    E1, X, I, credit, port counter and ready
Reject      4 (FIFO)      when a reject leaves the east FIFO                read, FIFO, transfer, credit, centre
==========  ============  ================================================  ===========================================

The request pool equals the queue depth, so the queue never overflows. The
reject queue holds 32 entries in its macro in the centre, and its read data
crosses from the macro pins to a 4-entry FIFO in the east box that drives
``rej_*``. The centre reads only while it holds a FIFO credit, and a
returned FIFO credit is registered in the centre and may be spent in the
cycle it arrives. The centre counts 36 places, the macro's and the FIFO's,
and a reject leaves that count when its FIFO credit is registered.

An ingest credit is paid only when all of the following hold:

* the reject queue has a place for every credit in circulation, every
  ingest in I to G and the credit being paid, so a reject never meets a full
  queue,
* fewer than ``QUEUE_LIMIT`` (5) ingests wait in X and the skid, counting
  the credits paid in the last three cycles, which may still come back as
  ingests,
* fewer than ``SLOW_LIMIT`` (2) ingests wait, counted in the same way, in the
  ``SLOW_HOLD`` (8) cycles after a skid head found its bank full,
* no late ingest waits or stops the find (section 4.5).

The second to fourth rules keep a busy bank from collecting a queue of
ingests that outlasts the visibility bound, while an idle skid still passes
one ingest per cycle. A bank that also writes its picks through takes about
one ingest in three cycles, and five waiting ingests would then turn late.
With two, most are issued before they turn late, and the source waits
outside the block with ``ing_ready`` low. At 8 banks a bank that takes due
ingests at about 0.4 per cycle still lets some of them turn late, and the
stop of section 4.5 then covers only the buckets that rank below them.

Current slot
------------

``now_slot`` is registered at the north pins (``now_q``) and crosses to one
register in the centre (``now_c``), which alone fans out there. The centre
therefore sees the slot one cycle later than the pins. The classification of
an ingest uses ``now_c`` at edge 1, which is the value at the acceptance
edge. Due state and group changes follow one cycle later, inside the
visibility delay of the datasheet.

Visibility
----------

An entry can be outranked by a group outside the table that the select has
not yet fetched. When an outside group has outranked a usable entry for
``INVERSION_LIMIT`` cycles, every entry below that group is held back from the
next cycle until it is fetched.

The visibility delay of an ingest follows from the stage counts. An ingest
accepted at edge 0 is in X at 1, in I at 2, in G at 6, and set in the
bitmap, the summary and its table entry at 7. When its group is in the table
the find sees it in the cycle after, and the last pop of a lower bucket is
found in cycle (6, 7) and answers at 14. With w cycles of waiting before I,
the last lower response is at 14 + w.

When the group is outside a full table of settled groups, the select counts
``INVERSION_LIMIT`` cycles from the set before it holds the lower entries
back, so the last lower pop is found at 8 + w + ``INVERSION_LIMIT`` and
answers 7 edges later. The bound of 32 cycles of the datasheet therefore
holds while w + ``INVERSION_LIMIT`` is at most 17, which leaves 9 cycles of
waiting at the limit of 8.

The waits are listed below, each with its longest value.

==========================================================  ==========================
Wait before I                                               Cycles
==========================================================  ==========================
head without a claim loses its bank to a pop found then     1, then it goes first
skid head leaves its turn to the find                       1 in every 8 turns
pop of its bucket in R, C or O                              3
``bitmap_hold`` four cycles in a row, same bitmap macro     up to 6
bank full flag                                              until a write-back drains
link buffer claims                                          until the writes show
each older ingest ahead in the skid                         at least 1, up to 7 ahead
==========================================================  ==========================

The waits at a full bank, for link space and behind other ingests are not
bounded by the stage counts, and the late-ingest stop of section 4.5 takes
their place. With w at most 6 the last lower response is at 20 with the
group in the table and at 29 outside it. When w reaches ``AGE_LIMIT`` (7),
the ingest turns late in cycle (8, 9), and the registered stop reaches the
find in cycle (9, 10) for the buckets that rank below it, so the last lower
pop found before the stop answers at 16. The stop lasts until the
ingest reaches G, and for ``LATE_TAIL`` (10) cycles after a set into an
empty bucket, which is meant to cover the fetch of its group until the
select has counted ``INVERSION_LIMIT`` cycles and holds the lower entries
back. A due ingest behind a late head is not covered by the head's stop,
which reaches only the buckets below the head, and nothing when the head
is not due. While the head is late, the buckets below the due ingests
waiting behind it are stopped as well, and a due ingest that has itself
waited ``AGE_LIMIT`` cycles stops them whatever the head is. ``link_wait``
and the stop of the whole find that follows it are registered, so the find
runs for two cycles at the start of each new link wait, and a lower pop
found there would otherwise answer past the bound (case
``due_behind_link_wait`` in run ``collide``: a class 7 ingest behind seven
appends that wait for link room in turn, and again behind four appends and
a horizon reject). Once the due ingest is the head itself, its own wait is
as above. A late ingest that is not due needs no
stop of its own. When ``now_slot`` makes it due at edge D, its due flag is set at
D+2 and the stop starts there if it still waits, which is the case above
counted from D. When it is due only after it left the skid, it is set in
its bucket within 5 cycles of D, inside the wait of 6 above. This is a derivation from the stage
counts and not a proof, and the bound at the design's size rests on the
testbench, which checks every response against it. Its case
``turns_on_one_bank`` in run ``collide`` sends class 7 ingests to a bank
that class 7 pops take back to back, with the table full of settled groups.

Rate
====

Testbench figures
-----------------

The dispatch rate is measured by the testbench. The workload preloads one flow
into every due bucket, keeps requests waiting and offers an ingest on half of
the cycles, each to a random empty due bucket. The full-rate case first
ingests 1,000 flows back to back, one into each future slot from 1024 to
2023 with class n mod 8, then loads 4,000 due flows, one into each bucket of
the even slots. It keeps requests waiting and, after 100 responses and 600
cycles more, offers an ingest on every cycle to a future slot of the odd
banks in turn (slot 1025 + 2 (k mod 500)), so that each goes to another bank
than the one before, with a random class and flow number. About one ingest
in four then joins a bucket that already holds flows. Both rates are
measured over 1,500 cycles, in which every edge must take an ingest and
carry a response. The case runs six times, each from a core reset with new
draws of flows and classes, and the rates given are the lowest of the six.
The ingest-only case offers an ingest on every
cycle to the next bank, with no requests. The busy-bank case offers ingests
to future buckets of bank 0 while every other bank holds due flows. Its due
variant offers class 0 ingests to bank 0, half or one in eight of them to
due buckets, on every cycle and then on half of the cycles, while banks 1
and up hold due flows of classes 7 to 4. The same-class variant offers class
7 ingests to bank 0, half or one in eight of them to the due slots 992 to
1016, while the other banks hold due flows of classes 7 to 5 in slots 0 to
959, and again with class 0 ingests beside class 0 flows. The two-group
variant does the same with the due slots 944 and 952 (group 14) and 1008
and 1016 (group 15), while the other banks hold due flows of classes 7 to 4
in slots 0 to 895. Its eight variants run three times, and the lowest rate
of each is given. Every busy-bank variant runs in run ``collide``. The
sparse run spreads one due flow over
each of the 15 older groups of every class, with requests always waiting.
The block is built at 4 calendar banks. The figures below were printed by
the sign-off bench (``signoff run signoff/canalo_sch.toml --only
design,bench``) at 4 banks, and by the bench build at 8 banks with the
RTL's assertions enabled (``make bench-banks``), on the working tree of
this release.

==============================  ===============  ===============  ===============
Figure                          4 banks          8 banks          Target
==============================  ===============  ===============  ===============
Workload dispatch rate          920 per mille    954 per mille    at least 800 at
                                                                  4, 900 at 8
Full-rate ingest rate           1000 per mille   1000 per mille   at least 1000
Full-rate dispatch rate         1000 per mille   1000 per mille   at least 1000
Ingest-only rate                1000 per mille   1000 per mille   1000
Busy bank, ingest every cycle   1000 per mille   1000 per mille   at least 900
Busy bank, ingest half cycles   1000 per mille   1000 per mille   at least 900
Due busy bank, four variants    1000 each        1000 each        at least 900
Same class, eight variants      1000 each        1000 each        at least 900
Two groups, eight variants      1000 each        1000 each        at least 900
Sparse dispatch rate            751 per mille    751 per mille    none set
Dispatch latency                9 cycles         9 cycles         at most 9
Same bucket, 20 pops            96 cycles        96 cycles        none set
Ready rise after reset          260 cycles       260 cycles       256 to 272
==============================  ===============  ===============  ===============

All 24 runs of both bank counts passed on the RTL of this release, and so
did 80 random runs (seeds 4 to 43 at both bank counts).

A skid head waits with its bank free only for link room or for the bitmap
port. The claims of section 4.7 fill up to 14 entries of one link macro on
an empty buffer, and the other 2 hold the writes that wait behind pop reads,
which take the port first. With 12 entries the full-rate case held the
ingest on up to 15 edges of a start, and with 14 on up to 3. The bitmap
port is given to a write-back only after four losses in a row (section
4.5), because after two the same case still held one or two ingests in
most starts. Neither wait is ruled out: with other draws of the case, 3
edges were held in 40 starts, one behind link room and two behind the
bitmap hold. The sizing runs are recorded in ``runs/port_rates.rst``.

The same-bucket figure is the five-cycle spacing of section 4.4. The sparse
run reaches 751 per mille against 1.000 in the cycle model, which does not
model the select table (section 5.2). The ready rise counts the edges from
the first edge that samples ``core_rst_n`` high to the first that samples
the readies at 1.

Cycle model
-----------

``model/cycle_model.py`` steps the registered-crossing pipeline one edge at a
time at 8 and at 4 calendar banks. It holds the find with its four in-flight
masks and the F mask, the squash with its drop in O and its restore at the
bank, the command, pick and result registers of every bank with its held
buckets, write-throughs, read-modify-writes and full flag, the fill of a
pending head four edges after the pick, and the link channels with their write
buffers, starved flags and the centre's link claims. The request, ingest and
reject credit loops are modelled edge by edge, together with the reject queue
and the east output FIFO. At 4 banks each bank has two macros, each with its
own port. The model prints every figure below in about 13 seconds
(``python3 model/cycle_model.py``).

The find sees every due bucket whose bit is set and takes the best one. The
select table, its fetches, the group change and the inversion hold-back are
not modelled, and a bucket set by an ingest is seen by the find one cycle
after the set. The sweep, the bitmap port and the link word data are also
left out. The rates are therefore upper bounds for any loss in the select,
and the testbench remains the measure of the design.

The model was written ahead of the RTL, and the RTL differs from it in the
rules below. The model's figures for these rules are not those of the
design.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Rule
     - Cycle model
     - RTL (section 4)
   * - Turns at a bank
     - an ingest that lost its bank to a pop marks the bank waiting, and the find leaves it alone in the next cycle
     - a skid head that stays claims its bank from the next cycle until it leaves, except through a wait for link room, and leaves one turn to the find after 7 turns taken first
   * - Ingest behind a pop of its bucket
     - pop in R to F
     - pop in R, C or O
   * - Late ingests
     - none
     - a due ingest that has waited 7 cycles, at the skid head or behind it, stops the pops of the lower classes and of its class from its group on from the next cycle, and a due head also those of its bank, until its set, plus 10 cycles after a set into an empty bucket
   * - Ingest credits
     - held back for reject space only
     - also held back while 5 ingests wait in X and the skid, while 2 wait in the 8 cycles after the head found its bank full, and while a late ingest waits or stops the find
   * - Link port order
     - pop read, old tail read, write, and every new word takes an entry
     - pop read, write, old tail read (ahead of the write after three lost cycles), and a new word goes to the macro at once on an idle port unless an entry holds its address
   * - Link free count in the centre
     - two edges old, claims over I to G+2
     - one edge old, claims over I to G+1
   * - Write-through
     - from a word register one cycle after the pick (rule "word register"), or from the read pins one cycle after the pick with both cycles free (rule "read pins")
     - from the read pins in the pick cycle, with that cycle free of a command to the same macro
   * - Credit return to a port
     - counted at the port two edges after it leaves the centre
     - counted at the port one edge after it leaves the centre

The cases are listed below. Requests are always waiting unless a count is
given.

============  ====================================================================================
Case          Traffic
============  ====================================================================================
workload      384 flows of every class, one per due bucket, an ingest offered at every even edge
              to a random empty due bucket, rate over 2048 cycles after 200
same 20       20 flows in one bucket and 20 requests, cycles from the first to the last response
sparse        one flow in each of the 16 groups of every class, in four rounds, as the testbench
two-flow      512 buckets of class 7, every eighth of them with two flows
one bank      128 buckets of class 7, all in bank 0 and macro 0
two banks     256 buckets of class 7 whose pops alternate between banks 0 and 1
three banks   384 buckets of class 7 whose pops go to banks 0, 1 and 2 in turn
full rate     pops from the lower half of the banks, an ingest at every edge to an empty bucket
              in the upper half, rate over 800 cycles after 100
appends       as full rate, with every ingest appended to a class 0 bucket of the upper half
============  ====================================================================================

Rates are in dispatches per cycle, and the ingest columns in ingests per
cycle. The first two tables below were printed at the starting sizes and at the
sizes chosen here, with the ingest credit returned at G and the word
register rule of the last table.

.. code-block:: text

   Cases at the starting sizes (held 8, margin 3, link 8 claimed over I..G, ingest credits 10, reject FIFO 4, request credits 64)
   banks  workload ingest  same 20  sparse  two-flow  one bank  two banks  full rate ingest  appends ingest
       8     0.981  0.500       96   1.000     0.692     0.388      0.540      1.000  0.948    1.000  0.784
       4     0.911  0.500       96   1.000     0.692     0.388      0.540      1.000  0.877    1.000  0.769

   Cases at the chosen sizes (held 8, margin 3, link 12 claimed over I..G+2, ingest credits 12, reject FIFO 6, request credits 64)
   banks  workload ingest  same 20  sparse  two-flow  one bank  two banks  full rate ingest  appends ingest
       8     0.981  0.500       96   1.000     0.692     0.388      0.540      1.000  0.950    1.000  0.920
       4     0.911  0.500       96   1.000     0.692     0.388      0.540      1.000  0.879    1.000  0.871

   Workload over seeds 1 to 8, dispatches per cycle
   banks  lowest    mean  highest
       8   0.974   0.978    0.986
       4   0.906   0.919    0.930

The workload meets both targets at every seed, by at least 0.074 at 8 banks
and 0.106 at 4 banks. A pop stall is a cycle in which a request waits and no
pop issues. An ingest wait is a cycle in which the skid head does not issue.
In the workload they have the causes below.

==========================  ========  ========
Cause (workload)            8 banks   4 banks
==========================  ========  ========
Pop stall, bank full        27        98
Pop stall, alternation      7         78
Pop stall, link starved     5         5
Ingest wait, pop's bank     124       278
Ingest wait, bank full      9         53
==========================  ========  ========

Sizes
~~~~~

The sizes of the RTL are listed below with the size that the model chose
from the tables that follow, and the figures of the model for each. Each
margin is the distance from the value to the point where the model first
loses rate or overflows. The design returns an ingest credit when the ingest
leaves the skid, which shortens the loop that the pool must cover.

=====================  ======  ======  ==============================================================================
Parameter              RTL     Model   Reason and margin
=====================  ======  ======  ==============================================================================
``HELD_BUCKETS``       8       8       workload 0.981 and 0.911, while 6 gives 0.700 at 4 banks
``HELD_MARGIN``        3       3       least safe value, since 2 overflows the held buckets (proof in section 6.10)
``LINK_ENTRIES``       16      12      the claims reach 14 in one macro on an empty buffer, and 16 leaves 2 for
                                       writes behind pop reads (full-rate case held no ingest in 20 starts, 14 held
                                       up to 3 in 1,500 cycles, ``runs/port_rates.rst``)
Link claim window      I..G+1  I..G+2  until the writes show in the free count of the centre, one edge old in the RTL
``HOLD_LOSSES``        4       none    write-backs are rare, and with 2 the full-rate case held 1 or 2 ingests in
                                       1,500 cycles in most starts (the bank pipeline model waits at every hold)
Ingest credits         8       8       returned at the skid, round trip 5 edges in the RTL, no loss up to 8
Reject FIFO            4       6       round trip 4 edges, which 4 places cover at one reject per cycle
Request credits        64      64      round trip needs 11 in the model, so 53 spare
=====================  ======  ======  ==============================================================================

A bank's full flag is registered from the state at edge n-1 and copied in the
centre at n+1, so the find in the cycle that loads R at n+2 works from the
state at n-1. The commands loaded into R at n-1 to n+2 are not counted in
that state. A flag that is low leaves ``HELD_MARGIN`` + 1 free held buckets
beyond the commands in C and O, which is exactly enough for those four, and
at a margin of 2 the model found 20 commands without a free held bucket in
the four cases of the table below. Its full stalls add the pop stalls and
ingest waits on a full flag over those cases.

.. code-block:: text

   Held buckets and margin: dispatches per cycle (ingests per cycle for full rate)
   banks held margin  workload  two-flow  one bank  full rate  full stalls  peak  overflow
       8    6      3     0.876     0.692     0.377      0.836          679     6         0
       8    8      3     0.981     0.692     0.388      0.950          279     8         0
       8   12      3     0.994     0.692     0.388      1.000          200    12         0
       8    8      2     0.989     0.692     0.388      0.971          245     9        20
       8    8      4     0.953     0.692     0.377      0.909          397     7         0
       4    6      3     0.700     0.643     0.377      0.731         1591     6         0
       4    8      3     0.911     0.692     0.388      0.879          447     8         0
       4   12      3     0.960     0.692     0.388      0.983          221    12         0
       4    8      2     0.947     0.692     0.388      0.922          319     9        20
       4    8      4     0.834     0.692     0.377      0.829          833     7         0

In the model a link buffer's free count is registered in its link channel
and again in the centre, so the count that the centre holds at edge n
describes the buffer at n-2. An ingest in I at edge e writes L at e+4 and its
buffer at e+5, which the centre sees at e+7. Its claim must therefore be
counted for seven issues (I to G and two more), not five. The RTL registers
the count from the buffer's next state, so the centre sees the buffer of
edge e+5 at e+6 and counts the claim for six issues (I to G and one more).
Before G the tail's macro is not known and one entry is claimed in every
macro. The last three columns below are from a
run with every flow on link macro 0, where claims over I to G let the buffer
go past its size at every size tried. Appends need three port cycles of their link macros (the
new word, and the old tail's read and write) besides the pop's read, so one
append and one pop per cycle fill the four link ports, and the buffer depth
decides how much of that rate is kept.

.. code-block:: text

   Link write buffers: appends at one ingest per cycle, and all flows on link macro 0
   banks entries claims  appends  space waits  peak  macro 0 peak  overflow
       8       8   I..G    0.784          166     6            10        20
       8       8 I..G+2    0.740          200     6             8         0
       8      10   I..G    0.881           65     9            12        19
       8      10 I..G+2    0.858           87     7            10         0
       8      12   I..G    0.925           30    10            13         9
       8      12 I..G+2    0.920           31     9            12         0
       8      16   I..G    0.941           10    15            18        25
       8      16 I..G+2    0.941           10    14            16         0
       4       8   I..G    0.769          164     6            10        20
       4       8 I..G+2    0.735          184     6             8         0
       4      10   I..G    0.861           44     8            12        19
       4      10 I..G+2    0.835           70     7            10         0
       4      12   I..G    0.879           22    10            13         9
       4      12 I..G+2    0.871           25    10            12         0
       4      16   I..G    0.889            7    14            18        25
       4      16 I..G+2    0.892            7    13            16         0

The three credit loops have the round trips below, in edges, when nothing
waits. A credit that leaves the centre at one edge is counted at its port two
edges later, and the port's ready is loaded with the counter. The needed
column is the pool that keeps one transfer per cycle.

==========  =====================================================================  ==========  ======  ====
Loop        Edges                                                                  Round trip  Needed  Pool
==========  =====================================================================  ==========  ======  ====
Request     K k, credit k+1, west box k+2, counter and ready k+3, P1 k+4, Q k+5    5           11      64
Ingest      E1 0, I 2, G 6, credit 7, east box 8, counter and ready 9, E1 10       10          10      12
Reject      read r, FIFO r+1, taken r+2, centre r+3, next read r+4                 4           4       6
==========  =====================================================================  ==========  ======  ====

The request loop needs a request for each live pop in R to F and one for the
issue, plus the five edges of the return, so 11 credits keep one dispatch per
cycle and 10 give 0.894. An ingest credit that returns when the ingest leaves
the skid at I has a round trip of 6 edges, and 8 credits then keep the full
rate up to a round trip of 8. In the RTL the credit register drives the
port's counter directly, so the request loop takes 4 edges and the ingest
loop 5 (E1 0, I 2, credit 3, counter and ready 4, E1 5). The reject loop
takes 4 edges as listed, because the centre may spend a returned FIFO credit
in the cycle in which it registers it. The round trips were varied as
listed below.

.. code-block:: text

   Ingest credits: ingests per cycle in the full rate case, by credit round trip in edges
   banks credits  trip 10  trip 11  trip 12  no credit, trip 10
       8       8    0.797    0.728    0.665                 163
       8      10    0.950    0.885    0.828                  40
       8      12    0.950    0.950    0.950                  40
       8      14    0.950    0.950    0.950                  40
       4       8    0.771    0.725    0.665                 181
       4      10    0.879    0.851    0.809                  97
       4      12    0.879    0.879    0.879                  97
       4      14    0.879    0.879    0.879                  97

   Ingest credits returned when the ingest leaves the skid at I
   banks credits   trip 6   trip 7   trip 8  workload
       8       6    0.950    0.855    0.746     0.981
       8       8    0.950    0.950    0.950     0.981
       4       6    0.879    0.816    0.743     0.910
       4       8    0.879    0.879    0.879     0.911

   Request credits: workload dispatches per cycle
   banks      8     10     11     12     16     64
       8  0.727  0.894  0.981  0.981  0.981  0.981
       4  0.717  0.867  0.911  0.911  0.911  0.911

   Reject output FIFO: rejects per cycle, every ingest to a full bucket
   depth  trip 4  trip 5  trip 6  trip 5, ready 50%
       3   0.750   0.600   0.500              0.434
       4   1.000   0.800   0.666              0.496
       5   1.000   1.000   0.833              0.509
       6   1.000   1.000   1.000              0.509

Rate limits
~~~~~~~~~~~

A bucket that keeps flows costs four cycles at its pop. Its flag squashes
the four younger pops, and its next flow cannot be picked before the fill
register holds it, so the next pop of the bucket issues five cycles after
the first. With a fraction q of buckets holding two flows the rate is
(1 + q)/(1 + 5q), which is 0.692 at one bucket in eight, and 20 pops from one
bucket take 96 cycles. The workload has one flow in every bucket and is not
affected.

A bank that receives a command every other cycle cannot write a bucket back.
The write-through of a pick needs the port free in the cycle after the pick,
where the next command of that bank sits, and a read-modify-write needs two
free cycles in a row, which never come. Two banks taken in turn therefore
give 0.540 dispatches per cycle, while three banks give 1.000. Keeping the
word of a write-through that lost the port in one more register per bank,
and writing it at the bank's next free cycle unless the word was written in
between, removes the loss, as listed below. It does not allow fewer held
buckets, since 6 then give 0.738 at 4 banks. A write-through from the
macro's read pins, which needs the pick cycle free as well, loses more.

These are rules of the model. The RTL writes a changed bucket through from
the read pins in the pick cycle itself (section 4.6), which needs only that
cycle free of a command to the same macro. A bank that receives a command
every other cycle therefore has its port free in every pick cycle. The rate
of the RTL on two banks taken in turn has not been measured.

.. code-block:: text

   Write-back rules: dispatches per cycle (ingests per cycle for full rate)
   banks rule                   held  workload  one bank  two banks  three banks  full rate  rmw writes  late writes
       8 read pins                 8     0.961     0.346      0.540        1.000      0.866        1440            0
       8 word register             8     0.981     0.388      0.540        1.000      0.950         843            0
       8 word register + 1         6     0.924     0.402      0.892        1.000      0.904         132          767
       8 word register + 1         8     0.989     0.414      1.000        1.000      0.996         142          884
       8 word register + 2         8     0.989     0.443      1.000        1.000      0.999          77          952
       4 read pins                 8     0.868     0.346      0.540        1.000      0.786        1357            0
       4 word register             8     0.911     0.388      0.540        1.000      0.879         861            0
       4 word register + 1         6     0.738     0.402      0.892        1.000      0.776         135          634
       4 word register + 1         8     0.945     0.414      1.000        1.000      0.955         154          859
       4 word register + 2         8     0.945     0.443      1.000        1.000      0.963          73          922

A write-through from a word register writes a word that was read two edges
earlier. When the previous command of the bank picked another bucket of the
same word and wrote it through in between, that change is lost unless the
pick merges the result register into its word. The workload met this 2 times
at 8 banks and 3 times at 4 banks.

A horizon reject waits at the skid head until no older ingest is in I to G.
With one ingest in four past the horizon, ingests resolve at 0.444 per cycle.
A horizon reject that passes through I to G in its place, without a bank
command, leaves in order at G with the others and gives 0.991 and 0.976.

Models and Proofs
=================

Bank pipeline model
-------------------

``model/murphi/bank_pipeline.m`` is a Murphi model of the registered-crossing
pipeline around the calendar banks, checked with Rumur. One rule firing is
one core clock edge, with a free choice of an ingest (any idle flow, class
and slot) and of a new request. The model is the 8-bank block with traffic
confined to slots 0 and 1 of group 0. These lie in banks 0 and 1 at word 0,
so both banks sit in the west bank channel, and every flow lies on one link
macro. The sizes are listed below.

====================  ======================  ==================================
Item                  Base model              Design
====================  ======================  ==================================
Banks in use          2, one word each        8, 256 words each
Classes               2                       8
Flows                 3                       8,192
Bucket limit          2                       63
Requests outstanding  2                       64 (request credits)
Held buckets          8 per bank              ``HELD_BUCKETS`` = 8
Held margin           3                       ``HELD_MARGIN`` = 3
Select table          2 entries               6 entries
Link write buffer     8 entries, 1 macro      ``LINK_ENTRIES`` = 12 per macro
Skid                  3 entries               sized by ``ING_CREDITS``
====================  ======================  ==================================

This is the smallest traffic at which pops and ingests collide on one bank
port while the find can still choose another bank, and at which a pop that
keeps flows squashes a younger pop. A squashed pop carries a head fill only
when both buckets hold two flows, which needs 4 flows. The runs with 4 flows
use one class to stay within the time limit.

The model follows the pipeline edge by edge as follows.

* Centre, pop side: P1, Q with its bypass to the queue head, the find over
  the select table with the buckets of the live pops in R, C, O and P5 left
  out, the F-stage mask of an emptied bucket, the issue condition (request
  count above the live pops in R to F, registered full flag, starved flag,
  bank reserved for a waiting ingest), the live bits of R to F, the squash
  register, the confirm at F with ``head_take`` and the table clear, and K
  and W.
* Centre, ingest side: E1, X, the skid with the bypass from X, the issue
  rule (full flag, pop to the same bank in the same cycle, bucket of any pop
  in R to F, link space, ``bitmap_hold``), the delay line from I to G, the
  full reject at G and the set at G+1.
* Bank channel: the command register C per bank, the operation register O,
  the pick from a held bucket or the macro lane, the drop of a pop in O
  under the squash register, the undo of a provisional pop at each of its
  three provisional edges, the held buckets with the undo head, the
  write-through one cycle after the pick, the read-modify-write, the
  registered full flag and its centre copy, the channel P5 registers, and
  the fill register taken only at age 4 with its bypass into a pick.
* Link channel: L, the port schedule with its limit of three lost cycles
  for an old tail's read, the direct write of a new word, the write buffer
  with forwarding and old-tail fill, the latched read, P7, the starved flag and the registered
  free count with its centre copy.
* Select table: fetch, retire, replace, write-back, hold-back and the bitmap
  set forwarding, as built.

Every idle field is undefined, so a read of stale data is reported as a read
of an undefined value. The pop result, L, the latched read and P7 carry
marks of the model's own (live, slot and class), which only the properties
read.

Properties
----------

The properties of the bank model are listed below.

==========  ====================================================================
Property    Check
==========  ====================================================================
Ownership   a flow is listed in at most one reference bucket and is picked
            only while listed. A picked flow is in exactly one live stage
            from P5 to P7, and it leaves either in the response of its
            confirmed pop or back at the head of its bucket by an undo.
            W and P7 always hold the same pop. No operation picks a bucket
            with a provisional pop.
Data        each bucket's count, head and tail match the reference, a
            response carries the handle written by the flow's last ingest,
            every link word, head and tail that is read is defined, and every
            fill of a live pop reaches its pending head
Order       each pop takes the head of its bucket, a pop is bound only to a
            waiting request, and a pop is confirmed only if every better
            bucket that its find left out for an older pop was emptied by
            that pop
Capacity    a changed bucket always finds a free held bucket, and an ingest
            always finds room in the link write buffer and the skid
Visibility  no response comes from a bucket ranked below one whose head was
            accepted at least the bound's number of edges earlier, or whose
            flow is still on its way to an empty bucket (visibility variants)
Progress    a request never waits 24 edges beside a listed flow without a
            pop being bound
Deadlock    from every state some rule firing changes the state
==========  ====================================================================

The limit of 24 edges is kept from the earlier model. In the base model the
progress check fails with a limit of 10 and 11 edges and passes with 12, 16
and 24, so a request waits at most 11 edges beside a listed flow without a
binding at that size.

Results
-------

``make model`` builds every model with Rumur 2025.02.02 (stuttering deadlock
detection, C compiled with ``gcc -O2 -mcx16``, 2 threads each, ``make -j2``)
and runs each with a limit of 300 s. The whole target took 1,150 s, run
one model at a time. The results are listed below.

========================  ==========================================  =========  ========  ==============
Model                     Change from the base model                  States     Time (s)  Result
========================  ==========================================  =========  ========  ==============
bank_pipeline             none                                        1,753,788  133       no error found
bank_four_flows           4 flows, 1 class                            495,982    37        no error found
bank_table_one            1 table entry                               848,518    58        no error found
bank_held_four            4 held buckets per bank                     1,679,809  105       no error found
bank_link_two             2 link buffer entries                       1,065,006  70        no error found
bank_through_at_pick      write-through in the pick cycle             1,524,002  116       no error found
bank_visibility           visibility check, 2 flows, bound 32         722,220    41        no error found
bank_visibility_eighteen  visibility check, 2 flows, bound 18         344,442    20        no error found
ring_handshake                                                        94,640     9         no error found
========================  ==========================================  =========  ========  ==============

``make model-long`` runs the models that take longer than 300 s, one at a
time with 4 threads and a limit of 2,400 s each. The results below are of
a run with 3 threads (``MODEL_LONG_THREADS=3``), which took 71 minutes.

===========================  ====================================  ==========  ========  ==============
Model                        Change from the base model            States      Time (s)  Result
===========================  ====================================  ==========  ========  ==============
bank_visibility_three        visibility check, 3 flows, bound 32   33,700,846  1,631     no error found
bank_visibility_twenty_four  visibility check, 3 flows, bound 24   25,743,350  1,252     no error found
bank_requests_three          3 requests outstanding                3,726,910   220       no error found
===========================  ====================================  ==========  ========  ==============

Reach was probed outside the make targets by adding one assertion that a
condition never holds. The undo at each of the three provisional edges, the
drop of a pop in O, the fill bypass into a pick, a pop issued in the cycle of
a squash, the hold of an ingest behind a pop in flight, the alternation, a
lost write-through and the read-modify-write are all reached in the base
model within 20 edges. The fill of a squashed pop is reached only with 4
flows (21 edges). The full flag is reached with 4 held buckets, the link
space stall with 2 buffer entries, and the replace with 1 table entry. The
starved pause is never reached, not even with 3 or 4 requests, the
hold-back is reached neither in the base model nor with 1 table entry, and
an ingest never meets a pending head. The direct write of a new word and a
write that takes the port while an old tail's read waits are reached in the
base model. The count of lost cycles reaches three only with 4 flows, and an
old tail's read that goes ahead of a waiting write is reached in no model,
so that branch rests on the testbench alone. With 4 flows and 2
classes the search was stopped after 712 s with 9,680,000 states explored
and the queue still growing.

Visibility
----------

The bound follows from the stage counts. An ingest accepted at edge 0 is in
X at 1, in I at 2, in G at 6 and set in the bitmap and the table at 7. The
find in cycle (7, 8) sees the bucket when its class group is in the table,
and the response of that pop leaves at 15. A pop of a lower bucket found in
cycle (6, 7) answers at 14, so with no waits no lower response follows the
acceptance by 15 edges or more. The waits found in the model are listed
below.

==========================================================  =====
Wait                                                        Edges
==========================================================  =====
ingest loses its bank to a pop found in the same cycle      1
ingest held while a pop of its bucket is in R, C, O, P5, F  5
class group fetched again after its entry was retired       2
==========================================================  =====

The hold lasts one cycle for each of the five stages compared. The three
waits add up to 23 edges, the longest wait found with 3 flows. The runs are
listed below.

=====  =====  ==========  ========  ======================================
Flows  Bound  States      Time (s)  Result
=====  =====  ==========  ========  ======================================
2      32     738,242     44        no error found (``bank_visibility``)
2      18     352,414     21        no error found
2      17     32,564      2         lower bucket served, trace of 19 edges
3      32     35,512,984  1,398     no error found
3      24     27,161,358  1,032     no error found
3      23     11,905,511  385       lower bucket served, trace of 34 edges
=====  =====  ==========  ========  ======================================

The runs at bounds 17 and 23 were made from the same model with the
constants replaced outside the make targets, the 3-flow runs with 4 threads.
With 2 flows the class 1 group is fetched into the table only after the set,
and a class 0 pop found in that time answers 17 edges after the acceptance.
In the trace at 23 edges a class 1 ingest loses bank 0 to a pop of its own
bucket, waits 5 more cycles behind that pop, and is set after the pop has
emptied the bucket and the table has retired the class 1 entry, so a class 0
pop found during the fetch answers 23 edges after the acceptance.

At the model's size a bucket head is therefore never passed over once it has
waited 24 edges with 3 flows, or 18 edges with 2, against the bound of 32.
Waits in the skid behind other ingests, at a full bank, for link space, at
the starved pause and at the hold-back are not covered, and they must fit in
the remaining 8 edges.

Hazard runs
-----------

Each hazard run turns off one feature of the design and must fail, which
shows that the properties see the hazard that the feature removes. The
results of the ``make model`` run are listed below. Edges count the rule
firings of the error trace, and the state count at an error depends on the
order in which the threads explore.

===================  ===========================================  =============================================================  =======  =====
Run                  Feature turned off                           Error reported                                                 States   Edges
===================  ===========================================  =============================================================  =======  =====
bank_no_squash       squash                                       pop confirmed after passing over a bucket that kept its flows  273,670  18
bank_no_undo         undo of a squashed pop                       picked pop neither answered nor undone                         337,068  20
bank_no_drop         drop of a pop in O                           pop picked a bucket with a provisional pop                     361,405  21
bank_fill_any_age    fill taken only at age 4 (4 flows, 1 class)  head fill of a live pop lost                                   361,680  28
bank_no_fill_bypass  fill bypass into a pick                      pop of a bucket whose head is pending                          318,345  20
bank_no_flag_mask    F-stage mask of an emptied bucket            pop of an empty bucket                                         292,681  20
bank_no_ingest_hold  ingest hold behind a pop in R to F           ingest picked a bucket with a provisional pop                  240,747  16
bank_no_forward      forwarding from the link write buffer        read of undefined value in ``forwarded.next``                  271,325  18
bank_no_margin       held margin (1 held bucket, margin 0)        changed bucket with no free held bucket                        4,605    7
===================  ===========================================  =============================================================  =======  =====

Without the drop, the pop in O is picked, and either the pop found in the
squash cycle meets its provisional bucket or the pop is never undone. Which
error is found first depends on the thread order, so the run accepts both.
Without the age check, the fill of a squashed pop is taken by the pending
head of the next pop of the same bucket three edges early, and the fill of
that pop then finds no pending head. At this size the two fills carry the
same next flow, so only the lost fill shows the hazard.

The squash path has no spare edge. The undo of the oldest squashed pop is
made at f+3, and a pop found in the cycle of the squash picks the same
bucket in cycle (f+3, f+4). The pop found then may also take the bucket of
the pop in F, whose fill arrives at its pick, so the fill bypass is needed.

Fault found in the pipeline
---------------------------

The base model assumes one change to the write-through, and
``bank_through_read`` keeps the pipeline as described and must fail. The
write-through in cycle (t+3, t+4) writes the whole word, with the other
lanes taken from the read of the pick at t+2. A write-through of the
previous pick to the same word in cycle (t+2, t+3) is then overwritten with
the lane it replaced. The trace of 8 edges is listed below, with edges
counted from the first acceptance.

====  ==========================================================================
Edge  Event
====  ==========================================================================
0     ingest A (slot 0, class 0) in E1
1     ingest B (slot 0, class 1) in E1
2, 3  A and B in I, one cycle apart
4     A in O, its pick in cycle (4, 5) uses word 0 of bank 0 as read in
      cycle (3, 4)
5     A in P5 (count 1). B in O, its pick uses the word read in cycle (4, 5),
      before A's write
6     A written through in cycle (5, 6) and its held bucket released. B in P5
7     B written through in cycle (6, 7) with the class 0 lane from its read,
      so bucket (0, 0) holds count 0 while the reference holds A
====  ==========================================================================

The bucket count check fails at edge 7 (15,111 states, under 1 s). Any two picks of different classes
of one slot in consecutive cycles, each followed by a free port, lose the
first bucket. The base model adds a bypass in the bank: the write data of
the write-through takes every lane written in the cycle after its read. A
write-through that is skipped when the previous cycle wrote the same word,
leaving the bucket held for a read-modify-write, also removes the fault. So
does a write-through in the pick cycle into the word on the read pins, the
rule of the bank as built, which ``bank_through_at_pick`` checks.

Writer's decisions
------------------

The following choices were made where the pipeline description leaves the
detail open.

* The write-through writes the word of its pick's read with its own lane
  replaced, as the current bank does in the pick cycle. The base model adds
  the bypass described above.
* The squash register is set for every live pop in F that did not empty its
  bucket, whether or not a younger pop is live. No bank then holds a
  provisional pop, so both readings behave alike.
* The undo of a pop that emptied its bucket sets the tail to the undo head,
  which equals the tail field that the bank keeps.
* A held bucket is released once it is written, its head is known and its
  pop is final. A write-through of a provisional pop leaves it valid, and an
  undo or a fill marks it unwritten again. A read-modify-write may take any
  held bucket that is unwritten and not pending, and it is given up when the
  port is taken in its write cycle, as today.
* The alternation keeps the current rule. The ingest side registers the
  bank of a skid head that did not issue, and the find leaves that bank alone
  while the pop in R goes to it.
* ``bitmap_hold`` still stops the ingest issue, because the select table is
  kept as built.
* The request count of the issue condition includes Q. Requests are bound at
  F, and a request stays outstanding until its response register is loaded
  from W.
* The link free count is a register in the link channel copied into the
  centre one edge later, so the issue in cycle (n, n+1) uses the buffer at
  edge n-2. Each ingest in I to G and the one being issued claim 2 entries.
* The fill register carries no address, so a held bucket takes a fill only by
  its age. At most one pop is picked in a cycle, so at most one pending head
  has age 4.
* The request and ingest credits and the reject queue are not modelled. Any
  idle flow may arrive at any edge, which covers every credit count of at
  least the flow count, and a full reject frees its flow at G.
* The order check marks, at the find, every better bucket left out for a pop
  in flight. When that pop reaches F without emptying its bucket, the younger
  pops that left it out are marked, and a marked pop must never be confirmed.

Ring handshake model
--------------------

``model/murphi/ring_handshake.m`` models the register crossing of section 7.2
with each reset alone. A ring edge follows 3 or 4 core edges, each
synchronizer's first stage may resolve one edge late, and the outcome bit may
be sampled either way when the core has already dropped ``ack``. It checks
that no access is performed twice or without a request, that ``ack`` is never
high for an access other than the current one, that a read answered done
carries the data of its own access, and that the node always returns to idle
once the resets stop (a liveness property). The register crossing was built
as the plan describes, and the model still applies to the design.

The two waiting times of section 7.2 were varied with the results below.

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

Deadlock detection of the ring model was shown to work on a variant that
stops: with the ring edge disabled, the deadlock is reported after 6 states.
Each hazard run of the bank model turns off one feature of the RTL and must
fail. The results are listed below.

Limits of the models
--------------------

The bank model leaves out the following to keep each run within its limit.

* Several groups, ``now_slot`` changes, the reload and the overrun count
  (every slot is due).
* Horizon rejects, the reject queue, its FIFO and every credit loop.
* More than one word per bank, and more buckets in a bank than the held
  margin covers. The model shows only that a margin of 0 fails at 1 held
  bucket. ``HELD_MARGIN`` = 3 is the subject of the proof of section 6.10.
* The east bank channel, the second link channel and the 2-way selects
  between them, and the link macro fold.
* Link space with more than one ingest in flight. With 3 flows the buffer
  never holds more than 3 words, so only the run with 2 entries reaches the
  stall, where one ingest is in flight at a time. Runs with 4 flows, 1 class,
  3 requests and 2 or 3 entries (366,262 and 352,318 states, 16 s each with
  4 threads) found no overflow, but the free count seen by the centre is two
  edges old and leaves out the writes of the two ingests that left G in
  those edges, which no claim covers.
* The starved pause and the table hold-back, which are never reached.
* A squashed pop with a head fill is reached only with one class, and the
  run with 4 flows and 2 classes does not finish.
* The core reset, the sweep and the register ring.

The bank model was written ahead of the RTL and keeps the rules of the cycle
model's column in section 5.2 for the turns at a bank, for the ingest hold
(a pop of its bucket in R to F) and for the link free count (two edges old).
It has no late-ingest stop, and its
base model writes through one cycle after the pick with a bypass, while
``bank_through_at_pick`` has the RTL's write-through in the pick cycle. The
RTL's shorter ingest hold (a pop in R, C or O) is in no model. The RTL
asserts that no operation picks a bucket with a provisional pop, and
``make bench-banks`` runs the testbench with its assertions on.

The ring handshake model covers one register address and holds no data
beyond a mark of which access produced it.

Held margin proof
-----------------

``formal/held_margin.sv`` places one calendar bank (``cal_bank``) behind a
centre of its own, which registers the bank's full flag once more and loads
a pop or an ingest command from a decision taken on that copy, as the find
and the skid head do. The centre issues at most one command a cycle and only
on a low copy of the flag. Addresses, classes, flows, the squash, the fill
and the calendar macro's read data are left free. The bank's own
assertions, which rest on other rules of the centre, are removed for the
proof.

The proof (``make proof-held-margin``, SymbiYosys with the yices engine)
starts from the core reset and shows by induction of depth 8 that the
properties below hold.

* The sweep keeps the bank idle with its full flag high, and leaves it idle
  with the flag low.
* Every pick finds its own held bucket or a free one.
* The held buckets in use, together with the commands in R or I, C and O,
  never exceed ``HELD_BUCKETS``.

It runs at 8 and at 4 banks, each with ``HELD_BUCKETS`` = 8 and
``HELD_MARGIN`` = 3, and the target fails when these differ from the sizes
set in the top level. A cover task from the state after the sweep must reach
a raised flag and the pick of the last free held bucket.
``make proof-held-margin-test`` must see a margin of 2, and a flag raised one
entry late, each break the rule that every pick finds a held bucket, in a
bounded check of depth 24.
On the RTL of this release both proofs and the cover passed in about 2 s
(3 threads), the cover reaching the raised flag at step 8 and the last free
held bucket at step 11, and both bad inputs failed the pick rule at step 12.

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

Both resets are synchronous and active low. ``core_rst_n`` reaches E1, P1,
``ing_ready``, ``disp_req_ready``, ``rej_valid`` and ``disp_rsp_valid``
directly, and the rest of the core through the two stages of ``reset_pipe``.
``ring_rst_n`` passes through no ``reset_pipe`` and drives the synchronous
resets of the ring node and its start of an access directly. Control state is
reset, and wide data registers are not. A core reset restores the
configuration, drops waiting requests and runs the sweep. A ring reset alone
leaves scheduling and configuration untouched.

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

The four bitmap macros stand in one column against the west calendar pair,
pins facing east, so that the centre logic is one piece from the south edge
to the north edge. Placed in two columns about the centre line, they left
that logic a 16 um gap through the middle of the band.

The widths add up to 4 x 20.33 + 2 x 16 (link) + 4 x 33.25 + 2 x 26 (calendar)
+ 59 (centre) = 357.3 um, which leaves about 10 um of the 367.6 um outline
for halos and edge margins. The floorplan script therefore places every macro
by query from the die size and the bus plan, and the widths are checked again
when the outline is fixed.

Each bank channel holds four bank pipelines of about 2,600 cells, near
1,400 um2 in its 26 x 168 = 4,368 um2, or about 31% before the hold buffers
of the 4 x 267 = 1,068 macro inputs that it serves. The banks sit next to the
centre, which sends them their commands and takes their results, and the
link pairs sit outside them. The longest same-bucket chain runs from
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

The bus plan (``flow/bus_plan.tcl``) divides the block into regions, names
the stations that end every long bus, and gives each segment of wire between
two stations a planned length and planned layers. The floorplan script
takes the band and channel sizes and the pin groups from it, and writes each
region and station box into the floorplan database.
``scripts/check_bus_report.tcl`` judges a placed or routed database against
the same file.

The boxes and points in this section are computed by the procedures of the
bus plan from the floorplan database of the 370.656 x 247.320 um outline.
They were printed with ``openroad`` from the floorplan stage's database and
agree with the floorplan log. The plan lengths are the values written in the
bus plan file, and they were checked against these points.

Regions
~~~~~~~

Every region is one or more boxes whose edges are read from the floorplan.
The band spans the calendar and link macros, and the channels are the five
gaps between their columns. The edges are listed below.

====================  ==================================  =========  =========
Edge                  Read from                           Low (um)   High (um)
====================  ==================================  =========  =========
``core_x``            core area                           1.080      369.576
``core_y``            core area                           1.080      246.240
``band_y``            calendar and link macros            39.456     207.696
``west_link_x``       gap between L0 and L1               21.410     37.422
``west_bank_x``       gap in the west calendar pair       93.190     119.232
``centre_x``          gap between the calendar pairs      152.482    218.160
``east_bank_x``       gap in the east calendar pair       251.410    277.452
``east_link_x``       gap between L2 and L3               333.206    349.218
``west_pair_x``       outer edges of banks 0 to 3         59.940     152.482
``east_pair_x``       outer edges of banks 4 to 7         218.160    310.702
====================  ==================================  =========  =========

In the box edges below, ``_x0`` and ``_y0`` are the low value of an edge and
``_x1`` and ``_y1`` the high one. The halo is the macro halo of 2.0 um, and
the slot box is 10.8 um tall. Every box is snapped to the nearest row and
site lines, so that boxes with a common edge meet. The regions are listed
below.

==================  ==============================================================  ====================================
Region box          Edges x0, y0, x1, y1                                            Box (um)
==================  ==============================================================  ====================================
west_port           core_x0, band_y1+halo, west_link_x0, core_y1                    1.080, 209.790, 21.384, 246.240
east_port north     east_link_x1, band_y1+halo, core_x1, core_y1                    349.218, 209.790, 369.576, 246.240
east_port south     east_link_x1, core_y0, core_x1, band_y0-halo                    349.218, 1.080, 369.576, 37.530
north_slot          centre_x0+halo, core_y1-slot, centre_x1-halo, core_y1           154.494, 235.440, 216.162, 246.240
centre              centre_x0+halo, core_y0, centre_x1-halo, core_y1-slot           154.494, 1.080, 216.162, 235.440
west_bank channel   west_bank_x0+halo, band_y0, west_bank_x1-halo, band_y1+halo     95.202, 39.420, 117.234, 209.790
west_bank row       west_pair_x0, band_y1+halo, west_pair_x1, core_y1               59.940, 209.790, 152.496, 246.240
east_bank channel   east_bank_x0+halo, band_y0, east_bank_x1-halo, band_y1+halo     253.422, 39.420, 275.454, 209.790
east_bank row       east_pair_x0, band_y1+halo, east_pair_x1, core_y1               218.160, 209.790, 310.716, 246.240
west_link north     west_link_x0, band_y1+halo, west_pair_x0, core_y1               21.384, 209.790, 59.940, 246.240
west_link south     core_x0, core_y0, west_pair_x0, band_y0-halo                    1.080, 1.080, 59.940, 37.530
east_link north     east_pair_x1, band_y1+halo, east_link_x1, core_y1               310.716, 209.790, 349.218, 246.240
east_link south     east_pair_x1, core_y0, east_link_x1, band_y0-halo               310.716, 1.080, 349.218, 37.530
south_ring          west_pair_x0, core_y0, centre_x0-halo, band_y0-halo             59.940, 1.080, 150.498, 37.530
==================  ==============================================================  ====================================

A channel region keeps the macro halo on both sides. A bank region also
takes the row above its calendar pair, because its banks fill three
quarters of the channel alone. The link channels are narrower than the
shortest row that the tap cells allow, so they hold no rows, and each link
region is made of the rows above and below its link pair beside the port
box. The centre runs from the south edge up to the slot box.

Registers are given to regions by netlist name, and the first region whose
pattern matches takes the register. The centre takes every register that no
other region claims. Synthesis names a register after the net that it
drives, so a register that drives a top-level vector from one channel is
matched by its bit range (``p5_*@west`` is the west half of ``p5_*``). Note
that the pop and ingest valid registers of the centre's R and I stages carry
the names of the bank inputs (``g_bank[*].u_cal_bank.pop_valid``), so the
centre claims them before the bank regions. Ports belong to the region of
their pin group, as follows:

* the request and response pins to west_port,
* the ingest and reject pins to east_port,
* the current slot pins to north_slot,
* the ring pins to south_ring.

The clock, reset and scan pins belong to no region.

Station boxes
~~~~~~~~~~~~~

A station box is a square placed at an anchor read from the floorplan. It is
then moved just far enough to lie inside the nearest box of its region, and
its sides are rounded up to whole sites and rows. There are four kinds of
anchor:

* ``pins`` places the box at the core edge, at the middle of the span of its
  pin groups,
* ``macro`` places it beside the named pins of the named macros, the halo
  and half a side off their pin edge and at the mean height of their pin
  spans,
* ``corner`` places it at a corner or side of the first box of a region,
* ``point`` places it at a point given by floorplan edges.

The box ``command[%]`` is repeated for every calendar bank in the bank's own
channel. The boxes are listed below with their middles, which are the
points that the plan lengths are measured from.

==================  ==========  =========  ======================================================  ==============
Box                 Region      Side (um)  Anchor                                                  Middle (um)
==================  ==========  =========  ======================================================  ==============
west_pins           west_port   10         pins of dispatch_request and dispatch_response          6.1, 227.6
east_ingest         east_port   10         pins of ingest                                          364.6, 227.6
east_reject         east_port   14         pins of reject                                          362.6, 19.7
slot_pins           north_slot  5          pins of current_slot                                    185.4, 243.7
ring_pins           south_ring  14         pins of ring                                            77.3, 8.1
centre_west         centre      10         north-west corner of the centre                         159.5, 230.4
centre_north        centre      5          north side of the centre                                185.4, 232.9
centre_east         centre      10         north-east corner of the centre                         211.2, 230.4
centre_reject       centre      5          ``rdata_out*`` of the reject queue macro                205.4, 41.7
centre_band         centre      14         point ``centre_mid``, ``band_mid``                      185.3, 123.7
command[0]          west_bank   8          ``addr_in*``, ``we_in``, ``ce_in`` of bank 0            99.2, 121.0
command[1]          west_bank   8          ``addr_in*``, ``we_in``, ``ce_in`` of bank 1            99.2, 205.2
command[2]          west_bank   8          ``addr_in*``, ``we_in``, ``ce_in`` of bank 2            113.2, 121.0
command[3]          west_bank   8          ``addr_in*``, ``we_in``, ``ce_in`` of bank 3            113.2, 205.2
command[4]          east_bank   8          ``addr_in*``, ``we_in``, ``ce_in`` of bank 4            257.4, 121.0
command[5]          east_bank   8          ``addr_in*``, ``we_in``, ``ce_in`` of bank 5            257.4, 205.2
command[6]          east_bank   8          ``addr_in*``, ``we_in``, ``ce_in`` of bank 6            271.5, 121.0
command[7]          east_bank   8          ``addr_in*``, ``we_in``, ``ce_in`` of bank 7            271.5, 205.2
result_west         west_bank   12         ``rd_out*`` of the calendar macros of ``u_west_banks``  106.2, 100.0
result_east         east_bank   12         ``rd_out*`` of the calendar macros of ``u_east_banks``  264.5, 100.0
link_command_west   west_link   10         ``addr_in*``, ``we_in``, ``ce_in`` of L0 and L1         29.4, 214.9
link_command_east   east_link   10         ``addr_in*``, ``we_in``, ``ce_in`` of L2 and L3         341.2, 214.9
p7_west             west_link   10         ``rd_out*`` of L0 and L1                                29.4, 32.5
p7_east             east_link   10         ``rd_out*`` of L2 and L3                                341.2, 32.5
==================  ==========  =========  ======================================================  ==============

Stations
~~~~~~~~

A station is the set of registers that ends a bus segment, together with its
own enable, scan and input select cells. Registers are matched by netlist
name without the bit index and the cell suffix, and brackets are literal.
Names inside the bank and link channels carry global indices, so
``u_east_banks.g_bank[1]`` reads as ``g_bank[5]`` at eight banks. A ``%``
stands for the bank or link index of a segment's group, and a suffix
``@range`` also checks the bit index, where ``west`` and ``east`` are the
two halves of a two-bit vector. A station is held in its box, or only in
its region where the box is given as "region". A bank or link station with
an index is held in the region of its own side. The stations are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 48

   * - Station
     - Region
     - Box
     - Registers
   * - request
     - west_port
     - west_pins
     - ``p1_valid``, ``p1_thread``, ``u_west_port.credits``, ``disp_req_ready``
   * - confirm_port
     - west_port
     - west_pins
     - ``u_west_port.w_*``
   * - response
     - west_port
     - west_pins
     - ``disp_rsp_*``
   * - ingest
     - east_port
     - east_ingest
     - ``e1_*``, ``u_east_port.credits``, ``ing_ready``
   * - reject_out
     - east_port
     - east_reject
     - ``u_east_port.store_word``, ``u_east_port.u_store_gate.*``, ``rej_valid``, ``rej_flow``, ``rej_handle``, ``rej_slot``, ``rej_cause``
   * - reject_credit
     - east_port
     - east_reject
     - ``reject_credit``
   * - reject_pointers
     - east_port
     - region
     - ``store_write``, ``store_read`` and ``store_count`` of ``u_east_port``
   * - now_q
     - north_slot
     - slot_pins
     - ``now_q``
   * - ring
     - south_ring
     - ring_pins
     - ``ring_*``
   * - ring_node
     - south_ring
     - region
     - ``u_ring_node.*``
   * - queue_in
     - centre
     - centre_west
     - ``u_req_queue.q_*``
   * - req_credit
     - centre
     - centre_west
     - ``req_credit``
   * - confirm
     - centre
     - centre_west
     - ``confirm_*``
   * - now_c
     - centre
     - centre_north
     - ``now_c``
   * - ingest_in
     - centre
     - centre_east
     - ``u_enq_pipe.x_*``
   * - ing_credit
     - centre
     - centre_east
     - ``ing_credit``
   * - reject_read
     - centre
     - centre_reject
     - ``reject_valid``
   * - reject_credit_in
     - centre
     - centre_reject
     - ``u_rej_queue.credit_q``
   * - issue
     - centre
     - centre_band
     - ``pop_valid`` and ``ingest_valid`` of every bank, ``pop_address``, ``pop_class``, bits 0 to 2 of ``pop_bucket_class``, ``ingest_address``, ``ingest_class``, ``ingest_flow``, ``ingest_handle``
   * - squash
     - centre
     - centre_band
     - ``squash``
   * - flags
     - centre
     - centre_band
     - ``u_pop_pipe.f_emptied``, and ``g_set``, ``g_full``, ``g_new_valid``, ``g_tail_valid``, ``g_new_macro``, ``g_tail_macro`` of ``u_enq_pipe``
   * - full_in
     - centre
     - centre_band
     - ``bank_full_c``
   * - link_status_in
     - centre
     - centre_band
     - ``u_enq_pipe.free_c``, ``u_pop_pipe.starved_c``
   * - command
     - bank
     - command[%]
     - ``g_bank[%].u_cal_bank.c_*``
   * - full
     - bank
     - command[%]
     - ``g_bank[%].u_cal_bank.full``
   * - operation
     - bank
     - region
     - ``g_bank[%].u_cal_bank.o_*``
   * - held
     - bank
     - region
     - ``held_*`` and ``load_*`` of ``g_bank[%].u_cal_bank``
   * - sweep
     - bank
     - region
     - ``g_bank[%].u_cal_bank.sweep_*``
   * - result_west, result_east
     - west_bank, east_bank
     - result_west, result_east
     - ``p5_*`` of the channel unit, and its half of the top-level ``p5_*``
   * - fill_west, fill_east
     - west_bank, east_bank
     - result_west, result_east
     - ``fill_*`` of the channel unit
   * - handle_west, handle_east
     - west_bank, east_bank
     - result_west, result_east
     - ``handle_*`` of the channel unit
   * - squash_west, squash_east
     - west_bank, east_bank
     - result_west, result_east
     - ``squash_bank`` of the channel unit and ``squash`` of each of its banks
   * - link_command_west, link_command_east
     - west_link, east_link
     - link_command_west, link_command_east
     - ``l_*`` of the channel unit, and ``read_address``, ``new_*`` and ``tail_*`` of each of its link ports
   * - link_status_west, link_status_east
     - west_link, east_link
     - link_command_west, link_command_east
     - the channel's half of ``link_free``, and ``starved`` of the channel unit
   * - p7_west, p7_east
     - west_link, east_link
     - p7_west, p7_east
     - ``p7_*`` of the channel unit, and its half of the top-level ``p7_*``
   * - link_read
     - link
     - region
     - ``u_west_links.m_*``, ``u_east_links.m_*``
   * - write_buffer
     - link
     - region
     - ``entry_*``, ``fill_*``, ``blocked_count`` and ``read_pending_address`` of ``g_link[%].u_link_bank``

The channel units are ``u_west_banks``, ``u_east_banks``, ``u_west_links``
and ``u_east_links``.

Segments
~~~~~~~~

A bus is a chain of segments. Each segment runs from the stations, ports
(``port disp_req_*``) or macro pins (``macro fakeram7_256x256/rd_out*``) of
its from list to those of its to list. A local station is a register of the
receiving region that loads the same station, and ways into it are dropped.
Segments that run mainly east to west are planned on M6, those that run
along a channel on M5, and those that do both on M6 and M5. Port segments
use the pin layer of their edge. The segments are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 9 33 36 12

   * - Bus
     - Segment
     - From
     - To
     - Layers
   * - disp_req
     - first
     - port ``disp_req_*``
     - request
     - M4
   * - disp_req
     - second
     - request
     - queue_in
     - M6
   * - disp_req
     - credit
     - req_credit
     - request
     - M6
   * - confirm
     - second
     - confirm
     - confirm_port
     - M6
   * - link_word
     - second
     - p7_west, p7_east
     - response, fill_west, fill_east, local confirm_port
     - M6, M5
   * - disp_rsp
     - last
     - response
     - port ``disp_rsp_*``
     - M4
   * - ingest
     - first
     - port ``ing_*``
     - ingest
     - M4
   * - ingest
     - second
     - ingest
     - ingest_in
     - M6
   * - ingest
     - credit
     - ing_credit
     - ingest
     - M6
   * - reject
     - read
     - reject_read, ``rdata_out*`` of ``fakeregfile_32x46``
     - reject_out, local reject_pointers
     - M6
   * - reject
     - credit
     - reject_credit
     - reject_credit_in
     - M6
   * - reject
     - ready
     - port ``rej_ready``
     - reject_out, reject_credit, local reject_pointers
     - M4
   * - reject
     - last
     - reject_out
     - port ``rej_*``
     - M4
   * - now_slot
     - first
     - port ``now_slot*``
     - now_q
     - M5
   * - now_slot
     - second
     - now_q
     - now_c
     - M5
   * - ring
     - first
     - port ``ring_in_*``
     - ring, local ring_node
     - M5
   * - ring
     - last
     - ring
     - port ``ring_out_*``
     - M5
   * - issue
     - command
     - issue
     - command, handle_west, handle_east
     - M6, M5
   * - issue
     - squash
     - squash
     - squash_west, squash_east
     - M6, M5
   * - full
     - second
     - full
     - full_in
     - M6, M5
   * - bank_cmd
     - last
     - command, operation, held, sweep, squash_west, squash_east, local full, local result_west, local result_east
     - ``addr_in*``, ``wd_in*``, ``we_in``, ``ce_in`` of ``fakeram7_256x256``
     - M5
   * - bank_rsp
     - first
     - ``rd_out*`` of ``fakeram7_256x256``
     - result_west, result_east, held, operation, ``wd_in*`` of ``fakeram7_256x256``
     - M5
   * - result
     - centre
     - result_west, result_east
     - flags
     - M6
   * - result
     - link
     - result_west, result_east
     - link_command_west, link_command_east
     - M6, M5
   * - link_addr
     - last
     - link_command_west, link_command_east, link_read, write_buffer, local link_status_west, local link_status_east
     - ``addr_in*``, ``wd_in*``, ``we_in``, ``ce_in`` of ``fakeram7_2048x39``
     - M5
   * - link_data
     - first
     - ``rd_out*`` of ``fakeram7_2048x39``
     - p7_west, p7_east, write_buffer
     - M5
   * - link_space
     - second
     - link_status_west, link_status_east
     - link_status_in
     - M6, M5

The router cannot be held to the planned layers. OpenROAD sets one layer
range for all signal nets and one for clock nets, and a non-default rule on
M5 and M6 for the nets on bus pins lowered their share of guide length on
those layers from 49% to 38% (run record "Bus plan against the placed
netlist", section 4). The flow therefore routes every signal net on M2 to
M7, and the report prints the share of each group's wire on its planned
layers without judging it.

Plan lengths
~~~~~~~~~~~~

Each segment is judged in groups. A segment whose ways start at macro pins
has one group for each macro, and a port segment has one group (``all``). A
segment between stations has one group for each pair of a from station and
a to station, named ``from>to`` with the bank index where the station has
one. The plan of a group is the Manhattan distance between the middles of
the two station boxes, or from a station's middle to the farthest end of the
pin span of a port group or of a macro's pins. Where the ends of a group
have several boxes, the farthest pair sets the plan, and every plan is
rounded to a whole micron. The limit is the plan plus 25% plus 40 um, with
the margin derived in section 8.6.

The plans and limits are listed below. Banks 0, 2, 4 and 6 are in the lower
row of the band and banks 1, 3, 5 and 7 in the upper row, and banks 0, 1, 6
and 7 are on the far side of their channels from the centre.

==========  ========  ==========================================  ==============================================  =========  ==========
Bus         Segment   Group                                       Measured between                                Plan (um)  Limit (um)
==========  ========  ==========================================  ==============================================  =========  ==========
disp_req    first     all                                         west_pins and the request pins                  24         70
disp_req    second    request>queue_in                            west_pins and centre_west                       156        235
disp_req    credit    req_credit>request                          centre_west and west_pins                       156        235
confirm     second    confirm>confirm_port                        centre_west and west_pins                       156        235
link_word   second    p7_west>response                            p7_west and west_pins                           218        312.5
link_word   second    p7_east>response                            p7_east and west_pins                           530        702.5
link_word   second    p7_west>fill_west, p7_east>fill_east        p7 and result box of the same side              144        220
link_word   second    p7_west>fill_east                           p7_west and result_east                         303        418.75
link_word   second    p7_east>fill_west                           p7_east and result_west                         302        417.5
disp_rsp    last      all                                         west_pins and the response pins                 24         70
ingest      first     all                                         east_ingest and the ingest pins                 24         70
ingest      second    ingest>ingest_in                            east_ingest and centre_east                     156        235
ingest      credit    ing_credit>ingest                           centre_east and east_ingest                     156        235
reject      read      ``u_rej_queue.storage.u_macro``             centre_reject and east_reject                   179        263.75
reject      credit    reject_credit>reject_credit_in              east_reject and centre_reject                   179        263.75
reject      ready     all                                         east_reject and the reject pins                 26         72.5
reject      last      all                                         east_reject and the reject pins                 26         72.5
now_slot    first     all                                         slot_pins and the current slot pins             37         86.25
now_slot    second    now_q>now_c                                 slot_pins and centre_north                      11         53.75
ring        first     all                                         ring_pins and the ring pins                     83         143.75
ring        last      all                                         ring_pins and the ring pins                     83         143.75
issue       command   issue>command[0], issue>command[6]          centre_band and command[b]                      89         151.25
issue       command   issue>command[2], issue>command[4]          centre_band and command[b]                      75         133.75
issue       command   issue>command[1], issue>command[7]          centre_band and command[b]                      168        250
issue       command   issue>command[3], issue>command[5]          centre_band and command[b]                      154        232.5
issue       command   issue>handle_west, issue>handle_east        centre_band and the result box                  103        168.75
issue       squash    squash>squash_west, squash>squash_east      centre_band and the result box                  103        168.75
full        second    full[0]>full_in, full[6]>full_in            command[b] and centre_band                      89         151.25
full        second    full[2]>full_in, full[4]>full_in            command[b] and centre_band                      75         133.75
full        second    full[1]>full_in, full[7]>full_in            command[b] and centre_band                      168        250
full        second    full[3]>full_in, full[5]>full_in            command[b] and centre_band                      154        232.5
bank_cmd    last      calendar macros of banks 0, 2, 4, 6         command[b] and the macro's input pins           48         100
bank_cmd    last      calendar macros of banks 1, 3, 5, 7         result box and the macro's input pins           120        190
bank_rsp    first     calendar macros of banks 0, 2, 4, 6         the macro's ``rd_out*`` and the result box      74         132.5
bank_rsp    first     calendar macros of banks 1, 3, 5, 7         the macro's ``rd_out*`` and the result box      73         131.25
result      centre    result_west>flags, result_east>flags        result box and centre_band                      103        168.75
result      link      result_west>link_command_west               result_west and link_command_west               192        280
result      link      result_east>link_command_east               result_east and link_command_east               192        280
result      link      result_west>link_command_east               result_west and link_command_east               350        477.5
result      link      result_east>link_command_west               result_east and link_command_west               350        477.5
link_addr   last      every link macro                            link_command box and the macro's input pins     112        180
link_data   first     every link macro                            the macro's ``rd_out*`` and the p7 box          83         143.75
link_space  second    link_status_west>link_status_in             link_command_west and centre_band               247        348.75
link_space  second    link_status_east>link_status_in             link_command_east and centre_band               247        348.75
==========  ========  ==========================================  ==============================================  =========  ==========

Report checks
~~~~~~~~~~~~~

The report follows the ways of every group forward from macro pins or ports
where the from list has them, and backward from the to list otherwise. It
compares the longest way of each group with the limit. A way ends at a
register, clock gate, macro or port of the far end. On the way it may pass
through buffers, inverters and hold buffers, and through the receiving
station's own logic, which is every cell whose loads all belong to the to
list (the station's enable and select cells). In a segment that stays in one
region, a cell whose loads all belong to either list also passes. A way that
meets any other register, logic cell or port fails its group as a way
outside the stations, and a way back into the sending station is dropped. A
group also fails on an unrouted net, and where it has no pins, no way
between its ends or no plan. The worst setup slack at the slow corner is
printed beside each length and is not judged.

Every station is then checked against its box. A station's registers and
its own cells (the cells up to two levels before its register inputs whose
every load is one of its registers) must lie inside its box. The registers
of a station held by region must lie inside the boxes of its region. A
station without registers fails.

With ``PLACE_REGIONS=1`` placement holds the cells of every region in its
boxes and every station in its box (``flow/station_place.tcl``). With the
holds, the report at placement fails 75 of its 156 lines (run record
"Registered crossings: specification, models and RTL", section 8), so the
holds are off by default.

Bus lengths
-----------

``scripts/check_bus_report.tcl`` follows the ways of each segment on the
routed database and adds up the routed wire from each driver to the load on
the way. A segment is followed forward from the pins of its from ends (input
ports, macro outputs or the station registers' outputs) to the loads, or
backward from the pins of its to ends (output ports, macro inputs or the
station registers' data inputs) to the drivers, as its row of the bus plan
says. A way ends at a register, clock gate, macro or port. Every one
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
around halos and onto free tracks. On the longest planned segment, 530 um
from the east P7 register to the response register, the margin admits 172 um
of extra wire, or about 110 ps of buffered M6 route at the rate of section
9.2, on a crossing that has the whole cycle for wire.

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
     - bank macro output, lane select and count decode, result register P5 in the bank channel (240 + 20)
     - 260
     - 770
   * - Head fill
     - link macro output, P7 register, then P7 to the fill register of a bank channel over up to 400 um (240 + 20, and 100 + 20)
     - 260
     - 770
   * - P7 to output
     - P7 register in the link channel, wire of up to 370 um, response register (100 + 20)
     - 120
     - 910

A buffered 400 um M6 route is allowed 250 ps. The head fill splits into two
cycles at P7, so neither half carries that route together with a macro output.
The link macro fold of section 4.7 adds three XOR levels to the link enable
only, because the word address is ``flow[12:2]``. The late count now ends in
the result register of its bank channel, and the centre receives the count
only as the registered emptied flag in F. Worst slack of each loop is to be
measured at placement.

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
times it (87,000). Release 2.0 synthesizes to 81,549 logic cells, 41% above
the planned count, because of the held buckets and the link write buffers,
so the planned count needs correcting. The measured counts are in section
10. At most 28% of the cells are SLVT. Static IR drop is
at most 3% per rail, with each macro's power taken from the table in the
Canalo-SCH Integration Notes, section 5.

Measured Figures
================

The dispatch rate and latency measured by the testbench on the RTL of this
release are given in section 5.1. The RTL of this release has been
synthesized, placed and routed at 4 banks, and its figures are listed first
below. The other
figures are of Release 1.1 (RTL of commit 937c4db) and of the builds that
led to it, each with the run that made it. The channel
density has not been measured on the design as built, and the outline is
given under "Outline" above.

===============================  ==============================  =========================================================
Figure                           Value                           Run
===============================  ==============================  =========================================================
Release 2.0 logic cells          80,416 at 4 banks, 92,338 at 8  run record "Four calendar banks and the row clock branches"
Release 2.0, 4 banks, placement  -77.7 ps, 54% utilization       same record, section Placement
Release 2.0, 4 banks, sign-off   setup -4.2 ps, hold +6.0 ps     same record, section Second sign-off
``CALENDAR_BANKS`` chosen        4                               same record
Release 2.0 logic cells, first   81,549 at 8 banks               run record "Registered crossings: specification, models and RTL"
Release 2.0, placement           -259.6 ps, 55% utilization      same record, section 7 (free placement)
Release 2.0, regions held        -389.0 ps, 75 of 156 bus lines  same record, section 8
Synthesized logic cells          50,512 at 8 banks, 43,922 at 4  run record "Core timing loops in the RTL"
``CALENDAR_BANKS`` first chosen  8                               run record "Calendar bank count from the first synthesis"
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

The Release 1.1 cell counts are of its RTL after the timing work. The
placement, clock tree and route runs started from the first netlist (73,162
cells at 8 banks), which still had held words, and their slack predates the
timing work on the bank and find paths. The visibility delay of the design is
derived in section 4.10.