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

Placed timing of the second round
---------------------------------

The re-pipelined RTL of commit 4343c17 was synthesized and placed again by
the committed flow (``make BUILD=build/timing2/a synth place``, five
threads). The result repeated the run record "Placement of the re-pipelined
core"::

   [INFO RSZ-0051] Resized 1451 instances: 219 up, 0 up match, 0 down, 1232 VT
   worst slack max -181.37
   tns max -39109.68

The find was the worst path but not the only one. The 701 failing endpoints,
listed from the placed database with ``find_timing_paths``, fall into the six
groups below.

==============  =====================  ==================================================  =========  ==========
Group           Starts at              Ends at                                             Endpoints  Worst (ps)
==============  =====================  ==================================================  =========  ==========
Find            P4 and P5 registers    R, bank wait flags, stall flag                      36         -181.4
Select          window group           fetched set, table keys, retire flags, read port    308        -131.4
Write-back      P5 registers           bitmap write port, release flag                     214        -130.3
Bitmap set      enqueue set registers  bitmap write data                                   79         -82.5
Ingest request  skid read pointer      calendar macro address, skid read pointer           62         -72.9
Overrun count   leaving groups         overrun counter                                     2          -6.7
==============  =====================  ==================================================  =========  ==========

Most of these paths begin at a register that is decoded and then fans out to
hundreds of loads, such as the slot of a pop in flight, which masks six table
words of 64 bits. Placement buffers such a net in two or three stages, and
100 to 300 ps pass before the first gate of the logic itself. A change of the
find alone was placed first and gave -186.9 ps, because the select path then
failed worst.

Changes of the second round
---------------------------

The pipeline, the latency and the behaviour at the ports are unchanged, with
one exception in the hold-back. Every register that was added is loaded from
values that are known one cycle earlier.

* Find. The rank tests against the pops in R and P4 and the bank flags are
  evaluated for every entry before the best entry is chosen, and the choice
  only selects a result. The rank of a bucket in flight against an entry's
  first bucket is read from the word masked up to its slot, not compared
  after the priority encoder.
* Find masks. R, P4 and P5 carry their entry and slot one-hot, decoded once
  at R. The one-hot entry is zero while a stage holds nothing to leave out,
  so it also stands for the valid flags, the cancel and the empty flag, and
  the masks need neither a decode nor a high-fanout select.
* Issue register. The registers of R are loaded in every cycle, which takes
  the issue flag off their enables. The bank wait flags take the bank's own
  full and hold flags last.
* Select. The window decode is registered, since the window group changes
  only on the way to a reload. The first group in window order is found for
  every class in parallel, and the class priority selects one of them. The
  rank order of the table entries is registered.
* Table updates. The clear of the pop at P5 reaches the table as a one-hot
  entry, and a bitmap set is matched against the table keys one cycle ahead,
  from E4. The write-back word and its empty flag are selected one-hot.
* Hold-back. The hold-back flags are registered, so an entry is held back one
  cycle later than before, after 9 cycles instead of 8.
* Ingest. The link macro of each flow is stored in the skid buffer, the
  ingest wait flags are registered, the empty and full flags of the picked
  count are registered with the count, and the ready flag is prepared for
  both outcomes of the handshake.
* Overrun count. The count is registered in the select, so each step is
  counted one cycle later.

Each step was placed in turn. The table below lists the placements, all
from the committed flow of commit 4343c17.

==================================================================  ========  ========  =========
RTL                                                                 WNS (ps)  TNS (ns)  Endpoints
==================================================================  ========  ========  =========
commit 4343c17                                                      -181.4    -39.1     701
find tests by entry, R loaded in every cycle                        -186.9    -54.4     716
window decode, table updates, rank order, hold-back, skid macro     -88.7     -6.06     316
ingest wait and empty flags, overrun count, ready flag              -68.3     -0.87     22
one-hot masks with the valid flags beside them                      -125.0    -5.67     237
one-hot masks absorbing the flags, select by class, wait flags      -3.5      -0.004    2
==================================================================  ========  ========  =========

