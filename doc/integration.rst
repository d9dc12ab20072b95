==============================
 Canalo-SCH Integration Notes
==============================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Design
======

``canalo_sch`` is the flow scheduler of one packet-engine cluster and is
placed as a hard block, once in each of the sixteen clusters. It is one flat
ASAP7 level with 17 SRAM macros in a band across its middle, clocked at
900 MHz. The outline is fixed with the RTL at 370.656 x 247.320 um
(91,670.6 um2), a 3:2 rectangle, long east-west (Canalo-SCH Specification
and Physical Plan, section 8.1). In R0 the pins face the engine threads on
the west edge, the ingest source on the east, the timebase on the north and
the register ring on the south.

The behaviour at the ports is given in the Canalo-SCH Interface and Register
Datasheet. That datasheet now describes Release 2.0, which is built at 4
calendar banks. The layout of its current RTL was stopped in global route
at -352.6 ps of setup slack at SS and has no final database, so no views
(README and record ``runs/port_rates.rst``). The route of its RTL before
the port-rate mends missed setup by 4.2 ps and was not signed off
(``runs/four_banks.rst``). Neither gave these notes new tables, because
the notes describe a database that is handed over. The database of these notes is of
Release 1.1, at 8 banks, whose port behaviour is given in the datasheet as
of commit 0d99013. These
notes give what the cluster needs to place, connect, time and power the
block. Every figure names the run that made it. Unless a
figure says otherwise, it is of the database of Release 1.1:
the final database of the flow of commit 0d010d8 on the RTL of commit
937c4db, built by ``make signoff`` from an empty build folder (record
"Release run and clean rebuild", section 8), whose whole sign-off run reads
SIGNOFF PASS in both modes (section 9 of that record, and ``runs/signoff.csv``
as of the release commit aaab174),
and of the views that ``make views`` wrote from it. The block is not signed
off, because the project's bus report fails on that database (Internal
Buses below). Figures that rest on the typical-only SRAM timing views are
estimates.

Pins
====

Edges and layers
----------------

The pins are grouped by interface, and each group may use one stretch of one
edge, set by the floorplan script from the pin groups of the bus plan. East
and west pins are on M4 and lie beside the rows of logic north and south of
the macro band. North and south pins are on M5. The stretches are listed
below, in um from the south-west corner of the block in R0.

==================  =====  =====  ================================================  =====================
Group               Edge   Layer  Ports                                             Stretch (um)
==================  =====  =====  ================================================  =====================
dispatch request    west   M4     ``disp_req_*``                                    y 209.900 to 245.320
dispatch response   west   M4     ``disp_rsp_*``                                    y 209.900 to 245.320
ingest              east   M4     ``ing_*``                                         y 209.900 to 245.320
reject              east   M4     ``rej_*``                                         y 2.000 to 37.420
current slot        north  M5     ``now_slot``                                      x 152.496 to 218.160
ring                south  M5     ``ring_in_*``, ``ring_out_*``                     x 2.000 to 152.496
clocks and resets   south  M5     ``core_clk``, ``core_rst_n``, ``ring_clk``,       x 152.496 to 218.160
                                  ``ring_rst_n``
scan                south  M5     ``scan_en``, ``scan_in``, ``scan_out``            x 218.160 to 368.656
==================  =====  =====  ================================================  =====================

Order and pitch
---------------

The pin placer chooses the order of the pins within each stretch and puts
them at least two tracks apart (``place_pins -min_distance 2
-min_distance_in_tracks``). The order follows the placer's wire estimate and
not the bit order, and it can change whenever the floorplan stage is run
again. The abstract of the final database is therefore the only source for
pin positions, and the cluster must not assume bit order along an edge.

Every pin is a rectangle of 0.084 x 0.024 um on M4 or 0.024 x 0.084 um on
M5, touching the die edge. In the abstract of the released database
(``canalo_sch.lef`` of ``make views``) each group is packed two tracks
apart, as below.

==================  ====  =====================  ===========
Group               Pins  Placed at (um)         Pitch (um)
==================  ====  =====================  ===========
dispatch, both      51    y 209.916 to 214.716   0.096
ingest              49    y 209.916 to 214.524   0.096
reject              48    y 32.892 to 37.404     0.096
current slot        11    x 184.860 to 185.820   0.096
ring                96    x 143.292 to 152.412   0.096
clocks and resets   4     x 152.508 to 185.436   see below
scan                17    x 218.172 to 219.708   0.096
==================  ====  =====================  ===========

