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
   * - top with diodes at the partition's pins only, 5296241 less the SRAM step
     - edge_eq
     - GDS, strict antenna check passes
     - 
     - 
     - 
     - 0
     - worst ratio 206.1 (four SRAM inputs and one gate over 200)
     - 
     - antenna_repair_edge_eq.rst
   * - top with antenna protection at the partition's edge and SRAM inputs, 5296241
     - edge_eq, both revisions
     - sign-off with ``--record``, strict antenna check passes
     - +0.181 (slow, func), both revisions
     - 0.0
     - +0.028 (fast)
     - 0
     - 0, no antenna ratio over 200
     - 24,946 cells as placed
     - antenna_repair_edge_eq.rst
   * - release 1.0.1 ``make signoff`` from a clean checkout, 6d8c7e1
     - both, both revisions
     - every step passes in release mode, exit 0
     - flat +0.047 base, +0.049 ECO (slow, func)
     - 0.0
     - flat +0.028 (fast)
     - 0
     - 0 (DRC and LVS passed, four runs), no antenna ratio over 200
     - 57,971 and 24,946 cells as placed
     - signoff_6d8c7e1.rst
   * - top with shared tie cells and views with the clock slew, first build, a85fb65
     - edge_eq
     - sign-off fails: fanout 10 of 8 on one routed-repair buffer
     - +0.236 (slow, func)
     - 0.0
     - +0.017 (fast)
     - 0
     - 0 (DRC and LVS passed)
     - 22,463 cells as placed
     - ties_views_edge_eq.rst
   * - the same with the routed repair's buffers kept to fanout 8, 49fb7a0
     - edge_eq, both revisions
     - sign-off with ``--record``, SIGNOFF PASS (30 checks); strict antenna check passes
     - +0.182 (slow, func), flat +0.047
     - 0.0
     - +0.020 (fast), flat +0.020
     - 0
     - 0, one gate at an antenna ratio of 200.5
     - 22,465 cells as placed, 508 tie cells
     - ties_views_edge_eq.rst
   * - release 1.1 ``make signoff`` from a clean checkout, 72a99d3
     - both, both revisions
     - every step passes in release mode, exit 0
     - flat +0.047 base, +0.049 ECO (slow, func)
     - 0.0
     - flat +0.020 (fast)
     - 0
     - 0 (DRC and LVS passed, four runs), one gate at an antenna ratio of 200.5
     - 57,971 and 22,465 cells as placed
     - signoff_72a99d3.rst
   * - release 1.2 build, recorded sign-off runs, 6ef8763
     - both, both revisions
     - SIGNOFF PASS at both levels of both revisions, every own check passes
     - partition +0.011, ECO +0.029, top +0.210 (slow, func)
     - 0.0
     - partition +0.042, top +0.025 (fast)
     - 0
     - 0 (DRC and LVS passed), no gate over an antenna ratio of 200
     - 777,634 / 779,466 / 360,866 (partition, ECO, top)
     - release12.rst
   * - release 1.2 ``make signoff`` from a clean checkout, 336ac4c
     - both, both revisions
     - every step passes in release mode, exit 0
     - flat +0.011 base, +0.029 ECO (slow, func)
     - 0.0
     - flat +0.025 (fast)
     - 0
     - 0 (DRC and LVS passed, four runs), no gate over an antenna ratio of 200
     - 55,505 and 23,558 cells as placed
     - signoff_336ac4c.rst
   * - release 1.3 first routes, recorded sign-off runs, 009af78
     - edge_eq, both 1.3 revisions
     - sign-off's routing check failed: 5 and 4 Metal2 spacing faults
       against held neighbours; runs stopped before their end
     - +0.210 (slow, func)
     - 0.0
     - +0.025 (fast)
     - 0
     - 5 and 4 (routing), DRC not reached
     - 360,866 (top)
     - release13.rst
   * - release 1.3, recorded sign-off runs, scripts of c917580
     - edge_eq, both 1.3 revisions
     - SIGNOFF PASS with 32 checks each, every own check passes
     - +0.210 top, flat +0.011 and +0.029 (slow, func)
     - 0.0
     - +0.025 top and flat (fast)
     - 0
     - 0 (DRC and LVS passed), no gate over an antenna ratio of 200
     - 360,866 (top, cells unchanged)
     - release13.rst
   * - release 1.3 ``make signoff`` from a clean checkout, 11d69ee
     - both, both 1.3 revisions
     - every step passes in release mode, exit 0 (two invocations)
     - partition +0.011, ECO +0.029, top +0.210, flat +0.011 and +0.029
       (slow, func)
     - 0.0
     - partition +0.042, top and flat +0.025 (fast)
     - 0
     - 0 (DRC and LVS passed, four runs), no gate over an antenna ratio of 200
     - 360,866 (top, cells unchanged); layouts equal the recorded ones
     - signoff_11d69ee.rst
   * - first 1.4 top, 1f2d670, scratch folder
     - edge_eq
     - routed without the routed repair, sign-off power check alone
     - not judged
     - 
     - 
     - 0
     - 0 routing violations
     - power 52.315 mW (estimate before routing 52.45 mW)
     - release14.rst
   * - 1.4 build of 84e3eca, recorded sign-off run
     - edge_eq, truncating top
     - SIGNOFF FAIL, 27 checks pass; fanout, clock slew and hold pending
     - +0.038 top, flat +0.011 (slow, func)
     - 0.0
     - -0.004 top and flat (fast)
     - 0
     - 0 (DRC and LVS passed), no gate over an antenna ratio of 200
     - 339,720 (top); power 52.498 mW
     - release14.rst
   * - 1.4 build of dbdb9a6, recorded sign-off runs
     - edge_eq, both 1.4 revisions
     - SIGNOFF PASS with 30 (truncating) and 31 (rounding, [frozen]) checks,
       every own check passes
     - +0.005 top and flat (slow, func)
     - 0.0
     - +0.025 top and flat (fast)
     - 0
     - 0 (DRC and LVS passed), no gate over an antenna ratio of 200
     - 341,920 (top); power 52.808 and 52.871 mW
     - release14.rst
   * - release-mode ``make signoff`` from a clean checkout, 6bd69bb
     - both, both 1.4 revisions
     - every sign-off run passes in release mode; ``release12-partition``
       failed on a Makefile fault, which skipped eight own checks (passed by
       hand on the same build)
     - partition +0.011, ECO +0.029, top +0.005 (slow, func)
     - 0.0
     - partition +0.042, top +0.018
     - 0
     - 0 (DRC and LVS passed, four runs), no gate over an antenna ratio of 200
     - figures equal the recorded runs of dbdb9a6; power 52.808 and 52.871 mW
     - signoff_6bd69bb.rst
   * - 1.4 top with the link repair, first run, 06883eb
     - edge_eq
     - detailed placement, stopped on FLW-0970 (no tie cell within 50 um of a
       spare flop's pin)
     - 
     - 
     - 
     - 
     - 
     - 
     - link_repair.rst
   * - 1.4 build of 02b5599 with the link repair, recorded sign-off runs
     - both, both 1.4 revisions
     - SIGNOFF PASS partition (27) and ECO (29); SIGNOFF OPEN truncating
       (29) and rounding top (30), parasitics open as a tool fault; every
       own check passes
     - +0.099 top, flat +0.011 and +0.029 (slow, func)
     - 0.0
     - +0.028 top, flat +0.044 (fast)
     - 0
     - 0 (DRC and LVS passed), no gate over an antenna ratio of 200
     - 340,588 (top); power 52.435 and 52.498 mW
     - link_repair.rst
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

RTL freeze
----------

RTL freeze is declared at 8241889, whose RTL is the one signed off. Its last
two changes each came from a report. The partition's feedback sums were given
a reset after the four-state netlist check failed (*Four-state simulation of
the final netlists*), and the whitening multiply-add's last carry-save level
was moved into its resolve stage after the top's setup miss of -0.111 ns
(*Top timing repair after routing*). From here an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit
message.

The outline is fixed with the RTL. The die measures 2064.48 x 1489.32 um and
the core 2044.32 x 1466.64 um, at a starting utilization of 52.74%.

Work closed at the release
--------------------------

The README lists the closed work by record. Behind those records the
following were also closed:

- the bit-exact reference model and the generated test cases (model/,
  tests/cases/)
- the self-checking top-level testbench with eleven runs, and a testbench of
  the partition at its own pins with three runs (tb/)
- the recorded port trace of the sustained workload and its comparison
  (tests/trace/)
- the constraints of both modes and both levels (constraints/)
- scan chains stitched by location, with the shift simulation passing
  through every chain of both final netlists
- both levels routed, filled and streamed to GDS, each with a scripted timing
  repair of its routed database that the flow routes again
- the base revision's sign-off at both levels, with flat timing, the
  four-state check, the shift simulation and the targets, in one
  ``make signoff`` run from a clean checkout
- the top's clock, a trunk of feeds in the bands around the partition,
  balanced against the partition's latency from its views, which are written
  from sign-off's parasitics (*Top clock tree* and *Partition views from
  sign-off's parasitics, and the top balanced on them*)
- the soft-value rounding ECO on the frozen partition, within 172 of the 250
  cells, proved equivalent to its patched RTL
- hand-off views of both revisions (``make handoff``) and the chip
  integration guide
- the design review of the cell plan and of the ECO's rule and budget (D1 to
  D6)

