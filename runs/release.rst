Release run and clean rebuild
=============================

The release is judged on the final database of ``route_vtswap.rst`` (RTL of
commit 937c4db, flow of commit 5f3d9a0), the one whose whole sign-off run is
recorded in ``runs/signoff.csv``. The release run read the same inputs as
that run: the hashes of ``7_final.odb``, ``7_final.gds``, ``1_synth.v``, the
RTL, constraints and testbench in its ``report.json`` are those of the
recorded run. Its pending list held two project rows, the bus report and
the CI retry, and no row keyed to a sign-off check.

1. Release run
--------------

``signoff run signoff/canalo_sch.toml --release -j 3`` (signoff 1.6d) ran
from 03:29 to 05:33, beside the clean rebuild of section 2. Every check
passed or had nothing to judge::

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS canalo_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of the recorded run: setup +5.5 ps (func, SS, from
``u_summary_sel.fetched[21]`` to ``u_summary_sel.table_key[24]``), hold
+6.8 ps (FF), 103.7 mW, drop 2.81% on VSS and 2.69% on VDD, 57,845 cells.
The record check, not applicable in the recorded run, passed here on all
23 figures.

The run's notes say what it left out or estimated. Those that bear on the
release are listed below.

============  ==========================================================================
Check         Note
============  ==========================================================================
drc           the deck ran on 190 of the die's 950 windows; 110,064 markers in 14 rules
              that stock blocks break too are not judged
drc, lvs      the four macro types are black boxes taken as their LEF pins
lvs           no device extraction (the kit has no LVS deck); metal and vias traced to pins
slack, power  paths and power through the macros are estimates (typical-only views)
electrical    neither Liberty nor the SDC limits fanout
equiv         8 of 21,612 compare points rest on 20,000 random cycles; scan outputs
              not compared
mutants       two survivors (``ring_node.sv:119``, ``cal_bank.sv:335``), as in
              ``mutants.rst``
============  ==========================================================================

2. Own checks on the database
-----------------------------

``scripts/check_slvt.tcl`` with ``SLVT_DB`` set to the final database read
``check_slvt: ok 8048 of 68390 cells are SLVT, 11.8% (limit 28%)``. The make
target ``check-slvt`` reads the placed database, so the final figure was
taken with the script directly.

3. The CI retry
---------------

The retry on "Text file busy" in ``scripts/ci_steps.sh`` was tried again
with signoff 1.6d. The function step of CI (``--only
lock,design,bench,mutants,coverage -j 8``) was run four times, each in about
five minutes, beside the two runs above, and the release run ran the same
checks at ``-j 3``. None printed "Text file busy". The failure was seen once
in the earlier dry run, and five clean runs do not show that its cause is
gone, so the retry and its tool row stay.

4. Clean rebuild of commit 118e469
----------------------------------

``make signoff`` was run from a clean clone of commit 118e469 (the flow of
the signed-off database with five unread settings removed), with an empty
build folder and 12 threads. The stages started at these times (UTC, one
session):

==============  ===========  =======
Stage           Start        Minutes
==============  ===========  =======
synthesis       03:29:19     3.7
floorplan       03:32:59     0.4
power grid      03:33:22     2.6
placement       03:36:00     28.6
clock tree      04:04:36     12.1
tree repair     04:16:42     7.9
global route    04:24:38     43.7
detailed route  05:08:19     84.8
extraction      06:33:09     1.5
ECO             06:34:39     5.5
finish          06:40:11     3.9
stream          06:44:07     0.6
views           06:44:43     about 6
sign-off run    about 06:50
==============  ===========  =======

The global and detailed routes ran beside the release run of section 1,
which held three cores. What was compared with the signed-off database:

- The netlist of synthesis, the floorplan, power grid, placement and tree
  databases are byte-identical.
- The repaired tree differs: the detailed placer's log reads "Mirrored
  27032" where the signed-off build read 27031. The global-route log is
  identical, the detailed route ended with 0 violations, and the ECO stage
  read the same figures (setup +5.55 ps, hold +6.27 ps).
