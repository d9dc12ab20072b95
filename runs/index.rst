Runs
====

Runs up to the frozen RTL used 8 threads, those of commit 937c4db 12.
Slack is at SS with 5% OCV and the SDC's
uncertainty, and hold is the worst over both corners. Area is the figure of
``report_design_area``, which includes the 36,930 um2 of the macros. The
netlists are the first synthesis (73,162 cells), a working netlist of 61,438
cells, commit 63ec7db (58,433 cells), commit 33b980c (58,058 cells) and the
frozen RTL of commit cb16d06 (60,687 cells), the restructured select of
commit 937c4db (65,292 cells), and Release 2.0 (93,036 cells at commit
34f7bc8), all at eight calendar banks, and Release 2.0 at four calendar
banks from commit ebbc5f8 (91,945 cells) and with the port-rate mends of
commit e577321 (98,740 cells). The trial
netlist of ``tree_regions.rst`` came from a faulty first revision of the
select and is listed for its flow comparisons only.

The table lists every run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), utilization
     - Record
   * - place
     - first
     - placement (ideal clocks)
     - -411.7
     - -1,115
     - -12.6
     -
     -
     - 47,601, 50%
     - place_first_netlist.rst
   * - cts
     - first
     - clock tree, no timing repair
     - -508.9
     - -1,510
     - -156.7
     -
     -
     - 48,071, 51%
     - cts_macro_clocks.rst
   * - route
     - first
     - global route, detailed route started
     - -576.1
     - -1,969
     - -161.0
     - 0
     - not reached
     - 48,071, 51%
     - route_first.rst
   * - cts, previous script
     - 61,438 cells
     - clock tree, no timing repair
     - -499.0
     - -450
     - -63.8
     -
     -
     - 45,275, 50%
     - cts_balance.rst
   * - place
     - 63ec7db
     - placement (ideal clocks)
     - -330.6
     - -253
     - +3.0
     -
     -
     - 44,885, 50%
     - cts_balance.rst
   * - cts
     - 63ec7db
     - clock tree, hold repair
     - -426.6
     - -271
     - +8.3
     -
     -
     - 45,139, 50%
     - cts_balance.rst
   * - route
     - 63ec7db
     - global route, detailed route running
     - -471.4
     - -318
     - -28.5
     - 0
     - not reached
     - 45,139, 50%
     - route_g8.rst
   * - place
     - 33b980c
     - placement (ideal clocks), no setup repair
     - -252.4
     - -137
     - +2.7
     -
     -
     - 44,542, 50%
     - place_repipelined.rst
   * - place
     - 33b980c (flow f1523dd)
     - placement (ideal clocks), sizing and Vt repair
     - -181.4
     - -39
     - +2.7
     -
     -
     - 44,550, 50%
     - place_repipelined.rst
   * - global route with hold repair
     - 63ec7db
     - global route, hold repaired on routed parasitics
     - -482.1
     - -344
     - +7.4
     - 0
     -
     - not read
     - route_r1.rst
   * - detailed route, two passes
     - 63ec7db
     - final database, GDS, whole sign-off run (FAIL)
     - -459.5
     - -370
     - +0.2
     - 0
     - 5,132 router markers, 246 in the GDS
     - 45,174, 50%
     - route_r1.rst
   * - place
     - cb16d06 (frozen)
     - placement (ideal clocks), one free site each side
     - -26.0
     - -0.08
     - -1.8
     -
     -
     - 44,815, 50%
     - place_frozen.rst
   * - cts
     - cb16d06 (frozen)
     - clock tree, hold repair
     - -193.1
     - -76.5
     - +6.5
     -
     -
     - 45,107, 50%
     - route_frozen.rst
   * - global route with hold repair
     - cb16d06 (frozen)
     - global route, hold repaired on routed parasitics
     - -216.1
     - -126.6
     - -14.8
     - 0
     -
     - 45,158, 50%
     - route_frozen.rst
   * - detailed route, two passes
     - cb16d06 (frozen)
     - final database, GDS
     - -217.0
     - -127.8
     - -8.4
     - 0
     - 4,737 router markers
     - 45,158, 50%
     - route_frozen.rst
   * - cts, macro taps by measured arrival
     - cb16d06 (frozen)
     - clock tree, hold and setup repair
     - -52.9
     - -1.0
     - +9.0
     -
     -
     - 45,154, 50%
     - route_retap.rst
   * - global route, M2 and M3 derated
     - cb16d06 (frozen)
     - global route, hold repaired on routed parasitics
     - -83.9
     - -19.1
     - +8.5
     - 0
     -
     - 45,186, 50%
     - route_retap.rst
   * - detailed route to its end
     - cb16d06 (frozen)
     - final database, GDS
     - -73.1
     - -7.2
     - +2.5
     - 0
     - 0 router markers
     - 45,186, 50%
     - route_retap.rst
   * - place, trial netlist
     - first select revision (faulty)
     - placement (ideal clocks)
     - -44.1
     - -2.85
     - -0.7
     -
     -
     - 45,337, 50%
     - tree_regions.rst
   * - cts, branches, bitmap lag, SLVT gates
     - first select revision (faulty)
     - clock tree, hold and setup repair in a new session
     - -45.6
     - -0.39
     - +4.2
     -
     -
     - 45,639, 51%
     - tree_regions.rst
   * - place
     - 937c4db
     - placement (ideal clocks)
     - +5.9
     - 0
     - +2.9
     -
     -
     - 45,296, 50%
     - route_select.rst
   * - cts
     - 937c4db
     - clock tree, hold and setup repair
     - -10.7
     - -0.02
     - +7.4
     -
     -
     - 45,587, 50%
     - route_select.rst
   * - global route, two repair rounds
     - 937c4db
     - global route, setup and hold repaired twice
     - -15.2
     - -0.03
     - +10.0
     - 0
     -
     - 45,672, 51%
     - route_select.rst
   * - detailed route, final database
     - 937c4db
     - final database, GDS (flow extraction)
     - -21.2
     - -0.11
     - -9.3
     - 0
     - 0 router markers
     - 45,673, 51%
     - route_select.rst
   * - Vt swap on the detailed route of 937c4db (trial)
     - 937c4db
     - final database, GDS (sign-off timing)
     - +6.1
     - 0
     - +1.0
     - 0
     - not run
     - 45,673, 51%
     - route_vtswap.rst
   * - tree, dispatch branch offset, macro hold margin
     - 937c4db
     - clock tree, hold and setup repaired
     - -10.9
     - -0.02
     - +7.4
     -
     -
     - 45,605, 50%
     - route_vtswap.rst
   * - global route, three repair rounds
     - 937c4db
     - global route, setup, hold and slew repaired
     - -34.2
     - -0.50
     - +10.0
     - 0
     -
     - 45,720, 51%
     - route_vtswap.rst
   * - detailed route and Vt-swap ECO
     - 937c4db
     - final database, GDS (flow extraction)
     - +5.6
     - 0
     - +6.3
     - 0
     - 0 router markers
     - 45,720, 51%
     - route_vtswap.rst
   * - place, stations held (trial 4)
     - 937c4db
     - placement (ideal clocks)
     - +6.1
     - 0
     - +0.5
     -
     -
     - 45,329, 50%
     - bus_stations.rst
   * - place and tree, stations held
     - 937c4db
     - clock tree; repair stopped on a tool assertion
     - -63.5 placed, -178.7 tree
     - 2.53 placed, 45.0 tree
     - +0.6 placed
     -
     -
     -
     - bus_stations.rst
   * - global route with mirroring restored (released tree, 4 threads)
     - 937c4db
     - global route, three repair rounds
     - +0.3
     - 0
     - +10.1
     - 0
     -
     - 45,669, 51%
     - route_vtswap.rst
   * - place, centre stations kept in their boxes (4 threads)
     - 937c4db
     - placement; in-flow repair stopped on a tool assertion, repaired in a session of its own
     - -214.0 before repair, -88.8 after
     -
     -
     -
     -
     - 45,312 after repair
     - bus_stations.rst
   * - Release 1.1: ``make signoff`` of commit 0d010d8 from an empty build folder (12 threads)
     - 937c4db
     - final database, GDS, views, recorded sign-off run
     - +7.6 (flow extraction), +7.6 (sign-off)
     - 0
     - +4.6 (flow extraction), +6.2 (sign-off)
     - 0
     - 0 router markers
     - 45,669, 51%
     - release.rst
   * - ``make signoff`` from a clean clone of the release commit aaab174 (12 threads)
     - 937c4db
     - final database (DEF and netlist identical), sign-off run, own checks
     - +7.6 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 router markers
     - 45,669, 51%
     - release.rst
   * - place, budgets on the macro paths, 200 ps, weights 1.9 and 5 (7 threads each)
     - 937c4db
     - placement (ideal clocks)
     - +7.3, +5.5
     - 0
     - +3.0, +2.6
     -
     -
     - 45,428 and 45,430, 50%
     - bus_stations.rst
   * - place, registered-crossing pipeline with regions held (working tree, not a commit, 8 threads)
     - working tree, 90,723 cells
     - global placement, not finished after 40 minutes
     - about -2,000 (timing-driven placement)
     -
     -
     -
     -
     -
     - registered_crossings.rst
   * - place, flow of Release 1.1 (4 threads)
     - 85e42ca, 92,643 cells
     - placement (ideal clocks)
     - -254.2
     - -21.4
     -
     -
     -
     - 49,333, 55%
     - registered_crossings.rst
   * - place, flow of Release 1.1 (4 threads)
     - 45d087f
     - placement (ideal clocks)
     - -105.4
     - -3.5
     -
     -
     -
     - 49,258, 55%
     - registered_crossings.rst
   * - place, flow of Release 1.1 (4 threads)
     - 0e43d3c
     - placement (ideal clocks)
     - -268.6
     - -17.8
     -
     -
     -
     - 49,302, 55%
     - registered_crossings.rst
   * - place, regions held (``PLACE_REGIONS=1``, 8 threads)
     - 0e43d3c
     - placement (ideal clocks)
     - -389.0
     - -371.4
     -
     -
     -
     - 50,608, 56%
     - registered_crossings.rst
   * - place, flow of commit f8f2fc3 without holds (8 threads)
     - 0e43d3c
     - placement (ideal clocks)
     - -259.6
     - -22.6
     -
     -
     -
     - 49,298, 55%
     - registered_crossings.rst
   * - place, late pop-bank select and slot decode (6 threads)
     - working tree
     - placement (ideal clocks)
     - -329.4
     - -9.8
     -
     -
     -
     - 49,354, 55%
     - registered_crossings.rst
   * - place, request readiness ahead and bitmap column (6 threads)
     - 34f7bc8
     - placement (ideal clocks)
     - -240.4
     - -15.3
     - -10.2
     -
     -
     - 49,414, 55%
     - registered_crossings.rst
   * - place, with a skid front register (6 threads)
     - working tree
     - placement (ideal clocks)
     - -263.9
     - -33.5
     - -6.1
     -
     -
     - 49,375, 55%
     - registered_crossings.rst
   * - place, ``PLACE_TIMING_DRIVEN=0`` (4 threads, 351 s)
     - 34f7bc8
     - placement (ideal clocks)
     - -541.9
     - -178.5
     - -9.9
     -
     -
     -
     - registered_crossings.rst
   * - first route of Release 2.0 (6 threads, 10 from detailed route)
     - 34f7bc8
     - sign-off (``signoff run``, func, SS)
     - -180.8
     - -2.2
     - +6.0
     - 0
     - 0
     - 50,024, 55%
     - registered_crossings.rst
   * - place, port mends (8 threads)
     - f4b5ff6
     - placement (ideal clocks)
     - -277.4
     - -80.4
     - -9.9
     -
     -
     - 50,567, 56%
     - port_mends.rst
   * - place, port mends with the select and skid paths moved (12 threads)
     - 6f7d5bc
     - placement (ideal clocks)
     - -295.3
     - -64.3
     - -10.5
     -
     -
     - 50,620, 56%
     - port_mends.rst
   * - route of the port mends (12 threads)
     - 6f7d5bc
     - sign-off (``signoff run``, func, SS)
     - -353.3
     - -39.9
     - +6.2
     - 0
     - 0
     - 51,381, 57%
     - port_mends.rst
   * - place, head RTL (8 threads)
     - 9d15350
     - placement (ideal clocks)
     - -393.2
     - -51.0
     - -9.0
     -
     -
     -
     - port_mends.rst
   * - place, find paths shortened (12 threads)
     - d71ef0c
     - placement (ideal clocks)
     - -339.9
     - -54.7
     - -9.6
     -
     -
     -
     - port_mends.rst
   * - route of the head RTL (12 threads, flow of 24cd984)
     - d71ef0c
     - sign-off (``signoff run``, func, SS)
     - -284.7
     - -146.2
     - +0.4
     - 0
     - 0
     - 51,406, 57%
     - port_mends.rst
   * - place, admission and f_live copy, before the class stop (12 threads)
     - working tree before 35fa384
     - placement (ideal clocks)
     - -337.3
     - -29.1
     - -9.5
     -
     -
     -
     - port_admission.rst
   * - place, final RTL of the port mends (12 threads)
     - 35fa384
     - placement (ideal clocks)
     - -322.8
     - -94.9
     - -10.7
     -
     -
     -
     - port_admission.rst
   * - place, copies of the set flag and the waiting classes (3 threads, scratch)
     - 35fa384 with two register copies
     - placement (ideal clocks)
     - -493.6
     - -112.7
     - -10.6
     -
     -
     -
     - port_admission.rst
   * - route of the final RTL (12 threads, flow of 24cd984)
     - 35fa384
     - sign-off (``signoff run``, func, SS)
     - -300.8
     - -168.5
     - +3.3
     - 0
     - 0
     - 51,343, 57%
     - port_admission.rst
   * - place, flag copies per reader (12 threads)
     - working tree before de6aa7f
     - placement (ideal clocks)
     - -253.8
     - -47.0
     - -10.2
     -
     -
     - 50,756, 56%
     - turn_registers.rst
   * - place, copies and registered claims, before the prepared states (12 threads)
     - working tree before de6aa7f
     - placement (ideal clocks)
     - -297.6
     - -5.5
     - -10.7
     -
     -
     - 50,671, 56%
     - turn_registers.rst
   * - place, registered turn claims (12 threads)
     - de6aa7f
     - placement (ideal clocks)
     - -277.0
     - -25.9
     - -5.8
     -
     -
     - 50,859, 56%
     - turn_registers.rst
   * - route of the registered turn claims (12 threads, flow of de6aa7f)
     - de6aa7f
     - Vt-swap ECO (flow's extraction, SS)
     - -114.2
     - -3.9
     - +3.3
     - 0
     - 0
     - 51,579, 57%
     - turn_registers.rst
   * - place, group stops and link port order (11 threads)
     - 3b6ce68
     - placement (ideal clocks)
     - -150.2
     - -10.7
     - -8.7
     -
     -
     - 50,721, 56%
     - group_stops.rst
   * - route of the group stops and link port order (11 threads, flow of 3b6ce68)
     - 3b6ce68
     - Vt-swap ECO (flow's extraction, SS); sign-off -119.3 ps, 444 endpoints, 20.2 ns
     - -119.3
     - -20.1
     - -5.3
     - 0
     - 0
     - 51,436, 57%
     - group_stops.rst
   * - tree with up to eight centre delay stages, on the placement of 3b6ce68 (3 threads), timed before repair
     - 3b6ce68
     - clock tree, before repair (placement parasitics)
     - -371.7
     - -134.7
     - -95.5
     -
     -
     -
     - four_banks.rst
   * - place, four calendar banks (4 threads)
     - ebbc5f8
     - placement (ideal clocks)
     - -77.7
     - -3.3
     - -7.6
     -
     -
     - 49,083, 54%
     - four_banks.rst
   * - route, four calendar banks (tree and later stages at 11 threads)
     - ebbc5f8
     - global route, after repair
     - -70.6
     - -1.9
     - +10.0
     - 0
     -
     - 49,725, 55%
     - four_banks.rst
   * - route, four calendar banks, first Vt-swap ECO (flow of ebbc5f8)
     - ebbc5f8
     - Vt-swap ECO (flow's extraction, SS); sign-off -19.6 ps, 16 endpoints, 0.126 ns
     - -19.6
     - -0.13
     - +6.2
     - 0
     - 0
     - 49,725, 55%
     - four_banks.rst
   * - route, four calendar banks, ECO with four paths per endpoint (flow of 5fc626d)
     - ebbc5f8
     - Vt-swap ECO (flow's extraction, SS); sign-off -4.2 ps, 6 endpoints, 0.017 ns
     - -4.2
     - -0.017
     - +6.0
     - 0
     - 0
     - 49,725, 55%
     - four_banks.rst
   * - place, port-rate mends
     - e577321
     - placement (ideal clocks), 4 threads
     - -240.7
     - -147.8
     - -5.0
     -
     -
     - 50,295, 56%
     - port_rates.rst
   * - place, port-rate mends, density 0.66 (scratch)
     - e577321
     - placement (ideal clocks), 2 threads
     - -225.1
     - -56.5
     -
     -
     -
     - 50,230, 56%
     - port_rates.rst
   * - place, port-rate mends, density 0.72 (scratch)
     - e577321
     - placement (ideal clocks), 2 threads
     - -245.9
     - -61.4
     -
     -
     -
     - 50,134, 55%
     - port_rates.rst
   * - place, port-rate mends with the stop of 71eebc6 (scratch)
     - e577321, stop of 71eebc6
     - placement (ideal clocks), 4 threads
     - -32.2
     - -0.08
     -
     -
     -
     - 49,825, 55%
     - port_rates.rst
   * - cts, port-rate mends (flow of 9486c3e)
     - e577321
     - clock tree, hold repair only
     - -339.9
     - -377.6
     - +8.2
     -
     -
     - 50,867, 56%
     - port_rates.rst
   * - groute, port-rate mends (flow of 9486c3e)
     - e577321
     - global route, second setup repair, stopped
     - -352.6
     - -252.1
     -
     - 0
     -
     -
     - port_rates.rst

The sizing of the calendar banks is recorded in ``sizing.rst``, the
re-pipelining of the core in ``rtl_timing.rst``, the testbench's mutant
and coverage figures in ``mutants.rst`` and its runs at both bank counts in
``bench.rst``. The summary select's proof is in ``summary_sel.rst``, the
Murphi models in ``murphi.rst`` and the bus plan against the placed netlist
in ``bus_plan.rst``. The specification, models, RTL checks and placements of the
registered-crossing pipeline are in ``registered_crossings.rst``.
The bus report of the released database of each release is in ``bus_report.rst``, the
station holds in placement and the bank ways listed cell by cell in
``bus_stations.rst``, and the
release runs, the own checks on the final databases and the rebuilds in
``release.rst``. The mends of the ingest rate, the busy bank and the
select order, and the route of their RTL, are in ``port_mends.rst``, and
the full-rate enqueue, the due ingests to a busy bank and the route of
that RTL in ``port_admission.rst``, and the register copies, the
registered turn claims and their route in ``turn_registers.rst``, and the
group stops, the link port order and their route in ``group_stops.rst``.
The choice of four calendar banks, the row clock branches and the route
at four banks are in ``four_banks.rst``, and the full-rate ingests, the
late ingests in two groups and the layout of their RTL in
``port_rates.rst``.
