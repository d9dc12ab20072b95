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

The block is **not signed off**. The RTL is frozen at commit cb16d06, with
the outline fixed at 370.656 x 247.320 um (91,670.6 um2, 48% starting
utilization, arithmetic in `doc/plan.rst`). The frozen netlist is placed
within the timing target (-26.0 ps), routed with two detailed passes to a
final database and GDS, and went through one whole `signoff run` in both
modes. That run passed 21 checks, including bench, equivalence, crossings,
gate simulation, mutants and the grid, and failed setup, hold and slew; its
remaining layout checks are recorded in `runs/route_frozen.rst`. The clock
tree costs 190 ps of setup, because it clocks
the macros and the side bank channels late (`runs/route_frozen.rst`). The
open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that made it. Figures that rest on the
typical-only SRAM timing views are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.111 ns, WNS >= 0 | -26.0 ps at placement with ideal clocks; -217.0 ps routed and extracted (estimates: typical-only SRAM views) | commit cb16d06, `runs/place_frozen.rst`, `runs/route_frozen.rst` |
| Hold, SS and FF | no violation | -8.4 ps routed and extracted (link macro address) | `runs/route_frozen.rst` |
| Dispatch latency, request to response pins | at most 9 cycles | 6 cycles | bench `test=latency`, commit cb16d06 |
| Workload dispatch rate, 8 banks | at least 900 per mille | 954 per mille | bench `test=workload`, commit cb16d06 |
| Workload dispatch rate, 4 banks | at least 800 per mille | 922 per mille | `runs/rtl_timing.rst` (RTL copy with 4 banks) |
| Sparse due traffic (one flow per group) | none stated | 1000 per mille | bench `test=sparse`, commit cb16d06 |
| Summary select and its update | one cycle | one cycle in the RTL (`rtl/summary_sel.sv`) | |
| Cells | about 48,000 (size ceiling 96,000) | 53,723 logic cells at 8 banks | synthesis of commit cb16d06 |
| SLVT share | at most 28% of cells | 12.6% after synthesis | synthesis of commit cb16d06 |
| Outline | 3:2 from 48% utilization | 370.656 x 247.320 um, frozen | floorplan log, commit cb16d06 |
| Static IR drop | at most 3% per rail | 4.30% VSS, 3.86% VDD on the 63ec7db netlist; about 2.7% estimated with a denser grid | `runs/route_r1.rst`, `runs/ir_grid.rst` |
| DRC and LVS | no class beyond a stock block's | 4,737 router markers after two passes, not clean | sign-off run of commit cb16d06's routed database, `runs/route_frozen.rst` |
| Port-register clock skew (own limit, 30 ps) | at most 30 ps | 58.1 ps (reject group, SS) | `make check-port-clock`, same database |
| Bus lengths against the bus plan (own limit) | plan + 25% + 40 um | 34 of 46 segments over | `make check-bus`, same database |
| Testbench mutants | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | `runs/mutants.rst` |
| Coverage | 90% of lines and branches | 99.8%, 99.2% | `runs/mutants.rst` |

## Status

Closed:
- RTL of every unit at full size, with the 17 macros and the project's own
  overwrite models of the four macro types, frozen at commit cb16d06.
- Self-checking testbench (12 runs) passing on the RTL, with mutants and
  coverage in CI.
- Constraints for the `func` and `shift` modes with the specification's port
  budgets, and an early sign-off run on the placed database.
- Flow from synthesis to GDS, one script and one database per stage: scan
  stitched into eight chains, a clock tree with the macro and gated clocks
  hung by arrival, global route with hold repair, detailed route, fill and
  streaming, and the hand-off views (`make views`).
- Own checks, each seen to reject a bad input: floorplan and frozen outline,
  SLVT share, scan shift through every chain (Verilator), four-state reset
  (Icarus), port-register clocks, routed bus lengths, and the abstract's
  fabric tracks.

Open:
- Setup misses by 217 ps after routing. The clock tree clocks the macros
  about 110 ps late and the side bank channels through long branches, which
  costs 170 ps; the clock-tree stage is the next change
  (`runs/route_frozen.rst`).
- Detailed routing was cut at two passes and left 4,737 router markers,
  mostly M2 end-of-line keep-outs in the dense centre; the router must run
  to its end.
- The static drop exceeds 3%; a denser M7 and M8 grid is estimated at about
  2.5% (`runs/ir_grid.rst`) and is not yet in the flow.
- The port-register clock and bus checks fail (`runs/route_frozen.rst`).
- Setup is not repaired after the tree: `repair_timing -setup` stops on a
  database journal assertion once global routes exist, and took over ten
  minutes a pass after the tree.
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
| `make ci` | The test command that `.ci/run` calls: reference model, `signoff run --only lock,design,bench,mutants,coverage`, synthesis with the four-state reset simulation, placement, early sign-off, the floorplan and SLVT checks, and the scan shift simulation |
| `make bench` | Bench runs through `signoff` |
| `make synth`, `make place`, `make cts`, `make groute`, `make route`, `make final` | Flow stages, each writing its own database under `build/canalo_sch/` |
| `make views` | Hand-off views: abstract with the M7 reservation, Liberty per corner, SDC per mode, netlist, SPEF, GDS |
| `make signoff` | Full rebuild to GDS, the views, the whole sign-off run and the own checks (`scripts/own_checks.sh`) |
| `make model` | Murphi models (outside CI) |
