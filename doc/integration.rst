Chip integration
================

``edge_eq`` is delivered as a hard macro for IHP SG13G2, 2064.48 x 1489.32 um.
It contains its 12 SRAM macros, its clock trees, its scan chains and its power
grid up to TopMetal1, and the trellis partition ``trellis_core`` as a hardened
block of its own. You place it as one macro, feed its supply through
TopMetal2, and time it at the chip level from its Liberty views. Every signal
is named and specified at the ports in the interface specification
(*Fomalhaut-EQ interface*).

Revisions
---------

Two revisions are delivered in each release. They differ in how
``trellis_core`` quantizes the soft values and, from release 1.3 on, in the
design version that your host reads in ID bits 15:8 (register 0x00).

.. list-table::
   :header-rows: 1

   * - Revision
     - Soft values
     - Design version
     - Use it with
   * - ``base``
     - shifted right by SOFT_SHIFT, truncated toward minus infinity, saturated
       to 5 bits
     - 0x02
     - the decoder's current revision
   * - ``eco``
     - shifted right by SOFT_SHIFT, rounded to nearest with ties away from
       zero, saturated to 5 bits
     - 0x03
     - a decoder revision that expects rounding

The decoder's current revision expects truncation, so you must integrate the
base revision until the decoder team releases its rounding revision. The eco
revision's partition is a functional ECO on the partition's routed database,
with the SRAM placement, power grid and clock tree frozen. Each revision's
``recursion_slack.txt`` states the verdict of the partition's sign-off run
that its views come from.

Release 1.4
~~~~~~~~~~~

Release 1.4 is a new build of the top for lower power. It gates the clock of
the register banks that load rarely and sizes the clock tree's buffers to
their loads (specification, *Power* and *Clocking*). The function seen at
the ports and registers is that of release 1.3, SOFT_STALL included
(interface specification, *SOFT_STALL*). The design version names that
function, so it stays 0x02 in ``base`` and 0x03 in ``eco``, as in release
1.3, and a host that checks it needs no change. The partition and its ECO
revision are those of release 1.2, byte for byte. The top keeps the outline
fixed at RTL freeze, and its macros, pins and power grid are placed by the
same scripts as before.

The rounding top is made from the truncating top's final database by a metal
option. The pins that read bit 8 of the design version move from a tie-low
cell to a tie-high cell in Metal1, Via1 and Metal2, and every layer from Via2
up is held (specification, *Metal option of the design version*). An eco
order therefore differs from the base order of the same release only in the
masks that ``changed_masks.txt`` of its hand-off lists, at most Metal1, Via1
and Metal2, and in the merged partition. The hand-off stops when any other
layer or cell differs.

Each revision has a top database, netlist, parasitics, timing views and GDS
of its own. Only the abstract's pins and obstructions are the same in both.
Hand off and time each revision with its own files.

Release 1.4 is not yet released. On its build of dbdb9a6 both tops gave
SIGNOFF PASS in recorded runs, at 52.81 mW (truncating) and 52.87 mW
(rounding) against the goal of 58.0 mW.

Earlier releases
~~~~~~~~~~~~~~~~

Release 1.3 (commit 11d69ee) changed the 1.2 top of each revision in metal
only, with spare cells, on the base layers of release 1.2. Its revisions
``base13`` and ``eco13`` added SOFT_STALL and the design versions 0x02 and
0x03, and changed seven masks (Metal1 to Metal4 and Via1 to Via3) against the
1.2 order of the same revision. The SOFT_STALL register was the spare flop of
``spare_c47``, stitched into chain 7 in metal (run record *Release 1.3: a
metal-only revision of the top on the 1.2 base layers*). Both 1.3 tops passed
sign-off in release mode (run record *Release 1.3 sign-off from a clean
checkout, 11d69ee*).