The request and response pins of the dispatch port share one run. On the
released database the seven request inputs come first from the south,
then the 43 response pins, and ``disp_req_ready`` last at y = 214.716 um.
``core_clk`` sits alone at x = 152.508 um, and ``ring_rst_n``,
``ring_clk`` and ``core_rst_n`` follow at x = 185.244, 185.340 and
185.436 um.

Port Timing
===========

Budgets
-------

Every input is captured by a register and every output is launched by a
register, though several of these registers are placed far from their pins
(section 10). The block was closed against the
external delays below, counted from the mean clock arrival at the block's
registers. An input with an external delay of d ps leaves
1,111 - d - 30 - 20 ps inside the block, and an output
1,111 - d - 30 - 100 ps (Canalo-SCH Specification and Physical Plan,
section 9.3). On ``ring_clk`` the period is 4,000 ps and the setup
uncertainty 120 ps. The ring scan chain (``scan_in[7]``, ``scan_out[7]``)
is timed against ``ring_clk``, the other chains against ``core_clk``.

==================  ========  ==================  ===========================
Interface           Clock     External (ps)       Left inside the block (ps)
==================  ========  ==================  ===========================
Ingest in           core      500                 561
Reject out          core      500                 481
Request in          core      450                 611
Response out        core      600                 381
Current slot in     core      550                 511
Core reset, scan    core      556                 505 in, 425 out
Ring in and out     ring      1,600 of 4,000      2,260 in, 2,180 out
Ring scan chain     ring      2,000 of 4,000      1,860 in, 1,780 out
==================  ========  ==================  ===========================

Every input is characterized with a BUFx2_ASAP7_75t_R driver and every
output with a 5 fF load. The minimum external delay is 0 on every port, and
the block meets hold at its inputs for data that changes at the clock edge.
In the ``shift`` mode every port has an external delay of 4,000 ps on a
10 ns clock.

Clock latency
-------------

The port registers are clocked well after the clock pin, so a top-level
tree that treats ``core_clk`` as a plain sink skews the block against its
neighbours. The Liberty models carry the block's insertion inside every arc
(section 9.2). The insertion at the port registers of the signed-off
database is listed below (``make check-port-clock``, with the final SPEF,
each corner in a session of its own). The port budgets count from the mean
arrival over all registers of the clock, 301.6 ps for ``core_clk`` and
79.1 ps for ``ring_clk`` at SS, and 185.2 and 44.4 ps at FF.

==================  ======  =============  ==============  =============
Group               Corner  Earliest (ps)  Mean (ps)       Latest (ps)
==================  ======  =============  ==============  =============
ingest              SS      278.4          285.7           294.8
reject              SS      278.9          292.6           299.7
dispatch request    SS      289.5          290.5           291.1
dispatch response   SS      289.5          290.6           291.6
current slot        SS      284.2          288.2           290.7
ring in             SS      77.5           79.2            81.0
ring out            SS      77.5           79.1            81.0
ingest              FF      169.2          174.5           179.7
reject              FF      169.5          182.0           186.3
dispatch request    FF      181.2          181.9           182.6
dispatch response   FF      181.1          182.1           183.1
current slot        FF      175.8          178.6           181.2
ring in             FF      42.8           44.5            46.2
ring out            FF      42.8           44.3            46.2
==================  ======  =============  ==============  =============

Every group lies within 30 ps of the mean arrival (120 ps for the ring),
the widest being the ingest group at 23.3 ps from it at SS. The clock tree
paths of the models, which span every register and not only the port
registers, read as below (``make check-views-timing``, section 9.3; the
model and the block agree to 0.00 ps on each).

==========  ========  ===============  ===============
Clock       Corner    Earliest (ps)    Latest (ps)
==========  ========  ===============  ===============
core_clk    SS        200.3            310.1
core_clk    FF        137.5            214.6
ring_clk    SS        47.5             57.8
ring_clk    FF        30.9             37.5
==========  ========  ===============  ===============

The earliest and latest figures are the smaller and larger of the rising
and falling edges' tree paths.

Clocks, Resets and the Ring Crossing
====================================

