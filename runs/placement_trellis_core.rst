Partition placement at 2 states
===============================

The partition was synthesized by the project's flow (ABC area script, buffers
removed), floorplanned square at 62% cell density with scan flops, placed and
repaired, on the RTL of commit f66cf30. The report comes from
``make trellis_core-timing`` at the slow corner in the functional mode, with
scan flops, clock gates, 5% OCV, 0.22 ns setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, without ABC's buffers
     - 46,476 (573,774 um2), 3,057 flops, 51 clock gates
   * - placed cells
     - 52,433 (669,385 um2)
   * - core
     - 998.40 x 1005.48 um, 66.7% after repair
   * - worst setup slack
     - -1.60 ns
   * - total negative slack
     - -50.4 ns, 120 endpoints

The worst paths start at the bank-select register of the tap tables::

    next_state[0].u_acs.state_feedback[61]/D   required 6.39  actual 7.99  slack -1.60
    next_state[1].u_acs.state_feedback[47]/D   required 6.45  actual 7.91  slack -1.46
    state[1].u_feedback.partial_feedback[14]/D required 6.57  actual 7.45  slack -0.88

.. list-table::
   :header-rows: 1

   * - Slack
     - Endpoints
     - Path
   * - -1.60 ns
     - 61
     - ``bank_q`` to ``next_state[*].u_acs.state_feedback``
   * - -0.88 ns
     - 35
     - ``bank_q`` to ``state[*].u_feedback.partial_feedback``
   * - -0.52 ns
     - 20
     - ``u_branch.error_q`` to ``u_branch.candidate`` (loop cycle 2)
   * - -0.39 ns
     - 4
     - ``u_acs.state_feedback`` to ``u_branch.error_q`` (loop cycle 1)

Cause. ``bank_q`` drives the selects of the 560-bit table read multiplexer,
about 2.0 ns of fanout tree. The rotation and the 16-bit tap-1 adder follow
(about 3.5 ns), and then the winner's AND-OR, whose last net is a ``nand4_1``
driving 92 fF (1.39 ns). The bank is fixed for a whole half, so the selection
does not need to be in the loop.

Before this run, placement repair had strung chains of ``rebuffer`` cells on
the same paths, and the worst slack was -2.41 ns. The flow now removes those
chains and repairs again without adding buffers, which gave the -1.60 ns above.

Fix that follows: take the bank multiplexer out of the feedback path in the
RTL, then trim loop cycles 1 and 2 by the margin that wires take.

Second round: bank copy out of the loop
---------------------------------------

The loop now reads a registered copy of the running half's table bank, the
seed feedback is compressed into registers ahead of the loop, and the next path
metrics come from the soft unit's pairwise comparisons in cycle 1. The same
flow (``make trellis_core-timing``, 4 threads) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup slack
     - -1.60 ns
     - -0.43 ns
   * - total negative slack
     - -50.4 ns
     - -3.31 ns
   * - failing endpoints
     - 120
     - 30
   * - cells without ABC's buffers
     - 46,461
     - 48,264
   * - flops
     - 3,057
     - 3,743

::

    -0.43 ns   5 endpoints  u_branch.candidate   from u_branch.error_q      (loop cycle 2)
    -0.37 ns  20 endpoints  u_acs.state_feedback from u_tables.entries
    -0.27 ns   3 endpoints  u_branch.error_q     from u_acs.state_feedback  (loop cycle 1)
    -0.02 ns   2 endpoints  u_feedback.partial_feedback from u_acs.state_survivor

No path from the bank select fails any more. The remaining loss is wire: the
last gate before each loop flop drives 350 to 750 um unbuffered (1.0 to
1.8 ns), from the table column on the west side to the squares and compare
logic on the east. ABC's area script rebuilds adders as ripple chains whatever
the RTL, so faster adders in the RTL changed little (under 0.2 ns). A trial
with ``GPL_TIMING_DRIVEN=1`` gave -0.02 ns, 2 failing endpoints, but the flow
keeps wire-driven placement while scan flops are in the netlist, as the kit's
notes advise, so it is not adopted until it is tried with the stitched chains.

Third round: timing-driven global placement
-------------------------------------------

The remaining loss was wire, so global placement was made timing-driven
(``GPL_TIMING_DRIVEN=1``) with the netlist and the scan stitching unchanged.
The placer then weights the loop's nets between the table column and the
compare logic, and keeps the resizer's virtual buffering. Both levels were
rerun with ``make trellis_core-timing`` and ``make edge_eq-timing`` at 8
threads, on commit 3d8266a plus the setting.

.. list-table::
   :header-rows: 1

   * - Figure
     - Wire-driven
     - Timing-driven
   * - partition worst setup slack
     - -0.43 ns
     - -0.02 ns
   * - partition total negative slack
     - -3.31 ns
     - -0.03 ns
   * - partition failing endpoints
     - 30
     - 2
   * - partition cells as placed
     - not recorded
     - 56,448 (736,940 um2, 73.4% of the core)
   * - top worst setup slack
     - not timed
     - -0.03 ns
   * - top total negative slack
     - not timed
     - -0.09 ns
   * - top cells as placed
     - not recorded
     - 24,873 (334,953 um2)

::

    -0.02 ns  1 endpoint   u_metric.path_metric      from u_acs.best_metric
    -0.01 ns  1 endpoint   u_branch.error_q          from u_acs.state_feedback  (loop cycle 1)
    -0.03 ns  2 endpoints  u_whitener.real_sum       from u_whitener.digit      (top)

Both levels are now within 0.05 ns of the period after placement. The
partition's core is 73% full, which is high for four signal layers, so its
global route is the next thing to judge.
