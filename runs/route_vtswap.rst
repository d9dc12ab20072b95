Route with the post-route Vt swap
=================================

This run takes the placement of commit 937c4db's RTL (record "Route of the
restructured select") through the flow of commit 9144c07 from the clock tree
on, with ``make route NUM_THREADS=12`` and then ``make final``. The flow
changed in five places, each for a fault that the earlier route showed. Slack
is at SS with 5% OCV and 30 ps of setup uncertainty, hold the worst of SS and
FF.

1. Changes
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reason on the route of 937c4db
   * - post-route ECO
     - Vt swap by ``dbInst swapMaster`` on the extracted database, with no
       resizer and no router; SLVT for setup, a slower flavour for hold
     - the swap inside an incremental global route left 200 nets open at
       sign-off LVS
   * - tree repair, global route
     - hold uncertainty of 28 ps (8 ps of the SDC plus 20 ps) at the clock
       pins of the four link macros and the reject queue, in the repair
       sessions only
     - 33 write-data and address pins of those macros failed hold at FF
       once extracted, worst -9.33 ps, after +10.0 ps at global route
   * - clock tree
     - dispatch port branch aimed 25 ps behind the centre's mean
     - the dispatch groups came 34.2 and 34.6 ps ahead of the register mean
       at SS, against 30 ps
   * - global route
     - third round of slew and capacitance repair after the two rounds of
       setup and hold repair
     - the stage's database held 115 slew misses on its own global-route
       parasitics (up to 726 ps against 320 ps), and 103 remained at
       extraction
   * - checks
     - own check that every wire shape of the database is in the GDS
     - sign-off's ``gds/wires`` item reported 3 M2 pieces missing, see
       section 3

The macro margin was first set on all 22 SRAM clock pins. The tree stage's
hold repair then also delayed the bitmap write data, whose macros are
clocked 60 ps late on purpose, and setup fell to -238.7 ps at
``g_bitmap[1]`` before setup repair. That run was stopped, and the margin was
kept to the six clock pins of the link and reject macros, none of which had
a bitmap or calendar pin among the 400 worst hold endpoints of the earlier
route.

2. Vt swap on the earlier route
-------------------------------

The new ECO stage was first run on the detailed route of commit 937c4db. It
reads the SPEF of the flow's extraction at both corners, collects the cells
on the data part of every path below the target (400 endpoints a round),
and swaps those whose outputs keep the guard of the other check. Every
guard of a round is read before its first swap::

   eco: before swaps
   worst slack max -21.20
   tns max -105.40
   worst slack min -9.33
   eco: round 1, 169 cells to SLVT for setup, 105 slower for hold; setup 1.74 ps, hold -3.90 ps
   eco: round 2, 15 cells to SLVT for setup, 20 slower for hold; setup 2.16 ps, hold -2.75 ps
   eco: round 3, 8 cells to SLVT for setup, 18 slower for hold; setup 6.14 ps, hold 1.03 ps
   eco: round 4, 0 cells to SLVT for setup, 0 slower for hold; setup 6.14 ps, hold 1.03 ps

In one trial the timer's cached worst slack (``sta::worst_slack_cmd``) read
-2148.89 ps after the swaps, the negated arrival of a scan input path whose
flop had been swapped, while the path search read that path at +1,761 ps.
The stage therefore takes its worst slack from the path search. The final
stage, extracted again after fill in a new session, read setup +6.14 ps and
hold -1.36 ps.

Sign-off was run in parts on the final database of this ECO.

==========  ============================================================
Check       Result
==========  ============================================================
lvs         pass, 7 of 7 items (344 s); no open net, no GDS piece missing
slack       pass, 36 of 36 items; setup +6.1 ps at SS, hold +1.0 ps at FF
parasitics  pass
corners     pass
electrical  fail: 103 pins over the 320 ps slew limit at SS, worst 596.7 ps
==========  ============================================================

