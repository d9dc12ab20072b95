==========================================================
 Four calendar banks and the row clock branches
==========================================================

Reason
======

The route of commit 3b6ce68, at 8 calendar banks, left three checks open
besides the record. The synthesized netlist held 92,338 logic cells
against the size bar of 87,000, the full-rate case with appends gave 998
ingests per mille against 1000, and setup missed by 119.3 ps at SS. Two of
the three setup groups ran from registers in the north and south rows
into the centre, and their clock arrived 56 to 110 ps after the centre's
capture clock (``runs/group_stops.rst``, section Sign-off).

The specification accepts 4 to 8 calendar banks after trial synthesis. The
testbench runs both counts (``make bench-banks``), and at 4 banks the RTL
of commit 3b6ce68 already met every rate figure, including the full-rate
case. The choice was therefore taken again, from synthesis and placement
of the same RTL.

Trial syntheses
===============

Each trial ran ``flow/synth.tcl`` on the RTL of commit 3b6ce68 in a
scratch copy, with one setting changed. The clock-gating trials ran
Yosys's ``clockgate`` on the flops that share an enable, with the gate's
scan enable tied low, which suits a cell count and nothing else. The
counts are logic cells, buffers and ties aside, as the size check counts
them.

The table gives each trial's count against the bar of 87,000.

=========================================  ============  ===========  ==========
Trial                                      Logic cells   Clock gates  Size check
=========================================  ============  ===========  ==========
8 banks, three ABC passes (the flow)       92,338        15           fails
8 banks, one pass                          90,384        15           fails
8 banks, two passes                        92,207        15           fails
8 banks, one pass, gates for 24 flops up   87,194        64           fails
8 banks, three passes, gates for 16 up     88,521        117          fails
8 banks, three passes, gates for 8 up      83,027        387          passes
4 banks, three passes                      80,416        15           passes
=========================================  ============  ===========  ==========

At 8 banks only the gating of every enable group of eight flops or more
passes the bar. Its 372 new gates would each need their scan enable joined
to ``scan_en``, and each gate is clocked ahead of its registers by its
subtree, so an enable that comes from logic has that much less time (the
fetched-set gate's enable was the worst path of an earlier tree stage,
``flow/cts.tcl``). A trial that restricted the gates to flops whose enable
net is driven by a register output inserted no gate, and why was not
traced. The 4-bank netlist passes the bar with 6,584 cells to spare and
changes no logic.

Placement
=========

The 4-bank netlist was placed by the flow's floorplan, grid and placement
scripts at 4 threads (``BUILD_DIR`` in a scratch folder,
``CALENDAR_BANKS=4``), without a change to the scripts. The floorplan, the
station boxes and the bus plan take their bank ways from the parameter.

==========================  ==============  ==============
Figure                      8 banks         4 banks
==========================  ==============  ==============
Threads                     11              4
Logic cells                 92,338          80,416
Flops                       11,594          9,714
WNS, ideal clocks (ps)      -150.2          -77.7
TNS (ns)                    -10.7           -3.3
Hold (ps)                   -8.7            -7.6
Area, utilization           50,721, 56%     49,083, 54%
Time (min)                  32              31
==========================  ==============  ==============

The worst 4-bank path runs from the find's in-flight one-hot entries to a
bank's ingest command (``u_west_banks.g_bank[1].u_cal_bank.ingest_valid``),
the same group as at 8 banks, through long wires between the centre and
the west bank channel.

The rate figures of the RTL at 4 banks are those of the bench build at 4
banks, with the RTL's assertions on (``make bench-banks``):

==============================  ===============  ===============
Figure                          4 banks          Target
==============================  ===============  ===============
Workload dispatch rate          920 per mille    at least 800
Full rate, ingests              1000 per mille   at least 1000
Full rate, dispatches           1000 per mille   at least 1000
Busy-bank and same-class cases  1000 in all 14   at least 900
Dispatch latency                9 cycles         at most 9
Same bucket, 20 pops            96 cycles        none set
Sparse dispatch rate            751 per mille    none set
==============================  ===============  ===============

``CALENDAR_BANKS`` now defaults to 4 in the top module, the Makefile and
the flow (commit ebbc5f8). The testbench keeps a table of timing
signatures at each bank count and compares the one of the build. The
function step of the sign-off command at 4 banks passes 5 of 5 checks::

   PASS  bench        16 of 16 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 294 s
           note: survivor 91 (control): rtl/enq_pipe.sv:735: u_enq_pipe.d3_valid stuck at 1 as the condition of 'if (d3_valid) begin', in the logic of u_enq_pipe.g_slot
           note: survivor 104 (control): rtl/ring_node.sv:119: '!busy_sync' stuck at 1, in the logic of u_ring_node.complete

The mutants are 30 of 30 and 18 of 20. Both survivors are those of
``mutants.rst``: the enqueue result's slot enable, whose proof
(``make proof-enq-result``) now runs its miter at 4 banks and passes, with
its bad input rejected, and the ring node term that matters only when two
synchronizers resolve on different edges.

