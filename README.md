# Fomalhaut-EQ

Fomalhaut-EQ is a two-antenna EDGE uplink equalizer for IHP SG13G2 at 137 MHz.
It takes whole bursts and their channel estimates, whitens both antennas with
the burst's 2x2 spatial matrix, runs a two-state reduced-state sequence
estimator over each half-burst outward from the midamble, and sends three
5-bit max-log soft values per data symbol to the channel decoder. The top level
`edge_eq` holds the links, the 12 SRAM macros, the whitening unit and the
register port. The trellis runs in the hardened partition `trellis_core`.

![Routed edge_eq](runs/pictures/edge_eq_routed.png)

The picture shows the routed 1.4 top with its cell density in blue and its
spare clusters in magenta. The partition is the large block, and the SRAM
macros stand along the west, north and south edges.

Release 1.4 rebuilds the top for power, with the 1.3 function in its RTL.
Clock gates on 41 banks that hold their value in most cycles clock 777 of the
top's 1,921 flops, every buffer that the tree builder adds is sized to its
load, and the design version's bit 8 comes from a metal option, so the
rounding top is the truncating top with one connection moved in Metal1, Via1
and Metal2. The partition and its ECO are the 1.2 release's layouts byte for
byte. Its goal is a sign-off power of at most 58.0 mW on the sustained
workload ([record](runs/release14.rst)).

The 1.4 tops were built from commit 84e3eca on the build folder that holds
release 1.3, where the truncating top's sign-off run is recorded. Release 1.4
is not signed off: that run gave SIGNOFF FAIL on three items that
signoff/pending lists, a fanout of 16 behind one clock gate, 181 ps of clock
slew at the typical corner against 150 ps, and 4 ps of hold at the fast
corner. Commit dbdb9a6 changes the tree stage for all three, and was checked
on that build's placed top in a scratch folder only (worst register clock pin
0.194 ns at slow, from 0.368 ns). Its power goal is met: 52.50 mW against
58.0 mW and 64.58 mW in 1.3. The release run from a clean checkout has not
been made.

Release 1.3 is released from commit 11d69ee, whose release run gave SIGNOFF
PASS in release mode for the partition, its ECO and both 1.3 tops
([record](runs/signoff_11d69ee.rst), [change](runs/release13.rst)).
Release 1.2 (commit 336ac4c) and release 1.1 (commit 72a99d3) stay named with
their records ([1.2](runs/signoff_336ac4c.rst), [1.1](runs/signoff_72a99d3.rst)).

## Targets and results

1.4 figures come from the recorded runs of the build of 84e3eca, 1.3 figures
from the release run of 11d69ee. The rounding top of that build was laid out
but not signed off. The partition and its ECO are release 1.2's
layouts, shown byte for byte and signed off again with the 1.4 bench.

| Target | Specification | Truncating top (1.4) | Rounding top (1.4) | 1.3 (truncating) | Run |
|---|---|---|---|---|---|
| Power, sustained workload | at most 58.0 mW (goal of 1.4) | 52.50 mW, of which the partition 25.07 mW | not signed off | 64.58 mW | sign-off power and goals |
| Main clock, slow corner with OCV | 7.30 ns, slack >= 0 | top +0.038 ns, partition +0.011 ns, flat +0.011 ns | not signed off | top +0.210 ns | sign-off slack, flat timing |
| Hold, fast corner | slack >= 0 | top -0.004 ns (one SRAM address, pending), partition +0.042 ns | not signed off | top +0.025 ns | sign-off slack |
| Skew at port registers | 3% of the period or 500 ps from the mean | 0.327 ns slow, 0.210 ns typical, 0.135 ns fast | not signed off | 0.175 ns | sign-off clocks |
| Clock slew at register clock pins | 150 ps at the typical corner (sign-off) | 181 ps, 13 of 2,001 pins over (pending) | not signed off | met | sign-off clocks |
| Fanout | at most 8 | one clock buffer at 16 (pending) | not signed off | met | sign-off electrical |
| Sustained burst interval, latency | at most 400 and 560 cycles | 348 and 398 cycles | same | same | signoff bench |
| Cells as placed | plan 78,419 within 5% (partition 55,505, top 22,914) | top 22,913 (41 clock gates, 921 tree cells, 524 hold buffers) | same cells | top 23,558 | `make targets` |
| Starting utilization | 52 to 54% with every cell counted | 53.64% of the fixed core | same | 53.89% | `make targets` |
| Outline, fixed at RTL freeze | die 2064.48 x 1489.32 um | held by setting (the 1.4 synthesis would give 2059.68 x 1481.76 um) | same | same | floorplan check, sign-off goals |
| Static IR drop | 1% in the top | 0.20% VSS (2.38 mV), 0.12% VDD | not signed off | 0.14% | sign-off ir |
| DRC and LVS | clean, no waiver | clean | not signed off | clean | sign-off drc, lvs |
| Metal option | Metal1, Via1 and Metal2 only, [frozen] on the truncating top | the tie-low cell reads, the tie-high cell waits beside it | one pin moved from the tie-low to the tie-high cell, drawn on Metal1, Via1 and Metal2; the router's check found 0 violations | | `make eco-top-layout`, sign-off frozen |
| Antennas across the partition's edge | ratio 200 (220 may stand) | no gate over 200 (787 s) | not run | no gate over 200 | `make top-antenna-base top-antenna-eco` |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of lines, 99.7% of branches, 30 of 30 and 18 of 20 control | the bench passes on its RTL (`+rev=eco13`) | 30 of 30, 19 of 20 | sign-off coverage, mutants |
| Equivalence | complete | every register, output and macro input of 1,921 flops | not run | complete | sign-off equiv |
| Own checks | every check passes | floorplan, spares (farthest 146.6 of 150 um), ties (777 for 4,817 pins), scan shift (eight `clk` chains of 702, one `reg_clk` chain of 48) and four-state check pass; flat timing misses hold at fast by 4 ps (pending) | not run | every check passed | `make top-checks-base top-checks-eco` |

