Placement of the re-pipelined core
==================================

The core was re-pipelined so that no path crosses the block in one cycle
(``rtl_timing.rst``). Two placements are compared here, both made by the
committed flow on eight threads from a clean build (``make place``): commit
63ec7db, before the change, and commit 33b980c, after it. The second one is
the placement of the CI flow, run on a fresh clone. Slack is at SS with
ideal clocks, scan flops, clock gates, 5% OCV and 30 ps of setup
uncertainty.

The outline follows the synthesized area, as the floorplan log shows::

   floorplan: (36930 + 6703) / 0.48 = 90902 um2 -> 369.360 x 246.240 um at 1.5:1
   floorplan: starting utilization 48.0%

.. list-table::
   :header-rows: 1

   * - Commit
     - Logic cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Area (um2), utilization
   * - 63ec7db
     - 51,736
     - -330.6
     - -253.4
     - +3.0
     - 44,885, 50%
   * - 33b980c
     - 51,038
     - -252.4
     - -136.9
     - +2.7
     - 44,542, 50%

Before the change the worst paths ran from the centre (``clear_slot``) to
the macro pins of banks 0 and 1, across the west half of the block. After it
every failing path starts and ends in the centre. The worst runs from
``u_pop_pipe.p5_valid`` through the find to the issue register::

   Startpoint: u_pop_pipe.p5_valid$_SDFF_PN0_
   Endpoint: u_pop_pipe.r_entry[1]$_DFFE_PP_
     1305.33   data arrival time
     -252.43   slack (VIOLATED)

The path has 33 cells and its largest wire delay is under 100 ps, so it
fails by logic depth. In synthesis, without wires or placement buffers, the
same netlist met the clock by 10 ps, and the difference is the buffering that
placement adds to the high-fanout nets of the find.

The placement stage had no setup repair. A repair by sizing and Vt swap alone
was tried on this database and then added to ``flow/place.tcl``, ahead of the
final legalization. The stage was run again from the grid database of the
same clone (commit f1523dd, same netlist)::

   [INFO RSZ-0051] Resized 1451 instances: 219 up, 0 up match, 0 down, 1232 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -181.37
   tns max -39109.68
   worst slack min 2.69

.. list-table::
   :header-rows: 1

   * - Placement of commit 33b980c's netlist
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
   * - without setup repair
     - -252.4
     - -136.9
     - +2.7
   * - with sizing and Vt swap (f1523dd)
     - -181.4
     - -39.1
     - +2.7

The miss is 16% of the period, against the 5% aimed at for placement, and
the worst path is still the find. The next RTL step is to split the find so
that the bucket choice ends at a register before the issue register is
loaded. The same log lists three slew misses of up to 19 ps on buffers that
placement inserted, which the clock-tree stage's electrical repair has to
clear. The early sign-off run and the floorplan check passed on the repaired
database.

The layout picture ``canalo_sch_placed.png`` shows the repaired placement
(``make placed-image``). Cells gather in the centre and in the bank
channels, and the rows north and south of the band stay nearly empty, which
leaves room for the buffers and stations that closing the clock will need.
