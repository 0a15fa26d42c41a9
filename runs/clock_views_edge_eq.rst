Partition views from sign-off's parasitics, and the top balanced on them
=========================================================================

The top's clock trunk delays each feed to the latest one, and counts the
partition's feed to its registers through the latency that the partition's
views give (``flow/edge_eq/clock_balance.tcl``). On 7ec5ec5 the views took
that latency from the flow's own extraction of the partition, with no driver
on its clock pin, and gave 1.699 ns at the slow corner and 0.793 ns at the
fast one. The partition's sign-off reads a mean clock arrival of 1.919 ns and
0.842 ns. Flat timing of both final netlists put the partition's boundary
registers 0.080 ns (slow) and 0.055 ns (fast) after the top's.

Cause
-----

The same session, on sign-off's parasitics of the slow corner, was run three
ways (``mean_clock_arrival clk`` over every register of the partition):

.. list-table::
   :header-rows: 1

   * - Clock pin driven by
     - Slow (ns)
     - Fast (ns)
   * - nothing (as the views were written)
     - 1.7214
     - 0.7820
   * - ``sg13g2_buf_16``, the top's last trunk buffer
     - 1.7698
     - 0.7955
   * - ``sg13g2_buf_4``, the driver that sign-off puts on every input
     - 1.9190
     - 0.8422

With ``sg13g2_buf_4`` the session gives sign-off's own figures (1.919041 and
0.842188 ns in its clocks check) to 0.1 ps. So sign-off's extraction moves
the latency by only +22 ps (slow) and -11 ps (fast) against the flow's, and
most of the 0.2 ns is the ``sg13g2_buf_4`` that the partition's sign-off
drives its clock pin with. In the top a ``sg13g2_buf_16`` of the trunk drives
that pin. Flat timing, which times both netlists on sign-off's parasitics,
gives the partition's registers 1.761 ns (slow) and 0.800 ns (fast) after the
output of that buffer (``flat: partition clock driver`` in its log).

Fix
---

``flow/views.tcl`` now reads the SPEF that sign-off extracts and scales for
each corner. ``make trellis_core-views`` runs sign-off's own extraction
(``signoff run ... --only parasitics``, 168 s) and then one OpenROAD session
for each corner. The Liberty views are still written with no driver on any
input, so that the top times its own trunk buffer once. The latency file is
then measured with the clock pin driven by ``sg13g2_buf_16``, as the trunk
drives it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - views of 7ec5ec5 (flow extraction, no driver)
     - 1.699
     - 0.793
   * - views of 0cbc2a8 (sign-off extraction, ``sg13g2_buf_16``)
     - 1.770
     - 0.796
   * - flat timing, partition registers after the trunk buffer
     - 1.761
     - 0.800

A boundary arc was compared in the same way. ``tests/flat/boundary_arcs.tcl``
links the top's final netlist either with the partition's timing view or with
its final netlist, on sign-off's parasitics of both levels, and prints the
late arrival at the first top load of each of the partition's 24 outputs. The
view minus the netlist:

.. list-table::
   :header-rows: 1

   * - Views
     - Slow, mean (range) in ns
     - Fast, mean (range) in ns
   * - 7ec5ec5
     - -0.102 (-0.149 to -0.076)
     - +0.029 (+0.016 to +0.044)
   * - 0cbc2a8
     - -0.023 (-0.027 to -0.004)
     - -0.007 (-0.008 to -0.001)

The latency now agrees with flat timing within 9 ps (slow) and 5 ps (fast).
The output arcs agree within 8 ps at the fast corner, and read up to 27 ps
early at the slow corner, where the view is optimistic for the top's capture
of the partition's outputs. Flat timing times the partition's netlist and
covers them.

The cause of the 23 ps was found later. The views' tables are indexed by the
output load alone, so every arc from ``clk`` holds the clock slew of the
session that wrote it. That session sets no driver on ``clk``, since
``write_timing_model`` would add the driver's delay to every arc, and the
slew at the first clock buffer (``clkbuf_0_clk/A``) is then 49 ps at the slow
corner and 44 ps at the fast one. In flat timing the top's trunk buffer gives
95 ps and 65 ps there. One trial wrote the slow and fast views from the final
database of 03cc23e again, with ``set_input_transition`` on ``clk`` of
0.046 ns and 0.021 ns, which gives the flat slews at that buffer, and
``tests/flat/boundary_arcs.tcl`` compared them in the same way:

.. list-table::
   :header-rows: 1

   * - Views
     - Slow, mean (range) in ns
     - Fast, mean (range) in ns
   * - as built, no slew on ``clk``
     - -0.023 (-0.027 to -0.005)
     - -0.007 (-0.008 to -0.001)
   * - trial, flat slew on ``clk``
     - +0.005 (+0.001 to +0.024)
     - +0.002 (+0.001 to +0.008)

