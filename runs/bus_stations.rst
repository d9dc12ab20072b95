Bus stations held in placement
==============================

The route of ``route_vtswap.rst`` left 38 of 46 bus segments over plan, for
three causes (``bus_plan.rst``, section 3): port registers away from their
pins, shared stations away from the centre, and logic shared by all banks
placed beside single banks. This record holds the stations at their planned
places in the placement stage (``flow/station_place.tcl``) and judges each
step on the placement estimate of the bus report, with the report of
``bus_plan.rst``, section 6, which follows each segment's own ways. Every
run used the RTL of commit 937c4db. Slack is at SS with ideal clocks on
placement parasitics.

1. Steps
--------

Each step was placed with ``make place`` into a folder of its own on 8
threads, and the last on 12 threads in the flow's own folder. The steps are
listed below.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Placement WNS (ps)
     - Result
   * - released flow
     - none
     - +5.9
     - 23 of 34 segments over (``bus_plan.rst``, section 6)
   * - trial 1
     - port registers fixed beside their pins and the shared stations (R,
       sweep, skid, E4 to E6, link space, P5, P6, fill) fixed on a grid in
       the centre box before global placement; every bank's own registers,
       the cancel and waiting flags among them, pulled into the bank channel
       after it
     - -35.1
     - two request registers fixed at the south edge, because a reset port
       counted as one of their pins; the worst path ran from P5 in the
       centre to bank 5's waiting flag pulled into its channel
   * - trial 2
     - pins on the wrong edge ignored; cancel and waiting flags held in the
       centre, since they are the pop pipeline's own registers loaded from
       the find and from every bank's result; logic cells that feed every
       calendar macro pulled into the centre box
     - -0.3
     - 22 of 34 over; every port segment but the request's within 40 um of
       the pins on the last segment, link address and link data within plan
   * - trial 3
     - registers packed in the slot nearest their pin; the ingest count in
       flight and the reject queue skid held with the port registers, as
       they capture port inputs too; P7 moved into the centre above the
       bitmaps; logic between a port and its registers
       pulled beside them; the summary select's fetch registers pulled into
       the centre box
     - -163.8
     - a cell on the way from ``rej_ready`` to the ingest's reject space
       count was pulled to the east edge, because the port logic then
       included cells that also feed other registers
   * - trial 4
     - only port logic whose every load register is a port register is
       pulled
     - +6.05
     - 23 of 34 over, check_floorplan passes; the clock tree stage then
       ended at -71.6 ps on ``rej_ready`` to the reject space count, whose
       logic ran from the east edge to the centre and back to the east
       channel
   * - trial 5
     - the reject queue's skid, read pointer, space and count held beside
       the reject pins with the output registers
     - -376.1 before repair
     - setup repair stopped on the resizer's journal assertion
       (``commitEco``), in the placement session and again in a session of
       its own; the count and space feed the ingest ready in the centre
   * - flow
     - trial 4 with the ingest count in flight and the reject queue left
       free, as the port registers of trial 2
     - see section 2
     - see section 2
