Antenna ratios across the partition's edge, b3c6d53
====================================================

Sign-off judges the antenna rule on each level alone: the partition on its
own database, and the top with the partition as an abstract, which carries
no antenna values. A net that leaves the partition is therefore judged by
neither level as a whole. The kit's own antenna deck passes most such nets,
because it counts a driver as a protecting diode on every layer, even where
only a higher metal joins it. The sign-off tool's notes for this
kit describe both gaps and give a stricter copy of the deck, which counts a
diode on a layer only where that layer or a lower one already joins it.

``make antenna-boundary`` (tests/antenna/boundary.py) writes that copy from
the kit's deck at run time, runs it with KLayout on the merged top GDS, and
reports every gate over the rule's ratio of 200. It fails on a ratio over
220, since the same notes allow a ratio up to 220 to stand. It was run on the final GDS of both
revisions' tops from the release run of b3c6d53, 6 threads each:

.. code-block:: text

    antenna: deck ran in 889 s
    antenna: over   ratio  477.2  Ant.b_Metal4     gate at (1982.18, 792.08) um
    antenna: over   ratio  477.2  Ant.b_Metal4     gate at (1981.30, 790.61) um
    antenna: over   ratio  335.1  Ant.b_Metal4     gate at (1983.14, 814.76) um
    antenna: over   ratio  335.1  Ant.b_Metal4     gate at (1982.26, 813.29) um
    antenna: stands ratio  212.3  Ant.b_Metal3     gate at (906.86, 779.27) um
    ...
    antenna: stands ratio  200.6  Ant.b_Metal4     gate at (294.01, 1420.51) um
    antenna: FAIL, 4 gate polygons over 220, worst ratio 477.2

Each gate input shows as two polygons, one for each of its two transistors,
so each report holds nine inputs over 200 and two over 220:

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - Ratio, base
     - Ratio, ECO
   * - ``_31015_/A1`` (``mux2_1``, soft-value capture)
     - ``sv_data[10]``, from the partition
     - 477.2
     - 477.2
   * - ``_31013_/A1`` (``mux2_1``, soft-value capture)
     - ``sv_data[12]``, from the partition
     - 335.1
     - under 200
   * - ``_31017_/A1`` (``mux2_1``, soft-value capture)
     - ``sv_data[8]``, from the partition
     - under 200
     - 319.4
   * - two inputs of the partition at its west edge (x 906.86 um)
     - from the top
     - 212.3, 203.8
     - 212.3, 203.8
   * - five inputs of ``u_estq_1``
     - estimate queue
     - 200.6 to 206.0
     - 200.6 to 206.0

The gates over 220 are the top's capture multiplexers east of the partition.
In the base revision they are 27 and 31 um of top wire from the partition's
``sv_data`` pins. Their markers are on the
cumulative ratio up to Metal4, so the metal of these nets up to Metal4 does
not reach the partition's driver without a higher layer, and the strict deck
counts no diode for it. The ECO rerouted some of the partition's soft-value
nets, so in that revision ``sv_data[12]`` falls under 200 and ``sv_data[8]``
rises to 319.4. The ECO revision's report ends in the same way::

    antenna: over   ratio  477.2  Ant.b_Metal4     gate at (1982.18, 792.08) um
    antenna: over   ratio  319.4  Ant.b_Metal4     gate at (1980.82, 758.45) um
    antenna: FAIL, 4 gate polygons over 220, worst ratio 477.2

On the partition's own GDS the same check passes with no gate over 200
(``antenna: PASS, worst ratio 0.0``, 494 s), so the ratios above arise only
once the top's wires join the partition's nets.

The fix is the one that the notes give: an ``sg13g2_antennanp`` beside each
gate that the partition drives and beside each of the partition's inputs,
placed before the top's global route. It changes the top's layout in both
revisions, and has not been made. The item stands in signoff/pending, and
``make signoff`` now runs the check for both revisions, so it fails there
until the fix is in.
