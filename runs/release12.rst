Release 1.2: spare cells in both levels, the partition's tie cells shared, and the ECO derived again
===================================================================================================

Release 1.1 had no spare cells, and its partition gave each of its 3,605 held
flop resets a tie cell of its own. This release builds both levels again from
their synthesis with spare clusters and shared tie cells, judges every gate at
an antenna ratio of 190, and derives the soft-value ECO again on the new
partition. RTL (8241889), outline, macro and pin placement, power grid and
the clock structure are unchanged.

Spare cells
-----------

The spare stage (flow/spares.tcl) runs in the global-placement hook of each
level, after scan stitching and, in the partition, after the ECO's reserve is
blocked. It chooses the cluster points (a checkerboard in the partition,
flow/trellis_core/spare_grid.tcl, and a greedy cover of the rows in the top,
flow/edge_eq/spare_cover.tcl), places each cluster of twelve spares and its
four tie cells on legal sites in three rows, sets the spares FIRM, ties their
inputs and records every spare's place in ``spares.csv`` beside the level's
results. The partition's log::

    spares: checkerboard of 10 by 10 points at 116.2 by 116.8 um
    spares: 50 clusters of 12 cells and 4 tie cells, 600 spares, cluster 18.2 um wide in 3 rows
    spares: farthest row point 135.7 um from a cluster centre at (184.3, 304.3) um, limit 140.0

The top's::

    spare cover: 13056 row points, 5 seeds, reach 140000
    spare cover: 68 points by the greedy cover
    spare cover: 67 points once redundant ones are dropped
    spares: 86 clusters of 12 cells and 4 tie cells, 1032 spares, cluster 18.2 um wide in 3 rows
    spares: farthest row point 139.5 um from a cluster centre at (490.1, 1177.5) um, limit 140.0

A cluster moves up to 5 um in the top onto the window over the fewest placed
cells, so 19 row points fell out of reach of the cover's 67 points, and the
stage added a cluster for each. The first version of the stage put two flops
in each cluster and 130 clusters in all. The review of the changed plan (W1)
showed that this took the starting utilization over the band, so a cluster
holds one flop.

The first build stopped in the partition's detailed placement, because the
stage had placed a cluster's four tie cells beside it, on the core's east
edge, and detailed placement moved them more than the sharing's 50 um away::

    [ERROR FLW-0970] share ties: no tie cell within 50 um of spare_c39_mux

The tie cells now stand in the cluster's own rows. The second build showed
that the tie nets, named like their tie cells, read back from SPEF as pins of
those cells (``STA-1652 ... pin tie_spare_c45_low2:35 not found``), so a
tie net now takes a name of its own.

The post-placement hook
-----------------------

Both levels run one hook after detailed placement (flow/post_detail_place.tcl):
the placement repair, the tie sharing and then dont_touch on the spares'
gates and diodes. Since release 1.1 the top had named the sharing stage there
in place of the placement repair. That changed nothing measurable in 1.1: its
placed setup slack, without the repair, was +0.46 ns, and release 1.0.1's,
with it, +0.45 ns (flow/report_timing.tcl on both ``3_place.odb``), and the
repair removed no rebuffer chain in either.

The partition's routed repair
-----------------------------

The routed repair (flow/timing_eco.tcl) found the loop at -0.15 ns on the
flow's extraction, against -0.21 ns in release 1.1, and stopped on one net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_105212_/Y' and net '_009307_' at grid (356400, 723600): found route to 1 pins, expected 2

The net has one driver and two loads. Four ways round it were tried, each a
run of the repair on the same routed database:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - the repair again without buffering
     - stopped with RSZ-0074 on the same net
   * - dont_touch on the net and its three cells
     - stopped with RSZ-0074 on the same net
   * - the net routed again by the incremental router (a pin joined anew)
     - the repair then saw no setup miss, on the estimates that the new route
       left for every net, and sign-off read -0.061 ns; with the extraction
       read again it stopped on the same net
   * - every net routed again globally first
     - stopped with RSZ-0074 on the same net
   * - the rest of the repair on placement estimates for the nets it changes
     - passed

