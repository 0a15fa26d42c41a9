Sign-off of both levels on 7ec5ec5
==================================

``make signoff`` ran every step on the build of 7ec5ec5, at 8 threads. The
stages it depends on had been built on the same content just before, the
partition by ``make trellis_core-views`` (its RTL is that of 8241889) and the
top by ``make edge_eq-closure``, so make redid none of them. It was not run
from a clean checkout. Both sign-off runs passed, and every own script
passed but the cell count::

    SIGNOFF PASS trellis_core: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS edge_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat: PASS func slow      (and the other five corners and modes)
    [scan] passed, every chain shifts its length in 55 s
    xcheck: PASS in 20 s
    PASS  starting utilization 52.74%, target 53% (52% to 54%)
    PASS  outline 2064.48 x 1489.32 um is 1.39:1, target about 1.4:1 (1.3 to 1.5)
    FAIL  82785 cells, target about 33000 (28050 to 37950)
    SKIP  clock slew: no file in constraints sets set_max_transition -clock_path
    == sign-off failed: targets

The target exits 1 on the cell count, which stands in signoff/pending. The
clock slew check has nothing to measure, since no constraint limits the
slew on clock paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - trellis_core
     - edge_eq
   * - setup, slow corner, func (ns)
     - +0.047
     - +0.063
   * - hold, fast corner (ns)
     - +0.034
     - +0.031
   * - port skew (ns)
     - 0.074
     - 0.151
   * - static IR drop
     - 0.069% (0.83 mV)
     - 0.171% (2.06 mV)
   * - power on the workload (mW)
     - 23.9
     - 61.7, the partition's included
   * - DRC (deck run time)
     - 0 (1,113 s)
     - 0 (1,753 s)
   * - die (um)
     - 1054.08 x 1065.96
     - 2064.48 x 1489.32
   * - core (um)
     - 1045.44 x 1050.84
     - 2044.32 x 1466.64
   * - cells placed
     - 57,971
     - 24,814
   * - lines and branches covered
     - 100%, 100%
     - 100%, 99.7%
   * - mutants killed, all and control
     - 96.7%, 95%
     - 100%, 95%

Flat timing of both final netlists passes in func and shift at every
corner: setup +0.047 ns and hold +0.118 ns at the slow corner, hold +0.031 ns
at the fast one. The partition's boundary registers are clocked 0.080 ns
(slow), 0.071 ns (typical) and 0.055 ns (fast) after the top's registers at
the partition, and the SRAM clock pins 0.35 ns (slow) before them::

    flat: clock arrival at top registers at the partition       133 pins, mean 2.243 ns, from 2.120 to 2.348 ns
    flat: clock arrival at partition registers at its boundary   140 pins, mean 2.323 ns, from 2.268 to 2.417 ns
    flat: clock arrival at SRAM clock pins                       12 pins, mean 1.893 ns, from 1.719 to 2.129 ns
    flat: boundary skew, partition minus top, 0.080 ns

The shift simulation passes through all nine chains of the final netlists
(chains 0 to 6 of 702 flops, chain 7 of 701, chain 8 of 48 on ``reg_clk``).
The four-state simulation of both final netlists has no unknown control
value and no soft word different from the model.

Before this run, the top's first build on the partition of 8241889 stopped
at global route with 14 overflows of one track (GRT-0116), all where the
middle raw-store channel's traffic crosses a TopMetal1 stripe at x 540 to
547 um. The Metal3 and Metal5 adjustments then fell to 0.45 and 0.1
(7ec5ec5), and global route passed with no overflow.