Both revisions of release 1.2 (336ac4c) read 0x01 and can be told apart only
by their soft values. Their top database, netlist, abstract and parasitics
are the same, and only the merged GDS and the timing views differ (run
record *Release 1.2 sign-off from a clean checkout, 336ac4c*). Release 1.1
(72a99d3) and release 1.0.1 (6d8c7e1) have run records of their own.

Hand-off views
--------------

``make handoff`` writes both revisions of release 1.4, and
``make handoff-base`` and ``make handoff-eco`` write one each. The views
land in ``build/handoff/REVISION``, with a folder for each level. The rule
builds no layout. It takes each level's final database as its last sign-off
run judged it, and it stops when the database or the GDS is not the file that
the run recorded as its own database or GDS. Run ``make signoff`` first,
which signs off both revisions. Every OpenROAD session of the hand-off is
single-threaded, and ``make -j2 handoff`` runs two at a time. The hand-offs
of releases 1.3 and 1.2 are written from checkouts of their own commits.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - final layout, merged with the standard cells, the SRAMs and, for
       ``edge_eq``, the revision's partition
   * - ``LEVEL.v``
     - final netlist, without supply ports, fill or antenna cells
   * - ``LEVEL.lef``
     - abstract: outline, signal pins, supply pins, and every layer that the
       level uses obstructed over the whole outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing view of one corner
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the parasitics that sign-off extracted and timed at that corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, stand-alone
   * - ``LEVEL_spares.csv``
     - every spare cell of the level with its cell, the place of its lower
       left corner in um, its orientation and the revision whose change uses
       it, which is empty for every spare in release 1.4
   * - ``recursion_slack.txt``
     - the worst path of each of the loop's three cycles at the slow corner,
       generated from the partition's sign-off
   * - ``changed_masks.txt``
     - eco revision only: the layers whose masks differ from the base
       revision's top GDS, with each file's merged partition set aside,
       written by ``tests/release/mask_diff.py``
   * - ``SHA256SUMS``
     - checksums of every file above
   * - ``logs/``
     - the log of every session, and the slacks that each constraint check
       compared

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

Each timing view is written by OpenSTA's ``write_timing_model`` from the
final database and that corner's sign-off parasitics, in a session of its
own. The views are written from the functional constraints with ``scan_en``
left free, so one view holds the arcs of both modes. The model writer sets
port delays, port loads and derates aside, so the arcs carry no OCV derate.
You apply your chip's own derates. The block itself was signed off with 5%
OCV and 0.22 ns of setup uncertainty.

The project's own constraints place every port budget at the register nearest
the mean clock arrival, which a function of the sign-off tool finds on the
layout. You do not have that tool, so each hand-off SDC is written by the
timer after the original constraints have been read on the final database
with its tree and the sign-off parasitics of all three corners. The budgets
then appear as plain numbers with ``-reference_pin`` on that register's clock
pin, one register for every corner. The SDC names instance pins of the
delivered netlist and must only be used with it. Every written SDC is read
back into a fresh session without that function, and it is handed off only when
the worst setup and hold slack of every corner, and the worst slack through
every port, agree with those of the original constraints within 0.1 ps. The
check fails when one port delay is changed by 0.1 ns. Because the register is
chosen for all corners at once, the typical and fast slacks of port paths can
differ from the sign-off run, which picks one for each corner, by a few
picoseconds.

Placing the block
-----------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, and the
block's signals route on Metal2 to Metal5. TopMetal2 is left free for your
supply. Place the block in R0, MX, MY or R180, so that its TopMetal1 stripes
stay vertical and your horizontal TopMetal2 straps cross them. The pins sit
in the gaps between the SRAM macros at the die edge, each 1.0 um deep:

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Layer
     - Span along the edge (um)
     - Pins
   * - estimate link
     - west
     - Metal3
     - y 75.7 to 336.6
     - 67
   * - burst link
     - west
     - Metal3
     - y 614.2 to 875.1
     - 51
   * - soft-value link
     - east
     - Metal3
     - y 694.7 to 794.7
     - 18
   * - register port with ``reg_clk`` and ``reg_rst_n``
     - north
     - Metal4
     - x 1707.8 to 1817.6
     - 75
   * - ``clk``, ``rst_n``, test and scan
     - south
     - Metal4
     - x 1707.8 to 1817.6
     - 22

