Mutants and coverage of the testbench
=====================================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and asks the bench to catch 85% and 70% of them. The first
run on the bench as written from the datasheet fell short of both bars::

   fail all: 83.333 % (at least 85), 25 of 30 caught
   fail control: 60 % (at least 70), 12 of 20 caught

The survivors sat in the held buckets of the calendar banks, the link write
buffers, the select table and the enqueue link tail. Each of them needs a
bucket that is popped and refilled while its bank still holds it, which the
directed runs reached only briefly. The bench now ends most runs with rounds
of 400 cycles on two to seven due slots of one bank and one to three
classes, with bursty requests and flow numbers reused as soon as they leave,
so that an empty bucket still names a flow that has moved to another bucket
as its tail. No check was relaxed and the RTL was not changed.

Nine mutants still survived that bench. Most of them only slow the design
down or need a rare alignment, so the bench then gained three checks:

* a timing signature, in which every run folds the edge of each ingest,
  response and reject handshake into one value and compares it at 8 banks
  with a table taken from the RTL of commit 966bec7 (a regression golden,
  see record "Top-level testbench at both bank counts"),
* a read of ``CNT_STALL`` placed on the one cycle after its low half wraps
  (run ``limits``),
* short class 7 chains on three buckets of one bank against ingests to
  other buckets of that bank, in every bank in turn (run ``same_bucket``).

The figures are listed below.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - All modules
     - Control logic
     - Lines, branches covered
   * - as first written
     - 63ec7db
     - 25 of 30
     - 10 of 20
     - passed
   * - as first written
     - 33b980c
     - 25 of 30
     - 12 of 20
     - not run
   * - with the hot-bucket rounds
     - 33b980c
     - 26 of 30
     - 15 of 20
     - 99.8%, 99.2%
   * - with the timing signature only
     - working tree on 966bec7
     - 28 of 30
     - 18 of 20
     - not run
   * - with the signature, carry read and bank chains
     - working tree on 966bec7
     - 29 of 30
     - 19 of 20
     - 99.8%, 99.2%
   * - with the resets at the read acknowledge
     - working tree on b601c43
     - 29 of 30
     - 19 of 20
     - 99.8%, 99.2%

The commands were ``signoff run signoff/canalo_sch.toml --only mutants -j 3``
and ``--only coverage``. The working tree holds the restructured summary
select, whose new expressions changed part of the draw, so the last two rows
were not drawn from the same mutants as the rows above them. One mutant of
the draw was set aside by the check's rule (a macro address bit).

The nine survivors of the earlier draw fare as follows in the last run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``counters.sv`` line 81, carry select between the counter halves
     - the carry read of run ``limits``
   * - ``link_bank.sv`` line 74, a write-buffer entry never written back
     - the timing signature
   * - ``link_bank.sv`` line 220, a write-buffer entry read again
     - the timing signature
   * - ``ring_node.sv`` line 119, ``complete`` without ``!busy_sync``
     - survives, see below
   * - ``cal_bank.sv``, ``rmw_first``, ``full`` and ``rmw_candidate``
     - the timing signature, or wrong responses
   * - ``cal_bank.sv`` line 204, ``pending_in`` of held bucket 3 in bank 3
     - the bank chains of run ``same_bucket``
   * - ``cal_bank.sv`` line 335, ``rmw_needed`` stuck at 0
     - survives, see below

Two mutants survive, and no port-level test was found for them:

* ``cal_bank.sv`` line 335. The term ``rmw_valid && rmw_needed`` of
  ``pop_hold`` only matters in the write cycle of a read-modify-write that
  started because the held buckets ran out. The bank is still full in that
  cycle, so the find can send it a pop only for the bucket of the pop at P5.
  That pop was in the bank's operation register in the cycle before, which
  keeps a read-modify-write from starting then, so the term never changes
  the issue.
* ``ring_node.sv`` line 119. It matters only when the synchronized ``ack``
  and the core's in-reset indication are high on the same ring edge. The
  core clears ``ack`` in the same cycle that it raises the indication, and
  both pass through synchronizers of equal depth, so zero-delay simulation
  never shows them high together.

