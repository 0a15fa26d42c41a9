Soft-value rounding ECO of the trellis partition
================================================

The ECO changes the soft-value quantizer from truncation to rounding to
nearest, with ties away from zero and the 5-bit saturation kept. It was
applied to the frozen partition, the closure database that ``make`` builds
from the RTL of 8241889, whose sign-off passed. The RTL patch is
``eco/soft_rounding.patch`` as before. Every run used 4 threads::

    make -f flow/eco/eco.mk eco-layout ECO_BUILD=<folder> NUM_CORES=4 ECO_CORES=4
    make -f flow/eco/eco.mk eco-signoff ECO_BUILD=<folder> NUM_CORES=4 ECO_CORES=4
    make -f flow/eco/eco.mk eco-views ECO_BUILD=<folder> NUM_CORES=4 ECO_CORES=4

``ECO_BASE``, ``ECO_BASE_SYNTH`` and ``ECO_SPEF`` keep their defaults, which
name the frozen build and its sign-off run. The ECO signs off. Its worst soft
value has +0.241 ns of setup slack at the slow corner, and the partition's
worst setup path (+0.049 ns) is a frozen path outside the ECO.

Patch logic
-----------

The first trial copied the changed registers' fan-in cones from the patched
synthesis and reused only the nets whose function the database already had.
Synthesis maps the new quantizer afresh, so few of its nets matched, and the
truncated bits, the rounding decision and the final selection were copied
with most of a shifter for each quantizer.

The patch is now written as gates in ``eco/soft_rounding_gates.sv``. They
read the frozen quantizers' own nets (the truncated bits, both saturation
flags and the sign) and add only what rounding needs:

- the half, ``data[shift - 1]``, selected by two levels of ``mux4``
- the bits below the half, masked by a thermometer code of the shift that
  the three quantizers share
- the increment of the four truncated bits, each carry formed from the run
  of ones below it
- a new final selection, which holds 15 where rounding up would leave the
  range and otherwise saturates as the frozen gates did

``flow/eco/cones.py`` takes these gates in place of the synthesized cones
(``--patch``, with ``--bind`` naming the registers that the ports stand for),
simulates them on the same 4,096 patterns as both netlists, maps every net
whose function the database has onto that net and copies the rest. It then
checks that the copied gates give every changed register pin the value of the
patched synthesis. Two of the twelve truncated bits are missing from the
frozen shifter (bit 3 of the first quantizer and bit 1 of the third), so
their selects are copied. Sign-off proves the result against the patched
synthesis (equiv) and the patched RTL (rtl), with no undecided point.

The estimate of about 70 gates leaves out the half and the bits below it,
which the truncating shifter never forms. With the shared mask they take 68
of the 142 gates:

.. list-table::
   :header-rows: 1

   * - Part
     - Gates
   * - half select (``mux4``, 3 of 15 found in the shifter) and its tie-low
     - 13
   * - truncated bits missing from the shifter (``mux4``)
     - 8
   * - bits below the half (``a22oi``, ``nand4``) and the rounding decision
     - 30
   * - thermometer mask of the shift, shared (8 of them inverters)
     - 25
   * - increment (runs of ones, carries, sums)
     - 33
   * - hold at 15, new final selection and sign
     - 21
   * - inverters for the polarity of frozen nets (6), or where every net of a
       function has 8 loads (9)
     - 15
   * - inverters folded into the gates beside them
     - -3
   * - patch gates in all
     - 142

The layout patch adds a shield buffer for each of 20 frozen nets and sizes up
11 frozen cells on the soft-value paths (see below). The patch step printed
``eco: cells added 162, removed 32, resized 11, moved 10``, and sign-off's
figures agree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - patch gates, of them inverters
     - 142, 20
   * - shield buffers (``buf_2``)
     - 20
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 162, 32, 11, 10
   * - goal ``eco_cells``, added and moved, at most 250
     - 172, passes
   * - new gates sized or long wires buffered by the patch step
     - 0, 0
   * - nets whose wires the patch destroyed, nets it touched
     - 142, 304
   * - nets routed again (sign-off)
     - 793

