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
Specification and Physical Plan, sections 4 and 5. Covering tests are runs of
the testbench ``tb/canalo_sch_tb.sv`` (``+test=NAME``), and a run marked
planned does not contain the case yet.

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
     - test=reset_sweep
   * - R2
     - A class whose current group held only future slots was selected, the find missed, and one request took 11 cycles
     - high
     - Current-group words in flops, masked to the slots at or before ``now_slot``
     - test=latency
   * - R3
     - The E2 bank grant could not see a pop granted the same bank on the same edge, so both latched one port
     - high
     - Banks arbitrate in the find cycle with the pop as a late select. The pop wins and the ingest retries from E3
     - test=bank_collide, test=workload
   * - R4
     - A squash returned only the squashed pop to the queue, so later requests overtook earlier ones when the calendar emptied
     - medium
     - Every younger pop is squashed too, entries retire at P5, and the queue rewinds to the oldest squashed entry
     - test=drain_order
   * - R5
     - Pops clear and ingests set bits in one bitmap macro, up to 1.4 writes a cycle on one write port
     - medium
     - A write-combining register per bitmap macro, and a later set wins over an earlier clear
     - cycle model, test=workload, test=bank_collide
   * - R6
     - A reset of one domain alone broke the toggle handshake, with replayed or lost writes and spurious accesses
     - high
     - Replaced by the four-phase handshake of S2
     - test=resets, ring handshake model
   * - R7
     - The kit's fakeram7 models OR each write into the word, so a count of 1 written over 2 reads back as 3
     - high
     - Overwrite models of all four macro types
     - test=same_bucket
   * - R8
     - A ring frame could not wait for the core, had no error code, and a second frame to a busy node was lost
     - medium
     - 2-bit status, one access in flight, posted writes, and reads answered busy and later done
     - test=resets, test=rejects
   * - R9
     - Back-to-back pops from one bucket needed a read and a write each on a single-port bank (0.5 a cycle), and a dropped write-back left a stale head
     - medium
     - Held words, merged write-backs, and the find held when held words run out
     - test=same_bucket, bank pipeline model
   * - R10
     - The size check passes up to 144,000 synthesized cells, three times the planned 48,000
     - medium
     - None. The ceiling guards against runaway synthesis, and the count is held to 48,000 by ``CALENDAR_BANKS``
     - first synthesis count
   * - R11
     - The floorplan's x ranges filled the outline with no room for halos, and one channel held four bank pipelines and 1,068 hold buffers
     - medium
     - Port registers in the row corners, 26 um bank channels, and macros placed by query from the die size
     - trial placement, floorplan check in CI
   * - S1
     - Each group that empties squashes three pops, so one due bucket per group runs at 0.25 a cycle. Ingests to due buckets reopen drained groups, and the workload then falls to about 0.72
     - high
     - The select skips groups already fetched and queues their bitmap words ahead of the find. The plan's pipeline lacks this, and the design's figure comes from the runs
     - cycle model, test=sparse, test=workload
   * - S2
     - A ring reset while the core finishes an access started a second access, and at power-up the toggles never got a defined value
     - high
     - Four-phase handshake with ``req`` and ``ack`` reset to 0, and no new access until ``ack`` has been low for 4 ring cycles
     - test=resets, ring handshake model
   * - S3
     - A read cut by a core reset later returned data that was never loaded, with status done
     - high
     - An outcome bit travels with ``ack``, and an aborted read is answered error once
     - test=resets, ring handshake model
   * - S4
     - A read after a write to the same register returned the value from before the write
     - medium
     - A write, or a read of another address, discards the held result
     - test=rejects, reference model
   * - S5
     - With horizon 10 and ``now_slot`` 64, slot 100 was accepted as late
     - medium
     - Late only in the 15 older groups, or at or before ``now_slot`` in the current group
     - test=rejects, reference model
   * - D1
     - A bit set by an ingest in the cycle before a group change is still in the write-combining register when the new current-group word is reloaded, so the bucket stays invisible until its group stops being current
     - medium
     - The reload merges the write-combining register and the sets and clears of its own cycle
     - test=wrap (planned)
   * - D2
     - A bitmap set that waits behind a link stall lands after a pop has emptied the bucket. The bit then stays set on an empty bucket, and every pop to that group is squashed for ever
     - high
     - Sets and clears of one bucket are applied in pick order, and a set never waits for a link port
     - cycle model, test=random (planned)
   * - D3
     - Pops to one bank on every cycle (one due flow in each slot of one bank) keep an ingest to that bank in E3 for over 100 cycles, past the 32-cycle visibility bound, and block the ingests behind it
     - medium
     - An ingest that has lost its bank 4 times takes it ahead of the pop, whose find holds for one cycle
     - test=bank_collide (planned)
   * - D4
     - Pops on one bucket two cycles apart: the second pick reads the head on the edge on which the first pop's head update is written, takes the dispatched flow again and loses the next one
     - high
     - The P7 head update is bypassed into a pick on the same edge
     - bank pipeline model, test=same_bucket (planned: bucket of two flows, requests two cycles apart)
   * - D5
     - With a write-back offset of 2, the held word is released before the pop's head update arrives from the link read, and the next pop takes the same flow again
     - high
     - Offset at least 3, with the head update bypassed into the write data at 3. The design uses 4
     - bank pipeline model, test=same_bucket (planned: bucket of two flows, two requests 6 cycles apart)
   * - D6
     - An append to a one-flow bucket on the edge of a request: the pop reads the old tail's link word while its new next pointer is still in E5 to E7, and the next pop takes a stale flow
     - high
     - Old-tail writes are forwarded to link reads from E5 until written at E7
     - bank pipeline model, test=same_bucket (planned)
   * - D7
     - A core reset of 13 core cycles or less ends before the ring node sees it. The node starts a read, aborts it on the late indication, starts another read and takes the first read's late ``ack`` as the answer, with the other read's data
     - high
     - The core holds its in-reset indication for at least 16 core cycles and until ``req`` is seen low. The model passes from 14
     - ring handshake model, test=resets (planned: shortest core reset during a read, then reads of two addresses)
   * - D8
     - Horizon rejects decided at E2 and full rejects at E4 leave out of acceptance order when a full reject is followed by a horizon reject
     - low
     - Both causes are pushed at E4 in ingest order
     - test=rejects (planned)
   * - D9
     - A jump of ``now_slot`` over several groups left the overrun count undefined, and the ring node's answer during its reset guard was not given
     - low
     - The datasheet counts the groups of the old window that are not in the new one, and answers busy during the guard
     - test=wrap, test=resets (planned), reference model

Cases Found Sound
=================

The reviews also worked the following cases through and found them sound:
the same-bucket link chain with an old-tail write pending, the word merge of
two classes of one slot, the latency with nothing squashed, the port budgets
against the stage table, the tight loops at SS with OCV, the outline
arithmetic, the pin counts per edge, east-west routing over the band on M6,
and the limits against the requirements.