The repair's first pass, on the global route, had reached +0.044 ns on its
estimate when it stopped, and the rest, with placement estimates, +0.056 ns
with one more cell sized up.

A second round of the repair, run by hand on the routed database of the
first (``FLOW_VARIANT=closure2``, 4 threads), found the loop at -0.060 ns on
the flow's extraction, the figure that sign-off gave, and reached +0.025 ns
on its own estimate with one cell sized up and one pin swap, with no RSZ-0074.
That round's detailed route was stopped to free the machine for the top, so
its sign-off figure is not known.

Partition sign-off
------------------

The recorded sign-off of the partition (``make signoff-trellis_core``)::

    FAIL  slack        35 of 36 items passed, 82 s
            fail setup/func/slow_1p08V_125C: -0.059992 ns (at least 0), state[1].symbol[1].u_branch.candidate[1]$_DFF_P_/Q to next_state[1].u_acs.state_feedback[0]$_DFF_P_/D; 3 of 7538 endpoints miss, by 0.08974 ns in all
    SIGNOFF FAIL trellis_core (not signed off): 26 passed; failed: slack; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Every other check passed: equivalence, the RTL proof, structure and
gate-level simulation with the spares in place, DRC and LVS with the unused
diodes, the antenna check with every gate judged at 190, IR drop 0.073%
(0.87 mV), hold +0.040 ns at the fast corner. The miss stands in
signoff/pending.

Tie cells
---------

The partition's floorplan gave its 3,605 held flop resets a tie cell each,
and the spare clusters added 200 tie cells. The sharing in both levels::

    share ties: 3805 tie cells before, 654 after (654 shared, 0 on ports), 3151 removed
    share ties: 3400 tie cells before, 801 after (791 shared, 10 on ports), 2599 removed

``make ties`` on the partition's final database::

    ties: trellis_core, 654 tie cells holding 4705 pins (0 on macros), largest fanout 8 of 8, farthest 60.8 um of 100 (x + y), smallest gate 0.2025 um2

The check now has no listed exception. A spare inverter or buffer on a tie net
has an open output, so the check no longer counts it as a pass-through; it
failed once on a spare buffer given a load (runs/checks.rst).

The soft-value ECO on the new partition
---------------------------------------

The ECO's scripts were first changed on the release 1.1 base, where they gave
the 1.1 ECO byte for byte (flow/eco, runs/eco_trellis_core.rst): the frozen
cells to size up are found by what they drive, the [frozen] except list is
generated by flow/eco/frozen_except.py and checked before sign-off, kept
cells get their own dont_touch and placement status back after the patch,
tie and spare nets stay out of the table of equal nets, and the patch step
times its touched nets on a global-route estimate. That last item was the
cause of the step's 1.36 ns: ``read_spef`` had set aside the estimates made
before it, so the touched nets were timed on pin loads alone.

The descriptions of release 1.1, one repeater each by the span of shifter
bits that it feeds, name a trial's picks and would find nothing on a new
repeater tree. On the new base the patch sizes up the first quantizer's low
saturation flag and every repeater of drive 1 in the trees of
``shift_select[0]`` and ``[1]``, 30 cells, of which legalization moved 27::

    frozen_except: 1 changed register groups, 32 swept gates, 27 of 30 changed cells moved

The patch step read the worst soft value at +0.090 ns. Its sign-off::

    FAIL  slack        35 of 36 items passed, 158 s
            fail setup/func/slow_1p08V_125C: -1.6938 ns (at least 0), shift_select[0]$_DFF_P_/Q to sv_data[1]$_SDFF_PP1_/D; 7 of 7538 endpoints miss, by 6.483 ns in all

