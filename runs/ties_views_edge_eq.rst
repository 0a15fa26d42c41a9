Release 1.1: the top's tie cells shared, and the partition's views with a clock slew
=====================================================================================

Release 1.0.1 gave every held pin a tie cell of its own, 6,661 of its 82,917
cells as placed, and wrote the partition's Liberty views with an ideal slew on
``clk``. Release 1.1 rebuilds the top alone, from its synthesis, with both
changed. The partition and its ECO are the databases of release 1.0.1.

Tie cells
---------

The tie rule is stated in the specification (*Size*, "Tie cells"): at most 8
pins of one value on a tie cell, each within 100 um (x plus y) of it, no held
pin driven by anything but a tie cell, no tie cell without a load, and an
SRAM's pins tied for each macro and pin edge. ``make ties``
(tests/ties/check_ties.py) measures it on the final databases of the top and
of both partition revisions.

The top keeps the floorplan's per-pin tie cells through global and detailed
placement. A stage after detailed placement (flow/edge_eq/share_ties.tcl,
``POST_DETAIL_PLACE_TCL``) then groups the held pins by value, and an SRAM's
pins also by macro and pin edge. Taking the pins from west to east, the first
free pin picks, among the tie cells within 50 um of it, the one that reaches
the most free pins, and that tie cell takes up to 8 of them, nearest first.
The other tie cells are removed. No cell moves, so nothing needs legalizing::

    share ties: 3056 tie cells before, 508 after (498 shared, 10 on ports), 2548 removed
    share ties: 25 groups, largest fanout 8 of 8, farthest load 50.0 um of 50.0 (x + y)
    share ties: tie cells by fanout: 1 29 2 17 3 29 4 58 5 63 6 16 7 35 8 251

The ten tie cells that drive ``reg_rdata`` ports keep them alone. The top's
global placement is the same as in release 1.0.1, cell for cell, since the
views' new slew does not reach it and the synthesized netlist and floorplan
are byte for byte the same. Its detailed placement is the same but for the
2,548 tie cells removed (compared by instance name and location on the
databases of the release run of 6d8c7e1).

``make ties`` on the final databases::

    ties: edge_eq, 508 tie cells holding 3056 pins (1626 on macros), largest fanout 8 of 8, farthest 60.0 um of 100 (x + y), smallest gate 0.1201 um2
    ties: trellis_core, 3605 tie cells holding 3605 pins (0 on macros), largest fanout 1 of 8, farthest 123.5 um of 100 (x + y), smallest gate 0.3276 um2
    ties: trellis_core_eco, 3606 tie cells holding 3608 pins (0 on macros), largest fanout 3 of 8, farthest 123.5 um of 100 (x + y), smallest gate 0.2132 um2

The farthest load of the top lies 60.0 um from its tie cell, although the
stage kept every load within 50 um. Later repairs moved the loads as they
legalized new and resized cells. The ECO's own tie cell (``eco_soft_10``, the
``u_zero`` of the patch) drives 3 quantizer pins, the farthest 44.8 um away,
within the rule.

The frozen partition does not meet the rule as it stands. Global placement
drew two of its per-pin tie cells 123.5 um and 111.6 um away from their flops
(``u_soft.winner_q[13]`` and ``[11]``). Both hold one ``RESET_B`` gate of
0.3276 um2, so even those distances keep the ratio under 80, and the check
lists them by name as the two exceptions of both partition revisions. It
fails if either is gone or meets the rule, so that the exceptions are removed
at the partition's next base change.

The partition's views with a clock slew
---------------------------------------

Every arc from ``clk`` in a Liberty view holds the clock slew of the session
that wrote it. flow/trellis_core/views.mk now sets the slew at the partition's
clock pin for each corner, and the views in the flow, the ECO partition's
views and the hand-off's Liberty use it. The values give the partition's tree
root the slew that flat timing of release 1.0.1 gave it::

    views: clock slew 0.053 ns at delaybuf_24_clk/A with 0.046 ns at the pin
    views: clock slew 0.095 ns at clkbuf_0_clk/A with 0.046 ns at the pin

