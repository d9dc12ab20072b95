# Canalo-SCH

Canalo-SCH is a calendar-queue flow scheduler for one packet-engine cluster,
implemented as one flat ASAP7 block (`canalo_sch`) at 900 MHz. Flows enter on
the east ingest port and are appended to the bucket of their time slot and
strict-priority class. Idle engine threads ask for work on the west port and
receive the head flow of the highest-priority, earliest due bucket. The
calendar (2,048 slots by 8 classes) lives in eight 256x256 SRAMs, the flow
links in four 2048x39 SRAMs, the bucket bitmaps in four 64x64 register files
with a 256-bit summary in flops above them, and rejected ingests leave east
through a 32x46 register file. Configuration and counters are reached over a
register ring on the south edge. The block is built with four calendar
banks (`CALENDAR_BANKS` = 4), so each bank pipeline serves a stack of two
calendar SRAMs. The RTL and the testbench also run at eight banks.

![Routed layout of Release 2.0 at four calendar banks, before the port-rate mends](runs/canalo_sch_layout.png)

The RTL in this repository is **Release 2.0 at four calendar banks, with
the port-rate mends of commit e577321, placed and globally routed, not
signed off**. It is
the registered-crossing pipeline of sections 3 and 4 of `doc/plan.rst`, in
which every long bus runs as wire between registers, each port's ready
comes from a credit counter at the port, and the dispatch latency is 9
cycles. The mends of the port defects found on it are recorded in
`runs/port_rates.rst`, `runs/port_mends.rst`, `runs/port_admission.rst`,
`runs/turn_registers.rst` and `runs/group_stops.rst`. The RTL passes the
sign-off bench (24 of 24 runs at 4 and 8 banks), the mutant and coverage
checks, its own proofs and the Murphi models.

The layout of this RTL, from a new synthesis (86,208 logic cells against
the size bar of 87,000), misses timing by far: placement ended at -240.7
ps and global route at -352.6 ps at SS, where the run was stopped, against
-77.7 ps and -70.6 ps for the RTL before the mends. The find's one-cycle loop was placed across
the north and south rows, and the new stop of late ingests adds a path of
about 25 levels. With only the earlier stop the same RTL places at -32.2
ps, so that stop's logic must be made shallower before the next layout
(`runs/port_rates.rst`, section Layout). No whole sign-off
run was made of it. The picture above and the layout and sign-off figures
marked 2.0 below are of the route of commit 5fc626d on the RTL before the mends (commit
71eebc6), whose whole `signoff run` in both modes read SIGNOFF OPEN with
27 checks passed and only setup open, at -4.2 ps at SS on 6 of 22,375
endpoints (`runs/four_banks.rst`). That database is not rebuilt by the
current tree.

The last SIGNOFF PASS is that of **Release 1.1** (flow of commit 0d010d8 on
the RTL of commit 937c4db, at eight banks), which is released but not signed
off, because its bus report, one of the project's own checks, fails
(`runs/release.rst`, sections 8 to 10). The outline stays fixed at 370.656 x
247.320 um (91,670.6 um2, 48% starting utilization, arithmetic in
`doc/plan.rst`). The items still open stand in `signoff/pending` and under
Status below.

## Targets and results

