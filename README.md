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
top's 1,923 flops, every buffer that the tree builder adds is sized to its
load, and the design version's bit 8 comes from a metal option, so the
rounding top is the truncating top with one connection moved in Metal1, Via1
and Metal2. The partition and its ECO are the 1.2 release's layouts byte for
byte. Its goal is a sign-off power of at most 58.0 mW on the sustained
workload ([record](runs/release14.rst)). The top's link logic also sets a bad
frame's error bit while its last word waits for a free slot, and keeps an
erased pair's slots until its last soft word is taken, where release 1.3 did
neither ([record](runs/link_repair.rst)).

The 1.4 tops with the link repair are signed off in recorded runs of the
build of 15a926b, on the partition and ECO partition of release 1.2, which
give SIGNOFF PASS with 27 and 29 checks. The truncating top gives SIGNOFF PASS
with 30 checks at 52.44 mW and the rounding top SIGNOFF PASS with 31,
[frozen] on the truncating top included, at 52.50 mW, against the goal of
58.0 mW. The own checks of both revisions pass: flat timing in both modes at
every corner with the clock-slew item, floorplan, spares, ties, scan shift
through all nine chains, the four-state check of the final netlists, the
antenna rule across the partition's edge and `make targets`. The top's
closure joins the wires of any net that the extraction reads in parts
([record](runs/split_nets.rst)). `make handoff` wrote the views of both
revisions, with the recursion slack of +0.011 ns (truncating) and +0.044 ns
(rounding) in the third cycle. No release-mode run of this commit from a clean
checkout has been made, so release 1.4 is not released.

Release 1.3 is released from commit 11d69ee, whose release run gave SIGNOFF
PASS in release mode for the partition, its ECO and both 1.3 tops
([record](runs/signoff_11d69ee.rst), [change](runs/release13.rst)).
Release 1.2 (commit 336ac4c) and release 1.1 (commit 72a99d3) stay named with
their records ([1.2](runs/signoff_336ac4c.rst), [1.1](runs/signoff_72a99d3.rst)).

## Targets and results

1.4 figures come from the recorded runs of the build of 15a926b with the link
repair, 1.3 figures from the release run of 11d69ee. The partition and its ECO are release 1.2's
layouts, shown byte for byte and signed off again with the 1.4 bench.

| Target | Specification | Truncating top (1.4) | Rounding top (1.4) | 1.3 (truncating) | Run |
|---|---|---|---|---|---|
| Power, sustained workload | at most 58.0 mW (goal of 1.4) | 52.44 mW, of which the partition 25.07 mW | 52.50 mW, of which the partition 25.14 mW | 64.58 mW | sign-off power and goals |
| Main clock, slow corner with OCV | 7.30 ns, slack >= 0 | top +0.099 ns, partition +0.011 ns, flat +0.011 ns | top +0.099 ns, ECO partition +0.029 ns, flat +0.029 ns | top +0.210 ns | sign-off slack, flat timing |
| Hold, fast corner | slack >= 0 | top +0.028 ns, partition +0.042 ns, flat +0.044 ns (fast) and +0.104 ns (slow) | top +0.028 ns, flat as truncating | top +0.025 ns | sign-off slack, flat timing |
| Skew at port registers | 3% of the period or 500 ps from the mean | 0.306 ns slow | 0.306 ns slow | 0.175 ns | sign-off clocks |
| Clock slew at register clock pins | 150 ps at the typical corner | 117.8 ps, 0 of 2,002 pins over | 117.8 ps | met | sign-off clocks |
| Boundary skew, partition minus top | (reported) | -0.401 ns slow, -0.027 ns fast | -0.398 ns slow, -0.025 ns fast | +0.022 and +0.030 ns | flat timing |
| Sustained burst interval, latency | at most 400 and 560 cycles | 348 and 398 cycles | same | same | signoff bench |
| Cells as placed | about 33,000 (statement of work), missed; the project's plan 78,419 within 5% (partition 55,505, top 22,914) | 78,432 in all, 2.38 times the estimate (top 22,927 with 41 clock gates, 925 tree cells and 597 hold buffers) | same cells | top 23,558 | `make targets` |
| Starting utilization | 52 to 54% with every cell counted | 53.60% of the fixed core | same | 53.89% | `make targets` |
| Outline, fixed at RTL freeze | die 2064.48 x 1489.32 um | held by setting (the 1.4 synthesis would give 2059.68 x 1481.76 um) | same | same | floorplan check, sign-off goals |
| Static IR drop | 1% in the top | 0.12% VSS (1.47 mV), 0.12% VDD | 0.12% VSS (1.47 mV), 0.12% VDD | 0.14% | sign-off ir |
| Extracted parasitics | every loaded net complete | complete, no net split | complete, no net split | complete | sign-off parasitics |
| DRC and LVS | clean, no waiver | clean | clean | clean | sign-off drc, lvs |
| Metal option | Metal1, Via1 and Metal2 only, [frozen] on the truncating top | the tie-low cell reads, the tie-high cell waits above the pin | one pin moved, drawn on Metal1, Via1 and Metal2, 0 violations in the router's check; [frozen] 0 changes in every kept item and in every layer from Via2 up | | `make eco-top-layout`, sign-off frozen |
| Antennas across the partition's edge | ratio 200 (220 may stand) | no gate over 200 | no gate over 200 | no gate over 200 | `make top-antenna-base top-antenna-eco` |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of lines, 99.7% of branches, 30 of 30 and 18 of 20 control | 30 of 30 and 18 of 20 control | 30 of 30, 19 of 20 | sign-off coverage, mutants |
| Equivalence | complete | all 1,923 registers, 52 outputs and 2,348 macro inputs | same, to the rounding RTL's synthesis | complete | sign-off equiv |

