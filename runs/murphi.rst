Bank pipeline model of the RTL as built
=======================================

The Murphi model of the calendar bank pipeline described the plan's
pipeline, with held words, a fixed write-back offset, the squash with its
request rewind and a bitmap read for every issue. None of these is in the
RTL, so the model checked ideas that the design no longer uses. It was
rewritten from the RTL of commit 966bec7 (``cal_bank``, ``pop_pipe``,
``enq_pipe``, ``link_bank``, ``summary_sel`` and ``req_queue``, unchanged
since commit cb16d06), one rule firing per core clock edge.

Model
-----

The model is the 8-bank RTL with traffic confined to slots 0 and 1 of group
0, which lie in banks 0 and 1 at word 0. This is the smallest traffic at
which pops and ingests collide on one bank port while the find can still
choose another bank. Its sizes are listed below.

====================  ====================  ===============================================
Item                  Model                 RTL
====================  ====================  ===============================================
Banks in use          2, one word each      8, 256 words each
Classes               2 (one bitmap macro)  8
Flows                 3                     8,192
Bucket limit          2                     63
Requests outstanding  2                     64
Held buckets          4 per bank            4 per bank
Select table          2 entries             6 entries
Link write buffer     4 entries, 1 macro    4 entries on each of 4 macros
Skid buffer           2 entries             2 entries
====================  ====================  ===============================================

At this size the select table never holds more than one entry per class, so
2 entries behave exactly as 6. Each bank holds at most 2 buckets, so its 4
held buckets never run out.

The model follows the RTL cycle by cycle in these parts: the find over the
table with the buckets of R and P4 left out, the speculative pop and its
cancel at the bank, the late count, ``bank_taken`` and the bank's pop hold,
the binding of a request at P4, the held buckets with write-through, hold
and read-modify-write, the reserve in the full flag, the pending head and
its fill at age 2 with the bypass into a pick, the turns between pops and
ingests, the skid head's retry, the link claims behind ``link_ok``, the link
port with fills, writes, forwarding and the starved pause, the bitmap set
and its forwarding into a loaded word, the table's fetch, retire, replace,
write-back and hold-back, and the release of a group one cycle after its
write-back.

Decisions
---------

The following choices were made in writing the model.

* ``now_slot`` is fixed and every slot is due. The group change, the
  reload, the overrun count and the horizon reject are left out, so the
  summary flops play no part and are not modelled.
* Every flow lies on one link macro, which gives the most port contention.
  The fold of the flow number is not modelled.
* The skid buffer is a queue without pointers, and ``set_match`` is formed
  in the cycle of the set. Both are equivalent to the RTL for every valid
  entry.
* The reject queue is not modelled. A full-bucket reject frees its flow at
  E5, and the ingest ready flag follows the skid count only.
* A handle is recorded only as written or not. The link word of a flow is
  made undefined when its response leaves, and a write of a flow that is no
  longer listed makes it undefined too, so that a read of a word from an
  earlier ingest is reported as a read of an undefined value.
* Idle fields are undefined: empty buckets, free held buckets and buffer
  entries, idle stages and the registers that the RTL loads in every cycle.
* Rumur's liveness check was tried as "every flow can leave" on an earlier
  version of the model. The state search of 844,476 states finished in
  107 s, but after another 190 s fewer than 20% of the liveness constraints
  were proved, so it was replaced by a bounded progress counter.
* The bitmap read register is made undefined while no fetch is in flight.
  This took the base model from 909,749 to 337,735 states.

Properties
----------

The properties of the model are listed below.

==========  ====================================================================
Property    Check
==========  ====================================================================
Ownership   a flow is listed in at most one reference bucket, is picked only
            while listed, and is in exactly one of P5 to P7 while popped
Data        each bucket's count, head and tail match the reference, the
            handle of a response was written by the flow's last ingest, and
            every link word, head and tail that is read is defined
Order       each pop takes the head of its reference bucket, and a pop is
            bound only to a waiting request
Capacity    a changed bucket always finds a free held bucket, and an ingest
            always finds room in the link write buffer and the skid buffer