Each figure names the run that made it. Figures that rest on the
typical-only SRAM timing views are estimates. In rows marked 2.0, bench,
proof and synthesis figures are of the RTL in this repository at four
calendar banks, and layout and sign-off figures of the route of commit
5fc626d on the RTL before the port-rate mends (commit 71eebc6). Rows
marked 1.1 are of the released database at eight banks.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.111 ns, WNS >= 0 | 2.0: -4.2 ps at sign-off (func, SS), 6 of 22,375 endpoints, TNS -0.017 ns; +138.9 ps at TT, +208.3 ps at FF, shift +919.4 ps; not met. The layout of the current RTL was stopped in global route at -352.6 ps and was not signed off (`runs/port_rates.rst`). 1.1: +7.6 ps at sign-off (func, SS; shift +913.1 ps). Estimates: typical-only SRAM views | 2.0: `signoff run` on the route of commit 5fc626d (`runs/four_banks.rst`); 1.1: `make signoff` at commit 0d010d8 (`runs/release.rst`, sections 8 and 9) |
| Hold, SS and FF | no violation | 2.0: +6.0 ps at FF, +18.8 ps at SS (both modes). 1.1: +6.2 ps (FF, both modes) | 2.0: the same sign-off run; 1.1: recorded sign-off run (`runs/release.rst`, section 8) |
| Dispatch latency, request to response pins | at most 9 cycles | 2.0: 9 cycles at 4 and 8 banks. 1.1: 6 cycles | 2.0: sign-off bench `test=latency` |
| Workload dispatch rate, 4 banks (the build) | at least 800 per mille | 2.0: 920 per mille. 1.1: 922 | 2.0: sign-off bench `test=workload` |
| Workload dispatch rate, 8 banks | at least 900 per mille | 2.0: 954 per mille. 1.1: 954 | 2.0: bench build at 8 banks (assertions on) |
| One enqueue per cycle when banks differ (full-rate run, ingests of a random class, about one in four joining a bucket that holds flows) | at least 1000 per mille | 2.0: 1000 per mille at 4 and 8 banks, the lowest of six starts, with no window edge without an ingest; with other draws 3 held edges in 40 starts (`runs/port_rates.rst`) | sign-off bench `test=workload`, and the 8-bank build |
| One dispatch per cycle when banks differ (full-rate run, dispatches) | at least 1000 per mille | 2.0: 1000 per mille at 4 and at 8 banks | the same runs |
| Ingests held on every cycle, each to the next bank | one per cycle | 2.0: 1000 per mille at 4 and 8 banks | sign-off bench `test=sparse` |
| Dispatch beside a bank that takes ingests on every cycle, and on half | about one per cycle, at least 900 per mille | 2.0: 1000 per mille in all 22 busy-bank, due, same-class and two-group figures at 4 and at 8 banks | sign-off bench `test=collide`, and the 8-bank build |
| Same bucket, 20 pops | none stated | 2.0: 96 cycles. 1.1: 58 | sign-off bench `test=same_bucket` |
| Sparse due traffic (one flow per group) | none stated | 2.0: 751 per mille. 1.1: 1000 | sign-off bench `test=sparse` |
| Summary select and its update | one cycle | one cycle in the RTL, proved equivalent to the select of commit cb16d06 with the mends of `formal/summary_sel_mends.patch` | `make proof-summary-sel` on the RTL of commit e577321 (47 minutes at two solver threads) |
| Cells | 58,000 planned (first estimate about 48,000) | 2.0: 86,208 logic cells (98,740 standard cells), under the size check's bar of 87,000 (80,416 before the port-rate mends, whose 16-entry link buffers take most of the growth); 92,338 at 8 banks before the mends. 1.1: 57,845 (65,292) at 8 banks | 2.0: the flow's synthesis report (`1_synth_stat.rpt`) |
| SLVT share | at most 28% of cells | 2.0: 14.3% (13,875 of 97,350 cells) on the final database. 1.1: 10.8% | `make check-slvt` |
| Outline | 3:2 from 48% utilization | 370.656 x 247.320 um, frozen | floorplan log, commit cb16d06 |
| Static IR drop | at most 3% per rail | 2.0: 2.81% on VSS, 2.69% on VDD. 1.1: 2.81% on VSS, 2.69% on VDD. Estimates: macro power from the macros' Liberty plus the per-macro figures of the limits | 2.0: the sign-off run; 1.1: recorded sign-off run (`runs/release.rst`, section 9) |
| Power, workload at TT | none stated | 2.0: 110.3 mW. 1.1: 103.5 mW | the same runs |
| DRC and LVS | no class beyond a stock block's | 2.0: DRC 3 of 3 and LVS 7 of 7 items pass, 0 router violations. 1.1: DRC and LVS pass, 491 of 950 windows in all | 2.0: the sign-off run; 1.1: `runs/release.rst`, sections 9 to 11 |
| Port-register clock skew (own limit, 30 ps) | at most 30 ps from the mean register arrival, and 30 ps within a port group | 2.0: the current-slot group's registers arrive 32.5 ps after the mean at SS (28.8 at FF); every other group passes, the ingest and reject groups with 21.1 and 19.7 ps of skew. 1.1: widest 23.3 ps | `make check-port-clock` |
| Bus lengths against the bus plan (own limit) | plan + 25% + 40 um | 2.0: 95 of 128 lines over. 1.1: 29 of 34 routed segments over, every one with positive slack | `make check-bus` (1.1: `runs/bus_report.rst`) |
| Testbench mutants | 85% of 30, 70% of 20 | 2.0: 30 of 30, 18 of 20 (commit e577321); the survivors are the g_slot enable, proved to change no output (`make proof-enq-result`), and the ring node term of `runs/mutants.rst` | `signoff run --only lock,design,bench,mutants,coverage` |
| Coverage | 90% of lines and branches | 2.0: 99.9% of lines, 99.7% of branches (commit e577321) | the same run |

