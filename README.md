# Fomalhaut-EQ

Fomalhaut-EQ is a two-antenna EDGE uplink equalizer for IHP SG13G2 at 137 MHz.
It takes whole bursts and their channel estimates, whitens both antennas with
the burst's 2x2 spatial matrix, runs a two-state reduced-state sequence
estimator over each half-burst outward from the midamble, and sends three
5-bit max-log soft values per data symbol to the channel decoder. The top level
`edge_eq` holds the links, the 12 SRAM macros, the whitening unit and the
register port; the trellis runs in the hardened partition `trellis_core`.

![Routed edge_eq](runs/pictures/edge_eq_routed.png)

The picture shows the routed top (cell density in blue): raw store and
estimate queues on the west edge, the whitening unit in their channels and in
the band west of the partition, the whitened-sample macros over the
partition's north and south sides, the soft-value macros in the east corners,
and `soft_tx` in the east band.

This is release 1.0. Both revisions, the base and the soft-value rounding
ECO, give SIGNOFF PASS at both levels in release mode, and every own script
of that run passes, in one `make signoff SIGNOFF_MODE=--release` from a
clean checkout of b3c6d53 ([record](runs/signoff_b3c6d53.rst)). The commits after b3c6d53
change no input of a stage or a check of that run. They add documents, the
hand-off's check of the ECO top's GDS, the ECO's layout picture and one
check.

That check, `make antenna-boundary`, came after the release. It judges the
antenna rule on nets that cross the partition's edge, which sign-off does not
see, and it fails on the layouts of both revisions: two of the top's gates
that the partition drives have antenna ratios of 477 and 335 against the
rule's 200 ([record](runs/antenna_edge_eq.rst)). The miss stands in
signoff/pending. Until the top's layout is fixed, `make signoff` fails at that
step, so the design is not signed off at its current commit. Release 1.0
stands as the run of b3c6d53, with this miss listed.

## Targets and results