The spans are those that the top's pin placement (``flow/edge_eq/pins.tcl``)
printed in the builds of 7ec5ec5, 03cc23e and b3c6d53, on the outline fixed
at RTL freeze. The
abstract gives every pin's exact shape.

Power
-----

The block's supply pins are its TopMetal1 stripes, 2.2 um wide, vertical and
75.6 um apart for each net. In the abstract of 7ec5ec5 the left edges of the
VSS stripes start at x 16.84 um and those of the VDD stripes at x 54.64 um,
and a core ring adds one stripe of each net near the west and east edges.
Over the partition the stripes belong to the partition, so the abstract gives
them as pins only north and south of it. Run your TopMetal2 straps
horizontally across the block and drop TopVia2 onto every stripe that they
cross. Draw nothing on TopMetal1 over the block.

The statement of work limits static IR drop to 3% of the supply for each
rail, inside the block, from its TopMetal1 pins. The architecture shares it
as 1% for the top and 2% for the partition. The drop of your own grid to the
block's pins comes on top of it. Sign-off measured these figures at 1.2 V with
ideal supplies at the pins, on the power of the sustained workload (62.1 mW
for the block, 23.9 mW of it in the partition):

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - ``edge_eq``, top level
     - 1%
     - 0.160% (1.92 mV)
     - 0.121% (1.45 mV)
   * - ``trellis_core``
     - 2%
     - 0.063% (0.75 mV)
     - 0.069% (0.83 mV)

The figures come from both levels' sign-off runs of the layouts of release
1.1, and the eco revision's are the same. The top's run draws
the partition's power through the partition's pins, so the two drops add up to
at most 0.23% of the supply anywhere in the block.

On the sustained workload at the typical corner the block drew 64.58 mW in
the truncating and 64.64 mW in the rounding revision of release 1.3, of which
the partition drew 25.07 and 25.14 mW. Release 1.4 must stay at 58.0 mW or
less in each revision, and its figures are given under *Release 1.4*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Side
     - Use
   * - ``clk``
     - south
     - 7.30 ns (137 MHz) in func, 50 ns (20 MHz) in shift
   * - ``reg_clk``
     - north
     - 40 ns (25 MHz) in func, 50 ns in shift, asynchronous to ``clk``
   * - ``rst_n``
     - south
     - reset of the ``clk`` domain, active low
   * - ``reg_rst_n``
     - north
     - reset of the ``reg_clk`` domain, active low

Both clocks have their own trees inside the block. Every port budget counts
from the mean clock arrival at the block's registers, so balance your tree to
that arrival behind each clock pin. In the top's sign-off of release 1.1 it was
2.240 ns (slow), 1.426 ns (typical) and 0.983 ns (fast) for ``clk``, and
0.335 ns, 0.212 ns and 0.143 ns for ``reg_clk``. The tree of
the top changes when the partition's views change, and release 1.4 sizes its
buffers to their loads, so take the figures of your delivery from its
constraint logs (``logs/edge_eq_func_write.log``), which print the mean at
each corner.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain, and each must stay low for at least 200 ns.
The block times only the wire from each reset pin to its synchronizer, within
6.0 ns. ``test_mode`` bypasses both synchronizers and must be 0 in functional
operation.

Scan
----

The block has nine chains, from ``scan_in[c]`` to ``scan_out[c]``, one bit on
every rising edge of the chain's clock. Connect them to your tester's scan
ports like any other chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in release 1.2
     - Flops in release 1.3
   * - 0 to 6
     - ``clk``
     - 702 each
     - 702 each
   * - 7
     - ``clk``
     - 701
     - 702, with the SOFT_STALL register
   * - 8
     - ``reg_clk``
     - 48
     - 48