Row clock branches
==================

The tree stage hangs each regional branch on the centre's tree at the tap
whose arrival meets the centre's mean, and delays the centre by whole
buffer stages when a branch tapped at the root still comes later. With at
most three stages, the north and south row branches stayed 43 ps behind::

   cts: centre delay 3 stages, centre  387.1 ps, latest branch  434.4 ps
   cts: branch pass 6 south_rows   centre  388.0 ps, branch  431.8 ps (offset  0.0), tap clknet_0_core_clk at  173.4 ps

The ceiling is now eight stages, and the loop stops once the centre meets
the latest branch. The change was tried first on the 8-bank placement of
commit 3b6ce68, where six stages met the rows. Timed on the tree before
any repair, with placement parasitics:

=================================  ============  ============
Tree on the 8-bank placement       3 stages      6 stages
=================================  ============  ============
WNS (ps)                           -387.4        -371.7
TNS (ns)                           -233.2        -134.7
Failing endpoints                  3,350         2,599
=================================  ============  ============

The worst endpoints of both are the skid head's claims, which the global
route stage repairs, so the TNS and the count are the figures that moved.
On the 4-bank placement the tree stage again stopped at six stages::

   cts: centre delay 6 stages, centre  441.3 ps, latest branch  437.7 ps
   cts: branch pass 3 north_rows   centre  442.2 ps, branch  442.1 ps (offset  0.0), tap core_clk_centre_delayed_6 at  193.2 ps
   cts: branch pass 3 south_rows   centre  442.2 ps, branch  434.3 ps (offset  0.0), tap clknet_0_core_clk at  172.2 ps

The branch means meet the centre, but the spread inside the row branches
stays wide. The tree stage's region report gives the north rows 355 to
470 ps against the centre's 364 to 425 ps.

Route at four banks
===================

The 4-bank placement above was copied into the build folder, and the flow
of commit ebbc5f8 ran from the tree stage to the GDS at 11 threads in 1
hour 52 minutes (``make final NUM_THREADS=11``). A rebuild from committed
files gives the same database with ``make place NUM_THREADS=4`` followed
by ``make final NUM_THREADS=11``. The stage figures are those of the
flow's own reports, with placement and global-route parasitics, then the
extraction of the ECO stage.

The table compares each stage with the route of commit 3b6ce68 at 8
banks.

===================================  ============  ============  ============  ============  ===================
Stage                                WNS (ps)      TNS (ns)      Hold (ps)     Time (min)    3b6ce68, 8 banks
===================================  ============  ============  ============  ============  ===================
Placement (4 threads)                -77.7         -3.3          -7.6          31            -150.2, -10.7
Tree, hold repair only               -287.6        -197.4        +6.7          13            -384.2, -222.2
Global route, before repair          -367.5        -393.4        -7.5                        -391.1, -335.7
Global route, first repair round     -99.2         -10.0                                     -160.4, -74.7
Global route, end of stage           -70.6         -1.9          +10.0         49            -138.3, -33.6
Detailed route, 0 violations                                                   42
Extracted, before the ECO            -65.6         -1.7          -0.7                        -171.1, -32.1
Vt-swap ECO (424 to SLVT, 13 to      -19.6         -0.13         +6.2          3             -119.3, -20.1
RVT)
===================================  ============  ============  ============  ============  ===================

Global route ended with no overflow at 24.5% usage, and the detailed
router with no violation and no antenna violation. The area is 49,725
um2, 55% of the core. At the end of the global-route stage the worst
paths ran from the select's current-group one-hot to its retiring flags
and bitmap read address (-70.6 ps). After the ECO the worst path runs
from the find's squash flag, clocked late in the south rows, to the pop's
bucket valid register (-19.6 ps). The ECO's last rounds each gained 0.5 to 1
ps.

First sign-off
==============

The whole sign-off run of this database (``signoff run
signoff/canalo_sch.toml -j 12 --record``, both modes, 56 minutes, own
checks at 2 threads beside it) read SIGNOFF OPEN with 27 checks passed and
only slack open::

   OPEN  slack        35 of 36 items passed, 1636 s
           fail setup/func/SS: -0.019608 ns (at least 0), u_pop_pipe.find_squash[0]$_SDFF_PN0_/QN
           to pop_bucket_valid[0]$_SDFF_PN0_/D; 16 of 22375 endpoints miss, by 0.1257 ns in all
   SIGNOFF OPEN canalo_sch (not signed off): 27 passed; open: slack; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Size (80,416 cells), the goals (full rate 1000 and 1000), equivalence, the
rtl check, the gate-level bench, crossings, DRC, LVS, the grid and the IR
drop (2.81% on VSS, 2.69% on VDD, estimates) passed. Hold was +6.1 ps at
FF and +18.8 ps at SS, setup +138.9 ps at TT and +208.3 ps at FF, and
power 110.3 mW on the workload at TT. A first start of this run was
stopped after 8 minutes, because the size check failed on the pending
row of the earlier size miss, which it no longer needed. The rows for
size, the full-rate goal and the record were removed before the run.

