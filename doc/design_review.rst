===============================
 Canalo-SCH Plan Review Record
===============================

.. sectnum::

Findings
========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time later. Each reviewer worked
concrete cases through the plan and reported only faults shown by a failing
case. The findings of the first review are R1 to R11 and those of the second
S1 to S5. D1 to D9 were found while the specification, the cycle model and
the two Murphi models were written, which are described in the Canalo-SCH
Specification and Physical Plan, sections 5 and 6. The design was then built
with a different scheduling core, and its changes are reviewed in section 2.
The registered-crossing pipeline of Release 2.0 is reviewed in section 3,
the registered turn claims in section 4, the group stops and link port
order in section 5, and the link buffer depth, bitmap hold and stops across
groups in section 6.
Covering tests are runs of the testbench ``tb/canalo_sch_tb.sv``
(``+test=NAME``), and a case marked planned is not yet in its run.

The findings, their fixes and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 32 21

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After a core reset an ingest read a stale bucket count: a false cause-1 reject, or a flow appended behind a stale tail and lost
     - high
     - A sweep zeroes every calendar and bitmap word after a core reset, with the ports not ready for its 256 cycles. Count 0 means empty
     - test=core_reset
   * - R2
     - A class whose current group held only future slots was selected, the find missed, and one request took 11 cycles
     - high
     - Current-group words in flops, masked to the slots at or before ``now_slot``
     - test=latency
   * - R3
     - The E2 bank grant could not see a pop granted the same bank on the same edge, so both latched one port
     - high
     - Banks arbitrate in the find cycle with the pop as a late select. The pop wins and the ingest retries from E3. The design keeps the late select and takes turns (A7)
     - test=collide, test=workload
   * - R4
     - A squash returned only the squashed pop to the queue, so later requests overtook earlier ones when the calendar emptied
     - medium
     - Every younger pop is squashed too, entries retire at P5, and the queue rewinds to the oldest squashed entry. The design has no squash (A4)
     - test=collide
   * - R5
     - Pops clear and ingests set bits in one bitmap macro, up to 1.4 writes a cycle on one write port
     - medium
     - A write-combining register per bitmap macro, and a later set wins over an earlier clear. The design merges clears in the select table and writes sets through the bit mask (A2)
     - test=workload, test=collide
   * - R6
     - A reset of one domain alone broke the toggle handshake, with replayed or lost writes and spurious accesses
     - high
     - Replaced by the four-phase handshake of S2
     - test=core_reset, test=ring_reset, ring handshake model
   * - R7
     - The kit's fakeram7 models OR each write into the word, so a count of 1 written over 2 reads back as 3
     - high
     - Overwrite models of all four macro types
     - test=same_bucket
   * - R8
     - A ring frame could not wait for the core, had no error code, and a second frame to a busy node was lost
     - medium
     - 2-bit status, one access in flight, posted writes, and reads answered busy and later done
     - test=core_reset, test=ring_reset, test=limits
   * - R9
     - Back-to-back pops from one bucket needed a read and a write each on a single-port bank (0.5 a cycle), and a dropped write-back left a stale head
     - medium
     - Held words, merged write-backs, and the find held when held words run out. The design has held buckets with write-through (A5) and same-bucket chaining (A6)
     - test=same_bucket, bank pipeline model
   * - R10
     - The size check passes up to 144,000 synthesized cells, three times the planned 48,000
     - medium
     - The planned count is corrected to the 8-bank synthesis, 58,000 cells, so the size check bars at 87,000. ``CALENDAR_BANKS`` stays the setting that moves the count
     - run record "Calendar bank count from the first synthesis"
   * - R11
     - The floorplan's x ranges filled the outline with no room for halos, and one channel held four bank pipelines and 1,068 hold buffers
     - medium
     - Port registers in the row corners, 26 um bank channels, and macros placed by query from the die size
     - trial placement, floorplan check in CI
   * - S1
     - Each group that empties squashes three pops, so one due bucket per group runs at 0.25 a cycle. Ingests to due buckets reopen drained groups, and the workload then falls to about 0.72
     - high
     - Fixed by the select table (A1), which skips groups already fetched and keeps their words ahead of the find. The sparse run reaches 1000 per mille and the workload 944 per mille at 8 banks
     - test=sparse, test=workload
   * - S2
     - A ring reset while the core finishes an access started a second access, and at power-up the toggles never got a defined value
     - high
     - Four-phase handshake with ``req`` and ``ack`` reset to 0, and no new access until ``ack`` has been low for 4 ring cycles
     - test=core_reset, test=ring_reset, ring handshake model
   * - S3
     - A read cut by a core reset later returned data that was never loaded, with status done
     - high
     - An outcome bit travels with ``ack``, and an aborted read is answered error once
     - test=core_reset, test=ring_reset, ring handshake model
   * - S4
     - A read after a write to the same register returned the value from before the write
     - medium
     - A write, or a read of another address, discards the held result
     - test=limits, reference model
   * - S5
     - With horizon 10 and ``now_slot`` 64, slot 100 was accepted as late
     - medium
     - Late only in the 15 older groups, or at or before ``now_slot`` in the current group
     - test=limits, reference model
   * - D1
     - A bit set by an ingest in the cycle before a group change is still in the write-combining register when the new current-group word is reloaded, so the bucket stays invisible until its group stops being current
     - medium
     - The reload merges the write-combining register and the sets and clears of its own cycle. The design has no such register and merges sets that land during any bitmap read into the loaded word
     - test=wrap
   * - D2
     - A bitmap set that waits behind a link stall lands after a pop has emptied the bucket. The bit then stays set on an empty bucket, and every pop to that group is squashed for ever
     - high
     - Sets and clears of one bucket are applied in pick order, and a set never waits for a link port. In the design an ingest asks for its bank only when the link buffers have room, so its set is never delayed after the pick
     - test=random
   * - D3
     - Pops to one bank on every cycle (one due flow in each slot of one bank) keep an ingest to that bank in E3 for over 100 cycles, past the 32-cycle visibility bound, and block the ingests behind it
     - medium
     - An ingest that has lost its bank 4 times takes it ahead of the pop, whose find holds for one cycle. The design takes turns after one loss (A7)
     - test=collide
   * - D4
     - Pops on one bucket two cycles apart: the second pick reads the head on the edge on which the first pop's head update is written, takes the dispatched flow again and loses the next one
     - high
     - The P7 head update is bypassed into a pick on the same edge
     - bank pipeline model and its hazard run bank_no_fill_bypass, test=same_bucket
   * - D5
     - With a write-back offset of 2, the held word is released before the pop's head update arrives from the link read, and the next pop takes the same flow again
     - high
     - Offset at least 3, with the head update bypassed into the write data at 3. The design has no write-back offset, and a pending head keeps its bucket held until the link word returns (A5)
     - test=same_bucket. The bank model of the RTL has no write-back offset to model
   * - D6
     - An append to a one-flow bucket on the edge of a request: the pop reads the old tail's link word while its new next pointer is still in E5 to E7, and the next pop takes a stale flow
     - high
     - Old-tail writes are forwarded to link reads from E5 until written at E7
     - bank pipeline model and its hazard run bank_no_forward, test=same_bucket
   * - D7
     - A core reset of 13 core cycles or less ends before the ring node sees it. The node starts a read, aborts it on the late indication, starts another read and takes the first read's late ``ack`` as the answer, with the other read's data
     - high
     - The core holds its in-reset indication for at least 16 core cycles and until ``req`` is seen low. The model passes from 14
     - ring handshake model, test=core_reset (planned: shortest core reset during a read, then reads of two addresses)
   * - D8
     - Horizon rejects decided at E2 and full rejects at E4 leave out of acceptance order when a full reject is followed by a horizon reject
     - low
     - A horizon reject waits until no older ingest is between grant and pick (A11)
     - test=limits
   * - D9
     - A jump of ``now_slot`` over several groups left the overrun count undefined, and the ring node's answer during its reset guard was not given
     - low
     - The datasheet answers busy during the guard, and counts the groups of the old window that are not in the new one (A15, C2)
     - test=wrap, test=ring_reset, reference model