The fifth step was worse than the fourth. With the valid and empty flags
still applied beside the one-hot masks, the empty flag of P5 selected all 384
mask bits and its buffer tree failed by 108 ps, and the retire path of the
select, with its RTL unchanged, moved from -62 to -125 ps. Two other retire
decisions were tried before the select by class. A comparison against a mask
of earlier window positions met timing in synthesis, but the mutant check
drew a bit of that mask and the mutant survived, because a late retire
changes only the rate (25 of 30 caught). A decision from the group found in
the previous cycle lowered the workload rate from 954 to 939 per mille.

Results of the second round
---------------------------

The final RTL, committed as cb16d06, was synthesized and placed again with
the flow of commit cab5806, which adds one free site on each side of every
cell (``make BUILD=build/timing2/final synth place``). Its netlist is
identical to that of the last step above::

   [INFO RSZ-0051] Resized 689 instances: 116 up, 0 up match, 0 down, 573 VT
   worst slack max -26.03
   tns max -80.02
   worst slack min -1.78

The table below compares the RTL before and after the second round at 8
calendar banks. The first two columns were placed with the same flow.

=====================================  ===============  ================  =================
Figure                                 4343c17          After, same flow  After, flow cab5806
=====================================  ===============  ================  =================
Logic cells                            51,038           53,723            53,723
Flops                                  5,688            6,053             6,053
WNS at SS, synthesis (ps)              +48.4            +163.9            +163.9
WNS at SS, placed (ps)                 -181.4           -3.5              -26.0
TNS at SS, placed (ns)                 -39.1            -0.004            -0.080
Failing endpoints, placed              701              2                 5
Hold, placed, ideal clocks (ps)        +2.7             -8.1              -1.8
Area (um2), utilization                44,550, 50%      44,734, 50%       44,815, 50%
=====================================  ===============  ================  =================

The figures of the testbench, the mutant check and coverage, printed by
``signoff run signoff/canalo_sch.toml --only lock,design,bench``,
``--only mutants -j 4`` and ``--only coverage``, are listed below. The 4-bank
rate comes from a copy of the RTL with the default bank count set to 4.

=====================================  ===============  ===============
Figure                                 4343c17          After
=====================================  ===============  ===============
Workload dispatch rate (per mille)     950              954
Workload rate at 4 banks (per mille)   903              922
Sparse dispatch rate (per mille)       1000             1000
Dispatch latency (cycles)              6                6
Mutants caught, all and control        26/30, 15/20     26/30, 15/20
Lines and branches covered             99.8%, 99.2%     99.8%, 99.2%
=====================================  ===============  ===============

The mutants drawn are the same as before the change, with the same four
survivors. The remaining failures are the retire flags of the select table,
from the registered window decode through the select by class and the key
comparison. The find now meets timing with little to spare::

   -26.0  u_summary_sel.current_onehot[16]$_SDFF_PN0_/QN  u_summary_sel.table_retiring[0]$_SDFFE_PP0P_/D
   u_pop_pipe.r_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1044.52 1031.41   13.11 (MET)

Open items of the second round
------------------------------

The placements were not taken through the clock tree or routing. In the
placement without free sites, about 2,700 endpoints lie within 120 ps of zero
slack after repair, so the margin for clock skew is thin. The hold miss at placement is at the write address
of the reject queue macro (50 ps hold time), a unit that did not change, and
is left to the hold repair after the clock tree. Synthesis slack moved by up
to 90 ps between runs of nearly the same RTL, so single synthesis figures do
not rank two versions. No placement was made at 4 banks, and RTL 4343c17
was not placed with the flow of commit cab5806. The new bank wait flags were
compared with the old expression by a temporary check in a copy of the RTL
over all testbench runs, not by a proof.
