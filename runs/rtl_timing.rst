Core timing loops in the RTL
============================

The scheduling core met its clock in synthesis by a few picoseconds only, and
every path with that little slack crossed the block. The worst started at the
macro output of the bank holding the pop in its pick cycle. It took that
bucket's count to the find in the centre, where the count chose between two
finished candidates, and ended at the address pins of another bank's macro.
A pop behind another pop of the same bucket also took its head from the link
word read in the same cycle, so a link macro at one end of the block drove
the address of a link macro at the other end. The ingest request went from
the ingest unit to its bank and the grant came back in the same cycle.

The first placement of the netlist showed what this costs once wires are
added. Its worst path (an older RTL, with the due mask still on the find
path) runs from the current slot through the find to ``op_flow`` of bank 2::

   worst slack max -345.91
   Startpoint: now_q[2]$_DFF_P_
   Endpoint: g_bank[2].u_cal_bank.op_flow[5]$_DFFE_PP_
      1135.62 ^ place13451/Y (BUFx6f_ASAP7_75t_L)
      1241.29 ^ place13450/Y (BUFx2_ASAP7_75t_L)
      1404.13   data arrival time

The find alone takes about 900 ps of that path, and the run to the bank adds
another 270 ps.

Changes
-------

The pop leaves for its bank from a new issue register (R) in the centre, so
the find ends at a register and the wires to the banks start at one. The
find leaves out the buckets of the pops in R and in the pick cycle (P4) as if
both pops empty them. If such a bucket would still rank first, the new pop
is speculative. The count read at the bank confirms or rejects it in the
centre, and a rejected pop is cancelled at its bank in its operation cycle
by ``pop_cancel``, which comes from a register. The late count therefore
reaches only registers of the centre and never returns to a bank.

Two pops of one bucket are now at least three cycles apart. The head of a
bucket that kept flows is then always filled at its bank before the next
pick, so the same-bucket chain runs from the link macro to ``p7_next`` and
through the bank's fill, with a register at every crossing. The direct link
to link forward is gone. A single deep bucket is served at one flow every
three cycles, which the rate requirement allows because it asks for one
dispatch a cycle only when banks differ.

A request is bound to its pop when the pop leaves P4, and the find issues
only while the request queue holds more requests than the pops in R and P4.
Cancelled pops therefore never consume a request. The P3 request register
and the response stage P8 are removed, and the response register is loaded
from P7 with no logic between them.

Both sides of the ingest handshake now compute the grant. The bank exports a
block flag from its own state, and the ingest unit combines it with the
request and the pop issue register, so the request and grant make no round
trip. The link buffer free counts are registered in the ingest unit, and the
claims of the ingest that left E5 in the previous cycle are added to the
count because the registered value does not yet show them. The link starved
flag is a register at the link bank.

Three rules keep the banks consistent with the longer path to the port.
A bank reports full one entry earlier, because a pop found now reaches the
port one cycle later. A bank raises its pop hold in the cycle a forced
read-modify-write starts. The find does not send a second pop in a row to a
bank where an ingest has already waited a cycle, so the ingest takes the port
in the next cycle. Without that rule the collide test failed, because a flow
accepted 35 cycles before a response was still not visible to the find.

The counter at address 0x15 now counts the cycles in which a request waits
for the find (``ev_issue_stall``), since nothing is squashed.

Results
-------

Synthesis used ``flow/synth.tcl`` and ``flow/synth_timing.tcl`` at the slow
corner without wires. The dispatch figures come from the testbench. The
4-bank figures were taken from a copy of the RTL with the default bank count
set to 4, because the sign-off bench runs at 8 banks only. The table compares
the RTL before and after the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Logic cells, 8 banks
     - 51,736
     - 50,671
   * - WNS at SS, 8 banks, synthesis (ps)
     - +8.3
     - +10.2
   * - Worst path, 8 banks
     - P5 slot, find, bank 7 macro ``addr_in``
     - window group, summary select, bitmap ``raddr_in``
   * - Find path, 8 banks (ps)
     - +8.3, ends at a bank macro
     - +39.7, ends at R
   * - Logic cells, 4 banks
     - 44,029
     - 43,738
   * - WNS at SS, 4 banks, synthesis (ps)
     - -18.3
     - +50.0
   * - Dispatch rate, 8 banks (per mille)
     - 944
     - 950
   * - Dispatch rate, 4 banks (per mille)
     - 919
     - 909
   * - Dispatch latency (cycles)
     - 8
     - 6
   * - Sparse dispatch rate (per mille)
     - 1000
     - 1000

ABC results vary by several tens of picoseconds from run to run. Two earlier
syntheses of nearly the same RTL gave +20.2 ps and +8.9 ps at 8 banks. The
synthesis slack alone therefore does not rank the two versions. The gain is
in where the long paths end. No path of the core now runs from one end of the
block to a bank, or from a bank to another bank, in one cycle. The worst
paths after the change lie in the centre (the summary select driving the
bitmap read address, and the bitmap write port) and on the ingest input.
The count from a bank reaches ``r_valid`` with 70.5 ps to spare, and
``p5_empties`` and ``pop_cancel`` with more than 400 ps, which leaves room
for the wire from the bank columns::

   u_pop_pipe.r_valid$_SDFF_PN0_/D               1064.39   993.87    70.52 (MET)
   u_pop_pipe.p5_empties$_DFFE_PP_/D             1073.25   555.67   517.58 (MET)
   g_bank[0].u_cal_bank.pop_cancel$_SDFF_PN0_/D  1064.88   643.70   421.17 (MET)

The figures were made with these commands::

   BUILD_DIR=build/timing/n8 CALENDAR_BANKS=8 NUM_THREADS=1 TMPDIR=/tmp yosys -q -c flow/synth.tcl -l build/timing/n8.log
   BUILD_DIR=build/timing/n8 NUM_THREADS=1 SYNTH_TIMING_MODE=func openroad -no_init -exit flow/synth_timing.tcl
   BUILD_DIR=build/timing/n4 CALENDAR_BANKS=4 NUM_THREADS=1 TMPDIR=/tmp yosys -q -c flow/synth.tcl -l build/timing/n4.log
   BUILD_DIR=build/timing/n4 NUM_THREADS=1 SYNTH_TIMING_MODE=func openroad -no_init -exit flow/synth_timing.tcl
   signoff run signoff/canalo_sch.toml --only design,bench -j 2 --out build/timing/signoff-bench

The endpoint slacks of the find and of the late count came from
``report_checks -to`` on the same netlist.

Open items
----------

The new RTL has not been placed, so the placed slack with wires, scan flops,
clock gates and OCV is not known yet. Two crossings still carry logic at one
end. The bank full and hold flags are decoded in the bank and go through the
find's last AND into R. The ingest request passes the link buffer check
before it leaves for the bank. The dispatch rate at 4 banks fell by 10 per
mille. The testbench is built without assertions, so the new checks (no
pending head at a pop, a valid queue head when a pop is bound) were not
exercised. The 4-bank figures come from single testbench runs outside the
sign-off tool.