- ``7_final.def`` and ``7_final.v`` are byte-identical to those of the
  signed-off database; ``7_final.gds`` differs only in the dates of its 208
  library and structure records.

The whole sign-off run had passed drc, lvs, electrical, slack and corners
when the machine was shut down, before the run ended. Its verdict and the
own checks after it were not read, and its logs were lost with the machine.
Section 5 holds the clean rebuild of the release commit.

5. Clean rebuild of the release commit
--------------------------------------

``make signoff`` was run from a clean clone of commit 394e09f ("Release
1.0"), with an empty build folder on a new machine, at 12 threads and
nothing else running until the sign-off run. Stage start times (UTC) and
wall minutes, from the timestamped make log:

==============  ========  =======
Stage           Start     Minutes
==============  ========  =======
synthesis       09:44:48  1.9
floorplan       09:46:42  0.3
power grid      09:46:57  1.4
placement       09:48:23  15.3
clock tree      10:03:38  4.6
tree repair     10:08:11  3.2
global route    10:11:24  21.2
detailed route  10:32:34  33.6
extraction      11:06:08  0.7
ECO             11:06:47  2.5
finish          11:09:16  1.9
stream          11:11:12  0.3
views           11:11:31  3.4
sign-off run    11:14:52  42.4
own checks      11:57:17  24.8
==============  ========  =======

The whole make took 157 minutes (09:44:48 to 12:22:02). The detailed
route ended with 0 violations; the tree repair's placer read "Mirrored
27031", as the signed-off build did; the ECO stage read setup +5.55 ps and
hold +6.27 ps after the same seven rounds (198 swaps), as in
``route_vtswap.rst``.

The sign-off run read::

   SIGNOFF PASS canalo_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable because the clone has no locked limits beside
it to compare. All 21 figures of ``runs/signoff.csv`` equal this run's at
their recorded precision (setup +5.548 ps, hold +6.83 ps, 103.67 mW,
65,292 synthesized cells, 91,670.6 um2).

The own checks (``scripts/own_checks.sh``): 20 passed, 1 failed. The one
that failed is the bus report, ``check_bus_report: FAIL 38 of 46 bus
segments``, as in ``bus_report.rst`` and ``signoff/pending``, so ``make
signoff`` exits with status 2. Every check's bad-input case was rejected.

6. The CI retry, again
----------------------

The function step (``--only lock,design,bench,mutants,coverage -j 8``) was
run once more with signoff 1.6d, beside the sign-off run of section 5,
in 2 minutes 37 seconds: 5 passed, no "Text file busy". Six clean runs in
all; the retry and its tool row stay.

7. The CI retry, on a new machine
---------------------------------

On 2026-12-23, on a new machine, the function step was run twice more
exactly as CI runs it but without the retry (``signoff run
signoff/canalo_sch.toml --only lock,design,bench,mutants,coverage -j 8``,
signoff 1.6d, commit 0d010d8), while the synthesis, floorplan and power
grid stages of section 8 ran beside it. Both ended with 5 passed, in 146 and
152 seconds, and neither printed "Text file busy". Eight clean runs in
all; the retry and its tool row stay.

8. Rebuild of the flow at commit 0d010d8 on a new machine
---------------------------------------------------------

Release 1.1 is made of this build. On 2026-12-23 the machine had been
replaced and the build folder was empty. ``make signoff`` was started in
the repository at commit 0d010d8 with a clean work tree and 12 threads, so
every stage ran from the committed files. Stage start times (UTC, the
birth time of each stage's log) and wall minutes:

==============  ========  =======
Stage           Start     Minutes
==============  ========  =======
synthesis       01:24:28  1.9
floorplan       01:26:24  0.2
power grid      01:26:38  1.3
placement       01:28:01  14.0
clock tree      01:42:07  4.4
tree repair     01:46:33  3.1
global route    01:49:39  11.0
detailed route  02:00:46  31.6
extraction      02:32:30  0.6
ECO             02:33:08  2.6
finish          02:35:46  1.7
stream          02:37:33  0.2
views           02:37:50  3.4
==============  ========  =======

The function step of section 7 ran beside synthesis and the first stages.
When the make reached its own ``signoff run`` (without ``--record``, at
02:41:12) it was stopped, since the record check of that run compares
with the figures of the 1.0 database in ``runs/signoff.csv``; the run of
section 9 was started on the same database in its place.

The stages read the figures of ``route_vtswap.rst``, sections 8 and 9,
which were built in two parts (placement and tree at 4 threads with the
flow of commit 308d0e8, the rest at 12 threads with the flow of commit
9ed9dd0):

- placement ``worst slack max 5.91``, tree repair ``Mirrored 27032`` (27031
  in the earlier build, as in section 4) and -10.85 ps setup, +7.43 ps hold;
- global route +0.30 ps setup, +10.05 ps hold, ``Mirrored 27270``;
- detailed route 0 violations, 0 antenna violations;
- before the ECO, by the flow's extraction: setup -16.10 ps, TNS
  -0.10 ns, hold -2.83 ps;
- ECO: 163 cells to SLVT for setup, 8 to a slower flavour for hold and 1
  slew driver to SLVT, then setup +7.62 ps, TNS 0, hold +4.64 ps,
  45,669 um2 (51%).

The final database reads as the one of ``route_vtswap.rst``, section 9, by
every figure compared above; the databases themselves were not compared,
since the earlier one was lost with the machine.

9. Recorded sign-off run and own checks of Release 1.1
------------------------------------------------------

``signoff run signoff/canalo_sch.toml --record --out
build/signoff/canalo_sch`` (signoff 1.6d, default jobs) ran on the
database of section 8 from 02:41 to 03:25, with the own checks
(``NUM_THREADS=4 scripts/own_checks.sh``) and a CI dry run of
commit 0d010d8 beside it::

   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS canalo_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =======================================================
Figure                      Value
==========================  =======================================================
Setup, func, SS             +7.615 ps, ``u_pop_pipe.r_entry_hot[3]`` to
                            ``u_pop_pipe.r_slot_hot[33]``
Setup, shift, SS            +913.1 ps
Hold, FF, both modes        +6.237 ps, ``g_bank[6].u_cal_bank.held_bucket[53]`` to
                            the scan input of ``u_pop_pipe.p4_slot[3]``
Hold, SS                    +28.1 ps
Output setup, func, SS      +74.9 ps (``disp_rsp_flow[3]``)
Power, TT, workload         103.52 mW on ``test=workload``, 90.26 mW of it in the macros
Static drop                 VSS 2.81% (19.6 mV), VDD 2.69% (18.9 mV), both at the
                            reject queue's register file
DRC                         0 deck violations on 190 of 950 windows; 108,842 markers
                            in 15 stock rules not judged
Coverage                    lines 99.8%, branches 99.2%
Cells                       65,292 synthesized; cell area 8,542.5 um2 without macros
==========================  =======================================================

Against the 1.0 database the setup margin grew from +5.5 to +7.6 ps and
the hold margin fell from +6.8 to +6.2 ps; the drop is unchanged at two
decimals. Setup and the paths through the macros are estimates, because the
SRAM timing views are typical only, and so are power and drop. The run
wrote its 21 figures to ``runs/signoff.csv``.

The own checks read 19 passed and 2 failed:

- ``bus_report``: ``check_bus_report: FAIL 29 of 34 bus segments``
  (``bus_report.rst``, section 1), listed in ``signoff/pending``.
- ``gds_wires_rejects_bad_input``: the check rejected the cut GDS, but
  with ``FAIL 2 pieces of database wires missing`` where the test expected
  1. The 0.1 um window of the case, centred on the first M2 wire longer
  than 1 um, also cut the wire on the next M2 track (y 101.628 to 101.646
  under the chosen wire at 101.664 to 101.682); on the 1.0 database that
  track was empty there. The case was changed in commit 0838018 to print
  how many pieces of the database's M2 wires its window covers, and the
  test to expect exactly that count; run again on this database it read
  ``2 pieces`` and passed, and the same test with a case log claiming 1
  piece failed. The miss of the first run stands here.

Every other check passed and rejected its bad input: floorplan, SLVT
share (``check_slvt: ok 7365 of 68151 cells are SLVT, 10.8%``), scan
shift, four-state reset, port-register clocks (every group within 30 ps at
SS and FF; widest the ingest group, 23.3 ps from the register mean at SS),
the abstract's fabric tracks, the timing models (86 arcs at each corner
within 5 ps; the altered arc failed at +8.98 ps and the driving-cell model
on 86 arcs), GDS wires, the summary select proof (equivalence 331 s,
lemmas 537 s) and the bank hold proof.

The CI dry run (``.ci/run`` in a clean clone of commit 0d010d8, empty
``HOME``) read ``ci: 16 passed, 0 failed`` in 26 minutes 52 seconds.

10. Release run and clean rebuild of Release 1.1
------------------------------------------------

Release run
~~~~~~~~~~~

``signoff run signoff/canalo_sch.toml --release -j 3 --out
build/signoff/release`` (signoff 1.6d) ran on the database of section 8
from 03:25 to 04:25, beside the clean rebuild below::

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS canalo_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its 21 figures equal those that the recorded run of section 9 wrote to
``runs/signoff.csv`` (setup +7.615 ps, hold +6.237 ps, 103.52 mW, 65,292
cells), and the record check passed on all 23 items. Its notes are those of
section 9: the DRC deck on 190 of 950 windows with 108,842 markers in 15
stock rules not judged, the macros as black boxes in DRC and LVS, no device
extraction, and power and the paths through the macros as estimates.

Clean rebuild of the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_THREADS=12`` was run from a clean clone of commit
aaab174 ("Release 1.1") with an empty build folder, beside the release run
(3 jobs) until 04:25. Stage start times (UTC) and wall minutes:

==============  ========  =======
Stage           Start     Minutes
==============  ========  =======
synthesis       03:26:16  1.9
floorplan       03:28:11  0.2
power grid      03:28:25  1.5
placement       03:29:59  13.6
clock tree      03:43:42  5.5
tree repair     03:49:18  3.2
global route    03:52:35  12.4
detailed route  04:05:05  35.6
extraction      04:40:47  0.8
ECO             04:41:38  2.7
finish          04:44:26  2.2
stream          04:46:43  0.2
views           04:47:03  about 3
==============  ========  =======

The synthesis netlist, the tree database, ``7_final.def`` and
``7_final.v`` are byte-identical to those of section 8; the placed
database differs in its bytes, while the tree built on it is identical.
The tree repair read ``Mirrored 27032``, the ECO setup +7.62 ps, TNS 0 and
hold +4.64 ps, as in section 8.

The views were written by 04:50:29, when the make's sign-off run started.
It ended at 05:38:51::

   PASS  record       23 of 23 items passed
   SIGNOFF PASS canalo_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable because the clone has no locked limits beside
it to compare. All 21 figures equal those of ``runs/signoff.csv`` (setup
+7.615 ps, hold +6.237 ps, 103.52 mW, 65,292 cells), which the record
check compared.

The own checks (``scripts/own_checks.sh``) then ran from 05:38:51 to
06:14:30: 20 passed, 1 failed. The one that failed is the bus report,
``check_bus_report: FAIL 29 of 34 bus segments``, whose lines equal those
of section 9, so ``make signoff`` exited with status 2 after 168 minutes
(03:26:16 to 06:14:30). The GDS wire check's bad-input test, mended in
commit 0838018, passed (its cut covered 2 pieces of database wires, and the
check found 2 missing), and every other check passed and rejected its bad
input, with the figures of section 9 (SLVT 10.8%, port groups within
30 ps, 86 model arcs at each corner within 5 ps).

Two more DRC draws
~~~~~~~~~~~~~~~~~~

The DRC deck of the sign-off command runs on a sample of 190 of the die's
950 windows. Two further draws were run on the database of section 8
(``signoff run signoff/canalo_sch.toml --only drc --seed 2`` and ``--seed
3``, ``-j 4`` each, 04:51 to about 05:21, beside the clean rebuild). Both
passed 3 of 3 items with no deck violation; 109,467 markers in 16 stock
rules (seed 2) and 109,713 in 15 (seed 3) were not judged, as in the
recorded run. How far the three draws overlap was not read, so they cover
between 190 and 570 of the 950 windows. These are partial runs, no
sign-off.

CI dry run of the records
~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` in a clean clone of commit cd8618b (the release commit with
these records), with an empty ``HOME`` and nothing else running, read
``ci: 16 passed, 0 failed`` in 28 minutes 20 seconds.

11. Checks on the Release 1.1 database, second session
------------------------------------------------------

On 2026-12-23, later on the same machine, with the build folder of
sections 8 to 10 kept, the following were run against the database of
section 8. No flow stage was run again.

The CI retry
~~~~~~~~~~~~

The function step of CI was run twice more as CI ran it at commit 171b533,
without the retry (``signoff run signoff/canalo_sch.toml --only
lock,design,bench,mutants,coverage -j 8``, signoff 1.6d), beside one DRC
draw at ``-j 4``. Both read 5 passed, in 188 and 196 seconds, with the same
bench figures and the same two mutant survivors, and neither printed "Text
file busy". Ten clean runs in all; the retry and its tool row stay.

More DRC draws
~~~~~~~~~~~~~~

The sign-off command's DRC deck runs on a draw of 190 of the die's 950
windows of 10 um. Four more draws were run first (``--only drc --seed N`` for N
from 4 to 7, ``-j 4`` each, three side by side, about 24 minutes each), and
every one passed 3 of 3 items with no deck violation; 109,134 to 111,911
markers in 15 or 16 stock rules were not judged, as before. These are
partial runs, not sign-off.

``scripts/trials/drc_window_union.py`` locates each draw's windows from the
vias in its clips and counts the windows that the draws cover together.
The draws are not uniform: they favour the bank channels and the centre,
74 windows lie in each of the first four draws, and the draws after the
third added 20 to 25 windows each.

===============================  ======  ===========  =======
Draw                             Passed  New windows  Covered
===============================  ======  ===========  =======
recorded run (default seed)      yes     190          190
seed 2                           yes     72           262
seed 3                           yes     39           301
seed 4                           yes     23           324
seed 5                           yes     21           345
seed 6                           yes     25           370
seed 7                           yes     20           390
===============================  ======  ===========  =======

The seven draws together cover 390 of the 950 windows (41%). Of the 560
windows that no draw reached, 290 lie more than half over a macro, where
only the wiring over the macros and the power grid are drawn, and 270 over
rows of standard cells, which hold 550 windows in all.

Six more draws (seeds 8 to 13, three side by side at ``-j 4``, about 24
minutes each) passed 3 of 3 items with no deck violation, with 108,778 to
112,982 stock markers in 15 or 16 rules. They added 12 to 22 windows each:

===============================  ======  ===========  =======
Draw                             Passed  New windows  Covered
===============================  ======  ===========  =======
seed 8                           yes     14           404
seed 9                           yes     16           420
seed 10                          yes     22           442
seed 11                          yes     21           463
seed 12                          yes     16           479
seed 13                          yes     12           491
===============================  ======  ===========  =======

The 13 draws cover 491 of the 950 windows (52%). Of the 459 that no draw
reached, 238 lie more than half over a macro and 221 over rows of standard
cells. These 459 windows were not checked by the deck.

CI with the groups side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ci_steps.sh`` now runs the function checks (reference model,
sign-off function step at ``-j 6``, the bench at both bank counts and the
race bench) beside synthesis and placement, the reset simulations beside
placement, and the scan simulations beside the early sign-off and the
placement checks. Placement keeps 8 threads. ``.ci/run`` in a clean clone
of commit d8e4f9c, with an empty ``HOME`` and nothing else running, read
``ci: 16 passed, 0 failed`` in 1,025 seconds (17 minutes), against 28
minutes 20 seconds for commit cd8618b in section 10. The function group
ended after 318 seconds, and placement took 810 seconds of the rest. The
same run on commit 000d8a5, whose placement script holds the budget trial
of ``bus_stations.rst`` section 7 (off), read 16 passed in 1,118 seconds
(19 minutes), placement 909 seconds.
