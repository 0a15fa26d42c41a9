Link repair of the 1.4 top
==========================

Two faults of the top's link logic broke rules of the interface
specification (*Pairing and erased bursts*). A one-word bad frame held in the
pin register of a full store set its frame-error bit only once a slot freed,
so a clear made meanwhile was followed by a set. An erased pair freed its raw
and queue slots when its last word was issued into the output queue, up to
four words and the output register ahead of the decoder. 06883eb repairs
both in ``burst_rx``, ``est_rx`` and ``soft_tx``, and adds the bench runs
``held_frame`` and ``erased_slots``. The partition and its ECO are not
touched.

Bench
-----

Both runs were seen failing on the RTL of 6bd69bb, in sign-off's bench with
the new testbench (``+test=framing+held_frame+erased_slots``) and in the
bench binary run alone::

    BENCH FAIL: held burst frame: STATUS reads 00000004 three cycles after the bad frame's word was taken in cycle 727, expected 00000005
    BENCH FAIL: erased slots, decoder ready every 10 cycles: burst_ready high in cycle 1613, before erased pair 0's last soft word was taken (111 of 116 words taken by the end of that cycle)

On the repaired RTL both pass for ``+rev=base13`` and ``+rev=eco13`` (seeds 1
to 25 each), and the bench prints ``FIGURE erased_ready_cycles 3``: both
readys are first high again in the third cycle after the transfer cycle of
the pair's last word, the figure that the interface now states. The port
trace of the sustained workload is unchanged (``TRACE PASS`` for both
revisions), since that workload has no bad frame. ``make ci`` passed on the
repaired RTL with mutants 30 of 30 and 18 of 20 (control, survivors 92 and 93
as before), 100% of lines and 303 of 304 branches.

Layout
------

The partition and the ECO partition were taken into the build folder from
the release-mode run of 6bd69bb (*Release-mode run of 6bd69bb from a clean
checkout*), and ``make release12-partition`` in this build again found them
to be release 1.2's layouts. The top was built again from its synthesis,
which gave 17,214 cells in sign-off's count against 17,295 and 1,923 flops
against 1,921 (the synthesis report's 17,227 also counts the 12 SRAMs and
the partition).

The first top run stopped in detailed placement::

    [ERROR FLW-0970] share ties: no tie cell within 50 um of spare_c17_flop

The tie sharing takes loads from west to east, and each load still free picks
the tie cell within reach that reaches the most free loads. Spare clusters
c17 and c65 stand about 30 um apart on the east edge, with 42 tie-low pins
between them and six tie-low cells. Five of the six were taken with eight
loads each, and the pin ``spare_c17_flop/SCD`` was left with the sixth at
50.1 um. The shared script is an input of the partition's placement, so the
top alone was given a reach of 60 um (02b5599), well inside the tie rule's
100 um. The sharing then kept 747 tie cells, with the farthest load at
60.0 um.

The second run routed the top and repaired it in two rounds on the routed
database (84 and 32 setup endpoints under the repair's margin, against 72 and
43 in the build of 6bd69bb).

Sign-off
--------

``make signoff NUM_CORES=8`` ran on this build from 05:04. The partition
(27 checks) and the ECO partition (29 checks) passed and wrote their rows of
``runs/signoff.csv``, ``release12-partition``, the partition's tie and spare
checks and the metal option's change (0 violations in the router's check)
passed. The truncating top failed one item::

    FAIL  parasitics   0 of 3 items passed, 92 s
        fail slow_1p08V_125C: 1 of 22571 loaded nets have no or partial parasitics (unrouted or open?): tie_spare_c60_low1_net

The driver then left out the rounding top's sign-off and every own check of
both tops that follows a top's sign-off.

The net is a tie-low net of spare cluster c60, shared with
``spare_c31_flop/SCE`` 34 um away. The extraction's resistor network splits
it in two, with ``spare_c60_aoi/A2`` and ``spare_c31_flop/SCE`` on no path to
the tie cell. Sign-off's LVS and the router's check both find the net
connected, and the flow's own OpenRCX extraction gives the same split with no
warning. This run took the cause to be a Metal2 jog at (1017.12, 160.86) um
and listed the item in ``signoff/pending`` as a fault of the tool, with a
split-net check of sign-off's extraction standing in. The joint that the
extraction misses is in fact at (1017.12, 156.66) um, where two collinear
Metal2 segments meet end to end at a branch point, and the top's closure now
joins such segments (*Split nets of the top*).

Results
-------

The tops' sign-off runs were made again with those rows, by target, from
06:21::

    SIGNOFF OPEN edge_eq (not signed off): 29 passed; open: parasitics; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN edge_eq_eco (not signed off): 30 passed; open: parasitics; not applicable: rebuilt, faults, record

and every own check of both revisions was run by target on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Truncating top
     - Rounding top
     - Build of dbdb9a6
   * - setup, slow corner, func (ns)
     - +0.099 (flat +0.011)
     - +0.099 (flat +0.029)
     - +0.005
   * - hold, fast corner (ns)
     - +0.028 (flat +0.044)
     - +0.028 (flat +0.044)
     - +0.018
   * - power on the workload (mW)
     - 52.435
     - 52.498
     - 52.808 and 52.871
   * - port skew at slow (ns), clock slew at typical (ps)
     - 0.306, 117.8
     - 0.306, 117.8
     - 0.351, 116.8
   * - boundary skew in flat timing, slow and fast (ns)
     - -0.401, -0.027
     - -0.398, -0.025
     - -0.287, +0.012
   * - cells as placed (top, all)
     - 22,927, 78,432 (53.60% starting utilization)
     - same cells
     - 23,020, 78,525
   * - [frozen] against the truncating top
     -
     - 0 changes in every kept item and in every layer from Via2 up
     -

Flat timing passed in both modes at every corner, and floorplan, spares, ties
(747 tie cells, farthest load 73.8 um), scan shift (chains of 702 and 703
flops and 48), the four-state check (0 unknown control values), the antenna
rule (no gate over 200), split nets and ``make targets`` passed for both
revisions. ``make handoff`` wrote the partitions' views and recursion slack
(+0.146, +0.307 and +0.011 ns base, +0.140, +0.304 and +0.044 ns eco) and
stopped at the truncating top's timing view, whose own parasitics check
finds ``tie_spare_c60_low1_net`` without parasitics. No release run of this
commit was made.
