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
register ring on the south edge.

![Routed layout](runs/canalo_sch_layout.png)

The block is **not signed off**: setup misses by 73.1 ps. The RTL is frozen
at commit cb16d06, with the outline fixed at 370.656 x 247.320 um
(91,670.6 um2, 48% starting utilization, arithmetic in `doc/plan.rst`). The
frozen netlist places within the timing target (-26.0 ps) and its second
route, with the clock tree's macro taps set by measured arrival, setup
repair after the tree and a denser M7 and M8 grid, went through a whole
`signoff run` in both modes: SIGNOFF OPEN, 27 checks passed (among them
hold, slew, static drop, DRC, LVS and routing) and only slack open, at
-73.1 ps on 506 endpoints (`runs/route_retap.rst`, figures in
`runs/signoff.csv`). The open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that made it. Figures that rest on the
typical-only SRAM timing views are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.111 ns, WNS >= 0 | -26.0 ps at placement with ideal clocks; -73.1 ps routed (506 of 15,056 endpoints, 7.2 ns in all; estimates: typical-only SRAM views) | commit cb16d06, `runs/place_frozen.rst`; sign-off run of the second route, `runs/route_retap.rst` |
| Hold, SS and FF | no violation | +2.5 ps, both modes | sign-off run of the second route |
| Dispatch latency, request to response pins | at most 9 cycles | 6 cycles | bench `test=latency`, commit cb16d06 |
| Workload dispatch rate, 8 banks | at least 900 per mille | 954 per mille | bench `test=workload`, commit cb16d06 |
| Workload dispatch rate, 4 banks | at least 800 per mille | 922 per mille | `make bench-banks` (bench built at 4 banks from the parameter, assertions on), `runs/bench.rst`, commit a2e824b |
| Sparse due traffic (one flow per group) | none stated | 1000 per mille | bench `test=sparse`, commit cb16d06 |
| Summary select and its update | one cycle | one cycle in the RTL, proved equivalent to the select of commit cb16d06 | `make proof-summary-sel`, `runs/summary_sel.rst`, commit 1c5a86c |
| Cells | about 48,000 (size ceiling 96,000) | 53,723 logic cells at 8 banks | synthesis of commit cb16d06 |
| SLVT share | at most 28% of cells | 12.6% after synthesis; 9.1% on the final database (5,745 of 63,376 cells, taps and fill left out) | synthesis of commit cb16d06; `check_slvt` on the second route |
| Outline | 3:2 from 48% utilization | 370.656 x 247.320 um, frozen | floorplan log, commit cb16d06 |
| Static IR drop | at most 3% per rail | 2.70% VDD, 2.81% VSS (estimates: SRAM power from the specification's table) | sign-off run of the second route, `runs/ir_grid.rst` |
| DRC and LVS | no class beyond a stock block's | DRC, LVS and routing checks pass; 0 router markers | sign-off run of the second route |
| Port-register clock skew (own limit, 30 ps) | at most 30 ps | 42.2 ps (dispatch response group, SS); other groups pass | `check_port_clock` on the second route, `runs/route_retap.rst` |
| Bus lengths against the bus plan (own limit) | plan + 25% + 40 um | 34 of 46 segments over | `check_bus_report` on the second route |
| Testbench mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | `runs/mutants.rst`, commit a2e824b |
| Coverage | 90% of lines and branches | 99.8%, 99.2% | `runs/mutants.rst`, commit a2e824b |

## Status

Closed:
- RTL of every unit at full size, with the 17 macros and the project's own
  overwrite models of the four macro types, frozen at commit cb16d06.
- Self-checking testbench (12 runs) passing on the RTL, with mutants and
  coverage in CI.
- Constraints for the `func` and `shift` modes with the specification's port
  budgets, and an early sign-off run on the placed database.
- Flow from synthesis to GDS, one script and one database per stage: scan
  stitched into eight chains, a clock tree with the gated clocks hung by
  arrival and the macro clock pins re-tapped by measured arrival, hold and
  setup repair after the tree, global route with hold repair, detailed route
  to its end, fill and streaming, and the hand-off views (`make views`).
- Whole `signoff run`s in both modes of the first route (SIGNOFF OPEN, 22
  passed, `runs/route_frozen.rst`) and of the second route (SIGNOFF OPEN,
  27 passed, only slack open, `runs/route_retap.rst`), with the figures of
  the latter in `runs/signoff.csv`.
- Own checks, each seen to reject a bad input: floorplan and frozen outline,
  SLVT share, scan shift through every chain (Verilator), four-state reset
  (Icarus), port-register clocks, routed bus lengths, and the abstract's
  fabric tracks.

Open:
- Setup misses by 73.1 ps after routing. The worst paths are logic depth
  in the summary select and clock skew between the bank channels and the
  centre: the west channel's leaf buffers take about 94 ps against 20 to
  30 ps in the centre (`runs/route_retap.rst`).
- Setup is repaired after the tree but not after global route. Trials
  showed that repair on global-route parasitics now runs inside the stage's
  incremental route: with setup repair before hold repair the stage ended
  at -62.6 ps, TNS -1.8 ns and hold +8.3 ps, against -83.9 ps, -19.1 ns and
  +8.5 ps (`runs/route_retap.rst`, section 8). It is not yet in the flow.
- The port-register clock check fails in the dispatch response group
  (42.2 ps against 30 ps) and the bus check on 34 of 46 segments
  (`runs/route_retap.rst`).
- The post-route repair stage (`flow/eco.tcl`) is a trial and not in the
  chain to the final database.
- `make signoff` has not been run end to end from a clean checkout; the
  stages were run one by one with the committed scripts.
- In one CI dry run (commit 7bf4ff5, `-j 8`) the sign-off command failed to
  start one of its own bench scripts ("Text file busy"), so its mutants
  check ended in ERROR before any bench ran. `scripts/ci_steps.sh` runs that
  step again once in that case only, and says so in its log; any other
  failure stands.
- A single deep bucket is served at one flow every three cycles, and the
  32-cycle visibility bound rests on simulation only (`doc/design_review.rst`).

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
| `make ci` | The test command that `.ci/run` calls: reference model, `signoff run --only lock,design,bench,mutants,coverage`, the bench at 4 and 8 banks with assertions, synthesis with the four-state reset simulation, placement, early sign-off, the floorplan and SLVT checks, and the scan shift simulation |
| `make bench` | Bench runs through `signoff` |
| `make synth`, `make place`, `make cts`, `make groute`, `make route`, `make final` | Flow stages, each writing its own database under `build/canalo_sch/` |
| `make eco` | Post-route repair on extracted parasitics: setup by Vt swap, hold buffers and rerouting only if hold fails (part of `make final`) |
| `make bench-banks` | Bench built with assertions at 4 and 8 banks from the parameter, with the dispatch rate of each |
| `make proof-summary-sel`, `make proof-summary-sel-test` | Equivalence proof of the summary select against commit cb16d06, and its two bad inputs |
| `make check-views-timing`, `make check-views-timing-test` | Liberty models against the block's own timing at SS and FF, and two bad models |
| `make views` | Hand-off views: abstract with the M7 reservation, Liberty per corner, SDC per mode, netlist, SPEF, GDS |
| `make signoff` | Full rebuild to GDS, the views, the whole sign-off run and the own checks (`scripts/own_checks.sh`) |
| `make model`, `make model-long` | Murphi models (outside CI); the long target holds the two 3-flow visibility runs |
