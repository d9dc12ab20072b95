Placement of the frozen RTL
===========================

The RTL of commit cb16d06 moves the find's decode a register earlier in the
pop pipeline and the summary select (record "Core timing loops in the RTL").
Its netlist was placed with the flow of that commit, which adds one free site
on each side of every cell (record "Route and first sign-off run of the
63ec7db netlist"). The placement ran on 10 threads from the synthesized
netlist, and the outline was the frozen one::

   floorplan: (36930 + 7031) / 0.48 = 91586 um2 -> 370.656 x 247.320 um at 1.5:1
   floorplan: starting utilization 48.0%

Slack is at SS with ideal clocks, scan flops, clock gates, 5% OCV and 30 ps
of setup uncertainty::

   [INFO RSZ-0051] Resized 689 instances: 116 up, 0 up match, 0 down, 573 VT
   Design area 44815 um^2 50% utilization.
   worst slack max -26.03
   tns max -80.02
   worst slack min -1.78

Five endpoints fail, all of them ``table_retiring`` flags of the summary
select::

   u_summary_sel.table_retiring[0]$_SDFFE_PP0P_/D   1052.68  1078.71  -26.03 (VIOLATED)
   u_summary_sel.table_retiring[2]$_SDFFE_PP0P_/D   1052.96  1074.96  -22.00 (VIOLATED)
   u_summary_sel.table_retiring[3]$_SDFFE_PP0P_/D   1052.99  1073.92  -20.92 (VIOLATED)
   u_summary_sel.table_retiring[5]$_SDFFE_PP0P_/D   1051.79  1059.03   -7.25 (VIOLATED)
   u_summary_sel.table_retiring[1]$_SDFFE_PP0P_/D   1051.67  1055.49   -3.82 (VIOLATED)
   u_pop_pipe.r_slot_hot[19]$_SDFF_PP0_/D           1052.79  1050.05    2.75 (MET)

The same netlist placed by the flow of commit 245aaad, which has no
padding, gave -3.5 ps and -3.6 ps of TNS, so the free sites cost about 22 ps on the worst path. They stay,
because routing is the larger risk (28,049 markers after the first routing
pass without them).

The table below compares the placements of the re-pipelined core.

.. list-table::
   :header-rows: 1

   * - Commit
     - Logic cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Area (um2), utilization
   * - 33b980c (flow f1523dd)
     - 51,038
     - -181.4
     - -39.1
     - +2.7
     - 44,550, 50%
   * - cb16d06, no padding (flow 245aaad)
     - 53,723
     - -3.5
     - -0.004
     - -8.1
     - 44,734, 50%
   * - cb16d06, one site each side
     - 53,723
     - -26.0
     - -0.08
     - -1.8
     - 44,815, 50%

The placed picture ``canalo_sch_placed.png`` is drawn from this database.
The SLVT share, the floorplan check and the scan and reset simulations were
not rerun on it before this record was written.