## Status

Closed:
- RTL of Release 2.0 at full size, with the 17 macros and the project's own
  overwrite models of the four macro types. The summary select is that of
  commit 937c4db, proved cycle-equivalent to the frozen select of commit
  cb16d06 (`make proof-summary-sel`, both tasks pass at two solver threads
  on the RTL of commit e577321, and both bad inputs are rejected).
  The held-bucket margin of a calendar bank is proved at 8 and 4 banks
  (`make proof-held-margin`).
- Self-checking testbench (12 runs, with the Release 2.0 cases and those
  of the port mends inside them) passing on the RTL, with per-run timing
  signatures at 4 and at 8 banks, mutants (30 of 30, 18 of 20 at 4 banks) and coverage in CI, and builds at 4 and 8 banks with the RTL's
  assertions on (`make bench-banks`).
- Murphi models of the ring handshake and of the Release 2.0 bank pipeline
  (`make model`); the rules in which the bank model differs from the RTL
  are listed in `doc/plan.rst`, section 6. The model of the Release 1.1
  bank pipeline is that of commit b277a64 (`runs/murphi.rst`).
- Constraints for the `func` and `shift` modes with the specification's port
  budgets, and an early sign-off run on the placed database.
- Flow from synthesis to GDS, that of Release 1.1 and of the first route of
  Release 2.0, one script and one database per stage: scan
  stitched into eight chains, the dispatch port registers gathered in
  rows, a clock tree with regional branches for the bank channels and the
  rows, the gated clocks and macro clock pins hung by measured arrival, the
  bitmap macros clocked 60 ps after the registers, repair on the saved
  tree, three rounds of repair at global route (setup, hold with extra
  margin at the link and reject macros, then slew and capacitance),
  detailed route, extraction in its own session, a Vt-swap ECO that moves
  no wire, fill and streaming, and the hand-off views (`make views`).
- Whole `signoff run` of the final database of the flow of commit 0d010d8
  (Release 1.1): SIGNOFF PASS (setup +7.6 ps, hold +6.2 ps, DRC, LVS,
  routing, IR 2.81%), recorded (`runs/release.rst`, section 9). The
  database of Release 1.0 read SIGNOFF PASS in both modes as well
  (setup +5.5 ps, hold +6.8 ps, `runs/route_vtswap.rst`, section 7).
- Whole `signoff run`s in both modes of the frozen netlist's first route
  (SIGNOFF OPEN, 22 passed, `runs/route_frozen.rst`) and second route
  (SIGNOFF OPEN, 27 passed, only slack open, `runs/route_retap.rst`); on
  commit 937c4db the lock, design, bench, coverage, mutants and size checks
  pass.
- Own checks, each seen to reject a bad input: floorplan and frozen outline,
  SLVT share, scan shift through every chain (Verilator), four-state reset
  (Icarus), port-register clocks, routed bus lengths by segment (a register cut into a bus way is rejected),
  the abstract's fabric tracks and supply straps, the Liberty models against
  the block's own timing (`make check-views-timing`), the database's wires
  in the GDS (`make check-gds-wires`), the summary select proof, the
  held-bucket margin proof (`make proof-held-margin`) and the proof that
  the enqueue result register's survivor changes no output
  (`make proof-enq-result`).