Chains 0 to 7 run through the partition. To shift, hold ``test_mode`` and
``scan_en`` at 1 and both resets at 1, and run both clocks at 20 MHz. Every
clock gate of the block takes its test enable from ``scan_en``, so every
register shifts. The chain lengths come from the shift simulation of the
final netlists (run records *Release 1.1 sign-off from a clean checkout,
72a99d3* and *Release 1.3: a metal-only revision of the top on the 1.2 base
layers*).

In release 1.4 the SOFT_STALL register is part of the RTL, and the flow
stitches it by location like any other flop. The ``clk`` chains hold 5,616
flops in all, one more than in release 1.2, and chain 8 holds the same 48
``reg_clk`` flops. Each ``clk`` chain holds 702 flops in the 1.4 final
netlists of 84e3eca.

Port budgets
------------

The hand-off SDC holds these budgets. Each is the time outside the block,
from the clock edge at the block's mean register arrival, and the minimum of
every input and output delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - burst link
     - ``burst_valid``, ``burst_last``, ``burst_data``, ``burst_ready``
     - ``clk``
     - 2.9
     - 2.9
   * - estimate link
     - ``est_valid``, ``est_last``, ``est_data``, ``est_ready``
     - ``clk``
     - 3.3
     - 3.3
   * - soft-value link
     - ``soft_ready``, ``soft_valid``, ``soft_data``
     - ``clk``
     - 4.75
     - 4.75
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 20.0
     - 20.0
   * - scan chains 0 to 7, in func
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 3.65
     - 3.65
   * - scan chain 8, in func
     - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 20.0
     - 20.0
   * - every port, in shift
     - all but the clocks
     - its domain's clock
     - 10.0
     - 10.0

``soft_ready`` is the one input that is not registered at its pin. It reaches
only the enable of the ``soft_valid`` register and the enable of the clock
gate of the soft-value output register, and the link leaves 7.30 - 4.75 -
0.22 = 2.33 ns inside the block. On the gate's path that time also covers the
gate's setup, since the gate is clocked ahead of the output registers. Paths
between ``clk`` and ``reg_clk`` are bounded to 6.0 ns for setup and have no
hold check, because the register handshake holds its words stable across the
crossing.

The partition in the top
------------------------

``u_trellis`` measures 1054.08 x 1065.96 um and is placed in R0 at
(901.92, 211.68) um in the top's final databases of 03cc23e, b3c6d53,
6d8c7e1 and 72a99d3. The SRAM rows
stand north and south of it, and bands of about 82 um between them carry the
capture registers (specification, *Floorplan*). Every data and control
signal across its boundary is registered on both sides, and only ``clk``,
``rst_sync_n``, ``scan_en`` and ``test_mode`` cross it unregistered. No net of
the top crosses the partition, and the top's TopMetal1 stripes run on through
its own supply pins.

You need the partition's views only to time the block flat or to rebuild the
top. The partition's Liberty views are written with the slew that the top's
clock trunk gives its clock pin (0.046 ns slow, 0.030 ns typical and
0.021 ns fast, specification *Clocking*), since every arc from ``clk`` keeps
the clock slew of the session that wrote it. To time both netlists flat, read the standard-cell and SRAM libraries
of one corner, link ``edge_eq.v`` with ``trellis_core.v``, read
``edge_eq_CORNER.spef`` and then ``trellis_core_CORNER.spef`` with
``-path u_trellis``, and read ``edge_eq_func.sdc`` or ``edge_eq_shift.sdc``.
The partition's own SDC gives its boundary budget of 3.5 ns on either side of
its pins (and 10 ns in shift), which is only meaningful for the partition
timed alone.

Recursion slack
---------------

