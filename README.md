# Fomalhaut-EQ

Fomalhaut-EQ is a two-antenna EDGE uplink equalizer for IHP SG13G2 at 137 MHz.
It takes whole bursts and their channel estimates, whitens both antennas with
the burst's 2x2 spatial matrix, runs a two-state reduced-state sequence
estimator over each half-burst outward from the midamble, and sends three
5-bit max-log soft values per data symbol to the channel decoder. The top level
`edge_eq` holds the links, the 12 SRAM macros, the whitening unit and the
register port. The trellis runs in the hardened partition `trellis_core`.

![Routed edge_eq](runs/pictures/edge_eq_routed.png)

The picture shows the routed top with its cell density in blue. The partition
is the large block, and the SRAM macros stand along the west, north and south edges.

This is release 1.1, signed off from a clean checkout of commit 72a99d3
([record](runs/signoff_72a99d3.rst)). Two revisions are delivered, the base
and the ECO with rounded soft values. Both gave SIGNOFF PASS at both levels in
release mode, every own check of that run passed, and `make handoff` wrote
every view of both revisions in the same clone. Release 1.1 built the
top again with its tie cells shared and on partition views that carry the
clock slew of the top ([record](runs/ties_views_edge_eq.rst)). Its partition
and ECO partition are those of release 1.0.1, commit 6d8c7e1
([record](runs/signoff_6d8c7e1.rst)).

Release 1.2 is in progress. Both levels are built again with spare cells for
a later metal-only change, the partition's tie cells are shared as the top's
are, every gate is judged at an antenna ratio of 190, and the soft-value ECO
finds its cells on any base ([record](runs/release12.rst)). The build of
commit f9fd560 is not signed off (signoff/pending): its partition misses setup
by 0.060 ns and its ECO partition by 1.694 ns, and one spare tie net of the top
reads partial parasitics in sign-off's extraction though routing and LVS pass.
Its top meets setup (+0.030 ns) and hold (+0.024 ns), no gate across the
partition's edge is over an antenna ratio of 200, the starting utilization is
53.90% with the spares counted, and `make ties` and `make spares` pass on all
three final databases. The table below still gives release 1.1.

## Targets and results

Every figure comes from the release run of 72a99d3 and its hand-off, or from
the recorded sign-off runs of the same layouts that the release run compared
with, unless its row names another run. Where the ECO revision measured the
same as the base, its column says so.

| Target | Specification | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Main clock, slow corner with OCV | 7.30 ns, slack >= 0 | partition +0.047 ns (the loop), top +0.182 ns, flat timing of both levels +0.047 ns | partition +0.049 ns (worst soft value +0.241 ns), top +0.182 ns, flat +0.049 ns | sign-off slack, flat timing |
| Recursion, three cycles, slow corner | slack >= 0 | +0.047, +0.302, +0.098 ns | +0.049, +0.303, +0.091 ns | hand-off `recursion_slack.txt` |
| Hold, fast corner | slack >= 0 | partition +0.034 ns, top +0.020 ns, flat +0.020 ns, in func and shift | same | sign-off slack, flat timing |
| Skew at port registers | 3% of the period or 500 ps from the mean | top 0.250 ns, partition 0.074 ns | top 0.250 ns, partition 0.075 ns | sign-off clocks |
| Sustained burst interval | at most 400 cycles | 348 cycles | same | signoff bench, `+test=workload` |
| Latency, last sample to last soft word | at most 560 cycles | 398 cycles | same | signoff bench, `+test=latency` |
| Port trace of the sustained workload | port behavior unchanged by the loop restructuring | every port bit in all 8,689 cycles | every port bit but `soft_data[14:0]` | `make trace-check`, `make eco-trace` |
| Cells as placed | plan 80,436 within 5% (partition 57,971, top 22,465), in place of about 33,000 in the statement of work | 80,436 (partition 57,971, top 22,465), antenna and fill cells left out | not counted | `make targets` |
| Tie cells | at most 8 pins each, within 100 um | top 508 for 3,056 pins, farthest 60.0 um; partition 3,605, one a pin, two of them 111.6 and 123.5 um away (listed exceptions) | partition 3,606, the ECO's own holds 3 pins within 44.8 um | `make ties` |
| ECO cells added or moved | at most 250 | no ECO | 172 (162 added, 10 moved), 174 with two antenna diodes | sign-off goals |
| Starting utilization | 53% | 53.74% of the top's core (2044.32 x 1466.64 um) with every cell counted, 52.74% without tie cells | same | `make targets` |
| Outline, fixed at RTL freeze | about 1.4:1, at most 3,074,700 um2 | 1.39:1, die 2064.48 x 1489.32 um (3,074,700 um2) | same | `make targets`, sign-off goals |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | same | sign-off routing |
| Static IR drop | 3% (1% top, 2% partition) | top 0.16% (1.9 mV), partition 0.07% (0.83 mV) | same | sign-off ir |
| DRC and LVS | clean, no waiver | both levels clean | both levels clean | sign-off drc, lvs |
| Antennas across the partition's edge | ratio 200 (220 may stand) | one gate at 200.5, which stands | the same gate at 200.5 | `make antenna-boundary`, `make eco-antenna-boundary` |
| Power, sustained workload | (reported) | 62.05 mW, of which the partition 23.89 mW | 62.11 mW, of which the partition 23.95 mW | sign-off power |
| Sign-off in release mode | SIGNOFF PASS | partition SIGNOFF PASS with 28 checks, top SIGNOFF PASS with 31 | partition SIGNOFF PASS with 30 checks, equivalence to the patched synthesis and RTL proved complete and the [frozen] table passing, top SIGNOFF PASS with 31 | `make signoff` |
| Four-state check, final netlists | no unknown control output after reset | no unknown value in 1,047 `clk` and 191 `reg_clk` cycles, all 116 soft words equal the base model | pass, soft words equal the ECO model | `make signoff` (xcheck-netlist) |
| Scan shift, final netlists | every chain | all nine chains shift their length | same | `make signoff` (scan-sim-final) |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (top run), 100% and 100% (partition run) | same | signoff coverage, CI |
| Mutants | 26 of 30, 14 of 20 control | top 30 of 30 and 19 of 20 control with one set aside by the tool, partition 29 of 30 and 19 of 20 with the design's testbench alone (30 of 30 and 20 of 20 with its own testbench on 03cc23e) | top 30 of 30 and 19 of 20, partition 29 of 30 and 19 of 20 | signoff mutants, CI |

