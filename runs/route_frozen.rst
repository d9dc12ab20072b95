Clock tree and route of the frozen RTL
======================================

The placed database of commit cb16d06 (record "Placement of the frozen
RTL") was taken through the clock tree, global route and detailed route with
the flow of commit 4b9810a on 13 and 14 threads. Detailed routing was
capped at two passes (``DROUTE_ITERATIONS=1``), as for the earlier netlist,
so that a final database and a sign-off run existed in the time available.

1. Clock tree
-------------

The tree stage ran in 11 minutes and inserted 1,050 hold buffers::

   cts: ungated core_clk registers  369.4 ps
   Design area 45107 um^2 50% utilization.
   worst slack max -193.11
   tns max -76493.87
   worst slack min 6.46

Setup fell from -26.0 ps at placement to -193.1 ps, and the cause is the
tree, not the logic. Insertion delay at ``core_clk`` sinks spreads from
170.7 ps to 486.7 ps::

   170.70         network latency u_pop_pipe.p4_slot_hot[54]$_DFFE_PP_/CLK
           486.68 network latency g_link[3].u_link_bank.u_sram.u_macro/clk
           315.98 skew

Two faults add up on the worst paths.

* The macro clock pins arrive 110 to 150 ps after their target. The stage
  hangs each macro's clock buffer on the tree net whose driver arrival is
  nearest the register mean less 30 ps, but it reads the arrival at the
  net's driver and counts 30 ps for the buffer. The wire from a distant leaf
  driver and the buffer's own delay into the 25 fF pin come to about 110 ps
  more, so bank macros are clocked at about 480 ps against 334 ps planned.
  Paths from a macro output to the centre lose that difference.
* The west and east bank channels hang on long branches from the centre.
  ``clkbuf_6_33_0_core_clk`` at x = 177.6 um drives 11 leaf buffers about
  65 um away in the west bank channel, and their delay grows to 109 ps
  (against 19 to 25 ps for centre leaves). The worst path runs from a bank 0
  register on such a leaf to the issue register of the centre::

     Startpoint: g_bank[0].u_cal_bank.op_address[4]$_DFF_P_
     Endpoint: u_pop_pipe.r_entry_hot[0]$_SDFF_PN0_
        9  108.91  488.85 ^ clkbuf_leaf_63_core_clk/Y (BUFx8_ASAP7_75t_L)
        8   25.10 1430.06 ^ clkbuf_leaf_398_core_clk/Y (BUFx8_ASAP7_75t_L)
                 -250.54   slack (VIOLATED)

A trial of the tree builder's level balancing with buffers every 40 um
(``-balance_levels -distance_between_buffers 40`` and ``repair_clock_nets
-max_wire_length 40``) on the same placement made it worse: the register
mean rose to 385.7 ps and setup to -332.0 ps. It was not kept. The fix to
try next measures each macro clock pin after it is hung and moves it to an
earlier tap until it meets its target, and drives the side channels from
their own branch buffers.

2. Global route
---------------

Global route on M2 to M7 found no overflow (808,659 um of wire)::

   Total          9187864       1182447           12.87%             0 /  0 /  0
   groute: before repair
   worst slack max -212.26
   tns max -117279.22
   worst slack min -32.97

The first version of the stage repaired setup after a full global route,
outside incremental mode, and stopped with the same journal assertion as on
the earlier netlist, after hold repair had inserted 468 buffers::

   [INFO RSZ-0094] Found 1616 endpoints with setup violations.
   std::stack<...odb::dbJournal*...>::top(): Assertion '!this->empty()' failed.

Setup repair was taken out of the stage, and hold repair runs inside an
incremental route.

With hold repaired inside the incremental route, the stage ended as
below. Hold repair stopped at its limit of 5% of the instances (468 buffers),
and the worst hold path left is the address of link macro 1, whose pins need
50 ps of hold::

   Design area 45158 um^2 50% utilization.
   worst slack max -216.13
   tns max -126640.27
   worst slack min -14.80

   Startpoint: g_link[1].u_link_bank.entry_address[31]$_DFFE_PP_
   Endpoint: g_link[1].u_link_bank.u_sram.u_macro
   Corner: fast
            -14.80   slack (VIOLATED)

The table below follows the frozen netlist through the stages so far.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Area (um2), utilization
   * - placement, ideal clocks
     - -26.0
     - -0.08
     - -1.8
     -
     - 44,815, 50%
   * - clock tree, hold repaired
     - -193.1
     - -76.5
     - +6.5
     -
     - 45,107, 50%
   * - global route, before repair
     - -212.3
     - -117.3
     - -33.0
     - 0
     -
   * - global route, hold repaired
     - -216.1
     - -126.6
     - -14.8
     - 0
     - 45,158, 50%

3. Detailed route
-----------------

Detailed routing ran on 14 threads, capped at two passes, and took 65
minutes with a peak of 28.4 GB::

   [INFO DRT-0199]   Number of violations = 24732.
   [INFO DRT-0199]   Number of violations = 4737.

The padding cut the markers by 12% after the first pass and 8% after the
second, against 28,049 and 5,132 on the earlier netlist. The mix is the
same, led by M2 end-of-line keep-outs:

==========================  =====  =====
Type                        Layer  Count
==========================  =====  =====
Lef58EolKeepOut             M2     2,025
Metal Spacing               M3     616
Lef58SpacingEndOfLine       M2     492
Lef58EolKeepOut             M3     292
Short                       M2     264
Lef58EolKeepOut             M4     149
Short                       M3     128
==========================  =====  =====

They still gather in the centre (x = 160 to 200 um, y = 40 to 120 um holds
1,234 of them). Many of the M3 and M4 markers name VDD or VSS, at the via
stacks that join the M2 rails to the M5 straps every 5.4 um. Two passes are
not enough at this size; the router must run to its end, and the centre
needs a lower density or a sparser M2 to M5 stack pattern.

4. Final database
-----------------

Fill, the final views and extraction took 5 minutes. Timing on the
extracted parasitics::

   Design area 45158 um^2 50% utilization.
   worst slack max -216.96
   tns max -127830.49
   worst slack min -8.38

The routed picture ``canalo_sch_layout.png`` is drawn from this database
with M3 to M7. M2 is left out, because its supply rails cover the core at
800 pixels.

The port-register clock check failed on this database at SS in three groups
and at FF in one, against 30 ps:

==================  =========  ===========  ===========
Group               Corner     Skew (ps)    Offset (ps)
==================  =========  ===========  ===========
reject              SS         58.1         36.5
dispatch request    SS         30.7         23.4
dispatch response   SS         44.0         23.6
dispatch response   FF         36.1         19.4
==================  =========  ===========  ===========

The ingest, current slot and ring groups passed.

The bus check found every bus net routed and 34 of 46 segments over their
limit (plan plus 25% plus 40 um). As on the earlier netlist, the port
segments take in control fan-out, such as ``ing_valid`` to the
``e1_valid`` register (406 um routed against 5 um planned). The bank
command segments run 246 to 363 um against 100 um, with slack down to
-217.0 ps at bank 0, and the bank response segments 286 to 458 um against
40 um and 235 um.

5. Sign-off run
---------------

``signoff run signoff/canalo_sch.toml -j 14 --record`` ran on the final
database in both modes. When this record was written it had passed lock,
size, structure, design, bench, coverage, equivalence, crossings,
placement, gate simulation, mutants, RTL, grid, parasitics, corners, power,
SDC, constrained, exceptions, clocks and macros, and had failed two:

* slack: setup -217.0 ps at SS in ``func`` (1,593 of 15,056 endpoints, from
  ``g_bank[0].u_cal_bank.op_address[4]`` to the bank 0 macro's ``wd_in``),
  and hold -8.4 ps at FF in both modes (3 endpoints, link macro 0's
  ``ce_in``). The setup figure equals the flow's own extracted timing.
* electrical: 68 to 71 pins over the 320 ps slew limit at each corner,
  worst 388 ps at SS.

The crossings check passed with the entries named after the flat
netlist's registers. That run stopped before its drop, routing, DRC and LVS
checks reported.

6. Whole sign-off run and its verdict
-------------------------------------

``signoff run signoff/canalo_sch.toml -j 6 --record`` ran again on the same
final database, in both modes, and completed in 90 minutes beside other
runs; the DRC and routing checks reported last, at 85 and 89 minutes. Its figures are in ``signoff.csv``.
The verdict::

   SIGNOFF OPEN canalo_sch (not signed off): 22 passed; open: routing, ir,
   drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Every failing check stands in ``signoff/pending``. The six open checks:

=============  ==============================================================
Check          Result
=============  ==============================================================
slack          setup -217.0 ps at SS in func, 1,593 of 15,056 endpoints,
               127.8 ns in all; hold -8.4 ps at FF in func and shift, 3
               endpoints (link macro 0 ``ce_in``)
electrical     slew over 320 ps on 68 to 71 pins at each corner, worst
               388 ps at SS (``_083967_/C``, a read-data multiplexer on a
               129-pin net)
ir             static drop 4.41% on VDD (30.9 mV) and 4.83% on VSS
               (33.8 mV) against 3%, worst at ``u_rej_queue.storage``
drc            8 rules broken in the 190 windows drawn (M4 bends and
               spacing, V3 to V5 spacing), all in the marker areas of the
               capped detailed route
lvs            244 shorts, from the same router markers
routing        27 of 31 rule items fail, led by 2,025 M2 end-of-line
               keep-outs and 492 M2 end-of-line spacings; 94 V3 cut-spacing
               markers name VDD at the M2 to M5 supply via stacks
=============  ==============================================================

Passed: lock, size, structure, design, bench, coverage, equivalence,
crossings, placement, gate simulation, mutants, RTL, grid, power,
parasitics, corners, macros, exceptions, constrained, clocks, SDC and
goals. Figures from ``signoff.csv``: power 103.7 mW (an estimate: the SRAM
views are typical only), wire length 695,827 um, 30,408 timed endpoints.