Clocks and resets
-----------------

The block takes two clocks and two resets, listed below. There is no
generated or divided clock inside the block.

==============  ========  =========================================================
Port            Period    Use
==============  ========  =========================================================
``core_clk``    1.111 ns  every scheduling register and the 17 macros
``ring_clk``    4.0 ns    ring node and the ring side of the register crossing
``core_rst_n``            synchronous to ``core_clk``, active low, 4 cycles or more
``ring_rst_n``            synchronous to ``ring_clk``, active low, 4 cycles or more
==============  ========  =========================================================

Each reset can be applied while the other domain runs. Both pins fan into
logic in the cycle in which they are sampled. ``core_rst_n`` reaches the
ingest and request input registers, ``ing_ready``, ``disp_req_ready``,
``rej_valid`` and ``disp_rsp_valid`` directly, and the rest of the core
through two register stages. ``ring_rst_n`` drives the synchronous resets of
the ring node and its start of an access directly. A core reset is followed by
a sweep of 256 to 272 core cycles, during which ``ing_ready`` and
``disp_req_ready`` stay 0 (Canalo-SCH Interface and Register Datasheet of
commit 0d99013, section 7). In Release 2.0 both readies are first sampled at 1
at the 260th edge after the first edge that samples ``core_rst_n`` high
(datasheet, section 7.3).

Ring crossing
-------------

``core_clk`` and ``ring_clk`` have no phase relation, and the cluster must
not time paths between them. Inside the block the only crossing is the
register crossing between the ring node and the core, a four-phase
handshake in which only ``req``, ``ack`` and the core's in-reset indication
pass through two-flop synchronizers, while address, data and outcome are
held stable (Canalo-SCH Specification and Physical Plan, section 7.2). The
SDC views bound each crossing to one core period without clock latency and
remove hold across it, and the cluster's constraints must keep these lines.

The ring is a daisy chain. ``ring_out_*`` of one block drives ``ring_in_*``
of the next, and a node is addressed by the hop count of the frame
(Canalo-SCH Interface and Register Datasheet, section 6). Every ring port is
registered, so the link between two neighbours is one ``ring_clk`` cycle of
4.0 ns from register to register, less 120 ps of setup uncertainty.

Power
=====

Hook-up
-------

The block brings VDD and VSS as M9 pins, 17 of each, and keeps M8 and M9
for its own grid. Each M9 pin is a strap 1.6 um wide that runs the full
height of the core (y 1.071 to 246.249 um). The straps of one net are
21.6 um apart, and they lie at the positions below in each orientation.
Inside the block, M8 straps 1.6 um wide run east-west every 10.8 um for
each net, and the M7 straps take only own tracks (section 6).

===========  =====  =====  =====================  =====================
Orientation  Net    Pins   First strap, x (um)    Last strap, x (um)
===========  =====  =====  =====================  =====================
R0           VSS    17     4.280 to 5.880         349.880 to 351.480
R0           VDD    17     7.880 to 9.480         353.480 to 355.080
MY           VDD    17     15.576 to 17.176       361.176 to 362.776
MY           VSS    17     19.176 to 20.776       364.776 to 366.376
===========  =====  =====  =====================  =====================

The cluster must feed every M9 strap. The block's static drop was judged
with each net fed over its M9 pins, so a cluster grid that reaches only a
few of them leaves the block's figure below unproven. The cluster's own drop
adds to the block's, and the cluster must keep its share of the processor's
budget with the block's drop counted.

Drop
----

The whole sign-off run of the released database read a static drop of
2.69% on VDD (18.9 mV) and 2.81% on VSS (19.6 mV) against 3% per rail, both
worst at the reject queue's register file, at a block power of 103.5 mW at
TT on the testbench workload (``test=workload``), of which the run gives
90.3 mW to the 17 macros. Each rail was fed over its 17 M9 pins as ideal
sources. Both figures are estimates, because the SRAM power is only what the
macros' Liberty and the per-macro figures below state, and not a measured
one, and the power itself rests on the typical-only SRAM views.
The macro power of the drop run is the sum of the two: 55.6 mW of internal
and leakage power from the macros' Liberty on the workload, and 34.7 mW
from the per-macro figures below, so each calendar and register-file macro
carries 5.3 to 5.6 mW and each link macro 4.6 mW. The grid
came from the grid study of record "Static drop of the power grid". The
margin to the limit is 0.19 points on VSS.

