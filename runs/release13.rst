Release 1.3: a metal-only revision of the top on the 1.2 base layers
=====================================================================

Release 1.3 changes the top of both revisions in metal alone. ID bits 15:8
give a design version for each revision (0x02 truncating, 0x03 rounding), and
STATUS bit 3 (SOFT_STALL) records decoder back-pressure. Every cell, fill cell
and base layer of the 1.2 top stays, and the partition and its ECO are the
1.2 release's layouts byte for byte. The change is made with the 1.2 spare
cells, and its RTL is the frozen RTL with the patches in eco/.

The runs below were made incrementally on the build folder that holds the 1.2
build of 6ef8763, whose layouts ``make release12-layout`` shows to be the
release's (runs/release12_layout.txt). The 1.3 layouts and sign-off runs come
from the scripts of the commit that this record lands with. The release run
from a clean checkout of 11d69ee rebuilt these layouts byte for byte and gave
the same figures (*Release 1.3 sign-off from a clean checkout, 11d69ee*).

The change in RTL
-----------------

``eco/soft_stall.patch`` adds ``stalled`` to ``soft_tx`` (``previous_valid``,
``soft_valid`` and the low pointer bits equal, one cycle after a stalled
cycle) and the register ``soft_stall`` to ``reg_file``, read in STATUS bit 3
and cleared by a write of 1, with a set winning. ``design_version_02.patch``
and ``design_version_03.patch`` set ID bits 15:8. Each 1.3 revision's RTL is
built by ``make rev13-rtl`` and synthesized with the top's own settings as the
reference of sign-off's equivalence (17 s and 19 s in Yosys).

The bench takes the expected ID and STATUS from its register model by
revision (``+rev=base13``, ``+rev=eco13``), with the 1.2 values by default,
and its ``+test=soft_stall`` run checks the set delay to the cycle, a set
against a clear in the same cycle, writes of 0 and 1, and reads in the first
cycle after each reset alone. Twenty planted faults, ten in each revision's
patched lines, each failed the bench. Sign-off's mutants and coverage on the
1.3 RTL gave 30 of 30 mutants and 19 of 20 control mutants in both revisions,
100% of lines, and 99.68% of branches. The survivor is the known one
(``requested`` without reset in ``soft_tx``), and no drawn mutant fell on the
new lines, which the planted faults cover instead. The term
``previous_valid`` in ``stalled`` is redundant, since the pointer has moved
whenever ``soft_valid`` has just risen, so a mutant that drops it cannot be
caught by any bench. The port traces of both revisions equal the recorded
trace in every bit the change leaves alone (8,689 cycles).

Mapping onto the spares
-----------------------

``flow/metal/map_change.py`` builds the change as terms of two-input gates on
register outputs (specification, Revision 1.3 in metal). The truncating
revision uses 24 spares and the rounding one 22, all in five of the 84
clusters:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place (um)
     - Truncating revision
     - Rounding revision
   * - c00
     - 1745.8, 1407.1
     - nor2, nand2, a21oi, o21ai, mux, two inverters
     - the same
   * - c03
     - 1983.8, 862.8
     - nand2, xor
     - the same
   * - c39
     - 1927.7, 1316.4
     - nor2, nand2, a21oi, mux, inverter
     - the same
   * - c47
     - 1669.4, 1305.0
     - flop, nor2, nand2, a21oi, o21ai, mux, two inverters
     - the same but one inverter
   * - c74
     - 2043.4, 1331.5
     - nor2, a21oi
     - nor2

The log gives each tapped net's fanout. The truncating revision taps 23 nets
and the rounding one 22, each below 8 loads before its tap;
``fwd_addr[0]`` takes two taps and reaches 8::

    map: fanout fwd_addr[0]                              6 -> 7, 13.0 um to the new pin
    map: fanout fwd_addr[0]                              7 -> 8, 69.2 um to the new pin
    map: fanout fwd_we                                   3 -> 4, 344.8 um to the new pin
    map: scan link before u_reg_file.soft_shift[0]$_DFFE_PN0P_ on chain 7, 16.6 um away
    map: 58 nets changed, 23 tapped, 24 spares used

