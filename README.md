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

Release 1.3 changes the top of both revisions in metal alone on the 1.2 base
layers: ID bits 15:8 give the design version (0x02 truncating, 0x03 rounding)
and STATUS bit 3, SOFT_STALL, records decoder back-pressure. The change uses
24 and 22 of the top's 1,008 spare cells, and seven masks change (Metal1 to
Metal4, Via1 to Via3) ([record](runs/release13.rst), [picture of the
change](runs/pictures/edge_eq_base13_routed.png)). Release 1.3 is released
from commit 11d69ee: its release run from a clean checkout gave SIGNOFF PASS
in release mode for the partition, its ECO and both 1.3 tops, with the locked
limits compared and every own check passing, and rebuilt the recorded
layouts byte for byte, the GDS files with their header dates zeroed
([record](runs/signoff_11d69ee.rst)). The run took two
invocations, since the routing step of 11d69ee allowed too few rounds in one;
dbf7c26 allows more and stops the sign-off driver from running steps that
follow a failed one. No stage's input changed after 11d69ee.

Release 1.2 (commit 336ac4c) stays named, whose release run gave SIGNOFF PASS
in release mode at both levels of both revisions
([record](runs/signoff_336ac4c.rst), [build](runs/release12.rst)). Release
1.3 keeps its partition and ECO partition byte for byte. Release 1.1 (commit
72a99d3) stays named with its record ([record](runs/signoff_72a99d3.rst)).

## Targets and results

Top figures come from the recorded runs of the 1.3 revisions (scripts of
c917580), which the release run of 11d69ee repeated with the same layouts and
figures. Partition figures are release 1.2's, whose layouts 1.3 keeps, from
the build of 6ef8763 and its sign-off runs repeated with the 1.3 bench.

| Target | Specification | Truncating revision (1.3) | Rounding revision (1.3) | Run |
|---|---|---|---|---|
| Main clock, slow corner with OCV | 7.30 ns, slack >= 0 | partition +0.011 ns (the loop), top +0.210 ns, flat timing +0.011 ns | partition +0.029 ns (worst soft value; the loop +0.044 ns), top +0.210 ns, flat +0.029 ns | sign-off slack, flat timing |
| Recursion, three cycles, slow corner | slack >= 0 | +0.146, +0.307, +0.011 ns | +0.140, +0.304, +0.044 ns | hand-off `recursion_slack.txt` of base13 and eco13 |
| Hold, fast corner | slack >= 0 | partition +0.042 ns, top +0.025 ns, flat +0.025 ns, in func and shift | partition +0.042 ns, top +0.025 ns, flat +0.025 ns | sign-off slack, flat timing |
| Skew at port registers | 3% of the period or 500 ps from the mean | top 0.175 ns, partition 0.118 ns | top 0.175 ns, partition 0.120 ns | sign-off clocks |
| Boundary skew, partition minus top | (reported) | +0.022 ns slow, +0.030 ns fast | +0.026 ns slow, +0.031 ns fast | flat timing |
| Sustained burst interval | at most 400 cycles | 348 cycles | same | signoff bench, `+test=workload` |
| Latency, last sample to last soft word | at most 560 cycles | 398 cycles | same | signoff bench, `+test=latency` |
| Cells as placed | plan 79,036 within 5% (partition 55,505, top 23,531), in place of about 33,000 in the statement of work | 79,063 (partition 55,505, top 23,558), antenna and fill cells left out | same cells | `make targets` |
| Metal-only change | cells and base layers of 1.2 kept, Via4 and above held | 24 spares in 5 clusters, 84 nets routed (24 new, 26 neighbours released), Metal2 and Metal3 only | 22 spares, 67 nets (22 new, 13 released) | sign-off frozen, `make rev13-checks` |
| Spare cells | every cell within 150 um of a cluster | top 984 of 1,008 left; partition 600 in 50 clusters (farthest 135.7 um), unused | top 986 left; partition's 600 unused | `make spares`, `rev13-spares-*` |
| Tie cells | at most 8 pins each, within 100 um | top 790 for 4,854 pins, farthest 66.4 um, none freed; partition 654 for 4,705 pins | top as truncating; partition 655 for 4,708 pins | `make ties`, `rev13-ties-*` |
| ECO cells added or moved | at most 250 | no ECO | 169 (161 added, 8 of 17 sized-up frozen cells shifted in their rows) | sign-off goals |
| Starting utilization | 52 to 54% with every cell counted | 53.89% of the top's core (2044.32 x 1466.64 um) with every cell counted, spares included | same | `make targets` |
| Outline, fixed at RTL freeze | about 1.4:1, at most 3,074,700 um2 | 1.39:1, die 2064.48 x 1489.32 um (3,074,700 um2) | same | `make targets`, sign-off goals |
| Static IR drop | 3% (1% top, 2% partition) | top 0.14% (1.67 mV), partition 0.073% (0.87 mV) | top 0.14% (1.67 mV), partition 0.073% | sign-off ir |
| DRC and LVS | clean, no waiver | both levels clean | both levels clean | sign-off drc, lvs |
| Antennas across the partition's edge | ratio 200 (220 may stand) | no gate over 200 | no gate over 200 | `rev13-antenna-*` |
| Power, sustained workload | (reported) | 64.58 mW, of which the partition 25.07 mW ([by group](runs/power_12.rst)) | 64.64 mW, of which the partition 25.14 mW | sign-off power |
| Sign-off | SIGNOFF PASS in release mode | top SIGNOFF PASS with 33 checks in release mode (32 recorded), [frozen] on the 1.2 top, the lock and equivalence to its own synthesis passing; partition 28 (27 recorded) | top SIGNOFF PASS with 33 checks in release mode, [frozen], lock and equivalence passing; ECO partition 30 (29 recorded) | `make signoff`, release run of 11d69ee |
| Four-state check and scan shift, final netlists | no unknown control output after reset; every chain | no unknown value in 1,264 `clk` and 231 `reg_clk` cycles; all nine chains shift (chain 7 now 702 flops) | no unknown value in 1,374 `clk` and 251 `reg_clk` cycles, 116 soft words equal the ECO model; all nine chains shift | `rev13-xcheck-netlist-*`, `rev13-scan-sim-*` |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 control | top 100% of lines, 99.7% of branches, 30 of 30 and 19 of 20 control; 10 of 10 planted faults in the 1.3 lines; partition 100%, 30 of 30, 20 of 20 | top as truncating, 10 of 10 faults; partition 29 of 30, 19 of 20 | signoff coverage, mutants, faults |