The final database also has two antenna diodes (``sg13g2_antennanp``) that
the flow's antenna repair added after the patch. Sign-off's frozen check
does not count them among the cells added, and the layout picture
(``make eco-picture``, runs/pictures/trellis_core_eco_routed.png) marks 164
new cells. Counted with the diodes, the ECO adds or moves 174 cells, which is
still within the 250 allowed.

Frozen cells sized up
---------------------

The select repeaters of ``shift_select[0]`` and ``[1]`` feed the shifters of
all three quantizers, and the low saturation flag ``_186962_`` of the first
quantizer drives the new final selection. These cells are sized in place by
``ECO_RESIZE`` in ``flow/eco/eco.mk``. A resized cell is left free in the
legalization, with every other kept cell locked, so a wider one moves to the
nearest free sites. Ten of them moved and are excepted from the frozen
placement by name, with the reason. ``place12583`` kept its place. The patch
step writes ``eco_changed.txt``, and ``make eco-signoff`` stops when the
excepted names differ from the swept gates and the moved cells of that list.

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
     - Place
   * - ``_186234_`` (inverter ahead of the ``shift_select[0]`` repeaters)
     - ``inv_1``
     - ``inv_2``
     - moved
   * - ``place12576``, ``place12578``, ``place12581``, ``place12582``,
       ``place12584`` (``shift_select[0]``)
     - ``buf_1``
     - ``buf_2``
     - moved
   * - ``place12583`` (``shift_select[0]``)
     - ``buf_1``
     - ``buf_2``
     - kept
   * - ``place14035``, ``place14036``, ``place14037`` (``shift_select[1]``)
     - ``buf_1``
     - ``buf_2``
     - moved
   * - ``_186962_`` (low saturation flag, first quantizer)
     - ``a21oi_1``
     - ``a21oi_2``
     - moved

Timing of the soft values
-------------------------

At sign-off the frozen partition times the first quantizer's soft values at
+0.215 ns. The worst runs from ``shift_select[0]`` through an inverter and
four ``buf_1`` repeaters, the shifter and the low saturation flag
(``_186962_``, four loads, 22 fF) into the old final selection
(``_187012_``). The other two quantizers have 1.7 ns and more.

The previous build missed by 0.573 ns on the first quantizer and by 0.37 ns
on ``sv_data[8]``::

     5   55.4244    0.5421    0.5775    8.6712 v _186962_/Y (sg13g2_a21oi_1)
     1   40.6524    0.2732    0.3337    9.0049 ^ eco_soft_95/Y (sg13g2_inv_2)
     1   21.6362    0.1896    0.2535    9.2584 v eco_soft_97/Y (sg13g2_a21oi_2)
                                       -0.5730   slack (VIOLATED)

The new gates lengthened the first quantizer by one stage, the low flag drove
its new gates over longer wires, and the detailed router moved frozen wires of
the shifter (``_186953_`` rose from 43 to 57 fF). On ``sv_data[8]`` a frozen
truncated bit (``_186756_``, 1.76 ns of slack before, so not shielded) and a
new ``xnor2_1`` each drove about 110 fF. An OpenSTA trial on that build's
database and sign-off parasitics, with the 11 sizes above, gave +0.17 ns on
the worst soft value.

This build makes three changes:

- The 11 frozen cells above are sized up.
- The shield threshold is separate from the placement threshold and is raised
  to 2.0 ns (``ECO_SHIELD_SLACK``), so 20 frozen nets are shielded, among them
  ``_186756_``'s.
- The patch step times the patch on the frozen partition's sign-off
  parasitics for the nets it leaves alone and on placement estimates for the
  rest, and buffers any new gate in the reserve whose output is under
  ``ECO_SETUP_MARGIN`` (0.5 ns) and drives loads beyond 25 um.