.. list-table::
   :header-rows: 1

   * - Corner
     - Setting at the pin (ns)
     - Views' slew at ``clkbuf_0_clk/A`` (ns)
     - Flat timing of 1.0.1 there (ns)
   * - slow
     - 0.046
     - 0.0950
     - 0.0949
   * - typical
     - 0.030
     - 0.0764
     - 0.0760
   * - fast
     - 0.021
     - 0.0650
     - 0.0651

The mean clock arrival that the views record for the top's trunk, written
with the trunk's buffer driving the pin, is unchanged (1.770 ns slow), and so
are the abstract and the area file. ``tests/flat/boundary_arcs.tcl`` linked
the top of release 1.0.1, and then the rebuilt top, with the partition's view
or with its netlist in place and compared the late arrival at the first top
load of each of the 24 partition outputs (view minus netlist):

.. list-table::
   :header-rows: 1

   * - Views
     - Slow, mean (range) in ns
     - Fast, mean (range) in ns
   * - release 1.0.1, ideal clock slew
     - -0.023 (-0.028 to -0.005)
     - -0.007 (-0.008 to -0.001)
   * - release 1.1, slew set
     - +0.005 (+0.001 to +0.024)
     - +0.002 (+0.001 to +0.008)
   * - release 1.1, slew set, on the rebuilt top
     - +0.005 (+0.001 to +0.023)
     - +0.002 (+0.000 to +0.008)

The views now read the outputs slightly late, which is pessimistic for the
top's setup and optimistic for its hold by up to 8 ps at the fast corner.
Flat timing times the partition's netlist and covers both.

Flat timing now also checks the setting against the built top. The pin is
hierarchical there, so the tree root's slew stands for it, less the share of
the partition's own wire as the views' session timed it. On the top of 1.0.1::

    flat: partition clock slew at clkbuf_0_clk/A 0.095 ns, in the views 0.095 ns
    flat: partition clock pin slew 0.046 ns, setting 0.046 ns (views written with 0.046), tolerance 0.010 ns, met

The near load of the pin, the first buffer of a delay chain, reads 0.064 ns in
flat timing and 0.053 ns in the views, since the views' session drives the pin
as an ideal ramp while the top drives it through a wire. The root drives every
subtree, so the setting follows the root.

The top rebuilt
---------------

The views' content changed, so ``make edge_eq-closure`` built the top again
from its synthesis at 8 threads. Synthesis and floorplan gave the same files
as in release 1.0.1, and so did global placement (above). The clock tree's
balance then gave the partition's feed no delay buffer, where release 1.0.1
gave it one::

    clock balance: partition      1 registers, mean arrival 2.347 ns slow, 1.056 ns fast
    clock balance: round 1, west 0.292 ns early, 1 delay buffers
    ...
    clock balance: partition      1 registers, mean arrival 2.347 ns slow, 1.056 ns fast

In release 1.0.1 the partition's feed stood 0.152 ns before the latest feed
and got one buffer (``round 1, partition 0.152 ns early, 1 delay buffers``).
Here the latest feed (north-west) arrives 6 ps earlier and the partition's
stands 0.146 ns before it, under the balance's step of 0.15 ns. Global route
had no overflow (``Total 1048311 262249 25.02% 0 / 0 / 0``), its repair left
+0.002 ns of setup on the flow's estimate and inserted 64 hold buffers, and
the antenna repair found no violation after it. The first detailed route ended
with no violation.

The timing repair of the routed database then ran its two rounds. The first
started at -0.54 ns of setup and -0.10 ns of hold on the flow's extraction,
changed 237 cells and routed them incrementally without overflow
(``Total 797228 6935 0.87% 0 / 0 / 0``). The second started at +0.09 ns and
+0.03 ns and changed 36 cells. Each detailed route, and each route after the
flow's antenna repair, ended with no violation.

