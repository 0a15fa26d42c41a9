# Fomalhaut-EQ

Fomalhaut-EQ is a two-antenna EDGE uplink equalizer for IHP SG13G2 at 137 MHz.
It takes whole bursts and their channel estimates, whitens both antennas with
the burst's 2x2 spatial matrix, runs a two-state reduced-state sequence
estimator over each half-burst outward from the midamble, and sends three
5-bit max-log soft values per data symbol to the channel decoder. The top level
`edge_eq` holds the links, the 12 SRAM macros, the whitening unit and the
register port. The trellis runs in the hardened partition `trellis_core`.

![Routed edge_eq](runs/pictures/edge_eq_routed.png)

The picture shows the routed top with its cell density in blue and its spare
clusters in magenta. The partition is the large block, and the SRAM macros
stand along the west, north and south edges.

Release 1.2 builds both levels again with spare cells for a later metal-only
change, shares the partition's tie cells as the top's are, judges every gate at
an antenna ratio of 190, and derives the soft-value ECO again on the new
partition ([record](runs/release12.rst)). It is released from commit 336ac4c,
whose release run from a clean checkout gave SIGNOFF PASS in release mode at
both levels of both revisions, with every own check passing and
signoff/pending empty ([record](runs/signoff_336ac4c.rst)). That run rebuilt
every database and netlist byte for byte as in the build of 6ef8763, from
which the recorded figures below come. Release 1.1 (commit 72a99d3) stays
named with its record ([record](runs/signoff_72a99d3.rst), [tie cells and
views](runs/ties_views_edge_eq.rst)).

## Targets and results

Figures come from the recorded sign-off runs and own checks of the build of
6ef8763, unless a row names another run.

| Target | Specification | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Main clock, slow corner with OCV | 7.30 ns, slack >= 0 | partition +0.011 ns (the loop), top +0.210 ns, flat timing +0.011 ns | partition +0.029 ns (worst soft value +0.029 ns; the loop +0.044 ns), top +0.210 ns, flat +0.029 ns | sign-off slack, flat timing |
| Recursion, three cycles, slow corner | slack >= 0 | +0.146, +0.307, +0.011 ns | +0.140, +0.304, +0.044 ns | hand-off `recursion_slack.txt` |
| Hold, fast corner | slack >= 0 | partition +0.042 ns, top +0.025 ns, flat +0.025 ns, in func and shift | partition +0.042 ns, top +0.025 ns, flat +0.025 ns | sign-off slack, flat timing |
| Skew at port registers | 3% of the period or 500 ps from the mean | top 0.174 ns, partition 0.118 ns | top 0.174 ns, partition 0.120 ns | sign-off clocks |
| Boundary skew, partition minus top | (reported) | +0.025 ns slow, +0.031 ns fast | +0.029 ns slow, +0.032 ns fast | flat timing |
| Sustained burst interval | at most 400 cycles | 348 cycles | same | signoff bench, `+test=workload` |
| Latency, last sample to last soft word | at most 560 cycles | 398 cycles | same | signoff bench, `+test=latency` |
| Cells as placed | plan 79,036 within 5% (partition 55,505, top 23,531), in place of about 33,000 in the statement of work | 79,063 (partition 55,505, top 23,558), antenna and fill cells left out | not counted | `make targets` |
| Spare cells | every cell within 150 um of a cluster | partition 600 in 50 clusters (farthest 135.7 um), top 1,008 in 84 (farthest 146.3 um) | the partition's 600 unused and in place | `make spares` |
| Tie cells | at most 8 pins each, within 100 um | top 790 for 4,904 pins, farthest 66.4 um; partition 654 for 4,705 pins, farthest 60.8 um; no listed exception | partition 655 for 4,708 pins, farthest 60.8 um | `make ties` |
| ECO cells added or moved | at most 250 | no ECO | 169 (161 added, 8 of 17 sized-up frozen cells shifted in their rows) | sign-off goals |
| Starting utilization | 52 to 54% with every cell counted | 53.89% of the top's core (2044.32 x 1466.64 um) with every cell counted, spares included | same | `make targets` |
| Outline, fixed at RTL freeze | about 1.4:1, at most 3,074,700 um2 | 1.39:1, die 2064.48 x 1489.32 um (3,074,700 um2) | same | `make targets`, sign-off goals |
| Static IR drop | 3% (1% top, 2% partition) | top 0.14% (1.67 mV), partition 0.073% (0.87 mV) | partition 0.073%, top 0.14% | sign-off ir |
| DRC and LVS | clean, no waiver | both levels clean | both levels clean | sign-off drc, lvs |
| Antennas across the partition's edge | ratio 200 (220 may stand) | no gate over 200 | no gate over 200 | `make antenna-boundary`, `make eco-antenna-boundary` |
| Power, sustained workload | (reported) | 64.56 mW, of which the partition 25.07 mW; leakage 0.0065 and 0.0112 mW | 64.62 mW, of which the partition 25.14 mW | sign-off power |
| Sign-off | SIGNOFF PASS in release mode | release run of 336ac4c: partition SIGNOFF PASS with 28 checks, top with 31; recorded runs of 6ef8763: 27 and 30 | release run of 336ac4c: partition SIGNOFF PASS with 30 checks, equivalence to the patched synthesis and RTL proved complete and the [frozen] table passing, top with 31; recorded runs: 29 and 30 | `make signoff` |
| Four-state check and scan shift, final netlists | no unknown control output after reset; every chain | no unknown value in 1,047 `clk` and 191 `reg_clk` cycles, 116 soft words equal the model; all nine chains shift | no unknown value in 1,156 `clk` and 211 `reg_clk` cycles, 116 soft words equal the ECO model; all nine chains shift | `make signoff` (xcheck-netlist, scan-sim-final) |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 control | partition 100% of lines and branches, 30 of 30 mutants and 20 of 20 control (29 and 19 by the top-level bench alone, as a release counts them); top 100% of lines, 99.7% of branches, 30 of 30 and 19 of 20 control | partition 100% and 100%, 29 of 30 and 19 of 20 control; top as the base | signoff coverage, mutants |