The 16 failing endpoints fall in two groups. Six of the select's bitmap
read address bits are reached from its current-group one-hot, and the
find reaches the pop's bank valid, address and in-flight one-hot entries
from its squash flag and in-flight entries. The launching registers are
four: ``find_squash[0]`` (4 endpoints), ``flight_hot[10]`` (2),
``current_onehot[19]`` (6) and ``find_current[2]`` (4). The worst paths of
the first and third launch under leaf buffers of the south and north row
branches that take 77 ps (``clkbuf_leaf_8``) and 97 ps
(``clkbuf_leaf_71``), where the centre's leaves take about 30 ps, so they
launch 74 and 115 ps after their capture registers in the centre.

ECO rounds
==========

The ECO looked only at the worst path of each failing endpoint in a round,
and its last rounds still gained 0.5 to 1 ps each. On the routed
database, in a scratch folder, a round over four paths of every endpoint
for 20 rounds ended at -9.4 ps. Every cell left on the failing paths was
then SLVT, except the clock buffers and a capture flop whose own outputs
kept 12.6 ps of hold slack, under the swap's guard of 15 ps. With a guard
of 10 ps the swaps ended at -4.2 ps, with hold at 6.0 ps. The flow now
uses the second setting (commit 5fc626d).

==============================  ==============  ==============  ==============
ECO setting                     Setup (ps)      TNS (ns)        Hold (ps)
==============================  ==============  ==============  ==============
8 rounds, 1 path, guard 15      -19.6           -0.126          +6.2
20 rounds, 4 paths, guard 15    -9.4                            +6.2
20 rounds, 4 paths, guard 10    -4.2            -0.017          +6.0
==============================  ==============  ==============  ==============

The figures are of the ECO stage's own path search and extraction. The
stage swapped 694 cells to SLVT and 13 to RVT, and 2 back from SLVT to LVT
for hold.

Second sign-off
===============

The ECO stage of commit 5fc626d ran again on the same routed database
(``make final NUM_THREADS=11``), and the whole sign-off run was repeated
on the new final database with ``--record``. It reads SIGNOFF OPEN with
only slack open::

   OPEN  slack        35 of 36 items passed, 1285 s
           fail setup/func/SS: -0.004178 ns (at least 0), u_summary_sel.current_onehot[19]$_SDFF_PN0_/QN
           to u_summary_sel.read_address_q[15]$_DFF_P_/D; 6 of 22375 endpoints miss, by 0.01706 ns in all

Every other check passed, 27 in all, as in the first run, and the run
wrote its 40 figures to ``runs/signoff.csv`` (58 minutes at ``-j 12``).
The table compares the two runs. Both databases share every wire, so the
routing, DRC and LVS figures are equal.

=================================  ======================  ======================
Check                              First ECO               Second ECO
=================================  ======================  ======================
Setup, func, SS (ps)               -19.6                   -4.2
Failing endpoints, total (ns)      16, -0.126              6, -0.017
Setup at TT, FF, shift SS (ps)     +138.9, +208.3, +919.4  +138.9, +208.3, +919.4
Hold, FF and SS (ps)               +6.1, +18.8             +6.0, +18.8
SLVT share                         14.0%                   14.3%
Power at TT, workload (mW)         110.3                   110.3
Static IR drop, VSS and VDD        2.81%, 2.69%            2.81%, 2.69%
=================================  ======================  ======================

Slack, power and drop rest on the typical-only SRAM views and are
estimates. The six failing endpoints are bits of the select's bitmap read
address, all launched by ``current_onehot[19]`` in the north rows, whose
leaf buffer (``clkbuf_leaf_71_core_clk_north_rows``, 97 ps) launches it
115 ps after the capture registers in the centre. Every cell on those
paths but the clock buffers is SLVT. A faster leaf, or a branch split so
that the north and south rows get shorter leaf nets, was not tried.

Own checks on the final database passed with their bad inputs: the SLVT
share, the scan shift through every chain, the GDS wires, the views and
their timing check, and the floorplan and four-state reset checks (run on
the first ECO's database, which has the same placement and netlist
connections). The port-register clocks fail in the current-slot group
(32.5 ps from the mean register arrival at SS, 28.8 ps at FF), whose
registers sit in the north rows; the ingest and reject groups that failed
on the route of commit 3b6ce68 pass (21.1 and 19.7 ps of skew at SS). The
bus report fails 95 of its 128 lines at 4 banks, and its bad-input test
fails as before (run on the first ECO's database).

A dry run of CI from a clean clone of commit 5fc626d with an empty
``HOME`` passed 16 of 16 steps in 15.2 minutes at ``CI_THREADS=3``, beside
the second sign-off run.