The trial's views were written outside the build and were not used. Writing
the views with the clock slew that the top gives the pin is a change to the
views, and with it to the top's build, so it is left for a later revision.

The top rebuilt on the new views
--------------------------------

The views' content changed, so the top was built again from its floorplan
(``make edge_eq-closure``, 8 threads). The tree's balance now counts the
partition's feed at 2.494 ns at the slow corner (2.273 ns on 7ec5ec5), next
to the latest feed at 2.499 ns::

    clock balance: northwest    533 registers, mean arrival 2.499 ns slow, 1.160 ns fast
    clock balance: partition      1 registers, mean arrival 2.494 ns slow, 1.110 ns fast

Global route had no overflow (``Total 1048311 263846 25.17% 0 / 0 / 0``) and
the first detailed route no violation. The first round of the timing repair
of the routed database started at -0.42 ns of setup on the flow's extraction,
and its incremental global route stopped::

    eco: 319 cells changed or moved, 25359 wires destroyed
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A full global route of every net in its place ended without overflow, but
its detailed route moved enough nets that sign-off read six ``A_DIN`` pins of
the raw-burst macros over their slew limit (``u_raw_0.u_macro/A_DIN[47]``
0.6597 ns against 0.5952 ns), which the flow's extraction of the same route
also showed. The repair therefore keeps the incremental route and lets the top
end it with overflow (``ECO_ALLOW_CONGESTION``), which was one gcell::

    Total           791471          6320            0.80%             0 /  1 /  1
    [WARNING GRT-0115] Global routing finished with congestion.

The detailed route of that round ended with no violation
(``DRT-0199 Number of violations = 0``). The second round started at
+0.11 ns, changed 59 cells and routed without overflow or violation. The
partition's own repair does not set the variable and runs as before.

Sign-off of the rebuilt top (every group but the function checks, DRC and the
record, on the build of 758c909; the full run is in the sign-off record):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup 7ec5ec5 (ns)
     - Setup rebuilt (ns)
     - Hold 7ec5ec5 (ns)
     - Hold rebuilt (ns)
   * - func, slow
     - +0.063
     - +0.162
     - +0.118
     - +0.106
   * - func, typical
     - +1.137
     - +1.088
     - +0.068
     - +0.060
   * - func, fast
     - +1.536
     - +1.500
     - +0.031
     - +0.028
   * - shift, slow
     - +3.086
     - +2.982
     - +0.118
     - +0.106
   * - shift, typical
     - +4.222
     - +4.163
     - +0.068
     - +0.060
   * - shift, fast
     - +4.881
     - +4.846
     - +0.031
     - +0.028

Flat timing of both final netlists passes every mode and corner (setup
+0.047 ns, the partition's loop, and hold +0.028 ns at the fast corner). Its
clock arrivals, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow 7ec5ec5
     - Slow rebuilt
     - Fast 7ec5ec5
     - Fast rebuilt
   * - top registers at the partition (133), mean
     - 2.243
     - 2.348
     - 0.983
     - 1.026
   * - partition registers at its boundary (140), mean
     - 2.323
     - 2.483
     - 1.038
     - 1.104
   * - boundary skew, partition minus top
     - 0.080
     - 0.135
     - 0.055
     - 0.077
   * - SRAM clock pins (12), mean
     - 1.893
     - 2.022
     - 0.831
     - 0.887
   * - SRAM clock pins, range
     - 1.719 to 2.129
     - 1.842 to 2.288
     - 0.750 to 0.993
     - 0.811 to 1.057
   * - partition latency in place, from the trunk buffer
     - 1.761
     - 1.761
     - 0.800
     - 0.800

The partition's latency is now counted as flat timing sees it, and the
partition's feed is no longer left 0.13 ns early by the balance. The boundary
skew nevertheless rose, to 0.135 ns (slow) and 0.077 ns (fast). The balance
matches the mean arrival of each feed's registers, not of the registers at
the boundary, and the top's boundary registers were not compared feed by
feed. Matching the partition to the top's boundary registers is a change to
the balance's target, which has not been made. Both levels and flat timing
pass with this skew.

Register clock
--------------

``reg_clk`` enters on the north edge at (1708.80, 1488.82) um on Metal4,
beside ``reg_rst_n`` and the rest of the register port. In the rebuilt top its
tree's nine buffers and one dummy load lie between x = 1740.96 and 1785.60 um
and y = 1353.24 and 1459.08 um, and its 48 registers between y = 1326.78 and
1470.42 um, all above the partition's north edge at y = 1277.64 um. The tree
stays in the north band.