## Status

Closed:

- the specification, interface, design review and chip integration guide ([doc/](doc/)), RTL of both levels frozen at 8241889 ([record](runs/README.rst))
- placement, routing, clock trunk and timing repair of both levels ([partition](runs/closure_trellis_core.rst), [top](runs/closure_edge_eq.rst), [trunk](runs/clock_tree_edge_eq.rst)), the four-state check ([record](runs/xcheck_netlist.rst)) and the cell plan ([record](runs/cell_plan.rst))
- the soft-value rounding ECO, proved equivalent to its patched RTL ([record](runs/eco_trellis_core.rst)), derived again on the 1.2 base with in-place sizing, the base's guides kept on untouched nets and a guard on frozen paths ([record](runs/release12.rst))
- releases 1.0 ([record](runs/signoff_b3c6d53.rst)), 1.0.1 ([record](runs/signoff_6d8c7e1.rst)) and 1.1 ([record](runs/ties_views_edge_eq.rst)), every project check seen failing on a bad input ([record](runs/checks.rst))
- release 1.2's build: spare clusters in both levels, FIRM and checked by `make spares`; both levels' tie cells shared with no listed exception; one post-placement hook for both levels; every gate judged at an antenna ratio of 190; two routed repair rounds in the partition ([record](runs/release12.rst))
- release 1.2 from a clean checkout of 336ac4c: `make signoff NUM_CORES=8 SIGNOFF_MODE=--release` in 3 h 06 min, and `make handoff` of both revisions with the spare lists ([record](runs/signoff_336ac4c.rst))
- the tie rule for a revision made by a metal-only change: a tie cell freed of its last load may stay where the base has it, judged by `check_ties.py --base` (review W4, [record](runs/checks.rst))

Open:

- the ECO patch step's estimate of the nets that it touches, 5% under sign-off's extraction at the median (11% on nets of 30 fF or more), which reads its worst soft value at +0.430 ns against sign-off's +0.029 ns; the split, from `make eco-parasitics` on the build of 6ef8763, is in the [record](runs/release12.rst)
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
| `make signoff` | both levels and the ECO to GDS, every sign-off run and own check of both revisions (`SIGNOFF_MODE=--release` for release mode, 3 h 06 min at `NUM_CORES=8`) |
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
| `make eco-parasitics` | after `make eco`, the patch step's soft-value slack split by which nets' parasitics differ from sign-off's (a diagnosis) |
| `make eco-picture` | the routed ECO partition with the patch's cells marked |

CI runs `.ci/run`, which calls `make ci`.
