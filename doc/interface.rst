=============================================
 Canalo-SCH Interface and Register Datasheet
=============================================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Design
======

``canalo_sch`` is a calendar-queue flow scheduler for one packet-engine
cluster. A flow arrives on the ingest port with a flow number, a
strict-priority class, a due slot and a 20-bit handle, and is appended to the
bucket of its class and slot. Idle engine threads ask for work on the dispatch
port. Each request is answered with the head flow of the best due bucket, and
the handle given at ingest is returned with it. Flows that cannot be scheduled
come back on the reject port. The current slot is driven by the timebase.
Configuration and event counters are reached over a daisy-chained register
ring.

The block has one parameter, ``CALENDAR_BANKS`` (8, or 4), which changes the
rate but no behaviour described here except the identification register.
This datasheet describes Release 2.0 of the block.

Ports
=====

Every port is sampled or driven on the rising edge of ``core_clk`` (900 MHz)
except the ring ports, which use ``ring_clk`` (250 MHz, asynchronous to the
core), and the scan ports. Inputs other than the resets are registered before
use, and every output comes straight from a register. ``core_rst_n`` acts
directly, at the edge that samples it, on the ingest and request input
registers, ``ing_ready``, ``disp_req_ready``, ``rej_valid`` and
``disp_rsp_valid``, and on the rest of the core through two register stages.
``ring_rst_n`` drives the synchronous resets of the ring node and its start of
an access directly.

The ports are listed below by edge of the block.

=====  ===================  ===  =====  =========================================
Edge   Port                 Dir  Width  Function
=====  ===================  ===  =====  =========================================
East   ``ing_valid``        in   1      ingest request
East   ``ing_ready``        out  1      ingest taken on an edge where valid and ready are 1
East   ``ing_flow``         in   13     flow number
East   ``ing_class``        in   3      strict-priority class, 7 is highest
East   ``ing_slot``         in   11     due slot
East   ``ing_handle``       in   20     opaque handle, returned with the flow
East   ``rej_valid``        out  1      reject available
East   ``rej_ready``        in   1      reject taken on an edge where valid and ready are 1
East   ``rej_flow``         out  13     flow number of the rejected ingest
East   ``rej_handle``       out  20     its handle
East   ``rej_slot``         out  11     its slot
East   ``rej_cause``        out  2      reject cause (section 3.4)
West   ``disp_req_valid``   in   1      request from an idle thread
West   ``disp_req_ready``   out  1      request taken on an edge where valid and ready are 1
West   ``disp_req_thread``  in   6      thread number
West   ``disp_rsp_valid``   out  1      response, valid for one cycle, no ready
West   ``disp_rsp_flow``    out  13     flow number
West   ``disp_rsp_handle``  out  20     handle given at ingest
West   ``disp_rsp_class``   out  3      class of the flow
West   ``disp_rsp_thread``  out  6      thread number of the request answered
North  ``now_slot``         in   11     current slot from the timebase
South  ``ring_in_*``        in   48     ring frame in (section 6.1)
South  ``ring_out_*``       out  48     ring frame out
South  ``core_clk``         in   1      core clock
South  ``core_rst_n``       in   1      core reset, synchronous to ``core_clk``, active low
South  ``ring_clk``         in   1      ring clock
South  ``ring_rst_n``       in   1      ring reset, synchronous to ``ring_clk``, active low
South  ``scan_en``          in   1      scan shift enable, 0 in functional operation
South  ``scan_in``          in   8      scan chain inputs
South  ``scan_out``         out  8      scan chain outputs, no functional meaning
=====  ===================  ===  =====  =========================================

The data outputs of the valid/ready ports hold their values while valid is 1
and ready is 0. Outside a valid cycle their values carry no meaning.
``rej_valid`` stays 1 until the reject is taken or a core reset. A source may
lower ``ing_valid`` or ``disp_req_valid`` without a transfer.

The ready of each input port comes from a credit counter beside its pins.
The counter is 0 after a core reset, the block pays credits into it at most
one per cycle, and ready is 1 exactly while the counter is above 0. Every
accepted transfer takes one credit. The two pools are listed below.

==============  =====  =====================================================================
Port            Pool   Credit paid back
==============  =====  =====================================================================
ingest          8      after the ingest has been issued to its bank or found past the horizon
dispatch        64     at the edge that sets the response to the request
==============  =====  =====================================================================

Ingest and Reject
=================

Transfer
--------