The per-macro SRAM figures that the drop adds to the Liberty power are
listed below.

===================  =====  ===============  ==============
Macro                Count  Per macro (mW)   Total (mW)
===================  =====  ===============  ==============
fakeram7_256x256     8      3.0              24.0
fakeram7_2048x39     4      2.0              8.0
fakeregfile_64x64    4      0.6              2.4
fakeregfile_32x46    1      0.3              0.3
Total                17                      34.7
===================  =====  ===============  ==============

Memory Fabric Tracks
====================

The cluster's memory fabric crosses the block north-south on M7. Every
third M7 track, from the first, is left to it over the whole height of the
die. The block's signals use M2 to M7 on the other tracks, and its M7
supply straps take own tracks only. The figures below are of the abstract
of the released database (``make views``: 1,931 fabric tracks free and
1,931 M7 obstructions) and are fixed by the technology's M7 track grid and
the outline.

======================================  ==================================
Item                                    Value
======================================  ==================================
M7 track pitch, width                   0.064 um, 0.032 um
M7 tracks across the die                5,792, the first at x = 0.016 um
Fabric tracks                           1,931, every third from the first
Fabric pitch                            0.192 um
First and last fabric track, R0         x = 0.016 and 370.576 um
First and last fabric track, MY         x = 0.080 and 370.640 um
======================================  ==================================

In the layout each fabric track carries an M7 routing obstruction 0.030 um
wide over the full die height, 2 nm narrower than a wire. In the abstract
the fabric tracks are free, together with the minimum spacing on either
side, and every run of own tracks between two fabric tracks is covered by
one M7 obstruction over the full height. The cluster router can therefore
use the fabric tracks over the block without reading the block's layout.
The abstract step fails when a fabric track has lost its obstruction in the
layout, when an M7 supply shape reaches within spacing of one, or when the
written abstract blocks a fabric track, leaves an own track free or misses
a pin.

The placement of an instance must put its fabric tracks on the fabric's
tracks. Because the outline is 5,791.5 M7 pitches wide, the fabric tracks
keep the track grid under MY but move from 0.016 um to 0.080 um from the
instance's west edge.

Scan
====

The block has 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 6 hold the core flops in seven vertical strips of equal count, and
chain 7 holds the ring flops, so no chain crosses a clock domain. Each chain
starts and ends on the south edge. In ``shift`` both clocks run at 100 MHz
with ``scan_en`` at 1, and ``scan_en`` is also the test enable of every
clock gate. The scan flops (SDFH) have only an inverted output, so a chain
of odd length gives out the complement of what was shifted in. The chain
lengths of the released database are listed below (``scan_chains.rpt`` of
its placement stage, copied with the views).

======  ==========  ======  ========================
Chain   Clock       Flops   Output inverted
======  ==========  ======  ========================
0       core_clk    863     yes
1 to 6  core_clk    864     no
7       ring_clk    110     no
Total               6,157
======  ==========  ======  ========================

A full load of the core chains takes 864 shift cycles, or 8.64 us at
100 MHz. The report and the order of the flops in each chain are copied
with the views (section 9.1).

Orientations
============

The block may be placed in R0 or MY. MY swaps the east and west edges, so
the dispatch pins then face east and the ingest and reject pins west, and
moves the fabric tracks and the M9 straps as given in sections 5 and 6.
Rotated orientations turn the fabric tracks east-west and are not
supported. MX and R180 keep the fabric tracks north-south, but they were
never checked against the abstract and are not supported either.

Hand-off Views
==============

Contents
--------

``make views`` writes the views below from the final database into
``build/canalo_sch/views/``, and copies the bus plan, the pending list and
the run records beside them.