## Status

Closed:

- the specification, interface, design review and chip integration guide ([doc/](doc/)), RTL of both levels frozen at 8241889 ([record](runs/README.rst)), placement, routing, clock trunk and timing repair of both levels ([partition](runs/closure_trellis_core.rst), [top](runs/closure_edge_eq.rst), [trunk](runs/clock_tree_edge_eq.rst)), the cell plan ([record](runs/cell_plan.rst))
- the soft-value rounding ECO, proved equivalent to its patched RTL ([record](runs/eco_trellis_core.rst)), derived again on the 1.2 base ([record](runs/release12.rst))
- releases 1.0, 1.0.1, 1.1 and 1.2 from clean checkouts ([1.2 record](runs/signoff_336ac4c.rst)), every project check seen failing on a bad input ([record](runs/checks.rst)), and 1.2's power by group ([record](runs/power_12.rst))
- release 1.3's change in RTL, bench and documents, its mapping onto spares, routing with held neighbours, sign-off of both 1.3 tops and every own check in recorded runs, the 1.2 layouts shown byte for byte, and the reviews of its plan and specification (P1 to P8, Q1 to Q4) ([record](runs/release13.rst))
- release 1.3 from a clean checkout of 11d69ee, in release mode, and its hand-off ([record](runs/signoff_11d69ee.rst))

Open:

- Via3 and Metal4 change in 1.3 only because two nets with Metal4 wires are routed again whole; the routing step's scratch session judges spacing to held wires loosely, so it converges in rounds (12 for the truncating revision) ([record](runs/release13.rst))
- the statements on a STATUS clear in flight at `reg_rst_n` and on the access cycle's bounds at the pins (review Q3, Q4), which no run checks
- the ECO patch step's estimate of its touched nets, about 5% under sign-off's extraction, so it reads the worst soft value at +0.430 ns against +0.029 ns ([record](runs/release12.rst)); its stamp hashes the partition's sign-off SPEF with its date, so every new partition sign-off repeats the patch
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
| `make signoff` | the partition and its ECO, and both 1.3 tops on the 1.2 top, every sign-off run and own check (`SIGNOFF_MODE=--release` for release mode); `make signoff-12` the 1.2 tops |
| `make scan-sim` | both levels stitched and a pattern shifted through every chain |
| `make targets` | the targets that `signoff` does not measure |
| `make ties` | the tie rule on the final databases of the top and both partition revisions |
| `make spares` | the spare cells on the final databases of the top and both partition revisions |
| `make antenna-boundary` | the antenna rule on the merged top GDS across the partition's edge, `make eco-antenna-boundary` for the ECO |
| `make handoff` | GDS, netlist, LEF, Liberty, SPEF, SDC, spare lists and changed masks of both 1.3 revisions in build/handoff, after `make signoff` (`make handoff-base handoff-eco` for 1.2) |
| `make pictures` | the routed layout pictures of both levels in runs/pictures |
| `make eco-trace eco-bench` | the ECO revision's patched RTL against its trace and bench |
| `make eco` | the ECO on the routed partition and its sign-off |
| `make eco-views eco-top-signoff` | the ECO partition's views, the merged top GDS and the top's sign-off of the revision |
| `make eco-parasitics` | after `make eco`, the patch step's soft-value slack split by which nets' parasitics differ from sign-off's (a diagnosis) |
| `make eco-picture` | the routed ECO partition with the patch's cells marked |
| `make rev13-layout-base rev13-layout-eco` | each 1.3 revision's metal change: mapping, routing with the other nets held, final database and GDS |
| `make rev13-checks` | the own checks of both 1.3 revisions on their final databases |

CI runs `.ci/run`, which calls `make ci`.