Open:
- The layout of the current RTL misses setup by far and was not signed
  off. From the same flow as the route below, placement ended at -240.7 ps
  (TNS -147.8 ns) and global route at -249.9 ps after its first setup
  repair and -352.6 ps after the second, where it was stopped, against -77.7 and
  -70.6 ps for the RTL before the port-rate mends. The find (south rows),
  the select and the enqueue pipe (north rows) were placed apart, so the
  find's one-cycle loop crosses the centre column twice, and the new stop
  of late ingests computes `stop_group` through about 25 levels, whose
  age counter also took 280 ps of hold buffers at the tree stage. Placement
  at densities 0.66 and 0.72 lowered TNS to -56.5 and -61.4 ns but not the
  worst path. The same RTL with only the stop put back to that of commit
  71eebc6 placed at -32.2 ps (TNS -0.08 ns), so the new stop's logic is the
  cause, and the 16-entry link buffers are not (`runs/port_rates.rst`,
  section Layout). A shallower form of the new stop (ages kept per source,
  or the class and its oldest group found a cycle apart) is not yet made,
  and the block was not laid out again.
- Route of the RTL before the port-rate mends (commit 71eebc6, flow of
  commit 5fc626d): the whole `signoff run` of the final database misses
  setup by 4.2 ps at SS on 6 endpoints
  (0.017 ns in all), listed in `signoff/pending`. All six run from the
  select's current-group one-hot (`current_onehot[19]`) to bits of its
  bitmap read address, and the register launches 115 ps after its capture
  registers. The north and south row branches of the clock tree meet the
  centre on average, but their leaf nets are long and some leaf buffers take
  77 to 97 ps where the centre's take about 30, so registers in those rows
  launch late. The Vt-swap ECO has made the remaining paths SLVT except the
  clock buffers, which it does not touch (`runs/four_banks.rst`). Three
  layouts aimed at setup have now missed: the route of commit de6aa7f
  (-114.2 ps), that of commit 3b6ce68 (-119.3 ps), and this one, which took
  the bank count to four, balanced the row branches and gave the ECO more
  rounds. With `PLACE_REGIONS=1`, legalization in the region fences stops
  with DPL-0017 on the current floorplan, so the holds are off by default.
- The full-rate case with appends held no ingest in the six starts of the
  sign-off bench, at 4 and at 8 banks. With other draws (`+seed=2` and
  `3`, ten starts each at both counts) it held 3 edges in 40 starts, once
  behind a link wait with 8 entries of one macro taken by writes behind
  pop reads, and twice after four bitmap holds in a row. Both are ports
  that appends and pops share (`runs/port_rates.rst`, section Not mended).
- Own checks on the placed database of the current RTL pass with their
  bad inputs: the floorplan, the scan shift through every chain (8 chains,
  10,472 flops) and the four-state reset simulation. The checks that need
  a routed database were not run on it. On the final database of the
  route before the mends, own checks pass with their bad inputs: the
  floorplan, the SLVT share, the scan shift through every chain, the
  four-state reset simulation, the GDS wires, the views and their timing
  check against the block, and the proofs. The port-register clocks fail
  in the current-slot group only: its 11 registers in the north rows
  arrive 32.5 ps after the mean register arrival at SS, against 30.
  The bus report fails 95 of its 128 lines.
- The bus report's bad-input test (`make check-bus-test`) fails as on every
  route of Release 2.0: the register cut into a bank way is rejected, but
  the line naming it is not printed, because the report lists the first ten
  logic cells of a way and that way passes 30. The test stays in, listed
  here.
- CI: dry runs from clean clones of commits e577321 and 5c29f89 with an
  empty `HOME` passed 16 of 16 steps in 33 and 29 minutes (`CI_THREADS=3`,
  beside layout runs), with synthesis and placement at 4 banks; placement
  alone took 22 minutes of the first.
- The planned cell count of the locked limits, 58,000, describes Release
  1.1 at eight banks. Release 2.0 synthesizes to 86,208 logic cells at
  four banks (92,338 at eight before the port-rate mends), where the held
  buckets of the registered crossings, the 16-entry link write buffers and
  the register copies of the find's cycle take most of the growth. The size
  check passes at four banks.