The first build of this top failed sign-off's fanout check, once in each mode
and corner::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst eco_electrical_013631/X 10 (at most 8)

The routed repair had given each of the ten loads of ``place10901`` a buffer
for slew, and then put one buffer beside the driver, which was over its
capacitance limit, that took all ten. flow/timing_eco.tcl now gives such a
driver one buffer for each eight loads (``eco: buffered place10901/X with 2
buffers of at most 8 loads``). The partition's own repair buffered no pin
(``eco: 0 pins within 5% of their slew or capacitance limit buffered``), so
its closure is unchanged by this, and its stamp was renewed by hand in the
working build. The release run built the partition again from a clean
checkout.

Sign-off of the rebuilt top, recorded with ``--record`` (49fb7a0 with the
build described here), gave SIGNOFF PASS with 30 checks in both revisions,
and the ECO partition's recorded run passed with its rows unchanged.

Before and after
----------------

Release 1.0.1 is the release run of 6d8c7e1 and the recorded runs that it was
compared with. Release 1.1 is the recorded sign-off runs of the top of
49fb7a0, the own checks of the same build, and ``make targets``. The partition
and the ECO partition are the same in both, so their figures are not
repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
   * - tie cells of the top, largest fanout, farthest load
     - 3,056, 1, 72.8 um
     - 508, 8, 60.0 um
   * - tie cells of the partition, largest fanout, farthest load
     - 3,605, 1, 123.5 um
     - same
   * - tie cells of the ECO partition, largest fanout, farthest load
     - 3,606, 3, 123.5 um
     - same
   * - top cells as placed: logic, flops, clock gates
     - 15,029, 1,920, 4
     - 15,029, 1,920, 4
   * - top cells as placed: tie cells, timing buffers, clock-tree cells, hold buffers
     - 3,056, 3,992, 687, 258
     - 508, 4,020, 694, 290
   * - top cells as placed, in all (partition 57,971)
     - 24,946
     - 22,465
   * - top standard-cell area, ``make targets`` kinds (um2)
     - 359,035
     - 341,771
   * - top cell area in sign-off, antenna diodes included (um2)
     - 360,391
     - 343,225
   * - antenna diodes in the top
     - 249
     - 267
   * - power on the sustained workload, base (mW)
     - 61.97
     - 62.05
   * - power, ECO revision (mW)
     - 62.03
     - 62.11
   * - leakage in sign-off's power corner (mW)
     - 0.0064
     - 0.0062
   * - starting utilization as stated, no tie cell
     - 52.74%
     - 52.74%
   * - starting utilization, every cell counted
     - 54.35%
     - 53.74%
   * - setup, func slow, typical, fast (ns)
     - +0.181, +1.075, +1.491
     - +0.182, +1.074, +1.494
   * - setup, shift slow, typical, fast (ns)
     - +2.940, +4.141, +4.834
     - +3.024, +4.187, +4.860
   * - hold, func slow, typical, fast (ns)
     - +0.102, +0.059, +0.028
     - +0.104, +0.061, +0.020
   * - hold, shift slow, typical, fast (ns)
     - +0.102, +0.059, +0.028
     - +0.104, +0.061, +0.020
   * - flat timing, setup slow and hold fast, base (ns)
     - +0.047, +0.028
     - +0.047, +0.020
   * - flat timing, setup slow and hold fast, ECO (ns)
     - +0.049, +0.028
     - +0.049, +0.020
   * - skew at port registers (ns)
     - 0.266
     - 0.250
   * - boundary skew, partition minus top, slow and fast (ns)
     - +0.122, +0.070
     - -0.029, +0.009
   * - boundary skew, ECO revision (ns)
     - +0.125, +0.071
     - -0.027, +0.010
   * - IR drop of the top, VDD and VSS
     - 0.160% (1.92 mV), 0.137% (1.65 mV)
     - 0.160% (1.92 mV), 0.121% (1.45 mV)
   * - routed wire of the top (m)
     - 1.908
     - 1.881
   * - strict antenna check, worst gate
     - none over 200
     - 200.5, in both revisions

