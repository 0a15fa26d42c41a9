Release 1.4: power recovery in the top
======================================

Release 1.4 is a new base of the top, built for power. Its RTL holds the 1.3
function (STATUS.SOFT_STALL and the design version), 41 clock gates clock
the banks that hold their value in most cycles, every buffer that the tree
builder adds is sized to its load, and the design version's bit 8 comes from
a metal option, so that the rounding top is the truncating top with one
connection moved in Metal1 and Metal2. The partition and its ECO are the 1.2
release's layouts byte for byte. The goal is a sign-off power figure of at
most 58.0 mW for each top on the sustained workload, against 64.58 and 64.64
mW in 1.3.

The runs below were made on the build folder that holds the 1.3 build, in
scratch folders for the trials and in the build folder itself for the recorded
runs. Each figure names the run that gave it.

Where the power went
--------------------

``make power-tree`` (tests/power/clock_tree.tcl) on the 1.3 truncating top's
sign-off run walks the trees from the clock ports: 568 drivers and 139 dummy
loads for 2,017 clock pins, 15.47 mW, of which 10.36 mW is the buffers'
internal power. The tree builder had characterized one cell, so every tree
buffer was ``sg13g2_buf_16``::

    Level                 Cell     Drivers  Fanout min/mean/max  Wire pF  Internal mW  Switching mW
    root buffer           buf_16         1   8 / 8.0 / 8            0.034       0.0206        0.0340
    trunk feeds           buf_16        53   1 / 1.1 / 4            1.594       1.0571        0.5102
    trunk delay buffers   buf_4         22   1 / 1.0 / 1            0.041       0.1091        0.0408
    tree levels 1 to 5    buf_16       125   1 / 3.1 / 8            3.733       2.5133        2.0571
    leaves                buf_16       302   2 / 6.5 / 8            5.375       6.0042        2.4415
    dummy loads           mixed        131                                      0.617
    total                              707                         12.383      10.3646        5.1001

The total includes the four gated subtrees and the ``reg_clk`` tree (61 and 16
cells, 0.04 mW together), which the rows leave out.

``make power-banks`` (tests/power/bank_load.py) binds a counter to every
register bank of the 1.3 RTL and runs the locked bench's sustained workload
(``+test=workload +seed=1 +rev=base13``, 17,429 ``clk`` cycles). Of the
1,921 flops (1.3's 1,920 and SOFT_STALL), 1,049 load in every cycle, most of
them in the whitening unit's pipeline (``raw_capture`` 192, product rows 168,
operands 160, ``queue_capture`` 128) and the sequencer's ``white_capture``
(112). These take no gate, because a gate's enable must be the bank's own
load condition. The banks with a condition, and the gates they got:

.. list-table::
   :header-rows: 1

   * - Module
     - Gated banks (flops, load fraction)
     - Left free
   * - ``burst_rx``
     - word 49 (0.430), word count 8 (0.430)
     -
   * - ``est_rx``
     - word 65 (0.036)
     - word count 4
   * - ``burst_seq``
     - stage outputs 74, run 13, stages returned 7 (0.320), written counts
       2 x 7 (0.161)
     - burst shift 4
   * - ``whitener``
     - rows 2 x 64 (0.003), seeds 2 x 24 (0.001), held 37, rotation operand
       19, table entry 34 (0.110), total 19, rotated real 14 (0.055), stage 6
       (0.325), start 6 (0.003)
     -
   * - ``soft_tx``
     - queue 4 x 17 (0.080), descriptors 8 x 6 (0.000), value 15, write
       index 7, send 10, output 20 (0.320), written counts 2 x 7 (0.161),
       erased slots 5 (0.000)
     - descriptor head and tail 2 x 4
   * - ``reg_file``
     - burst count 16 (0.003), erased count 16 (0.000), read data 17 (0.000)
     - soft shift 4
   * - ``reg_port`` (``reg_clk``)
     -
     - access 11, read data 17 (0.002 of ``reg_clk`` cycles)

