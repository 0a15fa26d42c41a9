Release 1.2 power by group, and the rise from release 1.1
=========================================================

Sign-off's power check gives 64.56 mW for the top of release 1.2 on the
sustained workload, of which 25.07 mW is the partition, against 62.05 and
23.89 mW in release 1.1. Both releases have the same RTL, bench, workload
(127,231.7 ns, seed 1), corner (typ_1p20V_25C) and sign-off version (1.6d).
The split below comes from the recorded sign-off runs of the build of 6ef8763
(build/signoff) and from the sign-off folders of the release 1.1 run from a
clean checkout of 72a99d3, whose build folder was kept on the build machine.
Its figures equal
the 72a99d3 rows of runs/signoff.csv to every printed digit, and the digests
of its 41 and 42 source inputs in report.json equal the files of 72a99d3.
Release 1.1 did not have to be rebuilt.

How the figure is made
----------------------

The power check (``signoff help layout``, item power) runs OpenSTA in
OpenROAD on the final database with the typical SPEF, the port loads and
drivers (power/ports.sdc) and the activity of every pin from a zero-delay run
of the workload on the final netlist (activity/activity.tcl). It defines no
clock, and it reads copies of the macro Liberty (power/macro*.lib) whose
clock-to-output arcs are turned into combinational ones. A second session
(power/clocks.tcl) with the mode's constraints lists the groups: a register
(``all_registers -cells``) is sequential, and an instance with an output that
carries a clock is clock. The figure counts every group: clock, sequential,
combinational and macro, with pads at 0. In the top the macro group holds the
12 SRAMs and the partition, which counts with the power of its own run
(report.json: "each trellis_core counts with the 25.07 mW of its own run"),
since the partition's Liberty view has no power data.

OpenSTA's ``report_power`` groups an instance as macro, pad, clock (every
output in the clock network), sequential (a cell with sequential groups) or
combinational, in that order. Clock buffers, inverters and clock gates are
therefore clock, and each flop is sequential, including the internal power
that its clock pin draws on every edge. The switching power of a clock net,
flop clock pins included, counts at its driver in the clock group. The
antenna diodes, which have no output, fall in OpenSTA's clock group with their
leakage alone (about 1 nW). Otherwise both rules give the same instances.

tests/power/power_split.tcl runs two ``sta`` sessions of each level. The
first reads the power check's netlist (layout/final.v, written from the same
database), Liberty, SPEF, port constraints and activity, as its script does.
It gives every instance's power to within 1e-6 mW of power/instances.tsv, so
the totals are the sign-off figures exactly: 39.4908 mW for the top's own
cells plus 25.0699 mW for the partition makes 64.5607 mW, and the partition
25.0699 mW. The second adds the mode's clocks and case analysis, with the
kit's macro Liberty as the clocks session reads it, and gives each instance
its ``report_power`` group, the clock pin's net and driver, the load of each
clock-tree output and ``report_power -instances`` of the spare flops.
tests/power/power_split.py runs both sessions of each level and release (two
at a time), groups the first session's power by the second session's groups
and checks each group against report.json within 1%.

Power by group
--------------

Power in mW; each group holds internal, switching and leakage power.

.. list-table:: edge_eq
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
     - Change
   * - clock (tree buffers and inverters, 4 clock gates)
     - 14.659
     - 15.459
     - +0.800
   * - sequential (registers, spare flops)
     - 10.272
     - 10.796
     - +0.524
   * - combinational
     - 8.994
     - 8.997
     - +0.004
   * - macro, 12 SRAMs
     - 4.239
     - 4.238
     - -0.001
   * - macro, partition (its own run)
     - 23.890
     - 25.070
     - +1.180
   * - total
     - 62.054
     - 64.561
     - +2.507

.. list-table:: trellis_core
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
     - Change
   * - clock (tree buffers and inverters, 52 clock gates)
     - 6.909
     - 7.786
     - +0.876
   * - sequential (registers, spare flops)
     - 7.125
     - 7.420
     - +0.295
   * - combinational
     - 9.856
     - 9.865
     - +0.009
   * - total
     - 23.890
     - 25.070
     - +1.180

