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
==========================================================  ==========  ==========

Denser straps above M6 bring the drop down by a quarter at most, so most of
the remaining drop lies below M7, in the M5 and M6 straps and the M2 to M5
via stacks over the dense centre. Scaled by the ratio of the two tools on
the built grid (sign-off 0.71 of OpenROAD on VDD, 0.72 on VSS), the row
with M7 every 42 tracks would read about 2.8% and 3.0% at sign-off, which is
too close to the limit to count as met, and the last row about 2.5% and
2.7%.

The grid of ``flow/pdn.tcl`` is unchanged, because the frozen netlist had
already been placed on it when the study ran. The next grid should take the
M7 pair every 42 tracks (2 of every 28 own tracks, against a signal use of
M7 under 2%) and M8 every 10.8 um, and be judged by the sign-off drop check
on a routed database. Wider M5 and M6 straps over the centre are the next
step if that is not enough.
