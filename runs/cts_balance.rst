Clock tree balance and hold repair
==================================

1. Diagnosis
------------

The clock tree record of the first netlist blamed the gated branches, which
its latency report showed at 600 to 690 ps against about 200 ps for ungated
flops. To check this, the saved tree of that run and a tree of the 61,438-cell
working netlist built with the same script were measured flop by flop. The
measurement is the late arrival of the rising edge at SS with placement
parasitics, in a fresh session with the SDC read after the tree. In both,
the gated flops sit within the spread of the ungated ones, and the SRAM clock
pins are the late group.

The figures below are in ps. The netlists are the first one (73,162 cells, 27
clock gates), the working one (61,438 cells, 13 gates) and commit 63ec7db
(58,433 cells, 13 gates).

.. list-table::
   :header-rows: 1

   * - Tree
     - Ungated flops
     - Gated flops
     - Gate delay
     - SRAM clock pins
   * - first netlist, previous script
     - 421 to 482, mean 460
     - 418 to 513
     - 33 to 83
     - 519 to 602
   * - working netlist, previous script
     - 380 to 467, mean 423
     - 387 to 431
     - 34 to 44
     - 468 to 548
   * - 63ec7db, this script
     - 337 to 414, mean 369
     - 360 to 401
     - 33 to 41
     - 396 to 476

The 601 ps of the earlier skew report is the latest SRAM pin (602 ps here).
Those pins were hung on the leaf nearest to each macro, behind a BUFx4 of
their own, and so came 60 to 140 ps after the mean register. A macro clocked
late needs that much more delay on every data input, and the 4,978 hold
failures of the earlier run were at SRAM inputs (``wd_in``).

2. Changes to the clock tree stage
----------------------------------

The gated flops landed within the register spread in both measured trees,
although the tree builder puts every clock gate of ``core_clk`` on its
separate macro tree, as the log of the earlier run shows::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 27 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2288 sinks.
   [INFO CTS-0101]  Average sink wire length 283.46 um

The stage now sets the gate and SRAM arrivals itself. It takes the gate clock pins off ``core_clk`` as it does the
SRAM pins, builds ``core_clk``, ``ring_clk`` and each gated net as separate
roots in one call, and then hangs each gate and each SRAM buffer on the
register tree net whose arrival matches. The target for a gate is the mean
register arrival less the gate's own subtree latency, measured from a probe
clock on the gate pins. For an SRAM pin it is the mean less 30 ps for its
buffer. Each micron from the candidate net's driver counts as 1 ps of error.

The ICGx1 gates are swapped for ICGx4. The gate delay did not change (33 to
41 ps against 34 to 44), because each gate drives the root buffer of its own
subtree.

A first attempt counted the distance as 0.3 ps a micron of added delay and
let the clock port compete. Four link macros and one bank macro were then
hung on the port net, the bank macro's clock came at 153 ps, and the run was
stopped before repair.

3. Hold and setup repair
------------------------

Hold was repaired at both corners with a 10 ps margin and the HB delay cells
freed for that step. A setup pass capped at 30 iterations was started first,
but it had printed no iteration after 10 minutes on 1,268 failing endpoints::

   [INFO RSZ-0094] Found 1268 endpoints with setup violations.
        0* | ... | -429.215 |  -242240.6 |  -266427.0 |   1268 | u_req_queue.u_storage_gate.gate/ENA

It was stopped, and hold repair ran from the checkpoint written after
``repair_design`` (``5_1_cts_tree.odb``). The stage script now has no setup
repair. The hold pass took 3 minutes::

   [INFO RSZ-0046] Found 1019 endpoints with hold violations.
        0 | ... | -46.180 | -5892.091 | g_link[2].u_link_bank.u_sram.u_macro/wd_in[27]
    final |       5 |     853 | ... |  10.021 |   0.000 | g_bank[4].u_cal_bank.held_bucket[117]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 853 hold buffers.

The placed database of 63ec7db started from -330.6 ps of setup WNS, -253 ns
of TNS and +3.0 ps of hold with ideal clocks. The table compares the stage's
figures at SS with placement parasitics. The first netlist's figures are
from its record.

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist, previous script
     - Working netlist, previous script
     - 63ec7db, this script
   * - SRAM pins after mean register (ps)
     - 59 to 142
     - 45 to 124
     - 27 to 107
   * - Hold WNS before repair (ps)
     - -142.5
     - -63.8
     - -46.2
   * - Hold endpoints failing before repair
     - 4,978
     - not counted
     - 1,019
   * - Hold WNS after repair (ps)
     - not reached
     - not run
     - +8.3
   * - Hold buffers
     - not reached
     - not run
     - 853
   * - Setup WNS (ps)
     - -508.9
     - -499.0
     - -426.6
   * - Setup TNS (ns)
     - -1,510
     - -450
     - -271
   * - Cell area (um2)
     - 48,071
     - 45,275
     - 45,139

4. Open items
-------------

The SRAM pins still come up to 107 ps after the mean register, because the
BUFx4 and its wire take about 120 ps, not the 30 ps allowed for them. The
allowance should be measured per pin like the gate subtrees. The register
tree alone spreads over 78 ps. The worst setup endpoint is the enable of the
request queue's clock gate, whose clock pin is 100 ps early by design. Setup
is otherwise limited by logic depth, as at placement, and was not repaired.
