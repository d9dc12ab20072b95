Static drop of the power grid
=============================

The sign-off run of the 63ec7db netlist measured a static drop of 3.86% on
VDD and 4.30% on VSS against the specification's 3%, worst at the register
files in the centre (record "Route and first sign-off run of the 63ec7db
netlist"). The grid was then studied on the placed database of the frozen
netlist with OpenROAD's own analysis (``analyze_power_grid`` at SS,
0.63 V, placement parasitics, sources on the top straps, one thread). The
trial script rebuilt the grid of ``flow/pdn.tcl`` with ``pdngen -ripup`` and
changed one layer at a time. OpenROAD reads more drop than sign-off, so only
the differences between rows count. Its figures are estimates, since the
SRAM power is the specification's figure and the cell activity is the
analysis default.

The table below gives the worst drop per rail.

==========================================================  ==========  ==========
Grid                                                        VDD (%)     VSS (%)
==========================================================  ==========  ==========
As built: M7 pair every 168 tracks, M8 every 21.6 um        5.41        5.99
Rebuilt unchanged (check of the trial script)               5.41        not read
M7 pair every 84 tracks                                     4.53        4.86
M7 pair every 42 tracks                                     4.00        4.19
M7 pair every 84 tracks, M8 every 10.8 um                   3.87        4.16
M7 pair every 42 tracks, M8 every 10.8 um                   3.47        3.68
M7 pair every 21 tracks, M8 every 10.8 um                   3.16        3.30
==========================================================  ==========  ==========

Denser straps above M6 bring the drop down by a quarter at most, so most of
the remaining drop lies below M7, in the M5 and M6 straps and the M2 to M5
via stacks over the dense centre. Scaled by the ratio of the two tools on
the built grid (sign-off 0.71 of OpenROAD on VDD, 0.72 on VSS), the row
with M7 every 42 tracks would read about 2.8% and 3.0% at sign-off, which is
too close to the limit to count as met, and the last row about 2.5% and
2.7%.

The grid of ``flow/pdn.tcl`` was left unchanged for the frozen netlist's
first route, because it had already been placed on it when the study ran.

The whole sign-off run of that routed database (record "Clock tree and
route of the frozen RTL", section 6) then read 4.41% on VDD and 4.83% on
VSS, so the ratio of the two tools on this netlist is 0.82 and 0.81, not
0.71. At that ratio the row with M7 every 42 tracks and M8 every 10.8 um
reads about 2.8% and 3.0%, too close to the limit, and one more row was run
with the M7 pair every 21 tracks (7 three-track groups, 1.34 um): 3.16% and
3.30%, about 2.6% and 2.7% at sign-off. These scaled figures are estimates.

``flow/pdn.tcl`` now takes that grid: an M7 pair every 21 tracks and M8
every 10.8 um. It costs 2 of every 14 own M7 tracks, against an M7 signal
use of 1.25% at global route. The placement on it is the same as on the old
grid (WNS -26.03 ps, TNS -80.0 ps, area 44,815 um2 in both logs), because
nothing below M7 changed. Wider M5 and M6 straps over the centre are the
next step if the sign-off check still reads over 3%.

The whole sign-off run of the second route on this grid (record "Second
route of the frozen RTL", section 5) read 2.70% on VDD (18.9 mV) and 2.81%
on VSS (19.7 mV), and its drop check passed.
