Top global route, first attempt
===============================

The top was taken through its clock tree and into global routing with
``make edge_eq-grt`` at 4 threads, with the partition's views from its clock
tree database. After the tree and repair, setup was -0.15 ns and hold
-0.13 ns at the top's own registers. Global routing did not converge: after
its 30 extra iterations it was still disabling non-default rules on the clock
nets to free tracks, an hour into the step, and the run was stopped.

The last congestion report (iteration 25) held 17,766 overflowing global
cells, 7,766 horizontal and 10,000 vertical. Counted in 200 um squares, they
lie over the partition and east of it::

    y \ x   0     200   400   600   800  1000  1200  1400  1600  1800  2000
    1200    0     0     0    43    72   108   214   347   248     0     0
    1000  173   185   178   434   417   482   491   550   256     0     0
     800  187   175   215   481   646   702   719   668   483   201    51
     600    9    13    15   333   576   632   636   606   338     5     2
     400  260   254   300   440   514   570   564   547   327    44    17
     200   99   113   122   321   265   298   285   251   118     0     0

The nets with the most overflow join the partition's table pins on its west
edge (x = 687 um) to drivers at x = 1810 to 1890 um, east of it. The
whitening unit, which loads the tables, was placed largely east of the
partition: the column that the floorplan leaves it between the raw-burst
macros (x up to 607 um) and the partition (from x = 687 um) is 80 um wide,
too narrow for its 1,073 flops and its multipliers. Every table net then
crosses the partition, which obstructs Metal2 to Metal5, and the clock
tree's leaf nets follow.

Fix to make next: give the whitening unit a region of its own west of the
partition, sized from its placed area, by moving the partition east or
shrinking its density margin, and fence the whitening cells into it. The top
is not routed until then.

Second floorplan
----------------

Trial placements of the top, each judged by a global route of 15 iterations
on its placed database (clock net left out), gave:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflowing global cells
     - Whitening registers east of the partition
   * - first (partition centred, soft macros mid-east)
     - 17,766 (full route, stopped)
     - 323 of 1,998
   * - whitened macros beside the estimate queues, pins moved
     - not routed
     - 454
   * - same, the west units held in a placement region
     - over 20,000 (the report stops at 20,000)
     - 0
   * - soft macros in the east corners, with the region
     - not routed (placement diverged, GPL-0307)
     - 
   * - soft macros in the east corners, no region, west band 265 um
       (f96025f)
     - 775
     - 0
   * - rows by antenna, partition on the routing grid, west band 298 um,
       no wider rule on the top's clock nets (987f796)
     - 416
     - 0

Global placement starts every cell at the core's centre, inside the
partition, and spreads them out of it to either side, so a unit whose pins
pull both ways can leave on the wrong side. A placement region for the west
units kept them west but made the placer diverge, and was dropped once the
soft macros moved into the corners: the east column that they had taken
(237 um) went to the west band, and the whitening unit then stayed west
without help.

The full global route of f96025f fell from 9,072 to 2,719 and 1,505
overflowing cells after 5, 10 and 15 iterations, all west of x = 1000 um and
below y = 620 um, and then spent its extra rounds taking the wider rule off
the whitening unit's gated clock nets one at a time, so it was stopped. The
nets left in overflow cross the lower raw macros vertically, for example::

    NET net12720: u_raw_1.u_macro/A_DIN[6](80,614) u_raw_0.u_macro/A_DIN[6](80,336) hold12726/X(84,636)

The burst receiver in the middle channel writes ``raw_0``, whose pins face the
lowest channel, and the whitening unit reads it there. A raw macro blocks
Metal2 to Metal4, so those nets can only go round through the band west of the
partition. The band was widened to 298 um, and the clock nets no longer take
a wider rule.

Global route with more Metal2 tracks
------------------------------------

The first full global route of 987f796 ended with 352 overflowing global
cells, 334 of them on Metal4 over ``raw_1``, and stopped on GRT-0116. With
the top's Metal2 adjustment at 0.45 in place of 0.65 (3bc4f96) the route had
none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          1008840        278198           27.58%             0 /  0 /  0

The repair that the flow runs on the global routes then found the top's hold
far worse than after the tree on placement wires (-0.14 ns)::

           0 |       0 |       0 |            0 |    +0.0% |  -1.415 | -715.104 | u_burst_seq.stg_z[13]$_DFFE_PN0P_/D
         210 |      13 |     591 |            0 |    +0.5% |  -1.073 | -502.618 | u_burst_seq.white_capture[56]$_DFF_P_/SCD

After 210 rounds and 591 hold buffers it was stuck at -1.073 ns on a scan
shift path into the sequencer's capture registers, and the run was stopped.
The worst path before routing already showed the cause: the soft-value output
register ``u_soft_tx.soft_valid`` is clocked at 2.41 ns at the fast corner,
against a mean arrival of 1.43 ns, so the tree's branches differ by about
1 ns, and shift paths between registers on early and late branches cannot be
repaired with delay cells alone. The top's clock tree, not its routing, is
the open item: the gated branches must be balanced against the free ones,
and the port registers held near the mean.
