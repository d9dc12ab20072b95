First route with the M7 reservation
===================================

The clock tree database was routed with ``make route``. Global routing on M2
to M7, with every third M7 track obstructed over the whole die, finished with
no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1554602        215958           13.89%             0 /  0 /  0
   M7             1102099         24587            2.23%             0 /  0 /  0
   Total          9747497       1449772           14.87%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 997704 um

M7 offers 1.10 million resources against 1.55 million on M6, which is the two
thirds that the reservation leaves, and the router used 2.2% of it. M2 and M3
are the most used layers at 21% and 23%. The floorplan check on the placed
database found no supply strap on a reserved track. ``check_antennas`` found no violation,
as expected for a kit without antenna rules.

Timing on the global routes is worse than after the tree, because no setup or
hold repair was run::

   worst slack max -576.13
   tns max -1968718.62
   worst slack min -160.98

The first attempt stopped at ``detailed_route`` with DRT-0509, because the
router no longer takes its own layer options. The layers now come from
``set_routing_layers`` alone. The second attempt reached the detailed router,
whose first pass reported no violation at 10% after about 3 minutes on 8
threads and took 11 GB. Its end, the fill and the GDS were not reached in this
session, so the DRC count, the final timing and the layout picture are still
open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - 0
   * - Global route wire length
     - 997,704 um
   * - Global route run time
     - 4 min
   * - Setup WNS and TNS at SS, global routes
     - -576.1 ps, -1,969 ns
   * - Hold WNS
     - -161.0 ps
   * - DRC count after detailed route
     - not reached