Figures come from the release run of b3c6d53, `make signoff NUM_CORES=8
SIGNOFF_MODE=--release` on a clean checkout, recorded in
[runs/signoff_b3c6d53.rst](runs/signoff_b3c6d53.rst). It built both levels
and the ECO from their RTL to GDS and ran all four sign-off runs and every own
script. Release mode writes no figures, so runs/signoff.csv holds those of
the runs of 03cc23e and of the ECO. The release run's record checks compared
every figure with it, and each is equal to the six digits that it keeps. The
table gives the base revision, and the ECO section below gives both.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner with OCV | 7.30 ns, slack >= 0 | partition +0.047 ns (the loop), top +0.162 ns, flat timing of both levels +0.047 ns | sign-off slack, flat timing |
| Hold, fast corner | slack >= 0 | partition +0.034 ns, top +0.028 ns, flat +0.028 ns, in func and shift | same |
| Skew at port registers | 3% of the period or 500 ps from the mean | top 0.253 ns, partition 0.074 ns | sign-off clocks |
| Sustained burst interval | at most 400 cycles | 348 cycles | signoff bench, `+test=workload` |
| Latency, last sample to last soft word | at most 560 cycles | 398 cycles | signoff bench, `+test=latency` |
| Cells as placed | about 33,000 in the statement of work; plan 82,785 within 5% (partition 57,971, top 24,814) | 82,931 (partition 57,971, top 24,960), 6,661 of them tie cells | `make targets` |
| Starting utilization | 53% | 52.74% of the top's core (2044.32 x 1466.64 um), tie cells left out; 54.36% with them | `make targets` |
| Outline aspect | about 1.4:1 | 1.39:1 (die 2064.48 x 1489.32 um) | `make targets` |
| Die area at RTL freeze | at most 3,074,700 um2 | 3,074,700 um2 | sign-off goals |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | sign-off routing |
| Static IR drop | 3% (1% top, 2% partition) | top 0.17% (2.0 mV), partition 0.07% (0.83 mV) | sign-off ir |
| DRC and LVS | clean, no waiver | both levels clean (top DRC 433 s in release mode, 1,816 s with the kit's extra rules on 03cc23e) | sign-off drc, lvs |
| Antennas across the partition's edge | ratio 200 (220 may stand) | 477.2 and 335.1 at two of the top's gates (477.2 and 319.4 in the ECO revision), open | `make antenna-boundary`, after the release run |
| Power, sustained workload | (reported) | 62.0 mW, of which the partition 23.9 mW | sign-off power |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS in release mode, 28 checks | `make signoff` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS in release mode, 31 checks | `make signoff` |
| Four-state check, final netlists | no unknown control output after reset | no unknown value in 1,047 `clk` and 191 `reg_clk` cycles, all 116 soft words equal the model | `make signoff` (xcheck-netlist) |
| Scan shift, final netlists | every chain | all nine chains shift their length | `make signoff` (scan-sim-final) |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (top run); 100% and 100% (partition run) | signoff coverage, CI |
| Mutants | 26 of 30, 14 of 20 control | top 30 of 30 and 19 of 20 control with one set aside by the tool; partition 29 of 30 and 19 of 20 with the design's testbench alone, as a release counts it, and 30 of 30 and 20 of 20 with its own testbench in the runs of 03cc23e | signoff mutants, CI |

The statement of work's 33,000 cells was an estimate made before synthesis.
At the smallest legal `NUM_STATES` the synthesized logic, flops and clock
gates alone are 65,382 cells, so the plan in the specification (Size, "Cells
as placed"), derived by kind from the netlists and the signed-off databases,
replaces it ([record](runs/cell_plan.rst)).

The recursion's final slack at the slow corner is +0.047 ns, from a state's
feedback register to a branch error register (its first cycle), in the
partition's sign-off and in flat timing. Its second cycle, from the branch
error to the candidate metric, has +0.302 ns, and its third, from the
candidate metrics to the next state's feedback, +0.098 ns
(`recursion_slack.txt` of the hand-off of the release run). In the ECO
revision the three cycles have +0.049, +0.303 and +0.091 ns.

## Status

RTL freeze is declared at 8241889, whose RTL is the one signed off. Its last
two changes each came from a report: the reset of the partition's feedback
sums from the failing four-state netlist check
([record](runs/xcheck_netlist.rst)), and the whitening multiply-add's last
carry-save level moved into its resolve stage from the top's setup miss of
-0.111 ns ([record](runs/closure_edge_eq.rst)). From here an RTL change needs
a reason from a report, a review finding or a failing test, named in its
commit message. The outline is fixed with it: die 2064.48 x 1489.32 um and
core 2044.32 x 1466.64 um, at a starting utilization of 52.74%.

Closed:

- specification, interface and the design review table (doc/)
- bit-exact reference model and generated test cases (model/, tests/cases/)
- RTL of both levels at full size with `NUM_STATES` = 2 (rtl/), frozen
- self-checking top-level testbench, eleven runs, and a testbench of the
  partition at its own pins, three runs (tb/)
- recorded port trace of the sustained workload and its comparison (tests/trace/)
- constraints of both modes and levels (constraints/)
- scan chains stitched by location; the shift simulation passes through every
  chain of both final netlists
- both levels routed, filled and streamed to GDS, each with a scripted timing
  repair of its routed database that the flow routes again
- the base revision's sign-off at both levels, flat timing, the four-state
  check, the shift simulation and the targets, in one `make signoff` run from
  a clean checkout
- the cell plan, corrected from the measured databases
- the top's clock: a trunk of feeds in the bands around the partition,
  balanced against the partition's latency from its views, which are written
  from sign-off's parasitics ([record](runs/clock_tree_edge_eq.rst),
  [record](runs/clock_views_edge_eq.rst)); review findings C1 to C6
- the soft-value rounding ECO on the frozen partition, within 172 of the 250
  cells, proved equivalent to its patched RTL (see below)
- release 1.0: both revisions signed off at both levels in release mode, with
  flat timing, the shift simulation and the four-state check of each, in one
  `make signoff` from a clean checkout
- hand-off views of both revisions (`make handoff`) and the chip integration
  guide (doc/integration.rst)
- the design review of the cell plan and of the ECO's rule and budget (D1 to
  D6 in doc/design_review.rst)