Leakage is 0.0065 mW in the top and 0.0112 mW in the partition. In the
session with the mode's clocks, ``report_power`` itself gives the partition's
groups to the figure (25.0700 mW) and the top's clock group to the figure
(15.4594 mW), but 39.342 mW for the top's own cells, 0.38% under the power
check. With the kit's SRAM Liberty, whose ``A_DOUT`` pins have a
``rising_edge`` arc and no sequential group, OpenSTA's activity search never
reaches the SRAM outputs, so their annotated activity is left unused
(``u_raw_1.u_macro/A_DOUT[3] 0.00000e+00 0.000 unknown``). The SRAMs and the
cells that read their outputs, 518 instances, lose 0.149 mW together. The power check's combinational copies of
the arcs avoid this.

The rise by cell kind
---------------------

The second session's groups and the instance names sort each cell into a
kind (spares by their ``spare_`` prefix, buffers outside the tree by the name
that their tool gives them). Power in mW, count in brackets:

.. list-table::
   :header-rows: 1

   * - Kind
     - edge_eq 1.1
     - edge_eq 1.2
     - trellis_core 1.1
     - trellis_core 1.2
   * - clock tree, with clock gates
     - 14.659 (698)
     - 15.459 (707)
     - 6.909 (1,172)
     - 7.786 (1,206)
   * - registers
     - 10.272 (1,920)
     - 10.304 (1,920)
     - 7.125 (3,743)
     - 7.125 (3,743)
   * - spare flops
     - none
     - 0.493 (84)
     - none
     - 0.295 (50)
   * - other spares, diodes included
     - none
     - 0.0001 (924)
     - none
     - 0.0001 (550)
   * - logic
     - 4.438 (15,029)
     - 4.492 (15,029)
     - 7.767 (44,634)
     - 7.779 (44,634)
   * - timing buffers
     - 4.400 (4,020)
     - 4.362 (3,958)
     - 2.056 (4,718)
     - 2.050 (4,671)
   * - hold buffers
     - 0.156 (290)
     - 0.144 (314)
     - 0.033 (99)
     - 0.036 (97)
   * - tie cells
     - 0.00003 (508)
     - 0.00005 (790)
     - 0.0002 (3,605)
     - 0.00004 (654)
   * - antenna diodes outside the spares
     - under 0.000001 (267)
     - under 0.000001 (256)
     - under 0.000001 (59)
     - under 0.000001 (77)
   * - SRAMs
     - 4.239 (12)
     - 4.238 (12)
     -
     -

The clock trees and their loads:

.. list-table::
   :header-rows: 1

   * - Figure
     - edge_eq 1.1
     - edge_eq 1.2
     - trellis_core 1.1
     - trellis_core 1.2
   * - register clock pins (macros included)
     - 1,933
     - 2,017
     - 3,743
     - 3,793
   * - leaf drivers
     - 336
     - 351
     - 615
     - 628
   * - ``sg13g2_buf_16`` in the tree
     - 529
     - 561
     - 975
     - 1,003
   * - internal / switching power (mW)
     - 9.794 / 4.864
     - 10.364 / 5.094
     - 4.865 / 2.043
     - 5.373 / 2.411
   * - load on tree outputs, pins / wire (pF)
     - 15.91 / 12.04
     - 16.73 / 12.35
     - 29.39 / 16.28
     - 30.02 / 17.62

Spare flops
-----------

Every spare flop has its clock and no other pin toggling: its D and scan
inputs are tied and its output is open, so its 5.93 uW on ``clk`` is the
internal power of its clock pin (switching 0, leakage 0.66 nW). The spare
stage gives each flop the clock of its nearest register (flow/spares.tcl), so
``spare_c00_flop`` in the top hangs on a ``reg_clk`` leaf and draws 1.08 uW.
The clock group carries the rest of their cost, at the drivers of their
nets: the switching of each flop's clock pin (2.98 fF) and an even share of
its net's wire. In the top the 84 flops sit on 74 leaf nets shared with
registers. In the partition the 50 flops sit on 16 nets of four loads, and 7
of the drivers serve spare flops alone.

