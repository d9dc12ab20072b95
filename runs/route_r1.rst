Route and first sign-off run of the 63ec7db netlist
===================================================

The clock-tree database of the 63ec7db netlist (record "Route of the 63ec7db
netlist") was taken through the split routing stages, the finish stage and
the GDS, and then through one whole ``signoff run`` in both modes. The run
used the flow of commit 245aaad with two changes for this database only:
setup repair was left out of ``flow/groute.tcl``, because 2,480 failing
endpoints kept it busy for 13 minutes without one finished pass, and detailed
routing was capped at two iterations so that a routed database existed in
time. The RTL of the sign-off run was that of commit 63ec7db, with the
testbench and sign-off configuration of commit 245aaad. All runs used 8 or 9
threads.

1. Global route and repair
--------------------------

The first version of the stage repaired inside an incremental global route
and crashed in the resizer's journal::

   std::stack<...odb::dbJournal*...>::top(): Assertion '!this->empty()' failed.
    6# odb::dbDatabase::commitEco(odb::dbBlock*)
    8# rsz::RepairSetup::repairSetup_Legacy(...)

The repair now runs outside incremental mode, and the whole design is
routed again after legalization (4.5 minutes). Hold repair on the routed
parasitics inserted 327 buffers.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
   * - global route, before repair
     - -472.8
     - -323.4
     - -28.5
     - 0
   * - global route, after hold repair
     - -482.1
     - -344.3
     - +7.4
     - 0

2. Detailed route
-----------------

The first pass took 45.8 minutes on 9 threads with a peak of 25.3 GB, and
the second 47.6 minutes::

   [INFO DRT-0199]   Number of violations = 28049.
   [INFO DRT-0199]   Number of violations = 5132.

The markers after the second pass, by type and layer, were mostly M2
end-of-line keep-outs:

==========================  =====  =====
Type                        Layer  Count
==========================  =====  =====
Lef58EolKeepOut             M2     2,031
Metal Spacing               M3     684
Lef58SpacingEndOfLine       M2     454
Lef58EolKeepOut             M3     340
Short                       M2     317
Short                       M3     206
Lef58EolKeepOut             M4     201
==========================  =====  =====

Binned by 20 x 40 um, 1,452 of the 5,132 markers lay in two bins of the
centre (x = 160 to 200 um, y = 40 to 80 um), where the placement packs the
find, the request queue and the bitmap logic at the 0.6 target density. The
fix is one free site on each side of every cell in placement and in every
later legalization (``place_padding_sites`` in ``flow/config.tcl``), so that
M2 line ends have room. The next placement carries it (record "Placement of
the frozen RTL").

The finish stage first stopped at filler placement::

   [ERROR DPL-0050] No fillers found for RVTN.

The placer needs fillers of every flavour in use, so ``fill_cells`` now lists
the LVT, RVT and SLVT fillers.

3. Sign-off run
---------------

``signoff run signoff/canalo_sch.toml`` ran whole on the final database in
both modes and gave::

   SIGNOFF FAIL canalo_sch (not signed off): 19 passed; failed: mutants,
   crossings, routing, ir, drc, lvs, slack, electrical, record

The run took 75 minutes on 6 jobs. DRC on 185 of 925 windows took most of it.
The failures, their figures and causes follow.

=============  ============================================================  ==============================================
Check          Figure                                                        Cause and action
=============  ============================================================  ==============================================
slack          setup -459.5 ps at SS (2,196 endpoints), -63.7 ps at TT;      the netlist before the core was re-timed
               hold passes at every corner
electrical     36 to 40 pins over the 320 ps slew limit, worst 397 ps        routed wires; repair now keeps a 20% margin
routing        5,132 router markers in 26 rule groups                        two detailed-routing passes only
drc            246 markers in 8 rules stock blocks pass (M4 spacing,         the same router markers, seen in the GDS
               V4 spacing, M4 bends)
lvs            298 shorts                                                    the same router markers
ir             4.30% on VSS, 3.86% on VDD against 3%, worst at the           the grid above the centre, see below
               centre register files
crossings      55 crossings with no entry                                    the entries named RTL registers, while the flat
                                                                             netlist names them after the nets they drive;
                                                                             the entries were renamed
mutants        control set 13 of 20 (65%) against 70%                        the RTL of 63ec7db with the later testbench
record         no row in ``runs/signoff.csv``                                the run was not recorded, because the netlist
                                                                             is not the frozen one
=============  ============================================================  ==============================================

Hold passed at every corner with extracted parasitics (worst +0.2 ps in the
finish stage's own timing). Equivalence, gate simulation, the grid, power,
placement, clocks and SDC checks passed.

The drop is worst at the reject and bitmap register files in the centre,
where the cell current is densest, and the grid there has only the thin M7
straps that fit between fabric tracks (0.032 um every 168 tracks). The grid
was not changed in the frozen run, which was already placed, so the drop is
expected to fail again there. Denser M7 straps, two own tracks wide and at
half the pitch, are the first change to try.

4. Own checks on this database
------------------------------

The port-register clock check and the bus check ran on copies of the final
database with its SPEF (``make check-port-clock``, ``make check-bus``).

At SS the port registers of ``core_clk`` are clocked at a mean of 290.5 ps.
The reject group fails with 64.8 ps of skew and an offset of 37.9 ps, because
the reject register file is clocked late against ``read_pointer[4]``, and the
dispatch response group fails with 35.1 ps of skew between the
``disp_rsp_valid`` register and the ``disp_rsp_flow`` registers. Both limits
are 30 ps. At FF only the reject group fails (34.6 ps).

The bus check found every bus net routed and 38 of 46 segments over their
limit. The check measures each bit along its longest path through logic to
the next register, so control fan-out such as ``ing_valid`` to the
``ing_ready`` register (391 um routed against 5 um planned, -222.7 ps) counts
as the first segment of the ingest bus. The bank command buses (470 to
593 um against 100 um) and the bank response buses (487 to 527 um against
40 um) are the largest misses of the data buses.

The routed picture of this run was drawn but not kept, because the final
database does not hold the frozen netlist.
