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
shared logic's outputs per bank in the RTL, was not tried. Placing the
centre stations by region instead of by fixed points is section 4.

4. Centre stations kept in their boxes instead of fixed points
--------------------------------------------------------------

The held flow of section 2 broke the one-cycle loops between centre
stations, because it fixed them on a grid before global placement. This
attempt (``STATION_HOLDS=2``, added to ``flow/station_place.tcl`` with this
section) leaves the port
registers anchored at their pins as before, places the centre and upper
centre stations freely, and after global placement pulls each of their
registers that lies outside its box to the nearest point of the box, as the
``centre_area`` stations already were. Bank registers, port logic and the
logic shared by all banks are pulled after it as in the held flow. It was
placed with ``make place`` on 4 threads in a worktree of its own, from the
floorplan and grid of the released flow (RTL of commit 937c4db).

The placer left most centre registers outside the centre box, and the pull
moved them to its edge: all 104 skid registers, 167 of 191 of P5, all 71 of
the fetch station, 61 of 97 of R, 33 of 44 of P7 into the upper box, and
122 of the 427 logic cells shared by all eight banks. The stage then stopped
at its first setup move on the resizer's journal assertion (``commitEco``),
as trial 5 and the held tree repair had, from -214.0 ps and 850 failing
endpoints. The same repair and legalization run in a session of its own on
the database written before the repair, with buffer removal left out
(``scripts/trials/station_regions_repair.tcl``), did not stop, and ended at
-88.8 ps with one failing endpoint, 45,312 um2 of cells. The path runs from
``core_rst_n`` (556 ps of external delay) through five cells and five
buffers to ``ing_ready``, now held at the east pins.

The bus report's placement estimate, on the database before repair, read
24 of 34 segments over, against 23 of 34 for the released flow:

=====================  ==============  ==============  =================
Segments               Plan (um)       Limit (um)      Estimate (um)
=====================  ==============  ==============  =================
request first, second  5, 200          46, 290         241.1, 352.2
response before, last  180, 5          265, 46         268.2, 11.8
ingest first, second   5, 200          46, 290         739.5, 376.9
reject before, last    185, 5          271, 46         169.2, 26.7
current slot           60, 120         115, 190        4.7, 440.5
bank command, 8        173 to 176      256 to 260      363.9 to 548.9
bank result, 8         173 to 176      256 to 260      274.5 to 451.9
link address, 4        247             349             323.9 to 335.9
link data, 4           351             479             351.6 to 520.6
=====================  ==============  ==============  =================

The output segments' last hops and the link address segments came within
plan, as in the held flow. The ingest first segment got longer: its longest
way runs from ``ing_valid`` at (370.6, 212.7) into the centre and back to
``ing_ready`` 3.7 um from the pin, because the ready register's next state also
takes state kept in the centre (section 3). The request
second segment runs from P1 at the west pins to the ring's read data
register on the south edge. The bank command and result segments got no
shorter: their longest ways end on P7, the fill registers and the cancel
flags at the edges of the centre box, and wander through the shared logic
as before. Holding stations by region therefore neither shortens the bank
segments nor keeps the ingest ready within its cycle, and the attempt was
not taken further than placement.

The separate-session repair also shows that leaving buffer removal out of
``repair_timing`` avoids the journal assertion on these databases; the
default flow, which does not meet the assertion, is unchanged.

5. Attempts and their best figures
----------------------------------

==============================  ===============================  ===================================
Attempt                         Best figure                      Cause of what stays over
==============================  ===============================  ===================================
Port and shared registers       22 of 34 over at placement,      bank ways wander through the shared
fixed at pins and on a centre   -0.3 ps (trial 2)                logic between centre and channel
grid (trials 1, 2)
Port logic and shared logic     23 of 34 over at placement,      ready logic of each handshake takes
pulled after placement          +6.05 ps; tree -71.6 ps          centre state (trial 4)
(trials 3, 4)
Handshake registers held with   -376.1 ps before repair,         count and space feed the ingest
their port (trial 5)            repair stopped                   ready in the centre
Held flow (section 2)           placement -63.5 ps, tree         one-cycle find loop stretched
                                -178.7 ps                        between fixed centre points
Centre stations by region       24 of 34 over at placement,      as trials 2 and 4; reset and count
(section 4)                     -88.8 ps                         to the east-held ingest ready
Budgets on the macro paths      24 of 34 over at placement,      command ways shorter, result ways
during global placement         +5.5 ps (section 7)              longer; cells of the find shared
==============================  ===============================  ===================================

Every attempt changed placement only. What the ways show is a property of
the RTL: the bank segments pass through logic that serves all banks, and
each port's ready register takes state from the centre, so no placement of
registers makes their longest ways as short as the plan. The change that
would act on that cause, registering the shared logic's outputs per bank,
would add a cycle to every bank access, and each port's ready would have to
be computed from state kept at the port. Neither was made.

6. Ways of the bank segments on the released database
-----------------------------------------------------

Section 3 of the bus plan record names registering the shared logic's
outputs per bank as the change left to make. Before making it, the longest
ways of the 16 bank segments were listed cell by cell on the final database
of Release 1.1 (``release.rst``, section 8). The bus report gained an
option for this, ``BUS_WAY_CELLS=1``, which prints the driver of every net
on each longest way and writes ``7_final_buses_ways.rpt`` beside the
database; without it the report is unchanged. Its segment lines on this
database equal those of ``7_final_buses.rpt`` (compared with ``diff``), and
the run took 2.5 minutes on 2 threads. ``scripts/trials/bus_way_split.py``
then sums each way's pin-to-pin hops inside the bank's channel (x from 93 to
120 um or 251 to 278 um) and beyond it.

