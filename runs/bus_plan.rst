Bus plan against the placed netlist
===================================

The second route's bus report found 34 of 46 segments over their limit,
with the bank command segments at 245 to 363 um against 100 um planned
(record "Second route of the frozen RTL", section 7). Synthesis had merged
the equal ``op_flow`` registers of the eight banks and of E4 into one, so
one register loaded every bank's macro. The synthesis script now keeps one
copy per bank, and the bus plan now gives each bus a trunk and one branch
per bank or macro. This record checks the netlist from the kept registers,
judges the new plan on its placement and asks whether the router can be
held to the plan's layers.

The netlist and the placement are those of the working tree on commit
966bec7 with the keep in the synthesis script. Synthesis wrote the netlist
twice during this work, and the placement started from the first. Both give
the counts below. The tree database is that of the second of two clock-tree
trials on the same placement, because the flow's own tree stage had not
run. Every OpenROAD and Yosys run here used one thread.

1. Bank registers
-----------------

Every register and macro output behind the 266 input pins of each calendar
macro was found by tracing back through logic cells on the synthesized
netlist in OpenROAD. The same trace was run on a netlist from the committed
synthesis script, without the keep. The counts per calendar macro are
listed below.

==========================  ======  ===========  ==================  ==================  ==================
Synthesis                   Flops   Bank's own   Named for bank 0,   Load all eight      Load two to seven
                                    registers    load banks 1 to 7   banks               banks
==========================  ======  ===========  ==================  ==================  ==================
Committed script            6,053   214          30                  168                 0
With the keep               6,157   227          17                  168                 0
==========================  ======  ===========  ==================  ==================  ==================

With the keep, each bank has its own 227 registers (34 operation registers
including 13 of ``op_flow``, 188 held bucket registers, 3 of the
read-modify-write, and its cancel and waiting flags). No register of one
bank reaches another bank's macro, and no register loads between two and
seven banks.

The 168 registers that load all eight banks are single registers in the
RTL, so synthesis cannot give each bank a copy. They are R (9), the sweep
counter (9), the skid head (32), E4 to E6 (52), the P7 fill (29), the link
free counts (12), the link new and tail addresses (24) and the bitmap hold
flag. Seventeen of them carry a bank 0 name, because flattening names a
register after one of the ports that it drives. The ``sweep_active`` of
``g_bank[0]`` in the second route's record is therefore the block's one
sweep register, not a bank register.

A trial synthesis kept every bank as a module of its own until after cell
mapping and flattened it then. It gave the same 168 registers and 276 logic
cells whose fanout reaches all eight macros, against 269 in the flat
netlist. The logic shared between banks therefore comes from the RTL
outside the banks (the ingest request, the link space check, the pop
issue), not from merging.

2. Plan against placement and global route
------------------------------------------

The report ran with two estimates. The placement estimate counts the
Manhattan distance from each driver to each load on the placed database.
The guide estimate counts the way through global-route guides, from a
global route alone (without the stage's timing repair) on a copy of the
tree database. Both fail 33 of 46 segments, and the routed figures of the
second route are given beside them. Lengths are the longest bit of each
group, in um.

==================  ======  ===========  ===========  ===============  ===============  ================
Segment             Groups  Plan         Limit        Placement        Guides           Second route
==================  ======  ===========  ===========  ===============  ===============  ================
Request, first      1       5            46           170              172              \-
Response, last      1       5            46           289              290              \-
Ingest, first       1       5            46           527              537              \-
Reject, last        1       5            46           140              138              \-
Current slot, 2nd   1       120          190          391              399              \-
Bank command        8       173, 176     256, 260     303 to 582       325 to 630       245 to 363
Bank result, 1st    8       173, 176     256, 260     350 to 475       359 to 496       283 to 460
Bank result, 2nd    8       247          349          387 to 408       428              \-
Link address        4       247          349          360 to 384       378 to 411       \-
==================  ======  ===========  ===========  ===============  ===============  ================

The other 13 segments are within their limits in both estimates, among
them all eight link data segments (275 to 475 um against 479 um). The
second route's figures were measured against the old plan (100 um for the
bank command, 40 and 235 um for the bank result), and its bank result
figure covers both segments. Its other rows were not recorded per segment.
The worst slack through the bus pins is +10.0 ps at placement with ideal
clocks and -59.5 ps on the tree database with global-route parasitics and
propagated clocks, both at bank 2's command, whose way is the longest.
There seven of the eight bank command segments and every second bank result
segment (-12.6 ps) have negative slack.