The held-bucket catch rests on the random stream of run ``same_bucket``.
With the same mutant placed in held bucket 3 of each bank in turn, a copy of
the RTL failed only in banks 3 and 4, and a change of the chain length moved
the catch to other banks. The same mutant in held buckets 0 to 2 of bank 3
failed most runs.

A bound of about 20 cycles for 20 pops from one bucket was tried and failed,
because the re-pipelined core spaces pops of one bucket three cycles apart
(58 cycles for 20 pops). The datasheet specifies that spacing, so the bound
is not in the bench. The slower same-bucket chain is listed in the review
table (T2).

Resets at the read acknowledge and the write-back hold
======================================================

Both survivors were taken up again on the working tree of commit b601c43,
with the RTL of commit 937c4db unchanged. The mutant check still leaves the
same two survivors, and every other mutant of its draw is caught or set
aside::

   PASS  mutants      2 of 2 items passed, 372 s
           note: survivor 25 (all): rtl/cal_bank.sv:335: g_bank[0].u_cal_bank.rmw_needed stuck at 0
           note: survivor 103 (control): rtl/ring_node.sv:119: '!busy_sync' stuck at 1, in the logic of u_ring_node.complete

The command was ``signoff run signoff/canalo_sch.toml --only mutants -j 2``.
Run ``core_reset`` of the sign-off bench passes with its timing signature
unchanged (``--only lock,design,bench``, 16 of 16 items). Coverage
(``--only coverage``, 99.8% of lines and 99.2% of branches, as before) ran
on the working tree of commit 9144c07, which changed no RTL or bench file.

1. Core reset at the read acknowledge
-------------------------------------

Run ``core_reset`` now ends with 15 core resets placed against a HORIZON
read. Each try writes one value, reads it back, writes a second value and
sends the read. One low phase of ``ring_clk`` is then stretched, so that the
core edge at which the reset clears ``ack`` and raises the in-reset
indication lies on the ring edge 1 to 5 ring cycles after the edge that took
the read, or 200 ps to either side of it. That core edge is the second after
``core_rst_n`` is sampled low, because the reset passes two registers first.
At 2 ring cycles it is the ring edge that first samples ``ack`` high. Once
the indication has ended, the next read of HORIZON must be answered error
once (an access cut by the reset) or done with the second value (a result
that the core completed before the reset is kept), as section 7.1 of the
Canalo-SCH Interface and Register Datasheet allows. Any other answer fails
the run, and so does a sweep in which every try has the same outcome. The
value read back before the try differs from the one fetched, so a replayed
result cannot pass as kept. The tries add 3,929 core cycles to the run
(7,848 in all), and none of them makes an ingest, response or reject
handshake, so the timing signature stays as it was. The stretched phases
move the mean ring period of this run, as the sign-off bench measures it,
from 4.000 to 4.002 ns, and the other runs keep 4.000 ns. The outcomes at 8
banks are listed below.

.. list-table::
   :header-rows: 1

   * - Ring cycles from the read to the reset
     - Core edge 200 ps before the ring edge
     - On the ring edge
     - Core edge 200 ps after the ring edge
   * - 1 to 3
     - cut
     - cut
     - cut
   * - 4
     - cut
     - kept
     - kept
   * - 5
     - kept
     - kept
     - kept

The bench's ring monitor now also accepts, once, a HORIZON read answered
done with the value from before a core reset, when that read was answered
busy and not collected when the reset began. ``make bench-race-test``
builds the bench with ``tests/cases/ring_node_abort_forgotten.patch``, a
node that drops an aborted read instead of holding it as aborted, and the
run fails in the first try::

   BENCH FAIL core_reset: core reset acting 1 ring cycles after the read, -200 ps from the ring edge:
   next HORIZON read answered 2 with 0, expected error, or done with 300

The older part of run ``core_reset``, a counter read across a reset, passes
with that patch, since it accepts a read answered done with 0 that no error
came before.

The ring node mutant still survives, for two reasons.

* In zero-delay simulation ``ack`` falls and the indication rises at one
  core edge and are sampled at one ring edge through synchronizers of equal
  depth. The node sees both old values or both new ones, never the raised
  ``ack`` with the raised indication, which is the only state in which the
  mutant differs. On coincident edges the node took the old values, as it
  does when the core edge comes 200 ps after the ring edge (row 4 above).