An ingest is taken on a rising edge of ``core_clk`` at which ``ing_valid``
and ``ing_ready`` are both 1. This edge is called the acceptance edge below.
``ing_ready`` is 0 while the core is in reset or sweeping (section 7), and is
then 1 exactly while the port holds at least one of its 8 ingest credits.
An accepted ingest waits in the block until it is issued to its bank or
found past the horizon, and its credit is paid back after that. The block
holds a payment back in the following cases:

* while the reject queue could not take a reject from every ingest that
  holds a credit or is on its way to its bank, so that no reject is lost,
* while 5 or more ingests wait to be issued, counting the credits paid in
  the last three cycles as waiting ingests,
* while 2 or more ingests wait, counted in the same way, in the 8 cycles
  after the oldest waiting ingest found its bank unable to take it, so that
  a bank that is slow to take ingests holds them outside the block,
* while an ingest that has waited 7 cycles waits to be issued or pauses
  the selection (section 4.4).

The block makes no other use of ``ing_ready``, so a source that holds
``ing_valid`` at 1 is served in order. When no ingest has been accepted for
64 cycles and every reject has been taken from the reject port,
``ing_ready`` is 1.

Every accepted ingest ends in exactly one of two ways: the flow is added to
its bucket, or a reject carrying the ingest's flow, handle and slot leaves on
the reject port. The engine cluster ingests a flow only while that flow is not
scheduled, and the block does not check this. A flow is scheduled from its
acceptance edge until its response or its reject is sampled, and may be
ingested again from the next edge.

Slot classification
-------------------

The slot of an ingest is classified against the value of ``now_slot``
sampled at the acceptance edge, and against the ``HORIZON`` register
(section 6.4). With all arithmetic modulo 2048,

* ``now`` is that value of ``now_slot``,
* ``dist = (slot - now) mod 2048``,
* ``back = (now - slot) mod 2048``.

The classification follows the table below, top row first.

==========  ==========================================  ================================
Result      Condition                                   Effect
==========  ==========================================  ================================
future      1 <= ``dist`` <= horizon                    added to its bucket
late        ``back`` <= 15 * 64 + (``now`` mod 64)      added to its bucket, due at once
rejected    otherwise                                   reject with cause 0
==========  ==========================================  ================================

A late slot lies in one of the 15 groups before the current group, or in the
current group at or before ``now``. A slot later in the current group is never
late, so a horizon shorter than the rest of the current group is enforced
(for example, with horizon 10 and ``now`` 64, slot 74 is future and slot 100
is rejected with cause 0). A slot equal to ``now`` is late. Because the
horizon is at most 1023, no slot is both future and late.

Bucket full
-----------

A bucket holds at most 63 flows. An ingest that passes the classification but
finds its bucket holding 63 flows is rejected with cause 1, and the bucket is
unchanged. The rule for an ingest that meets a dispatch from the same full
bucket is given in section 8.

Reject port
-----------

Rejects leave on ``rej_*`` with a valid/ready transfer, in the order in which
their ingests were accepted, whatever their causes and buckets. No reject is
dropped except by a core reset, which empties the reject queue. The queue
holds 36 rejects, 32 inside the block and 4 in an output FIFO beside the
pins, whose first place is the output register.

The reject causes are listed below.

=====  ===================================
Cause  Meaning
=====  ===================================
0      slot past the horizon (section 3.2)
1      bucket full (section 3.3)
2, 3   reserved, never produced
=====  ===================================

Dispatch
========

Requests and responses
----------------------

A request is taken on a rising edge at which ``disp_req_valid`` and
``disp_req_ready`` are both 1. ``disp_req_ready`` is 0 while the core is in
reset or sweeping, and is then 1 exactly while the port holds at least one of
its 64 request credits, one for each place of the request queue. A request holds
its credit from its acceptance edge to the edge that sets its response,
where the credit is counted at the port again. Outside the 64 cycles in
which the pool is paid after the sweep (section 7.3), ``disp_req_ready`` is
therefore 0 only while 64 requests are accepted and not answered. A thread
keeps at most one request outstanding, so the pool does not run out in
normal use.

Every request is answered by exactly one response, unless a core reset drops
it first. Responses leave in request order, each with the thread number of
its request. ``disp_rsp_valid`` is 1 for one cycle per response and the port
has no ready. A request waits without limit while no flow is due.

Latency
-------

A request accepted at edge N, when a visible due flow is available, no other
request is waiting or in flight and no ingest waits to be issued, sets
``disp_rsp_valid`` at edge N+9, so it is sampled high at edge N+10. The
latency is therefore 9 cycles, which is the specification's bound.