Changes of the Built Design
===========================

The scheduling core was built with a different select and bank pipeline from
the plan's. Each change is listed with the case that led to it or that was
worked through against it. "None found" is given only where a concrete case
was worked through, and a change without one says so.

The changed design was reviewed once more by reading the RTL and running a
port-level testbench that is not part of the repository, at 8 and at 4
banks, with 20,000 to 30,000 cycles a run and a scoreboard of order,
ownership, due state and the 32-cycle visibility bound. Its findings are C1
and C2, and its stress runs are cited where they cover a change. The
rows T1 to T5 are changes of the later timing work on the core, which the
review did not see. The rows of this section describe the design of
Release 1.1, which section 3 changes in part.

The changes and their status are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 22 32 20 21

   * - Id
     - Change
     - Case
     - Result
     - Covered by
   * - A1
     - The select fetches one bitmap word a cycle into a 6-entry table, skipping groups already fetched, and the find works on the table
     - S1: one due bucket per group ran at 0.25 a cycle with the plan's select
     - fixed, sparse 1000 per mille at 8 banks
     - test=sparse, test=workload
   * - A2
     - Pop clears are merged in the table entry and written when it leaves the table. Ingest sets go straight to the macro through the bit mask
     - An ingest sets a bit in a group whose entry is written back in the same cycle to the same macro. The set takes the port, the write-back waits one cycle, and the written word contains the set
     - none found
     - test=random, test=workload
   * - A3
     - When a group outside the table has outranked a usable entry for 8 cycles, entries below it are held back from the next cycle until it is fetched (9 cycles in all since the re-timing of commit cb16d06)
     - One or two due slots in each of 16 groups, with groups emptying and refilling and bitmap write-backs against sets. No order or visibility error at 8 or 4 banks
     - none found
     - test=random, visibility check of every run
   * - A4
     - No squash. A request waits at issue until the find has a bucket, and the queue head waits behind it. Replaced by T1 and T3
     - The calendar empties with three requests in flight. The oldest waits at issue, the others stay in order behind it, and R4 cannot occur
     - none found
     - test=collide
   * - A5
     - Up to 4 single held buckets per bank instead of held words. A changed bucket is written through when the port is free, else held and written later by a read-modify-write. A pop that leaves flows keeps its head pending until the link word returns
     - Two slots of one bank in every class, with ingests on 95% of cycles. Long same-bucket chains race appends, held buckets run out, heads are pending and read-modify-writes are cut by pops. No error at 8 or 4 banks
     - none found
     - test=same_bucket, test=collide, test=random
   * - A6
     - A pop behind a pop of the same bucket takes its head from the earlier pop's link read, from the macro output or from the P7 register. Removed by T2
     - Twenty pops of one bucket on consecutive cycles
     - 20 responses in 20 cycles before T2, 58 cycles after
     - test=same_bucket
   * - A7
     - Pops and ingests take turns on a contended bank, after one lost grant instead of four
     - D3: pops to one bank on every cycle kept an ingest out past the visibility bound
     - fixed
     - test=collide
   * - A8
     - The find pauses when pop reads have kept a link write buffer waiting for three cycles
     - Heads that all lie on one link macro take its port on every cycle, the write buffer never drains, and ingests wait for buffer room without limit
     - fixed
     - no directed run
   * - A9
     - Link macro is the XOR fold of the flow number instead of ``flow[1:0]``
     - A numbering in which every flow of one class shares ``flow[1:0]`` put all accesses of that class on one macro and starved its ingests. Flows 0, 5, 10 and 15 still share macro 0 under the fold
     - fixed for strides, open for folded patterns (rate only, no fault of function)
     - no directed run
   * - A10
     - Visibility rests on an estimate of 14 cycles to reach the calendar plus the 9-cycle hold-back
     - No proof that a chain of bank conflicts cannot delay a grant beyond the bound of 32 cycles. The review's scoreboard never saw the bound broken
     - proven at the Murphi model's size only (2 banks in use, 2 classes, 3 flows, 2 requests, longest wait 15 cycles); at the design's size it rests on simulation
     - visibility check of every run, Murphi bank_visibility runs
   * - A11
     - A horizon reject waits until no older ingest is between grant and pick, so rejects leave in ingest order
     - D8: a full reject followed by a horizon reject left out of order
     - fixed
     - test=limits
   * - A12
     - Port ready and valid outputs and the port input registers see ``core_rst_n`` directly. The reject queue is cleared by the pin
     - The plan let transfers in the two cycles after reset assertion be lost. The ports are now quiet from the first edge, and an ingest or request offered at that edge is not taken even with ready at 1 (datasheet section 7.1)
     - fixed
     - test=core_reset
   * - A13
     - ``STATUS`` bits 14:8 also count a request in the input register and one waiting at issue
     - No fault. The count now covers every request that has not found a bucket, and the datasheet gives its range of 0 to 65
     - visible change, in the datasheet of Release 1.1. In Release 2.0 the count leaves out the request input register and reaches 64
     - no run reads these bits
   * - A14
     - Counter 0x15 counts stall cycles at issue in place of squashes
     - Before the timing work the RTL tied the counter's event to 0, and every run printed ``squash 0``, including runs in which requests wait with nothing due. The event is now ``ev_issue_stall``, and the workload run counts 1,595
     - fixed
     - no run checks the value
   * - A15
     - After a change of group the window walked forward one group a cycle to the new group, counting overruns at each step
     - A class 7 flow in group 3 and ``now_slot`` moved from group 0 to group 20. The walk passed group 3 out of the window and counted class 7 once although group 3 was never due in between
     - fixed (see C2): the window now moves straight to the new group
     - reference model (``test_overrun_on_jumps``), the testbench leaves the count open after jumps
   * - C1
     - Finding of the changed design, severity high
     - A bank's held-bucket compare (``hit``) feeds ``full`` and ``pick_last`` in the same cycle, which select the find's pop, which is the last select of every bank's macro enable, write and address. The first placement failed by 411.7 ps on a path from one bank's ``op_address`` through 40 cells to the neighbouring bank's ``we_in``
     - addressed by T1, where the find ends at the issue register and the count reaches only registers of the centre. Synthesis slack of the find path is +19.1 ps, and no placement of the new RTL has been run
     - timing at placement, path from each bank's ``op_address`` and held entries to every other bank's macro pins
   * - C2
     - Finding of the changed design, severity medium
     - The window walk of A15 counts future groups after a backward change or an advance of more than 16 groups (``now_slot`` from 700 to 636 counted 11 where the old rule gave 1, and to 1980 counted 5 where it gave 1). A backward change by one group stopped responses for 47 cycles
     - fixed in ``summary_sel``: at a change of group the groups of the old window that are not in the new one are latched, counted one a cycle, and the window is then loaded with the new group directly, so the pause is one cycle a leaving group plus the reload
     - reference model (``test_overrun_leaving_groups_from_group_10`` expects 1, 1, 0 and 0); no bench run drives these jumps yet
   * - T1
     - Timing work. A pop leaves for its bank from an issue register R. The find leaves out the buckets of R and P4, a pop that depends on their counts is speculative, and a pop found wrong is cancelled at its bank by a registered ``pop_cancel``
     - C1, the bank-to-bank path through the find. A cancelled pop has taken no request, so order is kept without a replay
     - synthesis only, no placement yet
     - test=random, test=collide, test=workload
   * - T2
     - Timing work. Pops of one bucket are at least three cycles apart, and the link-to-link forward is removed
     - The same-bucket chain crossed the block from one link macro to another in one cycle. A single deep bucket is now served at one flow every three cycles, which the rate requirement allows because it asks for one dispatch a cycle only when banks differ
     - 20 pops of one bucket in 58 cycles
     - test=same_bucket
   * - T3
     - Timing work. A request is bound at P5, P3 and P8 are removed, and the latency falls from 8 to 6 cycles
     - No case worked through beyond the testbench runs
     - unreviewed
     - test=latency
   * - T4
     - Timing work. The ingest grant is computed on both sides, a bank reports full one held bucket earlier, raises its pop hold when a forced read-modify-write starts, and the find sends no second pop in a row to a bank where an ingest waits
     - Without the last rule a flow accepted 35 cycles before a response was not yet visible to the find, past the bound of 32
     - fixed, workload rate 944 fell to 924 per mille
     - test=collide, test=workload
   * - T5
     - Timing work. The summary select finds the first group of each class one-hot by a prefix OR and picks the class by a one-hot AND-OR. Each table entry decides from the candidates whether it is outranked, and the worst entry is found one-hot by pairwise key compares, so the replace no longer waits for the best key
     - The worst setup path from placement on, ``u_summary_sel.current_onehot[12]`` to ``table_retiring`` with 1,108 ps of data path against the 1,111 ps period after route, ran through the best key into the replace compare. A first version widened an entry's 4-bit offset to 6 bits before inverting it, and the runs sparse and random with seed 3 failed on dispatch order
     - fixed in the RTL and proved equivalent to the select of commit cb16d06. Placed, the group has +5.9 ps against -26.0 ps (runs/route_select.rst)
     - equivalence proof (``make proof-summary-sel``), every testbench run