Sign-off now times the worst soft value at +0.241 ns (``sv_data[6]``)::

     7    0.048    0.162    0.277    3.412 ^ place12578/X (sg13g2_buf_2)
     8    0.048    0.308    0.363    3.775 ^ place12577/X (sg13g2_buf_1)
     ...
     2    0.091    1.376    1.100    6.646 ^ _186706_/Y (sg13g2_o21ai_1)
     4    0.124    0.898    1.267    7.913 v eco_soft_117/Y (sg13g2_inv_1)
     1    0.011    0.325    0.495    8.408 ^ eco_soft_121/Y (sg13g2_o21ai_1)
                                     0.241   slack (MET)

The first quantizer's worst is ``sv_data[4]`` at +0.278 ns, where the
shifter's ``_186953_`` now carries 13 fF and switches in 0.144 ns::

     5    0.054    0.402    0.418    7.412 ^ _186962_/Y (sg13g2_a21oi_2)
     1    0.055    0.350    0.478    7.891 v eco_soft_95/Y (sg13g2_inv_1)
     1    0.025    0.377    0.470    8.361 ^ eco_soft_97/Y (sg13g2_a21oi_1)
                                     0.278   slack (MET)

.. list-table::
   :header-rows: 1

   * - Worst soft value, slow corner
     - Frozen partition
     - Previous build
     - This build
   * - endpoint, slack
     - ``sv_data[2]``, +0.215 ns
     - ``sv_data[4]``, -0.573 ns
     - ``sv_data[6]``, +0.241 ns
   * - first quantizer (``sv_data[0]`` to ``[4]``)
     - +0.215 ns
     - -0.573 ns
     - +0.278 ns
   * - ``sv_data[8]``
     - 1.7 ns or more
     - -0.37 ns
     - +0.334 ns
   * - low flag ``_186962_``: master, capacitance, delay
     - ``a21oi_1``, 22 fF, 0.32 ns
     - ``a21oi_1``, 55 fF, 0.58 ns
     - ``a21oi_2``, 54 fF, 0.42 ns
   * - ``_186953_`` (frozen ``nand4_1``): capacitance, delay
     - 43 fF, 0.77 ns
     - 57 fF, 0.95 ns
     - 13 fF, 0.14 ns
   * - endpoints that miss
     - 0
     - 6 of 7,538
     - 0

The second quantizer now limits the soft values. Its worst path runs through
the frozen ``_186706_`` (``o21ai_1``, 91 fF) and a new polarity inverter
``eco_soft_117`` (``inv_1``, four loads, 124 fF), which together take 2.4 ns.

The patch step's estimate is still optimistic. It read the worst soft value at
+1.60 ns, 1.36 ns above sign-off, so the sizing and the long-wire buffering
found nothing to do (``eco: 0 new gates resized``, ``eco: 0 long wires
buffered``), and ``eco_soft_117`` kept ``inv_1``. The cause was not found in
this build.

Routing
-------

The patch destroys only the wires of the nets whose pins changed and routes
them with an incremental global route and the flow's detailed route, then
the flow's antenna repair and its incremental route. With a free site on each
side of every new gate, this build routed to 0 violations in 7 iterations
(1,945 after the first), and the antenna repair (2 nets) routed clean in 4
more. Detailed routing took 33 min 42 s of a 38 min 1 s layout run, longer
than before because 142 nets lost their wires instead of 132.

.. list-table::
   :header-rows: 1

   * - Build
     - Added, removed, moved
     - Detailed route
     - Worst soft value (ns)
   * - first trial, pre-freeze partition
     - 248, 36, 0
     - 3 h 15 min, 43 iterations
     - -0.268
   * - gates reading the frozen nets
     - 142, 32, 0
     - 40 min, 0 violations
     - -2.265
   * - loads by slack, shields, packed
     - 149, 32, 0
     - stopped at 25 violations
     - not timed
   * - free site beside each gate
     - 149, 32, 0
     - 24 min, 0 violations
     - -1.000
   * - inverters at their drivers
     - 148, 32, 0
     - 24 min, 0 violations
     - -0.573
   * - frozen cells sized up, 20 shields (final)
     - 162, 32, 10 (11 resized)
     - 34 min, 0 violations
     - +0.241