The slew misses lie on 19 nets, most of them buffers from placement repair
(``place12843`` and the like, BUFx2 to BUFx5) that drive loads 50 to 90 um
away. They were already on the global-route database and are the reason
for the third repair round of section 1. A swap cannot mend them, since the
wire dominates.

3. The GDS wire item
--------------------

On the final database of commit 937c4db, sign-off's LVS reported three M2
pieces missing from the GDS, at 190.374 52.803, 266.196 90.837 and
262.194 117.297 um. Each lies on a DEF path that ends in a 3 nm segment
with an explicit end extension of 0, for example
``VIA23 ( 190380 * ) ( 190377 * 0 )``. The database's own path iterator
(``dbWirePathItr``, read in ``openroad -python``) draws that segment from
190.377 to 190.389 um, the start extended by half the wire width and the end
not at all, as the DEF standard defines it, and the GDS holds exactly that
shape. The centres that sign-off gives are those of the same 12 nm piece
with its two extensions exchanged (190.368 to 190.380 um), so the item is
taken for a fault of the sign-off command's reading.

``make check-gds-wires`` was written to check the stream on its own. It writes every wire shape of
the final database from the path iterator and asks that each lies inside
the GDS's shapes of its layer. On the final database of commit 937c4db it
read 684,887 shapes on M2 to M7 with no piece missing, and with a 0.1 um
window cut out of one M2 wire (``make check-gds-wires-test``) it failed
with exactly that piece.

With the router's patches restored (section 6), the same kind of segment
stands as a path of its own in the DEF (``ROUTED M2 ( 204630 64377 )
( 204633 * 0 )``), the stream log reports no joined path, and sign-off's
LVS passes all 7 items on the final database, with a note that nothing
fails under the pending row. The row was removed, and the own check stays.

4. Tree and global route
------------------------

The tree stage hung the dispatch branch at 389.7 ps against a centre mean
of 370.8 ps (18.9 ps behind, aim 25 ps, no nearer tap). Its hold repair
added 522 and 11 buffers, and the stage ended as the earlier one did::

   Design area 45605 um^2 50% utilization.
   worst slack max -10.85
   tns max -20.63
   worst slack min 7.43

Global route left no overflow (920,180 um, M2 26.8%, M3 26.2%, M4 to M7
5.4 to 18.5%). The stage log reads as follows.

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - Global routes, before repair
     - -86.2
     - -11.99
     - -5.2
   * - After setup repair (changed nets on placement estimates)
     - -8.7
     - -0.05
     - -5.2
   * - After hold repair and rerouting
     - -217.3
     - -158.9
     - +5.8
   * - After the slew round, end of stage
     - -34.2
     - -0.50
     - +10.0

As on the earlier route, the first round's rerouting took setup far down
(1,751 failing endpoints) and the second round brought most of it back.
The cause was traced later (section 8). The slew round found 34 misses and inserted 53
buffers, and the stage's report then listed no slew or capacitance miss.
The worst path at the end of the stage runs from ``table_valid[4]`` of the
summary select to ``r_slot_hot[33]`` of the pop pipe, nearly all SLVT
already, launched 48 ps after its capture clock.

5. Detailed route and ECO
-------------------------

The router ran seven passes on 12 threads in 73 minutes, with a peak of
29.4 GB, and ended with no marker (18,869, 2,600, 1,794, 27, 3, 3 and 0
markers after the passes). The antenna check found no net.

The ECO stage read the extraction at both corners::

   eco: before swaps
   worst slack max -28.84
   tns max -247.93
   worst slack min -0.97
   eco: round 1, 137 cells to SLVT for setup, 4 slower for hold; setup -7.29 ps, hold 6.27 ps
   eco: round 2, 27 cells to SLVT for setup, 0 slower for hold; setup 0.54 ps, hold 6.27 ps
   ...
   eco: round 6, 7 cells to SLVT for setup, 0 slower for hold; setup 5.55 ps, hold 6.27 ps