A bank of at least 5 flops on ``clk`` that loads in under half the cycles gets
a gate, 41 in all (37 new, the whitening unit's 4 kept), which clock 777
flops. The full table is tests/power/bank_gates.csv, which the driver writes
and checks: each gate is enabled in exactly the cycles in which release 1.3
loads its bank.

The gates' enables are the banks' 1.3 load conditions, and the registers load
on the gated clock in every cycle, so every register holds the value that it
held in 1.3. The partition's sign-off on the first gated RTL (1f2d670) then
failed its gate-level simulation, 2 of 24 items::

    FAIL  gatesim      2 of 24 items passed, 235 s
            fail synth/test=registers,seed=6,rev=base13: fails from seed1, seed2:
            BENCH FAIL: after reset: STATUS reads 00000004, expected 00000000

The simulation starts every variable at a random value. Where the reset
synchronizer's output starts low, ``rst_sync_n`` never falls, and an
asynchronous reset written as ``negedge rst_n`` takes effect only at a clock
edge. Ungated, such a register was clocked in reset and cleared. Behind a
closed gate, ``burst_rx.word_count`` kept its power-up value (205) and held
``busy`` high. Every gated bank with an asynchronous reset (16 gates) now
keeps its gate open in reset as well, and the load measurement counts a gated
bank's reset cycles as loads, as 1.3 clocked its reset value in then. The
partition's gate-level simulation then passed 24 of 24 (7028bef).

The clock tree
--------------

The trunk of 1.3 put every clock gate on one feed net on which no tree was
built. In 1.4 each gate is sorted into the region where it stands, and the
gates of a region hang on a last feed buffer of their own beside the region's
last buffer, which the balance delays apart. The tree builder is given every
region's gates net and every gated net. The root and the partition's feed
keep ``sg13g2_buf_16``, because the partition's views were written with the
slew that it gives at the partition's clock pin. The other feeds take
``sg13g2_buf_8``, and every buffer that the tree builder adds is then sized to
its load (``CLOCK_SIZE_LOADS``: the smallest cell that drives its wire and
pins within 0.15 ns of transition at the slow corner).

The sizing was first written as cell swaps with the slew read after each
round. On the placed 1.2 top in a scratch folder, 400 of 491 buffers stayed
over the limit at ``sg13g2_buf_16`` and the worst register clock pin read
0.794 ns, because after a swap the timing graph kept the old slew of some
nets from round to round (a buffer's output slew read 0.421232 ns at buf_2,
buf_4 and buf_8 alike). The sizing now reads every wire's capacitance once,
before any change, chooses from the load, and replaces a buffer by a new
instance of the same name. On the same database it gave 49 buf_1, 337 buf_2,
96 buf_4 and 9 buf_8, a worst register clock pin of 0.190 ns and the latest
arrival at 3.12 ns, and the tree stage ended at +0.01 ns setup and +0.03 ns
hold after its repair (1.2: +0.08 and +0.03 ns).

The metal option
----------------

The option's two tie cells are dont_touch through the floorplan's tie repair,
lose it for the grid's global_connect, which skips a dont_touch cell (CI's
floorplan check failed on open supply pins of ``u_tie_high`` before), and
take it again after detailed placement, where they are fixed. Each try of the
rounding connection was made on the first routed truncating database of its
scripts, in a scratch folder, before the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Scripts
     - Placement of the option cells
     - What the rounding change met
   * - 1f2d670
     - side by side against the reading gate, on its row
     - ``option: FAIL u_reg_file.design_option has wires on held layers
       Metal3 Via2``: Metal2 runs vertically, so the router had joined the
       row's pins through Metal3
   * - a0ae087
     - tie-low in the row below the reading pin, tie-high in the row above,
       each output on the site nearest the pin's x
     - the base connection ran on Metal1, Via1 and Metal2 only, and the change
       passed; routed on Metal2 alone the router stopped (``DRT-0064
       initTrackCoords cannot add non-pref track``), and on Metal1 and Metal2
       it shorted ``net9778``, whose Metal2 crossed the unused tie-high output
       and which runs on Metal3 and Metal4, so it may not move
   * - 7028bef
     - as a0ae087, with a Metal2 blockage one track wide from the reading pin
       to the tie-high output, which the change removes
     - the route passed, and the router's check around it found the tie-low
       net's old wire, which the router leaves on a net of one pin, shorting
       the new one, and a spacing violation to ``_08016_``, the reading gate's
       own output net, which runs on Metal3 and Via2
   * - c6591d2
     - as 7028bef, with the blockage over the pin's width and a track either
       side, and the old wire removed with its last load
     - the same spacing violation. The column crossed a VSS rail beside one
       of the grid's via stacks (Metal2 pads from 1755.775 to 1757.705 um), so
       the router jogged round it into the gate's output wire. A connection
       drawn straight up the column shorted the stack (``Short ...
       u_reg_file.u_design_version.high net:VSS ... on Layer Metal2``)
   * - 84e3eca
     - as c6591d2, with the reading gate moved by whole sites until its pin's
       column is two Metal2 pitches clear of every via stack, and the new
       connection drawn on the old via and straight up the column, then
       judged by the router's checker
     - (recorded build below)