- The bus plan is not met. For Release 2.0 the plan and the report follow
  the new stations (156 lines at placement), and the figures are those
  above. The rest of this item is of Release 1.1. The bus report follows
  each segment's own ways from its from stations to its to stations (34
  segments). On the database of Release 1.1, 29 of 34 routed segments are over plan plus
  margin, every one with positive slack (`runs/bus_report.rst`). Six
  attempts changed placement only, and each was judged at placement or at
  the tree (`runs/bus_stations.rst`, sections 5 and 7): port and shared registers
  fixed at their pins and on a centre grid (22 of 34 over at placement,
  -0.3 ps); port logic and shared logic pulled after placement (23 of 34,
  +6.05 ps, tree -71.6 ps); handshake registers held with their port
  (-376.1 ps, repair stopped); the held flow (`STATION_HOLDS=1`,
  placement -63.5 ps, tree -178.7 ps); centre stations kept in their
  boxes (`STATION_HOLDS=2`, 24 of 34 over, -88.8 ps after a repair in a
  session of its own); and budgets on the macro paths during global
  placement (`BUS_BUDGET_PS=200`, 24 of 34 over, +5.5 ps). None brought a
  bank segment within its limit. The longest bank ways pass through logic
  that serves all eight banks, and each port's ready register takes state
  kept in the centre. Registering the shared
  logic per bank in the RTL was not made. Listed cell by cell on the
  released database, 15 of the 16 bank ways run 215 to 392 um beyond
  their bank channel, inside the centre, so a register at the channel
  would leave that part over its 79 um trunk plus margin, and it would add
  a cycle between the find and the bank, which changes the pipeline's
  architecture (`runs/bus_stations.rst`, section 6). The holds stay off by
  default. OpenROAD cannot hold the bus nets to their planned layers: in a
  trial that gave them the clock layer range, 57% of their guide length
  lay on M5 and M6 against 50%, at -173.8 ps (`runs/bus_plan.rst`,
  section 7); the report prints each segment's share on its planned
  layers (0% to 91%).
- `make signoff` exits with status 2 while the bus report fails. From a
  clean clone of the release commit (aaab174) it took 168 minutes at 12
  threads: the final DEF and netlist byte-identical to those of the
  released database, SIGNOFF PASS with all 21 recorded figures equal, and
  20 of 21 own checks passed, the bus report failing as above
  (`runs/release.rst`, section 10).
- No post-route change that needs new wires is part of the flow. A routing
  ECO for slew misses on 19 nets of the earlier route (39 buffers, 58 nets without
  wires) made the detailed router start a pass over all nets, and it was
  stopped (`runs/route_vtswap.rst`).
- In one CI dry run (commit 7bf4ff5, `-j 8`) the sign-off command failed to
  start one of its own bench programs ("Text file busy"). No project step
  ran beside it and it executes no project file, so the cause lies inside
  the command; `scripts/ci_steps.sh` runs that step again once in that case
  only, and `signoff/pending` lists it as a tool item. With signoff 1.6d
  the same checks have since run twelve times without the error, the last
  at `-j 8` on the RTL of commit 85e42ca (`runs/registered_crossings.rst`,
  section 5), which does
  not show its cause is gone, so the retry stays.
- Tool faults met in the flow: `repair_timing -setup` stopped on a database
  journal assertion in the session that built the tree, on the saved tree
  of commit d71ef0c (so the tree stage repairs hold only), and again after placement and at tree repair with the
  stations held, and in the station trial of `runs/bus_stations.rst`,
  section 4, where the same repair run without buffer removal in a session
  of its own did not meet it; the incremental global router stopped with an edge
  usage underflow (GRT-0228) when setup repair removed buffers (buffer
  removal is left out there); and after `swapMaster` the timer's cached
  worst slack read -2,148.9 ps where the path search read +1,761 ps (the
  ECO stage uses the path search).
- The mutant check at 4 banks keeps two survivors: the load enable of the
  enqueue result's slot register, proved to change no output
  (`make proof-enq-result`, whose miter now runs at 4 banks), and the ring
  node term of `runs/mutants.rst`, which matters only when two
  synchronizers resolve on different edges.