* Where the synchronizers resolve on different edges in silicon, the mutant
  takes ``rd_ok`` as the outcome where the RTL marks the access aborted.
  The core clears ``rd_ok`` at the same edge as ``ack``, at least two ring
  edges before the node samples it, so the read is answered error in both
  cases.
  Only the held read data differs, and it is not sent while the outcome is
  0. This is an argument from the RTL and was not proved.

Section 6.2 of the Canalo-SCH Specification and Physical Plan says that the
node marks its access aborted while the synchronized indication is 1, which
the RTL does. The datasheet does not say at the pins whether a read whose
``ack`` meets the reset on one ring edge counts as cut or as completed
before the reset, and the bench accepts both answers.

2. Write-back hold
------------------

No stimulus was tried, because the hold term was shown to have no effect.
``make proof-pop-hold`` runs three SymbiYosys tasks on the pop pipe and
calendar bank 0 as in ``rtl/canalo_sch.sv``, with the yices solver. The
other banks, the ingest side, the request queue, the summary select and the
link macros are free inputs, and the calendar macro is cut, so its read data
is free as well. The RTL's own assertions are not proof goals here,
because the free inputs break what they rely on (a request at the head of
the queue whenever P4 picks, for example).

.. list-table::
   :header-rows: 1

   * - Task
     - Claim
     - Result
   * - ``reach``
     - While ``rmw_valid && rmw_needed``, bank 0 is full and the pop at P5
       is not in bank 0; the R and P4 entry numbers stay in range
     - PASS, k-induction of depth 10, 6 s
   * - ``reach_cover``
     - The term is set while the best bucket of the find lies in bank 0
     - reached at step 6, 7 s
   * - ``effect``
     - Two pop pipes in one state, whose hold of bank 0 differs only while
       the term is set, give the same outputs and the same next state,
       given the facts of ``reach``
     - PASS, k-induction of depth 2, 24 s

Together these show that the mutant changes no output of the pop pipe or of
bank 0 but ``pop_hold``, which only the pop pipe reads, so the mutant is
equivalent at the pins of the block. The ``effect`` task assumes that no two
table entries beat each other. The summary select loads ``entry_beats`` at
every edge from a strict compare of two keys, so this holds from the first
edge, but it was not proved here. The proof wires bank 0, where the mutant
was drawn, and the other banks are the same module. The sign-off check
keeps the mutant as a survivor, since it replaces only mutants that its own
proof settles.

``make proof-pop-hold-test`` applies two bad inputs. With
``tests/cases/cal_bank_full_late.patch``, a full flag that waits for the last
free entry, ``reach`` fails on ``full_while_held`` at step 6. With
``tests/cases/pop_pipe_waiting_inverted.patch``, a wait flag that needs the
bucket at P5, ``effect`` fails on ``outputs_match``.

3. Not run
----------

``make bench-race-test`` is a step of ``make ci`` (2.5 minutes on two
threads). ``make proof-pop-hold`` and ``make proof-pop-hold-test`` are run
by ``scripts/own_checks.sh`` and not in CI, which installs no SymbiYosys.
The gate-level runs of the bench were not repeated with the new tries.

Enqueue result register of the registered-crossing RTL
======================================================

The mutant check ran on the working tree of commit 19df5ca, which holds
the registered-crossing RTL and its bench. The command was ``signoff run
signoff/canalo_sch.toml --only lock,design,bench,mutants,coverage -j 8``,
and all five checks passed with 99.9% of lines and 99.2% of branches
covered. Its mutant lines are listed below::

   all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   survivor 90 (control): rtl/enq_pipe.sv:443: u_enq_pipe.d3_valid stuck at 1 as the condition of 'if (d3_valid) begin', in the logic of u_enq_pipe.g_slot
   survivor 111 (control): rtl/ring_node.sv:119: '!busy_sync' stuck at 1, in the logic of u_ring_node.complete