## Status

Closed:

- the specification, interface, design review and chip integration guide ([doc/](doc/)), RTL of both levels frozen at 8241889 ([record](runs/README.rst))
- placement, routing, clock trunk and timing repair of both levels ([partition](runs/closure_trellis_core.rst), [top](runs/closure_edge_eq.rst), [trunk](runs/clock_tree_edge_eq.rst)), the four-state check ([record](runs/xcheck_netlist.rst)) and the cell plan ([record](runs/cell_plan.rst))
- the soft-value rounding ECO, proved equivalent to its patched RTL ([record](runs/eco_trellis_core.rst))
- releases 1.0 ([record](runs/signoff_b3c6d53.rst)), 1.0.1 ([record](runs/signoff_6d8c7e1.rst)) and 1.1 ([record](runs/ties_views_edge_eq.rst)), every project check seen failing on a bad input ([record](runs/checks.rst))
- for release 1.2: spare clusters in both levels (50 in the partition, 86 in the top), FIRM and checked by `make spares`; both levels' tie cells shared (654 in the partition for 4,705 pins); one post-placement hook for both levels; every gate judged at an antenna ratio of 190; the ECO's resized cells found by function, its [frozen] list generated and its patch step's 1.36 ns explained ([record](runs/release12.rst))

Open:

- release 1.2: the partition's setup at sign-off, -0.060 ns on three loop endpoints in the build of f9fd560, since the routed repair finished on placement estimates after RSZ-0074; a second repair round is the fix ([record](runs/release12.rst))
- release 1.2: the ECO partition's setup (-1.694 ns, cause not found), the spare tie net's partial parasitics (a fault of the extraction), the ECO revision's top, the hand-off and the release run ([record](runs/release12.rst))
- release 1.1 as released: the partition's per-pin tie cells and the gate at an antenna ratio of 200.5 (both closed in the 1.2 build), hold down to +0.020 ns, the trunk's balance aimed at feed means ([record](runs/ties_views_edge_eq.rst))
- the cells as placed against the statement of work's estimate ([record](runs/cell_plan.rst)), and sign-off's check of levels, which matches the partition by its GDS digest alone ([record](runs/README.rst))

## Using it

You need the `signoff` command, OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3 with NumPy, and the
IHP SG13G2 kit in `PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the model test, the bench of both levels and the trace comparison |
| `make ci` | the tests, mutants, coverage, the flow through placement with its checks, and `signoff --early` on both levels |
| `make trellis_core-timing` | the partition synthesized and placed, with its slow-corner timing |
| `make edge_eq-grid` | the top through macro placement and the power grid |
| `make trellis_core-gds` | the partition through clock tree, routing, fill and GDS |
| `make trellis_core-closure` | the timing repair of the routed partition, then route, fill and GDS again |
| `make edge_eq-grt` | the top through its clock tree, antenna stage and global route |
| `make edge_eq-closure` | the top to GDS, with the timing repair of its routed database |
| `make flat-timing` | timing of both final netlists together, every corner and mode |
| `make signoff` | both levels and the ECO to GDS, every sign-off run and own check of both revisions (`SIGNOFF_MODE=--release` for release mode, 2 h 36 min at `NUM_CORES=8`) |
| `make scan-sim` | both levels stitched and a pattern shifted through every chain |
| `make targets` | the targets that `signoff` does not measure |
| `make ties` | the tie rule on the final databases of the top and both partition revisions |
| `make spares` | the spare cells on the final databases of the top and both partition revisions |
| `make antenna-boundary` | the antenna rule on the merged top GDS across the partition's edge, `make eco-antenna-boundary` for the ECO |
| `make handoff` | GDS, netlist, LEF, Liberty, SPEF and SDC of both levels and revisions in build/handoff, after `make signoff` (`make handoff-base` for the base alone) |
| `make pictures` | the routed layout pictures of both levels in runs/pictures |
| `make eco-trace eco-bench` | the ECO revision's patched RTL against its trace and bench |
| `make eco` | the ECO on the routed partition and its sign-off |
| `make eco-views eco-top-signoff` | the ECO partition's views, the merged top GDS and the top's sign-off of the revision |
| `make eco-picture` | the routed ECO partition with the patch's cells marked |

CI runs `.ci/run`, which calls `make ci`.
