Route of the 63ec7db netlist
============================

1. Global route
---------------

The clock tree database of commit 63ec7db (see the clock tree balance
record) was routed with ``flow/route.tcl`` on 8 threads. Global routing on
M2 to M7, with the fabric's M7 reservation in place, finished with no
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1518598        261667           17.23%             0 /  0 /  0
   M3             1877872        356305           18.97%             0 /  0 /  0
   M6             1481433        139902            9.44%             0 /  0 /  0
   M7             1049204         17984            1.71%             0 /  0 /  0
   Total          9151789       1100754           12.03%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 754557 um

M7 offers 1.05 million resources against 1.48 million on M6, which is the
two thirds that the reservation leaves. The wire length is 24% below that of
the first netlist (997,704 um).

Timing on the global routes::

   worst slack max -471.39
   tns max -317818.53
   worst slack min -28.47

Hold was repaired to +8.3 ps with placement parasitics and a 10 ps margin,
and the global routes take 37 ps of it back. The stage has no hold repair
after global routing, so these misses stay in the routed database until
one is added.

2. Detailed route
-----------------

Detailed routing is capped at 12 iterations. Global routing took 4 minutes
and pin access with track assignment 5 more. The first iteration took 41
minutes on 8 threads with a peak of 26 GB::

   Completing 100% with 19563 violations.
   [INFO DRT-0199]   Number of violations = 25906.
   [INFO DRT-0267] cpu time = 05:06:24, elapsed time = 00:40:47, memory = 23837.48 (MB), peak = 25981.68 (MB)

The count rose from 5,485 at 30% of the first pass to 15,000 at 70%.
Iteration 1 started 50 minutes after the stage began.

The run was still in detailed routing when this record was written, so the
DRC count, fill, the final database, the GDS, the routed picture and the
sign-off run of timing and layout are not reached here. After routing,
``flow/finish.tcl`` writes the final views, and the ``gds`` and
``layout-image`` targets stream the GDS and draw the picture.

3. Pictures
-----------

``runs/canalo_sch_placed.png`` shows the placed database of 63ec7db and is
made by ``flow/layout_image.py`` (``make placed-image``). Each standard cell
is drawn from its LEF size because it is under a pixel wide at 800 px, the
SRAMs are the dark blocks of the band, and the port groups are the red marks
on the die edge. The same script makes ``runs/canalo_sch_layout.png`` from
the final DEF, with the signal wiring of M2 to M7 added.