Registered Crossings
====================

The pipeline was changed so that every long bus is wire between registers
held in their regions (Canalo-SCH Specification and Physical Plan, section
3). The change was reviewed before design work by independent reads of the
requirements, the plan and the pipeline as built, on ordinary operation, on
limits and mode changes, and on the budgets. Its findings are R12 to R17.
The rows X1 to X6 are decisions taken while the specification, the cycle
model, the bank pipeline model and the RTL were written. The pipeline is the
RTL of this repository, and a covering case named ``case`` in a run is a
case inside that testbench run.

The findings and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 32 21

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R12
     - Bucket B holds F1 and F2, and C, D, E one flow each. Pops of C, D and E issued on the guess that B empties picked their buckets before B's count reached the centre, and a cancel then lost the flows of C and D
     - high
     - A pop found while older pops are in flight is provisional. Its bank keeps the popped head as an undo copy for three edges after the pick and holds the bucket from write-back and clear. A live pop whose bucket kept flows squashes every younger pop in flight, the squash reaches every bank, and a request is bound only in F
     - case ``kept_bucket_order`` in test=latency, Murphi bank model (hazard runs ``bank_no_undo`` and ``bank_no_squash``)
   * - R13
     - With the head fill sent from the centre, the head reached the bank one cycle after the next pick of the same bucket, which took the old head again: F1 dispatched twice, F2 lost
     - high
     - P7 is registered in its link channel after the select of its two macros and the write merge, and drives a fill register in every bank channel at t+7, bypassed into the pick. A held bucket takes a fill only four edges after its pick
     - test=same_bucket, case ``pops_meet_ingest`` in test=same_bucket, Murphi hazard run ``bank_fill_any_age``
   * - R14
     - The response register could not be fed from the link macro pins under the crossing rule
     - medium
     - The response is loaded from P7 and from the confirm register W, with a two-way west and east select inside its station. Latency 9 cycles, at the bound
     - test=latency, bus report segment ``link_word``
   * - R15
     - A class 7 ingest to bank b while class 7 pops run back to back on b, with the table full of settled groups, reached the select too late for the 32-cycle bound
     - medium
     - A skid head that has waited goes ahead of the pops on its bank and leaves them one turn after 7. A due skid head that has waited 7 cycles stops the pops that rank below its bucket (the lower classes, and its class from its group on), and every pop on its bank, until its set, and 10 cycles more after a set into an empty bucket. Ingest credits (8) are held back while 5 ingests wait, and while 2 wait in the 8 cycles after the head found its bank full. Horizon rejects do not hold the skid, and the find waits for the bucket of the skid head. The delay is derived in section 4.10 of the plan
     - cases ``turns_on_one_bank`` and ``due_busy_bank`` in test=collide, visibility check of every run, Murphi visibility model
   * - R16
     - Two full-bucket rejects to different banks left out of acceptance order when the first lost its port to a pop
     - medium
     - No ingest waits at its bank. An ingest issues only when its bank takes it at once, takes four edges from I to G, and horizon rejects pass through the same stages, so rejects leave in acceptance order without a reorder buffer (X2)
     - case ``rejects_across_banks`` in test=limits
   * - R17
     - Entries written back at a group change or a retire kept the bits of buckets whose pops had not yet reported, and a later pop read count 0
     - high
     - An entry is written back only while no pop of it is in R to P5, the clear of a pop in F is merged into the word written back in that cycle, and the find drains at a group change
     - case ``pops_across_changes`` in test=wrap
   * - X1
     - The squash of R12 marks no pop with the pop it depends on. Every younger pop in flight is squashed when a live pop's bucket keeps flows
     - low
     - Decision. Marking needs a rank compare against four pops in flight on the find's path, and in the workload no pop is squashed. A bucket that keeps flows costs four cycles
     - test=latency, test=random
   * - X2
     - The plan's reorder buffer for rejects (R16)
     - low
     - Not built, see R16. Order follows from the fixed ingest latency
     - case ``rejects_across_banks`` in test=limits
   * - X3
     - An ingest to a deep bucket that is popped every few cycles found a pop of its bucket in flight at every try and held the skid until the bucket emptied
     - medium
     - The find waits rather than issue a pop to the skid head's bucket
     - case ``pops_meet_ingest`` in test=same_bucket
   * - X4
     - With the link claims counted only from I to G, the free counts that the centre sees, two edges old, missed the writes of two ingests, and a buffer overflowed with every flow on one link macro
     - high
     - The claims are counted until the writes show in the free counts the centre holds
     - cycle model, link buffer table
   * - X5
     - A horizon reject that waited for the ingests ahead of it to resolve held the skid, and one ingest in four past the horizon cut ingests to 0.444 a cycle
     - medium
     - A horizon reject passes through I to G without a bank command and is pushed at G
     - cycle model, case ``rejects_across_banks`` in test=limits
   * - X6
     - In the cycle model a bank that receives a command every other cycle writes no bucket back, because its write-through rules need the cycle after the pick free. Pops alternating between two banks run at 0.540 a cycle there
     - low
     - The RTL writes through in the pick cycle, which needs only that cycle free of a command to the same macro, and a bank with a command every other cycle has it free. The rate of the RTL on two banks taken in turn has not been measured
     - cycle model, two-bank case