Two responses that take their flows from one bucket are at least 5 cycles
apart. While requests wait and a due flow is visible (section 4.4), responses
never stop for more than 200 cycles while ``now_slot`` keeps the limit of
section 5.4.

Selection
---------

Each response takes the head flow of the best due bucket at the time it is
served. The best bucket is the non-empty due bucket of the highest class, and
within that class the one whose slot has the lowest rank (section 5.2). Flows
of one bucket leave in the order in which they were accepted.

Visibility
----------

A change takes effect for the selection after a bounded delay. Responses
that leave during the delay may follow the old or the new state, and the
choice between them is free. The delay is 32 core cycles for each of the
following cases.

* An ingest accepted at edge N is visible to every response set at edge
  N+32 or later, if its slot is due by then.
* A bucket that becomes due because ``now_slot`` changed at edge D is visible
  to every response set at edge D+32 or later.
* A bucket that leaves the due window because ``now_slot`` changed at edge D
  gives no flow to any response set at edge D+32 or later, until it is due
  again.

The block registers ``now_slot`` at the pins and once more before it acts on
it, so a value sampled at edge D governs the due window from edge D+1 on.
This delay lies inside the bound. The classification of an ingest
(section 3.2) still uses the value sampled at its acceptance edge.

An ingest that has waited 7 cycles to be issued to its bank holds the
payment of ingest credits back until it is issued (section 3.1). If its slot
is due, it also pauses the selection of new responses that rank below its
bucket, and of any class from its own bank, until it has been added to its
bucket or rejected, and for 10 cycles more when it was added to an empty
bucket. The paused buckets are those of every lower class and those of its
own class from its 64-slot group on. While several such ingests wait, the
highest of their classes is paused from the oldest group that holds one of
them, and every lower class is paused whole. While it waits to be issued, due or
not, the pause also covers the due ingests accepted after it. This keeps
lower flows from passing it when its wait approaches the bound, while flows
that rank above it, of higher classes or of older groups of its class, are
still selected.

The bound of 32 cycles is the figure for verification, and the testbench
checks every response against it. The delay of the design is derived in the
Canalo-SCH Specification and Physical Plan, section 4.10, and is not
guaranteed beyond the bound.

Calendar Rules
==============

Slots and groups
----------------

Time is counted in slots modulo 2048. A group is 64 consecutive slots, and
slot ``s`` belongs to group ``s[10:6]``, so there are 32 groups. The current
group ``G`` is the group of ``now_slot``. A bucket is the set of flows of one
class and one slot, so there are 16,384 buckets.

Due window and rank
-------------------

The due window is made of groups ``G-15`` to ``G-1`` (modulo 32) entirely,
and of the slots of group ``G`` at or before ``now_slot``. A bucket is due
while its slot lies in the due window. The rest of the calendar is the future
region: the slots after ``now_slot`` in group ``G`` and groups ``G+1`` to
``G+16``.

The rank of a due slot is its position counted from the first slot of group
``G-15``, that is ``(slot - ((G - 15) mod 32) * 64) mod 2048``. A lower rank
is earlier and is served first within a class.

Group change and overrun
------------------------

``now_slot`` normally advances by one slot per slot time, which is many core
cycles. When it enters a new group, group ``G-15`` of the old numbering
leaves the due window. Its non-empty buckets are not lost: they belong to the
future region and become due again one revolution (2048 slots) later. For
every group that leaves the window, each class that has at least one
non-empty bucket in that group adds 1 to ``CNT_OVERRUN``.

Jumps of now_slot
-----------------

``now_slot`` may change by any amount in one cycle, forwards or backwards.
Changes of group must be at least 64 cycles apart. Closer changes lose or
duplicate no flow and keep the selection rules of section 4, but responses may
stop while they last, and their count in ``CNT_OVERRUN`` is free. The due
window follows the definition above for the new value, and no flow is lost or
duplicated. The groups that leave the window are the groups of the old window
that are not in the new one, and each of them is counted as in section 5.3.
For example, with flows of classes 2 and 7 in group 3 and ``now_slot`` moved
back from group 10 to group 0, groups 1 to 10 leave the window and
``CNT_OVERRUN`` rises by 2.

After every change of group, dispatch pauses while the select table drains,
then for one cycle for each group that leaves and four cycles to reload the
current group's words.

Register Ring
=============

Frame
-----

A ring frame has the fields below, one frame per ``ring_clk`` cycle on
``ring_in_*`` and on ``ring_out_*``.

==========  =====  ======================================
Field       Width  Meaning
==========  =====  ======================================
``valid``   1      frame present
``hop``     4      nodes still to pass, 0 addresses this node
``write``   1      1 write, 0 read
``addr``    8      register number
``data``    32     write data, or read data in an answer
``status``  2      0 idle, 1 done, 2 busy, 3 error
==========  =====  ======================================

