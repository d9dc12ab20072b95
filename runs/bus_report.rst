Bus report of the signed-off database
=====================================

1. Release 1.1
--------------

``make check-bus`` (``scripts/check_bus_report.tcl``) ran in the own checks
of ``release.rst``, section 9, on the final database of Release 1.1 (flow
of commit 0d010d8 on the RTL of commit 937c4db, built from an empty build
folder, ``release.rst`` section 8), with its SPEF, on 4 threads. The plan
is ``flow/bus_plan.tcl`` of that commit. Each segment is followed along its
own nets from the registers or macro pins that the plan names as its start
to those named as its end, through what the plan lets it pass; the length
is the routed wire of the longest way, the slack that of the worst path
through the segment's pins at SS with propagated clocks, and the layer
column the share of the longest way's routed wire on the segment's planned
layers. The limit is the plan plus 25% plus 40 um.

Result: ``check_bus_report: FAIL 29 of 34 bus segments``, no unrouted net,
positive slack on every segment (worst +7.6 ps, the bank command
segments). Every line equals that of the earlier build of the same flow in
section 3. The lines, lengths in um and slack in ps, with the eight bank
and four link lines of each bus gathered into one:

::

   bus        group      segment  plan     limit    routed       slack  layers  status
   disp_req   all        first       5       46     170.1        73.0     91%  over
   disp_req   all        second    200      290     304.1         9.0     20%  over
   disp_rsp   all        before    180      265     256.5        24.8     22%  ok
   disp_rsp   all        last        5       46     273.4        55.1     79%  over
   ingest     all        first       5       46     492.2        79.3     16%  over
   ingest     all        second    200      290     338.9        86.5      0%  over
   reject     all        before    185      271     178.7        37.3      0%  ok
   reject     all        last        5       46     134.1       263.7     18%  over
   now_slot   all        first      60      115      89.1       201.2     78%  ok
   now_slot   all        second    120      190     402.4         8.6     11%  over
   bank_cmd   banks 0-7  last   173-176  256-260  358.7-455.8     7.6  46-69%  8 over
   bank_rsp   banks 0-7  first  173-176  256-260  323.2-433.5    14.0  55-76%  8 over
   link_addr  links 0-3  last      247      349  362.6-378.1    17.8  49-53%  4 over
   link_data  links 0-1  first     351      479  302.1-317.2    31.6  83-86%  ok
   link_data  links 2-3  first     351      479  484.7-509.9    31.6  70-75%  2 over

The longest ways show the three causes of ``bus_plan.rst``, section 3:

* Port registers away from their pins: the request's first segment ends
  on the ``disp_req_ready`` register at (97.4, 208.0), the response's last
  starts at an output register at (94.5, 210.5), the reject's last at
  (238.4, 34.7) against the east edge at 370.6 um, and the ingest's first
  ends on E1's valid register in the centre at (200.4, 171.6). The ingest's
  second segment ends at the ``ing_ready`` pin from its register at
  (219.3, 35.0).
* Shared stations off the centre: six of the eight bank command segments
  end on E6's accept register at (182.3, 64.1) in the south row, bank 2's
  on a fill register and bank 7's on bank 0's sweep register; seven of the
  eight bank result segments end on bank 1's cancel register at
  (114.2, 192.4). The four link address segments end on P5's valid register
  at (155.7, 62.0).
* Shared logic between banks: the bank ways pass through logic that serves
  all eight banks, between the centre and the bank channels.

Five attempts at holding the stations in placement are in
``bus_stations.rst``, section 5, and a sixth, with budgets on the macro
paths during global placement, in section 7. None brought a bank segment
within its limit, and none was taken into the default flow. The bank ways
are listed cell by cell in section 6 of that record. The item stays in
``signoff/pending``.

2. The database of Release 1.0
------------------------------

The report of this section is the earlier one, which measured ways
between station sets (46 segments).

