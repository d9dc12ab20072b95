Bus stations held in placement
==============================

The route of ``route_vtswap.rst`` left 38 of 46 bus segments over plan, for
three causes (``bus_plan.rst``, section 3): port registers away from their
pins, shared stations away from the centre, and logic shared by all banks
placed beside single banks. This record holds the stations at their planned
places in the placement stage (``flow/station_place.tcl``) and judges each
step on the placement estimate of the bus report, with the report of
``bus_plan.rst``, section 6, which follows each segment's own ways. Every
run used the RTL of commit 937c4db. Slack is at SS with ideal clocks on
placement parasitics.

1. Steps
--------

Each step was placed with ``make place`` into a folder of its own on 8
threads, and the last on 12 threads in the flow's own folder. The steps are
listed below.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Placement WNS (ps)
     - Result
   * - released flow
     - none
     - +5.9
     - 23 of 34 segments over (``bus_plan.rst``, section 6)
   * - trial 1
     - port registers fixed beside their pins and the shared stations (R,
       sweep, skid, E4 to E6, link space, P5, P6, fill) fixed on a grid in
       the centre box before global placement; every bank's own registers,
       the cancel and waiting flags among them, pulled into the bank channel
       after it
     - -35.1
     - two request registers fixed at the south edge, because a reset port
       counted as one of their pins; the worst path ran from P5 in the
       centre to bank 5's waiting flag pulled into its channel
   * - trial 2
     - pins on the wrong edge ignored; cancel and waiting flags held in the
       centre, since they are the pop pipeline's own registers loaded from
       the find and from every bank's result; logic cells that feed every
       calendar macro pulled into the centre box
     - -0.3
     - 22 of 34 over; every port segment but the request's within 40 um of
       the pins on the last segment, link address and link data within plan
   * - trial 3
     - registers packed in the slot nearest their pin; the ingest count in
       flight and the reject queue skid held with the port registers, as
       they capture port inputs too; P7 moved into the centre above the
       bitmaps; logic between a port and its registers
       pulled beside them; the summary select's fetch registers pulled into
       the centre box
     - -163.8
     - a cell on the way from ``rej_ready`` to the ingest's reject space
       count was pulled to the east edge, because the port logic then
       included cells that also feed other registers
   * - trial 4
     - only port logic whose every load register is a port register is
       pulled
     - +6.05
     - 23 of 34 over, check_floorplan passes; the clock tree stage then
       ended at -71.6 ps on ``rej_ready`` to the reject space count, whose
       logic ran from the east edge to the centre and back to the east
       channel
   * - trial 5
     - the reject queue's skid, read pointer, space and count held beside
       the reject pins with the output registers
     - -376.1 before repair
     - setup repair stopped on the resizer's journal assertion
       (``commitEco``), in the placement session and again in a session of
       its own; the count and space feed the ingest ready in the centre
   * - flow
     - trial 4 with the ingest count in flight and the reject queue left
       free, as the port registers of trial 2 (commit 892c62a with
       ``STATION_HOLDS=1``, 12 threads)
     - -63.5
     - TNS -2.53 ns; see section 2

2. The held flow at the clock tree
----------------------------------

The last placement ended with its worst path from ``core_rst_n`` to the
enable of the E1 registers beside the east pins, through an AND3 that also
takes the count in flight, now placed away from E1::

   core_rst_n (in)                               576.39
   place16821/Y (BUFx16f_ASAP7_75t_SL)           808.93
   _104890_/Y (AND3x4_ASAP7_75t_SL)             1014.40
   u_enq_pipe.e1_handle[9]$_DFFE_PP_/D          1116.04
   worst slack max -63.51
   tns max -2534.74

The tree stage built the regional branches as before (dispatch port branch
401.8 ps against a centre of 371.4 ps). With propagated clocks and placement
parasitics its database read -178.7 ps and TNS -45.0 ns, the worst path
running from ``clear_slot[1]`` of P5 to ``u_pop_pipe.r_valid`` of R. Both are
centre stations fixed on the grid before global placement, where R takes the
middle rows and P5 the rows beyond, so the find loop between them, which
must close in one cycle, was stretched between fixed points. Tree repair
started from -276.2 ps (1,589 failing endpoints, worst at a P1 register)
and stopped at its first move on the resizer's journal assertion
(``commitEco``)::

   0* | ... | -276.198 | -17435.7 | -47283.6 | 1589 | u_req_queue.p1_thread\[3\]$_DFFE_PP_/D
   std::stack<...odb::dbJournal*...>::top(): Assertion '!this->empty()' failed.

The held flow was stopped there. Global route, detailed route and the
routed bus report were not run with the holds.

3. Reading
----------

Holding the stations moved the port registers to their pins and the
shared registers to the centre, and on the placement estimate the link
address and link data segments came within plan. It did not bring the bank
command and bank result segments within plan. Their longest ways now cross
the trunk once, but wander inside the centre and inside the bank channel
through 15 to 20 levels of logic, for example bank 4's command way from
``p7_valid`` through a buffer chain at (169.8, 181.8) and (260.8, 134.3),
four cells between y = 51 and 63 in its channel and back up to its pin at
y = 114 (500.7 um in all). The port ways that are still long run from the
pin into the centre and back to a register beside the pin, because the
ready logic of each handshake also takes state from the centre (the request
queue count, the skid count, the reject space).

Fixing the centre stations on a grid broke the one-cycle loops between them,
and holding the registers that capture ``rej_ready`` at the east edge
stretched the ingest ready logic. The holds are therefore a trial behind
``STATION_HOLDS=1`` and stay off by default, so the default flow places as
the released one. Three attempts are recorded: the port and shared
registers held (trials 1 and 2), the logic between ports and their
registers and the logic shared by every bank pulled after them (trials 3
and 4), and the registers behind each port handshake held with their port
(trial 5). The remaining way to shorten the bank segments, registering the
shared logic's outputs per bank in the RTL, was not tried, and neither was
placing the centre stations by region instead of by fixed points.