The hold margin at the link and reject macros held: the worst hold before
the swaps was -0.97 ps, against -9.33 ps on the earlier route. One slew
miss remained, the input of the output buffer of ``rej_slot[7]``
(329.6 ps), driven by an RVT INVx2 over 115 um of wire. A trial swap of that
driver read 284.1 ps with SLVT and 300.6 ps with LVT, so the stage now also
makes the drivers of slew misses SLVT where their hold allows.

A routing ECO for slew misses was tried on the earlier route's swapped
database: 19 nets over the limit took 39 buffers by wire length in
``repair_design`` with every other net dont_touch, 58 nets lost their wires,
and the detailed router then began track assignment and a first pass over
all 70,000 nets, as a full route would. It was stopped, and no routing ECO
is part of the flow.

.. image:: canalo_sch_layout.png

6. Router patches lost before the final database
------------------------------------------------

The first whole sign-off run of the final database (commit dd04262) was
stopped after its DRC check failed::

   fail rule/M2.S.6: 534 of 'Min. corner-to-corner spacing between two M2 : 20nm'
   fail rule/M3.S.6: 3120 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/V1.M2.EN.2: 47430 of 'enclosure of V1 by M2 on one side : 5nm'
   fail rule/V1.S.3: 19 of 'Min. corner-to-corner spacing between two V1 instances'

