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