The outline
-----------

flow/outline.tcl derives the core from the synthesized area. On the 1.4
synthesis it gave 2039.52 x 1459.08 um, ten sites narrower and one row pair
lower than the 2044.32 x 1466.64 um fixed at RTL freeze, so the core and die
of the freeze now stand as settings of the top (``FIXED_CORE_AREA``,
``FIXED_DIE_AREA``), and the floorplan check compares them.

Estimates before routing
------------------------

``make power-estimate`` (tests/power/estimate.py) simulates the workload on a
candidate's own netlist and takes its power with global-route parasitics. It
was calibrated once on the 1.2 top's global-route database against that top's
sign-off split, with one factor for each group::

    group          raw mW   sign-off mW   factor
    clock tree    15.9974     15.4594     0.9664
    registers     10.8145     10.7962     0.9983
    logic          4.8554      4.4919     0.9251
    buffers        4.0218      4.5055     1.1203
    SRAMs          4.2456      4.2377     0.9981
    own cells     39.9348     39.4908

On the routed 1.3 truncating top with its own extraction it read 64.578 mW
against sign-off's 64.577 mW. On the global-route database of the first 1.4
top (scripts and RTL of 1f2d670, scratch folder) it read 52.45 mW, of which
the top's own cells 27.38 mW (clock tree 6.39, registers 8.37, logic 4.31,
buffers 4.07, SRAMs 4.24). That top, routed without the timing repair, gave
``power_mw=52.315`` in a sign-off run of the power check alone, so the goal
was met on the first attempt, and the top was routed and repaired as below.

Trying the repair margin
------------------------

