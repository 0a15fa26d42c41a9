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