Survivor 111 is the ring node mutant of the previous section, where it was
drawn as number 103, and the reasons given there still hold. Survivor 90 is
new. It cannot change an output of the block, so no check was added to the
bench, and the RTL and the bench were not changed.

1. Reach of the mutant
----------------------

The mutant loads ``g_slot`` from ``d3_slot`` at every edge, where the RTL
loads it only when ``d3_valid`` is high. The tool note places it in the
logic of ``g_slot`` alone. ``g_valid`` takes ``d3_valid`` at the same edge,
so whenever ``g_valid`` is high both designs hold the ``d3_slot`` of the
same cycle. The two values can differ only while G is empty.

Inside the enqueue pipe ``g_slot`` drives ``set_slot`` and ``push_slot``
and nothing else. Their readers in ``rtl/`` are listed below.

.. list-table::
   :header-rows: 1

   * - Output
     - Reader
     - Use
     - Qualified by
   * - ``set_slot``
     - ``summary_sel.sv``, summary words
     - group bit of the set
     - ``set_valid``, through ``set_class_bit``
   * - ``set_slot``
     - ``summary_sel.sv``, current-group words
     - group compare and bucket bit
     - ``set_valid``, through ``current_set``
   * - ``set_slot``
     - ``summary_sel.sv``, table words
     - bucket bit
     - ``set_valid && set_match[e]``
   * - ``set_slot``
     - ``summary_sel.sv``, bitmap read forwarding
     - word address and bucket bit, now and one cycle later
     - ``set_valid``, and ``forward_valid`` for the registered copy
   * - ``set_slot``
     - ``bitmap_bank.sv``, four instances in ``canalo_sch.sv``
     - write address and bit mask of the set
     - ``set_valid``, which selects the set branch of the write port
   * - ``push_slot``
     - ``rej_queue.sv``
     - write data of the reject regfile
     - ``push_valid``, the write enable

``set_valid`` and ``push_valid`` both contain ``g_valid``, so no reader
sees the slot while it differs. Reading settles the readers, and a miter
was run on the enqueue pipe itself.

2. Miter of the enqueue pipe
----------------------------

The miter holds two copies of ``rtl/enq_pipe.sv`` on the same free inputs,
with the parameters of ``rtl/canalo_sch.sv`` (8 banks, 8 link entries, 8
credits). In the second copy ``g_slot`` is loaded at every edge and the
other registers of line 443 keep their enable, as in the drawn mutant. The
skid clock gate uses the latch model of the netlist simulations, so the
clock toggles at every solver step and one cycle is two steps. Both copies
start from one state with every register at zero, and reset is a free
input. The assertions inside the pipe were removed, because they rest on
the rest of the core. SymbiYosys ran the tasks below with the yices solver.

.. list-table::
   :header-rows: 1

   * - Task
     - Claim
     - Result
   * - ``prove``
     - Every output but ``set_slot`` and ``push_slot`` is equal at every
       step, and those two are equal while G holds an entry. Every register
       but ``g_slot`` is equal, and ``g_slot`` is equal while ``g_valid``
       is high
     - PASS, k-induction of depth 8, 80 s
   * - ``cover``
     - ``set_slot`` differs while G is empty, and a set and a reject push
       are made
     - all three reached at step 11, 1 s
   * - ``bmc`` on a control copy
     - The same claims with ``g_slot`` never loaded
     - FAIL on ``slots_match`` at step 11, 54 s

The miter is kept as ``formal/enq_result.sby`` and
``formal/enq_result_miter.sv``. ``make proof-enq-result`` builds the mutant
copy from ``rtl/enq_pipe.sv`` with ``tests/cases/enq_pipe_g_slot_always.patch``
and runs the proof and the cover, and ``make proof-enq-result-test`` adds
``tests/cases/enq_pipe_g_slot_frozen.patch`` for the control copy and must
see ``slots_match`` fail. Both targets passed on the working tree (2
threads, 43 s for the proof, 1 min 42 s for both targets), and
``scripts/own_checks.sh`` runs them. The tool lines of the proof and the
cover were::

   summary: successful proof by k-induction.
   reached cover statement enq_result_miter.slot_differs at enq_result_miter.sv:296.7-296.78 step 11

