Release 1.3 sign-off from a clean checkout, 11d69ee
===================================================

``make signoff NUM_CORES=8 SIGNOFF_MODE=--release`` ran in a fresh clone of
11d69ee with an empty build folder. This is release 1.3 (*Release 1.3: a
metal-only revision of the top on the 1.2 base layers*). The clone stood
where sign-off finds the locked limits, so every configuration compared the
lock. The run built release 1.2 first: the partition from its RTL to GDS with
its two routed repair rounds and its views, the ECO on the partition's routed
database, and the top to GDS on the views; ``release12-layout`` showed these
to be the 1.2 release's layouts. It then made both 1.3 revisions on the 1.2
top (mapping onto spares, routing with every other net held, final database,
GDS), and ran the sign-off of the partition, the ECO partition and both 1.3
tops in release mode, and every own check of both 1.3 revisions.

Two invocations
---------------

The run took two invocations of the same command in the same clone.

The first started at 08:00:46. At 11:35, the routing step of the truncating
revision was in its tenth round, the last that ``REV13_ROUTE_ROUNDS`` (10 at
11d69ee) allowed in one invocation, with 24 neighbouring nets released; the
recorded build had needed 12 rounds for this revision. Had the step failed,
the sign-off driver of 11d69ee would have started the three steps that follow
it side by side (the revision's sign-off, its antenna check and the rounding
revision's layout), and each would have tried to build the same routing stage
again. The run was therefore stopped by hand during round 10, after the list
of released nets from round 9 had been saved (it was unchanged by the stop).
Up to then it had passed every step before the routing::

    SIGNOFF PASS trellis_core: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS trellis_core_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    == sign-off: edge_eq-closure pass at 10:55:03
    == sign-off: release12-layout pass at 10:57:14
    (ties, spares and targets passed)

The second invocation started at 11:35:30. Every stage's stamp was
unchanged, so it built nothing of 1.2 again but the ECO patch (below), and the
routing step resumed from the saved list, as the step is written to do while
its inputs are unchanged: three more rounds (12 in all) released two more
nets, 26 in all, the same nets as in the recorded build, and the check passed.
The rounding revision routed in 7 rounds within the invocation. The second
invocation exited 0 at 13:39:43, 5 h 39 min after the first started::

    SIGNOFF PASS trellis_core: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS trellis_core_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    layout: PASS, 11 files as released
    == sign-off: rev13-layout-base pass at 11:56:07
    SIGNOFF PASS edge_eq_13: 33 passed; not applicable: rebuilt
    == sign-off: rev13-layout-eco pass at 13:08:16
    SIGNOFF PASS edge_eq_eco_13: 33 passed; not applicable: rebuilt
    flat: PASS func slow      (and the other five modes and corners, both revisions)
    change: PASS              (both revisions)
    [scan] passed, every chain shifts its length in 72 s (74 s)
    xcheck: PASS in 27 s      (both revisions)
    ties: PASS, spares: PASS  (1.2 levels and both 1.3 revisions)
    PASS  79063 cells as placed in all, plan 79036 (75084 to 82988); the statement of work estimated about 33000
    antenna: PASS, no gate over 200 in the deck's report   (1,524 s and 1,607 s)
    == sign-off passed

Its partition sign-off wrote its parasitics again with a new date line, which
the ECO patch step's stamp hashes, so the ECO partition was patched, routed
and streamed again (49 minutes with its sign-off). Its final database and
netlist came out byte for byte as released, and its GDS as released with the
header dates zeroed (``release12-layout``).

During the run, dbf7c26 on main changed the driver so that a step whose earlier step
failed is not run and counts as failed, and raised ``REV13_ROUTE_ROUNDS`` to
16. Neither change is an input of a stage, and no whole release run was made
of that commit. The driver change was seen to skip a step after a failed one
and to run it after a passed one (``signoff-step-spares`` with ``ties``
marked failed, then passed).

Same layouts as the recorded runs
---------------------------------

The final database, netlist, DEF and filled database of each 1.3 revision are
byte for byte those of the recorded runs (*Release 1.3: a metal-only revision
of the top on the 1.2 base layers*), and so is each
revision's patched database before routing. Their merged GDS files equal the
recorded ones with the stream's header dates zeroed
(``tests/release/same_layout.py``). The 1.2 layouts equal the 1.2 release's
(``release12-layout``: the databases, netlists and GDS files of the 1.2 top,
partition and ECO partition and the 1.2 rounding top's GDS, 11 files as
released).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - trellis_core
     - trellis_core_eco
     - edge_eq_13
     - edge_eq_eco_13
   * - verdict (checks passed)
     - PASS (28, lock compared)
     - PASS (30)
     - PASS (33, [frozen] and lock included)
     - PASS (33, [frozen] and lock included)
   * - setup, slow corner, func (ns)
     - +0.011
     - +0.029
     - +0.210
     - +0.210
   * - hold, fast corner (ns)
     - +0.042
     - +0.042
     - +0.025
     - +0.025
   * - setup, slow corner, shift (ns)
     - +37.765
     - +37.763
     - +1.033
     - +2.005
   * - port skew from the mean (ns)
     - 0.118
     - 0.120
     - 0.175
     - 0.175
   * - static IR drop
     - 0.073% (0.87 mV)
     - 0.073% (0.87 mV)
     - 0.14% (1.67 mV)
     - 0.14% (1.67 mV)
   * - power on the workload (mW)
     - 25.07
     - 25.14
     - 64.58
     - 64.64
   * - DRC (deck run time)
     - 0
     - 0 (748 s)
     - 0 (858 s)
     - 0 (677 s)
   * - [frozen] against the 1.2 top
     -
     -
     - 0 cells added, removed, resized or moved; 81 nets rerouted
     - 0 cells added, removed, resized or moved; 66 nets rerouted
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20; planted faults 10 of 10
     - 30 of 30, 19 of 20; planted faults 10 of 10
   * - record check, items passed
     - 16
     - 17
     - 17
     - 17
   * - ECO cells added and moved (at most 250)
     -
     - 169
     -
     -

.. list-table::
   :header-rows: 1

   * - Own check
     - Truncating revision (base13)
     - Rounding revision (eco13)
   * - flat timing, six modes and corners
     - pass; func setup +0.011 ns (slow), hold +0.025 ns (fast); shift setup
       +1.033 ns
     - pass; func setup +0.029 ns (slow), hold +0.025 ns (fast); shift setup
       +2.005 ns
   * - clock slew at the partition's pin against the setting
     - 0.046, 0.029 and 0.021 ns against 0.046, 0.030 and 0.021 ns, met
     - the same
   * - boundary skew in flat timing, slow and fast
     - +0.022 ns, +0.030 ns
     - +0.026 ns, +0.031 ns
   * - change timing on the flow's extraction
     - pass; worst change path +1.316 ns, SOFT_STALL set path from
       ``read_pointer[0]`` +4.562 ns at slow, change hold +0.253 ns;
       ``soft_ready`` reaches the 21 output-register flops alone
     - pass; worst change path +2.186 ns, SOFT_STALL set path +4.559 ns,
       change hold +0.252 ns; ``soft_ready`` as in the truncating revision
   * - floorplan check on the final database
     - pass, ``spare_c47_flop`` on chain 7 (702 flops), every scan flop on a
       chain (1,921)
     - pass, the same
   * - spare check against eco/spare_use.csv
     - pass
     - pass
   * - tie check with ``--base``
     - pass, 790 tie cells for 4,854 pins, largest fanout 8, farthest
       66.4 um, none left without a load
     - pass, 790 tie cells for 4,858 pins, none left without a load
   * - shift simulation, nine chains
     - pass, chain 7 at 702 flops (72 s)
     - pass, chain 7 at 702 flops (74 s)
   * - four-state check of the final netlists
     - pass, no unknown control value in 1,264 ``clk`` and 231 ``reg_clk``
       cycles; STATUS read 8 after the burst and 0 after the clear
     - pass, no unknown control value in 1,374 ``clk`` and 251 ``reg_clk``
       cycles, 116 soft words equal to the ECO model; ID read 0x45510302
   * - strict antenna deck on the merged GDS
     - pass, no gate over 200 in the deck's report (1,524 s)
     - pass, no gate over 200 (1,607 s)

The 1.2 checks that ``make signoff`` runs passed as well: the tie and spare
checks of the 1.2 top, partition and ECO partition (790 tie cells for 4,904
pins, 654 for 4,705 and 655 for 4,708, largest fanout 8, farthest 66.4 and
60.8 um; farthest cell from a spare cluster 146.3 um in the top and 135.7 um
in the partition) and ``make targets`` (79,063 cells as placed against the
plan of 79,036).

In release mode a run compares its figures with runs/signoff.csv and writes
none; every record check passed against the rows of the recorded runs.
Release mode counts only the design's own testbench for mutants, and it
leaves the kit's extra DRC rules out for a level of over 10,000 cells.

Hand-off
--------

``make -j4 handoff NUM_CORES=4`` then ran in the same clone, from 13:39:43
to 13:47:20 (7 min 37 s). It found each final database and GDS of the
partition, the ECO partition and both 1.3 tops among the report's own files
of its sign-off run, and wrote 26 files for each 1.3 revision, listed in
``SHA256SUMS``::

    handoff: base13 trellis_core as signed off in build/signoff/trellis_core, verdict PASS
    handoff: base13 edge_eq as signed off in /work/rel13/build/rev13/base/signoff, verdict PASS
    handoff: eco13 trellis_core as signed off in /work/rel13/build/eco/signoff, verdict PASS
    handoff: eco13 edge_eq as signed off in /work/rel13/build/rev13/eco/signoff, verdict PASS
    handoff: wrote edge_eq_spares.csv, 1008 spares, 24 used by base13
    handoff: wrote edge_eq_spares.csv, 1008 spares, 22 used by eco13
    handoff: PASS edge_eq func, worst slacks of 3 corners and of 233 ports agree
    handoff: PASS trellis_core func, worst slacks of 3 corners and of 146 ports agree

The constraint checks of both modes of both levels passed for each revision.
``changed_masks.txt`` lists Metal1 to Metal4 and Via1 to Via3 in the top cell
alone for both revisions. The recursion notes give +0.146, +0.307 and
+0.011 ns (base13) and +0.140, +0.304 and +0.044 ns (eco13). Every file of
both hand-offs equals the recorded build's, but for the dates in the GDS
headers (equal with those zeroed), the ``*DATE`` line of each of the 12 SPEF
files, and the GDS digests that ``changed_masks.txt`` quotes.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition from RTL to its views (first invocation)
     - 1 h 50 min (08:00:46 to 09:51:18)
   * - top to GDS, beside the partition's sign-off and the ECO (first)
     - 1 h 04 min (09:51:18 to 10:55:03)
   * - truncating revision's mapping and routing rounds 1 to 9 (first)
     - 40 min (10:55:03 to 11:35:24), stopped in round 10
   * - rounds 10 to 12, final report and GDS (second)
     - 19 min (11:37:20 to 11:56:07)
   * - partition sign-off again, ECO patched and signed off again (second)
     - 58 min (11:36:04 to 12:34:27)
   * - truncating revision's sign-off; antenna deck
     - 23 min; 25 min
   * - rounding revision's routing (7 rounds), final report and GDS
     - 30 min (12:38:41 to 13:08:16)
   * - rounding revision's sign-off, then its own checks; antenna deck
     - 23 min, then 9 min; 27 min
   * - hand-off, ``-j4``
     - 7 min 37 s


Not checked
-----------

The clock slew check of ``make targets`` has nothing to measure, because no
constraint limits the slew on clock paths (it prints SKIP with that reason).
The hand-off views are not judged by sign-off, and the kit's extra DRC rules
were not run in this run. The pin-level bounds of the access cycle and a
STATUS clear in flight at ``reg_rst_n`` (review Q4 and Q3) are not checked by
any run.