- A single deep bucket is served at one flow every five cycles in Release
  2.0 (96 cycles for 20 pops, 58 in Release 1.1), and sparse due traffic
  at 751 per mille, against 1000 (`doc/design_review.rst`).

## Release 1.1

Release 1.1 is the final database of the flow of commit 0d010d8 on the RTL
of commit 937c4db, built by `make signoff` from an empty build folder at 12
threads (`runs/release.rst`, section 8). The rows marked 1.1 in the targets
table above are of that database or of its RTL.
Against Release 1.0 it changes the flow, not the RTL:

- The global-route stage mirrors the cells again after each legalization.
  Without that, the detailed placer undid the tree repair's mirroring of
  27,031 cells and the incremental router rerouted 23,512 nets alone, and
  setup fell from -8.7 to -217.3 ps in the first repair round; on the
  released tree the stage now ends at +0.3 ps against -34.2 ps
  (`runs/route_vtswap.rst`, section 8).
- The bus report follows each segment's own nets from the registers or
  macro pins that the plan names for it, through the cells that the plan
  allows, and prints each segment's share of routed length on its planned
  layers; a way through a register outside the stations is rejected
  (`runs/bus_plan.rst`, section 6).
- The SLVT check of `make signoff` reads the final database, which the ECO
  stage changes, and no longer the placed one.
- Station holds in placement (`STATION_HOLDS=1` and `2`) were in the flow
  of that release as trials, off by default (`runs/bus_stations.rst`). The
  flow here replaces them with the region holds of Release 2.0
  (`PLACE_REGIONS=1`).
- The locked limits give the planned cell count at eight banks, 58,000
  (the specification's first estimate of about 48,000 corrected to the
  8-bank synthesis), and the size check bars at 1.5 times it.

What the release holds:

- Recorded sign-off run: whole `signoff run signoff/canalo_sch.toml
  --record` in both modes, SIGNOFF PASS, 28 passed, 6 not applicable: setup +7.6 ps (func, SS), hold +6.2 ps (FF), 103.5 mW at TT on the workload, drop 2.81% on VSS (`runs/signoff.csv` as of
  the release commit aaab174, `runs/release.rst`, section 9).
- Release run: `signoff run signoff/canalo_sch.toml --release -j 3` on the
  same database, SIGNOFF PASS, 29 passed, every figure equal to the
  recorded run's (`runs/release.rst`, section 10).
- Own checks: 19 of 21 passed on that database. The bus report fails (29
  of 34 segments over, listed in `signoff/pending`), and the GDS wire
  check's bad-input test failed: the check rejected the cut GDS with two
  pieces missing, since the cut also covered the wire on the next M2 track,
  where the test expected one. The test now expects the count that its cut
  covers (commit 0838018) and passes on the database; the miss is recorded
  (`runs/release.rst`, section 9).
- The release commit changes only `README.md`, `doc/`, `runs/` and the
  project's rows of `signoff/pending` against commit 0838018, which
  differs from commit 0d010d8, whose rebuild is the database above, only
  in that bad-input test. `make signoff` from a clean clone of the release
  commit rebuilt the same final DEF and netlist, read SIGNOFF PASS with
  every recorded figure equal and passed 20 of 21 own checks, the bus
  report failing (`runs/release.rst`, section 10).
- DRC: 12 more draws of the deck's windows (`--seed 2` to `13`) passed
  with no violation. The 13 draws cover 491 of the die's 950 windows,
  and the other 459 were not checked (`runs/release.rst`, sections 10 and
  11).

## Release 1.0

Release 1.0 is commit 394e09f: the final database of the flow of commit
5f3d9a0 on the same RTL. Its whole sign-off run read SIGNOFF PASS in both
modes (setup +5.5 ps, hold +6.8 ps, IR 2.81%), its release run SIGNOFF
PASS with 29 passed, and `make signoff` from a clean clone of it matched
its figures, with the bus report failing 38 of 46 segments by the earlier
report (`runs/route_vtswap.rst`, section 7, `runs/release.rst`, sections
1 to 6). The flow at the head of the repository no longer rebuilds that
database, since its global-route stage has changed.