==============  ========================================  ==========================================================
View            File                                      Contents
==============  ========================================  ==========================================================
GDS             ``canalo_sch.gds``                        final layout with the cells' layout merged; the 17 macros are references without layout
LEF             ``canalo_sch.lef``                        abstract with signal pins, M9 power pins and obstructions
Liberty         ``canalo_sch_slow.lib``, ``_fast.lib``    timing model at SS and at FF
Netlist         ``canalo_sch.v``                          final Verilog netlist with scan chains
SPEF            ``canalo_sch.spef``                       extracted parasitics of the final routing
SDC             ``canalo_sch_func.sdc``, ``_shift.sdc``   constraints of each mode as read on the final layout
Scan chains     ``scan_chains.rpt``, ``.txt``             length and clock of each chain, and the order of its flops
Bus plan        ``bus_plan.tcl``                          stations, layers and segment lengths of the long buses
Open items      ``pending``                               what the block does not yet meet, one row each
Run records     ``runs/``                                 one record per run that decided something
==============  ========================================  ==========================================================

Port delays in the SDC views are given against a reference register
(``-reference_pin``), the register nearest the mean clock arrival, as the
block was closed.

Timing models
-------------

Each timing model is written in an OpenROAD session of its own with only
that corner's libraries loaded. With both corners loaded, the fast model
takes the slow clock-to-output and hides hold misses at the top. The models
are written from the ``func`` constraints with ``set_driving_cell`` and
``set_load`` turned off while they are read. On a clock-tree trial database
(section 9.3), a model written with the driving cell left on counted the
clock port's BUFx2 into every arc (73.1 ps on the rising latest
``core_clk`` clock tree path). One written with the load left on had every
clock-to-output arc late, because the writer adds its own load index on top
of the load.

The models hold the arcs below.

======================  ==================================================================
Arc                     Form
======================  ==================================================================
Input setup and hold    one scalar constraint per edge against the port's clock
Clock-to-output         one late arc per edge, a table over 1.44 to 92.16 fF of load
Clock tree paths        earliest and latest arrival over the registers of ``core_clk``
                        and ``ring_clk``, per edge
======================  ==================================================================