SOFT_STALL is ``spare_c47_flop`` on its ``clk`` leaf, reset from a leaf of
``rst_sync_n`` (``net10795``, 6 to 7 loads) and stitched into chain 7 before
``u_reg_file.soft_shift[0]``, so chain 7 is 702 flops like the others. No tie
cell lost its last load: the top keeps 790 tie cells, which now hold 4,854
pins, 50 fewer than in 1.2.

Routing with the other nets held
--------------------------------

``flow/metal/route_change.py`` reads the patched DEF into a scratch session,
turns every other net's wires into special wiring, routes the changed nets on
Metal2 and Metal3 and copies their routes into the patched database.

The first routes released four neighbours, against which the router could
only end a route (two signal nets, a tie net of c03 and c47's ``clk`` leaf),
and passed the router's own check with no violation. Sign-off's routing check
then failed both revisions on Metal2 spacing between a new route and a held
neighbour, which the scratch session had judged as special wiring::

    FAIL  routing      5 of 6 items passed, 392 s
            fail rules/Metal_Spacing/Metal2: 4 in .../violations.txt: _07358_ and fwd_addr[1] at
            1663.680 1324.467 um, _09566_ and u_soft_tx.previous_valid at 2025.600 821.732 um, ...

(five places in the truncating revision). The routing step now checks the
patched database around the changed nets with the router's own checker
(``flow/metal/check_change.tcl``, 15 s), which found the same four places,
and releases every held net in a violation for the next round, provided that
it has no wire on a held layer. The rounding revision needed 7 rounds and
released 13 nets. The truncating revision needed 12 rounds, the first 6 in a
run that ended for want of rounds and the rest resumed from its list, and
released 26 nets, among them three ``clk`` and ``reg_clk`` leaves. Every
round takes 2 to 5 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Truncating revision
     - Rounding revision
   * - nets routed (changed, released)
     - 84 (58, 26)
     - 67 (54, 13)
   * - new nets and their wire
     - 24, 4,974.6 um
     - 22, 3,987.0 um
   * - wire of every routed net
     - 10,347.2 um (Metal2 4,556.2, Metal3 5,791.0)
     - 8,398.3 um (Metal2 3,875.9, Metal3 4,522.4)
   * - vias
     - Via1 337, Via2 542
     - Via1 272, Via2 450
   * - longest new nets
     - ``offered_twice_n`` and ``pointer_moved``, about 755 um each from c03
       to c47
     - the same

The masks that differ from 1.2 (``tests/release/mask_diff.py``, the 1.2 top
GDS of the same revision against the 1.3 one, 40 s) are Metal1, Via1, Metal2,
Via2, Metal3, Via3 and Metal4. Every cell below the top is the same in both
files, and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
unchanged, which sign-off's [frozen] layers check holds as well. The new
routes use no Via3 and no Metal4. Those masks change only because two
rerouted nets had Metal4 wires in 1.2, which go: ``fwd_addr[1]``, which the
change taps (19.9 um of Metal4, 2 Via3, in both revisions), and ``net3199``,
a released neighbour of the truncating revision (120.3 um of Metal4, 2 Via3).

.. list-table::
   :header-rows: 1

   * - Mask
     - Truncating: shapes 1.2, 1.3
     - XOR area (um2)
     - Rounding: shapes 1.2, 1.3
     - XOR area (um2)
   * - Metal1
     - 155,156, 155,200
     - 6.5
     - 155,156, 155,196
     - 4.7
   * - Via1
     - 184,054, 184,098
     - 4.0
     - 184,054, 184,094
     - 2.8
   * - Metal2
     - 435,262, 436,074
     - 939.6
     - 435,262, 435,972
     - 819.7
   * - Via2
     - 184,212, 184,756
     - 24.8
     - 184,212, 184,684
     - 20.2
   * - Metal3
     - 237,841, 238,572
     - 1,309.2
     - 237,841, 238,472
     - 1,004.8
   * - Via3
     - 55,912, 55,904
     - 0.1
     - 55,912, 55,908
     - 0.1
   * - Metal4
     - 63,648, 63,638
     - 28.1
     - 63,648, 63,643
     - 4.0

Antenna diodes were not needed: the scratch session's ``check_antennas``
found no violation on the new routes, and the strict antenna deck judges the
merged GDS below.

Sign-off
--------

Both 1.3 tops gave SIGNOFF PASS with 32 checks in recorded runs
(``signoff run signoff/edge_eq_13.toml --record`` and the same for
``edge_eq_eco_13``, at ``-j 4``), with the partition's and the ECO partition's
sign-off runs repeated first with the 1.3 bench (SIGNOFF PASS with 27 and 29
checks, the same figures as in 1.2)::

    SIGNOFF PASS edge_eq_13: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS edge_eq_eco_13: 32 passed; not applicable: rebuilt, record

[frozen] against the 1.2 top found no cell added, removed, resized or moved,
no change to base layers, clock tree, ports, pins, pin order or outline, and
no change on Via4 to TopMetal2. It counts 81 and 66 rerouted nets.
Equivalence with each revision's own synthesis proved all 1,921 registers'
next states, clocks and resets, 52 outputs and 2,348 macro inputs. The ten
planted faults of each revision were all caught, most by the
``+test=soft_stall`` run.

.. list-table::
   :header-rows: 1

   * - Figure (ns unless given)
     - 1.2 top
     - truncating 1.3
     - rounding 1.3
   * - setup, func, slow / typ / fast
     - +0.210 / +1.070 / +1.487
     - +0.210 / +1.069 / +1.486
     - +0.210 / +1.069 / +1.486
   * - hold, func, slow / typ / fast
     - +0.089 / +0.053 / +0.025
     - +0.090 / +0.054 / +0.025
     - +0.089 / +0.053 / +0.025
   * - setup, shift, slow / typ / fast
     - +2.831 / +4.079 / +4.801
     - +1.033 / +3.071 / +4.230
     - +2.005 / +3.612 / +4.524
   * - hold, shift, slow / typ / fast
     - +0.089 / +0.053 / +0.025
     - +0.090 / +0.054 / +0.026
     - +0.089 / +0.053 / +0.025
   * - flat timing, setup slow / hold fast, func
     - +0.011 / +0.025 (base), +0.029 / +0.025 (ECO)
     - +0.011 / +0.025
     - +0.029 / +0.025
   * - boundary skew, partition minus top, slow / fast
     - +0.025 / +0.031 (base), +0.029 / +0.032 (ECO)
     - +0.022 / +0.030
     - +0.026 / +0.031
   * - port skew from the mean
     - 0.174
     - 0.175
     - 0.175
   * - static IR drop
     - 0.14% (1.67 mV)
     - 0.14% (1.67 mV)
     - 0.14% (1.67 mV)
   * - power, sustained workload
     - 64.56 mW (base), 64.62 mW (ECO)
     - 64.58 mW
     - 64.64 mW
   * - wire, vias
     - 1,908,335 um, 163,662
     - 1,915,700 um, 163,952
     - 1,914,400 um, 163,916
   * - strict antenna deck on the merged GDS
     - no gate over 200
     - no gate over 200 (1,452 s at 2 threads)
     - no gate over 200 (1,402 s)

The recursion is inside the partition, which 1.3 keeps, so its three cycles
are 1.2's: +0.146, +0.307 and +0.011 ns (truncating, from the hand-off of
``base13``) and +0.140, +0.304 and +0.044 ns (rounding). Setup in shift mode
falls because the worst path there is the register port's crossing from
``reg_clk`` to ``clk``, bounded at 6.0 ns, which now runs through the change
(below). The slacks in func mode move by 2 ps at most and the boundary skew
by 3 ps, with the leaves of the clock trees that were routed again, and power
rises by 0.02 mW with the longer wires.

