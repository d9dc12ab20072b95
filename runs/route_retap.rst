Second route of the frozen RTL: grid, macro clock taps, post-tree repair
=======================================================================

The frozen netlist (commit cb16d06, 60,687 cells) was taken again from the
power grid to the final database, on the outline of record "Placement of
the frozen RTL", with four changes drawn from the first route's reports
(record "Clock tree and route of the frozen RTL"):

* the grid of record "Power-grid study", an M7 pair every 21 tracks and M8
  every 10.8 um (commit 1b90225);
* macro clock pins hung on head and tail buffers whose tap follows the
  measured pin arrival, a fanout bound of 32 for repair after the tree, and
  setup repair by sizing after hold repair (commit daff07d);
* global-route derating of 0.6 on M2 and 0.45 on M3;
* a post-route repair stage (``flow/eco.tcl``).

Placement ran on 8 threads, the tree and global route on 8, detailed
routing on 14. Slack is at SS with 5% OCV and the SDC's 30 ps uncertainty;
hold is the worst over both corners.

1. Placement on the new grid
----------------------------

The placement log equals the first route's line for line in its figures
(WNS -26.03 ps, TNS -80.0 ps, hold -1.78 ps, 44,815 um2), since nothing
below M7 changed.

2. Clock tree
-------------

Why the first tree lost setup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The failing setup paths of the first route's tree database (1,535, one
per endpoint) were read from a timing report. 1,134 of them carried HB delay cells
from hold repair, and 1,029 would have met setup without them; the worst,
from ``g_bank[0].u_cal_bank.op_address[4]`` to the issue register, carried
122 ps of one HB4 cell. The hold repair that put them there answered the
macros' 50 ps input hold against clock pins that arrived about 110 ps after
the registers (1,688 hold endpoints, 1,050 buffers).

Trials
~~~~~~

Each trial ran the tree stage on the same placement and was stopped once
its result was read.

1. Macro buffer beside the pin, tap moved by the measured pin arrival:
   the pins came within 341 to 381 ps against a register mean of about
   370 ps, and hold repair fell to 472 endpoints (456 buffers). Setup was
   still -195.7 ps after hold repair. The buffers had moved onto high
   tree nets (``clknet_2_2_0`` and the like) and their long wires loaded
   those nets.
2. As 1, with late leaf buffers moved to earlier taps: 29 leaves moved in
   the first pass and the worst leaf stayed 28 to 36 ps late; setup was
   -167.3 ps after hold repair. In its tree database 1,263 of the 1,500
   worst paths failed by skew alone, for instance ``clear_slot[1]``
   launched at 370 ps into ``u_pop_pipe.r_entry_hot`` captured at 291 ps.
3. Early leaves moved later as well, onto other leaf nets: the tree
   diverged (worst leaf +36, +234, +358 ps in three passes) and was
   stopped. No leaf is moved in the kept script.
4. One buffer beside the tap's driver, driving the long wire and the pin:
   the tree's net loads were back to normal, but the link macros reached
   only 468 to 520 ps even from the root.

Kept
~~~~

Each macro clock pin gets a head buffer (BUFx8) beside the driver of the
tree net it taps and a tail buffer (BUFx4) 3 um from the pin. The head
moves to the tap that corrects the measured pin error, for up to five
passes. The stage log::

   cts: tree alone, ungated registers  331.1 to  399.7 ps
   cts: macro pass 1 moved 19 buffers; ungated registers  334.4 to  414.1 ps
   cts: macro pass 2 moved 9 buffers; ungated registers  343.0 to  417.2 ps
   cts: macro pass 3 moved 2 buffers; ungated registers  342.4 to  418.0 ps
   cts: macro pass 4 moved 2 buffers; ungated registers  342.4 to  418.1 ps

The bank, bitmap and reject-queue macro pins end at 340 to 377 ps against
a target of 354 ps; the four link macros, tapped at the root net, at 388
to 410 ps.

Repair after the tree split 472 nets at the fanout bound of 32 (901
buffers). Hold repair found 443 endpoints and inserted 428 buffers (1,050
on the first route). Setup repair by sizing, Vt swap and pin swap then
took the stage from -173.4 ps to -54.1 ps (1,270 cells resized, 1,172 of
them by Vt), and a second hold pass added 7 buffers::

   Design area 45154 um^2 50% utilization.
   worst slack max -52.87
   tns max -1015.26
   worst slack min 8.98

Skew is still the largest part of what is left. In the kept tree's
database, before repair, 1,279 of the 1,500 worst paths failed by skew
alone. The west bank channel's leaves hang on ``clkbuf_6_32_0``, whose
leaf buffers take 94 ps (against 20 to 30 ps in the centre), so bank 0
registers launch at up to 444 ps (late, with OCV) and bank registers
nearer the centre capture at 327 ps. The common clock path ends at the
root buffer, so 5% OCV on a 400 ps insertion costs about 25 ps on such
paths as well.