A request is sent with status idle. The status codes are listed below.

======  =====  ==============================================
Code    Name   Meaning
======  =====  ==============================================
0       idle   request, not answered yet
1       done   write started, or read data returned
2       busy   access in flight, or read started, ask again
3       error  core in reset, bad address, or aborted read
======  =====  ==============================================

Forwarding
----------

The node registers every frame and sends it on one ring cycle later: a frame
sampled on ``ring_in_*`` at rising edge k is driven on ``ring_out_*`` from
edge k, with ``hop`` decremented modulo 16. The node acts only on a frame
with valid 1, hop 0 and status idle, and replaces that frame's status (and,
for a read answered done, its data). Every other frame passes with only its
hop changed. ``ring_out_valid`` is 0 when ``ring_in_valid`` was 0. The node
has one access in flight at a time.

Answers
-------

A frame that the node acts on is answered by the first row of the table
below that matches. Data passes unchanged except in a read answered done.

============================================================  =====  ==================
Condition                                                     Write  Read
============================================================  =====  ==================
core in reset (section 7.1)                                   error  error
address not in the register map                               error  error
an access is in flight to the core                            busy   busy
a result for the same address is held, not aborted            n/a    done with the data
a result for the same address is held, aborted by core reset  n/a    error
otherwise                                                     done   busy
============================================================  =====  ==================

In the last row the node starts the access: a write is posted and answered
done at once, and a read is answered busy while the core fetches the value.
The fetched value is held in the node until it is collected by a read of the
same address, which is answered done with the data. Any read answered done or
error on a held result consumes that result, so the next read of the address
starts a new access. A read answered error because the core is in reset leaves
a held result in place. A write, or a read of another address, discards a held
result before it is handled.

Register map
------------

Registers are 32 bits wide and the address is the register number. Bits not
listed read as 0. The registers are listed below.

=======  ===================  ======  ======================  ===================================================
Address  Name                 Access  Reset                   Contents
=======  ===================  ======  ======================  ===================================================
0x00     ``ID``               RO      0xCA5C_0100 + banks     identification, banks = ``CALENDAR_BANKS``
0x01     ``HORIZON``          RW      1023                    bits 9:0 horizon in slots
0x02     ``STATUS``           RO      0                       bit 0 sweep done, bits 14:8 requests not yet bound,
                                                              bits 21:16 rejects held
0x10     ``CNT_INGEST``       RC      0                       ingests added to a bucket
0x11     ``CNT_DISPATCH``     RC      0                       responses sent
0x12     ``CNT_REJ_HORIZON``  RC      0                       rejects with cause 0
0x13     ``CNT_REJ_FULL``     RC      0                       rejects with cause 1
0x14     ``CNT_OVERRUN``      RC      0                       overrun events (section 5.3)
0x15     ``CNT_STALL``        RC      0                       cycles in which requests wait for a bucket
=======  ===================  ======  ======================  ===================================================

RO registers ignore writes, which are answered done. RC registers are read
only, and any write clears them to 0. Counters wrap at 2\ :sup:`32`. A write
to ``HORIZON`` whose bits 9:0 are 0 is ignored, so the horizon stays between
1 and 1023. ``STATUS`` bits 14:8 count the accepted requests that are not yet
bound to a flow. A request enters the count at the edge after its acceptance
edge and leaves it two edges before the edge that sets its response, so the
count reaches at most 64. ``STATUS`` bits 21:16 count the rejects that have
been decided and not yet taken, the 4 places of the output FIFO included, so
they reach 36. A reject leaves the count two edges after the edge that takes
it.

``CNT_STALL`` adds 1 for every cycle in which at least one request waits for
a bucket and none is issued. It measures the implementation, and no model
predicts its value.

A write takes effect in the core a few cycles after the frame is answered
done. An ingest accepted 16 or more core cycles after the done answer leaves
``ring_out`` is classified with the new horizon, and an earlier one may see
either value. An ingest or reject is counted at most 64 cycles after its
acceptance edge, a response within 2 edges of the edge that sets it, and an
overrun at most 64 cycles after the change of group. A counter read returns
the count at some edge between the read answered busy and the read answered
done. An event in the same cycle as a clearing write may be counted or lost.

Resets and Sweep
================

Both resets are synchronous and active low, each in the domain of its own
clock, and must be held for at least 4 cycles of that clock. Each domain can
be reset alone while the other runs. The core schedules while the ring clock
is stopped or ``ring_rst_n`` is held low.

