==========================================================
 Group stops, link port order and their route
==========================================================

Reason
======

Two rate cases of the ports fell short on commit 08db96a. Both were added
to the testbench first and fail on that commit.

* Full rate with appends. The full-rate case drew each ingest's class among
  those whose bucket at that slot was still empty, so no ingest joined a
  bucket that held flows. With a random class, after 1,000 ingests to the
  future slots, about one ingest in four joins such a bucket, and the case
  gave 989 ingests per mille at 8 banks and 994 at 4. Every lost cycle was
  a skid head that waited for link room while its bank was free.
* Due ingests to a busy bank in the class that the other banks serve.
  Class 7 ingests to bank 0, half of them to the due slots 992 to 1016,
  beside class 7 to 5 flows in the other banks, gave 754 dispatches per
  mille at 8 banks, and the class 0 variant 668. A late due ingest stopped
  its own class and every lower class on every bank, although the buckets
  of its class in older groups rank above it.

::

   BENCH FAIL collide: dispatch beside a busy bank taking due ingests of the served
   class 740, 892, 882 and 924 per mille at class 7 and 658, 824, 834 and 900 at
   class 0, below 900

Changes
=======

The table gives each cause and its change (commit 3b6ce68).

==============================  ===============================================
Cause                           Change
==============================  ===============================================
A late due ingest stopped its   The stop covers the buckets that rank below
class whole on every bank       the ingest: every lower class, and its own
                                class from its 64-slot group on
                                (``group_stop``, ``stop_group``). Late ingests
                                in more than one group stop their classes
                                whole
An old tail's entry waited      The link port writes a buffered entry ahead of
for its read ahead of writes,   an old tail's read, and an old tail's read
and a new word took an entry    goes first after losing three free port
unless the buffer was empty     cycles. A new word is written at once on any
                                idle port unless an entry holds its address
==============================  ===============================================

A review of both changes (``doc/design_review.rst``, section 5) found that
with writes first an old tail's read could wait without bound behind a
steady stream of writes (L1), which the three-cycle limit mends, and that
the Murphi model still gave the old port order. The model now follows the
RTL, and ``make model`` and ``make model-long`` found no error.

Bench figures
=============

The figures are those of the sign-off bench at 8 banks and of the bench
build at 4 banks, on commit 08db96a with the new cases and on commit
3b6ce68.

====================================  ==============  ==============
Figure (per mille)                    08db96a         3b6ce68
====================================  ==============  ==============
Full rate, ingests, 8 and 4 banks     989, 994        998, 1000
Full rate, dispatches, 8 and 4 banks  1000, 1000      1000, 1000
Same class, class 7, 8 banks          754 to 910      1000
Same class, class 0, 8 banks          668 to 952      1000
Same class, 4 banks                   658 to 924      1000
Due busy bank, four variants, 8       1000            1000, 1000, 999, 1000
Workload, 8 and 4 banks               944, 920        944, 920
====================================  ==============  ==============

The full-rate case still loses 2 to 4 cycles in 1,500 at 8 banks. In 24
starts of the case with other testbench seeds, a count of the head's waits
by cause (a scratch copy of the testbench, not kept) found 57 waits for
link room with the new port order, against 65 with writes first and no
limit and 79 with a limit of two cycles, and a few waits for the bitmap
port. The claims of the four ingests from I to D3 each count an old tail in
every link macro, so a head needs six or seven of the 12 entries free, and
a buffer with a few entries behind pop reads fails them. The one dispatch
lost in the third due busy-bank variant is a cycle of the starved pause,
in which the skid head waited for link room.

Route of commit 3b6ce68
=======================

The RTL of commit 3b6ce68 was laid out by the flow of the same commit,
unchanged since commit de6aa7f, from a new synthesis at 11 threads in 2
hours 10 minutes. The stage figures are those of the flow's own reports,
with placement and global-route parasitics, then the extraction of the ECO
stage.

===================================  ============  ============  ============  ============  ==========
Stage                                WNS (ps)      TNS (ns)      Hold (ps)     Time (min)    de6aa7f
===================================  ============  ============  ============  ============  ==========
Synthesis, 92,338 logic cells                                                  3             92,822
Placement                            -150.2        -10.7         -8.7          32            -277.0
Tree, hold repair only               -384.2        -222.2        +6.5          11            -361.3
Global route, before repair          -391.1        -335.7        +1.4                        -317.2
Global route, after repair           -138.3        -33.6         +10.0         29            -131.7
Detailed route, 0 violations                                                   45
Extracted, before the ECO            -171.1        -32.1         -7.8
Vt-swap ECO (1,043 to SLVT, 44 to    -119.3        -20.1         -5.3          4             -114.2
RVT)
===================================  ============  ============  ============  ============  ==========