Sign-off
--------

The layout and sign-off were run as::

    make -f flow/eco/eco.mk eco-layout ECO_BUILD=<folder> NUM_CORES=4 ECO_CORES=4
    signoff run signoff/trellis_core_eco.toml -j 4 --only frozen --out <folder>/checks/frozen_run5
    make -f flow/eco/eco.mk eco-signoff ECO_BUILD=<folder> NUM_CORES=4 ECO_CORES=4 \
      ECO_SIGNOFF_FLAGS=--record

The frozen check alone (55 s) confirmed the excepted names before the full
run. ``make eco-signoff`` ran every group in 23 min 12 s::

    PASS  slack        36 of 36 items passed, 164 s
    PASS  frozen       12 of 12 items passed, 202 s
            note: placement: frozen.except allows 42 changes
    PASS  drc          3 of 3 items passed, 1286 s
    SIGNOFF PASS trellis_core_eco: 29 passed; not applicable: macros, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (bench 348 and 398 cycles, mutants 29 of 30 and 19 of 20 as in
       the base)
   * - size, structure, crossings
     - pass
   * - equiv (against the patched synthesis), rtl (against the patched RTL)
     - pass, 5 of 5 each
   * - frozen: ports, logic, clock tree, placement, pins, pin order,
       outline, TopVia1 to TopMetal2
     - pass, with ``sv_data*`` (15 logic changes), the 32 swept gates and the
       10 moved resized cells (placement) excepted
   * - placement, grid, routing, antenna, lvs, drc
     - pass, 0 DRC violations
   * - power, ir
     - pass, 23.95 mW, 0.83 mV
   * - parasitics, corners, electrical, clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - pass: setup +0.049 ns (frozen path), hold +0.034 ns
   * - goals
     - pass, ``eco_cells`` 172 of 250
   * - record
     - 15 figures of ``trellis_core_eco`` written to runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - Partition
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - Wire (um)
   * - frozen, base sign-off
     - +0.047
     - +0.034
     - 23.89
     - 2,090,790
   * - ECO, previous build
     - -0.573
     - +0.034
     - 23.97
     - 2,112,970
   * - ECO, final build
     - +0.049
     - +0.034
     - 23.95
     - 2,107,922

``make -f flow/eco/eco.mk eco-views`` then wrote the abstract and the slow,
typical and fast timing views into ``flow/trellis_core/views`` of the build
folder in 1 min 24 s, each corner in its own session on the parasitics of the
passing run. The mean clock arrival behind the pin reads 1.771, 1.145 and
0.797 ns.

From an empty build folder, ``make eco-trace eco-bench`` took 47.7 s on the
earlier build: the trace matched every port bit but ``soft_data[14:0]`` in all
8,689 cycles and every soft word against the ECO model, and the bench passed
14 of 14. The patch gates are unchanged since, and the trace was not run again.

Own checks and the top of the ECO revision
------------------------------------------

On the final netlists of the top (base database) and of this partition, with
the top's sign-off run of 03cc23e and this partition's sign-off run:

- flat timing passes every mode and corner: setup +0.049 ns (slow, func) and
  hold +0.028 ns (fast), against +0.047 and +0.028 ns for the base revision;
- the shift simulation passes through all nine chains (47 s);
- the four-state check against the model's ECO revision at ``SOFT_SHIFT`` 10
  sampled 1,156 ``clk`` and 211 ``reg_clk`` cycles with no unknown value, and
  all 116 soft words equal the model. Against the base model the same netlists
  fail (``XCHECK FAIL 0 unknown, 1 other failures``), as they must.