## Status

Closed:

- the specification, interface, design review and chip integration guide ([doc/](doc/)), the 1.2 RTL freeze at 8241889 ([record](runs/README.rst)), placement, routing, clock trunk and timing repair of both levels ([partition](runs/closure_trellis_core.rst), [top](runs/closure_edge_eq.rst), [trunk](runs/clock_tree_edge_eq.rst)), the cell plan ([record](runs/cell_plan.rst))
- the soft-value rounding ECO, proved equivalent to its patched RTL ([record](runs/eco_trellis_core.rst)), derived again on the 1.2 base ([record](runs/release12.rst))
- releases 1.0, 1.0.1, 1.1, 1.2 and 1.3 from clean checkouts, every project check seen failing on a bad input ([record](runs/checks.rst)), and 1.2's power by group ([record](runs/power_12.rst))
- release 1.4's RTL (41 clock gates, the 1.3 function and the metal option), its bench, trace and mutant runs, the measurement of the 1.3 banks and tree, the power estimate before routing, the fixed outline, the metal option's flow, and the review of its plan (K1 to K9) ([record](runs/release14.rst))
- the ECO patch step's stamp, which hashes the partition's sign-off SPEF without its date, so a new partition sign-off no longer repeats the patch

Open:

- the three sign-off misses of the 1.4 truncating top (signoff/pending), which dbdb9a6 addresses and no build has yet checked, then the recorded runs of the final commit, the release run from a clean checkout and `make handoff` of both 1.4 revisions
- review findings L1 to L7 of the 1.4 specification ([review](doc/design_review.rst))
- the statements on a STATUS clear in flight at `reg_rst_n` and on the access cycle's bounds at the pins (review Q3, Q4), which no run checks
- mutant 93 of the top (`g_written[0].count[5]` stuck at 1), which no bench run reaches, and mutant 92 (`requested` without reset), both listed for the next release in which the bench may change
- the ECO patch step's estimate of its touched nets, about 5% under sign-off's extraction ([record](runs/release12.rst)); the cells as placed against the statement of work's estimate ([record](runs/cell_plan.rst)); sign-off's check of levels, which matches the partition by its GDS digest alone ([record](runs/README.rst))
- the targets check's clock-slew item, which has no clock-path slew constraint to measure, printed as SKIP with its reason

## Using it

You need the `signoff` command, OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3 with NumPy, and the
IHP SG13G2 kit in `PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the model test, the bench of both levels, the trace comparison, the four-state check and the bank load check of both revisions |
| `make ci` | the tests, mutants, coverage, the flow through placement with its checks, and `signoff --early` on both levels |
| `make trellis_core-timing` | the partition synthesized and placed, with its slow-corner timing |
| `make edge_eq-grid` | the top through macro placement and the power grid |
| `make trellis_core-closure` | the partition to GDS, with the timing repair of its routed database |
| `make edge_eq-grt` | the top through its clock tree, antenna stage and global route |
| `make edge_eq-closure` | the truncating top to GDS, with the timing repair of its routed database |
| `make eco` | the ECO on the routed partition and its sign-off |
| `make eco-views eco-top-layout` | the ECO partition's views, and the rounding top: the metal option on the truncating top and its GDS with the ECO partition |
| `make signoff` | the partition and its ECO and both 1.4 tops, every sign-off run and own check (`SIGNOFF_MODE=--release` for release mode) |
| `make top-checks-base top-checks-eco` | each top's own checks: flat timing, floorplan, spares, ties, scan shift, four-state check and the antenna rule across the partition's edge |
| `make partition-ties partition-spares release12-partition` | the partition's own checks, and both partitions against release 1.2's digests |
| `make targets` | the targets that `signoff` does not measure |
| `make power-banks` | each register bank's load fraction in 1.3 and with the gates, against tests/power/bank_gates.csv |
| `make power-estimate` | a candidate top's power from its global-route database (`POWER_DB`) |
| `make power-tree` | the top's clock trees by level and cell kind from its sign-off run |
| `make handoff` | GDS, netlist, LEF, Liberty, SPEF, SDC, spare lists and changed masks of both 1.4 revisions in build/handoff, after `make signoff` |
| `make pictures` | the routed layout pictures of both levels in runs/pictures |
| `make eco-parasitics` | after `make eco`, the patch step's soft-value slack split by which nets' parasitics differ from sign-off's (a diagnosis) |

CI runs `.ci/run`, which calls `make ci`. Releases 1.3 and 1.2 are built from
their release commits, 11d69ee and 336ac4c.
