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