A first run with the ``abc pdr`` engine and without the register
equalities had not ended after 30 minutes and was stopped.

The mutant therefore changes the slot outputs of the pipe only while G is
empty, and every reader of them ignores them then, so it is equivalent at
the pins of the block. The sign-off check still counts it as a survivor.

3. Not run
----------

The miter is not kept in the repository and has no make target. The
mutant check was not repeated, because no RTL or bench file changed, and
the timing signatures of the bench are as before. No gate-level run was
made for this mutant.

4. Draw of commit 34f7bc8
-------------------------

The sign-off run of the first route of Release 2.0 drew its mutants on the
RTL of commit 34f7bc8, whose enqueue and pop pipes were restructured for
timing. It caught 30 of 30 and 19 of 20, with two more proved equivalent by
the command. The survivor is the same ``g_slot`` enable (``d3_valid``
stuck at 1, now at line 468 of ``rtl/enq_pipe.sv``), and ``make
proof-enq-result`` and its bad-input case passed on that RTL, the miter's
state equalities unchanged.

Spare bit of the STATUS register
================================

A fault that set ``STATUS`` bit 15 to 1 (line 174 of ``rtl/csr.sv``) passed
every run of the bench. The datasheet lists ``STATUS`` bits 0, 14:8 and
21:16 and says that bits not listed read as 0, but the bench read ``STATUS``
in two runs only and compared just its three fields. The ring monitor now
checks every ``STATUS`` read answered done: bits outside the three fields
must be 0, the request count at most 64 and the reject count at most 36.
These are the register map's own rules, and no RTL was changed.

``make bench-status-test`` builds the 4-bank bench with
``tests/cases/csr_status_spare_bit.patch``, which makes that one change,
and expects run ``limits`` to fail on the new check. It does, at the read
taken with the reject port stalled::

   BENCH FAIL limits: STATUS reads 0x00248001, with bits set outside its fields (core cycle 779, 866.293 ns)

``make bench-race-test`` and ``make bench-status-test`` share one rule and
run side by side as a step of ``make ci``. On the unchanged RTL,
``make bench-banks`` passed 24 of 24 runs at 4 and 8 banks with the new
check (workload 920 per mille at 4 banks and 944 at 8, latency 9 at both),
so the timing signatures did not move. The function step of the sign-off
command (``--only lock,design,bench,mutants,coverage -j 8``) passed all five
checks on commit af287ee with the same figures as before: 30 of 30 and 18 of
20 mutants caught, the survivors being the ``g_slot`` enable and the ring
node term above, and 99.9% of lines and 99.7% of branches covered. The
sign-off check draws its own mutants, and this fault was not among them.

Stuck fill read of a link buffer entry
======================================

With the link write buffers at 16 entries (commit e577321), the function
step at ``-j 6`` kept a third survivor::

   survivor 90 (control): rtl/link_bank.sv:66: '!entry_known[e]' stuck at 0, in the logic of u_east_links.g_link[1].u_link_bank.need_read

It stops the fill read of one entry of link macro 3, so an old tail held
there is never written back and keeps its entry until its address is
reused. Forwarding keeps every answer right, and the only effect at the
ports is one entry less in that macro's buffer, which no run reached. The
sparse run now has ``link_buffer_full``: class 7 flows of macro 3 are
popped on every cycle, so pop reads hold that macro's port, and bursts of
8 appends of macro 3 flows to buckets whose tails lie in macro 3 fill the
16 entries exactly. The claims let every append issue without a wait for
link room, so the case fails on any edge without a response from the start
of a burst to the end of its watch. With the mutant on, the sign-off's own
mutant build fails it in bursts 3 and 5, where a left-over entry makes the
last append wait and the starved pause stops the find for 8 edges each
time. The unchanged RTL passes at 4 and 8 banks (``link_buffer_full_missed_edges``
0), with new timing signatures for ``sparse``.

The function step then passed all five checks on commit e577321: 30 of 30
and 18 of 20 mutants caught, with only the two survivors above, and 99.9%
of lines and 99.7% of branches covered. The case covers macro 3 only, and
an entry that never holds an old tail in it (entry 0) would go unseen.