The trellis recursion closes in three cycles: state feedback to branch
error, branch error to branch metric, and candidate metrics to the next
state's feedback. ``recursion_slack.txt`` gives the worst path of each cycle
from the partition's sign-off, with the session checked against sign-off's
own worst setup slack. The delivered partition's final slack is +0.146 ns
in the first cycle, +0.307 ns in the second and +0.011 ns in the third in the
base revision, and +0.140 ns, +0.304 ns and +0.044 ns in the eco revision.
In the base revision the third cycle's +0.011 ns is also the slack that the
partition's sign-off reads at the slow corner.

Spare cells
-----------

Both levels contain clusters of spare cells for a later change in metal
only. A cluster holds two-input NAND and NOR gates, inverters, an a21oi, an
o21ai, an XOR, a two-input multiplexer, a buffer, a scan flop with reset
(``sg13g2_sdfrbpq_1``) and two antenna diodes (``sg13g2_antennanp``), as the
specification lists them (*Spare cells*). Every standard cell of a level
lies within 150 um (x plus y) of a cluster's centre. A spare's name begins
with ``spare_`` and then names its cluster (``spare_c07_nand2``).
``LEVEL_spares.csv`` in each level's folder of the hand-off lists every spare
of the level. The partition's list is in the partition's own coordinates, so
you add the partition's place in the top (see *The partition in the top*) to
find a partition spare in the top's layout.

As delivered, the gate inputs and the flop's ``D``, ``SCD`` and ``SCE`` are
tied low and its ``RESET_B`` high through shared tie cells. Every output is
open and every diode is unconnected. A metal-only change on these layouts
must keep to these rules:

- It connects a spare's pins by metal and vias alone, and it leaves every
  base layer as it is.
- It cuts each spare input that it uses from its tie net, which frees that
  pin of the tie cell. An inverter or buffer whose output gets a load must
  not keep its input on a tie net, because it would then hand the constant
  on, which the tie rule forbids. A tie cell whose last load is freed stays
  in place without a load, since the change cannot remove it. The tie rule
  allows that in a revision made by a metal-only change, and the tie check
  then needs the base revision's database beside the changed one
  (``--base``, see *Tie cells* in the specification).
- It leaves every FIRM cell where it stands, the spares included, because
  their places are those of the list and of the base layers.
- It protects the gates of its rerouted nets with the clusters' diodes. A
  metal-only change cannot add a diode, and fill takes the free sites.
- It can use the spare flop as a register on ``clk``, whose tree already
  clocks it on an ungated branch. The flop is outside the scan chains, so
  the change stitches a flop that it uses into the nearest ``clk`` chain in
  metal, and that chain grows by one.

The gates and diodes carry dont_touch in the databases and the flops carry
none. The database refuses to reconnect a dont_touch cell, so a change made
with OpenROAD clears dont_touch on each spare that it uses before it
reconnects it.

Release 1.4 uses no spare in either revision, so every cluster of both
levels keeps all 12 of its spares. The flop of ``spare_c00`` is clocked by
``reg_clk`` (specification, *Spare cells*). Release 1.3 used 24 spares of the
top in ``base13`` and 22 in ``eco13``, all in five clusters, and the spare
lists of its hand-off mark them.

What the hand-off does not check
--------------------------------

The top's timing views have not been compared with flat timing of the
netlists as a whole. The partition's views were, on the top of release 1.0.1:
with the clock slew set, their output arcs read from 1 to 24 ps late at the
slow corner against the partition's netlist in place, and up to 8 ps late at
the fast corner (run record *Release 1.1: the top's tie cells shared, and the
partition's views with a clock slew*).
DRC and LVS are not run again. Sign-off judges the antenna rule on each level
alone, so the nets across the partition's edge are judged whole only by the
project's stricter check on the merged top GDS, which passes in both
revisions with no gate over the ratio of 200 (run record *Antenna protection
at the partition's edge and the SRAM inputs*). Your chip's wires to the top's
ports are not covered by it. Every GDS is the file that sign-off judged, and
every netlist was written by the flow from the database that sign-off
judged. The written SDC is checked against the original
constraints on the same database, and not on your chip.