Equivalence, the RTL proof and the [frozen] table passed. The soft values
miss by 1.69 ns where the step saw +0.090 ns, so the step's estimate is still
wrong on this base, and the sizing of the whole select tree, whose moved
repeaters the step timed on estimates, is the first suspect. The cause was
not found in this session, and the miss stands in signoff/pending.

The ECO partition's tie and spare checks pass::

    ties: trellis_core_eco, 655 tie cells holding 4708 pins (0 on macros), largest fanout 8 of 8, farthest 60.8 um of 100 (x + y), smallest gate 0.2025 um2
    spares: PASS (every spare in place, FIRM, with its dont_touch and unused)

The patch kept its own tie cell, and no spare lost its dont_touch.

Antennas
--------

flow/antenna_margin.tcl lowers the gate area of every standard-cell input to
95%, before the global route of both levels, so that the flow's repair leaves
every gate at 190 or under on its own wire areas::

    antenna margin: 198 standard-cell inputs judged at 190

The partition's global route inserted 8 and then 1 diode, its detailed route
none more, and sign-off's antenna check passed on both partition revisions.

Spares by kind
--------------

Every cluster holds the same twelve spares (the specification, *Spare cells*)
and four tie cells. ``make spares`` on the final databases::

    spares: trellis_core, 600 spares in 50 clusters, 8890.6 um2; farthest of 55681 standard cells: place15163 at 135.7 um of 150 (x + y) from cluster spare_c11
    spares: edge_eq, 1032 spares in 86 clusters, 15291.8 um2; farthest of 23972 standard cells: u_estq_1.u_macro_1484 at 146.3 um of 150 (x + y) from cluster spare_c61

The spares' leakage from the kit's Liberty is 2.3 nW a cluster at the typical
corner and 10.5 nW at the slow corner, 0.12 and 0.20 uW for the partition and
the top at the typical corner. Each spare flop is clocked, so the trees carry
50 and 86 more clock pins.

The top
-------

The top was built from its synthesis on the new partition's views, with its
spares, its shared tie cells and the placement repair back in its hook. Its
placed setup slack was +0.03 ns after the repair, -0.22 ns after the tree and
+0.17 ns after the tree's repair, and its two routed repair rounds ran as in
release 1.1. The top's recorded sign-off::

    FAIL  parasitics   0 of 3 items passed, 76 s
            fail slow_1p08V_125C: 1 of 23153 loaded nets have no or partial parasitics (unrouted or open?): tie_spare_c29_low0_net
    PASS  slack        36 of 36 items passed, 78 s
    PASS  lvs          14 of 14 items passed, 437 s
    SIGNOFF FAIL edge_eq (not signed off): 28 passed; failed: parasitics, levels; not applicable: frozen, rebuilt, faults, record

Setup is +0.030 ns and hold +0.024 ns. The check of levels fails because the
partition has no passing run. The one net without whole parasitics is a spare
cluster's tie-low net inside the cluster: in sign-off's SPEF the tie cell's
pin node connects to no other node of the net, while the routing check finds
no open and LVS passes on the same layout, so the net is whole and the fault
lies in the extraction. It stands in signoff/pending as a fault of the tool.
``make antenna-boundary`` on the merged GDS ran the strict deck in 1,003 s and
reported no gate over 200 (release 1.1 had one at 200.5)::

    antenna: PASS, worst ratio 0.0, at most 220

Flat timing of both final netlists, from sign-off's parasitics::

    flat: func slow setup -0.060 ns hold 0.103 ns
    flat: func typ setup 1.097 ns hold 0.060 ns
    flat: func fast setup 1.504 ns hold 0.027 ns
    flat: shift slow setup 3.130 ns hold 0.103 ns
    flat: boundary skew, partition minus top, 0.118 ns   (slow)
    flat: boundary skew, partition minus top, 0.071 ns   (fast)
    flat: partition clock pin slew 0.046 ns, setting 0.046 ns (views written with 0.046), tolerance 0.010 ns, met