Registered Turn Claims
======================

The bank claims of the skid head, the class stops of late ingests and the
bucket held for the head were moved into registers, so that the find no
longer reads the skid head in the cycle in which the previous find selects
it (plan, section 4.4). The change was reviewed by a reader who had no part
in it, with the requirements, the plan and the RTL, working cases through it
cycle by cycle and trying them on the testbench. Y1 was already in the
design before the change. The findings and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 32 21

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Y1
     - Four appends wait in turn for link room, then a horizon reject and a class 7 due ingest follow. When the reject is the skid head, it is never late, the stop of the waiting due classes lapses for a cycle, and a class 6 pop answers 32 edges after the class 7 ingest was accepted
     - high
     - A due ingest that has waited ``AGE_LIMIT`` cycles stops the buckets below it wherever it waits in the skid, with a kept late mark per skid entry
     - case ``due_behind_link_wait`` with one reject in test=collide (fails on the RTL before the fix)
   * - Y2
     - The yield turn was counted against the claim of the next cycle as well, so a head lost three turns where the plan's table allows two
     - low
     - The yield is decided for the cycle in which the count stands at ``YIELD_AFTER``, so exactly that cycle goes without a claim
     - table of waits in the plan, test=collide
   * - Y3
     - A claim kept by a head that cannot issue keeps pops off its bank. Over a run of test=workload the best bucket sat on such a bank in 156 cycles
     - low
     - The claim is not kept while the head waits for link room, the only long wait that does not also stop pops of the bank. It is kept through a full bank, a pop of the head's bucket and a bitmap hold, because a busy bank could otherwise give every cycle with room to pops
     - test=workload, case ``due_busy_bank`` in test=collide
   * - Y4
     - The plan said that the find runs for one cycle at the start of each new link wait. With the all-ones claim registered after the registered ``link_wait`` it runs for two
     - low
     - Plan corrected. The classes of the waiting due ingests are stopped in both cycles
     - case ``due_behind_link_wait`` in test=collide

