Route of the restructured select
================================

This run takes the RTL of commit 937c4db (summary select without the best
key in the replace decision) through the flow of commit e87abfc with
``make final NUM_THREADS=12``, from synthesis to the final database and GDS.
Slack is at SS with 5% OCV and 30 ps of setup uncertainty, hold the worst
of SS and FF, from the stage logs.

1. Synthesis and placement
--------------------------

Synthesis kept one copy of each bank's command registers. The netlist has
65,309 instances, 57,845 of them logic cells, and an SLVT share of 16.0%.
The floorplan read it at the frozen outline (starting utilization 48.5%).
The 51 dispatch port registers were gathered into rows at their median
before the scan chains were stitched::

   place: dispatch group, 51 registers gathered at (99.7, 207.2) um
   Design area 45296 um^2 50% utilization.
   worst slack max 5.91
   tns max 0.00
   worst slack min 2.89

With ideal clocks every endpoint passes. On this placement the floorplan
check, the SLVT check (6,312 of 65,554 cells, 9.6%), the scan shift
simulation (8 chains, 6,157 flops) and the early sign-off run (5 passed)
pass. The ``table_retiring`` group, the
worst of the frozen placement at -26.0 ps with 1,078.7 ps of data path, has
+5.9 ps with 1,052.2 ps, and the bitmap write data +14.7 ps.

2. Clock tree
-------------

The tree has the regional branches, SLVT clock gates and the bitmap clock
lag of commit 32a18a4, built by ``flow/cts.tcl`` and repaired from the saved
tree by ``flow/cts_repair.tcl``. Two centre delay stages were inserted::

   cts: centre delay 0 stages, centre  317.9 ps, latest branch  375.0 ps
   cts: centre delay 1 stages, centre  335.9 ps, latest branch  362.1 ps
   cts: centre delay 2 stages, centre  352.8 ps, latest branch  362.1 ps

The arrivals per region at the end of the stage are listed below (ps at
SS, latest arrival, placement parasitics). South rows include the ring
clock's registers.

.. list-table::
   :header-rows: 1

   * - Region
     - Clock pins
     - Min
     - Mean
     - Max
   * - Centre
     - 1,904
     - 335.0
     - 357.9
     - 400.5
   * - West bank channel
     - 1,081
     - 318.9
     - 350.9
     - 358.7
   * - East bank channel
     - 1,087
     - 358.0
     - 363.5
     - 369.7
   * - North rows
     - 1,011
     - 334.1
     - 389.1
     - 404.7
   * - South rows
     - 1,074
     - 105.0
     - 349.3
     - 396.8
   * - Calendar macros
     - 8
     - 320.6
     - 337.6
     - 351.8
   * - Link macros
     - 4
     - 350.9
     - 354.2
     - 357.6
   * - Reject macro
     - 2
     - 332.9
     - 333.2
     - 333.5
   * - Bitmap macros
     - 8
     - 396.5
     - 401.9
     - 407.7

Before repair, 113 of the 126 failing setup paths would have passed without
their clock skew. The stage ended as follows::

   Design area 45587 um^2 50% utilization.
   worst slack max -10.69
   tns max -21.00
   worst slack min 7.43
   clock regions (end of stage): 5 of the worst 5 failing setup paths pass without their clock skew

The frozen netlist's second route ended this stage at -52.9 ps, with 1,279
of its 1,500 worst paths failing by skew alone.

3. Global route
---------------

Global route left no overflow (916,640 um of wire, M2 26.7%, M3 25.9%, M4
to M7 5.5 to 18.3%). Repair then ran in two rounds inside incremental
routes. The first run of the stage stopped in its first setup pass::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (183, 214) usage=65535 limit=3300

A usage of 65535 is an underflow of the router's count, and the stage was
run again with buffer removal left out of setup repair (commit eea8ae5).
The stage log then reads as follows.

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - Global routes, before repair
     - -59.8
     - -6.12
     - -14.8
   * - After slew and capacitance repair
     - -56.3
     - -5.21
     -
   * - After setup repair (changed nets on placement estimates)
     - +0.2
     - 0
     - -14.8
   * - After hold repair and rerouting
     - -227.6
     - -87.1
     - -3.6
   * - After the second round and rerouting
     - -15.2
     - -0.03
     - +10.0