## Status

Closed:

- the specification, interface, design review and chip integration guide ([doc/](doc/)), the 1.2 RTL freeze at 8241889 ([record](runs/README.rst)), placement, routing, clock trunk and timing repair of both levels ([partition](runs/closure_trellis_core.rst), [top](runs/closure_edge_eq.rst), [trunk](runs/clock_tree_edge_eq.rst)), the cell plan ([record](runs/cell_plan.rst))
- the soft-value rounding ECO, proved equivalent to its patched RTL ([record](runs/eco_trellis_core.rst)), derived again on the 1.2 base ([record](runs/release12.rst))
- releases 1.0, 1.0.1, 1.1, 1.2 and 1.3 from clean checkouts, every project check seen failing on a bad input ([record](runs/checks.rst)), and 1.2's power by group ([record](runs/power_12.rst))
- release 1.4's RTL (41 clock gates, the 1.3 function and the metal option), its bench, trace and mutant runs, the measurement of the 1.3 banks and tree, the power estimate before routing, the fixed outline, the sized tree, the metal option's flow, the reviews of its plan and specification (K1 to K9, L1 to L7) ([record](runs/release14.rst))
- the link repair of the top (a bad frame's error bit while its last word waits for a slot, an erased pair's slots kept until its last soft word is taken), with bench runs `held_frame` and `erased_slots` seen failing on the earlier RTL, and both tops rebuilt ([record](runs/link_repair.rst))
- the top closure's joining of the wires of split nets, after which both 1.4 tops give SIGNOFF PASS in recorded runs with every own check passing ([record](runs/split_nets.rst))
- the interface's frame-error cycle and seven further statements, and the integration guide's recursion slack of the delivered partition
- the ECO patch step's stamp, which hashes the partition's sign-off SPEF without its date, so a new partition sign-off no longer repeats the patch

Open:

- the release run of 1.4 from a clean checkout, which has not been made
- review finding L4: the metal option is checked only when the rounding top is made, not in the truncating build itself ([review](doc/design_review.rst))
- the statements on a STATUS clear in flight at `reg_rst_n` and on the access cycle's bounds at the pins (review Q3, Q4), which no run checks
- mutant 93 of the top (`g_written[0].count[5]` stuck at 1), which no bench run reaches, and mutant 92 (`requested` without reset), both listed for the next release in which the bench may change
- the cells as placed, 78,432, 2.38 times the statement of work's estimate of about 33,000, missed because the synthesized logic alone at the smallest legal `NUM_STATES` of 2 is 65,382 cells ([record](runs/cell_plan.rst))
- the ECO patch step's estimate of its touched nets, about 5% under sign-off's extraction ([record](runs/release12.rst)); sign-off's check of levels, which matches the partition by its GDS digest alone ([record](runs/README.rst))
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