A marker read in the GDS (193.284 84.078 um) was a stacked VIA12 and VIA23
with no M2 beyond the via's own pad. The routed database written by the
detailed router holds 136,402 patches (``RECT`` shapes in the DEF's nets),
but the final DEF held none: the ECO stage extracted the database in its
own session before writing it, and extraction drops the patches. The same
was true of the ECO stage of commit 937c4db's route, whose DRC was never
run. Extraction now has a stage of its own (``flow/extract.tcl``, writing
``6_route.spef``), and the ECO stage reads that SPEF beside the routed
database. Run again from the routed database, the stage made the same 198
swaps with the same figures, the final DEF holds all 136,402 patches, and
the stream log reports no joined path.

Before it was stopped, that run passed lock, size, design, structure,
bench, coverage, equiv, mutants, gatesim, crossings, grid, placement and
rtl, and LVS failed only on the three GDS pieces of section 3.

7. Sign-off of the final database
---------------------------------

``make final`` from the routed database (extraction, ECO, fill, GDS) took
about 17 minutes. A whole ``signoff run signoff/canalo_sch.toml --record
-j 13`` was started on its final database with the pending rows of slack,
port clocks and LVS removed; an earlier whole run had failed its slack check
only because the slack row no longer had anything under it. The timing
figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func
     - +5.5
     - +146.6
     - +219.8
     - +24.8
     - +14.6
     - +6.8
   * - shift
     - +912.7
     - +978.4
     - +1,012.7
     - +24.8
     - +14.6
     - +6.8

The run ended after 90 minutes::

   SIGNOFF PASS canalo_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop reads 2.81% (19.6 mV) on the worst rail, an estimate resting
on the macros' Liberty power and the per-macro figures of the limits
(90.3 mW for the 17 macros), and power 103.7 mW. The figures were written
to ``runs/signoff.csv`` with ``--record``. The run's report notes that
nothing failed under a pending row ``canalo_sch:lvs``, so that row was
still in the list when the LVS check read it; the list was edited while the
run went on. The verdict does not rest on the row, and the release run of
``release.rst`` read the list without it.

On the same database the own checks read: port-register clocks pass at SS
and FF (dispatch groups 7.2 and 7.6 ps from the register mean at SS),
``check_slvt`` 8,048 of 68,390 cells SLVT (11.8%), ``check-gds-wires``
no piece missing and its bad input rejected, ``check-views-timing`` 86
arcs within 5 ps at SS and FF, ``views-test`` passes, and
``check_bus_report`` fails with 38 of 46 segments over the plan, every one
with positive slack (worst +6.1 ps). The scan and reset simulations and the
two proofs were not run again on this database.

8. Setup fall after the first repair round
------------------------------------------

The fall of section 4 was traced on a rebuild of the same tree. Placement,
tree and tree repair were run with the flow of commit 308d0e8 on 4 threads
into ``build/base/canalo_sch`` (tree repair again ended at -10.85 ps,
-20.63 ns and +7.43 ps), and the global-route stage of that commit on the
same tree read the figures of section 4 step for step (-86.2, -8.7, -217.3 and
-34.2 ps). A copy of the stage's first round, with a report of every
endpoint, clock pin and cell position after each step, was run on a copy of
that tree database. Hold is the worst of each corner.

==============================  ========  ========  =======  =======  =======
Step of the first round         WNS (ps)  TNS (ns)  Failing  Hold SS  Hold FF
==============================  ========  ========  =======  =======  =======
Global routes, before repair    -86.2     -11.99    608      +11.7    -5.2
Slew and capacitance repair     -85.2     -9.78     452      +11.7    -5.2
Setup repair                    -8.7      -0.05     6        +11.7    -5.2
Hold repair (130 HB4 cells)     -80.0     -8.03     321      +20.2    +10.0
Legalization, reroute           -80.0     -8.03     321      +20.2    +10.0
Parasitics of the new routes    -217.3    -158.85   1,751    +20.2    +5.8
==============================  ========  ========  =======  =======  =======

Hold repair, which may cost setup in this round, put a 122 ps delay cell
(``hold17645``) at the output of ``g_bitmap[0]`` ``set_bit[5]``, whose other
loads lead to the bitmap write data, and took setup to -80.0 ps. The second
round is there to win this back. The fall to -217.3 ps came with the
reroute. Legalization and the incremental route leave the timing untouched
until parasitics are estimated again, and only then does the fall show.

``detailed_placement`` puts every cell back into the orientation of its
row, so it undid the mirroring of tree repair (``optimize_mirroring``) on
27,189 cells, although it moved only 580. Run alone on the tree database,
it changed the orientation of 27,031 cells and moved none. The pins of
those cells moved, and the incremental router rerouted every net on them,
one at a time and without negotiation::

   [INFO DPL-0020] Mirrored 27031 instances        (tree repair, 5_cts.log)
   [INFO GRT-0009] rerouting 23512 nets.           (first round, with -verbose)
   [INFO GRT-0018] Total wirelength: 937302 um     (920180 um before)

Through the dense centre some nets took long detours. Of the 1,751
failing endpoints, 1,645 start at ``u_enq_pipe.e5_valid``, and the worst
path of every one of them passes net ``_011073_``, whose four cells neither
moved nor changed. Its guides grew from 104 to 324 um between pins 80 um
apart, and its wire from 14.6 to 36.5 fF. The worst path before and after
the reroute::

        3   16.84   65.64   25.53  499.20 ^ _062020_/Y (INVx3_ASAP7_75t_SL)
                    78.69   15.94  515.14 ^ _063436_/A (NAND2x1_ASAP7_75t_SL)
        2    1.33   40.57    9.16  524.30 v _063436_/Y (NAND2x1_ASAP7_75t_SL)

        3   38.71   85.76   18.81  497.37 v _062020_/Y (INVx3_ASAP7_75t_SL)
                   418.27  139.91  637.28 v _063436_/A (NAND2x1_ASAP7_75t_SL)
        2    1.29  126.98   88.34  725.62 ^ _063436_/Y (NAND2x1_ASAP7_75t_SL)

Sixty-three nets grew by more than 50 um. The clock tree was rerouted too,
608 of its 799 nets. The west bank's trunk (``core_clk_west_bank``) shrank
from 165 to 98 um, and 1,059 clock pins moved by more than 10 ps (-31 to
+10 ps), so captures in banks 0 and 2 came up to 30 ps early. Nine of the
new failures come from the clock alone.

The fix calls ``optimize_mirroring`` after ``detailed_placement`` in each
of the three rounds, and the closing incremental routes now log their
counts (``flow/groute.tcl`` of commit 892c62a). The orientations return,
and only the nets of new, resized or moved cells are rerouted (1,345 nets
in the first round, 16 in the second, none in the third). The stage's figures on the same tree
database, with its end read again in a session of its own, are listed
below. Failing counts are endpoints, and overflow is that of every global
route that the stage logged.

==============================  ==================  ==================
Figure                          Commit 308d0e8      Commit 892c62a
==============================  ==================  ==================
After the first round           -217.3 ps, -158.85  -81.2 ps, -8.46 ns,
                                ns, hold +5.8 ps    hold +9.9 ps
WNS at the end (ps)             -34.2               +0.3
TNS at the end (ns)             -0.50               0
Failing setup endpoints         28                  0
Hold SS, FF (ps)                +20.2, +10.0        +20.2, +10.1
Slew or capacitance misses      0                   0
Wire after the first round      937,302 um          919,972 um
Overflow                        0 (first route)     0 after every route
Design area                     45,720 um2          45,669 um2
==============================  ==================  ==================

The stage of commit 308d0e8 does not log its incremental routes, so the
wire and overflow of its first round come from a trial with ``-verbose``
that ran the same first round. Its second and third rounds were not logged.

Three other repairs were tried and dropped. A full ``global_route`` after
each incremental block read -129.8 ps after the first round, but the stage
ended at -74.7 ps, -2.65 ns and hold -18.4 ps, as every full route moves
clock and data wires again after the repair made for them. ``-allow_congestion`` on
the closing incremental route changed nothing (-217.3 ps), so the router's
congestion handling is not the cause. ``detailed_placement -incremental``
kept every orientation but left 35 cells inside the placement padding
(``DPL-0033``, padding check failed).

The detailed route, extraction, ECO and sign-off were not run on the new
global route, and port-register clock skew was not checked on it.

9. Route of the mended stage
----------------------------

The global-route database of section 8 was routed and finished with the
flow of commit 9ed9dd0 on 12 threads (``make final`` from the tree of
``build/base/canalo_sch``). Slack is by the flow's extraction at SS, hold
the worst of SS and FF.

==============================  ==================  ==================
Figure                          Before the Vt swap  Final database
==============================  ==================  ==================
Setup WNS (ps)                  -16.1               +7.6
Setup TNS (ns)                  -0.10               0
Hold (ps)                       -2.8                +4.6
Router markers                  0                   0
Design area                     45,669 um2          45,669 um2
==============================  ==================  ==================

The ECO swapped 163 cells to SLVT for setup, 8 to a slower flavour for hold
and 1 slew driver to SLVT in seven rounds. The port-register clock check passed
every group at SS (worst offset 23.3 ps, ingest). The 100 worst core clock
paths of the final database, with its SPEF at SS, run from +7.6 to +28.7 ps.
By unit of start and end, 26 lie inside the summary select, 11 inside the
calendar banks, 10 inside the pop pipeline, 10 from the enqueue pipeline to
the bitmaps, 7 from the P7 fill to a bank, 7 inside the bitmap banks, 6
inside the link banks, 5 from the pop pipeline to a bank, and 18 elsewhere
between the units.

A whole ``signoff run signoff/canalo_sch.toml`` (without ``--record``) was
started on this database. When the session had to end, 26 checks had
passed, slack (36 of 36), corners, parasitics, electrical, clocks, IR drop,
DRC and LVS among them, and frozen, rebuilt and antenna read not
applicable. The routing, levels, goals, faults and record checks had not
reported, so the run gave no verdict.

The machine was then replaced. The same flow, rebuilt from an empty build
folder at commit 0d010d8 on 12 threads, read the same figures at every
stage, and its whole sign-off run, recorded, read SIGNOFF PASS: setup
+7.6 ps, hold +6.2 ps, drop 2.81% (``release.rst``, sections 8 and 9).
That database is Release 1.1.
