Calendar bank count from the first synthesis
============================================

The size of the block moves most with ``CALENDAR_BANKS``, because every bank
pipeline holds its own bucket registers, merge logic and port arbitration.
Both settings were synthesized with ``flow/synth.tcl`` (flat, slow corner,
LVT, RVT and SLVT cells) on the same RTL, and the logic cells (buffers and
ties aside) were compared with the planned 48,000.

Two snapshots were counted. The first is the RTL as it first compiled, the
second is commit 63ec7db, which passes every bench run.

.. list-table::
   :header-rows: 1

   * - RTL
     - Banks
     - Standard cells
     - Logic cells
     - Flops
     - SLVT share
     - Distance from 48,000
   * - first compile
     - 8
     - 73,145
     - 64,559
     - 8,530
     - 17.7%
     - +16,559
   * - first compile
     - 4
     - 56,873
     - 51,004
     - 6,126
     - 17.7%
     - +3,004
   * - 63ec7db
     - 8
     - 58,433
     - 51,736
     - 5,600
     - 12.3%
     - +3,736
   * - 63ec7db
     - 4
     - 48,928
     - 44,029
     - 4,756
     - 13.7%
     - -3,971

The commands were::

   BUILD_DIR=build/integ/g8 CALENDAR_BANKS=8 NUM_THREADS=3 TMPDIR=/tmp yosys -q -c flow/synth.tcl
   BUILD_DIR=build/integ/g4 CALENDAR_BANKS=4 NUM_THREADS=3 TMPDIR=/tmp yosys -q -c flow/synth.tcl

At 63ec7db the two settings lie almost equally far from 48,000, and eight
banks is the nearer by 235 cells. ``CALENDAR_BANKS`` therefore stays at 8, the
planned value, which also leaves the higher rate target (0.9 dispatches a
cycle) as the one to meet. The eight-bank netlist is 8% over the planned
count. Nothing was added or removed to move the count, and the size check's
ceiling (1.5 times 96,000) is far away.

Between the two snapshots the banks changed from 256-bit held words to four
held buckets, among other changes, and the eight-bank count fell by 12,823
logic cells. No run separated the share of each change.
