Runs
====

Every run below starts from the synthesized netlist of 73,162 cells at eight
calendar banks and uses 8 threads. Slack is at SS with 5% OCV and the SDC's
uncertainty, and hold is the worst over both corners. Area is the standard
cell area from ``report_design_area``, macros excluded from the cell count
but included in the utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), utilization
     - Record
   * - place
     - placement (ideal clocks)
     - -411.7
     - -1,115
     - -12.6
     - 
     - 
     - 47,601, 50%
     - place_first_netlist.rst
   * - cts
     - clock tree, no timing repair
     - -508.9
     - -1,510
     - -156.7
     - 
     - 
     - 48,071, 51%
     - cts_macro_clocks.rst
   * - route
     - global route, detailed route started
     - -576.1
     - -1,969
     - -161.0
     - 0
     - not reached
     - 48,071, 51%
     - route_first.rst