The only miss is the partition's loop. The clock slew at the partition's pin
meets the views' setting at all three corners, so the setting stands. The
boundary skew is back near release 1.0.1's +0.122 ns and +0.070 ns, since the
partition's feed fell 0.163 ns early in the balance and got a delay buffer
again (0.146 ns and none in release 1.1). The scan shift simulation and the
four-state check of the final netlists passed.

Figures
-------

Release 1.1 from its release run of 72a99d3; release 1.2 from the recorded
runs and own checks of the build of f9fd560. The ECO revision's top, its flat
timing and its antenna check were not run for 1.2, nor the hand-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - spares, partition
     - none
     - 50 clusters, 500 cells and 100 diodes, 8,891 um2, farthest cell 135.7 um
   * - spares, top
     - none
     - 86 clusters, 860 cells and 172 diodes, 15,292 um2, farthest cell 146.3 um
   * - tie cells, partition / ECO / top
     - 3,605 (fanout 1, 123.5 um) / 3,606 / 508 (8, 60.0 um)
     - 654 (8, 60.8 um) / 655 (8, 60.8 um) / 801 (8, 60.9 um)
   * - cells as placed, partition / top
     - 57,971 / 22,465
     - 55,505 / 23,531
   * - standard-cell area (sign-off), partition / top
     - 789,150 / 343,225 um2
     - 777,620 / 360,403 um2
   * - starting utilization, every cell counted
     - 53.74%
     - 53.90%
   * - power, sustained workload, partition / top
     - 23.89 / 62.05 mW
     - 25.06 / 64.39 mW
   * - leakage, partition / top
     - 0.0062 mW (top)
     - 0.0112 / 0.0064 mW
   * - partition setup / hold
     - +0.047 / +0.034 ns
     - -0.060 / +0.040 ns
   * - ECO partition setup / hold
     - +0.049 / +0.034 ns
     - -1.694 / +0.041 ns
   * - top setup / hold
     - +0.182 / +0.020 ns
     - +0.030 / +0.024 ns
   * - flat timing, func slow setup / fast hold
     - +0.047 / +0.020 ns
     - -0.060 / +0.027 ns
   * - recursion, three cycles
     - +0.047, +0.302, +0.098 ns
     - not measured (the hand-off was not run)
   * - port skew, partition / top
     - 0.074 / 0.250 ns
     - 0.115 / 0.065 ns
   * - boundary skew, slow / fast
     - -0.029 / +0.009 ns
     - +0.118 / +0.071 ns
   * - IR drop, partition / top
     - 0.07% / 0.16%
     - 0.073% / 0.213%
   * - worst antenna ratio across the partition's edge
     - 200.5
     - none over 200
   * - ECO cells added or moved
     - 172
     - 189 (30 resized, 27 of them moved)
   * - ECO patch step's worst soft value / sign-off
     - +1.605 / +0.241 ns
     - +0.090 / -1.694 ns

Run times
---------

At 8 threads, with other runs beside them: the partition from its floorplan
to its views took about 56 minutes in its last build (routed repair and views
25 minutes), its sign-off 18 minutes, the top from its synthesis to GDS 50
minutes and its sign-off 30 minutes, the ECO's layout 27 minutes and its
sign-off 24 minutes at 4 threads, the strict antenna deck 17 minutes. No
release run was started: a full rebuild with its recorded runs took the day.

Still open
----------

- the partition's setup miss (a second round of the routed repair), and with
  it the top's check of levels and flat timing's slow setup;
- the ECO partition's setup miss of 1.69 ns, whose cause was not found;
- the extraction's partial parasitics on one spare tie net;
- the ECO revision's top, the hand-off with the spare lists and the
  recursion's slack, and the release run of 1.2;
- a tie rule for a revision made by a metal-only change (review W4).