Global route ended with no overflow at 25.2% usage, and the detailed
router with no violation and no antenna violation. The area is 51,436 um2,
57% of the core. The placement's failing endpoints fell in the groups of
the route of commit de6aa7f: the find's own cycle from ``flight_hot`` (48
endpoints, -150.2 ps), ``turn_taken`` through the skid head to the claims
(51, -124.7 ps) and the select's current-group flags to the bitmap write
data (290, -41.5 ps). The link port's new address compare for the direct
write missed by under 1 ps at placement and was met after it. After the
ECO the flow's extraction reads hold misses on two scan inputs to the first
register of their chain (-5.3 ps at FF), whose capture clock arrives 52 ps
after the mean register arrival that the input delay refers to, and on one
dispatch request input (-1.1 ps). The buffers on those paths are already of
the slowest flavour, so the Vt-swap ECO cannot slow them.

Sign-off
========

The whole sign-off run of this database (``signoff run
signoff/canalo_sch.toml -j 12``, both modes, 56 minutes, own checks at 2
threads beside it) reads SIGNOFF OPEN, 25 passed, open size, slack, goals
and record, and 5 not applicable.

::

   OPEN  slack   35 of 36 items passed
         fail setup/func/SS: -0.1193 ns (at least 0), u_pop_pipe.find_squash[0]$_SDFF_PN0_/QN
         to u_pop_pipe.flight_live[0]$_SDFF_PN0_/D; 444 of 26135 endpoints miss, by 20.15 ns in all
   OPEN  goals   7 of 8 items passed
         fail bench_full_rate_ingest_permille: 998 (at least 1000)
   SIGNOFF OPEN canalo_sch (not signed off): 25 passed; open: size, slack, goals, record

The first run stopped in the rtl check, because the list of registers that
synthesis ties to a constant still named the late tail's class register of
commit de6aa7f. The register is gone, and the run was started again after
the list was corrected (commit 2967125). The table compares the run with
that of commit de6aa7f.

=================================  ======================  ======================
Check                              de6aa7f                 3b6ce68
=================================  ======================  ======================
Setup, func, SS (ps)               -114.2                  -119.3
Failing endpoints, total (ns)      79, -3.9                444, -20.2
Setup at TT, FF, shift SS (ps)     +128.6, +222.2, +882.8  +140.0, +218.3, +925.2
Hold, FF and SS (ps)               +3.3, +20.8             +0.0, +25.4
Size (logic cells)                 92,822                  92,338
goals                              pass, 8 of 8            fail, 7 of 8 (full rate)
Power at TT, workload (mW)         113.3                   113.4
Static IR drop, VSS and VDD        2.82%, 2.71%            2.82%, 2.71%
DRC windows, LVS                   190 of 950, pass        190 of 950, pass
=================================  ======================  ======================

Slack, power and drop rest on the typical-only SRAM views and are
estimates. The goal of the full-rate case fails because the case now
includes appends, not because of the layout. The 444 failing endpoints
fall in three groups.

* The select's current-group flags to its fetched live bits and to the
  bitmap write data (367 endpoints, -84.9 ps, 18.9 ns). The flags
  (``table_current``) were placed in the south rows, whose clock arrives
  56 ps after that of the centre, and one path holds a chain of five
  repair buffers (about 100 ps) behind the table's fanout. The select is
  unchanged since commit de6aa7f, where this group missed by 18 ps or less.
* The find's own cycle, from ``find_squash``, ``flight_hot`` and the due
  mask to the pop in R and the banks' commands (21 endpoints, -119.3 ps).
* ``turn_taken`` through the skid head to the claims, stops and skid
  pointers (45 endpoints, -37.0 ps, against -106.0 ps on commit de6aa7f).

The other 11 miss by 19 ps or less, from the select's current-group
one-hot to the bitmap read address and from bank and link address
registers.

Hold passes with no margin at FF on two scan inputs to the first register
of their chain, whose capture clock in the south rows arrives 52 ps after
the mean arrival that the input delays refer to.

Own checks on this database passed with their bad inputs: the floorplan,
the SLVT share (11.7%), the four-state reset simulation, the scan shift
through every chain, the GDS wires, and the views and their timing check.
The port-register clocks fail at SS in the ingest group (36.5 ps, from
``e1_slot[8]`` to ``e1_handle[5]``) and the reject group (49.4 ps, from
``rej_handle[19]`` to ``rej_valid``), and the reject group at FF (37.8 ps),
against 29.9 ps and a pass on the route of commit de6aa7f. The bus report
fails 114 of its 156 lines (118 before), and its bad-input test fails as
before.

Next
====

The mends of this commit did not move the remaining setup groups, which
come from placement: the find, the select's flags and the enqueue pipe sit
on both sides of the macro band, and the south rows' clock arrives late.
The paths of ``turn_taken`` improved without a change to them, so the
groups move by tens of ps between layouts of nearly the same netlist. A
routing ECO that removes repair-buffer chains and a placement that keeps
the select's table with the find were not tried. The port-register clocks
of the east ports need the tree stage's branch for them to be balanced
again.
