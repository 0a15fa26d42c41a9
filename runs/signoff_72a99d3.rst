Release 1.1 sign-off from a clean checkout, 72a99d3
===================================================

``make signoff NUM_CORES=8 SIGNOFF_MODE=--release`` ran in a fresh clone of
72a99d3 beside the project's own checkout, with an empty build folder. This
is release 1.1. Its top was built again with shared tie cells and on
partition views that carry the clock slew of the top (*Release 1.1: the top's
tie cells shared, and the partition's views with a clock slew*). The run
built the partition from its RTL to GDS, its views, the top to GDS, the ECO on
the partition's routed database and the merged GDS of the ECO revision's top,
and ran the sign-off of all four configurations in release mode and every own
check of both revisions, the tie check and the flat-timing clock slew item
included. It started at 09:27:55 and exited 0 at 12:03:57, after 2 h 36 min::

    == sign-off: trellis_core-views pass at 10:23:46
    SIGNOFF PASS trellis_core: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS trellis_core_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    == sign-off: edge_eq-closure pass at 11:20:35
    SIGNOFF PASS edge_eq: 31 passed; not applicable: frozen, rebuilt, faults
    flat: partition clock pin slew 0.046 ns, setting 0.046 ns (views written with 0.046), tolerance 0.010 ns, met
    flat: PASS func slow      (and the other five corners and modes, both revisions)
    [scan] passed, every chain shifts its length in 51 s
    xcheck: PASS in 21 s
    PASS  80436 cells as placed in all, plan 80436 (76414 to 84458); the statement of work estimated about 33000
    ties: PASS
    antenna: PASS, worst ratio 200.5, at most 220
    SIGNOFF PASS edge_eq_eco: 31 passed; not applicable: frozen, rebuilt, faults
    antenna: PASS, worst ratio 200.5, at most 220
    == sign-off passed

The run took 21 minutes longer than that of release 1.0.1. The partition and
its views took 56 minutes (52 in 1.0.1), with a CI run of the same commit
beside them from 09:36 to 09:44. The top's layout took 57 minutes (49),
its global route twice as long beside the ECO partition's detailed route, and
the two antenna decks 1,153 s and 1,116 s (899 s and 891 s), the second beside
the hand-off.

In release mode a run compares its figures with runs/signoff.csv and writes
none. Each of the four record checks passed, against the rows that the
recorded runs of 49fb7a0 wrote for the new tops and for the ECO partition.
The lock check passed in all four runs, the testbench's locked files
included. Release mode counts only the design's own testbench for mutants,
and it leaves the kit's extra DRC rules out for a level of over 10,000 cells.
Those rules passed on the same top in its recorded runs of 49fb7a0 (1,659 s
and 1,652 s).

The partition's and the ECO partition's final databases and netlists are byte
for byte those of release 1.0.1, and so are the partition's views but for
the clock slew. Their GDS files differ only in the dates that the stream
writer puts in the library and cell headers: a digest of each file with those
dates zeroed is the same for both releases. The top's final database and
netlist are byte for byte those of the working build of 49fb7a0 that the
records come from, and its GDS differs from that build's only in the same
dates.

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
     - PASS (28)
     - PASS (30)
     - PASS (31)
     - PASS (31)
   * - setup, slow corner, func (ns)
     - +0.047
     - +0.049
     - +0.182
     - +0.182
   * - hold, fast corner (ns)
     - +0.034
     - +0.034
     - +0.020
     - +0.020
   * - port skew, slow corner (ns)
     - 0.074
     - 0.075
     - 0.250
     - 0.250
   * - static IR drop, worst rail
     - 0.069% (0.83 mV)
     - 0.069% (0.83 mV)
     - 0.160% (1.92 mV)
     - 0.160% (1.92 mV)
   * - power on the workload (mW)
     - 23.89
     - 23.95
     - 62.05
     - 62.11
   * - DRC (deck run time)
     - 0 (387 s)
     - 0 (724 s)
     - 0 (486 s)
     - 0 (738 s)
   * - record check, items passed
     - 16
     - 17
     - 17
     - 17
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 99.7%
     - 100%, 99.7%
   * - ECO cells added and moved (at most 250)
     -
     - 172
     -
     -

.. list-table::
   :header-rows: 1

   * - Own check
     - Base revision
     - ECO revision
   * - flat timing, six modes and corners
     - pass, setup +0.047 ns (func slow), hold +0.020 ns (func fast)
     - pass, setup +0.049 ns, hold +0.020 ns
   * - clock slew at the partition's pin against the setting
     - 0.046, 0.030 and 0.021 ns, met at every corner
     - the same
   * - boundary skew in flat timing, slow and fast
     - -0.029 ns, +0.009 ns
     - -0.027 ns, +0.010 ns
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
     - pass, 80,436 cells as placed against the plan of 80,436, starting
       utilization 53.74% with every cell counted
     -
   * - tie rule on the final databases
     - pass, top 508 tie cells, largest fanout 8, farthest 60.0 um;
       partition with its two listed exceptions
     - pass, ECO partition with the same two exceptions
   * - antenna ratios on the merged top GDS
     - pass, one gate at 200.5, which may stand (deck 1,153 s)
     - pass, the same gate at 200.5 (deck 1,116 s)

Hand-off
--------

``make -j2 handoff NUM_CORES=4`` then ran in the same clone, in 9 min 45 s,
beside the last antenna check. It found each of the four final databases and
GDS files among the digests of its sign-off run, and wrote the 22 views and a
recursion note of each revision (23 files in each ``SHA256SUMS``)::

    handoff: base trellis_core as signed off in build/signoff/trellis_core, verdict PASS
    handoff: base edge_eq as signed off in build/signoff/edge_eq, verdict PASS
    handoff: eco trellis_core as signed off in /work/rel11/build/eco/signoff, verdict PASS
    handoff: eco edge_eq as signed off in /work/rel11/build/eco/top/signoff, verdict PASS
    handoff: clock pin slew 0.046 ns
    handoff: PASS trellis_core func, worst slacks of 3 corners and of 146 ports agree
    handoff: PASS edge_eq func, worst slacks of 3 corners and of 233 ports agree

The partition's hand-off Liberty of each corner was written with the clock
pin slew of its setting (0.046, 0.030 and 0.021 ns). The four constraint
checks passed for each revision. The recursion notes are those of release
1.0.1, since the partition is unchanged: +0.047, +0.302 and +0.098 ns in the
three cycles of the base revision, and +0.049, +0.303 and +0.091 ns in the
ECO revision, with the same start and end registers.

Not checked
-----------

The clock slew check of ``make targets`` has nothing to measure, because no
constraint limits the slew on clock paths. The hand-off views are not judged
by sign-off, and the kit's extra DRC rules were not run in this run (see
above).
