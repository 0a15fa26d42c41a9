Runs
====

Each row is one run that decided something. The record beside it has the
tool's own lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis, 2, 4 and 8 states, f66cf30
     - trellis_core
     - synthesis
     - not timed with wires
     - 
     - 
     - 
     - 
     - 509,000 at 2 states
     - trial_synthesis.rst
   * - first placement at 4 states, 228aa12
     - trellis_core
     - detailed placement
     - -2.23 to -2.53
     - 
     - not run
     - not run
     - not run
     - 929,000
     - placement_trellis_core.rst
   * - placement at 2 states, f66cf30
     - trellis_core
     - detailed placement
     - -1.60
     - -50.4
     - not run
     - not run
     - not run
     - 669,385
     - placement_trellis_core.rst
   * - placement, bank copy out of the loop
     - trellis_core
     - detailed placement
     - -0.43
     - -3.31
     - not run
     - not run
     - not run
     - not recorded
     - placement_trellis_core.rst
   * - timing-driven placement, 3d8266a + setting
     - trellis_core
     - detailed placement
     - -0.02
     - -0.03
     - not run
     - not run
     - not run
     - 736,940
     - placement_trellis_core.rst
   * - timing-driven placement, 3d8266a + setting
     - edge_eq
     - detailed placement
     - -0.03
     - -0.09
     - not run
     - not run
     - not run
     - 334,953 and the partition
     - placement_trellis_core.rst
   * - clock tree and routing
     - trellis_core
     - detailed route
     - -0.016 at global route
     - 0.0
     - +0.031 at global route
     - 0
     - 0 (router)
     - not recorded
     - route_trellis_core.rst
   * - sign-off of the routed partition, 8a7053e
     - trellis_core
     - GDS
     - +0.045 (slow, func)
     - 0.0
     - +0.0005 (fast)
     - 0
     - 0 (DRC passed)
     - 787,500 cell area
     - route_trellis_core.rst
   * - sign-off of the rebuilt partition, 565d93e
     - trellis_core
     - GDS
     - -0.140 (slow, func)
     - -0.404
     - +0.010 (fast)
     - 0
     - 0 (router)
     - not recorded
     - route_trellis_core.rst
   * - top global route, 8a7053e
     - edge_eq
     - global route, stopped
     - -0.15 after the tree
     - -0.58
     - -0.13 after the tree
     - 17,766 global cells
     - not run
     - not recorded
     - global_route_edge_eq.rst
   * - repair of the routed partition, touched nets routed again, ff2dccd
     - trellis_core
     - GDS
     - +0.053 (slow, func)
     - 0.0
     - +0.033 (fast)
     - 0
     - 45,296 M2.d, 5,488 M3.d, 1,243 M4.d, 1 M2.b
     - 787,009 cell area
     - closure_trellis_core.rst
   * - repair, then the flow's detailed route of every net, 4d35731
     - trellis_core
     - GDS, sign-off recorded
     - +0.039 (slow, func)
     - 0.0
     - +0.036 (fast)
     - 0
     - 0 (DRC and LVS passed)
     - 787,025 cell area
     - closure_trellis_core.rst
   * - same, long nets buffered before the repair, 43e352d
     - trellis_core
     - GDS, sign-off stopped before DRC
     - -0.559 (slow, func)
     - -22.79
     - not recorded
     - 0
     - not run
     - 
     - closure_trellis_core.rst
   * - top placement trials, f96025f and 987f796
     - edge_eq
     - global route of 15 iterations
     - not timed
     - 
     - 
     - 775, then 416 global cells
     - 
     - 
     - global_route_edge_eq.rst
   * - top global route with Metal2 at 0.45, 3bc4f96
     - edge_eq
     - global route, repair stopped
     - +0.01 after the tree
     - 0.0
     - -1.415, then -1.073 after 591 hold buffers
     - 0
     - 
     - 
     - global_route_edge_eq.rst
   * - partition with a capacitance margin in its global-route repair, 1f464ad
     - trellis_core
     - sign-off, SIGNOFF PASS
     - +0.007 (slow, func)
     - 0.0
     - +0.035 (fast)
     - 0
     - 0
     - 787,047 cells in a 1,097,077 core
     - closure_trellis_core.rst
   * - top clock trunk trials on the placed top of 3bc4f96
     - edge_eq
     - global route with repair
     - -0.745, then 0.000 with a 1.0 ns transition limit
     - 
     - +0.030
     - 
     - 
     - 
     - clock_tree_edge_eq.rst
   * - top with the clock trunk, 1f464ad
     - edge_eq
     - GDS, partial sign-off without DRC
     - -0.606 (slow, func)
     - 
     - -0.186 (fast)
     - 0
     - 0 (router)
     - 
     - clock_tree_edge_eq.rst
   * - top repaired after routing in two rounds, 4e80a98
     - edge_eq
     - sign-off, SIGNOFF OPEN (slack)
     - -0.111 (slow, func)
     - -0.38
     - +0.036 (fast)
     - 0
     - 0
     - 363,762 cells in a 3,001,097 core
     - closure_edge_eq.rst
   * - partition again on 4e80a98 (its repair unchanged)
     - trellis_core
     - sign-off, SIGNOFF PASS
     - +0.007 (slow, func)
     - 0.0
     - +0.035 (fast)
     - 0
     - 0
     - 787,047 cells in a 1,097,077 core
     - closure_trellis_core.rst
   * - top with the multiply-add retimed, 8241889, on the partition of 4e80a98
     - edge_eq
     - closure, sign-off slack, electrical and clocks only
     - +0.151 (slow, func)
     - 0.0
     - +0.028 (fast)
     - 0
     - not run
     - 
     - closure_edge_eq.rst
   * - partition with its feedback sums reset, 8241889
     - trellis_core
     - sign-off, SIGNOFF PASS
     - +0.047 (slow, func)
     - 0.0
     - +0.034 (fast)
     - 0
     - 0
     - 789,150 cells in a 1,098,590 core
     - xcheck_netlist.rst
   * - top on the partition of 8241889, Metal3 and Metal5 adjustments 0.5 and 0.15
     - edge_eq
     - global route, stopped (GRT-0116)
     - 
     - 
     - 
     - 14 (Metal3 2, Metal5 12)
     - 
     - 
     - closure_edge_eq.rst
   * - top on the partition of 8241889, 7ec5ec5
     - edge_eq
     - sign-off, SIGNOFF PASS
     - +0.063 (slow, func)
     - 0.0
     - +0.031 (fast)
     - 0
     - 0
     - 357,979 cells in a 2,998,281 core
     - signoff_7ec5ec5.rst
   * - ``make signoff`` on 7ec5ec5, both levels and the own scripts
     - both
     - every step; the cell count fails
     - flat +0.047 (slow, func)
     - 
     - flat +0.031 (fast)
     - 
     - 
     - 
     - signoff_7ec5ec5.rst
   * - cell plan from the signed-off databases, 7ec5ec5
     - both
     - closure databases counted by kind
     - 
     - 
     - 
     - 
     - 
     - 82,785 cells as placed
     - cell_plan.rst
   * - top rebuilt on views from sign-off's parasitics, 758c909
     - edge_eq
     - GDS; repair round 1 stopped on GRT-0232, then passed
     - +0.162 (slow, func)
     - 0.0
     - +0.028 (fast)
     - 0, then 1 gcell in the repair's incremental route
     - 0
     - 359,850 cell area
     - clock_views_edge_eq.rst
   * - ``make signoff`` from a clean checkout, 03cc23e
     - both
     - every step passes, exit 0
     - flat +0.047 (slow, func)
     - 0.0
     - flat +0.028 (fast)
     - 0
     - 0 (DRC and LVS passed)
     - 57,971 and 24,960 cells as placed
     - signoff_03cc23e.rst
   * - soft-value rounding ECO on the frozen partition, build 4
     - trellis_core
     - sign-off, setup fails
     - -0.573 (slow, func)
     - 
     - +0.034 (fast)
     - 0
     - 0 (DRC and LVS passed)
     - 148 cells added, 32 removed
     - eco_trellis_core.rst
   * - ECO patched as gates on the frozen quantizers' nets, c183817
     - trellis_core
     - SIGNOFF PASS (30 checks), started by hand
     - +0.049 (slow, func)
     - 0.0
     - +0.034 (fast)
     - 0
     - 0 (DRC and LVS passed)
     - 162 cells added, 32 removed, 10 moved
     - eco_trellis_core.rst
   * - top of the ECO revision, d0daf46
     - edge_eq
     - SIGNOFF PASS (30 checks), started by hand
     - +0.162 (slow, func)
     - 0.0
     - +0.028 (fast)
     - 0
     - 0 (DRC 1,725 s)
     - the base top's layout, merged GDS
     - eco_trellis_core.rst
   * - release ``make signoff`` from a clean checkout, b3c6d53
     - both, both revisions
     - every step passes in release mode, exit 0
     - flat +0.047 base, +0.049 ECO (slow, func)
     - 0.0
     - flat +0.028 (fast)
     - 0
     - 0 (DRC and LVS passed, four runs)
     - 57,971 and 24,960 cells as placed
     - signoff_b3c6d53.rst
   * - antenna ratios across the partition's edge, b3c6d53
     - edge_eq, both revisions
     - check fails: two gates over 220
     - 
     - 
     - 
     - 
     - ratio 477.2 and 335.1 (477.2 and 319.4 ECO)
     - 
     - antenna_edge_eq.rst
   * - floorplan and grid, f66cf30
     - edge_eq
     - power grid
     - not timed
     - 
     - 
     - 
     - 
     - core 2,886,000
     - 

At 4 states the partition's outline (1271.5 x 1285.2 um) did not fit the top's
floorplan: the bands beside it came to 40 um and the whitening area west of it
to 4 um. That and the cell count set ``NUM_STATES`` to 2.
