Release 1.2: spare cells in both levels, the partition's tie cells shared, and the ECO derived again
====================================================================================================

Release 1.1 had no spare cells, and its partition gave each of its 3,605 held
flop resets a tie cell of its own. This release builds both levels again from
their synthesis with spare clusters and shared tie cells, judges every gate at
an antenna ratio of 190, and derives the soft-value ECO again on the new
partition. RTL (8241889), outline, macro and pin placement, power grid and
the clock structure are unchanged.

Two builds are recorded here. The first, of commit f9fd560, left the partition
0.060 ns short on its loop and the ECO 1.69 ns short on its soft values. The
second, of commit 6ef8763, ran the partition's routed repair in two rounds and
the ECO with the fixes found below, rebuilt the partition from its routed
database, the top from its synthesis and the ECO from its patch, and gave
SIGNOFF PASS at both levels of both revisions in recorded runs, with every own
check passing, and again in release mode on the same layouts. Figures are the
second build's unless they name the first. The release run from a clean
checkout of 336ac4c rebuilt the second build's layouts byte for byte and gave
SIGNOFF PASS in release mode at both levels of both revisions (*Release 1.2
sign-off from a clean checkout, 336ac4c*).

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
    spares: 84 clusters of 12 cells and 4 tie cells, 1008 spares, cluster 18.2 um wide in 3 rows
    spares: farthest row point 139.7 um from a cluster centre at (470.1, 100.2) um, limit 140.0

A cluster moves up to 5 um in the top onto the window over the fewest placed
cells, so 17 row points fell out of reach of the cover's 67 points, and the
stage added a cluster for each (19 in the build of f9fd560, whose placement
differed, 86 clusters in all). The first version of the stage put two flops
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

The flow now runs two rounds of the routed repair on the partition
(flow/flow.mk, the closure's rounds, margin and settings hashed with its
inputs). In the build of the final commit the first round repeated the first
build's: -0.15 ns on the flow's extraction, RSZ-0074 on the same net, the rest
on placement estimates, six cells changed. The second round, on that round's
routed database and extraction::

    eco: before repair
    worst slack max -0.06
    worst slack min 0.04
        final |       0 |       1 |        0 |      0 |     1 |    +0.0% |    0.025 |        0.0 |        0.0 |      1 | next_state\[1\].u_acs.state_feedback\[0\]$_DFF_P_/D
    eco: 1 cells changed or moved, 54938 wires destroyed

It met no RSZ-0074. Both rounds, with their detailed routes, fill and GDS,
took 41 minutes at 8 threads.

Partition sign-off
------------------

The first recorded sign-off of the partition, on the one-round build of
f9fd560::

    FAIL  slack        35 of 36 items passed, 82 s
            fail setup/func/slow_1p08V_125C: -0.059992 ns (at least 0), state[1].symbol[1].u_branch.candidate[1]$_DFF_P_/Q to next_state[1].u_acs.state_feedback[0]$_DFF_P_/D; 3 of 7538 endpoints miss, by 0.08974 ns in all

The recorded sign-off of the two-round build (``make signoff-trellis_core``)::

    PASS  slack        36 of 36 items passed, 76 s
    SIGNOFF PASS trellis_core: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Setup +0.011 ns on the same loop endpoint, hold +0.042 ns at the fast corner,
port skew 0.118 ns at the slow corner, IR drop 0.073% (0.87 mV), 25.07 mW on
the sustained workload, DRC, LVS and the antenna check with every gate judged
at 190 clean. Its pending row is removed.

Tie cells
---------

