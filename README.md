# Fomalhaut-EQ

Fomalhaut-EQ is a two-antenna EDGE uplink equalizer for IHP SG13G2 at 137 MHz.
It takes whole bursts and their channel estimates, whitens both antennas with
the burst's 2x2 spatial matrix, runs a two-state reduced-state sequence
estimator over each half-burst outward from the midamble, and sends three
5-bit max-log soft values per data symbol to the channel decoder. The top level
`edge_eq` holds the links, the 12 SRAM macros, the whitening unit and the
register port; the trellis runs in the hardened partition `trellis_core`.

![Floorplan of edge_eq](runs/pictures/edge_eq_floorplan.png)

The picture shows the top's floorplan: raw store and estimate queue on the
west, whitened-sample macros north and south, soft-value macros east, and the
partition (blue) in the middle. It is not signed off.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Main clock, slow corner with OCV | 7.30 ns, slack >= 0 | partition routed and extracted: -0.140 ns at 8 of 7,538 endpoints (loop cycle 3); the build before the scan-port buffers met +0.045 ns. Top not routed (placed, ideal clocks: -0.03 ns) | partition: `signoff run signoff/trellis_core.toml --record` on the build of 565d93e ([record](runs/route_trellis_core.rst)); top: `make edge_eq-timing`, 2dc72a1 |
| Hold, fast corner | slack >= 0 | partition +0.010 ns in func and shift; top not routed | same partition run |
| Sustained burst interval | at most 400 cycles | 348 cycles | signoff bench, `+test=workload`, commit f66cf30 |
| Latency, last sample to last soft word | at most 560 cycles | 398 cycles | signoff bench, `+test=latency`, commit f66cf30 |
| Cells as placed | about 33,000 | 81,321 placed (partition 56,448, top 24,873) | detailed placement, 2dc72a1 |
| Starting utilization | 53% | 53.7% of the top's core (2009.28 x 1436.40 um) | top floorplan, commit 25e7e43 |
| Outline aspect | about 1.4:1 | 1.39:1 (die 2029.44 x 1459.08 um) | top floorplan, commit 25e7e43 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | flow settings |
| Static IR drop | 3% (1% top, 2% partition) | partition 0.06% on each net, fed over its TopMetal1 pins; top not measured | partition sign-off on the build of 8a7053e |
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, DRC and LVS among them; slack fails on setup at the slow corner (pending row); power 23.9 mW on the workload | partition run above |
| Coverage | 90% of lines and branches | passes on both levels | signoff coverage, CI |
| Mutants | 26 of 30, 14 of 20 control | passes on both levels | signoff mutants, CI |

The design is not signed off.

## Status

Closed:

- specification, interface and the design review table (doc/)
- bit-exact reference model and generated test cases (model/, tests/cases/)
- RTL of both levels at full size with `NUM_STATES` = 2 (rtl/)
- self-checking top-level testbench, eleven runs (tb/)
- recorded port trace of the sustained workload and its comparison (tests/trace/)
- constraints of both modes and levels, and the flow through placement (constraints/, flow/)
- placed timing of both levels within 0.05 ns of the period at the slow corner
- scan chains stitched by location, with a shift simulation (`make scan-sim`)
- the partition's clock tree, routing, fill, GDS and views (`make trellis_core-gds trellis_core-views`)

Open:

- the top is not routed. Its global route overflowed over the partition,
  because the whitening unit has only an 80 um column west of the partition
  and was placed east of it ([record](runs/global_route_edge_eq.rst)). The
  top's floorplan must give it a region of its own.
- the partition misses setup by 0.140 ns at 8 loop endpoints on its latest
  build, after passing at +0.045 ns on the build before. A scripted timing
  ECO on the routed database is the next step.
- cells as placed are about 81,000 against the estimate of 33,000, at the
  smallest legal `NUM_STATES`. The branch metrics and the whitening unit's
  multipliers dominate (see the trial synthesis record).
- `make signoff`, the flat timing script and the final-netlist shift
  simulation exist but have not run, since the top has no final database.
- RTL freeze is not declared, and the ECO revision is not built.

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
| `make signoff` | every level to GDS, `signoff run` on both, flat timing, the shift simulation and the four-state check on the final netlists, and the targets |
| `make scan-sim` | stitch both levels and shift a pattern through every chain |
| `make targets` | the targets that `signoff` does not measure |

CI runs `.ci/run`, which calls `make ci`.
