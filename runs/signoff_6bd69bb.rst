Release-mode run of 6bd69bb from a clean checkout
=================================================

``make signoff NUM_CORES=8 SIGNOFF_MODE=--release`` ran once in a fresh
checkout of 6bd69bb with an empty build folder, from 01:58:29 to 04:54:33
(2 h 56 min). The checkout stood where sign-off finds the locked limits, so
every configuration compared the lock. 6bd69bb holds the 1.4 top as the build
of dbdb9a6 made it (*Release 1.4: power recovery in the top*). The run built
the partition from its RTL to GDS with its two routed repair rounds and its
views, the ECO on the partition's routed database, the truncating top to GDS
and the rounding top from it by the metal option, and ran sign-off of all four
in release mode.

Every sign-off run passed, and the command exited 2::

    SIGNOFF PASS trellis_core: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS trellis_core_eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS edge_eq: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS edge_eq_eco: 32 passed; not applicable: rebuilt, faults
    == sign-off: release12-partition fail at 04:24:11
    == sign-off failed: release12-partition partition-ties partition-spares top-flat-timing-eco
       top-floorplan-eco top-spares-eco top-ties-eco top-scan-sim-eco top-xcheck-netlist-eco

Cause
-----

``release12-partition`` stopped at once::

    make[2]: *** No rule to make target '/6_final.gds', needed by 'release12-partition'.  Stop.

Its rule in ``tests/checks.mk`` named ``$(ECO_RESULTS)/6_final.gds`` as a
prerequisite. A prerequisite is expanded when make reads the rule, and
``flow/eco/eco.mk``, which sets ``ECO_RESULTS``, is read after
``tests/checks.mk``, so the name came out as ``/6_final.gds``. The sign-off
driver then left out the steps that follow it: the partition's tie and spare
checks, and through them the rounding top's six own checks. The antenna
check of the rounding top does not follow them and passed. 2b4fa97 names the
ECO partition through its target ``eco-layout``, and ``make -p`` of the
corrected Makefile shows no other prerequisite that starts with an empty
folder name.

Steps run by hand from the same build
-------------------------------------

After the run, the skipped checks were run from the same build folder with the
scripts of 6bd69bb: ``tests/release/same_layout.py`` with the arguments of
``release12-partition``, then ``make -k partition-ties partition-spares
top-checks-eco NUM_CORES=4``::

    layout: PASS, 6 files as released
    ties: trellis_core, 654 tie cells holding 4705 pins, largest fanout 8 of 8, farthest 60.8 um of 100 (x + y)
    ties: PASS
    spares: PASS
    flat: func slow setup 0.005 ns hold 0.018 ns       (and PASS in the other five modes and corners)
    [scan] passed, every chain shifts its length in 61 s
    xcheck: 1374 clk and 251 reg_clk cycles sampled, 0 unknown control values
    xcheck: PASS in 22 s

Those are not part of the release run, so this run does not release 1.4.

Figures
-------

Every figure that sign-off compares in release mode equalled the recorded runs
of the build of dbdb9a6 (``runs/signoff.csv``), and ``make targets`` gave the
same counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - trellis_core
     - trellis_core_eco
     - edge_eq
     - edge_eq_eco
   * - setup, slow corner, func (ns)
     - +0.011
     - +0.029
     - +0.005
     - +0.005
   * - hold (ns)
     - +0.042
     - +0.042
     - +0.018
     - +0.018
   * - power on the workload (mW)
     - 25.07
     - 25.137
     - 52.808
     - 52.871
   * - DRC and LVS (deck run times)
     - clean (456 s, 443 s)
     - clean
     - clean (629 s, 566 s)
     - clean (873 s, 768 s)
   * - [frozen] against the truncating top
     -
     -
     -
     - 16 of 16 items
   * - cells as placed
     - 55,505
     - 
     - 23,020 (78,525 in all, 53.64% starting utilization)
     - same cells

The truncating top's own checks, the antenna checks of both tops and
``make targets`` passed within the run.