3. Global route
---------------

No overflow. The derating moved wire off M2 and onto M4 to M7 (usage
against the first route: M2 24.7% of a smaller capacity, 184,318 against
297,072 units of demand; M7 5.1% against 1.3%)::

   M2              744894        184318           24.74%             0 /  0 /  0
   M3             1286663        306499           23.82%             0 /  0 /  0
   M4             1455464        237995           16.35%             0 /  0 /  0
   M5             1780463        276243           15.52%             0 /  0 /  0
   M6             1489426        161149           10.82%             0 /  0 /  0
   M7              933709         48013            5.14%             0 /  0 /  0
   Total          7690619       1214217           15.79%             0 /  0 /  0

   groute: before repair
   worst slack max -83.82
   tns max -15358.61
   worst slack min -2.84

Repair inside the incremental route split 46 nets for slew (92 buffers)
and inserted 53 hold buffers. The stage took 8.5 minutes, against 35 on the
first route::

   [INFO GRT-0018] Total wirelength: 831981 um
   Design area 45186 um^2 50% utilization.
   worst slack max -83.85
   tns max -19113.64
   worst slack min 8.48

Setup reads 31 ps worse than after the tree, and is not repaired at this
stage (see record "Clock tree and route of the frozen RTL", section 2).

4. Detailed route
-----------------

Detailed routing ran on 14 threads with its cap at 20 passes and ended
clean after eight, in 83 minutes, with a peak of 28.8 GB. Markers after each
pass::

   17194  2272  1596  27  4  1  1  0

The first three passes cover the die and took 25, 35 and 14 minutes; the
later ones took under 8 minutes together. Against the first route the first
pass left 30% fewer markers (M2 end-of-line keep-outs 6,687 against 9,711).
The antenna check found no net. Routed wire: 709,205 um.

5. Final database
-----------------

Fill, the final views and extraction took 4 minutes, and the GDS was
streamed with the platform's layer map. Timing on the flow's extracted
parasitics (on the first route these equalled sign-off's to 0.1 ps)::

   Design area 45186 um^2 50% utilization.
   worst slack max -73.07
   tns max -7217.82
   worst slack min 2.51

``report_check_types -max_slew -max_capacitance -max_fanout -violators``
lists no pin. The worst setup path is the same one that led at placement,
logic depth in the summary select (``u_summary_sel.current_onehot[12]`` to
``table_retiring[3]``, 1,108 ps of data path from a launch at 288 ps).

The routed picture ``canalo_sch_layout.png`` is drawn from this database
with M3 to M7; the grey mesh is the M7 supply pairs.

=====================================  ==============  ==============
Figure                                 First route     This route
=====================================  ==============  ==============
WNS at SS, extracted (ps)              -217.0          -73.1
TNS at SS, extracted (ns)              -127.8          -7.2
Hold, worst corner, extracted (ps)     -8.4            +2.5
Hold buffers (tree, global route)      1,050 + 468     435 + 53
Detailed-route markers                 4,737 (cap)     0
Detailed-route time, 14 threads (min)  65 (2 passes)   83 (8 passes)
Area (um2)                             45,158          45,186
=====================================  ==============  ==============

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/canalo_sch.toml -j 10 --record`` ran on this final
database in both modes and completed in about 74 minutes (the routing
check reported last, at 71). Its figures are in ``signoff.csv``. The verdict::

   SIGNOFF OPEN canalo_sch (not signed off): 27 passed; open: slack; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ================================================  ==================================
Check          This route                                        First route
=============  ================================================  ==================================
slack          setup -73.1 ps at SS (506 of 15,056 endpoints,    setup -217.0 ps (1,593
               7.2 ns in all); hold met at every corner and      endpoints, 127.8 ns); hold
               mode (+2.5 ps)                                    -8.4 ps
electrical     pass (13 of 13)                                   71 pins over the slew limit
ir             pass: 2.70% on VDD (18.9 mV), 2.81% on VSS        4.41% and 4.83%
               (19.7 mV)
drc            pass (3 of 3)                                     8 rules broken
lvs            pass (7 of 7)                                     244 shorts
routing        pass (6 of 6)                                     27 of 31 items failed
=============  ================================================  ==================================

The setup figure equals the flow's own extracted timing. The worst path
runs from ``u_summary_sel.current_onehot[12]`` to ``table_retiring[0]``.
The drop figures are estimates, since the SRAM power is the
specification's per-macro figure; they land within 0.1 point of the
study's scaled estimate. Power reads 104.1 mW (an estimate: typical-only
SRAM views). Before this run the pending list's rows for electrical, ir,
drc, lvs and routing were removed, as the flow's reports showed no miss
for them; a first start of the run with those rows still listed was
stopped after its LVS check had passed and flagged its row.