The block's clock insertion is inside the setup, hold and clock-to-output
arcs, measured from the clock pin, and the clock tree paths give the same
insertion to the top's tree builder. The arcs carry no OCV derate and no
clock uncertainty, so the top must apply its own to them. On the
released database the block's 5% derates would add 4.9 to 33.3 ps to the
sampled arcs at SS and 2.9 to 19.5 ps at FF (the ``ocv_ps`` column of the
check's log). Only the late clock-to-output is held. The early paths to the
sampled outputs are 5.8 to 21.3 ps shorter at SS and 2.4 to 11.0 ps at
FF on the same database, so
hold at the top on the block's outputs reads optimistic by up to that much
and must be met with at least that margin.

Model check
-----------

``make check-views-timing`` compares each model with the flat block at the
same corner, each corner in an OpenROAD session of its own, on the final
database and its SPEF. The block is read with the ``func`` constraints
without the driving cell, and every sampled port gets an external delay of 0
against its own clock, as the writer sets them. The sample is a few ports
of every pin group: ``ing_valid``, ``ing_flow[0]``, ``ing_slot[10]``,
``rej_ready``, ``disp_req_valid``, ``disp_req_thread[5]``, ``now_slot[0]``,
``now_slot[10]``, ``core_rst_n``, ``ring_in_valid``, ``ring_in_data[31]``,
``ring_rst_n``, ``scan_in[0]`` and ``scan_in[7]`` for setup and hold, and
``ing_ready``, ``rej_valid``, ``rej_handle[0]``, ``disp_req_ready``,
``disp_rsp_valid``, ``disp_rsp_flow[10]``, ``disp_rsp_handle[14]``,
``ring_out_valid``, ``ring_out_data[0]``, ``scan_out[0]`` and
``scan_out[7]`` for clock-to-output at 5 fF, together with the four clock
tree paths of each clock, 86 arcs in all. Each arc must agree within 5 ps,
and a sampled arc that is missing from the model or has no path in the
block fails.

The check was first run on a clock-tree trial database (``5_1_cts_tree.odb``
before repair after the tree, with placement parasitics written to SPEF),
where both corners passed, and then with ``make check-views-timing`` on the
released database and the models that ``make views`` wrote from it, with
the results below.

======  =====  ==========================  ==========================  ======
Corner  Arcs   Setup, hold and tree paths  Clock-to-output, model      Result
               (model less block, ps)      less block (ps)
======  =====  ==========================  ==========================  ======
SS      86     0.00                        -4.14 to -0.59              pass
FF      86     0.00                        -2.22 to -0.41              pass
======  =====  ==========================  ==========================  ======

The largest difference is on ``ring_out_data[0]`` at SS, the output with
the longest wire to its pin. ``make check-views-timing-test`` runs the
check on two bad models, and on the trial database and again on the
released database both were rejected. On the released database a copy
of the slow model with the rising clock-to-output of ``disp_rsp_valid``
made 10 ps late failed on that arc alone (+8.98 ps), and a slow model
written with the driving cell left on failed on all 86 arcs. The check compares the writer with the same timer
on the same parasitics, so it finds faults in how the model is written and
not in the extraction or the libraries.

Internal Buses
==============

The bus plan (``bus_plan.tcl`` among the views) gives each long bus inside
the block its stations, a trunk and one branch per bank or macro, and a
planned length per segment. ``make check-bus`` follows each segment's own
nets from the registers or macro pins that the plan names as its start to
those it names as its end, and measures the longest way in routed wire.
On the released database it reads 29 of 34 segments longer than plan
plus 25% plus 40 um, with every net routed and positive slack on every
segment at SS, the worst +7.6 ps on the bank command segments (record "Bus
report of the released database"). The segments over plan are the port
segments at the pins (below), the request's and the ingest's second
segments (304.1 and 338.9 um against 200 um), the current slot's second
segment (402.4 um against 120 um), all eight bank command and eight bank
result segments (323.2 to 455.8 um against 173 to 176 um), the four link
address segments (362.6 to 378.1 um against 247 um) and two of the four
link data segments (484.7 and 509.9 um against 351 um). The causes are
port registers placed away from their pins, stations shared by all banks
placed away from the centre, and logic shared by all banks. Listed cell by
cell, 15 of the 16 bank ways run 215 to 392 um inside the centre before
they reach their bank channel (record "Bus stations held in placement",
section 6). The plan's layers are not applied, because the
router has no per-net layer range; the report gives each segment's share
of routed wire on its planned layers, 0% to 91%.

Port registers lie away from their pins. The longest way of each port
segment at the pins runs as below on the released database (routed wire,
and the straight distance in x plus y between the pin and the register).

================================  ========================  ===========  ==========
Port segment                      Register                  Routed (um)  Span (um)
================================  ========================  ===========  ==========
request in, ``disp_req_valid``    ``disp_req_ready``        170.1        99.9
response out, ``disp_rsp_flow``   response output register  273.4        95.6
ingest in, ``ing_valid``          E1 valid, in the centre   492.2        211.3
reject out, ``rej_valid``         reject output register    134.1        133.9
current slot in, ``now_slot``     ``now_q``                 89.1         88.6
================================  ========================  ===========  ==========

The buses are internal, so the cluster sees their cost only in the block's
port timing, which the Liberty models hold, and in the insertion of the
port registers (section 3.2).

Known Limits
============

The limits below apply to the hand-off as it stands.

* The SRAM timing views are typical only and are derated by 10% in the
  constraints. Every slack figure, and every figure that the macros' pin
  loads enter, is therefore an estimate.
* Setup at SS is met with +7.6 ps and hold at FF with +6.2 ps at sign-off,
  after a Vt swap of 172 cells on the routed database. The margin is small
  against the estimates above.
* The bus plan is not met: 29 of 34 routed bus segments are longer than
  the plan allows (section 10), which costs timing inside the block only.
* A single deep bucket is served at one flow every three cycles (20 pops
  in 58 cycles in the testbench run ``same_bucket``). The specification
  asks for one dispatch a cycle only when the pops go to different banks.
* The 32-cycle visibility bound is checked by the testbench on every
  response, and proven in the Murphi model of the bank pipeline at the
  model's size only, two and three flows (record "Bank pipeline model of
  the RTL as built"); it is not proven at full size.
* The models hold only the late clock-to-output, carry no derate and no
  uncertainty, and take inputs at an ideal transition (section 9.2).
* The abstract obstructs M8 and M9 only on the block's own straps. Cluster
  wiring in the gaps between them is not in the block's extraction.
* The port delays of the SDC views name a register inside the block as
  ``-reference_pin``, so the SDC views apply only with the block's netlist
  and not with the Liberty models.

The open items of the block stand in ``signoff/pending``, which is copied
with the views. For the released database it holds the bus report row and
one row on the sign-off command itself (a CI retry), and no row on timing,
layout or function.