These were run by hand with the scripts that ``make signoff`` calls
(``eco-flat-timing``, ``eco-scan-sim``, ``eco-xcheck-netlist``), not through
``make signoff``.

The top's sign-off of the revision (signoff/edge_eq_eco.toml, on the top's
final database of 03cc23e with this partition's GDS merged in and its views)
was run on this build. Its lvs and levels checks fail, because the
partition's sign-off above ran with the build folder outside the project
(``/var/cache/...``), so its report records no digest of the partition's GDS
and RTL and the top cannot find a run that judged them::

    ERROR lvs          14 of 15 items passed, 424 s
            error inside/trellis_core: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The other 26 checks that had reported when that run was stopped passed,
among them slack, clocks, electrical, equiv, rtl, gatesim, power, ir and
routing. The partition's build was then copied into the project's build
folder (``build/eco``, where ``ECO_BUILD`` points by default and where
``make signoff`` runs it), and its sign-off run there passed with the
report's digests in place::

    SIGNOFF PASS trellis_core_eco: 30 passed; not applicable: macros, rebuilt, levels, faults

The top's sign-off of the revision then ran on that partition run, with
the merged GDS in ``build/eco/top``, and passed::

    PASS  lvs          14 of 14 items passed, 487 s
    SIGNOFF PASS edge_eq_eco: 30 passed; not applicable: frozen, rebuilt, faults, record

Its setup (+0.162 ns) and hold (+0.028 ns) are the base top's, power is
62.1 mW and DRC is clean (1,725 s). The configuration has no [frozen] table:
its database is the base top's final database itself, read from the same
file, and sign-off refuses a [frozen] start that is the final layout. Only
the merged GDS differs, and drc and lvs check it. These two runs were started
by hand in the project's build folder, not by ``make signoff``.

Scripts for a renumbered base
-----------------------------

The next partition base is rebuilt with spare cells (instances named
``spare_*``, FIRM, most with dont_touch) and numbers its cells afresh, so the
ECO's scripts no longer name frozen cells and leave every spare alone. Each
change was proved on the 1.1 base in a build folder of its own, from the
partition's unchanged stamps (every stage hash of the partition read
``unchanged``)::

    make eco-signoff ECO_BUILD=<folder> NUM_CORES=4 ECO_CORES=4

.. list-table::
   :header-rows: 1

   * - Part
     - 1.1
     - Now
   * - frozen cells sized up
     - named in ``ECO_RESIZE``
     - found by ``cones.py`` from what they drive, and listed as ``resize``
       lines in ``eco_cones.txt``
   * - [frozen] except list
     - typed into ``signoff/trellis_core_eco.toml``
     - ``signoff/trellis_core_eco_frozen.toml``, which
       ``flow/eco/frozen_except.py`` writes from ``eco_cones.txt``,
       ``eco_swept.txt`` and ``eco_changed.txt``
   * - dont_touch around the sizing
     - cleared on every cell after it
     - cleared only on the cells that the step set it on
   * - placement status around legalization
     - PLACED cells LOCKED, then PLACED
     - every kept cell LOCKED, then given its own status back
   * - table of equal nets
     - tie nets included
     - tie nets and nets of ``spare_*`` cells left out
   * - timing of the nets that the patch touched
     - pin loads only
     - global-route estimate at sign-off's slow-corner scale
   * - ``ECO_SETUP_MARGIN``
     - 0.5 ns
     - 0 ns

Each entry of ``ECO_RESIZE`` names a net of the patch logic. A plain net
stands for the gate that drives its equal net in the database. With
``>difference[HIGH:LOW]`` it stands for the buffer or inverter on a net of
that function, in either polarity, whose shifter gates read exactly those
bits of ``u_soft.difference_q``. An entry that finds no cell or several stops
the cones step. On the 1.1 base the entries find the eleven cells that were
named before:

