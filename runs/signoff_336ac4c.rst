Release 1.2 sign-off from a clean checkout, 336ac4c
===================================================

``make signoff NUM_CORES=8 SIGNOFF_MODE=--release`` ran in a fresh clone of
336ac4c with an empty build folder. This is release 1.2 (*Release 1.2: spare
cells in both levels, the partition's tie cells shared, and the soft-value ECO
derived again*). The run built the partition from its RTL to GDS with its two
routed repair rounds and its views, the top to GDS on those views, the ECO on
the partition's routed database and the merged GDS of the ECO revision's top,
and ran the sign-off of all four configurations in release mode and every own
check of both revisions, the tie and spare checks included. It started at
23:17:00 and exited 0 at 02:22:59, after 3 h 06 min::

    == sign-off: trellis_core-views pass at 00:51:36
    SIGNOFF PASS trellis_core: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS trellis_core_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    == sign-off: edge_eq-closure pass at 01:42:35
    SIGNOFF PASS edge_eq: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS edge_eq_eco: 31 passed; not applicable: frozen, rebuilt, faults
    flat: PASS func slow      (and the other five corners and modes, both revisions)
    [scan] passed, every chain shifts its length in 44 s
    xcheck: PASS in 17 s
    PASS  79063 cells as placed in all, plan 79036 (75084 to 82988); the statement of work estimated about 33000
    ties: PASS
    spares: PASS
    antenna: PASS, worst ratio 0.0, at most 220
    == sign-off passed

The clone stood in a folder from which sign-off found no locked limits to
compare, so the partition's run, the first of the four, gave its lock item as
not applicable. A link to the locked limits was added beside the clone while
the run went on, and the three later runs compared the lock and passed it.
Once the run had ended, the partition's release-mode sign-off was run again
in the same clone on the same layout (``make signoff-trellis_core
SIGNOFF_MODE=--release``, 7 min, every stage's stamp unchanged), which gave
the same figures with the lock compared::

    SIGNOFF PASS trellis_core: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

and the hand-off below reads that run.

The partition and its views took 1 h 34 min (56 min in release 1.1), most of
it in the two routed repair rounds that release 1.2 added. The partition's
sign-off then took 8 min, the ECO's patch, route, GDS and sign-off 41 min,
the top's layout 51 min and its sign-off 9 min, and the strict antenna decks
1,044 s and 1,125 s.

In release mode a run compares its figures with runs/signoff.csv and writes
none. All four record checks passed, against the rows of the recorded runs of
6ef8763. Release mode counts only the design's own testbench for mutants, and
it leaves the kit's extra DRC rules out for a level of over 10,000 cells.
The partition's survivors there, in both revisions, are the two mutants that
no run of the top-level bench can reach (``seed_load`` without
``stage[PREPARE]``, and ``table_write`` without its reset), which the
partition's own bench catches in the recorded runs (*Top-level testbench*,
*Mutants that the top-level runs cannot reach*).

The final databases and netlists of the partition, the ECO partition and the
top are byte for byte those of the build of 6ef8763 that the records of
release 1.2 come from (runs/release12.rst), since no commit after 6ef8763
changes an input of a layout stage. Their GDS files differ only in the dates
that the stream writer puts in the library and cell headers. A digest of each
file with those dates zeroed is the same for both builds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - trellis_core
     - trellis_core_eco
     - edge_eq
     - edge_eq_eco
   * - verdict (checks passed)
     - PASS (27, lock not applicable; 28 in the repeat)
     - PASS (30)
     - PASS (31)
     - PASS (31)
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
   * - power on the workload (mW)
     - 25.07
     - 25.14
     - 64.56
     - 64.62
   * - DRC (deck run time)
     - 0 (423 s)
     - 0 (671 s)
     - 0 (494 s)
     - 0 (466 s)
   * - record check, items passed
     - 16
     - 17
     - 17
     - 17
   * - mutants by the design's own bench, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - ECO cells added and moved (at most 250)
     -
     - 169
     -
     -

.. list-table::
   :header-rows: 1

   * - Own check
     - Base revision
     - ECO revision
   * - flat timing, six modes and corners
     - pass, setup +0.011 ns (func slow), hold +0.025 ns (func fast)
     - pass, setup +0.029 ns, hold +0.025 ns
   * - clock slew at the partition's pin against the setting
     - 0.046, 0.030 (0.029 in shift) and 0.021 ns, met at every corner
     - the same
   * - boundary skew in flat timing, slow and fast
     - +0.025 ns, +0.031 ns
     - +0.029 ns, +0.032 ns
   * - shift simulation, nine chains
     - pass
     - pass
   * - four-state check of the final netlists
     - pass, 0 unknown control values in 1,047 ``clk`` and 191 ``reg_clk``
       cycles
     - pass, 0 unknown control values in 1,156 ``clk`` and 211 ``reg_clk``
       cycles
   * - port trace, ECO revision
     -
     - pass, every port bit but ``soft_data[14:0]``
   * - targets
     - pass, 79,063 cells as placed against the plan of 79,036, starting
       utilization 53.89% with every cell counted
     -
   * - tie rule on the final databases
     - pass, partition 654 tie cells for 4,705 pins, farthest 60.8 um, no
       listed exception; top 790 tie cells for 4,904 pins
       (1,626 on macros), largest fanout 8, farthest 66.4 um
     - pass, ECO partition 655 tie cells for 4,708 pins, farthest 60.8 um
   * - spare cells on the final databases
     - pass, partition 600 spares in 50 clusters, farthest cell 135.7 um; top
       1,008 spares in 84 clusters, farthest cell 146.3 um
     - pass, the partition's spares unused and in place
   * - antenna ratios on the merged top GDS
     - pass, no gate over 200 (deck 1,044 s)
     - pass, no gate over 200 (deck 1,125 s)

Hand-off
--------

``make -j4 handoff NUM_CORES=4`` then ran in the same clone, from 02:30:16 to
02:35:22 (5 min 6 s). It found each of the four final databases and GDS files
among the digests of its sign-off run, and wrote for each revision the GDS,
netlist, LEF, spare list, Liberty and SPEF of three corners and SDC of both
modes of each level, and the recursion note (25 files in each
``SHA256SUMS``)::

    handoff: base trellis_core as signed off in build/signoff/trellis_core, verdict PASS
    handoff: base edge_eq as signed off in build/signoff/edge_eq, verdict PASS
    handoff: eco trellis_core as signed off in /var/cache/fomalhaut/rel12/build/eco/signoff, verdict PASS
    handoff: eco edge_eq as signed off in /var/cache/fomalhaut/rel12/build/eco/top/signoff, verdict PASS
    handoff: wrote trellis_core_spares.csv, 600 spares
    handoff: wrote edge_eq_spares.csv, 1008 spares
    handoff: PASS trellis_core func, worst slacks of 3 corners and of 146 ports agree
    handoff: PASS edge_eq func, worst slacks of 3 corners and of 233 ports agree

The four constraint checks (func and shift of each level) passed for each
revision. The recursion notes give +0.146, +0.307 and +0.011 ns in the three
cycles of the base revision and +0.140, +0.304 and +0.044 ns in the ECO
revision, as in the build of 6ef8763 (release 1.1: +0.047, +0.302 and
+0.098 ns). Every file of both hand-offs equals that build's, but for the
dates in the GDS headers and the ``*DATE`` line of each SPEF.

Not checked
-----------

The clock slew check of ``make targets`` has nothing to measure, because no
constraint limits the slew on clock paths. The hand-off views are not judged
by sign-off, and the kit's extra DRC rules were not run in this run. They
passed on the same layouts in the recorded runs of 6ef8763.
