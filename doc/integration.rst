==============================
 Canalo-SCH Integration Notes
==============================

.. sectnum::

.. contents::
   :local:
   :depth: 1

Placement in the Cluster Row
============================

``canalo_sch`` is one hard block per packet-engine cluster, sixteen in the
processor. It is a 3:2 rectangle, long east-west, so that it fits the
cluster row with the engine threads to the west and the ingest source to the
east. The outline is fixed at RTL freeze and will be given here with the
abstract. The planned figure is about 367.6 x 245.0 um.

The block is placed in R0 or MY. MY swaps the east and west edges, so the
thread interfaces then face east, and the cluster wiring must follow. Rotated
orientations put the band of macros across the memory fabric's direction and
are not supported.

Pins by Edge
============

Pins are placed by interface on the edge below. East and west pins are on
M4 and lie beside the rows of logic north and south of the macro band, and
north and south pins are on M5.

=====  =====================================================================  ============
Edge   Interfaces                                                             Layer
=====  =====================================================================  ============
East   ingest (``ing_*``), reject (``rej_*``)                                 M4
West   dispatch request (``disp_req_*``), dispatch response (``disp_rsp_*``)  M4
North  current slot (``now_slot``)                                            M5
South  register ring (``ring_in_*``, ``ring_out_*``), clocks, resets, scan    M5
=====  =====================================================================  ============

Every input is registered near its pin and every output comes from a
register near its pin. The external delays that the block is closed
against are listed below, and the neighbouring blocks must meet the rest of
each cycle.

==================  ======  =============  ==============
Interface           Clock   Input (ps)     Output (ps)
==================  ======  =============  ==============
Ingest and reject   core    500            500
Dispatch request    core    450            600
Dispatch response   core                   600
Current slot        core    550
Register ring       ring    1,600          1,600
==================  ======  =============  ==============

Inputs are characterized with a BUFx2 driver and outputs with a 5 fF load.
The register ring is a daisy chain: ``ring_out_*`` of one block drives
``ring_in_*`` of the next, and a node is addressed by the hop count of the
frame (see the Canalo-SCH Interface and Register Datasheet, section 6).

Clocks and Resets
=================

The block takes two clocks and two resets, listed below.

==============  ========  ==========================================================
Port            Period    Notes
==============  ========  ==========================================================
``core_clk``    1.111 ns  all scheduling logic and the 17 macros
``ring_clk``    4.0 ns    ring node only, asynchronous to ``core_clk``
``core_rst_n``            synchronous to ``core_clk``, active low, 4 cycles or more
``ring_rst_n``            synchronous to ``ring_clk``, active low, 4 cycles or more
==============  ========  ==========================================================

The two clocks have no phase relation, and the only paths between them are
the register crossing inside the block, which has its own synchronizers.
Each reset can be applied alone while the other domain runs. The behaviour of
each reset alone is given in the datasheet, section 7.

In scan shift both clock ports run at 100 MHz with ``scan_en`` at 1.
``scan_en`` is also the test enable of every clock gate. There are 8 chains,
from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on ``core_clk`` and
chain 7 on ``ring_clk``.

Memory Fabric Reservation
=========================

The cluster's memory fabric crosses over the block on M7. Every third M7
track is left free across the whole block: the layout carries routing
blockages on those tracks, and the abstract shows them free, so the cluster
router can use them without checking the block. The block's own signals use
M1 to M7 on the other tracks. M8 and M9 carry the block's power grid, and
its M7 straps avoid the reserved tracks.

Power
=====

The block is powered from the cluster's M8 and M9 grid. Static IR drop is
held to 3% per rail inside the block. The cluster's own drop adds to it, so
the cluster must keep its share of the processor's budget with the block's
3% counted. The SRAM powers used for the block's IR analysis are listed below.

===================  =====  ===============  ==============
Macro                Count  Per macro (mW)   Total (mW)
===================  =====  ===============  ==============
fakeram7_256x256     8      3.0              24.0
fakeram7_2048x39     4      2.0              8.0
fakeregfile_64x64    4      0.6              2.4
fakeregfile_32x46    1      0.3              0.3
Total                17                      34.7
===================  =====  ===============  ==============

The standard-cell power comes from the activity of the testbench's workload
run and is to be measured.

Hand-off Views
==============

``make views`` builds the views below from the final database into
``build/canalo_sch/views/``, each timing view in an OpenROAD session of its
own. Figures that rest on the typical-only SRAM views are estimates. The
views have so far been built only from a routed database that still has
routing violations and misses setup, so they show the form of the hand-off
and not its final figures.

==============  ========================================  ==========================================================
View            File                                      Contents
==============  ========================================  ==========================================================
GDS             ``canalo_sch.gds``                        final layout with the macros' own layout merged
LEF             ``canalo_sch.lef``                        abstract with signal pins, M9 power pins and obstructions
Liberty         ``canalo_sch_slow.lib``, ``_fast.lib``    timing model at SS and at FF
Netlist         ``canalo_sch.v``                          final Verilog netlist with scan chains
SPEF            ``canalo_sch.spef``                       extracted parasitics of the final routing
SDC             ``canalo_sch_func.sdc``, ``_shift.sdc``   constraints of each mode as read on the final layout
Bus plan        ``flow/bus_plan.tcl``                     stations, layers and segment lengths of the long buses
Run records     ``runs/``                                 one record per run that decided something
==============  ========================================  ==========================================================

On M7 the abstract obstructs each of the block's own tracks over the full
height and leaves every fabric track free, together with the minimum spacing
on either side of it. The abstract step fails if the layout has lost the
obstruction on any fabric track, and it checks the written file for every
pin, every free fabric track and every obstructed own track.

Each timing model is written with one corner loaded, because with both
loaded the fast model takes the slow clock-to-output. The models are written
from the ``func`` constraints without their driving cell on the inputs, since
the model would otherwise count that cell on the clock port into every arc.
The top level supplies its own drive and clock latency to the block's clock
pins. Port delays in the SDC views are given against a reference register
(``-reference_pin``), the one nearest the mean clock arrival, as the block was
closed.