The split is given below, lengths in um. The channel part runs from the
macro pin to the last cell of the way inside the channel, and the part
beyond runs from there to the station at the far end.

=========  ====  =====  ======  ====  =======  ======  ==================
Segment    Bank  Limit  Routed  Hops  Channel  Beyond  Far end
=========  ====  =====  ======  ====  =======  ======  ==================
command    0     260    367.5   354   44       310     E6 accept
command    1     256    426.7   417   36       381     E6 accept
command    2     260    358.7   307   230      77      fill, (174.3, 169.2)
command    3     256    423.5   392   0        392     E6 accept
command    4     260    444.2   435   124      312     E6 accept
command    5     256    419.6   387   20       367     E6 accept
command    6     260    366.6   353   56       297     E6 accept
command    7     256    455.8   454   89       364     bank 0 sweep
result     0     260    365.1   330   85       245     bank 1 cancel
result     1     256    389.4   338   104      234     bank 1 cancel
result     2     260    340.1   322   50       272     bank 1 cancel
result     3     256    403.3   261   46       215     R, (184.4, 119.2)
result     4     260    366.7   340   91       248     bank 1 cancel
result     5     256    433.5   407   159      248     bank 1 cancel
result     6     260    364.7   344   95       248     bank 1 cancel
result     7     256    323.2   302   54       248     bank 1 cancel
=========  ====  =====  ======  ====  =======  ======  ==================

The routed length follows the cell hops within 17% on 15 of the 16 ways
(bank 3's result way 54%), so the length comes from where the cells are,
not from router detours. On 15 ways the part beyond the channel alone is
215 to 392 um. A register per bank at the channel's entrance would end
the centre part of each way there. That part's plan would be the 79 um
trunk, a limit of 139 um, and it would stay over on those 15 ways unless
the centre placement changed as well. On seven of the eight command ways the
part beyond is longer than the whole segment's limit.

The part beyond wanders inside the centre. Bank 4's command way, backward
from the macro's ``ce_in`` at (251.4, 123.0), runs through two OR5 cells at
y = 112, down the channel to an AND3 at (263.2, 66.3) and back, across the
trunk to the find logic at (185 to 192, 119 to 129), then through a buffer
at (156.5, 37.7) and an inverter at (156.0, 19.6) by the south edge to
E6's accept register at (182.3, 64.1). The register's output feeds a
cluster of three cells at (156, 16 to 20), and the inverter there also
drives the buffer back up to six cells of the find at y = 128. The stations
at the far ends are spread over the centre region and beyond it: E6's
accept in its lower part, bank 0's sweep and a fill register in its upper
part, and bank 1's cancel register in the west bank channel at
(114.2, 192.4), which seven of the eight result ways reach from their own
bank.

The change was therefore not made. On this placement it would split each
way at the channel and leave the centre part over its share of the plan,
and it would add a cycle between the find and the bank. The plan's P4 has
the macro latch the word address in the cycle of the find, and the pick's
count of pop k, read from the macro in the next cycle, is the late select
of the find of pop k + 1 in that same cycle. With a register per bank, the
count arrives a cycle later, in the find of pop k + 2, so the find would
need a second candidate level or a stall between pops of one bucket. That is a change of the pipeline's architecture, which would need
its own review and the Murphi model of the bank pipeline again, and not a
repair of the bus plan. Section 7 adds one more placement attempt to the
table of section 5.

7. Budgets on the macro paths during global placement
-----------------------------------------------------

Section 6 shows that the bank ways are long because their cells lie far
apart, and the ways have slack to spare, so the timing-driven placer has
no reason to pull them together. This attempt gives it one. With
``BUS_BUDGET_PS`` set (``flow/place.tcl``, off by default), every path into
an input of the 12 calendar and link macros (2,336 pins) and every path
from their clock pins gets a maximum delay of the clock period less the
budget, during global placement only. The budget is lifted before the
placement repair, and ``BUS_BUDGET_WEIGHT`` sets the placer's largest net
weight (``-timing_driven_net_weight_max``, 1.9 by default). Two runs of
``flow/place.tcl`` from the released floorplan and grid were made side by
side on 7 threads each, both with a budget of 200 ps: A at the default
weight and B at a weight of 5. The reference is the released flow's
placement (12 threads). Lengths are the bus report's placement estimate
(``BUS_LENGTHS=placement``), in um.

================================  ========  =========  =========
Figure                            Released  A (1.9)    B (5)
================================  ========  =========  =========
Placement WNS (ps)                +5.9      +7.3       +5.5
Design area (um2)                 45,296    45,428     45,430
Segments over at placement        23 of 34  24 of 34   24 of 34
Bank command, shortest to longest 332-444   281-445    286-394
Bank command, mean                389       354        331
Bank result, shortest to longest  305-407   299-480    290-464
Bank result, mean                 342       378        362
Link data 2 and 3                 398, 422  388, 404   402, 419
================================  ========  =========  =========

The budget shortened the bank command ways by 9% (A) and 15% (B) on
average and lengthened the bank result ways by 11% and 6%, and none of the
16 came within its limit of 256 to 260 um. The other segments moved by up
to 36 um either way, and one more segment (the response's before segment,
277.0 and 287.6 um against 265) went over. The command cones moved towards
their macros and the result cones spread, probably because both share
cells of the find. The trials ran on 7 threads against the reference's 12,
so part of each difference may come from the thread count. The attempt
stopped at placement, and the knob stays off by default. With it off,
``flow/place.tcl`` of commit 251f057 placed the released floorplan and grid
on 12 threads into a database whose DEF is byte-identical to that of the
released placement.
