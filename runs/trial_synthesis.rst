Trial synthesis and the trellis size
====================================

The partition was synthesized at each legal ``NUM_STATES`` to set the design's
size. Each run used Yosys with ``read_slang``, ``synth -flatten``,
``dfflibmap`` and ``abc -D 7300`` against the slow-corner library, on the RTL
of commit f66cf30 with only ``NUM_STATES`` changed. Buffers were then added by
OpenROAD's ``repair_design -pre_placement``. The top was synthesized on its own
with the partition as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - ``NUM_STATES``
     - Cells
     - Flops
     - Buffers added
   * - ``trellis_core``
     - 2
     - 36,550
     - 3,057
     - 4,085
   * - ``trellis_core``
     - 4
     - 66,236
     - 4,165
     - 7,258
   * - ``trellis_core``
     - 8
     - 124,229
     - 6,378
     - 13,676
   * - ``edge_eq`` without the partition
     - any
     - 17,073
     - 1,874
     - not run

Two states give about 54,000 cells in all before buffering, the nearest of the
three to the 33,000 of the statement of work, so ``NUM_STATES`` is 2. The
estimate is missed by the branch metrics. Each of the 16 branches holds four
squares of clipped 8-bit errors and their sums, about 1,200 cells a branch at
this clock, and the 28 pairwise comparisons of each next state's compare-select
take about 4,200 cells per state. In the top, the whitening unit's eight
multipliers take about 14,000 cells.

Timing of the loop before placement, at the slow corner with ideal clocks and
no wires, after ``repair_design`` (time used includes clock-to-output and
setup):

.. list-table::
   :header-rows: 1

   * - Cycle
     - 2 states
     - 4 states
     - 8 states
   * - seed feedback (before the loop)
     - 5.53 ns
     - 5.56 ns
     - 5.74 ns
   * - loop cycle 1, error
     - 4.44 ns
     - 4.53 ns
     - 4.61 ns
   * - loop cycle 2, metric
     - 5.52 ns
     - 5.56 ns
     - 5.54 ns
   * - loop cycle 3, select
     - 5.11 ns
     - 5.23 ns
     - 5.49 ns

ORFS's speed script for ABC gave 94,808 cells at 2 states before buffer
removal and 6.54 ns in loop cycle 2, against 5.52 ns with the default script.
