Split nets of the top
=====================

The top rebuilt with the link repair (build of 02b5599) failed sign-off's
parasitics item on one net of both revisions::

    fail slow_1p08V_125C: 1 of 22571 loaded nets have no or partial parasitics (unrouted or open?): tie_spare_c60_low1_net

The same net stopped ``make handoff`` at the truncating top's timing view,
whose own parasitics check found it without parasitics. Sign-off's LVS and the
router's check found the net connected.

Cause
-----

The net ties seven pins of spare cluster c60 and ``spare_c31_flop/SCE`` low.
The router wrote its wire as 13 paths of one segment each (12 on Metal2, one
on Metal3) and 11 vias. At (1017.12, 156.66) um four Metal2 segments
end, two vertical ones from (1017.12, 153.30) and to (1017.12, 160.86) um and
two horizontal ones, beside the Via1 down to ``spare_c60_mux/S``. The
extraction first orders each wire into trees (``odb::orderWires``). Here it
built one tree from the tie cell that leaves out the upper vertical segment,
and a second tree from ``spare_c60_aoi/A2`` whose last path ends on the first
tree's point without a junction, so ``spare_c60_aoi/A2`` and
``spare_c31_flop/SCE`` were read apart from the tie cell.

The net's wire was rewritten in a database that kept no other signal wire,
and extracted after each change (OpenRCX, the platform's rules):

.. list-table::
   :header-rows: 1

   * - Wire of the net
     - Parts in the extraction
   * - as routed
     - 2
   * - the jog at (1017.12, 160.86) um reversed, or joined to the segment below it
     - 2
   * - the two horizontal segments at (1017.12, 156.66) um joined into one
     - 2
   * - either vertical segment at (1017.12, 156.66) um reversed
     - 2
   * - the two vertical segments at (1017.12, 156.66) um joined into one
     - 1
   * - the same two segments in swapped order in the wire
     - 1

The metal is the same in every case, so the extraction's reading of the joint
depends on the order in which the router wrote two collinear segments that
meet end to end at a branch point. The earlier record took the jog at
(1017.12, 160.86) um for the cause (*Link repair of the 1.4 top*), and a
reroute with an obstruction over it had changed the branch point too.

Fix
---

The top's closure now runs ``flow/join_split_nets.py`` after each detailed
route (15a926b). It extracts the routed database as the flow's final report
does and reads every net's resistor network for pins that no resistor path
joins. For each split net it draws every two collinear segments on one layer
that meet end to end again as one segment, writes the database and extracts
it again, and it fails if any net is still split. Before it changes a wire it
encodes the wire unchanged and compares the result with the router's data,
and after the change it compares the metal of both wires cell by cell, so
that a joined wire covers exactly the router's metal. Both checks were seen
failing on a bad input: with the rectangles of the wire left out of the
encoding (``join: FAIL the wire of tie_spare_c60_low1_net does not encode back
to its own data``), and with a joined segment moved 10 nm (``join: FAIL the
joined wire of tie_spare_c60_low1_net does not cover the metal of the
router's wire``). The partition's closure does not run the step, so its
layout stays release 1.2's.

The closure was run again on the same inputs at 8 threads. Its routed
database differs from the build of 02b5599 in the wire of that net alone,
compared opcode by opcode over all 22,618 nets. Round 1 found no split net. Round 2 found the same net::

    join: 22571 nets extracted, 1 split
    join: tie_spare_c60_low1_net: Metal2 segments joined through (1017.120, 156.660) um
    join: tie_spare_c60_low1_net: Metal2 segments joined through (1017.120, 156.660) um
    join: tie_spare_c60_low1_net: Metal2 segments joined through (1018.560, 156.660) um
    join: 22571 nets extracted, 0 split
    join: PASS 1 split nets joined

The split-net reader (``flow/split_nets.py``) now allows no split net at all.
It fails on the final extraction of the build of 02b5599 (``split: FAIL 1
split nets``) and passes on the new one (22,571 nets, none split). The split-net check of sign-off's
extraction that stood in for the parasitics item is retired with the two
``tool:`` rows.

Results
-------

``make signoff NUM_CORES=8`` ran on this build from 09:21 (record mode, with
``signoff/pending`` empty) and passed every step::

    SIGNOFF PASS trellis_core: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS trellis_core_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record
    SIGNOFF PASS edge_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS edge_eq_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Build of 02b5599
     - Build of 15a926b
   * - parasitics, both tops
     - open, 1 of 22,571 loaded nets partial
     - 3 of 3 items passed
   * - setup and hold, both tops (ns)
     - +0.099, +0.028
     - +0.099, +0.028
   * - flat timing, func slow setup and fast hold (ns)
     - +0.011, +0.044
     - +0.011, +0.044
   * - power, truncating and rounding top (mW)
     - 52.435, 52.498
     - 52.435, 52.498
   * - cells as placed in all
     - 78,432
     - 78,432

``runs/signoff.csv`` was written again with the same figures. Every own check
of both revisions passed (flat timing, floorplan, spares, ties with 747 tie
cells, scan shift through nine chains, the four-state check, the antenna rule
and ``make targets``). ``make -j4 handoff NUM_CORES=4`` then wrote the
views of both revisions and levels (GDS, LEF, netlist, Liberty and SPEF of
three corners, SDC of both modes, spare lists), with a worst recursion setup
slack of +0.011 ns (truncating) and +0.044 ns (rounding).