Release 1.0
-----------

Release 1.0 is one ``make signoff`` run in release mode from a clean
checkout of b3c6d53 (*Release sign-off of both revisions from a clean
checkout, b3c6d53*). Both revisions, the base and the soft-value rounding
ECO, gave SIGNOFF PASS at both levels in release mode, and every own script
of that run passed. The commits after b3c6d53 change no input of a stage or
a check of that run. They add documents, the hand-off's check of the ECO
top's GDS, the ECO's layout picture and one check.

That check, ``make antenna-boundary``, came after the release. It judges the
antenna rule on nets that cross the partition's edge, which sign-off does not
see, and it failed on the layouts of both revisions (*Antenna ratios across
the partition's edge, b3c6d53*). The top's antenna stage closed the miss
(*Antenna protection at the partition's edge and the SRAM inputs*), and
release 1.0.1 follows from it.

The release run was ``make signoff NUM_CORES=8 SIGNOFF_MODE=--release``. It
built both levels and the ECO from their RTL to GDS and
ran all four sign-off runs and every own script, in two branches after the
partition's views. At ``NUM_CORES=8`` it took about 2 hours. The two antenna
checks that ``make signoff`` has run since take about 16 minutes each. Release
mode writes no figures, so runs/signoff.csv holds those of the runs of 03cc23e
and of the ECO. The release run's record checks compared every figure with
it, and each is equal to the six digits that it keeps.

Release 1.0.1
-------------

Release 1.0.1 is one ``make signoff NUM_CORES=8 SIGNOFF_MODE=--release`` run
from a clean checkout of 6d8c7e1 (*Release sign-off of both revisions from a
clean checkout, 6d8c7e1*). It differs from release 1.0 only in the top's
antenna stage, which closed the antenna miss (*Antenna protection at the
partition's edge and the SRAM inputs*). The partition, its views and the ECO
are those of release 1.0. Both revisions gave SIGNOFF PASS at both levels,
and every own check passed, the two antenna checks included, which now run
beside the two branches. runs/signoff.csv holds the figures of the recorded
runs of the new tops, which the release run's record checks compared with.

Release 1.1
-----------

Release 1.1 is one ``make signoff NUM_CORES=8 SIGNOFF_MODE=--release`` run
from a clean checkout of 72a99d3 (*Release 1.1 sign-off from a clean
checkout, 72a99d3*). Its top was built again from its synthesis with the tie
cells shared after detailed placement, on partition views that carry the
clock slew that the top delivers (*Release 1.1: the top's tie cells shared,
and the partition's views with a clock slew*). The partition and the ECO
partition are those of release 1.0.1. runs/signoff.csv holds the figures of
the recorded runs of the new tops and of the ECO partition, which the release
run's record checks compared with.

Release 1.2
-----------

Release 1.2 builds both levels again from their synthesis with spare cells
and with the partition's tie cells shared, judges every gate at an antenna
ratio of 190, and derives the soft-value ECO again on the new partition
(*Release 1.2: spare cells in both levels, the partition's tie cells shared,
and the ECO derived again*). A first build, of f9fd560, left the partition
0.060 ns short on its loop, since the routed repair stopped on a net whose tree
it could not build from the global route, and the ECO partition 1.694 ns short
on its soft values. The build of 6ef8763 runs the partition's routed repair
in two rounds, sizes the ECO's frozen cells only in place, keeps the base's
global-route guides on every net that the patch does not touch and guards
the frozen paths near zero slack. It gave SIGNOFF PASS at both levels of both
revisions in recorded runs, with every own check passing and signoff/pending
empty, and runs/signoff.csv holds those runs. Release 1.2 is one ``make
signoff NUM_CORES=8 SIGNOFF_MODE=--release`` run from a clean checkout of
336ac4c (*Release 1.2 sign-off from a clean checkout, 336ac4c*), which
rebuilt that build's databases and netlists byte for byte.

Release 1.3
-----------

Release 1.3 changes the top of both revisions in metal alone on the 1.2 base
layers: a design version for each revision in ID bits 15:8 and STATUS bit 3,
SOFT_STALL (*Release 1.3: a metal-only revision of the top on the 1.2 base
layers*). The change is mapped onto 24 and 22 spare cells, routed on Metal2
and Metal3 with every other net held, and checked with the router's own
checker, which released 26 and 13 neighbouring nets for routing again after
sign-off's routing check had failed the first layouts. Both 1.3 tops gave
SIGNOFF PASS in recorded runs on the build folder that holds 1.2, with every
own check passing, and runs/signoff.csv holds those runs. The partition and
its ECO are the 1.2 release's layouts byte for byte (``make
release12-layout``), and their sign-off runs were repeated with the new bench.
Release 1.3 is one ``make signoff NUM_CORES=8 SIGNOFF_MODE=--release`` run
from a clean checkout of 11d69ee, made in two invocations, which rebuilt the
recorded layouts byte for byte (*Release 1.3 sign-off from a clean checkout,
11d69ee*).

Release 1.4
-----------

Release 1.4 rebuilds the top for power, with the 1.3 function in its RTL, 41
clock gates, a tree sized to its loads and a metal option for the design
version's bit 8 (*Release 1.4: power recovery in the top*). The first 1.4 top
drew 52.315 mW in a sign-off run of the power check alone. The build of
84e3eca failed the truncating top's sign-off on a fanout of 16 behind one
clock gate, 181 ps of clock slew at typical and 4 ps of hold at fast, and the
build of dbdb9a6, which splits and steps up tree buffers and repairs hold with
more in hand, gave SIGNOFF PASS for both tops at 52.81 and 52.87 mW against
the goal of 58.0 mW, with every own check passing. The partition and its ECO
are release 1.2's layouts byte for byte (``make release12-partition``).

A release-mode run of 6bd69bb from a clean checkout reproduced those figures
at every level, and failed only on a Makefile fault in the partition's layout
comparison (*Release-mode run of 6bd69bb from a clean checkout*). The link
repair then changed the top's RTL, and its build of 02b5599 needed a tie
reach of 60 um in the top and lists one tool fault of the extraction on a tie
net of the spare cells (*Link repair of the 1.4 top*).

Cell count
----------

The statement of work's 33,000 cells was an estimate made before synthesis.
At the smallest legal ``NUM_STATES`` the synthesized logic, flops and clock
gates alone are 65,382 cells, so the plan in the specification (*Size*,
"Cells as placed"), derived by kind from the netlists and the signed-off
databases, replaces it (*Cell plan from the signed-off databases*). The
design has 79,063 cells as placed in release 1.2 (80,436 in release 1.1). Sign-off's size check
passes against its locked limits, which plan 46,000 and 20,000 synthesized
cells and allow 1.5 times those (48,429 and 16,953 synthesized). The
difference to the estimate stays listed as open (review finding D1).

The top shares its tie cells since release 1.1, and the partition since
release 1.2, which could renumber the partition's cells once the ECO found the
cells that it resizes by function (review findings T2, T5 and V5). The top
has 790 tie cells for 4,904 held pins and the partition 654 for 4,705. The
starting utilization with every cell counted, spares included and the final
databases' tie cells in place of the floorplans', is 53.89% (review findings
D3 and T4).

Port trace
----------

The port trace (tests/cases/trace/) holds every port of ``edge_eq`` in each
of 8,689 cycles of the sustained workload at ``SOFT_SHIFT`` 10. It was
recorded at four states on 228aa12, before the loop was first restructured.
The restructured RTL of f66cf30 reproduced it at four states, and the trace
was then recorded again at two states from that commit, since ``NUM_STATES``
changes the soft values. Every later RTL of the base revision reproduces it
in every port bit (``make trace-check``, in CI), and the ECO revision in every
bit but the soft values (``make eco-trace``, in CI and in ``make signoff``).

ECO revision
------------

The soft-value rounding is a patch to a copy of the RTL (eco/), applied by
flow/eco/eco.mk, with its own sign-off configuration
(signoff/trellis_core_eco.toml, with a [frozen] table and a goal of at most
250 cells added or moved). The patched copy of the frozen RTL passes the
bench in the ECO revision and the trace comparison in every port bit but
``soft_data[14:0]`` (``make eco-trace eco-bench``, run in CI).

The database patch (flow/eco/functional_eco.tcl, with flow/eco/cones.py)
writes the rounding as gates that read the frozen quantizers' truncated bits
and saturation flags (eco/soft_rounding_gates.sv), so that only the half bit,
the bits below it, the increment and the final selection are new (142
gates). The repair sizes up 11 frozen drivers of the rounding paths, and the
10 of them that legalization moved are excepted by name in the [frozen] table
with their reason. It also shields 20 frozen nets with a buffer at their
driver. On the frozen partition of 8241889 that adds 162
cells, removes 32 and moves 10 (172 of the 250 allowed, and 174 with the two
antenna diodes of the antenna repair, which sign-off does not count). The top
of the ECO revision is the base top's database with the ECO partition's GDS
merged in (*Soft-value rounding ECO of the trellis partition*).

.. figure:: pictures/trellis_core_eco_routed.png
   :alt: Routed ECO partition

   The routed ECO partition with the 164 new cells in orange, in and around
   the area reserved beside the soft-value formation in the north-east corner
   (``make eco-picture``).

Layout pictures
---------------

``make pictures`` draws the routed layout of both levels into runs/pictures,
and ``make eco-picture`` the routed ECO partition. The README shows the routed
top (``edge_eq_routed.png``) with its cell density in blue. In it you see the
raw store and estimate queues on the west edge, the whitening unit in their
channels and in the band west of the partition, the whitened-sample macros
over the partition's north and south sides, the soft-value macros in the east
corners, and ``soft_tx`` in the east band.

Open items
----------

These items stand open after release 1.1. The README lists each of them
with its record. Release 1.1 closed the ideal clock slew of the partition's
views, the per-pin tie cells of the top and the ECO stages' file dates
(*Release 1.1: the top's tie cells shared, and the partition's views with a
clock slew*).

- The partition keeps one tie cell for each of its 3,605 held flop resets,
  and two of them stand 123.5 and 111.6 um from their flops, beyond the tie
  rule's 100 um. They are shared at its next base change, since a new base
  renumbers the cells that the ECO resizes by name (review findings T2 and
  T5).
- One gate of the top reads an antenna ratio of 200.5 in the strict check of
  both revisions. The check passes, since up to 220 may stand, but release
  1.0.1 had no gate over 200. The flow judges ordinary gates at the rule's
  200 with no margin.
- Hold at the fast corner fell from +0.028 to +0.020 ns, on an SRAM data
  input that the flow's repair holds to its margin of 0.03 ns on its own
  extraction.
- The trunk's balance aims at the feeds' mean arrivals and not at the
  boundary registers. In release 1.1 the boundary skew came out at -0.029 ns
  (slow) and +0.009 ns (fast) in flat timing, because the partition's feed
  fell under the balance's step and got no delay buffer (0.122 ns and
  0.070 ns in release 1.0.1).
- The tie cells and the cell count against the statement of work's estimate
  are described under *Cell count* above.
- The ECO's patch step estimates the soft values' timing 1.36 ns more
  optimistically than sign-off, so its sizing and buffering did not act. The
  sizes that passed were chosen by an OpenSTA trial on the sign-off
  parasitics of an earlier ECO build (*Soft-value rounding ECO of the trellis
  partition*).
- Sign-off's check of levels matches the partition by its GDS digest and does
  not compare the RTL that the partition was signed off on. It passed once
  with the patched RTL at the top and a partition run on the base RTL. The
  four-state check against each revision's model and the trace comparison
  separate the revisions.