The repair keeps 40% of every slew limit in hand on global-route wires,
because sign-off reads the slew at the SRAMs' inputs after their wires. The
tree does not change a data net's slew, so the 1.4 tree alone does not let the
repair keep less. With 20% at the global route (scratch folder, the placed top
of a0ae087's scripts) the repair inserted 245 buffers in place of 372, some
0.14 mW at the 1.1 uW that a timing buffer draws on the workload, which is
too little to take the SRAM inputs' risk again. The margin stays at 40%.

The recorded build
------------------

The build of 84e3eca in the build folder: the top from its synthesis to GDS in
32 minutes at 8 threads (detailed placement 18:05, tree 18:09, routed 18:22,
two routed repair rounds to 18:37), its metal option, final report and GDS in
about 8 minutes at 4 threads, and the partition's and the ECO partition's
sign-off runs on the 1.4 bench before it (16:13 to 16:31, and 16:40 to
17:00). ``make release12-partition`` found both partitions as released::

    layout: same trellis_core.odb build/flow/trellis_core/results/ihp-sg13g2/trellis_core/closure/6_final.odb
    layout: same trellis_core_eco.odb build/eco/flow/trellis_core/results/ihp-sg13g2/trellis_core/eco/6_final.odb
    layout: same trellis_core_eco.v build/eco/flow/trellis_core/results/ihp-sg13g2/trellis_core/eco/6_final.v
    layout: same trellis_core_eco.gds build/eco/flow/trellis_core/results/ihp-sg13g2/trellis_core/eco/6_final.gds
    layout: PASS, 4 files as released

The ECO patch ran once more on the unchanged partition, because its stamp now
hashes the partition's sign-off SPEF without its date line, and gave the
released layout. The partition gave SIGNOFF PASS with 27 checks and the ECO
partition with 29, with the figures of release 1.2 (+0.011 / +0.042 ns and
+0.029 / +0.042 ns, 25.07 and 25.137 mW).

The truncating top's sign-off::

    FAIL  electrical   13 of 19 items passed, 48 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clock_gated_39/X 16 (at most 8)
    FAIL  slack        34 of 36 items passed, 49 s
            fail hold/func/fast_1p32V_m40C: -0.004048 ns (at least 0), u_burst_rx.raw_address[1]$_DFF_PN0_/Q to u_raw_3.u_macro/A_ADDR[1]
    FAIL  clocks       14 of 16 items passed, 72 s
            fail slew/func/typ_1p20V_25C: 181.25 ps (at most 150), u_burst_seq.stg_z[55]$_DFF_PN0_/CLK; 13 of 2001 pins over
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=52.498 period_ns=7.3 setup_slack_ns=0.038002 hold_slack_ns=-0.004063 ...
    SIGNOFF FAIL edge_eq (not signed off): 27 passed; failed: slack, clocks, electrical

The three misses stand in signoff/pending. Commit dbdb9a6 changes the tree
stage for each of them (review findings L1 to L3), and on this build's placed
top in a scratch folder it split the buffer of 16 branches, stepped up or
split seven leaves, and ended with the worst register clock pin at 0.194 ns
at slow, against 0.368 ns, and +0.06 / +0.05 ns of setup and hold after the
tree's repair. No routed build of dbdb9a6 exists yet.

Power by group and cell kind (tests/power/power_split.py on each sign-off
run):

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.3 truncating (cells, mW)
     - 1.4 truncating (cells, mW)
   * - clock tree
     - 707, 15.466
     - 962, 6.515
   * - registers
     - 1,920, 10.306
     - 1,921, 7.890
   * - spare flops
     - 84, 0.493
     - 80, 0.461
   * - timing buffers
     - 3,958, 4.363
     - 3,741, 3.728
   * - hold buffers
     - 314, 0.144
     - 524, 0.226
   * - logic
     - 15,029, 4.492
     - 14,188, 4.369
   * - SRAMs
     - 12, 4.238
     - 12, 4.240
   * - partition
     - 25.070
     - 25.070
   * - total
     - 64.577
     - 52.498

The 1.4 tree by level (``make power-tree`` on the 1.4 sign-off run)::

    Level                      Drivers  Cells                                      Wire pF  Internal mW  Switching mW
    root                             1  buf_16                                       0.038       0.0202        0.0213
    trunk feeds                     50  48 buf_8, 2 buf_16 (partition)               1.503       0.5257        0.3896
    balance delays                  84  buf_4                                        0.155       0.4148        0.1067
    tree                            97  29 buf_1, 28 buf_2, 33 buf_4, 6 buf_8, 1 buf_16  3.687   0.3782        0.9485
    leaves                         222  5 buf_1, 163 buf_2, 45 buf_4, 9 buf_8          4.332       0.7795        1.7888
    clock gates                     41  slgcp_1                                      0.088       0.1241        0.0048
    after the gates, tree           81  22 buf_1, 41 buf_2, 17 buf_4, 1 buf_8        2.147       0.0319        0.0710
    after the gates, leaves        182  46 buf_1, 110 buf_2, 11 buf_4, 12 buf_8, 3 buf_16  4.289  0.0960      0.2172
    dummy loads                    188  mixed                                                    0.5799
    reg_clk                         16  buffers and dummy loads                      0.116       0.0055        0.0109
    total                          962                                                          2.9558        3.5588

The trees now draw 6.51 mW against 15.47 mW, and the buffers' internal power
2.96 mW against 10.36 mW. The balance needed 84 delay buffers against 22 in
1.3, because the gates of the north-west region, with 480 registers behind
them, are the latest feed, and the tree builder's dummy loads still draw 0.58
mW.

Other figures of the truncating top: setup +0.038 ns at slow (the whitening
unit's ``digit`` to ``imag_rows``), port skew 0.327 ns slow, 0.210 ns typical
and 0.135 ns fast (1.3: 0.175 ns), IR 0.20% on VSS and 0.12% on VDD, DRC and
LVS clean, equivalence complete for all 1,921 registers, coverage 100% of
lines and 99.7% of branches, mutants 30 of 30 and 18 of 20 control. Flat
timing holds setup (+0.011 ns, the partition's loop) and misses hold at fast
by the same 4 ps. The partition's clock pin sees its views' slew at every
corner (0.046, 0.030 and 0.021 ns), and the boundary skew, partition minus
top, is -0.339 ns slow, -0.138 ns typical and -0.007 ns fast (1.3: +0.022 and
+0.030 ns), because the top's registers are balanced to the latest feed. The
strict antenna deck found no gate over 200 on the merged GDS (787 s).
``make targets``: 22,913 cells as placed in the top, 78,418 in all, starting
utilization 53.64% with every cell counted.

The build of dbdb9a6
--------------------

The tree stage of dbdb9a6 ran on the same placed top in the build folder
(19:01 to 19:32, with the routed repair): the buffer of 16 branches became two
of 8, seven leaves were stepped up or split, and the worst register clock pin
read 0.194 ns at slow. The rounding top was made from it with the option's
connection drawn on the old via (``check: 0 violations``, ``check: PASS``).
Both tops then gave SIGNOFF PASS::

    SIGNOFF PASS edge_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS edge_eq_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Truncating top
     - Rounding top
     - 1.3 truncating
   * - power (the partition's share)
     - 52.808 mW (25.07)
     - 52.871 mW (25.14)
     - 64.577 mW (25.07)
   * - setup, slow, func / hold, fast
     - +0.005 / +0.025 ns
     - +0.005 / +0.025 ns
     - +0.210 / +0.025 ns
   * - flat timing, setup slow / hold slow and fast
     - +0.005 / +0.018 and +0.025 ns
     - +0.005 / +0.018 and +0.025 ns
     - +0.011 / +0.025 ns
   * - port skew, slow
     - 0.351 ns
     - 0.351 ns
     - 0.175 ns
   * - clock slew at a register clock pin, typical
     - 116.8 ps, none over 150 ps
     - 116.8 ps
     - met
   * - boundary skew, partition minus top, slow / fast
     - -0.287 / +0.012 ns
     - -0.283 / +0.014 ns
     - +0.022 / +0.030 ns
   * - IR drop, VSS / VDD
     - 0.14% / 0.13%
     - 0.14% / 0.13%
     - 0.14%
   * - [frozen] against the truncating top
     -
     - 0 changes in base layers, clock tree, ports, pins, pin order,
       outline and every layer from Via2 up
     -
   * - antennas across the partition's edge
     - no gate over 200
     - no gate over 200
     - no gate over 200
   * - cells as placed (top), starting utilization
     - 23,020, 53.64%
     - same
     - 23,558, 53.89%

Flat timing, floorplan, spares (farthest cell 146.6 of 150 um), ties (777 for
4,817 pins, the option's unused cell allowed), scan shift (eight ``clk``
chains of 702 and one ``reg_clk`` chain of 48), the four-state check (1,264
and 1,374 ``clk`` cycles, no unknown value) and the antenna rule pass on both
tops. The setup slack of the top fell from +0.210 to +0.005 ns, on the
whitening unit's ``digit`` to ``imag_rows`` path. The top's tree now has 84
balance delays against 22 in 1.3, and ``make targets`` counts 625 hold
buffers in the top. ``make -j4 handoff NUM_CORES=4`` (20:11 to 20:19) wrote
26 files for the truncating revision and 27 for the rounding one, whose
``changed_masks.txt`` gives Metal1, Via1 and Metal2 in the top cell alone
(``masks: PASS, every changed layer is allowed and every cell below the top is
the same``). The release run from a clean checkout was not made.