The run time of each stage of the top comes from the stage stamps of the two
release runs, in which the ECO partition's build and sign-off ran beside the
top at 8 threads each:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0.1 (min)
     - 1.1 (min)
   * - reading and synthesis
     - 0.6
     - 0.6
   * - floorplan, macros and grid
     - 0.8
     - 0.8
   * - global placement
     - 2.9
     - 2.9
   * - detailed placement (and tie sharing in 1.1)
     - 0.6
     - 0.7
   * - clock tree
     - 0.6
     - 0.7
   * - global route with antenna repair
     - 2.5
     - 5.1
   * - detailed route and fill
     - 11.3
     - 12.3
   * - final report
     - 1.2
     - 1.5
   * - timing repair of the routed database, two rounds, and GDS
     - 27.9
     - 31.0

The global route took twice as long in 1.1 because the ECO partition's
detailed route ran beside it at that time.

Three figures got worse. Hold at the fast corner fell from +0.028 to
+0.020 ns, in the top's sign-off and in flat timing alike. Both releases end
on an SRAM data input that the flow's repair holds to its margin of 0.03 ns
on its own extraction: ``u_white_1.u_macro`` from ``u_whitener.held_data[25]``
in 1.0.1, and ``u_estq_0.u_macro`` from ``u_est_rx.queue_write_data[49]``
here. Sign-off reads such paths up to 10 ps below the flow's margin, and the
new routing put a different path at that edge. Power rose by 0.08 mW (0.14%):
clock power by 0.048 mW and combinational power by 0.041 mW, from the 7 more
clock-tree cells, 32 more hold buffers and 28 more timing buffers of the new
repairs, while the removed tie cells draw almost nothing. One gate of the top
reads a ratio of 200.5 in the strict antenna check (``place11909/A``, a
buffer whose input net ``net11904`` runs on Metal4 from ``place11910``)::

    antenna: stands ratio  200.5  Ant.b_Metal4     gate at (651.25, 968.33) um
    antenna: stands ratio  200.5  Ant.b_Metal4     gate at (651.25, 970.13) um
    antenna: PASS, worst ratio 200.5, at most 220

The check passes, since a ratio up to 220 may stand, but release 1.0.1 had no
gate over 200. The flow's antenna repair judges ordinary gates at the rule's
200 with no margin, and this net of the new routing ends just over it in the
drawn shapes. Judging every gate to 190, as the SRAM inputs are, would need
the top's route again; it is listed as open.

The boundary skew got better by chance. The partition's feed lost its delay
buffer (above), so the partition's boundary registers moved 0.15 ns earlier,
close to the top's. The balance still aims at the feeds' mean arrivals and
not at the boundary registers.

What failed on the way
----------------------

- The first views run stopped at ``get_nets -of_objects [get_ports clk]``
  (STA-0100, unsupported object type Port). The views now find the clock net
  through the database's port.
- The first sharing stage stopped on ``::env(TIEHI_CELL_AND_PORT)``, which the
  detailed placement step erases with the other settings of earlier stages.
  The stage now gets the cells as ``TIE_HIGH_CELL`` and ``TIE_LOW_CELL``.
- The first build of the top failed sign-off's fanout check (above).
- An edit of flow/timing_eco.tcl was saved while a make that read it was
  running, and that make's repair stopped on a half-written line
  (``invalid command name "ord::dbn"``). The repair was started again once
  the file was whole.

ECO stages
----------

flow/eco/eco.mk now runs each step of the ECO when the hash of its repository
files, settings, the partition's sign-off parasitics or the frozen partition's
final files changes, as the levels' stages do. The first build after the
change built the ECO once more. Its final database, netlist and list of
changed cells are byte for byte those of release 1.0.1, and its GDS differs
only in the stream's dates. A second ``make eco-layout`` ran no step, and
neither did ``make eco-layout eco-views eco-top-gds`` after every file of the
checkout had been given a new date, as a new checkout gives them.