## Hand-off views

`make views` writes, from the final database under `build/canalo_sch/`, the
views a chip team needs into `build/canalo_sch/views/`:

| View | File |
|---|---|
| Abstract, every third M7 track left open for the memory fabric (the rest obstructed) | `canalo_sch.lef` |
| Timing model at SS and at FF, each written in a session of its own, from an SDC without driving cells or loads | `canalo_sch_slow.lib`, `canalo_sch_fast.lib` |
| Constraints per mode | `canalo_sch_func.sdc`, `canalo_sch_shift.sdc` |
| Netlist, parasitics, layout | `canalo_sch.v`, `canalo_sch.spef`, `canalo_sch.gds` |
| Scan chains (order and report) | `scan_chains.txt`, `scan_chains.rpt` |
| Bus plan, pending list and run records | `bus_plan.tcl`, `pending`, `runs/` |

`make views-test` shows the abstract step refusing an open fabric track and
a strap on a fabric track; `make check-views-timing` compares the port arcs
of both models with the block's own timing at the same corner, and
`make check-views-timing-test` shows it refusing an arc made 10 ps late and
a model written with the driving cell. The integration notes
(`doc/integration.rst`) give the views' figures for the released
database. None of the views is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `tb/` | Top-level testbench and its scoreboard |
| `model/` | Reference model, port cycle model, Murphi models (`make model`) |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the bus plan |
| `scripts/` | Own checks and the CI steps |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface datasheet, integration notes, review table |
| `runs/` | Run table and records |

## Tools

The project needs the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, used in place. Rumur is
needed only for `make model`.

## Commands

| Command | Purpose |
|---|---|
| `make ci` | The test command that `.ci/run` calls: reference model, `signoff run --only lock,design,bench,mutants,coverage`, the bench at 4 and 8 banks with assertions and its bad input, the benches built with one changed module (a core-reset race, a set spare bit of `STATUS`, 12 link buffer entries with the bitmap port given up after two losses, and a whole-class stop for late ingests in two groups), each of which must fail, synthesis with the four-state reset simulation, placement, early sign-off, the floorplan and SLVT checks, and the scan shift simulation, each check with its bad input; the function checks run beside the flow, and the reset and scan simulations beside the flow step after the one they need |
| `make bench` | Bench runs through `signoff` |
| `make synth`, `make place`, `make cts`, `make groute`, `make route`, `make final` | Flow stages, each writing its own database under `build/canalo_sch/` |
| `make eco` | Post-route Vt swap on the routed database and its SPEF: SLVT for setup and slew, a slower flavour for hold, no wire changed (part of `make final`) |
| `make bench-banks` | Bench built with assertions at 4 and 8 banks from the parameter, with the dispatch rate of each |
| `make bench-race-test`, `make bench-status-test`, `make bench-rate-test` | Bench built with one module changed by a case under `tests/cases`, which must fail a named run with a named line |
| `make check-gds-wires`, `make check-gds-wires-test` | Every wire shape of the final database inside the GDS, and a GDS with one wire cut |
| `make proof-held-margin`, `make proof-held-margin-test` | Proof that every pick of a calendar bank finds a held bucket, at 8 and 4 banks, and its two bad inputs |
| `make proof-enq-result`, `make proof-enq-result-test` | Proof that the enqueue result's mutant survivor changes no output, and its control case |
| `make proof-summary-sel`, `make proof-summary-sel-test` | Equivalence proof of the summary select against commit cb16d06, and its two bad inputs |
| `make check-views-timing`, `make check-views-timing-test` | Liberty models against the block's own timing at SS and FF, and two bad models |
| `make views` | Hand-off views: abstract with the M7 reservation, Liberty per corner, SDC per mode, netlist, SPEF, GDS |
| `make signoff` | Full rebuild to GDS, the views, the whole sign-off run and the own checks (`scripts/own_checks.sh`) |
| `make model`, `make model-long` | Murphi models (outside CI); the long target holds the two 3-flow visibility runs and the 3-request run |
