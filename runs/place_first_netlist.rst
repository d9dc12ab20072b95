First placement of the full netlist
===================================

The first synthesized netlist (73,162 cells at eight banks) was taken through
floorplan, power grid and placement with ``make place`` on 8 threads. The
outline came from the netlist's area, as the floorplan log shows::

   floorplan: macros 36930.37600000001 um2 + cells 8866.083420004285 um2
   floorplan: (36930 + 8866) / 0.48 = 95409 um2 -> 378.432 x 252.720 um at 1.5:1
   floorplan: band 168.48 um tall, centre 73.44 um wide (52.88 needed)

The netlist has half again the 48,000 cells of the plan, so the die is 11 um
wider and 8 um taller than the plan's 367 x 245 um. The floorplan check passed
every item, and an early sign-off run on the placed database passed its lock,
tap, constraint and exception checks.

Timing at SS with ideal clocks, scan flops, clock gates, OCV and uncertainty
was as follows::

   Design area 47601 um^2 50% utilization.
   worst slack max -411.70
   tns max -1115093.12
   worst slack min -12.57

The worst path runs from ``g_bank[3].u_cal_bank.op_address[4]`` through 40
cells to ``we_in`` of the neighbouring bank's macro, and its wires are short.
It fails by logic depth, which placement cannot recover. It is reported to the
RTL owner together with the path list of the placement log.

A second fault was found in the electrical report. The scan enable fans out to
8,530 SE pins and had no buffer at all (slew of 108 ns). Case analysis holds
the port at 0 in the functional SDC, and both ``buffer_ports`` and
``repair_design`` leave a constant net alone. The case is now lifted while the
two commands run, in placement and again after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Run time, floorplan and grid
     - 4 min
   * - Run time, placement
     - 32 min (two timing-driven rounds of about 12 min each)
   * - Cells after placement
     - 88,306 placed instances, taps included
   * - Setup WNS and TNS at SS, ideal clocks
     - -411.7 ps, -1,115 ns
   * - Hold WNS, ideal clocks
     - -12.6 ps