Open:

- two of the top's gates that the partition drives break the antenna rule
  when the nets across the partition's edge are judged whole: ratios of 477.2
  at `_31015_/A1` (`sv_data[10]`) and 335.1 at `_31013_/A1` (`sv_data[12]`)
  against 200, with up to 220 allowed to stand. In the ECO revision the
  second is 319.4 at `_31017_/A1` (`sv_data[8]`).
  Sign-off's antenna and DRC checks pass, because they judge each level alone
  and count a driver that only a higher metal joins. The fix is antenna
  diodes beside those gates and beside the partition's inputs, placed before
  the top's global route, and it changes the top's layout in both revisions
  ([record](runs/antenna_edge_eq.rst)).
- after the views were corrected, the partition's boundary registers are
  clocked 0.135 ns (slow) and 0.077 ns (fast) after the top's in flat timing,
  because the trunk's balance matches feed means and not the boundary
  registers ([record](runs/clock_views_edge_eq.rst)). Both levels pass.
- the partition's timing views read the partition's outputs up to 27 ps early
  at the slow corner against its netlist in place, because they are written
  with an ideal clock slew at `clk`. A trial with the flat slew set as the
  input transition read +5 ps (slow) and +2 ps (fast). Flat timing covers it,
  and the change is left for a later revision, since it changes the top's
  build ([record](runs/clock_views_edge_eq.rst)).
- one tie cell holds each unused flop reset and SRAM pin (6,661 cells,
  48,343 um2). That is the flow's default and area to recover later. Counted
  with them, the starting utilization is 54.36% against 53% (review finding
  D3). Sharing them changes the floorplan of both frozen levels.
- the statement of work estimated about 33,000 cells. The design has 82,931
  as placed at the smallest legal `NUM_STATES`. Sign-off's size check passes
  against its locked limits, which plan 46,000 and 20,000 synthesized cells
  and allow 1.5 times those (48,429 and 16,953 synthesized). The plan in the specification replaces the estimate (review finding
  D1).
- the ECO's patch step estimates the soft values' timing 1.36 ns more
  optimistically than sign-off, so its sizing and buffering did not act.
  The sizes that passed were chosen by an OpenSTA trial on the sign-off
  parasitics of an earlier ECO build ([record](runs/eco_trellis_core.rst)).
- `duplicates` lists repeated library reading (tests/flat/boundary_arcs.tcl
  and tests/flat/flat_timing.tcl) and abstract writing (flow/handoff.tcl and
  flow/views.tcl). One side of each pair is a script of the release run, so
  both were left as they are.
- sign-off's check of levels matches the partition by its GDS digest and does
  not compare the RTL that the partition was signed off on. It passed once
  with the patched RTL at the top and a partition run on the base RTL. The
  four-state check against each revision's model and the trace comparison
  separate the revisions.

## ECO revision

The soft-value rounding is a patch to a copy of the RTL (eco/), applied by
flow/eco/eco.mk, with its own sign-off configuration
(signoff/trellis_core_eco.toml, with a [frozen] table and a goal of at most
250 cells added or moved). The patched copy of the frozen RTL passes the
bench in the ECO revision and the trace comparison in every port bit but
`soft_data[14:0]` (`make eco-trace eco-bench`, run in CI).

The port trace (tests/cases/trace/) holds every port of `edge_eq` in each of
8,689 cycles of the sustained workload at `SOFT_SHIFT` 10. It was recorded
at four states on 228aa12, before the loop was first restructured. The
restructured RTL of f66cf30 reproduced it at four states, and the trace was
then recorded again at two states from that commit, since `NUM_STATES`
changes the soft values. Every later RTL of the base revision reproduces it
in every port bit (`make trace-check`, in CI), and the ECO revision in every
bit but the soft values (`make eco-trace`, in CI and in `make signoff`).

