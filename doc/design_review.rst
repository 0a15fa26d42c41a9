Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it and reported faults that it could show. The architecture
was reviewed first (R1 to R11). A second reading of that plan gave three more
cases (S1 to S3). The specification that fixes them changed the architecture,
so it was reviewed again in the same way (N1 to N9). After the top's first
global route, the floorplan was changed (soft macros into the east corners,
whitened macros beside the estimate queues, a wider band west of the
partition), and the changed floorplan was reviewed once more in the same way
(F1 to F3). The top's clock was then given a trunk of feeds in the bands
around the partition, and that clock plan was reviewed in the same way (C1 to
C6). The cell plan, which replaced the first estimate of the cell count by
counts per kind, and the ECO's rounding rule and cell budget were then
reviewed in the same way (D1 to D6). The plan for release 1.1, which shares
the top's tie cells and writes the partition's views with a clock slew, was
read once for faults before the work began (T1 to T8). The specification
that it changed (the tie rule, the starting utilization, the cell plan and the
views' clock slew) was then reviewed in the same way (U1 to U5). The plan
for release 1.2, which rebuilds both levels with spare cells, shares the
partition's tie cells and derives the ECO again on the new partition, was
read once for faults before the work began (V1 to V10). The specification
that it changed (the tie rule, the spare cells and the starting utilization)
was then reviewed in the same way (W1 to W9). The plan for release 1.3, a
metal-only revision of the top that adds a design version for each revision
and a back-pressure status bit with spare cells, was read once for faults
before the work began (P1 to P8), and the specification that it changed (the
register map, the transmitter's stall flag and the mapping onto spare cells)
was then reviewed in the same way (Q1 to Q4). The plan for release 1.4, a new
base of the top for power with clock gates on its idle banks, a clock tree
sized to its loads and a metal option for the design version's one differing
bit, was read once for faults before the work began (K1 to K9). The
specification that it changed (the clock gates, the sized tree and the metal
option) was then reviewed in the same way, with the first 1.4 sign-off runs at
hand (L1 to L7). Every finding below was
checked against the plan, and the table gives the fix, or the reason for none,
and the test or run that covers it.

Bench runs are named as in the testbench guide (tb/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Two estimates are queued when ``rst_n`` pulses, or a frame has a wrong
       length. No link carries a burst number, so every later burst pairs with
       the wrong estimate and nothing shows it.
     - Frames are checked against their length, a bad frame is erased with its
       partner and a sticky status bit is set. A ``clk`` reset empties every
       queue, and the link partners restart at a frame boundary.
     - bench ``framing`` and ``reset_clk``, which check the pairing of every
       later burst
   * - R2
     - moderate
     - ``reg_rst_n`` asserts after a request reached ``clk`` but before the
       access, the address and data registers are cleared, and a register the
       host never named is written. A ``clk`` reset while ``reg_req`` is high
       repeats the access.
     - The handshake's address, data and read-data registers have no reset. A
       state machine in ``reg_port`` forwards each request once and
       re-forwards it after a ``clk`` reset that the reset has already undone.
     - bench ``reset_reg``, ``reset_clk`` and ``reset_both``, with the
       assertion swept over every phase of a read and a write
   * - R3
     - moderate
     - Registering the reset and ``scan_en`` at the partition boundary lets
       shifted bits reset the partition, and the partition shifts for two
       cycles after capture starts.
     - ``clk``, the synchronized reset, ``scan_en`` and ``test_mode`` cross the
       boundary unregistered. The sequencer sends a stage strobe.
     - ``make scan-sim`` through all nine chains on the stitched netlists;
       recovery and removal in sign-off timing of both levels on 7ec5ec5
       (``rst_sync_n`` into the partition: recovery +0.881 ns slow, removal
       +0.379 ns fast; runs/signoff_7ec5ec5.rst)
   * - R4
     - moderate
     - With inputs registered at the pin, ready falls one transfer late, and
       the first word of the next frame arrives with nowhere to go.
     - A one-word holding register takes that word.
     - bench ``workload`` and ``backpressure``, which check every word
       through the model
   * - R5
     - moderate
     - The rule that later RTL reproduces the recorded port trace cannot hold
       for the ECO revision, and a trace at ``SOFT_SHIFT`` 0 never exercises
       rounding.
     - The rule binds the base revision. The trace is recorded at
       ``SOFT_SHIFT`` 10, where the soft values are not saturated. The ECO
       revision matches it in every bit but ``soft_data[14:0]``.
     - ``make trace-check`` in CI against the trace recorded at 2 states
   * - R6
     - serious
     - With four states, the candidates of a stage hold only four survivor
       symbols for an older position, and they can share a bit value, so one
       side of the max-log difference is empty.
     - Soft values are formed for the current stage's symbol, where all eight
       symbols are candidates.
     - case set ``agree`` in the model test and bench ``directed``
   * - R7
     - minor
     - Registering ``soft_ready`` lets the decoder take a word twice.
     - ``soft_ready`` is the one unregistered input and reaches only the
       output register's enable.
     - bench ``backpressure``
   * - R8
     - serious
     - 460,000 um2 for about 33,000 cells leaves 7 um2 a gate once the scan
       flops are counted.
     - The area is derived again from the first synthesis.
     - area table in the specification and the floorplan check
   * - R9
     - serious
     - The partition fills the middle of the sketch, so the capture
       registers and the top's west-to-east nets have no room.
     - Bands of about 100 um between the partition and the macro rows.
     - first placement and global route of the top
   * - R10
     - serious
     - Subtract, clip, four squares and the antenna sum in one cycle need
       about 6.5 ns at the slow corner.
     - The subtraction moves into the first cycle.
     - sign-off timing of the partition on 7ec5ec5, slow corner with scan,
       clock gates, OCV and uncertainty: setup +0.047 ns, on the loop's first
       cycle (runs/signoff_7ec5ec5.rst)
   * - R11
     - minor
     - The east whitened macros' pins face the soft macros' backs across less
       than a channel.
     - No pin edge faces another macro's back closer than 80 um.
     - the floorplan check in CI
   * - S1
     - serious
     - A noise-free single-path channel ``h0 = 1`` leaves tap 0 of the
       reversed left half at 0, so all eight branches tie and every left soft
       value is 0. A model written from the same plan agrees.
     - The front end shapes each half, and the estimate carries separate
       taps for each half (13 words).
     - case set ``singlepath`` in the model test, which also shows the
       reversed tap order failing, and bench ``directed``
   * - S2
     - serious
     - A 155-word frame shifts the count by one, so every later frame fails
       its length check and is dropped until a reset.
     - The last flag alone ends a frame. Extra words are taken and dropped
       until it arrives.
     - bench ``framing``, with short and long frames on both links
   * - S3
     - serious
     - A dropped pair leaves no gap on the soft-value link, so the decoder
       assigns every later burst to the wrong carrier.
     - An erased burst of 116 zero words is sent in the pair's place.
     - bench ``framing``
   * - N1
     - serious
     - The left half depends on the front end's shaping, and a different delay
       on each antenna would defeat the spatial whitening.
     - The interface states the content of each half of the burst frame and
       one prefilter common to both antennas.
     - case set ``singlepath``
   * - N2
     - serious
     - A write made just before a ``clk`` reset and a request raised during
       the reset look the same to the ``clk`` domain, so one is repeated or
       the other lost.
     - ``reg_port`` sees the reset through a synchronized ready level, drops
       the request and forwards it again after the reset. The reset has
       already undone any earlier effect.
     - bench ``reset_clk`` and ``reset_both``
   * - N3
     - moderate
     - One-word frames on both links while the decoder holds ``soft_ready``
       low make an unbounded number of erased bursts owed.
     - An erased pair keeps its slots until its last word is taken.
     - bench ``framing`` and ``erased_slots``, which checks both readys
       against the last word's transfer
   * - N4
     - moderate
     - Back-to-back bursts queue behind the trellis, and the third waits
       about 760 cycles.
     - The latency target is stated for one burst every 400 cycles.
     - bench ``latency``
   * - N5
     - moderate
     - A burst that starts between the register write and ``reg_ack`` takes
       the new ``SOFT_SHIFT``, against the stated outcome.
     - The outcome is old before ``reg_req``, new after ``reg_ack`` and
       either in between.
     - bench ``registers``
   * - N6
     - moderate
     - The plan has no floorplan or clocking section, so the soft-value
       link's 2.33 ns cannot be checked against the clock tree.
     - Floorplan and clocking sections from the first synthesis.
     - specification, Floorplan
   * - N7
     - minor
     - The cycle budgets and the partition's latency are not numbers.
     - The partition's latency and the budgets are stated.
     - specification, Cycle budgets
   * - N8
     - minor
     - A status bit set at pairing is missed by a read before the partner
       arrives.
     - The bit is set when the bad frame ends.
     - bench ``framing`` and ``held_frame``, with the last word held at the
       pin of a full store
   * - N9
     - minor
     - The two revisions read the same ID.
     - None. The ECO must stay inside the partition, whose ports are frozen,
       and the register file is in the top. The revision is known from the
       delivered database.
     - none
   * - F1
     - serious
     - Counted from the clock pin, the soft-value link's 2.33 ns inside the
       block must also hold the output registers' clock latency. The top's
       registers are clocked about 1.81 ns after the partition's clock pin,
       which leaves -0.05 ns.
     - The port budgets count from the mean clock arrival at the block's
       registers, as the constraints set them, so only an output register's
       distance from that mean comes out of the 2.33 ns. The plan now says so.
     - specification, Clocking; sign-off's port budgets and skew at port
       registers
   * - F2
     - moderate
     - Each row held one bank, but the partition takes antenna 1 on its north
       side and antenna 0 on its south side, so two 28-bit buses had to go
       round the partition (about 1.6 and 2.1 mm), adding wire and buffers
       in the bands that the whitening unit needs.
     - The rows hold one antenna each: ``white_1`` and ``white_3`` north,
       ``white_0`` and ``white_2`` south, bank 0 at the west end.
     - the top's global route and its congestion map
       (runs/global_route_edge_eq.rst)
   * - F3
     - minor
     - The partition's origin was off the top's 0.48 um and 0.42 um routing
       grid, so none of its pins lay on a top track.
     - The partition's origin is snapped to the track pitches, on which its
       own pins lie.
     - the project's floorplan check and the top's detailed route
   * - C1
     - moderate
     - The feeds are matched at the slow corner only. Trunks of buf_4 scale
       by 2.50 from slow to fast against 2.13 for the partition's tree, so a
       partition feed padded by 1.02 ns leaves its registers 0.12 ns late at
       the fast corner, and a boundary hop with 0.226 ns of ideal hold slack
       ends at -0.06 ns after uncertainty and OCV.
     - None in the plan. The built trunk uses buf_16 stages and buf_4 delay
       buffers, pads the partition's feed by one buffer, and the flow repairs
       hold at both corners in func with scan_en free. Sign-off of the top
       passes hold at every corner and mode, and flat timing of both final
       netlists gives at least +0.031 ns (fast corner), with the partition's
       boundary registers 0.055 ns after the top's (runs/signoff_7ec5ec5.rst).
     - sign-off slack of the top; flat timing
   * - C2
     - moderate
     - SRAM clock pins are balanced against the registers on their feed. At
       zero skew an sdfrbpq_1 writing a 256x48 macro has -0.79 ns of hold on
       A_DIN at the slow corner, which could need about 1,100 delay cells.
     - None in the plan. The global-route repair and the closure stage
       repair those paths: 5 hold buffers at global route and 2 in the last
       repair round, and sign-off passes hold at the macro pins.
     - sign-off slack of the top
   * - C3
     - minor
     - The views give the partition's latency from the unscaled extraction
       (1.70 and 0.80 ns), while sign-off reads 1.92 and 0.85 ns, so the
       boundary is balanced about 0.2 ns off at the slow corner.
     - The views read sign-off's parasitics of each corner, one session a
       corner. Most of the 0.2 ns was the ``sg13g2_buf_4`` that the
       partition's sign-off drives its clock pin with, so the latency is
       measured with the top's trunk buffer on that pin: 1.770 and 0.796 ns,
       against 1.761 and 0.800 ns in flat timing. The top was rebuilt and
       balanced on them. Boundary skew in flat timing went from 0.080 and
       0.055 ns to 0.135 and 0.077 ns, since the balance matches feed means
       (runs/clock_views_edge_eq.rst).
     - flat timing's latency and boundary report, and the view's output
       arcs against the netlist's (runs/clock_views_edge_eq.rst)
   * - C4
     - minor
     - ``reg_clk`` enters on the south edge and clocks the register port on
       the north side, across the partition, which is the case that put the
       first tree's branch points on the partition.
     - The pin placement puts ``reg_clk`` on the north edge beside the
       register port, in the same span as ``reg_rst_n``. In the routed top of
       7ec5ec5 the pin is at (1708.80, 1488.82) um on Metal4, and the tree's
       nine buffers and 48 registers lie between y = 1326.8 and 1470.4 um,
       above the partition's north edge at 1277.6 um. The rebuilt top keeps
       them there (runs/clock_views_edge_eq.rst).
     - sign-off clocks of the top; the tree's placement in the record
   * - C5
     - minor
     - The specification's west column (2 x 64.36 + 4 x 118.78 + 3 x 261 +
       2 x 40 um) sums to 1466.84 um against a core of 1466.64 um.
     - The macro placement script derives the channels from the core, so
       the placed macros do not overlap; the specification's channel figure
       is rounded.
     - sign-off placement and macros checks of the top
   * - C6
     - minor
     - The root buffer drives eight feeds, exactly the fanout limit of 8,
       with none to spare.
     - None: the limit is met, and a ninth feed must share a root buffer.
     - sign-off electrical check of the top (fanout)
   * - D1
     - moderate
     - The plan is the count of the database that it checks, so ``make
       targets`` reads 0.0% against it and can never show the gap to the
       statement of work's 33,000 cells (82,785 is 2.51 times that, and the
       synthesized logic alone 1.98 times).
     - None in the plan. The statement of work calls the 33,000 an estimate
       and asks for the sizing parameter nearest to it, and ``NUM_STATES`` is
       at its smallest legal value. ``make targets`` prints the 33,000 beside
       the count, and the README lists the difference.
     - ``make targets``; the trial synthesis record
   * - D2
     - moderate
     - The window of 5% on each side fails on a recovery of tie cells:
       sharing the top's 1,626 SRAM-pin tie cells down to 24 gives 23,212
       cells, 6.5% under the plan.
     - None. The window is meant to catch a loss of cells as well, and the
       specification says that a recovery of tie cells needs the plan to be
       written again. Kinds are printed, and only each level's count and the
       total are checked.
     - ``make targets``
   * - D3
     - moderate
     - Counted with the 6,686 tie cells that the floorplan adds (48,525 um2),
       the starting utilization is 54.37% from the plan's figures (54.36% as
       ``make targets`` measures it), over 53%.
     - Release 1.1 shares the top's tie cells after detailed placement and
       counts every cell, with the final databases' tie cells in place of the
       floorplans' (T4). The partition keeps one tie cell per pin until its
       next base change (T2, T5).
     - ``make targets``
   * - D4
     - minor
     - The bands beside the partition were given as 265 and 132 um, which
       with the raw macros and the partition's die overrun the core width by
       3.24 um. They were derived from the partition core's height.
     - The specification now gives the bands that the floorplan script derives
       and prints: 81.6 um north and south, 295.4 um west and 98.4 um east.
     - the macro placement log of the top (``macros: partition bands``)
   * - D5
     - minor
     - The only rounding operator of the arithmetic conventions, ``rnd``,
       rounds half up, so ``sat(rnd(diff, S), 5)`` gives -1 for ``diff`` = -3
       at ``S`` = 1, where ties away from zero give -2 (206 such cases over
       the range of ``diff`` and ``S``).
     - The conventions now define ``rnda``, round to nearest with ties away
       from zero, and the ECO revision is written with it. It equals the
       model's ``round_away`` for every ``diff`` from -70,000 to 70,000 at
       each ``S`` of 0 to 15.
     - model test (``round_away`` cases), the ECO revision's bench and
       four-state check
   * - D6
     - minor
     - The plan did not say how the 250 cells are counted on a filled,
       routed database. Refill after the patch could add about 150 fill
       cells, and with them the ECO would exceed 250.
     - The specification now counts as sign-off's frozen check does (added
       plus moved, fill and antenna diodes left out) and asks the record to
       give the count with the antenna diodes too: 172, and 174 with the two
       diodes of the antenna repair.
     - sign-off frozen check and goal ``eco_cells`` of the ECO partition; the
       ECO's layout picture
   * - T1
     - serious
     - Views written with the slew that the top delivers cannot be built
       from that top: the top's synthesis and floorplan hash the views, so no
       top clock tree exists when they are written, and a slew fed back from
       each top build changes the views and starts the top again. The ECO
       partition's views and the hand-off's Liberty would keep the ideal slew.
     - The slew is a setting for each corner in flow/trellis_core/views.mk,
       hashed with the views and used by all three writers. Flat timing fails
       where the built top's slew at the partition's clock pin is more than
       0.010 ns off the setting.
     - flat timing's clock slew item, seen failing once (runs/checks.rst)
   * - T2
     - serious
     - A new partition base renumbers the placement-repair buffers, and the
       ECO resizes nine of them by name (``place12576`` and others) and its
       frozen check excepts ten cells by name. The patch would stop with no
       cell to resize, or upsize the wrong buffer and miss setup in the first
       quantizer by about 0.57 ns as before the resizes.
     - The partition is not rebuilt in 1.1. Its tie cells are shared at its
       next base change, when the ECO's cells are found by function and its
       excepted list is generated.
     - partition and ECO layouts equal to release 1.0.1's in the release run
   * - T3
     - serious
     - Turning off the stock tie repair hands global placement one tie net of
       about 3,600 loads in place of 3,600 small cells, so every cell moves
       and the loop's +0.047 ns, reached after a routed repair round, is
       drawn again.
     - The stock repair stays through global placement, and the sharing
       stage runs after detailed placement. It keeps tie cells where they
       stand and moves no cell.
     - the top's placement compared with release 1.0.1 in the run record
   * - T4
     - moderate
     - A starting utilization with every cell counted, measured on the
       floorplan database, holds the per-pin tie cells whatever is shared
       later, so the figure would not move and the README would state it
       wrongly.
     - The specification defines it as the floorplans' cells with the final
       databases' tie cells in place of the floorplans'.
     - ``make targets``
   * - T5
     - moderate
     - Rebuilding the frozen partition changes its placement, clock tree and
       routing, so the 1.1 ECO would be within 250 cells of a base that was
       never handed off.
     - Release 1.1 rebuilds the top alone. The partition and its ECO stay as
       released, and the partition's tie cells stay open with that reason.
     - release run, partition and ECO digests
   * - T6
     - minor
     - The ECO's own tie cell ``u_zero`` drives three quantizer pins spread
       over the reserve and may exceed the rule's distance.
     - Measured by the tie check. It drives 3 pins, the farthest 44.8 um
       away, within the rule.
     - the tie check on the ECO partition
   * - T7
     - minor
     - Sign-off's fanout check skips constant pins and the resizer skips tie
       nets, so nothing but the project's check bounds a shared tie net.
     - The tie check bounds every tie net at the library's default max
       fanout of 8.
     - the tie check, seen failing once (runs/checks.rst)
   * - T8
     - minor
     - The plan called 54.36% the core as built. It is the starting
       utilization with the floorplans' 6,686 per-pin tie cells counted.
     - Wording fixed in the plan.
     - none needed
   * - U1
     - moderate
     - The new starting utilization reads 53.74%, 0.74 points over 53%, and
       the plan stated no band, so the check would either fail the design or
       pass any figure. It also depends on the tie sharing, not only on the
       outline fixed at RTL freeze.
     - The specification states the band of 52% to 54% that ``make targets``
       applies, and gives the figure without tie cells (52.74%) beside it.
       The outline stays as fixed.
     - ``make targets``
   * - U2
     - minor
     - The distance rule takes a load's x plus y distance for its wire
       length. A flop data input of 0.1092 um2 at 98 um, with a 12 um detour
       round a macro halo, has 22 um2 of wire, a ratio of 201, and the tie
       check passes it.
     - The specification now calls the antenna bound an estimate and leaves
       the drawn nets to sign-off's antenna check and the stricter check on
       the merged GDS.
     - sign-off antenna, ``make antenna-boundary``
   * - U3
     - minor
     - The two exceptions of the frozen partition were listed by name with no
       bound, so an ECO that moved either tie cell to 300 um would still
       pass.
     - Each exception carries its measured distance as a ceiling, and the
       check fails above it.
     - ``make ties``, seen failing with a ceiling of 120.0 um on the
       123.5 um tie cell
   * - U4
     - minor
     - Sharing the partition's 3,605 tie cells at the top's rate leaves about
       538, 5.3% fewer cells, and the cell check's 5% band fails a good
       change. The plan's table also called the partition's tie cells shared.
     - The table says the tie cells are shared in the top, and the plan is
       derived again when the partition's tie cells are shared.
     - ``make targets``
   * - U5
     - minor
     - The 6,686 floorplan tie cells less the partition's 3,605 leave 3,081
       for the top, against its 3,056 held pins, and the 29,851 um2 read as
       the partition's alone.
     - The specification splits the floorplans' tie cells by level, names
       the 25 that scan stitching removes, and gives 29,851 um2 for all
       4,113 tie cells.
     - ``make targets`` (tie cells at the floorplans and in the final
       databases)
   * - V1
     - serious
     - The spare stage sets dont_touch, and the tie sharing after detailed
       placement then disconnects and reconnects spare inputs on tie nets.
       The database refuses that on a dont_touch cell, and the placement
       stage stops in both levels.
     - dont_touch is set on the spares only after the sharing, in the same
       hook.
     - the placed databases of both levels (``spares: dont_touch on 550
       spares`` in the partition, 946 in the top)
   * - V2
     - serious
     - dont_touch stops only the resizer. Detailed placement, the placement
       repair, the clock tree, the boundary diodes, the antenna repair and
       the routed repair still move cells, as they moved the 1.1 top's tie
       loads from 50.0 to 60.0 um, so a spare would not stay where the plan
       put it.
     - Spares are placed on legal sites once and set FIRM. The spare check
       compares every spare with the place recorded then.
     - ``make spares`` on the final databases
   * - V3
     - serious
     - The tie check flags any cell with one input and one output on a tie
       net as a pass-through, so every tied spare inverter and buffer fails
       ``make ties``.
     - The tie rule and its check flag a pass-through only where its output
       has loads.
     - ``make ties``, seen failing on a loaded pass-through
   * - V4
     - serious
     - The stitcher chains every scan flop, and the floorplan check fails a
       scan flop off a chain, so spare flops fail CI's placement checks.
     - Spares are created after stitching, under the prefix ``spare_``,
       which the stitcher and the floorplan check's scan items skip. The
       specification states them outside the chains.
     - CI's placement checks, ``make scan-sim``
   * - V5
     - serious
     - The patch's table of equal nets includes tie nets. With spares tied
       low the partition has tie-low nets everywhere, so the patch's three
       constant quantizer pins can join one across the core, over the tie
       rule's 100 um.
     - The patch keeps a tie cell of its own beside the reserve, and tie nets
       are left out of the table.
     - ``make ties`` on the ECO partition
   * - V6
     - moderate
     - The top's rows lie in narrow bands and channels. Reaching every cell
       within 150 um needs far more clusters than 1% of the top's cells.
     - The top's count is derived band by band from the reach (70 clusters),
       and the stage covers the rows with 86.
     - ``make spares``, distance item
   * - V7
     - moderate
     - The flow sources one POST_DETAIL_PLACE_TCL. Since 1.1 the top named
       the sharing stage there in place of the placement repair, so it ran
       no placement repair. Copied to the partition, that drops the repair
       of the loop after placement.
     - One hook for both levels runs the placement repair, then the sharing,
       then the spares' dont_touch.
     - the partition's placed timing in the run record
   * - V8
     - moderate
     - Release 1.1 reused the partition. Here the recorded and release runs
       each rebuild everything, so a repeat of the partition and ECO path
       leaves no time for the release run in one working day.
     - New stages are proved on placed databases first, the records come
       from a build of the final commit, and the release run starts only
       when it and the hand-off can end in time.
     - the run record of this release
   * - V9
     - moderate
     - The 1.1 ECO needed two antenna diodes after its reroute. A metal-only
       change cannot add one, and fill takes the free sites.
     - Two antenna diodes in every spare cluster.
     - the spare plan in the specification, ``make spares``
   * - V10
     - minor
     - The patch step ends its sizing with ``unset_dont_touch [get_cells *]``,
       so the ECO revision's spares lose dont_touch.
     - Only the patch's own cells are cleared.
     - ``make spares`` on the ECO partition
   * - W1
     - serious
     - Counted with 130 clusters of spares and their tie cells on top of
       release 1.1's 53.74%, the starting utilization reads 54.63%, over the
       band of 52% to 54%, and ``make targets`` does not count the spares,
       which come after the floorplan.
     - ``make targets`` counts the final databases' spares, diodes
       included. The partition's tie cells are shared (3,605 held pins on
       far fewer cells), and a cluster holds one flop, not two.
     - ``make targets``
   * - W2
     - moderate
     - The tie counts in the plan (508 and 3,605) are release 1.1's and hold
       neither the spare clusters' tie pins (22 a cluster) nor the
       partition's sharing.
     - The counts are measured again on the final databases and stated per
       level.
     - ``make ties``, ``make targets``
   * - W3
     - moderate
     - A flop input of 0.1092 um2 at the tie rule's 100 um has a ratio of 183
       on 0.2 um wire, and a 4 um detour takes it over the 190 at which the
       antenna stages now judge gates, while ``make ties`` passes it.
     - None in the tie rule, whose distance is an estimate. The antenna
       stages judge the routed nets at 190 and add diodes where a net needs
       one, and sign-off's antenna check and the stricter check on the
       merged GDS judge the drawn nets.
     - sign-off antenna, ``make antenna-boundary``
   * - W4
     - moderate
     - A metal-only change that uses a spare flop frees its ``RESET_B`` from
       the cluster's tie-high cell, which is then left without a load and
       cannot be removed, so ``make ties`` fails on the changed database.
       The change must also clear the dont_touch of the spares that it
       rewires.
     - The integration notes give both steps of a metal-only change. The
       tie rule lets a revision made by such a change keep a tie cell
       without a load where the base revision has it at the same place, and
       the tie check takes the base revision's database for that
       (``--base``).
     - ``tests/ties/check_ties.py --base``, seen failing on a freed tie cell
       without the base and on one whose base place differs
   * - W5
     - moderate
     - A spare flop that a change puts to use keeps its ``spare_`` name, so
       the floorplan check would skip a working flop outside every chain.
     - The check skips a spare flop only while its output is open.
     - CI's placement checks
   * - W6
     - moderate
     - Shared by distance alone, an SRAM's held BIST pin and a cell input
       within 50 um could take one tie cell, against the SRAM item of the
       tie rule.
     - The sharing groups an SRAM's pins by macro and pin edge, as the
       specification now states.
     - ``make ties`` (SRAM item)
   * - W7
     - minor
     - The cluster's 18.2 um is no whole number of sites, and 177.9 um2 of
       spares and four tie cells need 54.74 um of row.
     - The cluster is 18.24 um (38 sites) in three rows, which holds
       exactly those 54.72 um.
     - the spare stage's log
   * - W8
     - minor
     - The spares' shares of 1.0% and 4.2% read against the statement of
       work's 33,000 cells would be 4.7%.
     - The shares are of each level's cells as placed, which the cell plan
       states in place of the estimate.
     - ``make targets``
   * - W9
     - minor
     - About two clusters lie within reach of any point, so a change of
       about 70 gates, like the soft-value ECO, is beyond the spares, and
       every spare flop is on ``clk``, so a change in the ``reg_clk`` domain
       has none.
     - The specification states that the spares serve small changes and
       that a change of the ECO's size needs new cells. Every cluster's flop
       takes the clock of its nearest register.
     - the spare plan in the specification
   * - P1
     - serious
     - The ID is set in the top's register file and the rounding patch
       changes only the partition, so one status patch would give both 1.3
       revisions the same design version, and one bench or equivalence run
       would check the wrong constant.
     - Each 1.3 revision applies its own version patch (0x02 truncating,
       0x03 rounding) after the status patch.
     - the bench of each revision (``+rev=base13``, ``+rev=eco13``) and
       sign-off's equivalence of each revision with its own synthesis
   * - P2
     - serious
     - The rounding revision's merge, scan simulation, four-state check and
       hand-off read the base top's database, and the hand-off's guard finds
       a digest anywhere in the report, which also lists the [frozen] start,
       so a 1.3 hand-off of the 1.2 database would pass it.
     - Every rule of a 1.3 revision reads that revision's own files. The
       guard matches the file against the run's own odb or gds entry alone.
     - ``make handoff`` of both 1.3 revisions, and the guard
       (``flow/signed_input.py``) seen failing on a report whose own odb
       differs while its [frozen] start is the file
   * - P3
     - serious
     - A release run from a clean checkout takes about 3 h 45 min, so a
       recorded build beside it and a two-hour margin leave no working day in
       which it can start.
     - The 1.3 sign-off runs are recorded incrementally on the build that
       holds 1.2, the 1.2 tops' sign-off is a target of its own
       (``make signoff-12``), and the release run must end an hour before the
       work lands.
     - the landings of the work
   * - P4
     - moderate
     - The bench compares STATUS exactly after runs with the decoder stalled,
       and the partition's sign-off runs the same bench on the 1.2 top RTL,
       so a bench that expects SOFT_STALL or version 0x02 fails the partition
       and, through the check of levels, both tops.
     - The bench takes ID and STATUS from its register model by revision,
       with the 1.2 values by default. Existing checks keep their number.
     - the bench of every revision, and the partition's sign-off bench on the
       1.2 RTL
   * - P5
     - moderate
     - Full scan is a target, and a used spare flop left off the chains gives
       it up. The floorplan check ran only on placed databases, where the
       spare flop is unused and skipped.
     - The SOFT_STALL flop is stitched into the nearest ``clk`` chain in
       metal, which grows by one flop. The floorplan check judges the final
       databases with used spare flops as chain members.
     - ``make rev13-floorplan-base rev13-floorplan-eco`` and the scan shift
       of the final netlists, each seen failing on a used spare flop left
       off its chain
   * - P6
     - moderate
     - A SOFT_STALL set from ``soft_ready`` gives the one unregistered input
       a second load and a new port register under the skew limit.
     - The bit is set from the transmitter's registers, one cycle after the
       stalled cycle, and reads 1 from the second cycle after it.
     - the bench's ``+test=soft_stall`` run, and the reach of ``soft_ready``
       in ``make rev13-change-timing-base rev13-change-timing-eco``
   * - P7
     - moderate
     - Every net is held to the library's fanout of 8, and a metal-only
       change cannot add a buffer, so a tap on a net at 8 loads fails
       sign-off's electrical check.
     - The mapping script taps a signal's buffer tree only on a net with
       fewer than 8 loads, and prints each tapped net's fanout.
     - the mapping log, and sign-off's electrical items on both 1.3
       revisions
   * - P8
     - minor
     - The 1.1 records hold the power totals alone, so the rise from 1.1 to
       1.2 cannot be split by group.
     - 1.2's power is split by group, and the sign-off folders of the 1.1
       release run give the same split for 1.1 without a rebuild.
     - the power record of release 1.2 (runs/power_12.rst)
   * - Q1
     - moderate
     - The integration guide's scan table gave chain 7 as 701 flops and the
       specification kept every spare flop outside the chains, while both 1.3
       revisions stitch ``spare_c47_flop`` into chain 7. A tester set up from
       the table shifts chain 7 of a 1.3 part one bit short.
     - The scan table gives the lengths of each release (chain 7: 701 in 1.2,
       702 in 1.3), and the specification names the stitched flop.
     - ``make rev13-scan-sim-base rev13-scan-sim-eco`` (702 on every ``clk``
       chain)
   * - Q2
     - moderate
     - The integration guide said that both revisions share the top's
       database, netlist and parasitics, which holds for 1.2 but not for 1.3,
       whose tops use different spares and routes. An integrator who follows
       it times the rounding revision with the truncating one's netlist.
     - The guide limits that to release 1.2 and says that each 1.3 revision
       has its own top files.
     - ``make handoff`` of both 1.3 revisions, each from its own sign-off
   * - Q3
     - minor
     - "``reg_rst_n`` leaves SOFT_STALL as it is" holds for the reset itself,
       but a clearing write to STATUS that is in flight when ``reg_rst_n``
       falls may still be made, and clear the bit.
     - The interface says that such a write is made once or not at all, so
       the bit is kept or cleared.
     - the bench's register-port reset runs, which accept either outcome for
       an access in flight; no run aims a ``reg_rst_n`` at a STATUS clear
   * - Q4
     - minor
     - The access-cycle rule allowed the access one cycle later in silicon
       only, but insertion delays can also make it one cycle earlier, and the
       host, which cannot see the access cycle, was given no bound at the
       pins.
     - The interface allows one cycle either way and states the bounds at the
       pins: a stall before ``reg_req`` rises is seen by that read, and one
       after ``reg_ack`` rises is not.
     - the bench checks the simulation rule on every settled access; the
       bounds at the pins rest on the review's reasoning and no run with a
       random phase between the clocks checks them
   * - K1
     - serious
     - flow/outline.tcl sizes the core from the synthesized area at density
       0.53 and aspect 0.7143, on whole sites and row pairs. The freeze area
       gives 2043.89 x 1459.95 um before rounding, so about 84 um2 less logic
       takes a site column off the width and about 1,900 um2 a row pair off
       the height, and the macros, pins, bands and grid move with it.
     - The 1.2 core and die stand as fixed settings of the top
       (``FIXED_CORE_AREA``, ``FIXED_DIE_AREA``), and the floorplan check
       compares the database with them.
     - the floorplan check on each top's final database
       (``make top-floorplan-base top-floorplan-eco``) and sign-off's outline
       goal
   * - K2
     - serious
     - The trunk put every clock gate on one feed net that the tree builder
       was not given, so nine or more gates break the fanout of 8, and the
       balance gave every gated register one delay, which brings back the
       east-west spread for gated ``soft_tx`` port registers.
     - The gates of each region hang on a last feed buffer of their own
       beside the region's, which the balance delays apart, and the tree
       builder is given every region's gates net and every gated net.
     - sign-off's fanout and clock items and port skew on both tops
   * - K3
     - serious
     - [frozen] keep items netlist and logic forbid any changed connection,
       so the option's move of the reading pin from the tie-low to the
       tie-high cell fails them by construction.
     - The rounding top keeps 1.3's list (base_layers, clock_tree, ports,
       pins, pin_order, outline) and holds every layer from Via2 up.
     - the rounding top's [frozen] check against the truncating top
   * - K4
     - serious
     - The floorplan's tie repair replaces every tie cell that is not
       dont_touch, and placement puts the unloaded cell anywhere, so the
       rounding connection could run hundreds of um, past held wires and the
       tie rule's reach. The metal scripts accepted only the 1.3 revisions.
     - Both cells are dont_touch from the floorplan, fixed beside the reading
       gate after detailed placement and kept out of the tie sharing; the
       tie rule allows the unused one; flow/metal/option_change.py makes the
       rounding connection.
     - ``make top-ties-base top-ties-eco``, the option step's log and the
       rounding top's [frozen] check
   * - K5
     - serious
     - The partition's views hold 0.046, 0.030 and 0.021 ns of slew at its
       ``clk`` pin from the partition feed's last ``sg13g2_buf_16``, and flat
       timing fails 0.010 ns off; a feed sized to its one load moves it.
     - The root and the partition's feed keep the trunk cell; the other feeds
       and the tree's buffers are sized apart.
     - flat timing's clock-slew item on both tops
   * - K6
     - moderate
     - Under --release nothing may be open, so a pending power row leaves
       each top short of SIGNOFF PASS, and the sign-off driver skips every
       step after a failed one.
     - A listed miss gives SIGNOFF OPEN, which the README states, and the own
       checks and hand-off still run.
     - the release run
   * - K7
     - moderate
     - The power split reads a sign-off run's netlist, parasitics and
       activity, and the 1.3 activity names none of the new cells, so it
       cannot judge a candidate before routing.
     - tests/power/estimate.py simulates the workload on the candidate's own
       netlist with global-route parasitics, calibrated once on the 1.2 top's
       global-route database against its sign-off figure.
     - the run record's estimates beside sign-off
   * - K8
     - minor
     - The trace harness builds the RTL with the SRAM models and its own
       clock gate model only, so Verilator stops at the option's tie cells.
     - Models of both tie cells stand beside the clock gate model.
     - the trace comparison in CI
   * - K9
     - minor
     - With the enable multiplexers gone, a gate held open reloads its bank
       in every cycle and changes its values, so a mutant that survives on a
       gate's enable is a missing test.
     - A surviving enable mutant is listed with the run that would catch it,
       for the next release in which the bench may change.
     - sign-off's mutants on the top
   * - L1
     - serious
     - Sink clustering bounds only the leaves, and the tree builder gave the
       65 flops behind ``u_est_rx.u_gate_word`` a root buffer
       (``clkbuf_0_clock_gated_39``) of 16 branches, which sign-off's fanout
       check fails in every mode and corner.
     - The tree stage splits every tree buffer with more than eight loads
       behind new buffers of at most eight (dbdb9a6).
     - sign-off electrical on both tops of the build of dbdb9a6 (0 pins
       over)
   * - L2
     - serious
     - The load rule sizes on capacitance alone, and sign-off read 181 ps
       at ``u_burst_seq.stg_z[55]``'s clock pin at the typical corner
       against its bar of 150 ps, 13 of 2,001 pins over, behind a leaf
       ``sg13g2_buf_16`` whose five flops lie along the partition's edge.
     - After the load rule, every buffer whose loads see more than 0.2 ns at
       the slow corner on fresh parasitics steps up a cell, and a leaf at
       the largest cell has its loads split in two (dbdb9a6).
     - sign-off clocks on both tops of the build of dbdb9a6 (116.8 ps, 0 of
       2,001 pins over)
   * - L3
     - moderate
     - Sign-off missed hold at the fast corner by 4 ps from
       ``u_burst_rx.raw_address[1]`` to ``u_raw_3``'s ``A_ADDR[1]`` with the
       flow's margin of 0.03 ns met, where the sized tree moved the skew.
     - The top repairs hold with 0.05 ns in hand (dbdb9a6).
     - sign-off slack at the fast corner on both tops of the build of
       dbdb9a6 (+0.025 ns)
   * - L4
     - moderate
     - The metal option was proven only on a routed truncating top, and four
       tries failed there one after another (Metal3 on the option net, a
       crossing net, spacing to the gate's output, a grid via stack).
     - Each try ran on the first routed database of its scripts, and the
       option on the build of 84e3eca passed the router's check with no
       violation. A check of the option in the truncating build itself is
       left for the next release.
     - the rounding top's layout step and its sign-off ([frozen], routing,
       DRC and LVS)
   * - L5
     - minor
     - The clock gate section still called each enable exactly the 1.3 load
       condition after 16 gates took the reset term, and its load fractions
       were those before the change.
     - The section states the reset term, and its fractions are those of
       tests/power/bank_gates.csv.
     - ``make power-banks``
   * - L6
     - minor
     - A mutant that drops an enable's reset term survives the RTL
       testbench, which starts every register at 0, so the rule that a
       surviving enable mutant is a missing test does not cover it.
     - The specification names ``make power-banks`` and sign-off's
       gate-level simulation from a random start as its cover.
     - ``make power-banks``, sign-off gatesim
   * - L7
     - minor
     - The cell plan's text mixed 1.2 and 1.4 figures (tie cells, fill,
       diodes, synthesized cells).
     - Each figure names its release; the 1.4 top's synthesized count
       (17,295) exceeds the table's logic, flops and gates (16,150), which is
       stated and not yet traced.
     - ``make targets``
