==========================================================
 Full-rate ingests and due ingests in two groups
==========================================================

Reason
======

Two port cases still missed the rate rule (one enqueue and one dispatch per
cycle when banks differ) on the RTL of commit 71eebc6:

* Ingests beside full-rate dispatch. With one due flow per even bucket,
  requests always waiting and an ingest offered on every cycle to the odd
  banks in turn, about one ingest in five joining a bucket that holds flows,
  ``ing_ready`` fell on a few edges of most 1,500-cycle windows, at 4 and at
  8 banks. The sign-off bench printed 1000 per mille at 4 banks only because
  its one draw had no such edge.
* Due ingests of the served class in two groups of a busy bank. With class
  7 ingests for bank 0, half of them due in groups 14 and 15, and flows of
  classes 7 to 4 due in the other banks, the dispatch rate at 8 banks fell to
  0.73 per cycle.

The testbench got a case for each. The full-rate case now runs six starts,
each from a core reset with new draws, and fails on any edge of a window
without an ingest taken or a response given. The two-group case runs in
``collide`` beside the one-group same-class case, with eight variants in
three rounds, and fails below 900 per mille.

Causes
======

The causes were read from a scratch copy of the testbench that printed the
skid head's wait reason on every held edge.

* Link room. Before its pick an ingest claims one link buffer entry in its
  new flow's macro and one in every macro for its old tail. On an empty
  buffer the claims reach 14 entries of one macro (two for each ingest from
  I to G, two for the one past G and two for the head), against 12 entries.
  Writes waiting behind pop reads took the rest. Every held edge with 12
  entries followed such a wait.
* Bitmap hold. With 16 entries the remaining holds all followed a bitmap
  hold: the head gave the bitmap port to a select write-back after two
  losses in a row.
* Stops across groups. While late ingests lay in groups 14 and 15, both of
  class 7, the class was stopped whole besides every class below it, so no
  bucket of any bank could be popped. Every lost cycle of one start had
  ``class_stop`` all ones.

Mends
=====

The table gives each cause and its mend (commit of this record).

=====================  ===============================================================
Cause                  Mend
=====================  ===============================================================
Link room              ``LINK_ENTRIES`` 16. The claims of G are taken off the free
                       count as it is registered, which moves them off the issue path
                       and changes no decision
Bitmap hold            ``HOLD_LOSSES`` 4: the head waits after four holds in a row
Stops across groups    Only the highest late class is stopped in part, from the
                       oldest due group that holds one of its late ingests, and every
                       lower class whole
=====================  ===============================================================

The link buffer's forwarding now picks its entry from the compares alone,
so the macro's read data passes only the last select. Two assertions were
added: the centre's count never goes below the claims it takes off, and
every write that needs a link buffer entry finds one.

Sizing runs
===========

Each row is a scratch build of the testbench of commit 71eebc6 with a
held-edge counter, run on the full-rate case for 6 or 10 starts at
``+seed=1``. The held edges per start are listed.

===============================  ========  =============================================
Link entries, hold losses        Banks     Held edges per start
===============================  ========  =============================================
12, 2 (commit 71eebc6)           8         3, 1, 4, 6, 8, 2
12, 4                            8         5, 3, 2, 1, 4, 15
13, 4                            4 and 8   0 0 2 4 0 0 0 0 3 1 and 1 0 0 4 2 0 1 0 1 0
14, 4                            4 and 8   0 0 0 1 0 0 0 0 1 1 and 0 1 0 0 1 0 0 0 0 0
16, 2                            8         1, 1, 2, 1, 0, 0 (each after a bitmap hold)
16, 4                            4 and 8   none in 10 starts at each count
===============================  ========  =============================================

Sixteen entries cost 2,066 generic gates per link macro over twelve (7,507
against 5,441 in a scratch synthesis of ``link_bank`` alone). The first
form of the new stop, a full class-by-age matrix, took the synthesized
netlist to 88,639 logic cells against the bar of 87,000. Selecting the top
class first and then the ages of its sources brought ``enq_pipe`` from 8,962
to 5,520 generic gates (4,954 before the change), and the netlist to 86,208
logic cells.

Bench figures
=============

Before is the RTL of commit 71eebc6 with the new testbench, after is the
RTL of this record. Both are the bench builds of ``make bench-banks``
(assertions on), default draws.

=====================================  ==================  ==================
Figure                                 Before, 4 / 8       After, 4 / 8
=====================================  ==================  ==================
Full rate, lowest ingest rate          997 / 994           1000 / 1000
Full rate, lowest dispatch rate        999 / 999           1000 / 1000
Full rate, held and missed edges       14, 1 / 24, 1       0, 0 / 0, 0
Two groups, class 7, due, every cycle  828 / 880           1000 / 1000
Two groups, class 0, due, every cycle  838 / 752           1000 / 1000
Workload dispatch rate                 920 / 944           920 / 954
Busy-bank and same-class figures       1000 in all         1000 in all
Ingest-only rate                       1000 / 1000         1000 / 1000
Sparse dispatch rate                   751 / 751           751 / 751
Dispatch latency                       9 / 9               9 / 9
Same bucket, 20 pops                   96 / 96             96 / 96
Ready rise after reset                 260 / 260           260 / 260
=====================================  ==================  ==================