The reader also worked the following through and found them sound: no pop
and ingest reach one bank in one cycle, claims and holds never outlive their
head, the stop of a late due head reaches the find in cycle (9, 10) and the
last lower pop answers at 16, a late head followed by another late head,
the due flag set by ``now_slot`` while an ingest waits, a head that loses a
bounded number of turns, and the register copies of the same change. The
4-bank build and the formal miters were not part of the review.

Group Stops and Link Port Order
===============================

Two changes were reviewed by a reader who had no part in them, with the
RTL, the plan and the datasheet, working cases through them cycle by cycle
and trying them on the testbench and on the link port alone. The stop of a
late due ingest now covers only the buckets that rank below it (plan,
section 4.5), and the link port writes a buffered entry ahead of an old
tail's read and writes a new word at once on any idle port (section 4.7).
The findings and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 32 21

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - One link port with a pop read on every even cycle and a new word on every even cycle. Each idle cycle writes the previous new word, so an old tail's read never takes the port, and its entry stays taken, lowering the free count that the claims see. Over random traffic an old tail's entry waited up to 158 cycles, against 16 with the old order
     - low
     - An old tail's read that has lost three free port cycles to writes goes ahead of the next write (``fill_lost``)
     - full-rate case in test=workload, test=collide
   * - L2
     - The datasheet and the plan still gave the stop of the lower classes whole and the old port order
     - low
     - Datasheet section 4, plan sections 4.5, 4.7 and 4.10 and the review row R15 corrected
     - none, text only
   * - L3
     - The Murphi bank model gave the old port order and had no direct write of a new word, so its link runs did not describe the RTL
     - low
     - The model's port schedule follows the RTL, with the direct write and the three-cycle limit of L1
     - ``make model``