3. Causes of the segments over plan
-----------------------------------

The margin was left at 25% plus 40 um. Each failing segment has one of
three causes, all from the design and its placement rather than from the
plan's arithmetic.

Port registers are far from their pins. The flow holds no register near a
pin, and the placer pulls each one toward the logic it feeds. P1 sits 92 um
from the west pins, the response output register 130 um, the reject output
register 138 um from the east pins, and E1 is in the centre::

   disp_req   ports  first  ...  FAIL longer than the limit
       longest between disp_req_valid (0.0, 210.5) and u_req_queue.p1_thread\[3\]$_DFFE_PP_ (92.2, 211.5)
   disp_rsp   ports  last   ...  FAIL longer than the limit
       longest between disp_rsp_valid (0.0, 214.6) and disp_rsp_valid$_SDFF_PP0_ (130.2, 211.0)

Shared stations are placed off the centre. The placer puts a register that
loads all eight banks where most of its loads pull it. E6's accept flag sits
in the south row at (146.4, 34.4), E5's tail at (254.9, 140.3) in the east
bank channel, P5's valid at (155.5, 61.4) and the summary select's fetch
register, the end of the current slot's second segment, in the south row at
(185.6, 29.8). Six of the eight cancel registers of P4 sit in their bank
channel, while their input comes from the read data of every bank through
the centre. Bank 0's read data thus travels 355 um to bank 5's cancel
register at (260.7, 207.0).

Ways cross the trunk more than once. The 276 logic cells that feed all
eight banks (section 1) are placed partly in the centre and partly beside
single banks, so a way from a centre register to a macro pin can run to a
bank channel, back to the centre and out again. The longest bank command
way crosses three times in 582 um of pin-to-pin distance::

   sweep register (192, 128) -> buffer (187, 133) -> buffer (116, 105)
     -> logic (116, 40) -> AND5 (180, 113) -> buffer (117, 45)
     -> logic (116, 40) -> bank 2 addr_in[3] (119, 119)

The first two causes are for the flow to fix, by holding the port registers
and the shared stations at their planned points during placement. The third
needs the shared logic held in the centre as well, or its outputs
registered in each bank, which is an RTL change. The plan keeps one trunk
per segment, so these ways stay over plan until one of those changes is
made.

4. Layers
---------

OpenROAD 26Q2 was searched for a way to give one net a layer range, through
its ``help``, the Tcl commands of its database and the flow variables of the
ORFS documents. ``set_routing_layers`` sets one range for all signal nets and
one for clock nets, and ``set_min_layer`` and ``set_max_layer`` set the
block's range. A net has no layer range of its own. Its only handle is a
non-default rule (``create_ndr``, ``assign_ndr``), which sets width,
spacing and vias on the layers that it names and leaves the others open.

The rule was tried anyway, with global route only on a copy of the tree
database, with the layer ranges and adjustments of the global-route stage
and with the constraints read. Pin access was not run. A rule of default
width and spacing on M5 and M6 was given to the 4,699 nets on bus pins. The
guide lengths of those nets are listed below in mm.

=============  =====  =====  =====  =====  =====  =====  =====  ======  ==========
Run            M1     M2     M3     M4     M5     M6     M7     Total   M5 and M6
=============  =====  =====  =====  =====  =====  =====  =====  ======  ==========
No rule        4.2    13.1   35.2   34.3   60.6   27.9   6.6    182.0   48.6%
Rule on M5/M6  4.2    20.3   55.5   26.4   42.4   26.0   3.1    177.9   38.4%
=============  =====  =====  =====  =====  =====  =====  =====  ======  ==========

Both runs ended with no overflow, at 993,467 and 995,398 um of wire. The
same pair of runs on the placed database, before the tree, gave 48.2% and
37.9%. The rule moves bus wire off M5 and M6, so no layer fragment was
written for the global-route stage.

5. Checks of the report
-----------------------

``scripts/check_bus_report.tcl`` now reads ``BUS_LENGTHS`` (routed,
guides or placement), leaves the reset and scan enable nets out of the
ways and prints the two ends of every longest way. An estimate always ends
in a failing status, and estimates and trial plans write reports of their
own. Before the reset nets were left out, the response's second-to-last
segment ended on the ``core_rst_n`` pin at 290 um. The cases below were run
on the placed database with the placement estimate.

==========================  ==============================================  ========================
Case                        Expected                                        Seen
==========================  ==============================================  ========================
Segment planned at 1 um     current slot's first segment fails              fails (86 um, limit 41)
L2's branch at 0 um         link address fails at L2 only                   L2 fails, L0, L1, L3 pass
Routed check on placement   refused, no routed wires                        refused
==========================  ==============================================  ========================

