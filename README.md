# Fomalhaut-EQ

Fomalhaut-EQ is a two-antenna EDGE uplink equalizer for IHP SG13G2 at 137 MHz.
It takes whole bursts and their channel estimates, whitens both antennas with
the burst's 2x2 spatial matrix, runs a two-state reduced-state sequence
estimator over each half-burst outward from the midamble, and sends three
5-bit max-log soft values per data symbol to the channel decoder. The top level
`edge_eq` holds the links, the 12 SRAM macros, the whitening unit and the
register port; the trellis runs in the hardened partition `trellis_core`.

![Placement of edge_eq](runs/pictures/edge_eq_place.png)

The picture shows the placed top: raw store and estimate queues on the west
edge, the whitening unit in their channels and in the band west of the
partition (blue), the whitened-sample macros over the partition's north and
south sides, the soft-value macros in the east corners, and `soft_tx` in the
east band. The design is not signed off.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Main clock, slow corner with OCV | 7.30 ns, slack >= 0 | partition routed and extracted: +0.039 ns (the loop, which missed by 0.140 ns before the scripted repair); top: global route with no overflow before its repair, not routed in detail | partition: `signoff run signoff/trellis_core.toml --record` on the build of 4d35731 ([record](runs/closure_trellis_core.rst)); top: `make edge_eq-grt`, 3bc4f96 ([record](runs/global_route_edge_eq.rst)) |
| Hold, fast corner | slack >= 0 | partition +0.036 ns in func and shift; top: -1.07 ns on scan shift paths after 210 rounds of hold repair at global route, stopped | same runs |
| Sustained burst interval | at most 400 cycles | 348 cycles | signoff bench, `+test=workload`, commit f66cf30 |
| Latency, last sample to last soft word | at most 560 cycles | 398 cycles | signoff bench, `+test=latency`, commit f66cf30 |
| Cells as placed | about 33,000 | 84,199 (partition 57,847, top 26,352), 6,743 of them tie cells | `make targets`, f22dfae |
| Starting utilization | 53% | 52.8% of the top's core (2046.24 x 1466.64 um) | top floorplan, 987f796 |
| Outline aspect | about 1.4:1 | 1.40:1 (die 2066.40 x 1489.32 um) | top floorplan, 987f796 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 | flow settings |
| Static IR drop | 3% (1% top, 2% partition) | partition 0.06% (0.75 mV), fed over its TopMetal1 pins; top not measured | partition run above |
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, slack, routing, DRC and LVS among them; electrical fails at one pin, the end of scan chain 7 at 305.5 fF of 300 fF (pending rows); power 23.9 mW on the workload | partition run above |
| Top sign-off | SIGNOFF PASS | not run: the top is not routed | |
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
- scan chains stitched by location, with a shift simulation (`make scan-sim`)
- the partition's clock tree, routing, GDS and views, with a scripted timing
  repair of the routed database that the flow routes again
  (`make trellis_core-closure trellis_core-views`); setup, hold, DRC and LVS
  pass at sign-off
- the top's floorplan: soft macros in the east corners, whitened macros by
  antenna over the partition, a 298 um band west of the partition; its global
  route has no overflow (`make edge_eq-grt`)

Open:

- the partition's last electrical miss: scan chain 7 ends 1,000 um from its
  port buffer. The stitching must end each chain beside its scan output, which
  needs the partition placed again. Buffering long nets inside the repair
  broke the loop's setup (-0.559 ns, [record](runs/closure_trellis_core.rst)).
- the top's clock tree. On global-route wires its registers spread by about
  1 ns, the gated branches late, and hold repair stopped at -1.07 ns on scan
  shift paths (`u_burst_seq.white_capture[56]/SCD`) after 591 hold buffers.
  The tree must balance the gated branches, and the soft-value output
  registers must sit near the mean arrival (review finding F1). The top is
  therefore not routed in detail, has no GDS and has no sign-off run.
- `make signoff` has not run end to end: flat timing, the final-netlist shift
  simulation and the four-state check on the final netlists need the top's
  final database (pending rows).
- cells as placed are about 84,000 against the estimate of 33,000, at the
  smallest legal `NUM_STATES`. The branch metrics and the whitening unit's
  multipliers dominate (see the trial synthesis record), and 6,743 cells are
  tie cells holding unused flop resets.
- RTL freeze is not declared, since the top's clock tree may still call for
  RTL changes, and the ECO revision is not built.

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
| `make signoff` | every level to GDS, `signoff run` on both, flat timing, the shift simulation and the four-state check on the final netlists, and the targets |
| `make scan-sim` | stitch both levels and shift a pattern through every chain |
| `make targets` | the targets that `signoff` does not measure |

CI runs `.ci/run`, which calls `make ci`.