The partition's floorplan gave its 3,605 held flop resets a tie cell each,
and the spare clusters added 200 tie cells. The sharing in both levels (the
top's with its 84 clusters)::

    share ties: 3805 tie cells before, 654 after (654 shared, 0 on ports), 3151 removed
    share ties: 3392 tie cells before, 790 after (780 shared, 10 on ports), 2602 removed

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

On the one-round partition of f9fd560 the patch step read the worst soft
value at +0.090 ns. Its sign-off::

    FAIL  slack        35 of 36 items passed, 158 s
            fail setup/func/slow_1p08V_125C: -1.6938 ns (at least 0), shift_select[0]$_DFF_P_/Q to sv_data[1]$_SDFF_PP1_/D; 7 of 7538 endpoints miss, by 6.483 ns in all

Cause of the 1.69 ns
~~~~~~~~~~~~~~~~~~~~

The worst path runs from ``shift_select[0]`` through the select repeaters
into a quantizer's shifter, whose frozen drive-1 gates drive long nets: the
shifter output ``_093096_`` (an o21ai_1) drove 102 fF at sign-off with a
1.54 ns slew. The same net is 212 um long in the base, 35 fF of wire in the
base's sign-off parasitics, and 500 um in the ECO (87 fF), though the patch
never touched it. Comparing every net's routed length in the two DEFs found
533 nets changed, 118 touched by the patch and the rest not, and the frozen
nets' guides in the patch's database changed too (``_093096_``: 15 guides
before, 18 after). Two causes stood behind that:

- legalization, with the resized repeaters left free, moved 27 of the 30 by up
  to 52 um, since their rows beside the reserve hold no free site (the row of
  ``place12584`` is packed from 979.7 to 1014.2 um); their new wires and the
  detailed router's repair around them crowded the area;
- the incremental global route, wherever the patch's nets overflow a gcell,
  routes every net across it again, frozen nets too, and the detailed router
  follows the new guides.

The patch step timed every untouched net on the base's parasitics, so it saw
neither. Both are fixed in flow/eco/functional_eco.tcl: a frozen cell is
sized up only where the stronger master fits on the free sites beside it
(shifting it within its row), and stays locked in legalization; every
untouched net gets its base guides back after each incremental route
(``eco: guides of 133 untouched nets restored to the base's``). Trials on the
same f9fd560 base, each timed by sign-off's slack check alone:

.. list-table::
   :header-rows: 1

   * - Patch
     - Step
     - Sign-off
   * - as built (30 resized, 27 moved)
     - +0.090 ns
     - -1.694 ns
   * - resized in place only (14 fit, 16 keep drive 1)
     - +0.043 ns
     - -0.830 ns
   * - and the base guides restored (``_093096_`` 209 um)
     - +0.043 ns
     - -0.617 ns
   * - and the incremental route ended with congestion allowed, in place of
       the guides
     - -1.841 ns
     - stopped (EST-0104 in the sizing)
   * - and the new gates sized up greedily at a margin of 0.7 ns
     - -0.062 ns
     - stopped before routing

The rest of the gap on that base came from coupling: with its route kept, the
shifter net ``_093099_`` read 49.7 fF in the base and 62.5 fF beside the
patch's wires. The last two rows were dropped.

On the two-round partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the partition of the final build the patch step read +0.430 ns, and sign-off
put the soft values at +0.050 ns, but one loop endpoint missed::

    fail setup/func/slow_1p08V_125C: -0.000357 ns (at least 0), state[1].symbol[1].u_branch.candidate[1]$_DFF_P_/Q to next_state[1].u_acs.state_feedback[0]$_DFF_P_/D; 1 of 7538 endpoints miss, by 0.000357 ns in all

The path is the base's worst (+0.011 ns there). Every stage matched the base's
to the picosecond up to ``_102061_``, whose net ``_006167_`` kept its route
(156.7 um) but read 29.10 fF against 28.39 fF, 7.8 ps later at its output. The
patch therefore guards the frozen paths: each path under ECO_FROZEN_GUARD
(0.03 ns) on the step's timing has its cells sized up in place, from its
endpoint back, where that raises its slack::

    eco: guard next_state\[1\].u_acs.state_feedback\[0\]$_DFF_P_/D: _102196_ from sg13g2_inv_2 to sg13g2_inv_4, +0.011 to +0.067 ns
    eco: guard next_state\[1\].u_acs.state_feedback\[16\]$_DFF_P_/D: _109765_ from sg13g2_a21oi_1 to sg13g2_a21oi_2, -0.052 to -0.047 ns
    eco: guard next_state\[1\].u_acs.state_feedback\[16\]$_DFF_P_/D: place12287 from sg13g2_buf_1 to sg13g2_buf_2, -0.047 to +0.032 ns
    eco: 2 paths under the guard of 0.03 ns, 3 frozen cells sized up in place

The second endpoint fell under the guard after the first change, on the
step's estimate of the changed cells' nets. The patch of the final build::

    eco: 14 frozen cells resized in place, 16 kept their master for want of free sites
    eco: guides of 117 untouched nets restored to the base's
    eco: worst soft value +0.430 ns
    eco: cells added 161, removed 32, resized 17, moved 8; 45 added cells off the reserve
    frozen_except: 1 changed register groups, 32 swept gates, 8 of 17 changed cells moved

Its recorded sign-off (``make eco-signoff ECO_SIGNOFF_FLAGS=--record``)::

    PASS  slack        36 of 36 items passed, 161 s
    PASS  frozen       12 of 12 items passed, 163 s
    SIGNOFF PASS trellis_core_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record

Setup +0.029 ns (a soft value the worst; the loop +0.044 ns), hold
+0.042 ns, 169 cells added or moved (161 added, 8 of the 17 sized-up frozen
cells shifted), equivalence with the patched synthesis and the RTL proved
complete, the [frozen] table passing with the committed except list, IR drop
0.073%, 25.14 mW. The patch step read the worst soft value at +0.430 ns and
sign-off at +0.029 ns, and the guard covers only paths that the step already
reads under 0.03 ns.

Where the patch step's gap comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-parasitics`` (flow/eco/parasitics_split.tcl and
flow/eco/parasitics_caps.py, a diagnosis and not a check, run after this
build's ECO sign-off) times the soft-value registers on the ECO's final
database with the flow's constraints, as the patch step does, in four
sessions that differ only in the parasitics read::

    parasitics: step worst soft value +0.430 ns
    parasitics: signoff worst soft value +0.029 ns
    parasitics: frozen worst soft value +0.432 ns
    parasitics: touched worst soft value +0.088 ns

With the ECO's own sign-off parasitics the step's timing gives sign-off's
+0.029 ns, so the constraints, derates and delay calculation agree and the
whole gap lies in the parasitics. Taking sign-off's extraction for the 310
nets that the patch touched, and keeping the base's for the rest, closes
0.342 ns of the 0.401 ns; the frozen nets' extraction closes the other
0.059 ns, and alone (with the touched nets still estimated) changes the worst
by 0.002 ns. The step's estimate of the touched nets is the cause, not the
coupling of its wires to frozen nets as this record first said::

    parasitics: 310 touched nets, 224 of them estimated at 5 fF or more and extracted; extracted over estimated capacitance: median 1.050, lowest 0.320, highest 1.682
    parasitics: 62 touched nets estimated at 30 fF or more: median 1.107
    parasitics: 54794 frozen nets in both extractions, 135 changed by more than 2 fF (120 up)

Sign-off's worst path runs through the frozen ``_186706_`` (o21ai_1), whose
net the patch joined, and the new ``eco_soft_117`` (inv_1). The step puts
66 fF and 97 fF on their outputs, sign-off 93 fF and 109 fF; at slews of 1.0
to 1.4 ns these two drivers then take 0.54 ns longer, and the step reads
that path at +0.937 ns against sign-off's +0.029 ns. The step sizes only
gates under ECO_SETUP_MARGIN (0), so it left both at drive 1. Reading the
estimate at sign-off's capacitance, or extracting the routed patch and
sizing again, would close the gap; neither is built (listed as open).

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

    spares: trellis_core, 600 spares in 50 clusters, 8890.6 um2
          farthest of 55682 standard cells: place15163 at 135.7 um of 150 (x + y) from cluster spare_c11
    spares: trellis_core_eco, 600 spares in 50 clusters, 8890.6 um2
          farthest of 55814 standard cells: place15163 at 135.7 um of 150 (x + y) from cluster spare_c11
    spares: edge_eq, 1008 spares in 84 clusters, 14936.1 um2
          farthest of 23982 standard cells: u_estq_1.u_macro_1466 at 146.3 um of 150 (x + y) from cluster spare_c22
    spares: PASS

The spares' leakage from the kit's Liberty is 2.3 nW a cluster at the typical
corner and 10.5 nW at the slow corner, 0.12 and 0.19 uW for the partition and
the top at the typical corner. Each spare flop is clocked, so the trees carry
50 and 84 more clock pins. The hand-off's spare lists hold 600 and 1,008
spares (``handoff: wrote edge_eq_spares.csv, 1008 spares``).

The top
-------

The top was built from its synthesis on the two-round partition's views, with
its spares, its shared tie cells and the placement repair back in its hook,
in 45 minutes at 8 threads. Its routed repair ran its two rounds as in
release 1.1: the first found -0.48 ns on the flow's extraction and changed
381 cells, the second found -0.00 ns and changed 54.

The first recorded sign-off of this top failed only on stale pending rows
(``nothing fails under the pending row edge_eq:levels: remove the row``): the
partition now passes, and the one spare tie net whose parasitics sign-off's
extraction had left partial in the build of f9fd560 (``tie_spare_c29_low0_net``)
read whole in this layout. A run of sign-off 1.6d on the f9fd560 top, made
before the rebuild, still found that net partial, so the fault followed that
layout's wiring of the net. The rows were removed and the recorded run
repeated::

    SIGNOFF PASS edge_eq: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.210 ns, hold +0.025 ns, port skew 0.174 ns at the slow corner (clk;
reg_clk 0.003 ns), IR drop 0.14% (1.67 mV), 64.56 mW on the sustained
workload, of which 0.0065 mW leakage. ``make antenna-boundary`` on the merged
GDS ran the strict deck in 936 s and reported no gate over 200::

    antenna: PASS, worst ratio 0.0, at most 220

Flat timing of both final netlists, from sign-off's parasitics::

    flat: func slow setup 0.011 ns hold 0.089 ns
    flat: func typ setup 1.044 ns hold 0.053 ns
    flat: func fast setup 1.466 ns hold 0.025 ns
    flat: shift slow setup 2.831 ns hold 0.089 ns
    flat: boundary skew, partition minus top, 0.025 ns   (func slow)
    flat: boundary skew, partition minus top, 0.031 ns   (func fast)
    flat: partition clock pin slew 0.046 ns, setting 0.046 ns (views written with 0.046), tolerance 0.010 ns, met

Every mode and corner passes, and the clock slew at the partition's pin meets
the views' setting at all three corners, so the setting stands. The boundary
skew is well under release 1.0.1's +0.122 ns: the trunk's balance found the
partition's feed early by less than a delay buffer, and gave it none. The
scan shift simulation (nine chains) and the four-state check of the final
netlists passed (``xcheck: 1047 clk and 191 reg_clk cycles sampled, 0
unknown control values``, 116 soft words equal to the model), and ``make
targets``::

    PASS  starting utilization 53.89% with every cell counted, target 53% (52% to 54%)
    PASS  edge_eq: 23558 cells as placed, plan 23531 (22354 to 24708)
    PASS  trellis_core: 55505 cells as placed, plan 55505 (52730 to 58280)
    PASS  79063 cells as placed in all, plan 79036 (75084 to 82988); the statement of work estimated about 33000

The cell plan stays as the build of f9fd560 measured it; the top's count
differs from it by 27 cells.

Figures
-------

Release 1.1 from its release run of 72a99d3; release 1.2 from the recorded
runs and own checks of the build of 6ef8763 (the ECO's [frozen] list as
committed in 4b3092e, generated from that build).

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
     - 84 clusters, 840 cells and 168 diodes, 14,936 um2, farthest cell 146.3 um
   * - spares' leakage, typical corner, partition / top
     - none
     - 0.12 / 0.19 uW
   * - tie cells, partition / ECO / top
     - 3,605 (fanout 1, 123.5 um) / 3,606 / 508 (8, 60.0 um)
     - 654 (8, 60.8 um) / 655 (8, 60.8 um) / 790 (8, 66.4 um), no listed exception
   * - cells as placed, partition / top
     - 57,971 / 22,465
     - 55,505 / 23,558 (79,063; plan 79,036)
   * - standard-cell area (sign-off), partition / ECO / top
     - 789,150 / - / 343,225 um2
     - 777,634 / 779,466 / 360,866 um2
   * - starting utilization, every cell counted
     - 53.74%
     - 53.89%
   * - power, sustained workload, partition / ECO / top
     - 23.89 / 23.95 / 62.05 mW
     - 25.07 / 25.14 / 64.56 mW
   * - leakage, partition / top
     - 0.0062 mW (top)
     - 0.0112 / 0.0065 mW
   * - partition setup / hold (slow func / fast)
     - +0.047 / +0.034 ns
     - +0.011 / +0.042 ns
   * - ECO partition setup / hold
     - +0.049 / +0.034 ns
     - +0.029 / +0.042 ns
   * - top setup / hold, base / ECO revision
     - +0.182 / +0.020 ns, same
     - +0.210 / +0.025 ns, +0.210 / +0.025 ns
   * - flat timing, func slow setup / fast hold, base / ECO revision
     - +0.047 / +0.020 ns, +0.049 / +0.020 ns
     - +0.011 / +0.025 ns, +0.029 / +0.025 ns
   * - every other mode and corner of sign-off and flat timing
     - met
     - met (typical and shift corners in the sign-off reports)
   * - recursion, three cycles, base / ECO revision
     - +0.047, +0.302, +0.098 ns / +0.049, +0.303, +0.091 ns
     - +0.146, +0.307, +0.011 ns / +0.140, +0.304, +0.044 ns
   * - port skew, slow corner, partition / ECO / top
     - 0.074 / 0.075 / 0.250 ns
     - 0.118 / 0.120 / 0.174 ns
   * - port skew, fast corner, partition / ECO / top
     - not in release 1.1's records
     - 0.054 / 0.055 / 0.082 ns
   * - boundary skew, slow / fast, base / ECO revision
     - -0.029 / +0.009 ns
     - +0.025 / +0.031 ns, +0.029 / +0.032 ns
   * - IR drop, partition / ECO / top
     - 0.07% / 0.07% / 0.16%
     - 0.073% / 0.073% / 0.14%
   * - worst antenna ratio across the partition's edge, base / ECO revision
     - 200.5 / 200.5
     - none over 200 / none over 200
   * - ECO cells added or moved
     - 172
     - 169 (161 added, 8 of 17 sized-up frozen cells shifted)
   * - ECO patch step's worst soft value / sign-off
     - +1.605 / +0.241 ns
     - +0.430 / +0.029 ns (f9fd560: +0.090 / -1.694 ns)

Run times
---------

The build of 6ef8763, at 8 threads (the ECO at 4) with other runs beside them:
the partition's two routed repair rounds with their detailed routes, fill and
GDS 41 minutes, its views 3 minutes, its sign-off 17 minutes; the top from its
synthesis to GDS 46 minutes and its sign-off 25 to 27 minutes, of which the
DRC deck 26 minutes; the strict antenna deck 16 minutes; the ECO's patch,
route and GDS 33 minutes in its first run on this partition and 9 minutes in
the run with the guard, and its sign-off 20 minutes; the ECO partition's views
2 minutes and the revision's top sign-off 28 minutes with the merge of its
GDS; the hand-off of both revisions (``make handoff``, every view and both
spare lists) 6 minutes at 4 jobs. The first build of f9fd560 had taken about
56 minutes for the partition from its floorplan to its views. The trials of
the ECO on the f9fd560 base took about 20 minutes each. A release run from a
clean checkout rebuilds everything. It was made later from 336ac4c, in
3 h 06 min with 5 minutes of hand-off after it, and rebuilt every database
and netlist of this build byte for byte (*Release 1.2 sign-off from a clean
checkout, 336ac4c*).

Release mode on the build's layouts
-----------------------------------

The four sign-off runs were repeated in release mode on the same layouts,
each in a folder of its own (``signoff run ... --release -j 3``), not from a
clean checkout::

    SIGNOFF PASS trellis_core: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS trellis_core_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS edge_eq: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS edge_eq_eco: 31 passed; not applicable: frozen, rebuilt, faults

``make eco-antenna-boundary`` on the ECO revision's merged GDS ran the strict
deck in 1,146 s: ``antenna: PASS, worst ratio 0.0, at most 220``.

Still open
----------

- the patch step's estimate of the nets that it touches, 5% under sign-off's
  extraction at the median and 11% on nets of 30 fF or more, which puts its
  worst soft value at +0.430 ns against sign-off's +0.029 ns (see *Where the
  patch step's gap comes from*).