The database patch (flow/eco/functional_eco.tcl, with flow/eco/cones.py)
writes the rounding as gates that read the frozen quantizers' truncated bits
and saturation flags (eco/soft_rounding_gates.sv), so that only the half bit,
the bits below it, the increment and the final selection are new (142
gates). The repair sizes up 11 frozen drivers of the rounding paths, named
in the [frozen] table with their reason, and shields 20 frozen nets with a
buffer at their driver. On the frozen partition of 8241889 that adds 162
cells, removes 32 and moves 10 (172 of the 250 allowed, and 174 with the two
antenna diodes of the antenna repair, which sign-off does not count). The top
of the ECO revision is the base top's database with the ECO partition's GDS
merged in.

![ECO partition](runs/pictures/trellis_core_eco_routed.png)

The picture shows the routed ECO partition with the 164 new cells in orange,
in and around the area reserved beside the soft-value formation in the
north-east corner (`make eco-picture`).

| Figure | Base | ECO revision |
|---|---|---|
| Partition sign-off, release mode | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks, with equivalence to the patched synthesis and RTL proved complete and the [frozen] table passing |
| Partition setup, slow corner | +0.047 ns | +0.049 ns (worst soft value +0.241 ns, from the ECO record) |
| Partition hold, fast corner | +0.034 ns | +0.034 ns |
| Partition power, workload | 23.89 mW | 23.95 mW |
| Top sign-off, release mode | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Top power, workload | 62.03 mW | 62.08 mW |
| Flat timing of both levels | +0.047 ns setup, +0.028 ns hold | +0.049 ns setup, +0.028 ns hold |
| Shift simulation, nine chains | pass | pass |
| Four-state check | pass, soft words equal the base model | pass, soft words equal the ECO model |
| Recursion slack, three cycles | +0.047, +0.302, +0.098 ns | +0.049, +0.303, +0.091 ns |

All figures are from the release run of b3c6d53
([record](runs/signoff_b3c6d53.rst)) and its hand-off
([ECO record](runs/eco_trellis_core.rst)).

## Using it

You need the `signoff` command, OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3 with NumPy, and the
IHP SG13G2 kit in `PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the model test, the bench of both levels and the trace comparison (the test command) |
| `make ci` | the tests, mutants and coverage, the flow through placement with its checks, and `signoff --early` on both levels |
| `make trellis_core-timing` | synthesize and place the partition and report its slow-corner timing |
| `make edge_eq-grid` | the top through macro placement and the power grid |
| `make trellis_core-gds` | the partition through its clock tree, routing, fill and GDS |
| `make trellis_core-closure` | the timing repair of the routed partition, its detailed route, fill and GDS again |
| `make edge_eq-grt` | the top through its clock tree and global route |
| `make edge_eq-closure` | the top to GDS, with the timing repair of its routed database |
| `make flat-timing` | timing of both final netlists together, every corner and mode, from the sign-off runs |
| `make signoff` | both levels and the ECO to GDS, `signoff run` on all four configurations, and flat timing, the shift simulation and the four-state check of both revisions, with the targets, in two branches after the partition's views (`SIGNOFF_MODE=--release` for release mode, about 2 hours at `NUM_CORES=8` before the two antenna checks were added, which take about 16 minutes each) |
| `make scan-sim` | stitch both levels and shift a pattern through every chain |
| `make targets` | the targets that `signoff` does not measure |
| `make antenna-boundary` | the kit's antenna deck, made stricter, on the merged top GDS, which judges nets across the partition's edge whole (about 16 minutes); `make eco-antenna-boundary` for the ECO revision |
| `make handoff-base` | GDS, netlist, LEF, Liberty and SPEF of each corner, and stand-alone SDC of each mode, for both levels, from their sign-off runs, in build/handoff/base |
| `make handoff` | the same for both revisions, in build/handoff/base and build/handoff/eco, after `make signoff` |
| `make pictures` | the routed layout pictures of both levels, in runs/pictures |
| `make eco-trace eco-bench` | the ECO revision's patched RTL against its trace and bench |
| `make eco` | the ECO on the routed partition and its sign-off |
| `make eco-views eco-top-signoff` | the ECO partition's views, the top's GDS with it merged, and the top's sign-off of the revision |
| `make eco-picture` | the routed ECO partition with the patch's cells marked, in runs/pictures |

CI runs `.ci/run`, which calls `make ci`.