.. list-table::
   :header-rows: 1

   * - Spare flops' power (mW)
     - edge_eq
     - trellis_core
   * - own, in the sequential group
     - 0.493
     - 0.295
   * - clock pins and their share of the wire, in the clock group
     - 0.111
     - 0.209
   * - internal power of leaf drivers that serve spare flops alone
     - none
     - 0.142
   * - in all
     - 0.604
     - 0.645

Cause of the rise
-----------------

The top rose by 2.51 mW: 1.18 mW is the partition's own run, and 1.33 mW the
top's own cells. In both levels the clock tree and the spare flops account
for all but 0.03 mW in the top and 0.01 mW in the partition: 0.80 and
0.49 mW in the top, 0.88 and 0.29 mW in the partition. The activity is not a cause. ``power_split.py`` finds the same
density and duty on every register output and clock pin of both releases
(3,840 pins in the top and 7,486 in the partition), so the registers drew the
same power (+0.03 mW in the top, whose new netlist changed the flops' scan
data inputs and clock slews, and 0.0001 mW less in the partition). The shared tie cells change nothing
measurable, since the 3,605 tie cells of the 1.1 partition drew 0.2 uW in
all. Antenna diodes draw only leakage, and the spare gates and diodes, with
open outputs or no net, 0.1 uW for each level. Logic and buffers moved by
+0.004 and +0.009 mW in all, from the new placement's wire.

The spare flops cost 0.60 mW in the top and 0.65 mW in the partition, as
tabled above. The rest of the clock group's rise, 0.69 mW in the top and
0.53 mW in the partition, is a bigger tree. Both levels were built again from
their synthesis, and the tree builder reached the spare flops on a new
placement. The top's tree has 9 more cells, but 32 more ``sg13g2_buf_16``
in place of smaller ones, 15 more leaf drivers and 0.31 pF more wire. The
partition's has 34 more cells, 28 of them ``sg13g2_buf_16``, and 1.34 pF
(8%) more wire for 1.3% more sinks, because its spare flops stand at a
checkerboard of points away from the registers. These records cannot say how
much of that growth the spare sinks caused and how much the new placement
alone would have. For comparison, release 1.1 built the top's tree again on
the same placement and moved its clock power by +0.048 mW.

A rebuild of release 1.1 would add nothing to this split, since its sign-off
folders hold every instance. It differs from 1.2 in placement as well as in
spares, so it cannot settle the tree's growth either. What would settle it is
the build of 6ef8763 with the spare flops left out of the clusters (the same
synthesis, floorplan, cluster points and tree settings), signed off on the
same workload, with its clock group compared with the one above.

Commands
--------

From the project's checkout, with RELEASE11 the build folder of the release
1.1 run::

    python3 tests/power/power_split.py --release 1.1=$RELEASE11/signoff \
      --release 1.2=build/signoff --out build/power12/split

It ran the eight ``sta`` sessions, two at a time with one thread each, in
1 min 12 s, and ended::

    PASS  edge_eq: 64.5607 mW against sign-off's 64.5607 mW
    PASS  trellis_core: 25.0699 mW against sign-off's 25.0699 mW
    activity: edge_eq, 3840 of 3840 register outputs and clock pins of both releases alike
    activity: trellis_core, 7486 of 7486 register outputs and clock pins of both releases alike
    power split: PASS

``--reuse`` prints the tables again from an earlier run's sessions. With the
top's ``clock_power_mw`` raised by 2% in a copy of its report.json, the
script failed as it should::

    FAIL  edge_eq: clock 15.4594 mW against sign-off's 15.7686 mW
    power split: FAIL, 1 items

Not checked
-----------

The ECO revisions (25.14 and 64.62 mW) were not split. Every figure is the
power check's, at the typical corner, from a zero-delay run, so glitch power
is left out. A spare flop's share of its net's wire is an even share of the
loads, not its own route. The release 1.1 folder is outside the project's
build folder, so its part of these tables cannot be made again once that
folder is removed.