Own checks on both 1.3 revisions: flat timing passed in both modes at all
three corners with the clock-slew item met; the four-state check of the final
netlists saw no unknown control value in 1,264 ``clk`` and 231 ``reg_clk``
cycles (truncating) and 1,374 and 251 (rounding, 116 soft words equal to the
ECO model), and read STATUS as 8 after a burst and 0 after the clear; the scan
shift passed on all nine chains with chain 7 at 702 flops (61 to 63 s); the
floorplan check passed on the final databases with ``spare_c47_flop`` on
chain 7; the tie check with ``--base`` passed (790 tie cells, largest fanout
8, farthest 66.4 um, none left without a load); the spare check passed with
the used spares exactly as eco/spare_use.csv gives them; ``make targets``
passed (79,063 cells); and ``make release12-layout`` showed the 1.2 top,
partition and ECO partition, and the 1.2 rounding top's GDS, to be the
release's. ``make handoff-base13`` and ``make handoff-eco13`` each wrote 26
files listed in SHA256SUMS, with ``changed_masks.txt`` (the seven masks above,
against the 1.2 top GDS of the same revision, whose digest the hand-off checks
against the release's first) and 24 and 22 spares marked by revision in
``edge_eq_spares.csv``. Their recursion notes give +0.011 and +0.044 ns for
the third cycle.

Timing of the change
--------------------

``flow/metal/change_timing.tcl`` times the change on the flow's own
extraction of the final database, path by path through each new net, and
sign-off times it on its own extraction. The worst paths of the truncating
revision:

.. list-table::
   :header-rows: 1

   * - Path
     - Flow's extraction
     - Sign-off
   * - top, setup slow / hold fast
     - +0.367 / +0.030
     - +0.210 / +0.025
   * - ``fwd_addr[4]`` to ``fwd_rdata[9]`` (``reg_clk`` to ``clk``, bound
       6.0 ns), through ``read_data_9_n``
     - +1.316
     - +1.033 (shift mode's worst path)
   * - SOFT_STALL's set path, ``read_pointer[0]`` through ``pointer_moved``
       to ``spare_c47_flop/D``, slow
     - +4.562
     - not reported, since sign-off lists the worst paths alone
   * - hold of the change's paths on ``clk``, fast
     - +0.253 (SOFT_STALL to ``fwd_rdata[3]``)
     - not reported

The crossing path runs through the old next-state net of ``fwd_rdata[9]``,
which now drives 260 um to the a21oi in c74, and arrives at 4.61 ns against
the bound's 5.64 ns of required time::

     1   72.1417    1.1008    0.9448    3.8656 ^ _30594_/Y (sg13g2_o21ai_1)
     1   50.5399    0.3831    0.5435    4.4091 v spare_c74_aoi/Y (sg13g2_a21oi_2)
     1   21.8842    0.1446    0.1978    4.6069 ^ spare_c00_inv2/Y (sg13g2_inv_2)
                                        1.0326   slack (MET)

``soft_ready`` reaches the 21 registers of the output register alone
(``soft_valid``, ``soft_data``, ``output_erased`` and ``read_pointer``), and no
spare, so the change adds no load to it::

    change: soft_ready reaches 21 register inputs on 21 registers: u_soft_tx.output_erased$_DFFE_PN0P_ ...

The spare flop's clock comes from its 1.2 leaf through buffers alone, from
``clk`` through the north feed, with no clock gate.

Run time
--------

Stages of each revision, on the build of 1.2 with other runs beside them.
The routing rounds ran at 6 to 7 threads and took 2 to 5 minutes each.

.. list-table::
   :header-rows: 1

   * - Stage
     - Truncating revision
     - Rounding revision
   * - synthesis of the patched RTL
     - 17 s
     - 19 s
   * - mapping onto the spares
     - about 40 s
     - about 40 s
   * - routing, 12 and 7 rounds with their checks
     - 59 min
     - 31 min
   * - final report with the flow's extraction, and GDS
     - 1 min 31 s, about 1 min
     - 1 min 19 s, about 1 min
   * - sign-off, recorded, ``-j 4``
     - 49 min (DRC 41 min)
     - 50 min (DRC 42 min)
   * - strict antenna deck, 2 threads
     - 24 min
     - 23 min
   * - flat timing, six sessions
     - 4 min 20 s
     - about 4 min
   * - scan shift, four-state check, floorplan, ties, spares
     - about 2 min
     - about 2 min
   * - hand-off, ``-j4``
     - 4 min 31 s
     - 6 min 48 s, with the 1.2 rounding top's GDS merged again

Still open
----------

- The routing step judges spacing to held wires loosely in its scratch
  session, and the check that follows releases neighbours round by round. The
  truncating revision needed 12 rounds, and a rebuild of either revision
  takes 30 to 60 minutes before sign-off.
- Via3 and Metal4 change because the change routes two nets that had Metal4
  wires again whole. Keeping a tapped net's wires and adding only the branch
  to its new pin would leave those masks as in 1.2.
- The pin-level bounds of the access cycle (review Q4) and a STATUS clear in
  flight at ``reg_rst_n`` (Q3) are stated but not checked by a run.
- A 1.2 partition sign-off rewrites its SPEF with a new date, which the ECO
  patch step's stamp hashes, so the ECO partition was patched and routed again
  during these runs (about 30 minutes). It came out byte for byte as released.