The first round inserted 207 buffers, resized 257 cells and added 181
hold buffers; the second 54 buffers, 505 resized cells and 69 hold buffers.
The fall to -227.6 ps after the first round's rerouting was not traced to
its paths. The first round's hold repair may cost setup
(``-allow_setup_violations``), and the nets it touched are routed only at
the end of the round. The second round on the routed parasitics recovered
it, and the stage ended at -15.2 ps against -83.9 ps on the frozen
netlist's second route.

4. Detailed route
-----------------

The router ran seven passes on 12 threads in 92 minutes, with a peak of
29.6 GB, and ended with no marker. The markers after each pass were
18,410, 2,412, 1,664, 22, 2, 2 and 0. The antenna check found no net.

5. Post-route ECO
-----------------

``flow/eco.tcl`` extracted the routed database and read the SPEF at both
corners::

   eco: before repair
   worst slack max -21.20
   tns max -105.40
   worst slack min -9.33
   eco: 63 cells swapped to a faster Vt
   eco: after Vt swap
   worst slack max -6.24
   tns max -6.24
   worst slack min -9.33

Extracted parasitics cost 6 ps of setup against the global-route estimate
(-15.2 ps) and took hold to -9.3 ps on 59 endpoints. The Vt swap, which
changes no wire, took setup to -6.2 ps on one endpoint. Hold then needed
96 buffers, and the wires of 427 nets were removed and routed again. The
router's first pass over them climbed past 1.7 million markers at 60%
(most of them on one M2 net, ``net17224``, that it could not mark), and it
was stopped after 9 minutes. The stage was changed to add no hold buffers
on the routed database (commit 27ea24d) and run again. Read back after the
swap and a fresh extraction, the database reads::

   eco: after repair
   worst slack max 5.86
   tns max 0.00
   worst slack min -9.33

The hold misses are the write data of link macro 2 at FF, from the link
write buffer's entries (``entry_next``, ``entry_handle``), against the
macro's 50 ps hold requirement. The global-route stage had left them
+10.0 ps on its estimate, so extraction took about 19 ps there. They need
repair before routing with a larger margin on macro inputs, which is the
next change to the flow.

6. Vt swap withdrawn
--------------------

The final database of that ECO passed the structure, equivalence,
placement, grid, crossings, macros, gatesim and power checks of sign-off
(partial runs), but LVS failed::

   fail opens: 200 of 70810 nets open: net12663 (place12661/A on M1 at 178.237 52.182 um does not reach place12660/A), ...
   fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS

The swap runs inside an incremental global route, because a swap on the
routed database outside one stopped openroad with a segmentation fault in
an earlier trial, and the closing ``global_route -end_incremental`` is the
likely cause: the open nets are about as many as the nets of the 63 swapped
cells. This was not confirmed. The ECO stage was reduced to extraction and
reports (commit of this record), and ``make final`` was run again from it,
so the final database is the detailed route unchanged: setup -21.2 ps, TNS
0.11 ns and hold -9.3 ps by the flow's extraction.

The port-register clock check on the withdrawn database, whose clock tree
is the same, read a skew of 1.3 ps and 2.0 ps inside the dispatch request
and response groups, but both groups 34 ps earlier than the register mean
(limit 30 ps) at SS; every group passed at FF. In the tree stage the
dispatch branch ended 10 ps ahead of the centre's mean, with no nearer tap
found, and the routed wires of the other regions moved the register mean
further.

.. image:: canalo_sch_layout.png

7. Final database and partial sign-off
--------------------------------------

``make final`` from the reduced ECO stage took 7.7 minutes. Sign-off was
run in parts on the databases of this record; no whole run was made.

==============================  ==========================  =========================================
Checks                          Database                    Result
==============================  ==========================  =========================================
lock, design, bench, coverage,  RTL and synthesized         pass (runs/signoff.csv)
mutants, size                   netlist of 937c4db
structure, equiv, placement,    withdrawn ECO database      pass; antenna not applicable
grid, crossings, macros
gatesim, power                  withdrawn ECO database      pass
lvs                             withdrawn ECO database      fail: 200 nets open, 3 GDS pieces missing
lvs                             final database              fail: 3 GDS pieces missing, no open
timing, drc, routing, ir, rtl   final database              not finished in this session
==============================  ==========================  =========================================

The 3 missing pieces are short M2 wires at the points where the stream log
warns that KLayout's DEF reader joined paths with short-edged end
segments; the stream step needs a fix for them. The partial runs of the
withdrawn database judge its netlist, placement and power, which it shares
with the final database except for 63 cells' Vt.
