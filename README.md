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

![Placed layout](runs/canalo_sch_placed.png)

The block is **not signed off**. The RTL, testbench, constraints and the flow
through placement are in place and run in CI. Placed timing misses the core
clock, and the clock tree, routing, GDS and the full sign-off run are open
(see the status below and `runs/index.rst`).

## Targets and results

Each figure names the run that made it. Figures that rest on the
typical-only SRAM timing views are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.111 ns, WNS >= 0 | -181.4 ps at placement, ideal clocks (estimate: typical-only SRAM views) | `make place`, commit f1523dd, `runs/place_repipelined.rst` |
| Ring clock | 4 ns | worst ring path +1,712 ps at placement | same run |
| Hold, SS and FF | no violation | +2.7 ps at placement, ideal clocks | same run |
| Dispatch latency, request to response pins | at most 9 cycles | 6 cycles | bench `test=latency`, commit 31d8ad8 |
| Workload dispatch rate, 8 banks | at least 900 per mille | 950 per mille | bench `test=workload`, commit 31d8ad8 |
| Workload dispatch rate, 4 banks | at least 800 per mille | 909 per mille | `runs/rtl_timing.rst` (RTL copy with 4 banks) |
| Sparse due traffic (one flow per group) | none stated | 1000 per mille | bench `test=sparse`, commit 31d8ad8 |
| Summary select and its update | one cycle | one cycle in the RTL (`rtl/summary_sel.sv`) | |
| Cells | about 48,000 (size ceiling 144,000) | 51,038 logic cells at 8 banks | `make synth`, commit 33b980c |
| SLVT share | at most 28% of cells | 12.5% after synthesis, 8.4% after placement | `make synth` and `make check-slvt`, flow f1523dd |
| Outline | 3:2 from 48% utilization | 369.4 x 246.2 um, not yet frozen | floorplan log, commit 33b980c |
| Static IR drop | at most 3% per rail | not run | |
| Testbench mutants | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | `runs/mutants.rst` |
| Coverage | 90% of lines and branches | 99.8%, 99.2% | `runs/mutants.rst` |

## Status

Closed:
- RTL of every unit at full size, with the 17 macros and the project's own
  overwrite models of the four macro types.
- Self-checking testbench (12 runs) passing on the RTL.
- Constraints for the `func` and `shift` modes with the specification's port
  budgets, and an early sign-off run on the placed database.
- Flow from synthesis through placement with scan stitched into eight chains,
  and a floorplan check held in CI.

Open:
- Placed timing is 181 ps short of the 1.111 ns clock. The worst paths run
  through the find of the pop pipeline and fail by logic depth
  (`runs/place_repipelined.rst`).
- Clock tree and routing were run on the placed database of an earlier
  commit only (`runs/cts_balance.rst`, `runs/route_g8.rst`); there is no
  routed database, GDS or full `signoff run` of the current RTL.
- The project's own scan-shift, four-state reset, port-skew and bus checks
  are not written yet; `scripts/own_checks.sh` counts them as failures. The
  floorplan and SLVT checks exist and run in CI, each with a bad input that
  it must reject.
- RTL freeze and the frozen outline.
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
| `make ci` | The test command that `.ci/run` calls: reference model, `signoff run --only lock,design,bench,mutants,coverage`, synthesis, placement, early sign-off, the floorplan and SLVT checks |
| `make bench` | Bench runs through `signoff` |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | Flow stages, each writing its own database under `build/canalo_sch/` |
| `make signoff` | Full rebuild to GDS and the whole sign-off run |
| `make model` | Murphi models (outside CI) |