Visibility  a response never comes from a bucket ranked below one whose head
            was accepted 32 or more edges earlier (the testbench's rule)
Progress    a request never waits 24 edges beside a listed flow without a pop
Deadlock    from every state some rule firing changes the state
==========  ====================================================================

In the base model the limit was lowered until it failed, with the same
model and the constant replaced outside the make targets. It fails at 7
edges (34,859 states, 2 s) and passes at 8, 10 and 13 (337,735 states each),
so a request waits at most 7 edges beside a listed flow without a pop at
that size. The variants were not run at the lower limits, so the model keeps
24.

Results
-------

The runs were made with Rumur 2025.02.02 (stuttering deadlock detection, 2
threads) and ``gcc -O2 -mcx16`` by ``make -k model`` on the working tree of
commit 966bec7, with a limit of 300 s for each verifier. The target was run
twice. The first run (572 s) ended in an error on the late-count hazard run
described below. The hazard run was then moved to the visibility check, and
the second run rebuilt the variants and hazard runs (411 s) and ended
without error. The base model and the ring model, whose files did not
change, keep their results from the first run. The results are listed
below.

==================  ==================================  =========  ========  ===============
Run                 Change from the base model          States     Time (s)  Result
==================  ==================================  =========  ========  ===============
bank_pipeline       none                                337,735    42        no error found
bank_table_one      1 table entry                       151,713    13        no error found
bank_held_two       2 held buckets per bank             291,531    27        no error found
bank_visibility     visibility watch, 2 flows           230,445    15        no error found
ring_handshake      (unchanged model)                   94,640     19        no error found
==================  ==================================  =========  ========  ===============

Reach was probed outside the make targets by adding one assertion that a
condition never holds and running until it failed. The variant with one table entry reaches the
retire of a worse entry by a better group (``replace``), but never reaches
the hold-back after 8 cycles of inversion (no error in 15 s), so the
hold-back is not checked by any run. The variant with two held buckets
reaches the full flag and the read-modify-write that the full flag forces,
with its pop hold.

Visibility
----------

The visibility check watches one ingest, chosen freely at its acceptance,
and reports a response taken from a lower bucket while the watched flow heads
a better bucket and was accepted at least the bound's number of edges
earlier. A run that passes at one bound therefore passes at every larger
bound, and a pair of runs brackets the longest wait at one size. The runs
are listed below. The runs with 3 flows take longer than the 300 s of
``make model`` and are made by ``make model-long`` (limit 900 s), which took
804 s in all.

=====  =====  =========  ========  ===========================================
Flows  Bound  States     Time (s)  Result
=====  =====  =========  ========  ===========================================
2      32     230,445    15        no error found (``bank_visibility``)
2      13     73,295     4         no error found
2      12     12,447     1         lower bucket served, trace of 14 edges
3      32     5,964,247  483       no error found (``bank_visibility_three``)
3      15     2,838,601  238       no error found (``bank_visibility_fifteen``)
3      14     2,093,730  200       lower bucket served, trace of 29 edges
=====  =====  =========  ========  ===========================================

At the model's size a bucket head is therefore never passed over once it has
waited 15 edges with 3 flows, or 13 edges with 2, against the bound of 32.
In the trace at 14 edges a class 1 flow is accepted while two class 0 pops
of the same slot are in flight, and a class 0 response leaves 14 edges after
the acceptance. The runs at bounds 12, 13 and 14 were made from the same
model by replacing the constants in the same way, outside the make targets.
Because any ingest may be the one watched, each run covers every flow. The
proof holds only at the model's size (2 banks, 2 classes, 3 flows, 2
requests, one group, ``now_slot`` fixed). The design's estimate of about
23 cycles under load, with bank conflicts from 8 banks, 6 table entries and
64 requests, is not covered.

Hazard runs
-----------

Each hazard run turns off one feature of the RTL and must fail, which shows
that the properties see the hazard that the feature removes. The results of
the second ``make model`` run are listed below. The state count at an error
depends on the order in which the two threads explore.

======================  ==================================================  =======  =====
Run                     Error reported                                      States   Edges
======================  ==================================================  =======  =====
bank_no_fill_bypass     pop of a bucket whose head is pending               22,664   14
bank_no_forward         read of undefined value in ``forwarded.next``       55,402   13
bank_no_cancel          popped flows are in exactly one pop stage (failed)  58,724   12
bank_no_late_count      response from a lower bucket after the bound        711,627  17
======================  ==================================================  =======  =====

The late-count run was first made on the base model, where it found no
error (338,831 states, 38 s). Without that gate a pop is found behind a pop
at P4 whose bucket would still rank first and keeps flows, so the new pop
takes a worse bucket while the better one still holds a flow. No property
of the base model looks at rank, and the visibility check needs 3 flows to
build the case, so the run is now made on the visibility check with 3 flows
and a bound of 15, which the design meets. The base model still does not see
this hazard.

No error was found in the RTL, so there is no counterexample to turn into a
bench test.

Not checked
-----------

The following parts of the design are left out of every run.

* Group changes, the window move, the reload and the overrun count.
* Horizon rejects, the reject queue and its flow control.
* More than one word per bank, so a read-modify-write never meets another
  word, and the 4-bank stack of two macros behind one port.
* Held buckets running out with more buckets than entries (at least 5
  buckets in one bank), which is where the reserve in the full flag matters.
* The link macro fold and traffic on more than one link macro.
* The core reset, the sweep and the register ring.