6. Post-route repair stage
--------------------------

``flow/eco.tcl`` (extract, repair slew on placement estimates and hold on
the extracted parasitics, reroute the changed nets) was tried on the first
route's database with the router capped at two passes. Its repair found 6
hold endpoints and inserted 13 buffers, and 62 nets to reroute; with only
the extracted parasitics loaded, repair_design saw 3 of the 71 pins over the
slew limit, which led to the placement estimates in the kept script. Its
router began with a pass over the whole die, reached a tenth of it in 6
minutes on 4 threads, and was stopped after 23. The final database above
does not use the stage, since its extracted hold and slew have no miss.

7. Own checks on the final database
-----------------------------------

``scripts/check_port_clock.tcl`` at SS and at FF, each in a session of its
own: only the dispatch response group fails, against the first route's
four failing groups::

   group              clock       in  out  regs  min_ps mean_ps  max_ps skew_ps offset_ps  limit  status
   ingest             core_clk    48    1    54   274.2   281.6   291.5   17.3    13.3     30  ok
   reject             core_clk     1   47   114   269.2   274.4   279.0    9.8    18.3     30  ok
   dispatch_request   core_clk     7    1     8   257.9   280.8   286.5   28.6    29.6     30  ok
   dispatch_response  core_clk     0   43    43   257.3   289.0   299.5   42.2    30.2     30  FAIL
   current_slot       core_clk    11    0    11   272.0   282.7   286.6   14.6    15.5     30  ok

At FF the dispatch response group reads 36.9 ps of skew, and every other
group passes. The earliest and latest registers of the failing group are
``disp_rsp_flow[10]`` and ``disp_rsp_handle[14]``.

``scripts/check_bus_report.tcl`` finds every bus net routed and 34 of 46
segments over their limit, as on the first route. The bank command
segments run 245 to 363 um against 100 um planned and the bank response
segments 283 to 460 um against 40 and 235 um, because each segment takes in
control fan-out to other banks (for instance ``g_bank[0]``'s
``sweep_active`` to bank 1's macro); the worst bus slack is -34.8 ps, at
bank 7's command.

``scripts/check_slvt.tcl`` on the final database: 5,745 of 63,376 cells
are SLVT, 9.1% against 28%.

``make views`` on the final database wrote the hand-off views: the abstract
(278 pins, 1,931 fabric tracks free and 1,931 M7 obstructions), Liberty at
SS and FF in sessions of their own, the SDC of each mode, the netlist, SPEF
and GDS. ``make views-test`` rejected the database with an open fabric
track.

8. Trial: setup repair on global-route parasitics
-------------------------------------------------

The global-route database of this run was read into a new session, and
``repair_timing -setup -skip_buffering -skip_gate_cloning -max_passes 2
-max_iterations 200`` ran on global-route parasitics after ``global_route
-start_incremental``. It ran to its end without the journal assertion seen
on the first netlist, and took the estimate from -83.9 ps to -55.1 ps (856
failing endpoints to 20; 658 cells resized, 17 pin swaps, 6 buffers
removed) in about 20 minutes on 4 threads. The closing ``global_route
-end_incremental`` then stopped with GRT-0116 (congestion), because that
session had not routed globally itself, so no database was written. The
same repair was then put into a copy of ``flow/groute.tcl``, inside its own
incremental block after hold repair, and run on this run's tree database on
4 threads. It ran to its end and the closing incremental route completed::

   trial: before setup repair
   worst slack max -83.82
   tns max -15175.24
   trial: after setup repair
   worst slack max -58.24
   tns max -392.43
   worst slack min -7.16

and after the incremental route::

   Design area 45187 um^2 50% utilization.
   worst slack max -62.61
   tns max -1725.16
   worst slack min -6.50

The repair resized 489 cells (449 by Vt) and took 25 ps off the worst
path and 13.5 ns off the total, but the faster paths lost hold (-6.5 ps), so
the stage needs hold repair after setup repair, not before.

A third trial put setup repair first and hold repair after it, in the same
incremental block. Hold repair then found 54 endpoints and inserted 54
buffers, and the stage ended::

   Design area 45187 um^2 50% utilization.
   worst slack max -62.61
   tns max -1768.56
   worst slack min 8.28

against -83.85 ps, -19.1 ns and +8.48 ps for the committed stage. The
committed stage is unchanged, so that it still makes this run's final
database; the trials' databases were not routed further.