On the RTL of commit 71eebc6 the two-group case also failed at 4 banks,
with 782 to 964 per mille in the every-cycle, half-due variants. All 24
runs pass after the mend, with new timing signatures, since the link
buffer changes the cycle of some handshakes.

Not mended
==========

The full-rate case was also run with other draws (``+seed=2`` and ``3``,
10 starts at each bank count). In 40 starts the ingest was held on 3
edges: once behind a link wait with 8 entries of one macro taken by writes
behind pop reads, and twice after four bitmap holds in a row. Both waits
come from ports that appends and pops share, and no depth or count removes
them for every draw. The default draw of the sign-off bench has none.

Layout
======

The RTL of this record was synthesized and laid out by the flow from an
empty build folder, with placement at 4 threads and the later stages at 11
(``make place NUM_THREADS=4``, then ``make final NUM_THREADS=11``). The
current-slot port registers got a clock branch of their own (commit
9486c3e). Synthesis gave 86,208 logic cells (98,740 standard cells), under
the size bar of 87,000. The stage figures are those of the flow's own
reports. The route of commit 5fc626d, on the RTL of commit 71eebc6, is
given for comparison.

===================================  ====================  ====================
Stage                                This RTL              Commit 71eebc6
===================================  ====================  ====================
Placement, WNS and TNS               -240.7 ps, -147.8 ns  -77.7 ps, -3.3 ns
Placement, failing endpoints         2,047                 
Placement, area and utilization      50,295 um2, 56%       49,083 um2, 54%
Tree, hold repair only               -339.9 ps, -377.6 ns  -287.6 ps, -197.4 ns
Global route, before repair          -388.2 ps, -502.4 ns  -367.5 ps, -393.4 ns
Global route, first setup repair     -249.9 ps, -238.4 ns  -99.2 ps, -10.0 ns
Global route, after hold repair      -354.3 ps, -324.6 ns
Global route, second setup repair    -352.6 ps, -252.1 ns  -70.6 ps, -1.9 ns
(stopped after 1,200 iterations)                           (end of stage)
===================================  ====================  ====================

Global route found no overflow at 25.3% usage (24.5% before). The hold
repair of the first round put the worst path back by 104 ps, and the
second setup repair left it there after 1,200 iterations, so the run was
stopped in the global-route stage, at 82 minutes, with no detailed route.

The picture ``port_rates_placed.png`` (drawn by ``make placed-image`` from
this placement and saved under its own name) shows the standard cells
spread along the whole north and south rows and into the channels between
the bank macros.

The placement is far worse than that of the earlier RTL, although the
netlist grew by 7% and the area by 2%. Counted by register names, the
find (``u_pop_pipe``, 351 of 389 registers) landed in the south rows, and
the select (``u_summary_sel``, 1,006 north and 804 south) and the enqueue
pipe (607 of 782 north) spread over the north rows, so the find's
one-cycle loop runs from the south rows to the north rows and back. The
worst placed path, from the find's in-flight one-hot to itself, crosses
the centre column twice, with two wires of 35 fF that take 148 and 139 ps.
The link logic of the 16-entry buffers also took 1,571 registers in the
south rows.

From the tree on, the worst path ends at ``stop_group``, which the new
stop computes through the late flags of 15 sources, the top class, the
ages of that class and a subtraction from the current group, about 25
levels. At the tree stage it also carried two hold buffers of 124 and 155
ps on the age counter ``stamp``, whose short paths into the skid entries,
clocked through the skid's clock gate, needed hold repair, and the buffers
went on the counter's own net, which the long path shares. Both causes are
in the RTL and the placement, and the repair stages do not reach them.

The flow of commit 71eebc6, run again from an empty scratch folder on that
commit's RTL with the same threads, gave the recorded placement exactly
(-77.71 ps, TNS -3.32 ns, 49,083 um2), so the tools and the machine are as
they were and the change lies in the netlist.

Two placements of the same netlist in a scratch folder, with the global
placement density raised from 0.60 to 0.66 and 0.72 and nothing else
changed, ended at -225.1 ps and -245.9 ps, with TNS of -56.5 and -61.4 ns
against -147.8 ns. The higher density keeps more of the centre together,
but the worst path does not move, because the find loop still spans the
rows. Neither setting was taken into the flow.

A last placement, in a scratch folder at the flow's settings, took the RTL
of this record with only the stop of late ingests put back to that of
commit 71eebc6 (classes of late ingests in two groups stopped whole). It
kept the 16 link entries and the hold after four losses, synthesized to
87,174 logic cells, and placed at -32.2 ps with TNS -0.08 ns and 4
failing endpoints (49,825 um2, 55%), better than the RTL of commit 71eebc6.
The new stop is therefore the cause of the poor placement, and the link
buffers are not. Its rule is kept, since the two-group case needs it, but
its logic must be made shallower before the block is laid out again, for
example with each source's age kept in a register or the top class and
its oldest group found a cycle apart, inside the visibility bound.