.. list-table::
   :header-rows: 1

   * - Entry
     - Cell
     - Size
   * - ``quantize[0].below`` (first quantizer's low saturation flag)
     - ``_186962_``
     - ``a21oi_1`` to ``a21oi_2``
   * - ``shift[0]>difference[50:45]`` (inverter at the select register)
     - ``_186234_``
     - ``inv_1`` to ``inv_2``
   * - ``shift[0]>difference[34:29]``, ``[16:11]``, ``[11:9]``, ``[9:5]``,
       ``[39:23]``, ``[40:23]``
     - ``place12584``, ``place12583``, ``place12582``, ``place12581``,
       ``place12578``, ``place12576``
     - ``buf_1`` to ``buf_2``
   * - ``shift[1]>difference[17:5]``, ``[27:12]``, ``[35:25]``
     - ``place14035``, ``place14036``, ``place14037``
     - ``buf_1`` to ``buf_2``

No description by function alone could do this. The repeaters of one select
tree all carry the same function, and the eleven were picked by a timing
trial, so a rule by slack or load picks others too (``place12577``,
``place14034``, ``place14038`` and ``place14039`` lie on the same worst
paths). When the next base builds its select trees differently, an entry
finds nothing, and you repeat the trial there.

``make eco-signoff`` now writes the except list of the build and stops when
the committed file differs. With ``place14037`` changed to ``place14038`` in
the committed file, it stopped before sign-off::

    trellis_core eco: signoff/trellis_core_eco_frozen.toml differs from the build's .../frozen_except.toml:
    10c10
    <   "place14036", "place14038"
    ---
    >   "place14036", "place14037"

Sign-off reads the [frozen] table from both files, since included files add
up (``note: placement: frozen.except allows 42 changes``).

The 1.1 base has no spare, FIRM or dont_touch cell, so those parts were also
run on copies. On a copy of the base with 337 kept cells around the reserve
set FIRM, dont_touch or both, the patch step kept the status, dont_touch and
place of all 337 and patched as before. The 1.1 step cleared dont_touch on
all 224 that had it, and left their status alone, because it locked only
PLACED cells. On a copy of the netlist with a tie-low spare added, the 1.1
cones step dropped the patch's own ``tielo`` and took the spare's tie net for
the half select's zero (``choice fn:20 pin:spare_tie_0:L_LO=5``). The new one
keeps ``cell sg13g2_tielo L_LO=net:10`` and gives the 1.1 patch otherwise.

Timing of the patch step
^^^^^^^^^^^^^^^^^^^^^^^^

The step read the worst soft value at +1.60 ns (``sv_data[2]``), and sign-off
at +0.241 ns (``sv_data[6]``). Its timing setup is not the cause. Timed with
the step's own setup (the flow's SDC with its derates and uncertainty, the
slow and fast corners, propagated clocks) on the ECO's final database and
sign-off's extracted parasitics, ``sv_data[6]`` has +0.241 ns, and on the
step's own database with those parasitics it has +0.241 ns too. The whole
difference lies in the parasitics of the 304 nets that the patch touched.

The step estimated those nets and then read the frozen nets' sign-off
parasitics with ``read_spef``, which sets aside every estimate made before
it. The touched nets were therefore timed on their pin loads alone. The
inverter ahead of the ``shift_select[0]`` repeaters drove 22 fF in the step
and 32 fF at sign-off, and ``place12583`` drove 19 fF against 47 fF. The
step now writes the estimate to a file with ``estimate_parasitics
-spef_file`` and reads it after the frozen nets, in the capacitance unit of
the sign-off file, which holds sign-off's slow-corner scale of 1.12. The
global route's estimate replaces the placement estimate, which reads the
rerouted nets short: over the 272 touched nets that carry wires it gave
4,066 fF of wire against 6,304 fF extracted, and 39 and 65 fF for the nets of
``_186706_`` and ``eco_soft_117`` against 91 and 124 fF.

