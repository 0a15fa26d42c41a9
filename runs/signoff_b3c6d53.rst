Release sign-off of both revisions from a clean checkout, b3c6d53
==================================================================

``make signoff NUM_CORES=8 SIGNOFF_MODE=--release`` ran in a fresh clone of
b3c6d53 beside the project's own checkout, with an empty build folder. It
built the partition from its RTL to GDS, its views, the top to GDS, the ECO
on the partition's routed database and the merged GDS of the ECO revision's
top, and ran the sign-off of all four configurations in release mode and
every own check of both revisions. It started at 18:56 and exited 0 at 20:48,
after 1 h 52 min::

    == sign-off: trellis_core-views pass at 19:45:28
    SIGNOFF PASS trellis_core: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    == sign-off: edge_eq-closure pass at 20:25:13
    SIGNOFF PASS trellis_core_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS edge_eq: 31 passed; not applicable: frozen, rebuilt, faults
    flat: PASS func slow      (and the other five corners and modes, both revisions)
    [scan] passed, every chain shifts its length in 42 s
    xcheck: PASS in 15 s
    PASS  82931 cells as placed in all, plan 82785 (78646 to 86924); the statement of work estimated about 33000
    SIGNOFF PASS edge_eq_eco: 31 passed; not applicable: frozen, rebuilt, faults
    == sign-off passed

The run is the first with ``make signoff`` in two branches. Once the
partition and its views were built, the top's layout, sign-off and own
checks ran beside the partition's sign-off, the ECO and the ECO partition's
sign-off and views. The ECO revision's top waited for both. The base run of
03cc23e had taken 2 h 10 min for the base revision alone, from the
partition's timing repair on.

In release mode a run compares its figures with runs/signoff.csv and writes
none. Each of the four record checks passed (16 or 17 items), and every
recorded figure equals the one in runs/signoff.csv to the six digits that it
keeps. The lock check passed in all four runs, since the clone sat beside the
locked files. Release mode counts only the design's own testbench for
mutants, and it leaves the kit's extra DRC rules out for a level of over
10,000 cells. Those rules had passed on the same layouts in the runs of
03cc23e and in the ECO's runs started by hand. The final databases and
netlists of all three layouts are byte for byte those of the working build.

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
     - +0.162
     - +0.162
   * - hold, fast corner (ns)
     - +0.034
     - +0.034
     - +0.028
     - +0.028
   * - port skew, slow corner (ns)
     - 0.074
     - 0.075
     - 0.253
     - 0.253
   * - static IR drop, worst rail
     - 0.069% (0.83 mV)
     - 0.069% (0.83 mV)
     - 0.167% (2.00 mV)
     - 0.167% (2.00 mV)
   * - power on the workload (mW)
     - 23.89
     - 23.95
     - 62.03
     - 62.08
   * - DRC (deck run time)
     - 0 (357 s)
     - 0 (592 s)
     - 0 (433 s)
     - 0 (518 s)
   * - equivalence to synthesis and to RTL, with scan_en at 0
     - complete
     - complete
     - complete
     - complete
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
     - 172 (162 added, 10 moved, 32 removed, 11 resized)
     -
     -

The partition's mutant figures are those of the design's own testbench. Its
testbench at the partition's pins, which caught the remaining survivor and
the control mutant in the runs of 03cc23e, does not count at a release. The
bars (85% and 70%) are met without it.

.. list-table::
   :header-rows: 1

   * - Own check
     - Base revision
     - ECO revision
   * - flat timing, six modes and corners
     - pass, setup +0.047 ns (func slow), hold +0.028 ns (func fast)
     - pass, setup +0.049 ns, hold +0.028 ns
   * - shift simulation, nine chains
     - pass (702 flops on chains 0 to 6, 701 on chain 7, 48 on chain 8)
     - pass
   * - four-state check of the final netlists
     - pass, 0 unknown control values, 116 soft words equal to the base model
     - pass, 0 unknown control values, 116 soft words equal to the ECO model
       at ``SOFT_SHIFT`` 10
   * - port trace, ECO revision
     -
     - pass, every port bit but ``soft_data[14:0]`` in all 8,689 cycles
   * - targets
     - pass, 82,931 cells as placed against the plan of 82,785
     -

Hand-off
--------

``make -j2 handoff`` then ran in the same clone, in 9 minutes. It found each
of the four final databases and GDS files among the digests of its sign-off
run, and wrote 22 views and a recursion note for each revision::

    handoff: base trellis_core as signed off in build/signoff/trellis_core, verdict PASS
    handoff: base edge_eq as signed off in build/signoff/edge_eq, verdict PASS
    handoff: eco trellis_core as signed off in .../build/eco/signoff, verdict PASS
    handoff: eco edge_eq as signed off in .../build/eco/top/signoff, verdict PASS
    handoff: PASS trellis_core func, worst slacks of 3 corners and of 146 ports agree
    handoff: PASS edge_eq func, worst slacks of 3 corners and of 233 ports agree
    handoff: PASS trellis_core shift, worst slacks of 3 corners and of 146 ports agree
    handoff: PASS edge_eq shift, worst slacks of 3 corners and of 233 ports agree

The four constraint checks passed for each revision. The recursion notes
give the worst path of each of the loop's three cycles at the slow corner:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Base (ns)
     - ECO (ns)
   * - 1
     - state feedback to branch error
     - +0.047
     - +0.049
   * - 2
     - branch error to branch metric
     - +0.302
     - +0.303
   * - 3
     - candidate metrics to next feedback
     - +0.098
     - +0.091

In both revisions the worst paths start and end at the same registers, for
example ``next_state[0].u_acs.state_feedback[50]`` to
``state[0].symbol[5].u_branch.error_q[29]`` in the first cycle.

Not checked
-----------

The clock slew check of ``make targets`` has nothing to measure, because no
constraint limits the slew on clock paths. The hand-off views are not judged
by sign-off, and the kit's extra DRC rules were not run in this run (see
above).