The branch case plans the other link macros at 1,000 um so that only the
branch under test can fail. The unrouted-net case needs a routed database
and was not run, and the routed mode of the changed script has not run on a
routed database. ``make check-bus-test`` runs the first case and the
unrouted-net case only.

6. Segments by their own nets
-----------------------------

The bus plan now holds a stations table and a bus segments table, and
``scripts/check_bus_report.tcl`` follows each segment's own ways from its
from ends to its to ends. Every register, clock gate, macro or port that a
way meets must belong to the far end, otherwise the segment fails with a
``way through register ... outside the stations`` line. Before this change,
any register ended a way, so seven bank result second segments read one
499.9 um way from a link tail address register to the skid register.

The stations of the plan did not cover the cones of several segments. The
cones were traced on the placed database with the report itself, and the
missing registers were added as stations, listed below with their place and
the segments that load them. The waiting and cancel flags left P4 for
stations of their own in the centre, the ingest count in flight joined E1
and the reject queue's skid joined the reject output.

==============  ======  ====================================================  ==================================
Station         Place   Registers                                             Segments
==============  ======  ====================================================  ==================================
queue           free    request queue storage, write pointer, clock gate      request, second
queue_head      free    ``head_thread``, ``head_valid``                       request, second
csr_read        free    ``core_rd_data``                                      request, second
skid_gate       free    skid clock gate                                       ingest, second
reject_queue    free    reject queue pointers, macro write address            reject, before
select          free    summary select registers loaded from ``now_q``        current slot, second
select_entry    free    ``entry_class``, ``entry_group``                      current slot, second
waiting         centre  every bank's ``pop_waiting``                          request, current slot, bank command
cancel          centre  every bank's ``pop_cancel``                           bank command, bank result
==============  ======  ====================================================  ==================================

The ends of existing stations were added where the cones reached them: fill
before the response output, link space and the calendar macro's own write
data after the bank result, the calendar macro's own read data before the
bank command, R, P5 and the skid after the request and the current slot, the
ready ports after P1 and E1, the reject macro's read data and
``rej_ready`` before the reject output, and the bitmap macros' read address
and enable after ``now_q``. The read-modify-write way from a calendar
macro's read data to its own write data is therefore measured under both
the bank result and the bank command.

The report was run with ``BUS_LENGTHS=placement`` on a copy of
``build/base/canalo_sch/4_place.odb``, the placed database of the flow of
commit 308d0e8, with the bus plan and report script of the working tree on
that commit and two threads. Lengths are pin-to-pin estimates and slack is
from placement parasitics with ideal clocks. The result was
``estimate from placement only, 23 of 34 bus segments fail``. The segments
are listed below, lengths in um and slack in ps.

==================  =====  ======  ===========  =======  =======  ==================================================
Segment             Plan   Limit   Placement    Slack    Status   Far end of the longest way
==================  =====  ======  ===========  =======  =======  ==================================================
Request, first      5      46      \-           +192.8   fails    eight logic cells before P1 (AND3, AO21, NAND2)
Request, second     200    290     303.2        +9.8     over     ``ev_issue_stall`` at (146.0, 36.6)
Response, before    180    265     249.0        +12.4    ok       P7 valid at (176.8, 175.4)
Response, last      5      46      273.3        +39.9    over     ``disp_rsp_flow[5]`` register at x = 94.5
Ingest, first       5      46      483.0        +23.1    over     E1 valid at (200.4, 171.6)
Ingest, second      200    290     336.8        +132.9   over     ``ing_ready`` register at (219.3, 35.0) to its pin
Reject, before      185    271     172.2        +25.2    ok       ``rej_ready`` pin
Reject, last        5      46      133.8        +282.4   over     ``rej_valid`` register at x = 238.4
Slot, first         60     115     89.2         +406.6   ok       ``now_q[1]`` at (202.1, 175.9)
Slot, second        120    190     364.5        +5.9     over     select fetch register at (184.4, 41.2)
Bank command        176    260     332.0-444.4  +12.4    8 over   E6 accept at (182.3, 64.1) for six banks
Bank result         176    260     305.2-407.4  +9.8     8 over   ``ev_issue_stall`` for every bank
Link address        247    349     319.3-344.1  +44.1    4 ok     P5 valid at (155.7, 62.0)
Link data           351    479     274.7-421.9  +43.5    4 ok     fill and P7 registers
==================  =====  ======  ===========  =======  =======  ==================================================