Core reset
----------

A core reset clears the calendar, the request queue and the reject queue,
restores ``HORIZON`` to 1023 and clears every counter. Requests that were not
answered are dropped, and flows that were scheduled are forgotten.

No transfer is accepted while the core is in reset. At the first edge at
which ``core_rst_n`` is sampled low, no ingest or request is taken even if
its ready is 1 at that edge. From the same edge ``ing_ready``,
``disp_req_ready``, ``rej_valid`` and ``disp_rsp_valid`` are 0, and they stay
0 until the credits are paid after the sweep (section 7.3). A response, or a
reject with ``rej_ready`` at 1, that is valid at that edge was driven before
the reset and is delivered. The credits held at the ports are cleared.
After power-up the port outputs are undefined until the first edge at which
``core_rst_n`` is sampled low.

Seen from the ring, the core is in reset from at most 4 ring cycles after
``core_rst_n`` is sampled low until at most 16 ring cycles after it is
sampled high. During that time frames for the node are answered error, and
in the 4 ring cycles before it a frame may receive any answer. A read answered
busy whose access was cut by the reset is answered error once by the next
read of its address. A write answered done shortly before a core reset may
be lost, and the defaults apply after the reset in any case. A result held
from an access that the core completed before the reset is kept.

Ring reset
----------

A ring reset clears the node: the access in flight and any held result are
forgotten. Scheduling, configuration and counters are untouched, and the
reset neither repeats nor starts an access in the core. A posted write that
was in flight may or may not take effect, and a read in flight is lost. While
``ring_rst_n`` is 0 the node discards every frame and ``ring_out_valid`` is
0. For up to 16 ring cycles after ``ring_rst_n`` is sampled high, frames for
the node may be answered busy while the node waits for the core side of the
crossing to settle.

Sweep
-----

After ``core_rst_n`` rises, the block writes every calendar word and every
bitmap word to zero in 256 cycles, and then pays the credits of both input
ports. With R the first edge at which ``core_rst_n`` is sampled high,
``ing_ready`` and ``disp_req_ready`` are set at edge R+259, so a transfer can
first be taken at edge R+260. The request pool is paid one credit per cycle
for 64 cycles and the ingest pool one per cycle for 8 cycles, subject to the
hold-backs of section 3.1, and a credit paid back meanwhile is paid after
them. ``STATUS`` bit 0 reads 0 before edge R+256 and 1 from edge R+259. A
transfer in the first cycle in which ready is 1 is served like any other. The
register ring serves the core during the sweep.

Requests That Meet
==================

The table below gives, for every case in which two requests meet on one
bucket, register or queue, the outcome or the freedom that the design has.

==============================================  ===================================================================
Case                                            Outcome
==============================================  ===================================================================
Two ingests to one bucket                       flows leave in acceptance order
Ingest and response on one bucket               the response takes the head, the ingest is appended behind it
Two responses from one bucket                   flows in acceptance order, responses at least 5 cycles apart
Ingests to one bank                             issued to the bank in acceptance order, each as if alone
Ingest and response on one bank                 free within the delays of section 4.4
Ingests and responses on one link memory        no effect on any outcome
Ingest and a ``now_slot`` change                classified against ``now_slot`` at the acceptance edge
Ingest to a full bucket that is being drained   see below
Ingest and a ``HORIZON`` write                  see section 6.4
Two requests                                    answered in request order, each with the best bucket when served
Request and a newly visible flow                free within the delays of section 4.4
Flows of one class in several buckets           rank decides, then acceptance order within a bucket
Responses and a group change                    free within the delays of section 4.4
Overrun and the last flows of a leaving group   free for classes whose last flows there leave within 32 cycles,
                                                and for changes of group closer than 64 cycles (section 5.4)
Counter event and a clearing write              the event may be counted or lost
Rejects of any causes, buckets and banks        rejects leave in acceptance order
Ring frame and core reset                       see section 7.1
==============================================  ===================================================================

For an ingest accepted at edge N to a bucket near the limit, let ``m`` be the
number of flows added to that bucket before edge N whose responses have not
left by edge N, and ``n`` those whose responses have not left by edge N+32.
The ingest is rejected with cause 1 if ``n`` >= 63, it is added if ``m`` < 63,
and either outcome is allowed otherwise.

For the overrun count, a class counts for a leaving group if any of its
buckets in that group still holds a flow 32 cycles after the change. A class
whose last flows in the group are dispatched by responses within 32 cycles of
the change may or may not count. Flows accepted after the change may or may
not make their class count.
