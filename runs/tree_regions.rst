Placement and clock tree of the restructured select
===================================================

The summary select without the best key in the replace decision (record
"Summary select without the best key in the replace decision") was
synthesized with the per-bank command registers kept (commit 32a18a4) and
placed on 8 threads with the frozen outline. The clock tree was then built
three ways from the same placement on 6 threads. All slack below is at SS
with 5% OCV and 30 ps of setup uncertainty, from the stage logs.

The netlist of these trials is not that of commit 937c4db. A synthesis of
the first version of the select, the one with the widened cast, had been
started before the fault was found, was not stopped, and wrote its netlist
a minute before the synthesis of the fixed RTL, so the placement read it
(64,849 instances at the floorplan, against 65,309 in the netlist of the
fixed RTL). The two differ only in the replace decision of the select
table. The trials below therefore compare flows on a netlist that is
functionally wrong, and their figures are not results of the design. The
flow was run again from synthesis of the committed RTL (record "Route of
the restructured select").

1. Placement
------------

Synthesis gave 57,226 logic cells (53,723 for the frozen netlist) and an
SLVT share of 18.2%. The placement ended as follows::

   floorplan: (36930 + 7534) / 0.48 = 92635 um2 -> 372.816 x 248.940 um at 1.5:1
   floorplan: outline frozen at 370.656 x 247.320 um
   Design area 45337 um^2 50% utilization.
   worst slack max -44.12
   tns max -2850.72

The ``table_retiring`` group, the worst of the frozen placement at
-26.0 ps, now has +29.4 ps. The worst class is the bitmap write: from the
set registers (``set_bit``, ``set_address``) through the set and write-back
merge of the select table into the write data of the four 64x64 macros,
185 endpoints with 1,075 ps of data path at placement.

The placement step that gathers port register groups moved only 3 of the 51
dispatch registers, because registers with bracketed names were not found
in the database. The lookup was fixed in commit 32a18a4 and takes effect at
the next placement. The clock tree stage found all 51.

2. Trees
--------

Three trees were built. A is one tree with the dispatch port registers on a
branch of their own. B adds branches for the bank channels and the north and
south rows, each built alone and hung on the centre's tree by measured
arrival behind two centre delay stages. C is B with every clock gate an
SLVT ICGx4 and the bitmap macros' clock pins aimed 60 ps after the register
mean instead of 20 ps before it. The arrival spread of the ungated
registers after the macro taps was 359 to 440 ps in A, 378 to 418 ps in B
and 362 to 404 ps in C.

The arrivals per region of tree C before repair, from the stage's own
report, are listed below (ps at SS, placement parasitics, clock wires at
M5 resistance). South rows include the ring clock's registers.

.. list-table::
   :header-rows: 1

   * - Region
     - Clock pins
     - Min
     - Mean
     - Max
   * - Centre
     - 1,659
     - 309.3
     - 325.8
     - 365.3
   * - West bank channel
     - 1,011
     - 319.6
     - 326.5
     - 333.0
   * - East bank channel
     - 917
     - 314.5
     - 321.0
     - 325.8
   * - North rows
     - 1,314
     - 301.8
     - 354.6
     - 376.9
   * - South rows
     - 1,256
     - 103.0
     - 319.6
     - 371.1
   * - Calendar macros
     - 8
     - 288.7
     - 305.0
     - 315.6
   * - Link macros
     - 4
     - 296.1
     - 300.0
     - 304.3
   * - Bitmap macros
     - 8
     - 373.9
     - 376.1
     - 377.5

The link channels hold no registers. The bank channels now agree with the
centre's mean within 6 ps and span 11 to 13 ps, against 94 ps of leaf delay
in the west channel of the second route. The north rows stay the widest
region, because the branch of the rows spans the whole die.

3. Skew share and stage results
-------------------------------

The stage reports how many of the worst failing setup paths (up to 1,000)
would pass without their clock skew. The table below compares the three
trees and the frozen netlist's second route.

.. list-table::
   :header-rows: 1

   * - Tree
     - Failing paths passing without skew, before repair
     - End of stage WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - Second route of cb16d06
     - 1,279 of 1,500
     - -52.9
     - not recorded
     - not recorded
   * - A
     - 408 of 482
     - stopped in setup repair
     -
     -
   * - B
     - 433 of 484
     - -112.8
     - -13.1
     - +9.1
   * - C
     - 122 of 179
     - -45.6
     - -0.39
     - +4.2

After repair C leaves 37 failing paths, 25 of which would pass without
their skew. Its worst path is the enable of the fetched-set clock gate
(-45.6 ps), which is clocked ahead of the registers by its own subtree,
then ``clear_slot`` into the pop pipeline's entry select (-33.5 ps).

4. Setup repair in the tree session
-----------------------------------

In A and in C, ``repair_timing -setup`` stopped at its first move::

   stl_stack.h:232: ... std::stack<odb::dbJournal*> ... Assertion '!this->empty()' failed.
   6# odb::dbDatabase::commitEco(odb::dbBlock*)
   7# rsz::Resizer::journalEnd()
   8# rsz::RepairSetup::repairSetup_Legacy(...)

B ran through. Read back from the saved tree in a new session, the same
repair of C ran and produced the figures above, so the stage was split in
two scripts, ``flow/cts.tcl`` to the saved tree and ``flow/cts_repair.tcl``
for the repair (commit 6107f49). The cause inside the tool was not
investigated.

5. Not checked
--------------

Global route, detailed route and sign-off of tree C follow in their own
record. The port-register clock check was not run on the tree stage.