Banks in the upper row are planned at 173 um, with a limit of 256 um. The
request's first segment fails on its own terms, because P1 captures through
enable and reset gates, so its ``buffers`` passage does not hold for the
netlist. The other failures are the three causes of section
3. Every segment but the request's first now ends on a station of its own
row, and no way met a register outside its stations.

The cases of ``make check-bus-test`` were run on the same copy with the
placement estimate. The results are listed below.

================================================  ==============================================  =======================================================
Case                                              Expected                                        Seen
================================================  ==============================================  =======================================================
Register cut into bank 2's net to ``addr_in[3]``  bank 2's command fails and names the register   fails, ``inserted_register`` named outside the stations
Link data planned at 1 um                         all four link data segments fail                four fail
L2's branch at 0 um                               link address fails at L2 only                   L2 fails, L0, L1, L3 pass
Bus net without wires                             the routed check names the unrouted net         not run, no routed database
================================================  ==============================================  =======================================================

No globally routed or routed database of this flow was at hand, so the
guide estimate, the routed mode and the share of wire on the planned layers
were not run. The wire-removed case needs a routed database, and on the
placed one the make target stops at it.

7. Binding bus nets to their layers
-----------------------------------

Three more ways to hold the bus nets to the plan's layers were tried with
OpenROAD 26Q2, each with the global route of the stage alone (layer ranges,
adjustments, pin access and the constraints, no repair) on a copy of the
tree database of the flow of commit 308d0e8, on 2 threads. The bus nets are
the 4,540 nets on the signal pins of the twelve calendar and link macros
and the 159 nets on the ports of the request, response, ingest, reject and
current slot buses, 4,699 in all. The port nets run from the pins to the
port buffers and hold 1.1 mm of guides in all.

Routing the bus nets apart from the rest needs a way to route one set of
nets after another. ``set_nets_to_route`` with every net but the bus nets
routed 65,764 nets (765,792 um). The bus nets were then to be routed in an
incremental route with the signal range set to M4-M6, marked through the
Python API (``GlobalRouter.addDirtyNet``), but the tool stopped at the
first of them with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``,
because the router holds no data for a net it has not routed. The same call
would be needed for the other nets in the opposite order.

With every net routed first, the same incremental route with the bus nets
marked read ``[INFO GRT-0009] rerouting 0 nets.`` The router reroutes only
marked nets whose pins have moved, so every guide stayed where it was.

The one per-net handle left is the clock layer range, which the router
applies to nets of type CLOCK. It does not hold the whole tree, because the
leaf nets keep 10.1 mm of guides on M2 and 9.0 mm on M3 against the range
of M4 to M7. The bus nets were given type CLOCK for the route, with the
clock range set to M4-M6, and type SIGNAL again before the parasitics were
estimated. Guide lengths of the
macro nets are listed below in mm, measured as the long side of every guide
box. The port nets' share is taken on M4 to M6.

===========  ===  ====  ====  ====  ====  ====  ===  =====  =====  =====  ==========  ========  ========
Run          M1   M2    M3    M4    M5    M6    M7   Total  M5/M6  Ports  Wire (um)   WNS (ps)  TNS (ns)
===========  ===  ====  ====  ====  ====  ====  ===  =====  =====  =====  ==========  ========  ========
Stage route  4.1  10.7  32.0  31.6  56.6  27.6  5.9  168.5  50.0%  40.4%  920,180     -86.2     -11.99
CLOCK type   4.1  4.1   22.5  42.7  71.9  27.8  1.8  174.9  57.0%  76.0%  924,597     -173.8    -17.11
===========  ===  ====  ====  ====  ====  ====  ===  =====  =====  =====  ==========  ========  ========

Both routes ended with no overflow. The type moved over a third of the
macro nets' M2 and M3 wire up, but M3 still held 22.5 mm, and the nets grew
by 6.4 mm. Setup fell by 88 ps on a path with no bus net on it, from
``u_pop_pipe.p4_entry_hot[5]`` through ``fanout16763`` (BUFx2, 32 loads,
47.8 fF, 314 ps slew) to ``g_bank[5]`` ``pop_waiting``. The tree's upper
nets lost their 0.20 mm of M7, and the reported setup skew moved by 4.3 ps. Hold was not
compared, because these sessions set no hold margin at the macro clocks.

The router therefore cannot be bound to the plan's layers with this
version. The type binds only part of the bus wire and costs setup
elsewhere, so no change to the global-route stage is proposed. Detailed
route was not run on either global route.
