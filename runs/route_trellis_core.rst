Partition clock tree and routing
================================

The partition was taken from detailed placement through the clock tree,
global routing and detailed routing by ``make trellis_core-route`` at 8
threads, with timing-driven placement. After the tree, ``flow/clock_tree.tcl``
reads the constraints again with ``clock_tree_built`` set, so that the port
budgets count from the registers' mean clock arrival, and repairs setup at the
slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Note
   * - detailed placement, ideal clocks
     - -0.02 ns
     - -0.03 ns
     - not timed
     -
   * - clock tree, after repair
     - -0.01 ns
     - -0.02 ns
     - +0.03 ns
     - 66 hold buffers
   * - global route, after repair
     - -0.016 ns
     - 0.0 ns
     - +0.031 ns
     - 180 buffers, 285 resized, 22 hold buffers
   * - detailed route
     - not timed
     -
     -
     - 0 violations after 18 min 24 s

.. image:: pictures/trellis_core_routed.png
   :width: 400

The picture shows the routed partition's cell density (darker is denser), its
pins in red and the free square kept for the soft-value change in the
north-east.

The tree has 54 clock nets: the root, ten free registers and the clock gates
at the top of the tree, and one subtree for each gate. Leaves are clustered by
eight, as Liberty's fanout limit requires.

Global routing had no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           99498         72915           73.28%             0 /  0 /  0
    Metal3          174151        102684           58.96%             0 /  0 /  0
    Metal4          245981         92272           37.51%             0 /  0 /  0
    Metal5          295477         22927            7.76%             0 /  0 /  0

The detailed router began at 10,485 violations and ended at 0. Antenna
checking after routing found no net and no pin violation. The slack after
extraction is the sign-off run's figure.

Sign-off of the first routed partition
--------------------------------------

``make signoff-trellis_core`` ran the whole sign-off on this database, built
from commit 8a7053e. Every check passed but two, and the run ended with
``SIGNOFF FAIL`` on those and on ``record``, which needs a recorded run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, 2 modes at 3 corners
     - pass. func setup +0.045 ns (slow), hold +0.0005 ns (fast); shift hold
       +0.0005 ns (fast)
   * - ir
     - pass, 0.06% on VDD and VSS, fed over the 42 TopMetal1 pin shapes of
       each net
   * - routing, antenna, drc, lvs, grid, placement, parasitics, corners
     - pass (DRC took 1,222 s)
   * - gatesim, equiv, rtl, crossings, clocks, constrained, sdc, exceptions
     - pass
   * - bench, coverage, mutants, size
     - pass
   * - structure
     - fail: ``test_mode`` is an unread input
   * - electrical
     - fail: 13 scan ports meet a flop with no buffer between

::

    FAIL  structure    5 of 6 items passed, 40 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   18 of 19 items passed, 78 s
            fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3], ...

The flow buffers the ports at the floorplan, before the chains exist, so the
stitched chains began and ended at their pins. ``flow/stitch.tcl`` now puts a
buffer beside each scan pin once the chains are stitched. The partition keeps
``test_mode`` because the architecture fixes its boundary, while the only
logic that the signal selects, the reset bypass, is in the top's reset
synchronizer. It is listed under ``[[allow]]`` with that reason.

The flow's own drop analysis at the final report read 9.28% on VDD, with the
resizer's default activity and a different feed model. Sign-off's figure
above uses the saturated workload's activity.

Rebuild with buffered scan ports
--------------------------------

The partition was rebuilt from global placement on commit 565d93e, which
buffers the 16 scan ports after stitching. The stitching reported
``stitch: 16 scan ports buffered``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - clock tree, after repair
     - -0.04 ns
     - +0.03 ns
   * - global route, after repair
     - -0.112 ns
     - +0.054 ns
   * - detailed route
     - 0 violations
     -

The routed views give the partition's clock insertion delay as 1.81 ns at the
slow corner and 0.85 ns at the fast one.

Sign-off of the rebuild, with ``--record``, passed 26 checks, DRC and LVS
among them, and ended with ``SIGNOFF FAIL`` on setup at the slow corner alone.
Power on the workload was 23.9 mW. The recorded figures are in
``runs/signoff.csv``::

    FAIL  slack        35 of 36 items passed, 80 s
            fail setup/func/slow_1p08V_125C: -0.14043 ns (at least 0),
            state[0].symbol[7].u_branch.candidate[3]$_DFF_P_/Q to
            next_state[1].u_acs.state_feedback[13]$_DFF_P_/D; 8 of 7538 endpoints miss, by 0.404 ns in all
    PASS  electrical   19 of 19 items passed, 79 s
    PASS  structure    7 of 7 items passed, 46 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of 8a7053e
     - Build of 565d93e
   * - setup, func, slow
     - +0.045 ns
     - -0.140 ns (8 endpoints)
   * - hold, fast
     - +0.0005 ns
     - +0.010 ns
   * - structure, electrical
     - fail
     - pass

The 16 scan-port buffers changed the placement enough to move the loop's
cycle 3 (branch candidate to the compare-select's feedback register) by
0.19 ns. The miss is in the recursion itself. The flow repaired setup at global
route to -0.112 ns and routing did not recover it. The fix to make next is a
scripted timing ECO on the routed database (resize and buffer the eight
paths), rerun through sign-off.