``make check-bus`` (``scripts/check_bus_report.tcl``) was run on the final
database of the route in ``route_vtswap.rst`` (RTL of commit 937c4db, flow of
commit 5f3d9a0), the database whose whole sign-off run reads SIGNOFF PASS
(``runs/signoff.csv``). The plan is ``flow/bus_plan.tcl`` as last changed in
commit 9fb4aa5. Lengths are routed wire along the longest way from a
segment's start to its end, and slack is that of the worst path through the
segment's pins with the final SPEF, propagated clocks, at SS. The limit of
each segment is its plan plus 25% plus 40 um.

Result: ``check_bus_report: FAIL 38 of 46 bus segments``. Every segment is
routed (no unrouted net), and every segment has positive slack; the worst
is +6.1 ps, on bank 0's command segment.

Excerpt:

The table is the report's segment lines, with the macro instance names
shortened to bank and link numbers and the trunk, branch and pin-distance
columns left out. The full report, with the two ends of each segment's
longest way, is written to ``build/canalo_sch/7_final_buses.rpt``; it is
built, not committed.

::

   bus        group    segment  pins  plan_um  limit_um   routed_um  slack_ps  status
   disp_req   ports    first       7        5        46       170.4     186.8  over
   disp_req   ports    second      7      200       290       148.9     235.2  ok
   disp_rsp   ports    before     43      180       265       305.2     155.0  over
   disp_rsp   ports    last       43        5        46       275.6      14.8  over
   ingest     ports    first      48        5        46       497.0      65.1  over
   ingest     ports    second     48      200       290       188.4     153.6  ok
   reject     ports    before     47      185       271       182.7      83.0  ok
   reject     ports    last       47        5        46       133.7     271.0  over
   now_slot   ports    first      11       60       115        89.5     192.9  ok
   now_slot   ports    second     11      120       190       400.9     212.7  over
   bank_cmd   bank 0   last      266      176       260       375.4       6.1  over
   bank_cmd   bank 1   last      266      173       256       427.7      34.7  over
   bank_cmd   bank 2   last      266      176       260       367.4       6.2  over
   bank_cmd   bank 3   last      266      173       256       429.5      36.8  over
   bank_cmd   bank 4   last      266      176       260       446.3      24.0  over
   bank_cmd   bank 5   last      266      173       256       421.2      30.9  over
   bank_cmd   bank 6   last      266      176       260       369.3      20.7  over
   bank_cmd   bank 7   last      266      173       256       457.3      27.5  over
   bank_rsp   bank 0   first     256      176       260       354.4      60.6  over
   bank_rsp   bank 0   second     27      247       349       499.9      29.8  over
   bank_rsp   bank 1   first     256      173       256       377.7     107.9  over
   bank_rsp   bank 1   second     27      247       349       499.9      29.8  over
   bank_rsp   bank 2   first     256      176       260       328.9     126.1  over
   bank_rsp   bank 2   second     27      247       349       499.9      29.8  over
   bank_rsp   bank 3   first     256      173       256       399.6      38.1  over
   bank_rsp   bank 3   second    271      247       349       510.4      29.8  over
   bank_rsp   bank 4   first     256      176       260       356.7      84.5  over
   bank_rsp   bank 4   second     27      247       349       499.9      29.8  over
   bank_rsp   bank 5   first     256      173       256       422.5      68.6  over
   bank_rsp   bank 5   second     27      247       349       499.9      29.8  over
   bank_rsp   bank 6   first     256      176       260       367.2      94.3  over
   bank_rsp   bank 6   second     27      247       349       499.9      29.8  over
   bank_rsp   bank 7   first     256      173       256       314.5      99.3  over
   bank_rsp   bank 7   second     27      247       349       499.9      29.8  over
   link_addr  link 0   last       52      247       349       369.1     124.2  over
   link_addr  link 1   last       52      247       349       358.8      76.6  over
   link_addr  link 2   last       52      247       349       356.4     206.4  over
   link_addr  link 3   last       52      247       349       367.0     178.5  over
   link_data  link 0   first      39      351       479       340.3     361.2  ok
   link_data  link 0   second     33      351       479       561.7     208.5  over
   link_data  link 1   first      39      351       479       325.0     350.9  ok
   link_data  link 1   second     33      351       479       561.7     208.5  over
   link_data  link 2   first      39      351       479       438.5     207.2  ok
   link_data  link 2   second     33      351       479       561.7     208.5  over
   link_data  link 3   first      39      351       479       453.6     233.5  ok
   link_data  link 3   second     33      351       479       561.7     208.5  over