The reader also worked the following through and found them sound: the
modulo-32 group compare, because the table is fetched only while the find
runs and holds only the 16 due groups, a move or jump of ``now_slot`` and a
stop group that leaves the window, two late ingests of one class in
different groups, a tail in another group, the hand-over of the stop from
the skid through I to G to the tail, a direct write against a buffered
write to the same address, a flow ingested again while an entry of its
previous list is still buffered, and forwarding to a pop read. A testbench
monitor counted 34 to 125 pops per run from older groups of a stopped class
and 0 to 320 direct writes into a non-empty buffer. A random test of one
link port against a word model checked about 270,000 pop reads without a
mismatch. The 4-bank build, the formal miters and the timing of the new
direct-write compare were not part of the review.

Link Buffer Depth, Bitmap Hold and Stops Across Groups
======================================================

Two rate faults were found by testbench cases written for them, and their
fixes were reviewed by a reader who had only the requirements and the plan.
The link write buffers now hold 16 entries, the skid head yields the bitmap
port to a write-back after four losses in a row, and late ingests of one
class in several groups stop that class from the oldest of them (plan,
sections 4.5 and 4.7). The layout of the changed RTL showed one more fault
(P6). The findings and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 32 21

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Full-rate input with about one ingest in five joining a bucket that holds flows: the ingest was held on up to 8 of 1,500 edges in 11 of 12 starts at 4 and 8 banks. The link claims reach 14 entries of one macro on an empty buffer against 12, and after two bitmap holds in a row the head also waited for the port
     - medium
     - ``LINK_ENTRIES`` 16 and ``HOLD_LOSSES`` 4. No start of the default draw held an ingest (20 starts, 10 at each bank count), and other draws held 3 edges in 40 starts
     - full-rate case in test=workload (six starts), ``make bench-rate-test``
   * - P2
     - Class 7 due ingests for one busy bank in groups 14 and 15 at 8 banks: both groups turned late, the class was stopped whole beside every lower class, and no bank could be popped, 730 to 902 dispatches per mille
     - medium
     - Only the highest late class is stopped in part, from its oldest late group, and every lower class whole
     - two-group case in test=collide, ``make bench-rate-test``
   * - P3
     - A tail whose group lies 16 groups back after a move of ``now_slot`` would leave a stop group outside the window, so the modulo-32 compare would let newer groups of its class pass
     - medium
     - None needed in the RTL: the stop group is taken in every cycle from the age of each late group, and an age over 15 counts as 15, so the stop covers every due group of the class. The plan now states this. A bucket that leaves the window is an overrun under the datasheet and is outside the bound
     - none, text only
   * - P4
     - The plan gave 12 as the largest claim in one link macro on an empty buffer, while the ingest one edge past G, taken off the count as it is registered, adds 2, for 14
     - low
     - Plan sections 4.7 and 5 corrected to 14, leaving 2 entries for waiting writes
     - none, text only
   * - P5
     - After four holds the sets of the five ingests between I and the set stage still take the port, so a write-back can lose 9 port cycles and a head of its macro waits up to 6, not 1
     - low
     - Plan section 4.5 and the wait table corrected. The rate runs show no loss, and a wait of 6 keeps the visibility bound, since a longer one makes the head late
     - full-rate and busy-bank cases, test=workload and test=collide
   * - P6
     - Layout of the final RTL: the new stop computes ``stop_group`` through about 25 levels (late flags of 15 sources, top class, its ages, a subtraction), and placement pulled the find and the select apart around it, -240.7 ps against -32.2 ps for the same RTL with the earlier stop
     - high
     - Not made in this release: a shallower form of the same rule, with each source's age kept in a register or the top class and its oldest group found a cycle apart, inside the visibility bound
     - placements of ``runs/port_rates.rst``, section Layout

The reader also worked the following through and found them sound: two
late ingests of the top class in different groups, a late lower class in an
older group than the top class's, an oldest late ingest that appends to a
bucket holding flows, the merge of two tails, a tail beside a late skid
ingest, ``now_slot`` moving while ingests wait, the link claims of rejects,
merged and direct writes, write-backs pending on two bitmap macros, and a
group change with six entries on one macro.

Cases Found Sound
=================

The reviews also worked the following cases through and found them sound:
the same-bucket link chain with an old-tail write pending, the word merge of
two classes of one slot, the latency with nothing squashed, the port budgets
against the stage table, the tight loops at SS with OCV, the outline
arithmetic, the pin counts per edge, east-west routing over the band on M6,
and the limits against the requirements.
