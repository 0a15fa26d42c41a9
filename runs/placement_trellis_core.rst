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