Reading:

The longest ways that the report prints show the three causes of
``bus_plan.rst``, section 3, on the routed database:

* Port registers away from their pins. The request's first segment ends on
  ``disp_req_ready`` at x = 97.4 um, the response's last on
  ``disp_rsp_flow[9]`` at 91.6 um, the reject's last on ``rej_valid`` at
  238.4 um against the east edge at 370.6 um, and the ingest's first on E1's
  valid register in the centre at (200.4, 171.6).
* Shared stations off the centre. Six of the eight bank command segments end
  on E6's accept register at (182.3, 64.1) in the south row, bank 7's on
  bank 0's sweep register at (177.6, 162.7) and bank 2's on a fill register
  at (181.2, 160.0); seven of the eight bank result first segments end on
  bank 1's cancel register at (114.2, 192.4).
* Shared logic between banks. Seven of the eight bank result second
  segments read the same way, 499.9 um from link 0's tail address register
  to the ingest pipeline's skid register, because the segment's stations
  are shared by all banks; bank 3's runs 510.4 um to the summary select's
  fetch register. The four link data second segments read one way of
  561.7 um, from a fill register at (111.6, 139.2) to link 0's read address
  register, for the same reason.

The first two causes would need port registers and shared stations held at
their planned points in placement, and the third an RTL change; neither was
made, so the segments stay over plan. The plan's layers are not applied to
the bus nets, because OpenROAD has no per-net layer range
(``bus_plan.rst``, section 4). The item stays in ``signoff/pending``.

3. Routed report of the flow after the global-route fix
-------------------------------------------------------

The segment-by-segment report (``bus_plan.rst``, section 6) ran in routed
mode for the first time on the final database of the flow of commit
9ed9dd0 without station holds (placement and tree as in
``route_vtswap.rst`` section 8, on 4 threads, then ``make final`` on 12
threads), with its SPEF, on 3 threads. It read
``check_bus_report: FAIL 29 of 34 bus segments``, with no unrouted net. The
layer column is the share of the longest way's routed wire on the planned
layers of the segment. The lines are listed below, lengths in um and slack
in ps.

::

   bus        group      segment  plan  limit  routed  slack  layers  status
   disp_req   all        first       5     46   170.1   73.0     91%  over
   disp_req   all        second    200    290   304.1    9.0     20%  over
   disp_rsp   all        before    180    265   256.5   24.8     22%  ok
   disp_rsp   all        last        5     46   273.4   55.1     79%  over
   ingest     all        first       5     46   492.2   79.3     16%  over
   ingest     all        second    200    290   338.9   86.5      0%  over
   reject     all        before    185    271   178.7   37.3      0%  ok
   reject     all        last        5     46   134.1  263.7     18%  over
   now_slot   all        first      60    115    89.1  201.2     78%  ok
   now_slot   all        second    120    190   402.4    8.6     11%  over
   bank_cmd   banks 0-7  last   173-176  256-260  358.7-455.8  7.6  46-69%  8 over
   bank_rsp   banks 0-7  first  173-176  256-260  323.2-433.5  14.0  55-76%  8 over
   link_addr  links 0-3  last      247    349   362.6-378.1   17.8  49-53%  4 over
   link_data  links 0-1  first     351    479   302.1-317.2   31.6  83-86%  ok
   link_data  links 2-3  first     351    479   484.7-509.9   31.6  70-75%  2 over

The port segments fail for the first cause of ``bus_plan.rst``, section 3,
because this flow does not hold the port registers at their pins
(``bus_stations.rst``). The bank and link segments fail for the second and
third causes.