.. list-table::
   :header-rows: 1

   * - Touched nets timed on
     - Worst soft value (ns)
     - ``sv_data[6]`` (ns)
   * - pin loads only (1.1)
     - +1.605 (``sv_data[2]``)
     - +3.072
   * - placement estimate
     - +0.471 (``sv_data[4]``)
     - +1.757
   * - placement estimate, slow-corner scale
     - +0.336 (``sv_data[4]``)
     - +1.60
   * - global-route estimate, slow-corner scale (now)
     - +0.115 (``sv_data[4]``)
     - +0.68
   * - sign-off
     - +0.241 (``sv_data[6]``)
     - +0.241

The first two rows were timed in sessions of their own on the step's
database, the last two in the patch step. The step now reads the worst soft
value 0.13 ns below sign-off, and every soft value within 0.45 ns of it
(``sv_data[6]`` is read 0.44 ns high). At the old margin of 0.5 ns it would
now size and buffer the 1.1 patch, which signs off unchanged. The margin is
therefore 0, and the step acts only where its estimate has a soft value
missing setup.

Result on the 1.1 base
^^^^^^^^^^^^^^^^^^^^^^

The patch step printed ``eco: worst soft value +0.115 ns`` and ``eco: cells
added 162, removed 32, resized 11, moved 10``, the detailed route ended at 0
violations in 7 iterations and the antenna repair's in 4, and ``make
eco-signoff`` took 56 min 52 s after the patched synthesis::

    PASS  frozen       12 of 12 items passed, 176 s
            note: placement: frozen.except allows 42 changes
    SIGNOFF PASS trellis_core_eco: 30 passed; not applicable: macros, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - Now
   * - cells added, removed, resized, moved
     - 162, 32, 11, 10
     - 162, 32, 11, 10
   * - goal ``eco_cells``
     - 172
     - 172
   * - worst soft value, patch step
     - +1.60 ns
     - +0.115 ns
   * - worst soft value, sign-off (``sv_data[6]``)
     - +0.241562 ns
     - +0.241562 ns
   * - setup, hold (sign-off)
     - +0.049, +0.034 ns
     - +0.049, +0.034 ns
   * - equiv, rtl, frozen
     - pass
     - pass
   * - [frozen] except list
     - typed
     - generated, equal to the typed one

Every figure of sign-off's report but the RTL simulation's run time is as in
1.1, and the final netlist, DEF and ``eco_changed.txt`` are the same files
as those of 1.1. ``tests/ties/check_ties.py`` passes on the new final
database, with 3,606 tie cells, one of them the patch's own. The trace, the
views and the ECO revision's top were not run again, and no base with spares
was at hand, so the spare cells themselves were not seen.

Open
----

- ``eco_soft_117`` (``inv_1`` driving 124 fF) and the frozen ``_186706_``
  (91 fF) are the next place to gain time on the second quantizer.
- The patch step's estimate still reads single soft values up to 0.44 ns
  high (``sv_data[6]``), so its sizing and buffering can miss a near path.
- The resize entries describe the 1.1 select trees. On a base that builds
  them differently they stop the cones step, and the sizes must be found
  again by a timing trial.

First trial (lesson)
--------------------

The first trial ran on a copy of the partition of 4e80a98, taken before the
freeze, and does not count. It added 248 cells and removed 36 for a change of
about 70 gates, which left no room for repair. Its detailed route took
3 h 15 min on 4 threads (43 iterations, two Metal2 spacing violations
between new nets until the last). Its sign-off failed setup at -0.268 ns on
``sv_data[0]`` to ``[4]``, where patched gates loaded two frozen shifter gates
(``_186261_``, ``nand2_1`` at 85 fF, and ``_186384_``, ``o21ai_1`` at
40 fF), and the global-route estimate had read those paths 0.9 to 1.0 ns
faster than sign-off.
