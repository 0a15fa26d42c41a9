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
and `soft_tx` in the east band. Both levels give SIGNOFF PASS. The design is
not signed off, because the cell count misses its target (see below).

## Targets and results

Figures come from one `make signoff` run on the build of 7ec5ec5 (both
sign-off runs, flat timing, the shift simulation, the four-state check and
the targets), recorded in [runs/signoff_7ec5ec5.rst](runs/signoff_7ec5ec5.rst)
and runs/signoff.csv. The run reused stages built on the same content and was
not started from a clean checkout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner with OCV | 7.30 ns, slack >= 0 | partition +0.047 ns (the loop), top +0.063 ns, flat timing of both levels +0.047 ns | sign-off slack, flat timing |
| Hold, fast corner | slack >= 0 | partition +0.034 ns, top +0.031 ns, flat +0.031 ns, in func and shift | same |
| Skew at port registers | 3% of the period or 500 ps from the mean | top 0.151 ns, partition 0.074 ns | sign-off clocks |
| Sustained burst interval | at most 400 cycles | 348 cycles | signoff bench, `+test=workload` |
| Latency, last sample to last soft word | at most 560 cycles | 398 cycles | signoff bench, `+test=latency` |
| Cells as placed | about 33,000 | 82,785 (partition 57,971, top 24,814), 6,661 of them tie cells | `make targets`, fails |
| Starting utilization | 53% | 52.74% of the top's core (2044.32 x 1466.64 um) | `make targets` |
| Outline aspect | about 1.4:1 | 1.39:1 (die 2064.48 x 1489.32 um) | `make targets` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | sign-off routing |
| Static IR drop | 3% (1% top, 2% partition) | top 0.17% (2.1 mV), partition 0.07% (0.83 mV) | sign-off ir |
| DRC and LVS | clean, no waiver | both levels clean (top DRC 1,753 s) | sign-off drc, lvs |
| Power, sustained workload | (reported) | 61.7 mW, of which the partition 23.9 mW | sign-off power |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `make signoff` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `make signoff` |
| Four-state check, final netlists | no unknown control output after reset | no unknown value, all 116 soft words equal the model | `make signoff` (xcheck-netlist) |
| Scan shift, final netlists | every chain | all nine chains shift their length | `make signoff` (scan-sim-final) |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (top run); 100% and 100% (partition run) | signoff coverage, CI |
| Mutants | 26 of 30, 14 of 20 control | top 100% killed, 95% of control; partition 96.7% and 95% | signoff mutants, CI |

The recursion's final slack at the slow corner is +0.047 ns, from a state's
feedback register to a branch error register (its first cycle), in the
partition's sign-off and in flat timing. Its third cycle, from the candidate
metrics to the next state's feedback, has +0.098 ns.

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
- self-checking top-level testbench, eleven runs (tb/)
- recorded port trace of the sustained workload and its comparison (tests/trace/)
- constraints of both modes and levels (constraints/)
- scan chains stitched by location; the shift simulation passes through every
  chain of both final netlists
- both levels routed, filled and streamed to GDS, each with a scripted timing
  repair of its routed database that the flow routes again
- both levels' sign-off (SIGNOFF PASS), flat timing, the four-state check and
  the shift simulation on the final netlists, all in one `make signoff` run
- the top's clock: a trunk of feeds in the bands around the partition,
  balanced against the partition's latency from its views
  ([record](runs/clock_tree_edge_eq.rst)); the design review of that plan
  (C1 to C6)
- hand-off views of both levels (`make handoff`)

Open:

- cells as placed are 82,785 against the estimate of 33,000, at the
  smallest legal `NUM_STATES`. The branch metrics and the whitening unit's
  multipliers dominate (see the trial synthesis record), and 6,661 cells are
  tie cells holding unused flop resets. The row stays in signoff/pending, so
  `make signoff` ends with a failure on its targets step.
- the partition's views take its latency from the unscaled extraction
  (review finding C3), and `reg_clk` crosses the partition from its south pin
  (C4). Both levels pass with them.
- two mutants of the partition survive (a seed load that ignores the stage
  strobe, and `table_write` without a reset), as before.
- the ECO revision: RTL patch, bench and trace pass; the database patch is
  not yet routed or signed off (see below).

## ECO revision

The soft-value rounding is a patch to a copy of the RTL (eco/), applied by
flow/eco/eco.mk, with its own sign-off configuration
(signoff/trellis_core_eco.toml, with a [frozen] table and a goal of at most
250 cells added or moved). On the frozen RTL of 8241889 the patched copy
passes the bench in the ECO revision and the trace comparison against the
recorded trace in every port bit but the soft values
(`make eco-trace eco-bench`).

The database patch (flow/eco/cones.py, flow/eco/functional_eco.tcl) copies the
changed registers' fan-in cones from the patched synthesis into a copy of the
routed partition. Its first trial ran on a copy of the partition of 4e80a98,
taken before the freeze, and reported 248 cells added, 36 removed and none
moved. That trial's detailed route had 369 violations after its 9th optimization iteration
when this landed, so no routed ECO database, GDS or ECO sign-off exists yet,
and the patch has not been run on the frozen partition.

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
| `make signoff` | every level to GDS, `signoff run` on both, flat timing, the shift simulation and the four-state check on the final netlists, and the targets |
| `make scan-sim` | stitch both levels and shift a pattern through every chain |
| `make targets` | the targets that `signoff` does not measure |
| `make handoff` | GDS, netlist, SPEF, constraints, abstract and a timing view a corner of each level, in build/handoff |
| `make pictures` | the routed layout pictures of both levels, in runs/pictures |
| `make eco-trace eco-bench` | the ECO revision's patched RTL against its trace and bench |
| `make eco` | the ECO on the routed partition and its sign-off (not yet passing) |

CI runs `.ci/run`, which calls `make ci`.
